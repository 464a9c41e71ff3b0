Window search
~~~~~~~~~~~~~

``u_search`` finds the preamble peaks in the power profile that ``u_power``
leaves in ``u_profile``. It scans the profile one bin per cycle, tests every
bin against the threshold and the peak rules, and then either sends one
record for each window of the own root pair that holds a peak, or ranks the
strongest peaks of a neighbor root for the canceller.

Operation
^^^^^^^^^

The sequencer pulses ``start`` with ``neighbor``, ``mirror`` and ``slot``
set. The unit first multiplies the noise mean by the threshold factor, one
factor bit per cycle, which takes 18 cycles. In the same cycles it finds the
first bin of the scan (see below). It then reads the profile down from eight
bins above the first scanned bin to eight bins below the last, one bin per
cycle, and shifts the bins through a window of 17. Bin b sits in word
b mod 256, lane b/256, so every word is read four times in a scan. The
centre of the window is tested once all 17 bins are present. A search that
scans L bins raises ``done`` L + 39 cycles after ``start``, plus one cycle
for every cycle that the record port stalls it. A neighbor search and an own
search at Ncs = 0 scan L = 1,024 bins and take 1,063 cycles. An own search
at Ncs = 13 scans 1,016 bins and takes 1,055 cycles. The unit test prints
the count for each case.

A ``start`` while the unit is busy is ignored.

Threshold
^^^^^^^^^

The threshold is T = round(noise_mean × factor / 256), rounded half up and
saturated to 16 bits. The factor is ``threshold_own`` for the own root pair
and ``threshold_neighbor`` for a neighbor root, unsigned with 8 fraction
bits.

Peak rule
^^^^^^^^^

A bin b qualifies as a peak when all three of these hold, with every bin
index taken modulo 1,024 and compared across window and quarter edges:

* its power P(b) exceeds T,
* P(b) is greater than P(b−1) and P(b−2), and at least P(b+1) and P(b+2),
* no bin from b−8 to b+8 holds more than 32 × P(b).

The second rule makes one preamble give one peak. A flat top of two or three
equal bins gives a single peak at its first bin (bin 1023 for a top at bins
1023 and 0). Two qualifying peaks are therefore at least three bins apart,
so a search finds at most 341 of them. The third rule rejects the sidelobes
of a strong peak. A preamble of 839 tones in a 1,024-point IFFT has sampled
sidelobes about 17 dB or more below its main bin (relative amplitudes 0.113
and 0.103 at three and two bins from a main bin of 0.96), and these can be
local maxima above the threshold. Note that a preamble more than 15 dB below
a stronger one within eight bins is rejected with the sidelobes.

Every bin is tested before the windows are looked at. A strong preamble at
the start of a window can spread into the top bins of the window below it,
and those bins can be the largest there without being a peak. Testing each
bin first keeps a weaker true peak lower in that window visible.

Windows of the own root pair
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For the own root pair (``neighbor`` low) the profile is divided into
V = floor(839 / Ncs) windows, one for each cyclic shift v = 0 to V − 1. The
preamble of shift v is the root sequence cyclically shifted by
C_v = v × Ncs (3GPP TS 36.211, section 5.7.2, unrestricted set). With a
round-trip delay of d samples it therefore peaks at the 839-rate sample
(d − C_v) mod 839. Window 0 covers samples 0 to Ncs − 1, and window v ≥ 1
covers samples 839 − v × Ncs to 839 − (v − 1) × Ncs − 1, just below the wrap.
This is the layout of the failing case of finding DR-4 in the design review,
where at Ncs = 13 window 1 starts at bin 1008.13.

In bins, window v holds the bins from S(v) to E(v) − 1, taken modulo 1,024,
with

   S(v) = round((first sample + m) × 1024 / 839)

   E(v) = round((end sample + m) × 1024 / 839)

rounded half up. The end sample is the first sample after the window, and
m = 0 for the root and m = −1 for the mirror root. Every window but window 0
therefore ends where the next lower shift starts. The samples from Ncs to
839 − (V − 1) × Ncs − 1 belong to no window when V × Ncs is less than 839, and
a peak there gives no record and is not counted. An Ncs of 0 or above 839
gives one window of all 1,024 bins from S(0).

