Canceller
~~~~~~~~~

``u_canceller`` removes the peaks that ``u_capture`` measured from the four
residual banks. For every tone n and every valid peak p it rebuilds the tone
of that peak on each antenna a as A\ :sub:`a,p` · exp(jφ\ :sub:`p`\ (n)), adds
the peaks, and subtracts the sum from the stored tone. It handles one tone per
cycle on all four antennas at once, so a pass reads and rewrites each of the
210 residual words once and takes 851 cycles. NPEAK rebuild paths run side by
side, one for each peak of the pass.

.. rubric:: Ports

=========================  ===  ============  =============================================================
Port                       Dir  Width         Function
=========================  ===  ============  =============================================================
``start``                  in   1             Starts a pass, one cycle
``slot``                   in   2             Root slot 0 to 2, sampled with ``start``
``mirror``                 in   1             Mirror root (−θ) when high, sampled with ``start``
``done``                   out  1             One cycle, after the last write-back
``peak_valid``             in   NPEAK         Peak p takes part in the pass
``peak_bin``               in   10·NPEAK      Bin k of peak p in bits 10p+9 to 10p, 0 to 1023
``peak_delta``             in   6·NPEAK       Offset δ of peak p in bits 6p+5 to 6p, in 1/64 bin, −32 to 31
``peak_amplitude``         in   128·NPEAK     A of peak p on antenna a in bits 32(4p+a)+31 to 32(4p+a),
                                              I in the low and Q in the high 16 bits
``roots_enable``           out  1             Read of the root bank
``roots_address``          out  8             Root bank word
``roots_data``             in   128           Root bank read data, one cycle after the read
``residual_enable``        out  1             Access of all four residual banks
``residual_write``         out  1             The access is a write
``residual_address``       out  8             Word of all four residual banks
``residual_write_data``    out  512           Bank a in bits 128a+127 to 128a
``residual_read_data``     in   512           Bank a in bits 128a+127 to 128a, one cycle after the read
``cancel_cycles``          out  16            Cycles from ``start`` to ``done`` of the last pass (CANCEL_CYCLES)
=========================  ===  ============  =============================================================

The peak inputs, ``slot`` and ``mirror`` are sampled in the cycle of
``start`` only, so ``u_capture`` and the sequencer may change them once the
pass has started.

.. rubric:: Phase of a rebuilt tone

The phase of tone n of peak p, in units of 2π/4096, is

    φ\ :sub:`p`\ (n) = (±θ(n) − 4n(k\ :sub:`p` + δ\ :sub:`p`/64)) mod 4096

where θ(n) is the stored angle of tone n, taken with its sign inverted for
the mirror root. θ(n) is read from root bank word 84·slot + ⌊n/10⌋, bits
12i+11 to 12i with i = n mod 10. The phase step 4(k + δ/64) is carried with 10
fraction bits, as S = (64k + δ)·64 in units of 2\ :sup:`−10` of 2π/4096, and
accumulated modulo 2\ :sup:`22`. The angle is rounded half up to 12 bits:

    φ\ :sub:`p`\ (n) = ⌊(±θ(n)·2\ :sup:`10` − n·S + 2\ :sup:`9`) / 2\ :sup:`10`\ ⌋ mod 4096

Because the low six bits of S are zero, the hardware keeps a 16-bit phase
register per peak that starts at 8 (half an LSB of the angle) and decreases
by 64k + δ for every tone. Bits 15 to 4 of the phase register added to
±θ(n) give φ exactly. Each peak's step register holds the negated step
−(64k + δ) modulo 2\ :sup:`16`, so the phase register adds it. The cosine
and sine come from the shared table of ``guava_sincos``.

.. rubric:: Arithmetic

Every narrowing rounds half up and saturates. With the amplitude A = a + jb
and the table values c = cos φ and s = sin φ, the product is formed from three
real products:

    Re = a(c + s) − s(a + b),  Im = a(c + s) + c(b − a)

This is the exact value ac − bs and as + bc, so the choice of products does
not change the result.

=============================  ====================  ====================================================
Quantity                       Format                Rule
=============================  ====================  ====================================================
A (I and Q)                    16-bit signed         Scaled like the residual, from ``u_capture``
c and s                        16-bit signed         32767 stands for 1
Product Re and Im              32-bit signed         Exact (at most 46341 · 32767 in magnitude)
Rebuilt tone r\ :sub:`p`       16-bit signed         (product + 2\ :sup:`14`) >> 15, saturated to 16 bits
Rebuilt sum R                  18-bit signed         Sum of r\ :sub:`p` over the valid peaks, exact
New residual                   16-bit signed         Stored tone − R, saturated to 16 bits
=============================  ====================  ====================================================

