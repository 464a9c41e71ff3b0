Guava-PRACH floorplan
=====================

``guava_prach`` is one flat ASAP7 block. Its ten memories stand in one row
along the north edge, in the order in which data passes through them, and
the logic fills the band below them. Tones enter on the west edge,
detections leave on the east edge, and the register port, clocks, resets and
scan use the south edge. The supply comes in on an M8 and M9 mesh and
reaches the cells through via stacks down to the M1 and M2 rails.

The figures in this document come from the trial placement of the RTL of
21 December 2026 (``make place``, then ``make flow-checks``), with all
twelve units written. The outline follows the synthesized area until the RTL
is frozen, so the sizes below move with the RTL until then.

Outline
-------

The core is sized so that cells and macros fill 56% of it, at an aspect
ratio of 1.6 to 1. The cell area is taken from the synthesized netlist with
every flop counted at the size of its scan twin, because every flop but the
reset synchronizers becomes a scan flop right after the floorplan. The
macro area is taken from the macros' LEF.

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.56},
   \qquad H = \sqrt{A_\mathrm{core} / 1.6},
   \qquad W = A_\mathrm{core} / H

The height is rounded to an even number of 0.27 µm rows, so that the rails
at the top and bottom of the core belong to the same nets, and the width to
whole 0.054 µm sites. The die adds a margin of 2.16 µm (8 rows, 40 sites) on
every side for the pins.

==========================  ====================  =======================
Figure                      Plan                  Trial placement
==========================  ====================  =======================
Cells, scan flops included  7,732 µm²             13,213.9 µm²
Macros                      9,222.8 µm²           9,222.8 µm²
Core                        221 × 137 µm          253.206 × 158.220 µm
Rows                                              586 of 4,689 sites
Die                         225 × 141 µm          257.526 × 162.540 µm
==========================  ====================  =======================

The planned outline rested on about 50,000 placed cells. The first full
synthesis gave 81,372 cells (see `Synthesis by unit`_), so the die grew by
the same rule. The outline is fixed when the RTL is frozen, by setting
``core_rows_sites`` in ``flow/settings.tcl`` to the rows and sites of that
floorplan. From then on the floorplan check holds the layout to the frozen
outline exactly (616 rows of 4,913 sites, a core of 265.302 × 166.320 µm
at 2.16 µm from the die's corner, a die of 269.622 × 170.640 µm), and
holds the netlist to it by a band of starting utilization.

The 56% is a target at the freeze. The RTL was frozen at commit
``678f1f7``, where cells and macros filled 56.00% of the core, and the
outline is not resized after it. The starting utilization band is derived
as follows.

* Below: the RTL changes after the freeze, each with its reason in the
  README, took 1.9% of the netlist's cell area out, so the figure went
  from 56.00% to 55.34% (R41 to today). The band reaches 1.0 point below
  the freeze figure, to 55.0%, which allows these changes and 0.34 point
  more. A netlist that lost 0.34 point, about 150 µm² of scan-counted
  cells, is taken for an incomplete one: every unit but the bridge, the
  ingest, the sequencer, the reset synchronizers and the top's glue has
  more than that in the synthesis report alone (see `Synthesis by unit`_),
  and with the cells of ``u_detect`` (264.6 µm² before the scan swap) taken
  out of a copy of the floorplan, the check reads 54.64% and fails.
* Above: the band ends at 56.5%, the freeze target's own half point. A
  larger figure means a netlist that is not the frozen design's, such as
  one synthesized without the scan-twin rule or for another corner.

A wrong outline fails the check as well: with the top row taken out and
the die 0.54 µm wider, in a copy of the placed layout, it fails on the
row count, the rows' span, the core and the die (and on the macros, which
no longer stand at the north edge).

Macro row
---------

Every macro stands flush with the north edge of the core, so that no thin
strip of rows is left above it. Rows shorter than 14 µm beside a macro would
get no tap. The fakeram and fakeregfile pins are all on one side, on M4. In
R0 they face west and in MY they face east, so most pairs of macros face one
10 µm pin channel and the backs of neighbouring pairs abut. The four
residual banks form two such pairs. Up to R41 ``u_residual3`` faced east,
into the bay, where the placer had put its loads; since R45 these loads stay
in the band under the banks (see `Room for routes`_), and facing the bay its
read data crossed the macro on M6 back to them (run R45), so it faces
``u_residual2`` across their shared channel.

