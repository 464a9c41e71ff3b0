Guava-PRACH integration
=======================

``guava_prach`` is a flat ASAP7 hard macro with ten memories inside. You
place it as a black box from its abstract LEF, time it from its Liberty
models at SS and FF, and connect its supply to the SoC grid on M9. This
document gives what you need for that: the outline, pins and layers, the
supply, the clocks, resets and scan, and the port budgets that the block
was closed against. The ports themselves are described in the interface
specification, section Ports.

Every figure names its run. R102 is the released layout of release 1.3,
S21 is the full sign-off run on it (see the README for its verdict), and
S20 ran the project's own checks on it.

Outline
-------

===========================  =======================================
Figure                       Value
===========================  =======================================
Die (the LEF SIZE)           269.622 × 170.640 µm, 46,008 µm²
Core                         265.302 × 166.320 µm, 616 rows of 4,913 sites
Margin between die and core  2.16 µm on every side
Origin                       lower left corner at (0, 0)
Memories                     in one row along the north edge
===========================  =======================================

The outline has been frozen since the RTL freeze and does not change
between runs. The margin holds pins and supply straps but no cells.

Pins
----

Every signal pin is a rectangle of 0.024 × 0.084 µm on the die edge. The
pin table of the floorplan document is the rule, and the view check holds
the LEF to it.

=====  ==========================================================  =====  =====  ==========================
Edge   Ports                                                       Pins   Layer  Span in R102 (µm, centres)
=====  ==========================================================  =====  =====  ==========================
West   ``s_axis_tone_*``                                           37     M4     y = 79.020 to 82.476
East   ``m_axis_detection_*``                                      67     M4     y = 71.244 to 94.476
South  ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``    4      M5     x = 128.844 to 140.748
South  ``cfg_*``, ``scan_en``, ``scan_in``, ``scan_out``           102    M5     x = 4.236 to 265.356
North  none                                                        0
=====  ==========================================================  =====  =====  ==========================

The clocks and resets lie within 6 µm of the centre of the south edge, and
no pin lies within 4.16 µm of a corner. The spans are R102's and can move
with the placer's order in a later layout. The edge, layer and corner
rules do not.

Layers, halo and keep-outs
--------------------------

Signals inside the block use M1 to M7, and the supply uses M1, M2, M8 and
M9. The abstract LEF therefore blocks the whole outline on M1 to M9 and on
the threshold-voltage layers, and leaves only the pin shapes open. You can
route over the block on no layer, so the top's wires reach the pins from
outside the outline, on M4 at the west and east edges and on M5 at the
south edge.

The block needs no halo for its own sake, since its margin already keeps
its cells 2.16 µm from the edge. Leave room outside the west, east and
south edges for the wires to 210 pins. The north edge has no signal pin,
only the ends of the M9 supply straps.

Supply
------

The block has one supply, VDD, and one ground, VSS. Both pins are on M9,
as the straps of the block's mesh, 2.0 µm wide at a 7.5 µm pitch (VSS at
x = 4.66 µm, VDD at x = 8.41 µm, then every 7.5 µm), each running the full
height of the die. The M8 straps that reach the west and east edges are
also pin shapes of their nets. The mesh reaches the cells through via
stacks to the M1 and M2 rails, and the memories through stacks to their M4
pins and through M8 lines over their supply pins to the straps of the
channels beside them.

The static drop was judged with ideal feed points on the M9 straps, at a
30 µm pitch, with the VSS points 11.25 µm from the VDD points in each
direction. These are the points of sign-off's drop check, and the view
check confirms that each lies on a pin of its own net.

=====  ======================  ======================  ======  ======
Rail   x (µm)                  y (µm)                  Layer   Points
=====  ======================  ======================  ======  ======
VDD    8.41 + 30i, i = 0 to 8  8.41 + 30j, j = 0 to 5  M9      54
VSS    19.66 + 30i             19.66 + 30j             M9      54
=====  ======================  ======================  ======  ======

The specification allows a drop of 3% on each rail, and that limit is the
block's own: sign-off judges it from the feed points above, held at the
supply. The grid that brings the supply to those points is the SoC's, with
a budget of its own that is not part of the block's. Size it for the
currents below, and keep each point at the supply within that budget.

