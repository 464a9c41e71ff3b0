Sign-off
========

Fifteen sign-off runs judged the routed layouts. Each is ``signoff run
signoff/guava_prach.toml`` with four jobs, from the project's root, some
with ``--only``. S4 to S15 are whole runs (S10 stopped); S6 to S8 and S10 to
S15 ran under ``make signoff`` on a clean clone of their commit, which
rebuilt the layout from the RTL first. The README's figures are S15's, on
R94. Runs of the power and drop checks alone on scratch copies of the
limits are not counted here; the closure record gives them.

=====  ======  ==================================================  =================================================
Run    Layout  Checks                                              Result
=====  ======  ==================================================  =================================================
S1     R21     corners, parasitics, slack, clocks, electrical      slack and electrical failed, 20 minutes
S2     R21     structure, crossings, layout checks, power, ir      crossings and ir failed, 23 minutes
S3     R22     all                                                 stopped after ten checks had passed
S4     R24     all                                                 ir, drc and record failed, 72 minutes
S5     R26     all, with ``--record``                              SIGNOFF OPEN, ir open, 69 minutes
S6     R27     all, with ``--record``                              voided, see below
S7     R33     all                                                 stopped after 25 checks; crossings failed
S8     R35     all, with ``--record``                              SIGNOFF OPEN, power and ir open (tool), 51 minutes
S9     R35     all, with ``--release``                             SIGNOFF FAIL, power and ir, 94 minutes
S10    R38     all, with ``--record``                              stopped after 14 checks; crossings failed
S11    R41     all, with ``--record``                              SIGNOFF OPEN, power and ir open (tool), 66 minutes
S12    R74     all, with ``--record``                              SIGNOFF OPEN, power and ir open (tool); view check failed, 46 minutes
S13    R80     all, with ``--record``                              SIGNOFF OPEN, power and ir open (tool), 69 minutes
S14    R87     all, with ``--record``                              SIGNOFF OPEN, power and ir open (tool), 55 minutes
S15    R94     all, with ``--record``                              SIGNOFF OPEN, power and ir open (tool), 62 minutes
=====  ======  ==================================================  =================================================

S1: shift mode and port buffers
-------------------------------

The functional mode passed at every corner (+116.5 ps of setup at SS,
+9.8 ps of hold at FF). The shift mode failed twice at every corner:

* Recovery into the reset synchronizers missed by 2.41 ns, because the
  941 ps bound on the resets held in the shift mode too, where the reset
  ports have a 3 ns budget.
* Output setup from ``u_bridge.hold_address[8]`` to ``scan_out[3]`` missed
  by 2.26 ns, because the 941 ps bound between the clocks also held there.
  Chain 3 ends on a ``cfg_clk`` flop, and the scan outputs are timed on
  ``core_clk``.

Both bounds are now the core period of the mode. The electrical check found
eight ports that met logic without a buffer, and the repair stage now puts
a buffer on every port. R22 took both fixes.

S2: crossings and static drop
-----------------------------

The crossing check passed the reset and synchronizer entries and listed 86
crossings with no entry: the bridge's held request into the core, the
core's held answer into the bridge, and the paths from the last flops of
chains that end in the ``cfg_clk`` domain to ``scan_out``. The first two
are entries of the qualified scheme, each led by its synchronizer, and the
third is an entry of scheme other, which the check prints as not verified.
With them, S3 and S4 passed the crossing check.

The static drop read 10.5% on VDD and 9.4% on VSS, because the grid
builder had dropped every M8 strap of R20 to R22 as floating. The fix is in
the routing record; R24 has the straps.

S3
--

S3 ran on R22 and was stopped once the missing M8 straps had been found,
after lock, size, structure, design, crossings, grid, placement, LVS and
equiv had passed. Its other checks ran again in S4.

S4
--

S4 passed 26 checks and failed three:

* ir: 5.40% on VDD and 6.60% on VSS against 3%, worst at the pins of
  ``u_ifft.u_delay128`` and ``u_delay64``. The drop in the logic was under
  2% everywhere.
* drc: 4,870 markers of M7.W.2 on the supply stacks, which R26 removes
  (see the routing record). Another 390,881 markers lay in 25 rules that
  stock blocks break too, which the check does not judge, and the deck ran
  on 98 of the die's 486 windows.
* record: ``runs/signoff.csv`` had no row yet. S5 writes one.

