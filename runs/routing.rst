Routing
=======

Runs R14 to R26 take ``guava_prach`` from the placement to a routed, filled
layout and its GDS. Each run rebuilds the flow from synthesis with four
threads (eight in the clock tree, global and detailed route), and takes 5
to 15 minutes to GDS. R26 is the layout of commit cac1f86; you rebuild it
with ``make final gds``.

Scan enable and repair on the routes
------------------------------------

R13 timed the functional mode only, with ``scan_en`` held at 0, so no shift
path got hold repair. The layout stages now read the constraints in mode
``layout``, which leaves ``scan_en`` free and asks its buffer tree to
settle within one functional period. Hold repair then sees the paths from
each flop to the next flop's SI pin, and the clock tree stage adds 7,900 to
9,600 hold buffers, against 4,702 in R13.

The global route stage now repairs setup, hold and slew on the global
routes and routes the changed nets again. The worst setup slack on the
routes went from -169 ps (R13, no repair) to +18 to +24 ps after repair in
every run from R14 on.

Overflow
--------

R13 overflowed by 6,053 tracks. Almost all of it lay in a band 25 µm deep
under the four residual banks and at the mouths of their pin channels,
where the 1,060 signal pins of the banks meet the bank select and the
canceller. Each run below kept the changes of the runs before it, but for
R15.

=====  ==================================================  ========  =========  ==========  ========
Run    Change                                              Overflow  Tightest   Setup (ps)  Hold (ps)
=====  ==================================================  ========  =========  ==========  ========
R13    none, adjustments 0.5 on M2 and 0.3 on M3           6,053     119%       -168.95     -17.39
R14    routability-driven global placement, repair on GR  7,614     122%       +17.46      +7.78
R15    20 µm channels between the residual pairs           failed    146%       --          --
R16    band under the residual banks at 40% density        5,913     106%       +18.65      -3.06
R17    ``u_residual3`` turned to face the bay, M2 at 0.35  2,425     107%       +23.56      +9.43
R18    strip along its pins, band at 35%, M2 and M3 0.25   1,251     108%       +19.69      +9.93
R19    M8 straps narrowed (see below)                      976       110%       +18.20      +10.00
R21    the mesh's own M8-to-M9 vias left out               1,251     108%       +19.69      +9.93
=====  ==================================================  ========  =========  ==========  ========

Overflow is in tracks over the adjusted capacity after the repair on the
global routes. Tightest is the router's estimate of the fullest gcell
against what detailed routing can fill. Slacks are on the global routes at
SS (setup) and FF (hold), in the layout mode.

In R15 the wider channels gave 40 µm less to the bay, the logic of the bay
crowded under the banks, and global route stopped with ``GRT-0116``. R16
kept the 10 µm channels and instead thinned the band under the banks for
global placement. R16's map showed the rest of the overflow in two places:
along ``u_residual3``, whose pins faced west while its loads lay in the bay
to the east, so its wires crossed the macro on M6, and scattered over M2 at
no more than three tracks an edge. Turning ``u_residual3`` to face the bay
and keeping the platform's 0.25 on M2 and M3 took the overflow to about
1,000 tracks. Trials of the global route alone on the clock tree
databases of R16, R17 and R19 gave 2,951 tracks with M2 at 0.35, 896 with
M2 and M3 at 0.25, and 603 (before repair) with 0.2 on every layer, when
the router's estimate of the fullest gcell grew to 111% and of the die
above 100% to 0.3%.

The overflow that remains is at the mouth of the channel between
``u_residual0`` and ``u_residual1`` and along the pins of
``u_residual3``, at most two tracks an edge. The router found free tracks
on every edge and put 0.1% of the die above what detailed routing can fill
(its messages are quoted in ``tools/log_excerpts.rst``).

The project's rule is no overflow before detailed routing. Five runs and
three trials of the global route alone did not reach it, so R21 was
routed in detail with this overflow against the adjusted capacity, and the
miss is listed in the README.

Supply shorts
-------------

The GDS merge of R13's database and a sign-off routing check on it found a
short from VDD to VSS on M8. The stacks from the M2 rails to the M9 straps
left their M8 pads inside the other net's 1.6 µm M8 straps, since each
strap lay over six rails. The grid's connectivity check does not see a
short, so the floorplan had passed. The M8 straps are now 0.36 µm wide,
centred on every third rail of their own net (a pitch of 1.62 µm), with
0.05 µm to the other net's stack pads. A count of M8 pads inside straps of
the other net gave 10,722 on a trial with the straps off their rails and 0
on the new grid.

R19's detailed route then ended with 142,856 markers, all on V8 and all on
the supply: cut shorts and cut spacing where the mesh's own M8-to-M9 vias
fell on the stacks that already joined the same straps. R20 to R22 left the
mesh without vias of its own, and R21's detailed route closed with no marker
in 26 s. But the grid builder had then dropped every M8 strap as floating,
which only sign-off's static drop on R21 showed (next section).