=========================  ==================  ===============  ======  ===========================
Instance                   Macro               Size (µm)        Orient  West of it
=========================  ==================  ===============  ======  ===========================
``u_residual0``            fakeram_256x128     16.72 × 84.0     MY      core edge
``u_residual1``            fakeram_256x128     16.72 × 84.0     R0      10 µm pin channel
``u_residual2``            fakeram_256x128     16.72 × 84.0     MY      abuts ``u_residual1``
``u_residual3``            fakeram_256x128     16.72 × 84.0     R0      10 µm pin channel
``u_roots``                fakeram_256x128     16.72 × 84.0     MY      bay
``u_ifft.u_delay512``      fakeram_256x64      16.72 × 42.0     R0      10 µm pin channel
``u_ifft.u_delay256``      fakeregfile_128x64  8.36 × 33.6      MY      abuts ``u_delay512``
``u_ifft.u_delay128``      fakeregfile_128x64  8.36 × 33.6      R0      10 µm pin channel
``u_ifft.u_delay64``       fakeregfile_64x64   8.36 × 28.0      MY      abuts ``u_delay128``
``u_profile``              fakeram_256x64      16.72 × 42.0     R0      10 µm pin channel
=========================  ==================  ===============  ======  ===========================

The row takes 142.12 µm of macros and 50 µm of channels, 192.12 µm in all.
The rest of the core width is the bay between ``u_residual3`` and
``u_roots`` (61.07 µm in the trial). The bay lets the canceller spread north
beside its banks and keeps ``u_profile`` at the east edge. The floorplan
stops if the bay is narrower than 14 µm, since its rows would then get no
taps.

Each macro's lower edge is put on a multiple of 0.048 µm, which puts its M4
pins on the M4 tracks. A halo of 1 µm on every side of a macro is kept free
of rows, so that the router can reach every pin.

Pin channels
------------

The fakeram inputs need about 50 ps of hold at every corner, which takes
about five hold buffers an input. These buffers must sit beside the pins, so
each pin channel is reserved for them: the placer may fill a channel to half
of its row area at most. The table counts the data inputs of both macros of
each channel (the two-port masks are tied and need no buffer) and the area
of five BUFx2 cells (0.0729 µm² each) for every input.

================================  ======  =======  ========  =========  ========  ============
Channel                           Inputs  Buffers  Area µm²  Height µm  Rows µm²  Reserve used
================================  ======  =======  ========  =========  ========  ============
``u_residual0``, ``u_residual1``  276     1,380    100.6     84.0       672       30%
``u_residual2``, ``u_residual3``  276     1,380    100.6     84.0       672       30%
``u_roots``, ``u_delay512``       212     1,060    77.3      42.0       336       46%
``u_delay256``, ``u_delay128``    160     800      58.3      33.6       268.8     43%
``u_delay64``, ``u_profile``      152     760      55.4      28.0       224       49%
================================  ======  =======  ========  =========  ========  ============

A channel is 8 µm of rows wide once the halos are taken off, and reaches
down to the lower edge of the shorter of its two macros. The reserve is half
the rows, so the worst channel needs half its reserve. Buffers that do not
fit there go to the band below, where the channel opens out. In the trial
placement the placer left every channel empty.

The place-and-route tool's legalizer takes the channels' partial blockages
for full ones, so that up to R74 no cell at all stood in a pin channel after
any legalization: R41 and R74 hold only taps and fillers there. Global
placement put cells into the channels up to the half, and the legalizer
moved them out, together with every clock and hold buffer of a memory, to
the nearest free rows, below the region under the banks or into the bay.
In R74 the clock reached ``u_residual0`` 52 ps after every register, and
665 hold buffers stood in one pile just below the region. Since R80 the
tree stage takes the channels' blockages out, once the logic is placed, so
that the trees and the repairs use the channels as the reservation meant.
Taking them out right after global placement instead (R78) let the logic
fill the channels and left 18 tracks of overflow at their mouths, against
3. Since R87 global placement is kept out of the channels as well, so
the legalizer has no logic to move out of them (see `Room for routes`_).