The drop at the memories follows from the power that the check gives them.
The workload's power counts each memory at its Liberty figure (3.0 mW for
a single-port memory and 5.85 mW for a two-port one), and the drop check
adds the specification's memory power on top of that, so the memories
draw 6.0 and 7.85 mW there. The specification assumes 3 and 2 mW for the
drop. The two-port memories draw four times the assumed current, at the
places where the drop is worst. This was not worked round: the rows stand
in ``signoff/pending``.

=============================  ============================  =========
Figure (S4, R24)               Value                         Limit
=============================  ============================  =========
Setup slack, SS, functional    +23.8 ps                      >= 0
Hold slack, FF                 +7.7 ps                       >= 0
Setup slack, SS, shift         +4,845 ps                     >= 0
Clock skew (sign-off's)        54.9 ps
Clock slew at TT               31.6 ps                       <= 60 ps
Power at the workload          84.7 mW (memories 65.6 mW)
Static drop                    6.60% (VSS), 5.40% (VDD)      <= 3%
Router markers                 0                             0
DRC markers beyond stock       4,870 (M7.W.2)                0
Placed cells                   106,593
Utilization                    59.58%
Coverage                       99.8% lines, 98.7% branches   90%
Mutants                        93.3%, 90.0% in control       85%, 70%
=============================  ============================  =========

S5
--

S5 is the whole run on R26 with ``--record``, which wrote the run's main
figures to ``runs/signoff.csv``. It passed 27 checks, and the static drop
is open, as ``signoff/pending`` lists. Its verdict lines::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 63 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 66 s
   PASS  placement    4 of 4 items passed, 132 s
   PASS  crossings    7 of 7 items passed, 234 s
   PASS  bench        16 of 16 items passed, 495 s
   PASS  equiv        6 of 6 items passed, 557 s
   PASS  lvs          7 of 7 items passed, 611 s
   PASS  electrical   13 of 13 items passed, 1208 s
   PASS  parasitics   3 of 3 items passed, 1210 s
   PASS  slack        42 of 42 items passed, 1219 s
   PASS  corners      11 of 11 items passed, 1221 s
   PASS  grid         7 of 7 items passed, 1244 s
   PASS  power        4 of 4 items passed, 1253 s
   PASS  coverage     3 of 3 items passed, 1310 s
   PASS  exceptions   3 of 3 items passed, 2009 s
   PASS  constrained  19 of 19 items passed, 2010 s
   PASS  clocks       16 of 16 items passed, 2010 s
   PASS  sdc          21 of 21 items passed, 2010 s
   OPEN  ir           0 of 2 items passed, 2346 s
   PASS  rtl          7 of 7 items passed, 2731 s
   PASS  macros       19 of 19 items passed, 2812 s
   PASS  routing      6 of 6 items passed, 3020 s
   PASS  gatesim      24 of 24 items passed, 3363 s
   PASS  drc          3 of 3 items passed, 3934 s
   PASS  mutants      2 of 2 items passed, 4157 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN guava_prach (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC passed, with 166,984 markers in 23 rules that stock blocks break
too, against 390,881 in 25 such rules in S4, since the narrow stacks left
fewer shapes. The drop at the memories rose to 21.66% on VDD (152 mV at
``u_ifft.u_delay128``) and 15.49% on VSS (108 mV at ``u_ifft.u_delay64``),
because the stacks from the memories' M4 pins to M9 also have eight cuts a
row now, and their current is the memories' Liberty power plus the
specification's memory power, as in S4. The drop in the logic stayed
under 22 mV (3.1% at the worst cell, under the IFFT memories).

=============================  ============================  =========
Figure (S5, R26)               Value                         Limit
=============================  ============================  =========
Setup slack, SS, functional    +38.1 ps                      >= 0
Setup slack, TT and FF         +177.7 ps, +237.7 ps          >= 0
Hold slack, FF, SS, TT         +4.3, +14.2, +10.4 ps         >= 0
Setup slack, SS, shift         +4,860 ps                     >= 0
Clock latency at SS            300.5 ps (sign-off's)
Clock skew                     38.5 ps (sign-off's)
Port skew                      16.4 ps
Clock slew at TT               29.2 ps                       <= 60 ps
Power at the workload          84.4 mW (memories 65.6 mW)
Static drop                    21.66% (VDD), 15.49% (VSS)    <= 3%
Router markers                 0                             0
DRC markers beyond stock       0                             0
Placed cells                   105,180
Utilization                    59.36%
Wire length                    685,800 µm, 968,666 vias
Coverage                       99.8% lines, 98.7% branches   90%
Mutants                        93.3%, 90.0% in control       85%, 70%
=============================  ============================  =========

Not judged or not run: antennas (the kit has none), the inside of the
memories (no layout, taken as their LEF pins), and 388 of the die's 486 DRC
windows, which this run's seed did not draw.

S6 and S7: the memory powers of 0 mW
------------------------------------

From S6 on, the locked limits give each memory 0 mW on top of its
Liberty power. The power check and the drop check both stop on that value::

   ERROR power        0 of 1 items passed, 1077 s
           error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

Both stand in ``signoff/pending`` as tool rows, which turns them into open
items, and the project's own drop check stands in (see the closure record).
The power check writes its instance table before it stops, and the power
at the workload is read from that table.

S6 ran on R27 under ``make signoff`` of commit 4b69de2 and was voided
half-way: a make command run against its build folder with the settings of
a later commit rebuilt the layout there from the floorplan on. Its checks
up to then passed, but for design, which counted thirteen bench runs
against the limit of twelve (``time_domain`` now runs in CI's bench step).

S7 ran on R33 under ``make signoff`` of commit a87c85f and was stopped once
R35 had replaced R33, after 25 checks. Crossings failed, because the
chains end on other ``cfg_clk`` flops than before (``u_bridge.hold_data``
and ``host_read_data``) and the entry for the scan outputs still named
``u_bridge.hold_address``, which no chain ends on any more; the entry now
names the flops that do. DRC passed on R33, with the memories' M8 lines::

   PASS  drc          3 of 3 items passed, 3274 s
           note: 167209 markers lie in 24 rules that stock blocks break too, and are not judged

Every other check that ran passed: size, structure, design, placement,
LVS, grid, coverage, equiv, electrical, parasitics, slack, corners, bench,
macros, exceptions, constrained, clocks, sdc, routing, rtl and gatesim.
Mutants did not run.

S8
--

S8 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
63cb3d0. It rebuilt R35 from the RTL (synthesis, layout, GDS and the
hand-off views in about 20 minutes), ran the project's checks and then
sign-off, which took 51 minutes with four jobs. It passed 25 checks, and
the power and drop checks are open as the tool rows of
``signoff/pending``. The lock check is not applicable in a clone, which has
no locked copy beside it. Its verdict lines::

   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  placement    4 of 4 items passed, 333 s
   PASS  crossings    7 of 7 items passed, 492 s
   PASS  lvs          7 of 7 items passed, 776 s
   PASS  equiv        6 of 6 items passed, 857 s
   PASS  grid         7 of 7 items passed, 925 s
   PASS  electrical   13 of 13 items passed, 1058 s
   PASS  parasitics   3 of 3 items passed, 1058 s
   PASS  slack        42 of 42 items passed, 1062 s
   PASS  corners      11 of 11 items passed, 1062 s
   PASS  coverage     3 of 3 items passed, 1126 s
   PASS  bench        16 of 16 items passed, 1160 s
   OPEN  power        0 of 1 items passed, 1461 s
   OPEN  ir           0 of 1 items passed, 1461 s
   PASS  exceptions   3 of 3 items passed, 1595 s
   PASS  constrained  19 of 19 items passed, 1596 s
   PASS  clocks       16 of 16 items passed, 1596 s
   PASS  sdc          21 of 21 items passed, 1596 s
   PASS  routing      6 of 6 items passed, 2251 s
   PASS  macros       19 of 19 items passed, 2266 s
   PASS  gatesim      24 of 24 items passed, 2377 s
   PASS  rtl          7 of 7 items passed, 2410 s
   PASS  drc          3 of 3 items passed, 2798 s
   PASS  mutants      2 of 2 items passed, 3043 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN guava_prach (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same run: utilization, SLVT share,
register fanout, clock report at three corners, the view check, the scan
shift through all eight chains (and its cut chain failing alone) and the
own drop check passed; the stage-slack check failed as the listed miss.
The own drop check, on the instance table that the power check wrote::

   pass  VDD: worst static drop 15.1 mV, 2.15% of 0.70 V (at most 3.0%), at u_ifft.u_delay256.u_ram (209.8300, 151.8240)
   pass  VSS: worst static drop 16.5 mV, 2.35% of 0.70 V (at most 3.0%), at u_ifft.u_delay64.u_ram (236.5500, 154.3680)

=============================  ===================================  =========
Figure (S8, R35)               Value                                Limit
=============================  ===================================  =========
Setup slack, SS, functional    +34.9 ps                             >= 0
Hold slack, FF                 +8.1 ps                              >= 0
Setup slack, SS, shift         +4,808 ps                            >= 0
Clock arrival, core_clk, SS    285.8 ps (TT 211.4, FF 169.2)
Clock skew (sign-off's)        46.0 ps
Clock slew at TT               34.4 ps                              <= 60 ps
Power at the workload          57.2 mW (memories 38.6 mW),
                               from the instance table
Static drop (own check)        2.15% (VDD), 2.35% (VSS)             <= 3%
Router markers                 0                                    0
DRC markers beyond stock       0 (167,231 in stock rules)           0
Placed cells                   106,645
Utilization                    59.58%
Coverage                       99.8% lines, 98.7% branches          90%
Mutants                        93.3%, 90.0% in control              85%, 70%
=============================  ===================================  =========

Each memory's power in the instance table, against the specification's
assumption for the drop:

========================  ====================  ==========  ==========
Memory                    Type                  Power (mW)  Assumed
========================  ====================  ==========  ==========
u_ifft.u_delay128.u_ram   fakeregfile_128x64    5.851       2
u_ifft.u_delay256.u_ram   fakeregfile_128x64    5.864       2
u_ifft.u_delay64.u_ram    fakeregfile_64x64     5.851       2
u_ifft.u_delay512.u_ram   fakeram_256x64        3.005       3
u_profile.u_ram           fakeram_256x64        3.001       3
u_residual0.u_ram         fakeram_256x128       3.001       3
u_residual1.u_ram         fakeram_256x128       2.9997      3
u_residual2.u_ram         fakeram_256x128       2.996       3
u_residual3.u_ram         fakeram_256x128       2.993       3
u_roots.u_ram             fakeram_256x128       2.998       3
========================  ====================  ==========  ==========

Four single-port memories draw up to 0.23% less than the 3 mW that the
specification assumes: the internal and leakage power of a fakeram_256x128
come to 2.989 mW, and its switching power at the workload adds only 5 to
12 µW.

S9: release run
---------------

S9 is ``signoff run signoff/guava_prach.toml --release`` with two jobs, on
the same clean clone of commit 63cb3d0 right after S8, on the layout that
S8 rebuilt. The release bars take no pending row, so the power and drop
checks, which stop on the memory powers of 0 mW, fail there. Every other
check passed, and the record check found S8's figures in
``runs/signoff.csv``::

   ERROR power        0 of 1 items passed, 1736 s
           error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 1736 s
   PASS  drc          3 of 3 items passed, 5145 s
   PASS  mutants      2 of 2 items passed, 5607 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL guava_prach (not signed off): 26 passed; failed: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other 22 checks passed with the same items as in S8.

S10
---

S10 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
2661790, the code of R38. It rebuilt R38 and ran the project's checks: the
stage-slack check failed on one group (the canceller's sincos stage 1 at
273.4 ps), and the others passed. Sign-off passed 13 checks (size,
structure, placement, design, equivalence, grid, LVS, coverage, parasitics,
electrical, slack, corners, bench) and failed the crossing check on the
scan chain that ends on ``u_bridge.hold_address[13]``, which the scan-out
entry did not list. It was stopped once R41 had closed the stage-slack
window, and its record of ``runs/signoff.csv`` was not kept.

S11
---

S11 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
aaa1996, the code of R41 with the scan-out crossing entry for its chain
ends. It rebuilt R41 from the RTL in about 20 minutes, ran the project's
checks, the view check and the scan shift, then sign-off (50 minutes with
four jobs) and the own drop check; 66 minutes in all. Sign-off passed 25
checks, and power and ir are open as the tool rows of ``signoff/pending``
(tried again with signoff 1.6d, with the same stop). Its verdict lines::

   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 491 s
   PASS  lvs          7 of 7 items passed, 505 s
   PASS  crossings    7 of 7 items passed, 535 s
   PASS  parasitics   3 of 3 items passed, 753 s
   PASS  electrical   13 of 13 items passed, 753 s
   PASS  slack        42 of 42 items passed, 758 s
   PASS  corners      11 of 11 items passed, 758 s
   PASS  bench        16 of 16 items passed, 972 s
   PASS  coverage     3 of 3 items passed, 979 s
   OPEN  ir           0 of 1 items passed, 1348 s
   OPEN  power        0 of 1 items passed, 1348 s
   PASS  macros       19 of 19 items passed, 1520 s
   PASS  exceptions   3 of 3 items passed, 1588 s
   PASS  constrained  19 of 19 items passed, 1589 s
   PASS  clocks       16 of 16 items passed, 1590 s
   PASS  sdc          21 of 21 items passed, 1590 s
   PASS  routing      6 of 6 items passed, 1924 s
   PASS  rtl          7 of 7 items passed, 2220 s
   PASS  gatesim      24 of 24 items passed, 2381 s
   PASS  drc          3 of 3 items passed, 2754 s
   PASS  mutants      2 of 2 items passed, 2986 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN guava_prach (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The rtl check notes that 2,112 of 65,411 compare points, in the
canceller's product stage 5, rest on 20,000 random cycles rather than a
proof; the check passes with that note. The project's own checks in the
same run all passed: utilization (59.22% with taps), SLVT share (4.0%),
register fanout (at most 24), the stage-slack window (58 judged groups,
33.2 to 178.3 ps), the stage-slack check failing on its narrowed window,
the clock report at three corners, the view check, the scan shift through
all eight chains (and its cut chain failing alone) and the own drop check,
on the instance table that the power check wrote::

   pass  VDD: worst static drop 15.0 mV, 2.15% of 0.70 V (at most 3.0%), at u_ifft.u_delay256.u_ram (209.8300, 151.8240)
   pass  VSS: worst static drop 16.5 mV, 2.35% of 0.70 V (at most 3.0%), at u_ifft.u_delay64.u_ram (236.5500, 154.3680)

=============================  ===================================  =========
Figure (S11, R41)              Value                                Limit
=============================  ===================================  =========
Setup slack, SS, functional    +42.7 ps (TT +179.1, FF +234.5)      >= 0
Hold slack                     +7.7 ps at FF (TT +11.6, SS +16.7)   >= 0
Setup slack, SS, shift         +4,835 ps                            >= 0
Clock arrival, core_clk        286.0 ps at SS (TT 211.7, FF 169.7)
Clock skew (sign-off's)        56.6 ps; port skew 15.8 ps
Clock slew at TT               30.1 ps                              <= 60 ps
Power at the workload          56.7 mW (memories 38.6 mW),
                               from the instance table
Static drop (own check)        2.15% (VDD), 2.35% (VSS)             <= 3%
Router markers                 0                                    0
DRC markers beyond stock       0 (167,543 in stock rules)           0
Synthesized, placed cells      89,886; 106,879
Utilization                    59.22%
Coverage                       99.8% lines, 98.7% branches          90%
Mutants                        93.3%, 90.0% in control              85%, 70%
=============================  ===================================  =========

Each memory's power in the instance table, against the specification's
assumption for the drop:

========================  ====================  ==========  ==========
Memory                    Type                  Power (mW)  Assumed
========================  ====================  ==========  ==========
u_ifft.u_delay128.u_ram   fakeregfile_128x64    5.851       2
u_ifft.u_delay256.u_ram   fakeregfile_128x64    5.864       2
u_ifft.u_delay64.u_ram    fakeregfile_64x64     5.851       2
u_ifft.u_delay512.u_ram   fakeram_256x64        3.005       3
u_profile.u_ram           fakeram_256x64        3.004       3
u_residual0.u_ram         fakeram_256x128       2.9996      3
u_residual1.u_ram         fakeram_256x128       2.9986      3
u_residual2.u_ram         fakeram_256x128       2.994       3
u_residual3.u_ram         fakeram_256x128       2.993       3
u_roots.u_ram             fakeram_256x128       2.999       3
========================  ====================  ==========  ==========

Five single-port memories draw up to 0.23% less than the 3 mW that the
specification assumes (four in S8). The logic took 18.1 mW (18.6 mW in
S8), and its leakage 0.125 mW (0.149 mW), after the leakage recovery; the
memories' leakage is most of the 1.41 mW of leakage in all.

The release bars were not run on R41: S9 showed on R35 that they fail on
the power and drop checks while those stop on the memory powers of 0 mW,
and nothing in R41 changes that.

S12
---

S12 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
3eefe37, the code of R74 (the region under the banks, ``u_residual3``
facing west, the memories' hold left to the repair on the routes, rail
stacks of three cuts). It rebuilt R74 from the RTL and ran the project's
checks and sign-off in 46 minutes. Sign-off passed the same 25 checks as
S11, and power and ir stayed open as tool rows::

   SIGNOFF OPEN guava_prach (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +60.9 ps at SS (TT +175.6, FF +231.3), hold +0.8 ps at
FF (TT +12.3, SS +23.4), shift setup +4,832 ps; clock skew 65.6 ps, port
skew 45.8 ps, clock slew 34.7 ps; 105,086 placed cells at 59.03%; 73,692
DRC markers in stock rules and none beyond; coverage and mutants as in S11;
56.6 mW at the workload (memories 38.56 mW, logic 18.05 mW, leakage
1.44 mW). The project's own checks passed but one: stage slack 54.2 to
182.1 ps on the 58 judged groups, fanout at most 24, SLVT 6.4%, the scan
shift, and the own drop at 2.99% on VDD and 2.50% on VSS at
``u_ifft.u_delay64``, against 2.15% and 2.35% in S11. The view check
failed at FF: four output hold budgets were missed, by 30.5 ps on
``scan_out[6]`` and 7.2 to 16.3 ps on ``m_axis_detection_tdata``,
``tlast`` and ``tvalid``, since the budgets count from the block's latest
clock arrival, which the memory clock of ``u_residual0`` had moved from
215.7 ps to 253.4 ps at FF (see the closure record, The clock at the
memories). R80 opens the pin channels to the trees, and S13 judges it.

S13
---

S13 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
c660ca4, the code of R80: R74 with the pin channels opened to the trees and
the repairs. It rebuilt R80 from the RTL, ran the project's checks, the
view check and the scan shift, then sign-off and the own drop check; 69
minutes in all, while CI-13 ran beside it. Its verdict lines::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  macros       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF OPEN guava_prach (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Power and ir stop as before, with "power.macro_mw: fakeram_256x128 must be
a macro of the layout, with a power above zero" (signoff 1.6d), after the
power check has written its instance table. The rtl check proved 19,233 of
21,343 registers' next states and found no difference in 64 random runs of
20,000 cycles. The project's own checks in the same run all passed:
utilization (58.83% with taps), SLVT share (3.2%), register fanout (at most
24), the stage-slack window (58 judged groups, 29.0 to 199.0 ps), the
stage-slack check failing on its narrowed window (33 of 58 outside 0 to
100 ps), the clock report at three corners, the view check (least margin
6.5 ps at SS and 2.7 ps at FF), the scan shift through all eight chains
(and its cut chain failing alone), and the own drop check::

   pass  VDD: worst static drop 20.9 mV, 2.99% of 0.70 V (at most 3.0%), at u_ifft.u_delay64.u_ram (236.5500, 154.3680)
   pass  VSS: worst static drop 17.5 mV, 2.50% of 0.70 V (at most 3.0%), at u_ifft.u_delay64.u_ram (236.5500, 154.3680)

=============================  ===================================  =========
Figure (S13, R80)              Value                                Limit
=============================  ===================================  =========
Setup slack, SS, functional    +32.5 ps (TT +171.1, FF +231.0)      >= 0
Hold slack                     +5.8 ps at FF (TT +17.3, SS +19.6)   >= 0
Setup slack, SS, shift         +4,835 ps                            >= 0
Clock arrival, core_clk        290.9 ps at SS (TT 215.0, FF 172.1)
Clock skew (sign-off's)        49.0 ps; port skew 18.1 ps
Clock slew at TT               31.5 ps                              <= 60 ps
Power at the workload          56.4 mW (memories 38.55 mW),
                               from the instance table
Static drop (own check)        2.99% (VDD), 2.50% (VSS)             <= 3%
Router markers                 0                                    0
DRC markers beyond stock       0 (71,393 in stock rules)            0
Synthesized, placed cells      89,886; 104,059
Utilization                    58.83%
Coverage                       99.8% lines, 98.7% branches          90%
Mutants                        93.3%, 90.0% in control              85%, 70%
=============================  ===================================  =========

Each memory's power in the instance table, against the specification's
assumption for the drop:

========================  ====================  ==========  ==========
Memory                    Type                  Power (mW)  Assumed
========================  ====================  ==========  ==========
u_ifft.u_delay128.u_ram   fakeregfile_128x64    5.850       2
u_ifft.u_delay256.u_ram   fakeregfile_128x64    5.863       2
u_ifft.u_delay64.u_ram    fakeregfile_64x64     5.850       2
u_ifft.u_delay512.u_ram   fakeram_256x64        3.004       3
u_profile.u_ram           fakeram_256x64        3.004       3
u_residual0.u_ram         fakeram_256x128       2.996       3
u_residual1.u_ram         fakeram_256x128       2.996       3
u_residual2.u_ram         fakeram_256x128       2.995       3
u_residual3.u_ram         fakeram_256x128       2.995       3
u_roots.u_ram             fakeram_256x128       3.003       3
========================  ====================  ==========  ==========

The four residual banks draw up to 0.17% less than the 3 mW that the
specification assumes (five memories in S11, with ``u_roots`` among them).
The logic took 17.9 mW and its leakage 0.118 mW after the leakage
recovery; leakage in all was 1.41 mW. No release run was made on R80, for
the reason given under S11.

S14
---

S14 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
716df01, the code of R87: R80 with the pin channels closed to global
placement, the cells that stand in the bank region taken into it at each
legalization, and the strip along the west edge of ``u_roots`` (see the
closure record, Piles from the legalizer). It rebuilt R87 from the RTL with
the same figures as the trial, ran the project's checks, the view check and
the scan shift, then sign-off and the own drop check; 55 minutes in all,
while CI-15 ran beside it. Its verdict lines::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF OPEN guava_prach (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Power and ir stop as in S11 to S13, with "power.macro_mw: fakeram_256x128
must be a macro of the layout, with a power above zero" (signoff 1.6d), after
the power check has written its instance table; a run of the two checks
alone on R80, rebuilt on this machine before R83, stopped the same way. The
rtl check notes that 2,111 of its 65,410 compare points rest on 20,000
random cycles and the rest are proved. The project's own checks in the same
run all passed: utilization (58.56%, 58.95% with taps), SLVT share (3.7%),
register fanout (at most 24), the stage-slack window (57 judged groups, 36.6
to 168.4 ps), the stage-slack check failing on its narrowed window (31 of
57 outside 0 to 100 ps), the clock report at three corners, the view check
(least margin 48.8 ps at SS and 14.1 ps at FF), the scan shift through all
eight chains (and its cut chain failing alone), and the own drop check::

   pass  VDD: worst static drop 20.9 mV, 2.99% of 0.70 V (at most 3.0%), at u_ifft.u_delay64.u_ram (236.5500, 154.3680)
   pass  VSS: worst static drop 17.5 mV, 2.50% of 0.70 V (at most 3.0%), at u_ifft.u_delay64.u_ram (236.5500, 154.3680)

=============================  ===================================  =========
Figure (S14, R87)              Value                                Limit
=============================  ===================================  =========
Setup slack, SS, functional    +46.3 ps (TT +167.8, FF +226.6)      >= 0
Hold slack                     +9.7 ps at FF (TT +15.9, SS +27.2)   >= 0
Setup slack, SS, shift         +4,766 ps                            >= 0
Clock arrival, core_clk        306.0 ps at SS (TT 226.4, FF 181.2)
Clock skew (sign-off's)        29.5 ps; port skew 12.7 ps
Clock slew at TT               39.8 ps                              <= 60 ps
Power at the workload          56.7 mW (memories 38.56 mW),
                               from the instance table
Static drop (own check)        2.99% (VDD), 2.50% (VSS)             <= 3%
Global route overflow          1 track (R80: 3)                     0
Router markers                 0                                    0
DRC markers beyond stock       0 (70,499 in stock rules)            0
Synthesized, placed cells      89,886; 105,936
Utilization                    58.95%
Coverage                       99.8% lines, 98.7% branches          90%
Mutants                        93.3%, 90.0% in control              85%, 70%
=============================  ===================================  =========

Each memory's power in the instance table, against the specification's
assumption for the drop:

========================  ====================  ==========  ==========
Memory                    Type                  Power (mW)  Assumed
========================  ====================  ==========  ==========
u_ifft.u_delay128.u_ram   fakeregfile_128x64    5.850       2
u_ifft.u_delay256.u_ram   fakeregfile_128x64    5.864       2
u_ifft.u_delay64.u_ram    fakeregfile_64x64     5.849       2
u_ifft.u_delay512.u_ram   fakeram_256x64        3.008       3
u_profile.u_ram           fakeram_256x64        3.004       3
u_residual0.u_ram         fakeram_256x128       2.996       3
u_residual1.u_ram         fakeram_256x128       2.995       3
u_residual2.u_ram         fakeram_256x128       2.995       3
u_residual3.u_ram         fakeram_256x128       2.995       3
u_roots.u_ram             fakeram_256x128       3.003       3
========================  ====================  ==========  ==========

The four residual banks again draw up to 0.17% less than the 3 mW that the
specification assumes. The logic took 18.2 mW and its leakage 0.119 mW
after the leakage recovery; leakage in all was 1.41 mW. Against S13, setup
at SS gained 13.8 ps and hold at FF 3.9 ps, the clock skew fell from 49.0
to 29.5 ps, and the least margin of the hand-off views rose from 2.7 to
14.1 ps at FF. No release run was made on R87, for the reason given under
S11.

S15
---

S15 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
6d57a47, the code of R94: R87 with the rails' supply stacks at eight cuts
a row again, since sign-off's drop check, run on a scratch copy of the
limits, read 3.24% on VDD on R87 (see the closure record, The drop in
sign-off's terms). Its final DEF equals the trial R94's byte for byte. It
ran in 62 minutes, while CI-17 ran beside it. It passed the same 25 checks
as S14, and power and ir stopped on the same line (signoff 1.6d). The rtl
check notes that 2,112 of its 65,410 compare points rest on 20,000 random
cycles and the rest are proved; the DRC deck ran on 98 of the die's 486
windows and put 159,716 markers in the 22 rules that stock blocks break
too (70,499 in S14, with three cuts in the rails' stacks), and none in
any other rule. The project's own checks in the same run all passed:
utilization (58.34%, 58.73% with taps), SLVT share (5.4%), register fanout
(at most 24), the stage-slack window (58 judged groups, 26.5 to 210.1 ps),
the stage-slack check failing on its narrowed window (39 of 58 outside 0
to 100 ps), the clock report at three corners, the view check (least
margin 36.2 ps at SS and 11.1 ps at FF, both on the output hold of
``m_axis_detection_tready``), the scan shift through all eight chains (and
its cut chain failing alone), and the own drop check::

   pass  VDD: worst static drop 15.0 mV, 2.15% of 0.70 V (at most 3.0%), at u_ifft.u_delay256.u_ram (209.8300, 151.8240)
   pass  VSS: worst static drop 16.4 mV, 2.34% of 0.70 V (at most 3.0%), at u_ifft.u_delay64.u_ram (236.5500, 154.3680)

=============================  ===================================  =========
Figure (S15, R94)              Value                                Limit
=============================  ===================================  =========
Setup slack, SS, functional    +30.5 ps (TT +171.1, FF +227.9)      >= 0
Hold slack                     +9.3 ps at FF (TT +16.7, SS +29.0)   >= 0
Setup slack, SS, shift         +4,737 ps                            >= 0
Clock arrival, core_clk        316.4 ps at SS (TT 234.4, FF 187.4)
Clock skew (sign-off's)        28.1 ps; port skew 10.9 ps
Clock slew at TT               49.8 ps                              <= 60 ps
Power at the workload          56.6 mW (memories 38.56 mW),
                               from the instance table
Static drop (own check)        2.15% (VDD), 2.34% (VSS)             <= 3%
Static drop (sign-off's,       2.38% (VDD), 2.52% (VSS), on R94     <= 3%
scratch limits)
Global route overflow          85 tracks (R87: 1)                   0
Router markers                 0                                    0
DRC markers beyond stock       0 (159,716 in stock rules)           0
Synthesized, placed cells      89,886; 104,921
Utilization                    58.73%
Coverage                       99.8% lines, 98.7% branches          90%
Mutants                        93.3%, 90.0% in control              85%, 70%
=============================  ===================================  =========

The memories' powers in the instance table are S14's to within 0.001 mW
(``u_roots`` 3.002 mW); the four residual banks again draw up to 0.17%
less than the 3 mW that the specification assumes. The logic took
18.0 mW and its leakage 0.134 mW; leakage in all was 1.42 mW. Against S14,
setup at SS lost 15.8 ps and hold at FF 0.4 ps, and the worst hold at FF
is now the input ``cfg_wdata[3]`` into the register bridge. No release run
was made on R94, for the reason given under S11.
