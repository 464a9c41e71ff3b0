Design review
=============

The plan was reviewed against the requirements before any RTL was written.
Each row gives a failing case that the review worked through, the fix now
in the specification, and the test or run that shows the fix. A second
review of the plan added the cases marked R2. The results are those of
release 1.1: S16 is ``make signoff`` on its commit, which rebuilt the
layout R99, and CI-19 is ``make ci`` on the same commit.

DR-14 and DR-15 come from a review of the plan for ECO 1 (release 1.2) by
one reviewer, who read the requirements, the plan's ECO section and the
released design. That review found no fault in the register fanout of the
tapped registers, the detection port's output budget, hold at FF, reset,
packet errors, slot stalls, clock gating and the chains' sense. Their
results are those of release 1.2: S18 is ``make signoff`` on its commit,
which ran the ECO on R99 and judged it under the ECO's configuration, and
CI-21 is ``make ci`` on the ECO's code.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A neighbor preamble at an 839-rate delay of 26 samples peaks at bin
       31.73; rebuilt at the integer bin 32 it falls by only 8.3 dB.
     - High
     - Bins k-1, k and k+1 are captured, the offset is estimated to 1/64
       bin, the phase step carries 10 fraction bits, and the amplitude is
       corrected by the Dirichlet gain.
     - Suppression sweep of the model in 1/16-sample steps; bench runs
       ``workload`` and ``passes``, bit-exact with fractional delays.
   * - DR-2
     - Three strong preambles A > B > C on one neighbor root at NPEAK = 2:
       a second pass on a stale list recaptures A and B and never cancels C.
     - High
     - The search keeps a ranked list of PASS_LIMIT x NPEAK entries, and
       pass k takes entries (k-1) NPEAK + 1 to k NPEAK.
     - Bench run ``passes`` with three and five strong preambles.
   * - DR-3
     - The kit's single-port model ORs each write: 0x00F0 written over
       0x0100 stores 0x01F0.
     - High
     - The project's own models of all four macro types overwrite and read
       one cycle after the enable.
     - Every bench run overwrites residual, profile and delay-line words;
       gate simulation names the own models. Sign-off's gate simulation
       passed 24 of 24 items on both netlists (S16).
   * - DR-4
     - Ncs = 13: one preamble peaks near a window edge and also reports
       the next window.
     - High
     - Window starts are rounded to the nearest bin, and a peak must be the
       largest bin within two bins either side across window and quarter
       edges.
     - Search unit test; bench run ``windows``.
   * - DR-5
     - A root reload takes about 40 us; refused while busy, twelve
       occasions miss a 1 ms subframe.
     - Medium
     - Each root slot has a loaded flag, and firmware reloads a slot once
       the sequencer has finished with it.
     - Bench run ``reload``.
   * - DR-6
     - A reset at beat 400 of antenna 1 splits every later occasion across
       two carriers.
     - High
     - Antennas arrive in the order 0 to 3, an antenna-0 packet starts a
       new occasion, and after an error packets are dropped up to the next
       antenna-0 packet.
     - Bench runs ``errors`` and ``core_reset``.
   * - DR-7
     - An IFFT shift written between search and capture doubles the
       captured amplitude, and the canceller leaves the interferer in.
     - High
     - A START bit, and every per-occasion register copied to a shadow at
       the start.
     - Bench run ``shadows``.
   * - DR-8
     - With the held address and data running from the ports to core flops,
       the crossing bound leaves -0.86 ns.
     - High
     - Address, write flag and data are captured in register-clock flops,
       and read data and error are loaded into register-clock flops before
       the acknowledge.
     - Sign-off's sdc, constrained and exceptions checks in both modes, and
       its timing of the routed layout, 42 of 42 items in both modes at
       every corner (S16); the early run on the placed design in CI-19.
   * - DR-9
     - A reset with five records queued under backpressure leaves the FIFO
       clock gate closed, and stale records leave after reset.
     - High
     - Each clock gate enable of a register that needs reset is ORed with
       the synchronized reset.
     - Detect unit test; bench run ``core_reset``; the four-state run.
   * - DR-10
     - 52 real 16x16 products at about 520 cells each put the block near
       58,000 cells, not 49,000.
     - Medium
     - The estimate is 58,000 at NPEAK = 2; the first synthesis reports
       cells by unit and sets NPEAK.
     - Synthesis by unit in the floorplan document. The planned size was
       corrected to about 91,000 cells; 89,886 are synthesized and 107,047
       placed after routing, fill and taps aside (S16).
   * - DR-11
     - A 900 ps stage has -74 ps of slack once uncertainty, scan setup and
       derates are taken off the 941 ps period.
     - Medium
     - Stage targets are set as slack: about 600 to 780 ps of logic between
       flops, 650 ps or less into a macro.
     - Stage-slack script after routing: all 58 judged groups inside 0 to
       250 ps, 18.5 to 176.5 ps (S16), and the script fails on a window
       narrowed to 100 ps (29 of 58 outside).
   * - DR-12
     - The band under the four residual banks would be 78% full.
     - Medium
     - The rotator moves east, and no region is planned above 60% density.
     - Density-by-region script and the congestion map at placement (CI-19).
       The band holds the bank select and the canceller's stored-word
       registers, and the global route ends 137 tracks over its adjusted
       capacity (R99), against the flow's rule of none, which stays open;
       detailed routing closes with no marker.
   * - DR-13
     - A synchronous reset on every flop costs about 8,000 cells and 30 ps
       a stage.
     - Medium
     - Only control, valid, counter and pointer flops take the reset.
     - Gate simulation from random starts, which sign-off passed on both
       netlists (S16); lost-reset mutants among those that sign-off draws.
   * - R2-1
     - Ncs = 13: a preamble with zero delay peaks at bin 47.6 and makes
       bin 47 the largest of the window before, which then fails the
       two-bin test, and a preamble 6 dB weaker at bin 40 is lost.
     - High
     - The two-bin test runs on every bin first, and each window takes its
       largest surviving local maximum.
     - Search unit test (strong peak at a window start with a weaker one
       next to it); bench run ``windows``.
   * - R2-2
     - The sampled sidelobes of zero padding do not fall steadily: bin 92
       of a preamble at bin 95.2 is a local maximum ten times the mean.
     - High
     - A local maximum is rejected when a bin within eight bins holds more
       than 32 times its power (sidelobes lie about 17 dB or more down).
     - Search unit test (sidelobes of one strong peak); bench run
       ``windows``.
   * - R2-3
     - After an early tlast on antenna 2, the next carrier's tones are
       correlated with the previous carrier's roots, and the slip repeats
       on every later occasion.
     - High
     - A packet error clears START and the loaded flags of slots not in use
       and raises the PACKET_ERROR interrupt.
     - Registers unit test; bench run ``errors``.
   * - R2-4
     - A complete occasion waiting for START is overwritten by the next
       occasion's first antennas.
     - High
     - tready stays low from the fourth packet's last beat until the
       occasion's last residual read.
     - Ingest unit test; bench run ``start_wait``.
   * - R2-5
     - Two equal small-cell preambles 16 bins apart in one Ncs = 119 window:
       only one is listed, and the other is never cancelled.
     - High
     - A neighbor root ranks its strongest qualifying peaks over the whole
       profile, several from one window if need be.
     - Search unit test (two equal peaks in one wide window); bench run
       ``windows``.
   * - R2-6
     - A reset of one clock domain alone leaves the bridge's toggles unequal,
       so the last access is repeated or falsely acknowledged.
     - High
     - Either reset, synchronized into each domain, resets both halves of
       the bridge; requests are taken only after both are released, and a
       request cut off by a core reset ends with cfg_err.
     - Bridge unit test; bench runs ``core_reset`` and ``cfg_reset``.
   * - DR-14
     - START and the next occasion's tones wait while the detection port
       is held off through the own records. The next occasion starts in
       the cycle after ``occasion_done`` and clears the running flags
       before DONE reaches ``cfg_irq``, so NEIGHBOR_LEFT reads 00 for an
       occasion whose records all carried 01.
     - High
     - Bits 1:0 of NEIGHBOR_LEFT are a copy of the flags loaded at
       ``occasion_done`` and cleared only by the core reset. Bits 3:2 show
       the running flags, which the records carry.
     - Bench run ``backpressure``: two occasions back to back under
       detection backpressure, the first leaving peaks of slot 0 and the
       second none, with NEIGHBOR_LEFT read after each DONE. It passes on
       the patched RTL (S18, CI-21) and fails on release 1.1's RTL and on
       a copy whose bits 1:0 show the running flags.
   * - DR-15
     - The finish stage fills every gap in the rows, so release 1.1's
       routed database has no free site. The first new cell needs fill
       removed and the fill put back has new names, so a frozen table
       that keeps every base instance forbids the ECO's own placement.
     - Medium
     - The ``[frozen]`` table of the ECO's sign-off configuration keeps
       every base instance other than fill, with its master and location,
       and every net that the ECO does not touch.
     - The ECO configuration's sign-off run (S18), whose ``frozen`` check
       judged the table against release 1.1's routed layout and passed
       12 of 12 items, with 50 cells added and none moved or removed.