Band under the macros
---------------------

The residual banks leave a band 73.2 µm deep below them (158.22 µm of core,
less 84 µm of macro and the 1 µm halo). The canceller's four lanes belong
there, next to their banks. The design review found this band 78% full at
the planned size, with the rotator under the banks too, so the rotator was
moved east and no region may be planned above 60% cell density.

``scripts/region_density.tcl`` cuts the core into columns under each macro
group and measures the cell area over the row area of each. The trial
placement gave these densities.

=============================  ===============  =======  ==========================================
Region                         x (µm)           Density  Largest units
=============================  ===============  =======  ==========================================
Under the residual banks       2.2 to 90.0      41.1%    u_canceller 87%, u_bank_select 4%
Bay                            90.0 to 149.1    49.1%    u_canceller 50%, u_rotator 19%, u_capture 15%
Under ``u_roots``              149.1 to 167.8   49.8%    u_ifft 44%, u_power 23%, u_search 21%
Under the IFFT macros          167.8 to 229.6   46.3%    u_ifft 74%, u_search 11%, u_detect 6%
Under ``u_profile``            229.6 to 255.4   44.0%    u_ifft 88%, u_detect 5%, u_power 3%
=============================  ===============  =======  ==========================================

Note that the placer put the rotator in the bay, and that ``u_power`` and
``u_search`` share the region under ``u_roots`` with the IFFT, where the plan
had them under ``u_profile``. The worst paths of the trial stay inside their
units (see `Timing at placement`_), so no region constraint has been added
for this.

Room for routes
---------------

The 1,060 signal pins of the residual banks meet the bank select and the
canceller in the band under the banks, and the first global routes
overflowed there. Global placement therefore holds two areas to 30% cell
density, and lets legalization and the later repairs fill them as they
need.

=============================================  ===================================  ======
Area                                           Extent                               Density
=============================================  ===================================  ======
Band under the residual banks                  core edge to 10 µm east of
                                               ``u_residual3``, 40 µm below
                                               the banks (R29)                      30%
Strip along the east edge of ``u_residual3``   12 µm east of it, up to the core
                                               top                                  30%
Strip along the west edge of ``u_roots``       12 µm west of it, up to the core
                                               top (R87)                            30%
Pin channels                                   between each pair of memories that
                                               face each other                      0%
=============================================  ===================================  ======

The strip lay along the pins of ``u_residual3`` while they faced the bay.
It stays since they face west: it keeps the bay's west edge sparse, where
cells drew wires across the macro (R50, without it: 274 tracks of overflow
against 111 in R48).

Only M6 runs horizontally over a memory, since the memories block M1 to M4
and M8 carries the supply. In R41 the placer put the bank select, which
selects the banks' read data for the rotator and the register port and
their write data from the canceller or the ingest, and the canceller's
registers of the stored words in the bay, and 470 of the 676 nets that
crossed ``u_residual3`` on M6 ran from the banks' pins to these cells.
Global placement therefore holds the cells of ``u_bank_select`` and the
registers ``u_canceller.stage7_stored`` in a region, the top 28 µm of the
band under the banks, from the core edge to 10 µm east of
``u_residual3``. The banks' nets then leave their pin channels downwards
and cross under the banks, on every layer. The region stays in the
database to the end, and the legalizer keeps other cells out of it, which
leaves room in the band's top for the routes out of the channels: taken out
after global placement (R56), it left 212 tracks of overflow against 111.
`Closure <../runs/closure.rst>`_ has the trials.

