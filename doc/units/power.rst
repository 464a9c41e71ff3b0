Power combining
~~~~~~~~~~~~~~~

``u_power`` turns each IFFT output of a correlation pass into a power, adds
the powers of the four antennas bin by bin in ``u_profile``, and sums the
final profile for the noise mean that ``u_search`` uses. It takes at most
one sample per cycle and accepts gaps anywhere in the stream.

.. rubric:: Ports

========================  ===  =====  ==============================================================
Port                      Dir  Width  Function
========================  ===  =====  ==============================================================
``start``                 in   1      Starts a pass, one cycle, before the first IFFT output
``shift``                 in   5      Right shift of the power, 0 to 31, sampled with ``start``
``done``                  out  1      One cycle, after the last write, with ``noise_mean`` updated
``sample_valid``          in   1      An IFFT output is on the sample ports
``sample_data``           in   32     I in bits 15:0, Q in bits 31:16
``sample_bin``            in   10     Natural bin index of the output
``sample_antenna``        in   2      Antenna 0 to 3
``sample_last``           in   1      Last output of the antenna block
``profile_enable``        out  1      Access of the profile bank
``profile_write``         out  1      The access is a write
``profile_address``       out  8      Word of the access
``profile_write_data``    out  64     Lane l in bits 16l+15 to 16l
``profile_read_data``     in   64     Read data, used only in the cycle after the read
``noise_mean``            out  16     Noise mean of the last pass, 0 after reset
========================  ===  =====  ==============================================================

.. rubric:: Arithmetic

For each output the unit forms p = I² + Q², rounds it half up by ``shift``
bits and saturates it to 16 bits unsigned. Antenna 0 writes p into its bin,
and antennas 1 to 3 add p to the bin with unsigned saturation at 16 bits. On
antenna 3 the unit also adds the 1,024 final bin values and gives
``noise_mean``, the sum rounded half up by 10 bits. The sum of 1,024 16-bit
values fits 26 bits, so the mean cannot exceed 16 bits. The model function
``accumulate`` in model/power.py gives the profile and the noise mean of a
pass.

=====================  =======================  =================================================
Value                  Format                   Note
=====================  =======================  =================================================
I, Q                   16-bit two's complement  From the IFFT
I² + Q² + half LSB     32-bit unsigned          At most 2\ :sup:`31` + 2\ :sup:`30`
p                      16-bit unsigned          Bits 15+shift to shift, saturated
Bin value              16-bit unsigned          Saturated sum over antennas
Noise sum              26-bit unsigned          Final profile, antenna 3 only
``noise_mean``         16-bit unsigned          Noise sum rounded by 10 bits
=====================  =======================  =================================================

.. rubric:: Profile accesses

Bin b is in word b mod 256, lane b/256. Because the IFFT output is in
bit-reversed order, four successive outputs of an antenna fall into one
word, in lanes 0, 2, 1 and 3. The unit holds the powers of lanes 0, 2 and 1
and writes the whole word when lane 3 arrives, so it makes one write per
four outputs. On antennas 1 to 3 it also reads the word once, on lane 0, and
adds the stored values at the write. Antenna 0 does not read.

Every access belongs to one output (a read to lane 0, a write to lane 3), and
it is issued 5 cycles after that output was on the inputs. Two accesses
therefore never fall into one cycle, whatever the gaps. The read data is
captured in the cycle after the read and used at the write of the same word
at least one cycle later. An antenna's word is written again only 1,024
outputs later, so no access waits for an earlier one.

The unit places each power by ``sample_bin``, and relies on this order:

* The four outputs of a word arrive one after another, with lane 3
  (``sample_bin[9:8]`` = 3) last.
* All outputs of antenna a arrive before those of antenna a + 1.
* ``sample_last`` is high on the last output of antenna 3, which is bin 1023.

An assertion in the RTL reports a write to a word other than that of the
last lane 0 output.

While a pass runs, no other unit may access the profile bank.

.. rubric:: Timing

An output that is on the inputs in cycle t gives its read or write in cycle
t + 5. ``done`` is asserted 7 cycles after the last output of antenna 3, two
cycles after the last write, and ``noise_mean`` takes its new value in the
same cycle. The model gives the two figures as ``ACCESS_LATENCY`` and
``DONE_LATENCY``. The pipeline registers the input in six copies (``stage1_i_0`` to
``stage1_i_5`` and the same for Q), one for each group of partial products,
then the partial products of the squares (``stage2_*``), the rounded sum
(``stage3_power``), and the shifted and saturated power (``stage4_power``).
Each square is formed from three 8x8 products, (256h + l)² = 65536h² +
512hl + l², where h is the signed high byte and l the unsigned low byte.

.. rubric:: Handshake and reset

You must give ``start`` only while the unit is idle, before the first IFFT
output of the pass, and an assertion reports a ``start`` while busy.
``shift`` counts only in the cycle of ``start``. The unit ignores IFFT
outputs while it is idle, so ``u_capture`` can use the IFFT during a capture
pass. After the last output of antenna 3 it ignores further outputs until
the next ``start``. ``noise_mean`` changes only in the cycle of ``done`` and
holds until the next pass ends. A synchronous reset ends a pass at once,
clears ``noise_mean`` to 0, and gives no ``done`` for the pass that was cut
off. The accesses stop at the first clock edge of the reset.

.. rubric:: Clock gating

The unit's own clock runs from ``start`` to ``done`` and during reset. The
held shift, the stored word, each held lane, the write word, the noise sum
and ``noise_mean`` have their own clock gates.

.. rubric:: Unit test

``make unit-power`` sends nine passes of random IFFT outputs in
bit-reversed order, seven of them with random gaps of one to four cycles, to
a played profile bank that starts with random contents. The shifts are 0, 3,
7, 10, 14, 15, 20 and 31. The passes with shift 0 on full-scale outputs and shift 15
saturate single powers, and four passes saturate bins in the sum. The
testbench checks every access in order (write flag, word and write data) and
its cycle, the count of 1,792 accesses, the final bank against the model,
``noise_mean`` at ``done``, a single ``done`` 7 cycles after the last
output, and that ``noise_mean`` holds afterwards. It sends valid outputs
while the unit is idle and during a reset that cuts off a pass, checks that
they cause no access, and starts the last pass in the first cycle after that
reset.