==============================  ============================================  ======
Figure                          Value                                         Run
==============================  ============================================  ======
Power at the workload, TT       56.7 mW, 38.8 mW of it in the memories        S21
Current on each rail            80.9 mA, 1.50 mA a feed point on average      S21
Most current at one point       13.7 mA on VDD at (218.41, 158.41), 10.0 mA   S21
                                on VSS at (229.66, 139.66)
Static drop, VDD                2.08%, 14.5 mV at ``u_ifft.u_delay64``         S21
Static drop, VSS                2.44%, 17.1 mV at ``u_ifft.u_delay64``         S21
Static drop in the logic        1.56% on VDD, 1.56% on VSS                    S21
==============================  ============================================  ======

The drop figures are sign-off's, with each memory counted at its own
Liberty power plus the 0.02 mW of the specification's limits, at or above
the power that the specification assumes for every memory. The currents
are an estimate: each cell's current is taken at its nearest point and
each memory's is spread evenly over its outline (``make supply-report``
prints them for a sign-off run). The points with the most current stand
beside the three two-port memories of the IFFT in the north-east corner,
which draw 5.9 mW each. Four blocks draw about 326 mA on each rail.

Clocks
------

The block has two clocks, asynchronous to each other. Each drives a built
tree inside the block, and the Liberty models carry each tree's earliest
and latest insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``.

========  ======  ===============  ============================  ==============================
Clock     Period  Uncertainty      Transition into the block     Crossings
========  ======  ===============  ============================  ==============================
core_clk  941 ps  30 ps setup,     driven by BUFx2_ASAP7_75t_R   to and from cfg_clk through
                  8 ps hold                                      two-flop synchronizers
cfg_clk   4 ns    120 ps setup,    driven by BUFx2_ASAP7_75t_R
                  8 ps hold
========  ======  ===============  ============================  ==============================

The insertion delays below are from the port to every clock pin, memory
pins and lockup latches included, measured on R102 in S20 with its hand-off
parasitics. You balance the SoC's tree to them.

========  ======  =============  ===========  ========
Clock     Corner  Earliest (ps)  Latest (ps)  Run
========  ======  =============  ===========  ========
core_clk  SS      294.5          365.6        S20
core_clk  TT      217.8          270.4        S20
core_clk  FF      174.0          217.1        S20
cfg_clk   SS      156.4          190.0        S20
cfg_clk   TT      111.5          135.4        S20
cfg_clk   FF      86.0           104.5        S20
========  ======  =============  ===========  ========

Sign-off reported a mean clock arrival at the port registers of 333.4 ps
at SS, 246.9 ps at TT and 197.4 ps at FF for ``core_clk``, and 173.0,
123.7 and 96.1 ps for ``cfg_clk``, with a skew of 24.9 ps (S21). The port budgets below are
counted from the mean clock arrival inside the block, so a SoC tree that
is balanced to the mean arrival sees exactly those budgets.

The block was timed with 5% early and late derates on cells and wires,
10% on the memories, and the uncertainties above. A shift mode times both
clocks at 10 ns (see `Scan`_).

Port budgets
------------

The budgets are the share of each clock period left to the logic outside
the block. An input budget is the latest arrival at the port after the
clock's mean arrival inside the block, and an output budget is the time
that the SoC needs after the port, its setup included. Every minimum
delay is 0: an input may change from the clock's mean arrival inside the
block on, and an output changes no earlier than that arrival.

==================================================================  =========  ==============  ==============  ==========
Ports                                                               Clock      Budget, func    Budget, shift   Load
==================================================================  =========  ==============  ==============  ==========
``s_axis_tone_tvalid``, ``_tdata``, ``_tuser``, ``_tlast`` (in)     core_clk   380 ps          3 ns
``s_axis_tone_tready`` (out)                                        core_clk   380 ps          3 ns            3 fF (5 fF
                                                                                                               in shift)