The pin channels are reserved for the memories' hold and clock buffers,
and hold partial blockages of 50% from the floorplan to the clock tree
stage, which takes them out. The legalizer takes a partial blockage for a
full one, so global placement is kept out of the channels altogether: at
50% it had put 2,331 cells into them (R80), which the legalizer moved to
piles of up to 106% density below the IFFT memories and below the region.
In the same way, every cell that stands in the region when a stage
legalizes joins the region's group, since the legalizer moves other cells
out of it. With both (R87), the first global route fell from 7,357 tracks
of overflow to 3,220, and the densest 4 µm box from 106% to 96%. An M9
strap crosses the west edge of ``u_roots``, and the memory's supply stacks
under it take M6 tracks at each of its supply pins, so the bay's edge there
is thinned as well.

Global placement also swells cells where its trial routes are crowded.
Global routing keeps 25% of each track back on M2 to M5 and 20% on M6 and
M7 for the detailed router.

Pins
----

The pins are placed by edge and then ordered by the placer for short wires.
The west and east pins stay below the macros, and 4.16 µm at each corner of
the die stays free of pins.

=====  ==========================================================  =====  =====  ====================
Edge   Ports                                                       Pins   Layer  Span (µm, trial)
=====  ==========================================================  =====  =====  ====================
West   ``s_axis_tone_*``                                           37     M4     4.16 to 74.37
East   ``m_axis_detection_*``                                      67     M4     4.16 to 116.37
South  ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``    4      M5     centre ± 6
South  ``cfg_*``, ``scan_en``, ``scan_in``, ``scan_out``           102    M5     4.16 to 253.37
=====  ==========================================================  =====  =====  ====================

The clocks and resets sit at the south centre, so that the bridge and the
reset synchronizers can be placed near them.

Supply
------

Signals use M1 to M7, and the supply uses M1, M2, M8 and M9 with via stacks
between them. The grid has these parts.

================  =====  =========  ===============================  ======================================
Part              Layer  Width µm   Pitch                            Joined to
================  =====  =========  ===============================  ======================================
Rails             M1     0.018      every row edge                   M2 rails
Rails             M2     0.018      every row edge                   M9 straps, by stacks through M3 to M8
Vertical straps   M9     2.0        7.5 µm, VSS at 4.66, VDD 8.41    M2 rails, by the stacks
Horizontal        M8     0.36       1.62 µm, on a rail of its net    M9 straps, by the rails' stacks
Macro lines       M8     0.36       on the macro's own supply pins   the macro pins' stacks, and the rails'
                                                                     stacks of the channel straps
Macro pins        M4                macro's own                      M9 straps above, by stacks
================  =====  =========  ===============================  ======================================

The pitch is under 9.8 µm, so that no two-port macro (8.36 µm wide) can lie
between two straps of one net and miss its supply. Each M8 strap is centred
on every third rail of its own net, VSS on the row edges and VDD one row up,
and is 0.36 µm wide, which leaves 0.05 µm to the stack pads of the other
net's rails beside it. Wider M8 straps covered rails of both nets, so the
other net's stacks to M9 shorted to them (runs R13 to R18). The stacks of
the rails under a strap join it to M9. The floorplan takes out the M8
straps' own vias to M9 wherever they lie over such a stack, since both
together doubled the stack's V8 cuts (R19). The stacks to the macros and
between M8 and M9 have eight cuts a row, so that their pads are at most
0.58 µm wide: M7 allows no wider horizontal shape than 0.64 µm, and the
full-width pads also took the routing tracks at every crossing of a rail
and an M9 strap (R26). The rails' stacks have eight cuts a row as well,
with pads about 0.6 µm wide, because the M8 straps and the memories' lines
reach M9 through them, since the mesh's own vias are taken out over them.
With three cuts (R70 to R87) the project's drop check read 2.99% on VDD at
``u_ifft.u_delay64``, and sign-off's drop check, run on a scratch copy of
the limits, 3.24%, over the 3%; with eight it read 2.38% on VDD and 2.52%
on VSS (R94). A stack's pads on M3 and M5 close those layers over its width
at every rail, so that the cells beneath reach M3 only on M2 out of that
column, and its pads on M4 and M6 take horizontal tracks. Most of the
global route's overflow lies at these columns: 66 of R94's 85 tracks, 82
of them horizontal, none short of physical tracks, against 1 track with
three cuts (R87). The grid's DRC fixes below moved it to 137 tracks on
132 gcell edges in the released layout R99, almost all horizontal and none
short of physical tracks. The detailed router closes it. Keeping the mesh's vias and taking
out the stacks' V8 cuts instead read 5.18% in the project's drop check
(R81), and eight V8 cuts with three below read 3.02% on VDD (R91).

