Rotator
~~~~~~~

``u_rotator`` multiplies each antenna's residual by the conjugate of a stored
root and sends the product to ``u_ifft``, one sample per cycle. A pass sends
five blocks of 1,024 samples: antennas 0 to 3 with ``sample_real`` high, then
a block of zeros with ``sample_real`` low that pushes antenna 3 out of the
IFFT. Tones 839 to 1023 of every antenna block are zero. Samples leave
without gaps, so a pass takes 5,120 cycles plus the start-up latency.

.. rubric:: Ports

======================  ===  =====  ==========================================================
Port                    Dir  Width  Function
======================  ===  =====  ==========================================================
``start``               in   1      Starts a pass, one cycle
``slot``                in   2      Root slot 0 to 2, sampled with ``start``
``mirror``              in   1      Mirror root when high, sampled with ``start``
``done``                out  1      One cycle, the cycle after the last sample of the pass
``residual_enable``     out  1      Read of one residual bank
``residual_antenna``    out  2      Bank of the read
``residual_address``    out  8      Word of the read, 0 to 209
``residual_data``       in   128    Read data, used only in the cycle after the read
``roots_enable``        out  1      Read of the root bank
``roots_address``       out  8      Word of the read, 84·slot to 84·slot + 83
``roots_data``          in   128    Read data, used only in the cycle after the read
``sample_valid``        out  1      A sample is on ``sample_data``
``sample_data``         out  32     Sample, I in bits 15:0 and Q in bits 31:16
``sample_real``         out  1      High for the four antenna blocks, low for the zero block
======================  ===  =====  ==========================================================

.. rubric:: Arithmetic

Tone n of antenna a is Y = u + jv, taken from lane n mod 4 of residual word
n/4. Its angle θ(n) is position n mod 10 of root word 84·slot + n/10, and
(c, d) = trig.cos_sin(θ(n)) from the model, the one cosine and sine table of
the design (``guava_sincos``). The result is defined by the four products
u·c, v·d, v·c and u·d, which the own and the mirror root share.

==========  ================  ================
Root        Real part         Imaginary part
==========  ================  ================
Own         uc + vd           vc − ud
Mirror      uc − vd           vc + ud
==========  ================  ================

Each part is rounded half up by 15 bits and saturated to 16 bits. The model
function ``rotate`` in model/rotator.py gives the 1,024 samples of one
antenna block, and ``correlation_pass`` gives the 5,120 samples of a pass.

The hardware reaches the same bits by a shorter route. For the mirror root
it negates the angle ahead of the table, because cos_sin(−θ) equals (c, −d)
for every one of the 4,096 angles. The unit test checks that identity over
all angles before it writes its vectors. The complex product then takes
three multipliers instead of four:

* k1 = c·(u + v), k2 = v·(d − c) and k3 = u·(c + d)
* real part k1 + k2 = uc + vd, imaginary part k1 − k3 = vc − ud

The sums are exact before the rounding, so they equal the four-product form
bit for bit.

====================  =======================  ===============================================
Value                 Format                   Note
====================  =======================  ===============================================
u, v                  16-bit two's complement  From the residual bank
θ(n)                  12-bit unsigned          Units of 2π/4096
c, d                  16-bit two's complement  Full scale 32767,
                                               c = ⌊32767·cos(2πθ/4096) + 0.5⌋ and
                                               d = ⌊32767·sin(2πθ/4096) + 0.5⌋
u + v, d − c, c + d   17-bit two's complement  Formed ahead of the multipliers
k1, k2, k3            32-bit two's complement  Each from two 17x8 partial products
Sums                  32-bit two's complement  Exact, with half an output LSB (16384) added
Output I and Q        16-bit two's complement  Bits 30:15 of the sum, saturated
====================  =======================  ===============================================

k1, k2, k3 and the true real and imaginary sums all stay below 2\ :sup:`31`
in magnitude, so 32 bits hold every step without overflow.

.. rubric:: Memory reads

The unit reads each residual word and each root word once per antenna block
and holds it in a register for its four tones or ten angles. It reads 210
residual words and 84 root words per antenna, none for tones 839 to 1023 and
none in the zero block. For those tones it uses a zero tone and angle 0, so
bits past tone 838 in either bank never reach the output. The angle path
runs three tones ahead of the residual path to cover the three-cycle table,
so a root word is read three cycles before the residual word of the same
tone.

Read data must arrive in the cycle after the read. The unit samples it only
then, so the banks and ``u_bank_select`` may change their outputs in any
other cycle. While a pass runs, the sequencer must give the residual banks
to the rotator (``residual_owner``), and nothing else may read the root bank.

.. rubric:: Timing

Counted from the cycle in which ``start`` is high (cycle 0):

=====================================  ==================
Event                                  Cycle
=====================================  ==================
First root read                        2
First residual read                    5
First ``sample_valid``                 10
Last ``sample_valid``                  5,129
``done``                               5,130
=====================================  ==================

The model gives the start-up latency (10 cycles) as ``START_LATENCY`` and
the step from the last sample to ``done`` (1 cycle) as ``DONE_LATENCY``.
After the residual read the pipeline holds the residual
word, then the lane select, then the operands with the three sums
(``stage7_*``), the partial products (``stage8_*``), and the rounded and
saturated output (``stage9_real``, ``stage9_imag``). The table adds three
stages inside ``u_sincos``.

.. rubric:: Handshake and reset

You must give ``start`` only while the unit is idle, that is before the
first pass or after ``done``, and an assertion reports a ``start`` while
busy. ``slot`` and ``mirror`` count only in the cycle
of ``start``. A synchronous reset ends a pass at once. The read enables,
``sample_valid`` and ``done`` go low at the first clock edge of the reset,
and no ``done`` follows for the pass that was cut off. The next ``start`` begins
a clean pass.

.. rubric:: Clock gating

The unit's own clock runs from ``start`` to ``done`` and during reset. The
held residual word and the held root word each have their own clock gate,
opened in the cycle that their read data arrives.

.. rubric:: Unit test

``make unit-rotator`` plays four residual banks and the root bank with reads
of one cycle, and drives the read data unknown in every cycle that does not
follow a read. The bank bits past tone 838 are unknown. It runs five passes
on slots 0, 1 and 2, own and mirror, two of them on full-scale tones at
angles near odd multiples of 45 degrees, where one part of each tone reaches
full scale. The last pass starts in the first cycle after a reset that cut
off a pass in its middle. The testbench checks every sample of all five
blocks bit-exactly against the model, the ``sample_real`` flag, the start-up
latency, the address of every read, the read counts (840 residual, 336
root), and a single ``done`` in the cycle after the last sample. It changes
``slot`` and ``mirror`` after ``start`` to show that only their value at
``start`` counts.
