IFFT
~~~~

``u_ifft`` is a 1,024-point inverse DFT in radix-2\ :sup:`2` single-path
delay feedback form. It takes one sample for each cycle with ``in_valid``
high, in natural order, and gives the results in bit-reversed order, each
with its natural bin index. The pipeline has ten butterfly stages in five
pairs and a twiddle multiplier after each of the first four pairs. It holds
whenever ``in_valid`` is low, so the rotator may leave gaps anywhere.

.. rubric:: Ports

===============  ===  =====  ==================================================================
Port             Dir  Width  Function
===============  ===  =====  ==================================================================
``start``        in   1      Starts a pass, one cycle, with ``in_valid`` low in the same cycle
``shift``        in   10     Bit i is the right shift (0 or 1) of butterfly stage i
``in_valid``     in   1      A sample is on ``in_data``
``in_data``      in   32     Sample, I in bits 15:0 and Q in bits 31:16
``in_real``      in   1      Taken with the first sample of each block: high for an antenna block
``out_valid``    out  1      An output of an antenna block is on ``out_data``
``out_data``     out  32     Output, I in bits 15:0 and Q in bits 31:16
``out_bin``      out  10     Natural bin index, the bit reverse of the output position
``out_antenna``  out  2      Block 0 to 3 of the pass, valid with ``out_valid``
``out_last``     out  1      With ``out_valid`` on output position 1023 (bin 1023) of a block
===============  ===  =====  ==================================================================

.. rubric:: Arithmetic

The model (``model/ifft.py``) defines the result bit for bit. Its function
``ifft(samples, shift)`` takes 1,024 (I, Q) pairs and the ten shifts (a list,
or the register value with bit i for stage i) and returns 1,024 (I, Q) pairs
in natural bin order. The pipeline computes exactly these steps on the
stream of a block, position by position:

1. Stage i, with delay D = 512 >> i, takes each group of 2D positions, with
   a in the first half and b in the second, and writes N(a + b) to position
   n and N(a − b) to position n + D.
2. In the odd stages (1, 3, 5, 7 and 9) every second group, starting with
   the second, first replaces b by j·b = (−b\ :sub:`Q`, b\ :sub:`I`), which
   is exact in 17 bits.