At the wrap, window 1 of the root ends at E(1) = 1024, so its last bin is
1023 and window 0 starts at bin 0. The mirror's window 0 starts at S(0) = −1,
so it holds bin 1023 with delay 0 and then bins 0 onward, and its window 1
ends at E(1) = 1023, so its last bin is 1022. The windows at Ncs = 13 are
these, as the model gives them:

======  ==============  ==============
Window  Root bins       Mirror bins
======  ==============  ==============
0       0 to 15         1023 to 14
1       1008 to 1023    1007 to 1022
2       992 to 1007     991 to 1006
62      40 to 55        39 to 54
63      24 to 39        23 to 38
======  ==============  ==============

Bins 16 to 23 of the root and 15 to 22 of the mirror lie in no window.

The mirror offset follows from the pairing of roots u and 839 − u. The
rotator forms the mirror product with the stored root itself instead of the
conjugate of the mirror root. The stored root is the DFT of the time-domain
root sequence of LTE, and the IFFT uses exp(+j2πnk/1024), so that product is
the true one times exp(j2πn/839). Equation 10 of the reference note on
Zadoff-Chu root-pair allocation states the result: the mirror profile at
sample k equals the true profile at sample k + 1. A preamble of delay d
therefore peaks at sample d − 1, and the mirror's windows start one sample
(1.22 bins) earlier than the root's. The delay in a mirror record counts from
the shifted window start, so it equals the true delay in bins.

The scan runs down the profile, from bin E(0) − 1 to bin S(V − 1), so the
windows come in the order 0, 1 and on to V − 1. The unit finds E(0) by
dividing 2,048 × (Ncs + m) + 839 by 1,678, one quotient bit per cycle for 11
cycles while the threshold is formed. During the scan it keeps the distance
from the centre bin up to its window's start position in units of 1/2048
sample, where one bin is 1,678. The distance turns non-negative at the
window's first bin.

In each window the largest qualifying peak gives one record. Of two equal
peaks, the one with the smaller delay is kept, which is the lower bin except
in the mirror's window 0, where bin 1023 comes first. A window without a
qualifying peak gives no record.

=======  ==========  =========================================================
Bits     Field       Value
=======  ==========  =========================================================
15:0     power       Peak power P(b)
31:16    noise       ``noise_mean`` of the correlation pass
41:32    delay       (b − S(v)) mod 1,024, in bins
51:42    window      Window index v
52       mirror      ``mirror``
54:53    slot        ``slot``
58:55    carrier     ``carrier``
62:59                Zero
63       valid       One, so that a record is never all zero
=======  ==========  =========================================================

Records leave in window order, from window 0 up, on ``record_valid``,
``record_ready`` and ``record_data``. A record stays unchanged from the
cycle ``record_valid`` rises until the cycle it is accepted. While a record
waits, the whole scan stalls, and ``done`` comes only after the last record
has been accepted.

Ranked list of a neighbor root
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For a neighbor root (``neighbor`` high) the search ignores the windows and
scans all 1,024 bins, from bin 1023 down to bin 0. It keeps the K strongest
qualifying peaks in ``list_bins``, strongest first, with
K = min(``pass_limit``, 4) × NPEAK, and ranks equal peaks by the lower bin. Several peaks of one window
can be kept, because two strong preambles in one window must both be
cancelled. A ``pass_limit`` of 0 keeps no entries.

=====================  ====================================================
Output                 Value after ``done``
=====================  ====================================================
``list_bins``          Entry e in bits 10e+9 to 10e, strongest first. Entries
                       from ``list_length`` on are zero.
``list_length``        Entries kept, min(peaks, K)
``above_count``        Qualifying peaks of the search
=====================  ====================================================

The list holds until the next neighbor search starts, so the capture unit
can read it during the passes that follow, and own-root searches leave it
alone. ``above_count`` is also set by an own-root search, where it counts
the qualifying peaks inside the windows. It cannot pass 341, so its 11 bits
never saturate.