R20 stopped at fill because only LVT fill cells were offered
(no fill cell for the RVT implant); R21 offers every flavour.

Static drop
-----------

Sign-off's static drop on R21, with the 54 feed points of each rail, read
10.5% on VDD (73.5 mV) and 9.4% on VSS, worst at the VDD pin of
``u_ifft.u_delay64``, against 3%. The drop was low in the west half (1 to
16 mV) and high under and between the IFFT memories (15 to 74 mV). Without
M8, the rails alone carried the current from the three unfed M9 straps
between two fed ones.

R24 gives the mesh its vias again and then takes out every mesh via that
lies over a rail's stack (5,560 of 5,726). The straps join M9 through those
stacks, whose M8 pads lie inside them, and the grid check found both nets
connected. The remaining 166 mesh vias lie where no rail runs, at the die's
edges and beside the macros.

Repair on routes with recovery
------------------------------

The first round of the repair on routes may give spare setup slack back
for area and leakage. On R21's database (trial R23) this took the SLVT
share from 9.3% to 4.1% and the cell area from 17,134 to 16,899 µm², and
two more stage groups into the stage-slack window. R24 keeps it.

Narrow stacks
-------------

Sign-off's DRC of R24 (S4) found 4,870 markers of rule M7.W.2, a maximum
horizontal width of 0.64 µm on M7, on the stacks from the rails to the M9
straps. Each stack had 20 cuts a row and pads as wide as the 1.6 µm strap
on every layer from M3 to M8. R26 holds the stacks to eight cuts, which
makes their pads 0.58 µm wide.

The narrow pads also gave the router back the tracks that the wide ones
had taken at every crossing of a rail and an M9 strap, every 3.75 µm along
each row. That was the cause of much of the overflow of R14 to R24.

=========================================  ===============  ===============
Figure                                     R24              R26
=========================================  ===============  ===============
Hold buffers after the clock tree          8,420            3,374
Overflow after the repair on GR (tracks)   1,092            231
Tightest gcell                             109%             107%
Die above 100% of detailed route's reach   0.2%             0.0%
Detailed route markers                     0                0
=========================================  ===============  ===============

The 231 tracks that remain lie at the mouth of the channel between
``u_residual0`` and ``u_residual1`` and along the pins of ``u_residual1``
and ``u_residual3``, at most two tracks an edge, with free tracks on every
edge. The map is ``doc/images/congestion.png``. The rule of no overflow
before detailed routing was not met in any run; R26 has the least.

Figures after routing
---------------------

The repair on the extracted routes kept its first round, at +8.5 ps of
setup and +7.2 ps of hold on its own extraction (R24: +11.5 ps and +8.4 ps,
R26: +30.2 ps and +5.2 ps).

==========================================  ==========================  ==========================  ==========================
Figure (own scripts, slow parasitics)       R21                         R24                         R26
==========================================  ==========================  ==========================  ==========================
Cells, fill and taps aside                  109,093                     106,593                     105,180
Utilization, cells and macros               59.73%                      59.20%                      58.97%
Utilization with taps                       60.11%                      59.58%                      59.36%
SLVT share                                  9.3%                        4.1%                        4.5%
Register fanout through buffers             at most 24 sinks            at most 24 sinks            at most 24 sinks
Stage groups outside 0 to 250 ps            33 of 80, none below 0      31 of 80, none below 0      30 of 80, none below 0
Worst stage slack, rotator (ps)             66.5                        24.0                        47.4
Worst stage slack, IFFT (ps)                22.3                        11.9                        30.3
Worst stage slack, canceller (ps)           9.5                         15.6                        37.2
==========================================  ==========================  ==========================  ==========================

Clock latency and skew come from ``scripts/clock_report.tcl`` at each
corner, on the hand-off parasitics (the typical corner reads the slow
corner's file, since the kit's extraction rules hold one model). The
latest ``core_clk`` pins are memory clock pins and the owner copies of the
sequencer.

=========  ========  ============  ============  ==========
Clock      Corner    Earliest ps   Latest ps     Skew ps
=========  ========  ============  ============  ==========
core_clk   SS        261.5         341.0         79.5
core_clk   TT        192.5         253.8         61.3
core_clk   FF        155.2         219.8         64.6
cfg_clk    SS        130.2         153.1         22.9
cfg_clk    TT        93.1          109.9         16.8
cfg_clk    FF        70.8          84.0          13.2
=========  ========  ============  ============  ==========

These are R26's figures. Skew here is the spread of all clock pins, memory
pins and lockup latches included, without the credit for the shared part
of the tree that timing gives.

Not checked here
----------------

The flow's own timing after fill reads one extraction for both corners and
gave -29 ps of hold into the memories' write data at FF, against +7 ps in
the repair's session. Sign-off's timing, which extracts each corner on its
own, decides; its figures are in the sign-off record.