3. After stage 2p + 1 (p = 0 to 3), position m is multiplied by the twiddle
   cos_sin(4·c·r·4\ :sup:`p` mod 4096) of ``model/trig.py``, which stands for
   exp(+j2π·c·r/N) with N = 1024/4\ :sup:`p`. With m' = m mod N, the column
   is c = m' mod N/4 and the row is r = ⌊m'/(N/2)⌋ + 2·(⌊m'/(N/4)⌋ mod 2).
4. Output position m holds bin bitrev\ :sub:`10`\ (m).

===================  =======================  ===============================================
Value                Format                   Note
===================  =======================  ===============================================
Samples              16-bit two's complement  Between all stages
a ± b                18-bit two's complement  Exact
N(v)                 16-bit two's complement  (v + 1) >> 1 for shift 1, v for shift 0,
                                              then saturated
Twiddle c, s         16-bit two's complement  Full scale 32767, from ``guava_sincos``
Product sums         34-bit two's complement  Exact, plus 16384, then shifted right by 15
                                              and saturated to 16 bits
===================  =======================  ===============================================

The twiddle product uses three multipliers: k1 = (a + b)·c, k2 = a·(s − c),
k3 = b·(c + s), real part k1 − k3, imaginary part k1 + k2. The sums are
exact, so the result equals the four-product form. Each product comes from
two partial products against the low byte and the high part of the twiddle
side.

Every shift of 1 halves the scale, so the output approximates the exact
inverse DFT divided by 2\ :sup:`S`, with S the number of stages that shift.
Full-scale inputs can saturate a stage with shift 0 and a twiddle product
(a sample of magnitude above 32767).

.. rubric:: Delay lines

The feedback loop of stage i holds exactly D samples. The stage's adder
register counts as one, and the rest are flops or a delay macro with the
registers around it. The macros are placed inside ``guava_ifft`` under the
names below.

======  =======  ========================  ==============================================================
Stage   Delay    Storage                   Access
======  =======  ========================  ==============================================================
0       512      ``u_delay512``            Two samples per word, reads on even and writes on odd steps
1       256      ``u_delay256``            Two samples per word, reads on even and writes on odd steps
2       128      ``u_delay128``            One sample per word, a read and a write on every step
3       64       ``u_delay64``             One sample per word, a read and a write on every step
4 to 8  32 to 2  Flops, D − 1 per stage    Shift register on the steps, 1,824 flops in all
9       1        Registers                 Holds each pair and forms the sum and difference together
======  =======  ========================  ==============================================================

A step is a cycle in which the stage's input is valid, and steps count from
0 after ``start``. For one sample per word (M words) the write address is
(step − 2) mod M and the read address (step + 2) mod M. For two samples per
word the write pointer starts at M − 1 and the read pointer at 1, and each
advances after its own access. Every word is written before it is read.
Write data and addresses come straight from registers, with at most an AND
gate or the address multiplexer of the single-port macro in front of a
macro pin, and read data goes straight into a register.

.. rubric:: Timing

Count the samples taken after ``start`` from 0. Output position m of block b
is produced by input 1024·b + 1023 + m, and ``out_valid`` for it is high 41
cycles after the cycle in which that input was taken. The first 1,023
outputs after ``start`` therefore come from the delay lines and are never
valid. Block 3 has left after input 5,118, so the zero block of a pass is
enough to push it out. Only the feedback loops hold while ``in_valid`` is
low. The other registers run on every cycle, so each output leaves 41 cycles
after its input even if no further input comes.

==================================  ======  ==============================================
Pipeline step                       Cycles  Stage registers
==================================  ======  ==============================================
Input register                      1       ``input_data``
Each butterfly (10)                 2       ``stage1`` add, ``stage2`` round and narrow
Each twiddle multiplier (4)         5       ``stage1`` align, ``stage2`` pre-add and copy,
                                            ``stage3`` partial products, ``stage4`` sum,
                                            ``stage5`` saturate
Total                               41
==================================  ======  ==============================================

Each twiddle multiplier counts the positions of a block on the steps of the
butterfly before it. Its last register on the steps (the angle register in
pairs 0 and 1, the position in pairs 2 and 3) runs one step ahead of the
data. The table reads that register in the cycle of the step that produces
the sample, so the twiddle meets the sample in the pre-add cycle however
the gaps fall. Three ranks lie between that register and the pre-add
cycle. Each pair places its ``guava_sincos`` among them so
that the table's logic fills the cycles that its angle width leaves.

====================  ==============================  ==============================  ==============================
Register or cycle     Pair 0                          Pair 1                          Pairs 2 and 3
====================  ==============================  ==============================  ==============================
Angle step            4                               16                              64 and 256
``LATE_RANKS``        1, with the result open         2                               3
On the steps          Position, and the angle of      Position, and the angle of      Position
                      the position                    the next position
Rank 1                Table value, after fold and     ``stage1_cosine`` and           ``stage1_position``
                      table                           ``stage1_sine``, after fold,
                                                      table and select
Rank 2                Table value, one cycle later    ``stage2_cosine`` and           ``stage2_position``
                                                      ``stage2_sine``
Rank 3                ``summed_sum`` (c + s) and      ``cosine`` and ``sine``         ``stage3_position``
                      ``summed_difference`` (s − c),
                      after select and negation
Pre-add cycle         c from the two sums             c + s and s − c                 Angle, fold, table, select,
                                                                                      c + s and s − c
====================  ==============================  ==============================  ==============================

The angle step is in units of 2π/4096. In every pair the pre-add cycle also
forms a + b and loads the copies. Pair 0 forms c for the common product as
half of (c + s) − (s − c), which is exactly 2c, so its table needs no output
rank of its own. Pair 1's position starts one lower than pair 0's, and its
angle register loads the angle of the next position, so that the increment
and the angle share that register's cycle. Pairs 2 and 3 have no angle
register and no table register. Their position counter takes the place of
the angle register, and the three position ranks take the place of the
table's.

.. rubric:: Handshake and errors

You must give ``start`` with ``in_valid`` low in the same cycle, and no
earlier than the cycle of the last antenna output of the previous pass.
``start`` clears the counters and the block flags, and drops every sample
still in the pipeline. ``in_valid`` may be high from the next cycle on.
``shift`` must stay unchanged from ``start`` to the last output of the pass.
``in_real`` counts only with the first sample of each block.

The synchronous reset clears the counters, flags and valids, and so leaves
the unit as ``start`` does. The delay lines are not cleared and need not be,
because a block's outputs never depend on what the lines held before it.

.. rubric:: Clock gating

The unit clock runs while a sample is anywhere in the pipeline, and in the
cycles of ``start`` and reset. Each butterfly stage clocks its adder
register, delay flops, counters and controls only on its steps, so a valid
drives a clock gate and no multiplexer. The head registers of stages 0 and
1 and the pair registers of stage 9 have gates of their own, as do the
input block counter and the output counter. Every gate has ``scan_en`` as its
test enable, and the gates of registers that take the reset also open on
reset and ``start``.

.. rubric:: Unit test

``make unit-ifft`` runs the IFFT with the project's macro models. Five
passes use the shifts 0x3FF, 0x155, 0x000, 0x2AA and 0x3E0, one without
gaps and four with random gaps before a quarter of the samples, one of them
also with gaps of 20 to 60 cycles. The blocks are random samples from small
to full scale, constant full-scale blocks, impulses, tones and a block with
tones 839 to 1023 at zero. A reset cuts one pass after 1,500 samples, and
the same pass then runs in full. The testbench checks every output bit for
bit against the model, with its bin, antenna, last flag and the latency of
41 cycles, and that nothing is valid outside a pass. The vector script also
checks the model against the exact inverse DFT on three random blocks that
do not saturate: the largest error must stay within 6, 16 and 32 output
LSBs for the shifts 0x3E0, 0x2AA and 0x155.

``make unit-sincos`` checks ``guava_sincos`` alone against the table of
``model/trig.py`` in seven arrangements. Three take all 4,096 angles with
``LATE_RANKS`` 0, 1 and 2, and the four twiddle arrangements of the table
above take the angles in their own steps of 4, 16, 64 and 256. For
``LATE_RANKS`` 3 the testbench carries the angle on three ranks, as pairs 2
and 3 carry their position, and for pair 0's open result it registers the
output. Every result must match three cycles after its angle, 13,648
results in all.