Changes after the review
------------------------

The changes below were made while the units were written. Each was worked
through against the requirements in the same way, and none eases a target.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Change
     - Reason
     - Test or run
   * - The search runs one bin a cycle instead of four lanes.
     - The two-bin and sidelobe tests across quarter edges are simple in one
       lane. A search takes at most 1,063 cycles, and the workload occasion
       still fits 70,000 cycles.
     - Search unit test; ``FIGURE occasion_cycles`` of the workload run.
   * - Own-root windows follow the cyclic shift of the preamble definition.
     - Shift v with delay d peaks at sample (d - v Ncs) mod 839, which DR-4's
       case (window 1 at bin 1008.13) also assumes.
     - Search unit test; bench run ``windows``.
   * - The mirror root's windows start one sample earlier.
     - The mirror's profile is the root's profile advanced by one sample
       (reference note on Zadoff-Chu root-pair allocation, equation 10).
     - Search unit test; bench runs ``workload`` and ``time_domain``, whose
       mirror preambles are built from the time-domain sequence of root
       839 - u and are detected and cancelled bit-exactly. Its occasions also
       end the ``saturation`` run, so sign-off simulates them on the RTL and
       both netlists (S16).
   * - The canceller writes a word back three cycles after reading it.
     - The read data and the write data each pass through a register, so
       no path runs from one macro through the subtraction into another.
     - Canceller unit test and its RTL assertions.
   * - Each cosine and sine table bit has its own copy of the index.
     - One index register drove up to 239 gates of the table decode.
     - Register fanout script after placement.
