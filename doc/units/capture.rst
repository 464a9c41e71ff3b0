Amplitude capture
~~~~~~~~~~~~~~~~~

``u_capture`` measures the peaks of a neighbor root that the canceller then
rebuilds. It listens to a second rotator and IFFT pass over the residual,
with ``u_power`` idle, and latches the IFFT output at bins k−1, k and k+1 of
each peak of the pass on every antenna. From the power of the three bins,
summed over the antennas, it estimates the fractional offset δ of the
preamble to 1/64 bin. It then corrects the amplitude at bin k of each
antenna by the complex Dirichlet gain at δ and by ``rebuild_gain``. One
shared multiplier does all products in sequence after the pass.

.. rubric:: Ports

====================  ===  =============  ====================================================================
Port                  Dir  Width          Function
====================  ===  =============  ====================================================================
``start``             in   1              Starts a capture pass, one cycle, with the rotator and IFFT start
``pass``              in   2              Pass index j, 0 to 3, sampled with ``start``
``list_bins``         in   10·LIST_DEPTH  Ranked list, entry e in bits 10e+9 to 10e, sampled with ``start``
``list_length``       in   4              Valid list entries, sampled with ``start``
``rebuild_gain``      in   16             REBUILD_GAIN, U1.15, read after the pass, held for the occasion
``done``              out  1              One cycle, when every peak output is final
``sample_valid``      in   1              An IFFT output is on the sample ports
``sample_data``       in   32             I in bits 15:0, Q in bits 31:16
``sample_bin``        in   10             Natural bin index of the output
``sample_antenna``    in   2              Antenna 0 to 3
``peak_valid``        out  NPEAK          Peak p takes part in the cancel pass
``peak_bin``          out  10·NPEAK       Bin k of peak p in bits 10p+9 to 10p
``peak_delta``        out  6·NPEAK        Offset δ of peak p in bits 6p+5 to 6p, two's complement, −32 to 31
``peak_amplitude``    out  128·NPEAK      Amplitude of peak p on antenna a in bits 32(4p+a)+31 to 32(4p+a),
                                          I in the low and Q in the high 16 bits
====================  ===  =============  ====================================================================

Peak p of pass j takes list entry e = j·NPEAK + p. It is valid when
e < ``list_length``. An invalid peak has bin 0, δ = 0 and all amplitudes 0.

.. rubric:: Signal model

A neighbor preamble of root X(n) = exp(jθ(n)) that arrives with amplitude
A\ :sub:`a` on antenna a, at a delay of τ bins of the 1,024-point profile
(τ = 1024·d/839 for a delay of d samples at the 839-tone rate), gives the
tones

    Y(n) = A\ :sub:`a` · X(n) · exp(−j2πnτ/1024),  n = 0 to 838

The mirror root has X(n) = exp(−jθ(n)). The rotator forms
Z(n) = Y(n)·X*(n) = A\ :sub:`a`·exp(−j2πnτ/1024), and the IFFT, with
twiddles exp(+j2πnk/1024) and stage shifts that sum to S, gives

    z(b) = A\ :sub:`a` · D(b − τ) / 2\ :sup:`S`,  D(x) = Σ\ :sub:`n<839` exp(j2πnx/1024)

with D(0) = 839 and D(x) = exp(jπx·838/1024)·sin(839πx/1024)/sin(πx/1024).
Write τ = k + δ/64 with k the bin of the list entry. δ is positive when the
preamble lies above bin k, towards k+1. The three bins then hold

    z(k+i) = A\ :sub:`a` · D(i − δ/64) / 2\ :sup:`S`,  i = −1, 0, 1

so the amplitude follows from bin k alone as

    A\ :sub:`a` = z(k) · (2\ :sup:`S`/839) · G(δ),  G(δ) = 839 / D(−δ/64)

The canceller rebuilds each tone as A\ :sub:`a`·exp(jφ(n)) with
φ(n) = ±θ(n) − 4n(k + δ/64) in units of 2π/4096, which is Y(n) for the
estimated δ. The amplitude output is therefore on the scale of a tone: the
canceller's product with the table value c (32767 for 1), shifted right by
15 bits, is the rebuilt tone.

.. rubric:: Offset estimate

For each valid peak the unit forms three exact powers, each summed over the
four antennas:

=====================  =========================================  ====================
Power                  Bin                                        Format
=====================  =========================================  ====================
P\ :sub:`after`        k+1 mod 1024                               34-bit unsigned
P\ :sub:`before`       k−1 mod 1024                               34-bit unsigned
P\ :sub:`center`       k                                          34-bit unsigned
=====================  =========================================  ====================