The M9 straps run over the macros and join their M4 supply pins. The M8
straps stop at the macros, so a memory fed only along the one or two M9
straps above it dropped 16% of the supply at its far end (S5, read again
with the new memory powers). Each memory therefore gets M8 lines of its
own, one over every other supply pin and alternating between the nets,
which take the current sideways to the nearest strap of their net in the
channel beside it. Over the macro a line covers its pin's stack to M9, and
at the macro's edge it steps to a rail of its net, so that in the channel
it passes the other net's rail stacks 0.05 µm away, like the M8 straps,
and ends on the next strap of its net, whose rail stacks join it. A line is
shortened or left out where it would come closer than 0.05 µm to the other
net, and no line crosses a neighbouring macro. Where a line steps, it
overlaps the macro by 0.1 µm, which leaves edges of 80 to 120 nm, and M8
needs 0.08 µm of space beside such an edge (rule M8.S.5). The lines
therefore keep 0.08 µm to the other net within 0.08 µm of their joints,
and to any pad of the other net with a side of 80 to 120 nm. A second draw
of the DRC deck found one step 70 nm from a pin stack beside
``u_residual0`` in R94, before this rule. The floorplan prints the count
of lines for each macro (30 to 73 in R99). A line ends only on a
strap that reaches 0.5 µm past the macro halo into the rows, since a strap
within the halo has no rail stacks to join it. The M8 straps are taken out
of the channels between the macros (168 pieces in R35), where they fenced
the other net's lines out; the channels' rails keep their stacks to both
straps of the channel. The mesh's own vias from
M8 to M9 have at most eight columns, since the power-grid solver splits a
wider via into off-centre nodes and then joins the strap's nodes out of
order, which fed a memory through a 36 µm detour in S5.

The M9 straps are 2.0 µm wide, the widest that the M9 rules allow, which
took the drop at the memories down by a further 6% in a trial on R26. The stacks into the rails and the macros use a
cut pitch of 0.078 µm, so that the V6 cuts keep their spacing. M5 may not
be an even multiple of its 24 nm minimum width wide along the rows, up to
480 nm (rule M5.W.3). A stack with five V4 cuts into a memory pin has an
M5 pad of 336 nm, and the grid builder's fill over it is as wide, so the
floorplan widens every such pad by 24 nm (55 pads, at ``u_ifft.u_delay512``,
where a second draw of the DRC deck found 16 markers on R94). The
floorplan stops unless every shape of VDD and VSS, rails, straps and macro
pins, is joined to the rest of its net.

Feed points for static IR drop
------------------------------

Static IR drop is judged with feed points at a bump pitch, not over every
strap. The pitch follows from the block's power density.

* Power: the trial placement gave 74 mW of cells at TT with every input
  toggling at 0.1 of the clock and no clock tree yet, and the specification
  assumes 3 mW for each of the seven single-port macros and 2 mW for each of
  the three two-port macros, 27 mW. About 101 mW over 0.0419 mm² of die is
  2.4 W/mm², or 144 mA on each rail at 0.7 V. This is an estimate from a
  vectorless run on estimated wires.
* Drop: on this kit's M8 and M9 mesh, fed at one point a bump at a 50 µm
  pitch, 1.6 W/mm² has been seen to drop 2.7%. Taking the drop as
  proportional to power density and to the square of the pitch, a 30 µm
  pitch gives 2.7% × (2.4 / 1.6) × (30 / 50)² = 1.5%, which leaves half of
  the specification's 3% for each rail to the block's own grid below M8.

The 3% is the block's own limit, judged from these feed points held at
the supply. The SoC's grid that brings the supply to the feed points has a
budget of its own, which is not part of the block's.