Handshake and timing
^^^^^^^^^^^^^^^^^^^^

The unit drives ``profile_enable`` and ``profile_address`` from the
19th cycle after ``start`` to the end of the scan, and takes
``profile_read_data`` one cycle after each read. During a stall it reads the
pending word again every cycle, so its data is still on the read port when
the scan moves on. The profile bank is therefore never free for a register
access while a search runs.

=======================  ===  ============  ===================================================
Port                     Dir  Width         Function
=======================  ===  ============  ===================================================
``start``                in   1             Start pulse, taken while idle
``neighbor``             in   1             Neighbor search when high
``mirror``               in   1             Mirror root
``slot``                 in   2             Root slot, copied into records
``carrier``              in   4             Sector-carrier, copied into records
``ncs``                  in   10            Cyclic shift of the own root pair
``threshold_own``        in   16            Threshold factor of the own root pair, 8.8
``threshold_neighbor``   in   16            Threshold factor of a neighbor root, 8.8
``pass_limit``           in   3             Cancel passes of a neighbor root
``noise_mean``           in   16            Noise mean from ``u_power``
``done``                 out  1             End of the search, one cycle
``profile_enable``       out  1             Profile bank read
``profile_address``      out  8             Profile word
``profile_read_data``    in   64            Profile word, one cycle after the read
``record_valid``         out  1             Record valid
``record_ready``         in   1             Record taken by ``u_detect``
``record_data``          out  64            Record
``list_bins``            out  10 × depth    Ranked bins, LIST_DEPTH entries
``list_length``          out  4             Entries kept
``above_count``          out  11            Qualifying peaks
=======================  ===  ============  ===================================================

The inputs other than ``start`` must hold from ``start`` to ``done``.

Changes to the architecture
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The search differs from the architecture, section Window search, in the
points below. They were decided in the second review of the plan.

===================================================  ===================================================
Change                                               Reason
===================================================  ===================================================
One bin per cycle instead of four lanes over the     One path handles every window, quarter and wrap
four quarters of the profile.                        edge alike. A search takes about 1,060 cycles
                                                     instead of 300. The six searches of an occasion add
                                                     about 4,600 cycles to the architecture's schedule,
                                                     about 65,400 in all against the limit of 70,000.
Every bin is tested for a peak before the largest    A strong preamble at a window's start otherwise
one of a window is chosen.                           hides a weaker peak earlier in that window.
Equal neighbors are ranked by position, and bins     A flat top of two equal bins gave two peaks or
near a peak with over 32 times its power reject it.  none, and sampled sidelobes gave false peaks.
The neighbor list ranks peaks, not windows.          Two neighbor preambles in one window must both be
                                                     cancelled.
The mirror windows start one sample earlier.         The mirror profile peaks one sample early.
===================================================  ===================================================

Unit test
^^^^^^^^^

The unit test (``make unit-search``) compares every record, list entry and
count with the model, and checks that a record never changes while it waits.
It also runs in Verilator. Its cases are these:

* peaks half a bin either side of 14 window starts at Ncs = 13, root and
  mirror, among them the wrap at bin 1023 and 0 (exactly one record and one
  peak each),
* shift 1 with 0.4 samples of delay at bin 1008.62, beside the start of
  window 1 (one record, window 1),
* peaks across the quarter edges and the wrap at Ncs = 13, 1 and 119,
* a zero-delay preamble at window 12's start (bin 833.6) beside one 6 dB
  weaker at bin 826 in window 13, whose largest bin is the strong one's skirt
  (both reported),
* the sampled sidelobes of a peak at bin 105, which reach into the window
  below it (not reported),
* two equal peaks 16 bins apart in window 5 at Ncs = 119 (the lower kept,
  both listed),
* flat tops inside a window and across the wrap, at Ncs = 0 and 13,
* peaks between the windows at Ncs = 13 and 420 (no record) beside a peak in
  a window,
* the 32 × limit and one unit above it, threshold rounding and saturation,
* a peak in every third bin at Ncs = 1 under long stalls, and 24 random
  profiles.