A peak with ``peak_valid`` low adds exactly zero. The sum R needs no
saturation, because three peaks at full scale stay within 18 bits. The table
scale 32767 against the shift of 15 gives the rebuild a gain of
32767/32768, which you fold into the amplitude if you need it.

.. rubric:: Bank schedule

Cycles count from the cycle in which ``start`` is high (cycle 0). The
schedule does not depend on the data, the slot or the peaks.

===========================================  ========================  ==========================
Access                                       Cycle                     Range
===========================================  ========================  ==========================
Root bank read of word 84·slot + j           1 + 10j                   j = 0 to 83
Residual read of word m                      11 + 4m                   m = 0 to 209
Residual write of word m                     14 + 4m                   m = 0 to 209
``done`` high                                851
===========================================  ========================  ==========================

Every write-back goes to the word read D = 3 cycles earlier. Reads fall on
cycles 3 mod 4 and writes on cycles 2 mod 4, so they never meet. Lane 3 of
word 209 holds no tone (tone 839), and it is written back unchanged. An
assertion in the RTL checks each write-back against the read D cycles before
it, and the unit testbench measures the distance of every write-back on its
own.

The read data is registered as it leaves the banks, and the new word is
registered before it enters them. The banks' read data arrives late in the
cycle and hold buffers are placed on their inputs, so the subtraction cannot
share a cycle with either of them. This sets D to 3.

The canceller samples ``roots_data`` only in the cycle after its own read, and
``residual_read_data`` only in the cycle after a residual read, so register
reads of the root bank in the other cycles do not disturb it.

.. rubric:: Pipeline

Tone n enters the rebuild in cycle n + 3 for n = 0 to 839. Tone 839 is a
placeholder that keeps the lanes of the last word regular, and its sum is
never used. The rebuild does not depend on the residual, so it runs ahead of
the bank reads. Word m is read one cycle before the sum of its last tone is
loaded, so the stored word and the four sums are both ready in cycle 13 + 4m.
The subtraction and saturation take that cycle alone.

===========  ==================================  =============================================
Cycle        Register                            Content
===========  ==================================  =============================================
n + 3        ``stage0_phase``                    Phase register of each peak, which forms the angle
n + 4 to 6   ``u_sincos``                        Octant fold, table and quadrant of each peak
n + 7        ``stage4_*``                        Copies of c, s and c + s for each antenna and
                                                 each partial product
n + 8        ``stage5_*``                        Products summed from pieces of at most six bits
                                                 of the amplitude constant
n + 9        ``stage6_real``, ``stage6_imag``    r\ :sub:`p` of each peak and antenna
n + 10       ``stage7_rebuilt`` of lane n mod 4  R of the four antennas
13 + 4m      ``stage7_stored``                   Word m as read from the four banks
14 + 4m      ``stage8_residual``                 New word m, written in this cycle
===========  ==================================  =============================================

The amplitude and the negated step (``step_negated``) are loaded in cycle
0, and a + b, b − a and a copy of a one cycle later.

.. rubric:: Handshake, reset and errors

You start a pass with a one-cycle ``start`` while the canceller is idle and
``u_bank_select`` gives it the residual banks. A ``start`` during a pass is
ignored. ``done`` is high for one cycle, cycle 851, after the write of word
209 in cycle 850, and a new ``start`` may come in the cycle after ``done``.
``cancel_cycles`` changes in the cycle of ``done`` and then holds 851 until
the next pass ends.

The canceller reports no errors. A slot of 3 is not allowed, and it would
address words 252 to 255 and then wrap to word 0. A synchronous reset during
a pass stops it. From the cycle after reset is sampled, both bank enables and
``done`` are low, ``cancel_cycles`` reads 0, and the residual banks keep the
words that were written before it. The pass is not resumed. A ``start`` in a
reset cycle is ignored, and one in the first cycle after reset is accepted.

.. rubric:: Clock gating

================  =======================================  ==========================================
Gate              Enable                                   Registers
================  =======================================  ==========================================
Unit              ``start``, pass running, or reset        Control, phase pipeline and products
Amplitude         ``start`` while idle                     Amplitudes, steps and valid copies
Constant          cycle 1                                  a + b, b − a and a copy of a
Phase             ``start`` while idle, or tone in flight  ``stage0_phase``
Root              cycle after a root bank read             Root word of ten angles
Lane l            tone of lane l leaving stage 6           ``stage7_rebuilt`` of lane l
Read              cycle after a residual read              ``stage7_stored``
Write             second cycle after a residual read       ``stage8_residual``
Cycles            cycle 850 or reset                       ``cancel_cycles``
================  =======================================  ==========================================

All gates take ``scan_enable`` as their test enable.