You feed each rail on its own M9 straps, on a 30 µm grid, with the VSS
points 11.25 µm from the VDD points in both directions, so that each lies on
a strap of its own net.

=====  ======================  ======================  ======  =============
Rail   x (µm)                  y (µm)                  Layer   Points, trial
=====  ======================  ======================  ======  =============
VDD    8.41 + 30i              8.41 + 30j              M9      9 × 6 = 54
VSS    19.66 + 30i             19.66 + 30j             M9      9 × 6 = 54
=====  ======================  ======================  ======  =============

Sign-off judges the drop on the routed layout from these points. Each
memory is counted at its own Liberty power at the workload plus the
0.02 mW that the specification's limits add to it, which puts every memory
at or above the power that the specification assumes for its type (3.015
to 3.028 mW for a single-port and 5.87 to 5.88 mW for a two-port memory,
S16). In S16, on the layout R99, sign-off read these figures, and
``make supply-report`` gives them from its output:

====  =======================================  ==================================  ===============================
Rail  Worst drop, memories                     Worst drop, logic                   Current a point at the workload
====  =======================================  ==================================  ===============================
VDD   2.08% (14.5 mV) at ``u_ifft.u_delay64``  1.60% (11.2 mV), north-east corner  1.51 mA mean, 13.7 mA most
VSS   2.44% (17.1 mV) at ``u_ifft.u_delay64``  1.57% (11.0 mV), north-east corner  1.51 mA mean, 10.0 mA most
====  =======================================  ==================================  ===============================

The currents take each cell's current at its nearest point and spread each
memory's evenly over its outline, so they estimate the load on the SoC's
grid. The most is at the points beside the three two-port memories in the
north-east corner, which draw 5.9 mW each, (218.41, 158.41) on VDD and
(229.66, 139.66) on VSS. The total is 81.5 mA on each rail, at 57.0 mW.

Scan chains
-----------

Every flop but the reset synchronizers becomes an SDFH scan flop after the
floorplan. After global placement the flops are cut into eight strips by x,
each of one chain, and each chain runs up the west half of its strip and
down the east half, from ``scan_in[n]`` to ``scan_out[n]`` on the south
edge. A chain that holds flops of both clocks has the ``core_clk`` flops
first, then a DLLx1 lockup latch on ``core_clk``, then the ``cfg_clk``
flops. No chain ends on the first stage of a synchronizer. The scan flop has
only an inverted output, so every chain inverts.

In the trial, 17,244 scan flops formed seven chains of 2,156 and one of
2,152, with three lockup latches. ``scan_en`` reaches all 17,382 scan
enables, clock gates included, through a buffer tree of at most 65 loads a
net. The check allows 128 loads a net.

Building and checking
---------------------

You build the floorplan and the placement with make, from the repository's
root. Each stage keeps a database in ``build/flow`` and is redone only when
the content of its inputs changes.

====================  =================================================================
Target                Result
====================  =================================================================
``synth``             Netlist and reports in ``build/flow/synth``
``floorplan``         Die, macros, pins, taps and grid
``scan``              Scan flop swap
``global_place``      Global placement
``stitch``            Eight scan chains
``repair``            Buffers, sizes and logic repaired for setup
``place``             Legal placement, its DEF and ``placement.png``
``flow-gates``        Constraints, macros, supplies, floorplan and scan targets
``flow-checks``       Utilization, densities, SLVT share, fanout and slack
``flow-early``        Sign-off's early run on the placed DEF
``flow-ci``           ``place``, ``flow-gates`` and ``flow-early``
====================  =================================================================

Until every unit has its RTL, you can give ``FLOW_STUBS`` a folder of
stand-in modules for the missing ones. The synthesis reports list the
stand-ins in ``stand_ins.txt``.

The checks hold the placed design to these rules. Each was seen to fail,
either on the trial itself or on a copy of its layout or constraints spoiled
for the purpose.

=============================  ===========================================================  ============
Script                         Rule                                                         Trial
=============================  ===========================================================  ============
``check_design.tcl``           No constraint matches nothing, no endpoint is                pass
                               unconstrained, every macro is fixed in the core on the
                               grid without overlap, and every supply pin is connected