``m_axis_detection_tready`` (in)                                    core_clk   470 ps          3 ns
``m_axis_detection_tvalid``, ``_tdata``, ``_tlast`` (out)           core_clk   470 ps          3 ns            10 fF
``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` (in)           cfg_clk    1.8 ns          3 ns
``cfg_ack``, ``cfg_rdata``, ``cfg_err``, ``cfg_irq`` (out)          cfg_clk    1.8 ns          3 ns            5 fF
``core_rst_n``, ``scan_en``, ``scan_in`` (in)                       core_clk   470 ps          3 ns
``cfg_rst_n`` (in)                                                  cfg_clk    470 ps          3 ns
``scan_out`` (out)                                                  core_clk   470 ps          3 ns            5 fF
==================================================================  =========  ==============  ==============  ==========

Every input was timed as driven by a BUFx2_ASAP7_75t_R. The Liberty
models were written in the functional mode, so they hold these arcs:

* A setup and a hold arc on every data input, to the clock of its port.
* A setup (recovery) arc on each reset, to both clocks, and no hold arc.
  The resets are bounded to one core period without a hold check.
* Clock-to-output arcs, late and early, on every output. The scan outputs
  of chains 1 to 4 also have an arc from ``cfg_clk`` (see `Scan`_).
* No arc on ``scan_en``, which the functional mode holds at 0.

The view check confirms that every arc of both models fits its budget,
with the insertion delay taken at whichever end of its range is worse.
On the views of S20 the least margin was 30.2 ps at SS and 10.5 ps at FF,
both on the input hold of ``m_axis_detection_tready``. Paths from the register
clock to the core clock, and back, are bounded to one core period (941 ps,
10 ns in shift) with no hold check.

Resets
------

Each reset is asserted at once and released through two-flop synchronizers
in each clock domain. Hold ``core_rst_n`` low for at least two
``core_clk`` cycles and ``cfg_rst_n`` for at least two ``cfg_clk``
cycles. The two resets are independent, and either may be asserted alone.

==============================  ======================================  ======================================
Port                            ``core_rst_n`` alone                    ``cfg_rst_n`` alone
==============================  ======================================  ======================================
``s_axis_tone_tready``          Low from the assertion until one cycle  Unchanged, an occasion goes on
                                after the release
``m_axis_detection_tvalid``     Low, and low after the release until    Unchanged
                                the next occasion has a record
``cfg_ack``                     An acknowledge in progress is kept.     Low during the reset
                                A request waiting for the core ends
                                with ``cfg_err``
``cfg_irq``                     Low, and after the release until a new  Low, and follows IRQ_STATUS again
                                event                                   within four ``cfg_clk`` cycles
Registers                       Back to their reset values              Keep their values
==============================  ======================================  ======================================

The interface specification, section Resets, gives the exact outcome for
requests that meet a reset of either domain.

Scan
----

The block has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``,
stitched by location. Every flop but the reset synchronizers is a scan flop
(SDFH), and every memory wrapper holds the memory's enables low while
``scan_en`` is high.

==========  ==========  ===============================  ===================
Chain       Scan flops  Clocks                           Ends on
==========  ==========  ===============================  ===================
0, 5, 6     2,625 each  core_clk                         core_clk
1 to 4      2,625 each  core_clk, then a lockup latch,   cfg_clk
                        then cfg_clk
7           2,623       core_clk                         core_clk
==========  ==========  ===============================  ===================

The final netlist of R102 holds 20,998 scan flops and four lockup latches.
Each lockup latch is a DLLx1 on ``core_clk`` between the last ``core_clk``
flop and the first ``cfg_clk`` flop of its chain. The scan flop has only an
inverted output, so each chain passes its data on with a sense that
depends on the inversions along it. The scan shift simulation finds each
chain's sense from the netlist.

To shift, you hold ``scan_en`` high and both resets released, and run both
clocks as the shift clock, at 10 ns. The shift mode was signed off at that
period with 3 ns budgets on every port, and had +4,759 ps of setup slack
at SS (S21). The shift simulation ran ``cfg_clk`` 2 ns behind ``core_clk``
and passed bit for bit through all eight chains of the final netlist of S20.

``scan_en`` reaches every scan enable, clock gates included, through a
buffer tree. The layout bounded that tree to settle within one core period
after a ``core_clk`` edge. Sign-off times both modes with ``scan_en``
constant, and the Liberty models have no arc on it, so the SoC's own
constraints must time ``scan_en``. Change it only between shift and
capture, one core period or more before the next active edge.

Memories
--------

The ten memories (kit macros fakeram_256x128, fakeram_256x64,
fakeregfile_128x64 and fakeregfile_64x64) have typical timing and power
models only. The same typical model stands in both the SS and the FF
sessions, with a derate of 10% instead of 5% to cover it. These figures
therefore rest on the typical models and are estimates:

* Every path into or out of a memory at SS and FF, in sign-off and in the
  Liberty models of the block, hold into the memories at FF among them.
* The power at the workload, of which 38.8 mW is the memories' (S21).
* The static drop near the memories, where it is worst.

The memories were taken as black boxes from their LEF in DRC and LVS.

Release 1.3
-----------

Release 1.3 is a new layout run, R102, from sources that hold functional
ECO 1 of release 1.2. The outline, pin edges, layers and groups, the supply
grid and its feed points, the clocks, resets and port budgets, the register
map and the detection record of release 1.2 hold. For the SoC it changes
the following.

==============  ==================================================================
Item            Change
==============  ==================================================================
Views           All six are new. In the LEF the pins keep their edges, layers and
                groups, but their places within a group follow the new placement
                (see `Pins`_).
Scan chains     Stitched again by location: 20,998 scan flops in eight chains, with
                other flops at their ends (see `Scan`_). Test patterns of release
                1.2 do not apply.
Timing          Insertion delays, mean arrivals and view margins as in the sections
                above.
==============  ==================================================================

In release 1.2, ECO 1 added the four flag registers to chain 3 of release
1.1's layout R99, whose other views it kept; its run record gives the
details.

Building and checking the views
-------------------------------

You build the views from the routed database with make, from the
repository's root. Each view is written in a session of its own, and the
two Liberty models each in a session with only their corner's libraries,
so that the fast model never takes a clock-to-output of the slow corner.
The Liberty models are written from the constraints without their driving
cells, since a timing model counts the clock port's driving cell into
every arc.

=======================  ========================================================================
Target                   Result
=======================  ========================================================================
``make handoff``         GDS, abstract LEF, Liberty and SPEF at SS and FF, the netlist with scan
                         and the SDC of the functional mode, in ``build/flow/handoff/``
``make check-views``     ``scripts/check_views.py`` on those views, with the SDC read in the
                         static timer
=======================  ========================================================================

The check holds each view to the floorplan document and the constraints,
without repeating any check that sign-off makes. It reads the frozen
outline from the layout settings, and it fails on any miss and on any file
or section that it cannot read:

* LEF: macro name and class, size, every signal pin on its edge and layer
  and clear of the corners, VDD and VSS on M9 with every feed point on a
  pin of its net, and obstructions over every layer in use.
* Liberty at SS and FF: the cell, its clock pins, every port of the
  netlist with direction and capacitance, the arcs listed in `Port
  budgets`_ and their fit in the budgets of the SDC. The SDC's own budgets
  are compared with the constraints of the functional mode. It also fails
  when a clock-to-output table at FF is not clearly faster than at SS.
* SDC: clocks, periods and uncertainties, and no ``source``, no file and
  no command of the sign-off tool. With the static timer it is also read
  once with the SS and once with the FF libraries, on the netlist, and
  must load without a warning.
* Netlist and SPEF: the same ports as the LEF, and the scan flops.
* GDS: a single top cell ``guava_prach`` within the outline.

These faults, each in a copy of the R26 views, were seen to fail the
check: a tone pin moved to the east edge, a tone setup arc 400 ps over, a
fast model written with the slow arcs, an SDC that sources a file, and an
SDC that names the slow library in its driving cells. The last one was
the hand-off SDC as written before, which is why the SDC's driving cells
now name no library.

The check does not re-time the block, run DRC or LVS, or compare the GDS
with the LEF. Those are sign-off's.
