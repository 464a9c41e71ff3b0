Routing
=======

Runs R14 to R21 take ``guava_prach`` from the placement to a routed, filled
layout and its GDS. Each run rebuilds the flow from synthesis with four
threads (eight in the clock tree, global and detailed route), and takes 13
to 15 minutes to detailed route. R21 is the layout of commit 7ac26ab with
the flow changes that this record describes; you rebuild it with
``make final gds``.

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
fell on the stacks that already joined the same straps. The mesh grid now
has no vias of its own, and its straps join M9 through the stacks of the
rails under them. R21's detailed route closed with no marker in 26 s.

R20 stopped at fill because only LVT fill cells were offered
(no fill cell for the RVT implant); R21 offers every flavour.

R21
---

The repair on the extracted routes kept its first round, at +8.5 ps of
setup and +7.2 ps of hold on its own extraction.

=======================================  ==========================================
Figure (R21, own scripts, slow parasitics)  Result
=======================================  ==========================================
Cells, fill and taps aside               109,093
Utilization, cells and macros            59.73% (60.11% with taps)
SLVT share                               9.3%
Register fanout through buffers          at most 24 sinks
Stage slack window, 0 to 250 ps          33 of 80 stage groups outside, none below 0
Worst stage slack                        u_rotator 66.5, u_ifft 22.3, u_canceller 9.5 ps
=======================================  ==========================================

Clock latency and skew come from ``scripts/clock_report.tcl`` at each
corner, on the hand-off parasitics (the typical corner reads the slow
corner's file, since the kit's extraction rules hold one model). The
latest ``core_clk`` pins are memory clock pins and the owner copies of the
sequencer.

=========  ========  ============  ============  ==========
Clock      Corner    Earliest ps   Latest ps     Skew ps
=========  ========  ============  ============  ==========
core_clk   SS        246.0         357.0         111.0
core_clk   TT        182.3         270.1         87.8
core_clk   FF        146.6         226.2         79.6
cfg_clk    SS        119.3         142.5         23.1
cfg_clk    TT        87.0          103.5         16.5
cfg_clk    FF        68.3          81.2          12.8
=========  ========  ============  ============  ==========

Not checked here
----------------

The flow's own timing after fill reads one extraction for both corners and
gave -29 ps of hold into the memories' write data at FF, against +7 ps in
the repair's session. Sign-off's timing, which extracts each corner on its
own, decides; its figures are in the sign-off record.