``check_floorplan.tcl``        Aspect 1.6, the frozen rows, core and die, 55.0% to 56.5%    pass
                               at the floorplan, macro order and orientation, channels,
                               halos, pin edges, layers, eight chains, ``scan_en`` tree
``utilization.tcl``            Cells and macros fill 56% to 60% of the core                 56.68%
``region_density.tcl``         No region under the macro row above 60%                      49.8% worst
``slvt_share.tcl``             SLVT at most 25% of cells                                    5.7%
``register_fanout.tcl``        No register but a reset synchronizer drives more than 24     fail, 175
                               sinks, counted through buffers and inverters
``unit_slack.tcl``             Worst setup slack at least −47 ps, with the late paths       25.7 ps
                               grouped by unit
``stage_slack.tcl``            Every judged register group of ``u_rotator``, ``u_ifft``     fail, 28 of
                               and ``u_canceller`` ends with 0 to 250 ps of setup slack,    74 stages
                               and every register of the three units is in the cone list
=============================  ===========================================================  ============

The last two rows are the specification's targets after routing. At
placement they show where the RTL stands. In the trial, 175 registers drive
up to 54 sinks, most of them the index copies of the cosine and sine tables,
and all 28 stages outside the window have more than 250 ps to spare, none
less than zero. The trial's stage-slack check took only the registers named
``stage<N>_``, so its 74 stages are not the register groups that the check
judges now (specification, section Timing targets).

Timing at placement
-------------------

The target at placement is a worst setup slack of at least −47 ps at SS in
the functional mode, with scan flops, clock gates, 5% derates, 10% on the
macros and the clock uncertainty in, on ideal clocks and estimated wires.
The trial placement gave 25.5 ps in the place-and-route tool's own timing
and 25.7 ps in ``unit_slack.tcl``, with no failing endpoint. These paths set
it, one a unit, from ``unit_slack.txt``.

==============  ==================  =========================================================
Unit            Worst slack (ps)    Worst endpoint
==============  ==================  =========================================================
u_canceller     25.7                ``g_peak[0].u_peak.g_antenna[1].u_product.stage5_common_low``
u_ifft          26.1                ``u_twiddle0.stage3_real_high``
u_rotator       36.5                ``stage9_imag``
u_capture       40.2                ``u_multiply.stage4_accumulator``
u_detect        45.3                ``count``, from ``m_axis_detection_tready``
==============  ==================  =========================================================

Synthesis by unit
-----------------

The design review asked for the cells of each unit from the first full
synthesis, to settle ``NPEAK``. The table gives the synthesis of the RTL of
run R12 (commit 678f1f7), after the fanout fixes: 91,294 cells at ``NPEAK``
= 2, including the ten macros, with 22,006 registers. The first full
synthesis with single-column tables gave 81,372 cells. The synthesis writes
this table to ``build/flow/synth/reports/cells_by_unit.txt``.

=================  ======  ========================================================
Unit               Cells   Note
=================  ======  ========================================================
u_canceller        38,940  two peaks, four lanes
u_ifft             27,833  four delay macros included
u_rotator           7,469
u_capture           4,616
u_search            3,434
u_power             2,805
u_detect            1,721
u_bank_select       1,651
u_registers         1,446
u_ingest              511
u_sequencer           408
u_bridge              280
Other              ~180    port buffers, reset synchronizers, six macros
=================  ======  ========================================================

This is 57% over the 58,000 cells that the plan estimated.

The RTL changes after the freeze for the stage-slack window and the fanout
target (see the README, RTL freeze) brought the synthesis of R41 (S11) to
89,886 cells by sign-off's count: u_canceller 38,713, u_ifft 26,653,
u_rotator 7,497, u_capture 4,609, u_search 3,435, u_power 2,802, u_detect
1,712, u_bank_select 1,651, u_registers 1,432, u_ingest 508, u_sequencer
424 and u_bridge 280, from the synthesis's own table. Its cells cover 15,197 µm² against 15,487 µm² in
R35, so that cells and macros fill 55.34% of the frozen core at the
floorplan.