The side with the larger power gives the sign. The offset is negative when
P\ :sub:`before` > P\ :sub:`after`, and otherwise positive, so a tie counts as
positive. With P\ :sub:`side` the larger of the two, a restoring division of
13 steps gives

    q = ⌊2\ :sup:`12` · P\ :sub:`side` / (P\ :sub:`center` + P\ :sub:`side`)⌋

as a 13-bit value. A zero divisor gives q = 8191. The ratio
r(x) = \|D(1−x)\|² / (\|D(x)\|² + \|D(1−x)\|²) rises strictly from 0.042 at
x = 0 to 0.5 at x = 1/2. The magnitude m, 0 to 32, is the largest value with
q ≥ T(m), where T(0) = 0 and

    T(m) = ⌊4096 · r((m − 0.5)/64) + 0.5⌋,  m = 1 to 32

found by a six-step binary search (entries above 32 are never accepted). The
threshold spacing is at least 28 LSBs of q, so the integer division loses
nothing that the 1/64 grid could use. The offset code is

=============================  =============  ================
Case                           δ              Bin
=============================  =============  ================
Negative                       −m             k
Positive, m < 32               m              k
Positive, m = 32               −32            k+1 mod 1024
=============================  =============  ================

The last row keeps a preamble exactly half a bin above k on the grid. It
moves the peak to bin k+1 and takes its amplitude from the stored bin k+1.

Note that \|D(1−x)\|² has a zero at x = 1 − 1024/839 = −0.22. A ratio of the
two side bins alone would therefore not be monotonic, which is why the
center bin takes part.

.. rubric:: Amplitude correction

======================  ========================  ===============================================================
Quantity                Format                    Rule
======================  ========================  ===============================================================
z (I and Q)             16-bit signed             Stored bin k, or k+1 when the peak moves
G(m) (I and Q)          16-bit signed, S1.14      ⌊2\ :sup:`14`·839/D(−m/64) + 0.5⌋ per part, m = 0 to 32
G(δ)                                              G(\|δ\|), conjugated when δ < 0
t = z·G(δ)              16-bit signed             Exact complex product, (· + 2\ :sup:`13`) >> 14, saturated
g                       16-bit unsigned, U1.15    ``rebuild_gain``, 2\ :sup:`S`/839
A = t·g                 16-bit signed             (t·g + 2\ :sup:`14`) >> 15 per part, saturated
======================  ========================  ===============================================================

The magnitude of G is 1 at m = 0 and 1.341 at m = 32, and its phase is
πδ·838/(64·1024). Because D(−x) is the conjugate of D(x), one table of 33
entries, indexed by m, serves both signs. t cannot saturate when the IFFT
shifts keep an on-grid preamble within 16 bits, because \|t\| is the value
that bin k would hold at δ = 0.

You program ``REBUILD_GAIN`` as 2\ :sup:`15+S`/839, rounded half up, for the
total IFFT shift S of the capture pass:

=====  ==========  =====  ==========  =====  ==========
S      Gain        S      Gain        S      Gain
=====  ==========  =====  ==========  =====  ==========
0      39          4      625         8      9998
1      78          5      1250        9      19997
2      156         6      2500        10     39993
3      312         7      4999
=====  ==========  =====  ==========  =====  ==========

The functions ``gain_table``, ``threshold_table`` and ``rebuild_gain`` in
model/capture.py define these values, and ``capture`` gives the outputs of a
pass bit-exactly. The same file writes the table module
rtl/guava_capture_table.sv (``python3 model/capture.py``).

.. rubric:: Sequence and latency

The capture phase starts with ``start`` and takes the next 4,096 valid
samples, in any order and with any gaps. A sample whose bin matches a bin of
a valid peak is stored. The side bins go into their own registers and the
center bin goes straight into the amplitude register of its peak and
antenna, which the corrections later overwrite. Samples outside the capture
phase are ignored.

The estimate starts in the cycle after the 4,096th valid sample and treats
the peaks one after the other, invalid ones included, with a fixed schedule
of 89 cycles each:

=======================  ======  ============================================================
Step                     Cycles  Work
=======================  ======  ============================================================
Powers                   25      24 squares (after, before, center), one empty slot
Drain                    6       Last power leaves the accumulator
Division                 13      One quotient bit per cycle
Search                   6       One threshold comparison per cycle
Offset                   1       δ, the bin step and the ``peak_delta`` and ``peak_bin`` outputs
Rotation                 16      z·G(δ) for four antennas
Drain                    7       Last t written
Scaling                  8       t·g for four antennas
Drain                    7       Last A written
=======================  ======  ============================================================

The empty slot lets the side choice reach the numerator register before the
center sum, which starts from it, begins. ``done`` is high in the cycle
89·NPEAK + 1 after the cycle of the 4,096th valid sample (179 at NPEAK = 2).
A full capture pass thus takes the IFFT pass plus 179 cycles.

The shared multiplier is a pipeline of five stages behind the operand
selection:

==========  ===============================  ===================================================
Stage       Register                         Content
==========  ===============================  ===================================================
0           ``stage0_*``                     One-hot selects of peak, antenna, item and operand B
1           ``stage1_a_*``, ``stage1_b_*``   Operands: 16-bit A, 17-bit B, copied per partial
2           ``stage2_low``, ``stage2_high``  A × B[7:0] and A × B[16:8], each summed from
                                             products of pieces of at most six bits
3           ``stage3_product``               33-bit product
4           ``stage4_accumulator``           36-bit sum, started from 0, the rounding half or the
                                             numerator
5           ``stage5_result``                16-bit rounded and saturated result
==========  ===============================  ===================================================

.. rubric:: Handshake, reset and errors

``start`` may come in any state, and it always begins a new pass: the
samples and products of an earlier pass are dropped and no ``done`` follows
for it. In the cycle after ``start``, ``peak_valid``, ``peak_bin`` (k, or 0
for an invalid peak) and ``peak_delta`` (0) hold the new pass. ``peak_bin``
and ``peak_delta`` of a peak change again at its offset step, and
``peak_amplitude`` carries intermediate values during the pass. All outputs
are final when ``done`` is high and stay unchanged until the next
``start``. The canceller samples them at its own start, after ``done``.

The unit reports no errors. If fewer than 4,096 valid samples arrive, it
waits and gives no ``done`` until the next ``start`` or reset. A bin that
arrives twice for one antenna keeps its later value. A synchronous reset
stops the unit at once: ``peak_valid`` and ``done`` are low from the cycle
after reset, the other outputs are not reset, and ``start`` is accepted in
the first cycle after reset.

.. rubric:: Clock gating

======================  =============================================  ==========================================
Gate                    Enable                                         Registers
======================  =============================================  ==========================================
Unit                    ``start``, unit busy, ``done`` or reset        Control, valids, selects, offset code
Hold p                  matching sample of peak p                      Copy of the sample for peak p
Side (a, p, bin)        registered match of that bin                   One stored side bin
Amplitude (a, p, part)  center bin match or multiplier result          One half of ``peak_amplitude``
Peak p                  ``start``, or the offset step of peak p        ``peak_bin`` and ``peak_delta`` of peak p
Stage 1 to 5            valid of the stage before                      Multiplier stage registers
Estimate                group end, division or search                  Numerator, divisor, quotient, magnitude
======================  =============================================  ==========================================

All gates take ``scan_enable`` as their test enable. Registers that feed
many cells have copies with their own names: the A operand (one for each
partial product), the first, subtract and shift flags (one for each half),
and the center selects (one for each byte).

.. rubric:: Suppression of one neighbor preamble

The estimate must remove at least 30 dB of a single neighbor preamble at
every delay. The figure is 10·log10(ΣY² / Σ(Y − R)²) over the 839 tones and
four antennas, where R is the canceller's rebuilt tone. model/suppression.py
measures it with the bit-exact rotator, IFFT, capture and canceller models:
it places one preamble of root 129 (amplitudes 2,000, 1,700, 2,300 and 1,900
with different phases) at delays from 0 to 26 samples in steps of 1/16, runs
a correlation pass with ``IFFT_SHIFT`` = 0x03F, takes the strongest bin as
the list entry, captures, cancels, and prints PASS or FAIL against 30 dB.

    python3 model/suppression.py [--mirror] [--start D] [--span D] [--steps N]

The option ``--integer-grid`` rebuilds at bin k with δ = 0 and no gain
correction, the scheme that the estimate replaces. These runs used the
bit-exact models of the rotator, IFFT, capture and canceller:

=================================================  ======  ========  ========  ======
Run                                                Delays  Worst     Mean      Result
=================================================  ======  ========  ========  ======
Root 129, 0 to 26 samples, 1/16 steps              416     36.49 dB  45.80 dB  PASS
Mirror of root 129, 0 to 26 samples, 1/16 steps    416     36.49 dB  45.79 dB  PASS
Root 129, 830 to 848 samples (wrap), 1/16 steps    288     36.45 dB  45.63 dB  PASS
Root 129, 0 to 839 samples, 1/4 steps              3,356   36.41 dB  45.98 dB  PASS
Root 129, 0 to 26 samples, ``--integer-grid``      416     3.54 dB   11.59 dB  FAIL
=================================================  ======  ========  ========  ======

The grid of 1/64 bin alone limits the figure to about 38.7 dB. An offset
error of 1/128 bin is a phase ramp of ±0.02 rad across the 839 tones, which
leaves a residual 38.7 dB down. The worst runs lie where the true offset
falls about halfway between two codes, near \|δ\| = 30, with the rounding
of the rotator and IFFT on top. The runs cover one neighbor preamble without
noise, other preambles or IFFT saturation.
