Closure: static drop, global route overflow and stage slack
===========================================================

R27 to R35 ran on the frozen RTL (678f1f7) and the frozen outline, each
from synthesis to GDS with four threads, except R29 to R32, which stopped
at global route. R33 to R35 differ only in the supply grid, so their
placement, routes and timing are the same. They took the static drop at the memories from 16% to
under 3%, tried five ways to clear the global route overflow, and set up
the stage-slack check by cone.

Static drop at the memories
---------------------------

The locked limits now give each memory 0 mW on top of its own Liberty
power at the workload. Sign-off's drop check refuses that value ("must be a
macro of the layout, with a power above zero") and stops before it solves,
so it cannot judge the drop; its power check stops on the same line after
writing its instance table. Both stand in ``signoff/pending`` as tool
rows, and the project's own check, ``make flow-static-drop``
(``scripts/static_drop.tcl``), judges the drop in their place. It feeds
each rail at the 54 bump points of ``signoff/guava_prach.toml`` and takes
each instance's power from the power check's table. To see where the
layout stood in sign-off's own terms, the drop check was also run on
scratch copies of the limits with 0.001 mW per memory, which adds nothing
measurable; those figures are marked *scratch* below.

R26, read again with the memories at their Liberty power alone, dropped
16.1% on VDD at ``u_ifft.u_delay128`` and 11.6% on VSS at
``u_ifft.u_delay64`` (scratch). The solver's current map showed two
causes:

* Each two-port memory hung from the one M9 strap above it. The M8 straps
  stop at the macros, so a memory's whole current, 8.4 mA, ran along
  34 µm of M9 from the straps' crossings below the macro.
* Where an M8 strap's own via to M9 had 16 columns, the solver split it
  into two off-centre nodes and then joined the strap's nodes out of
  order: the strap above such a via was fed through one 36 µm resistor
  from the die's north edge. Eighteen such vias lay just below the
  memories. With vias of at most eight columns the same layout read 7.7%
  in a trial on R26.

The fix puts M8 lines over each memory, one on every other supply pin of
each net, which take the current sideways to the nearest strap of their
net in the channel beside the macro (see the floorplan document, Supply).
The mesh's own vias to M9 now have at most eight columns, and the M9
straps are 2.0 µm wide, the widest that the rules allow.

=====  ==============================================  =====================  =====================
Run    Grid                                            VDD                    VSS
=====  ==============================================  =====================  =====================
R26    one M9 strap over each two-port memory          16.1% (scratch)        11.6% (scratch)
R27    M8 lines, eight-column vias, 2.0 µm M9          3.30% (scratch)        2.71% (scratch)
R33    lines reach a channel strap by its centre       3.31% (scratch)        2.63% (scratch)
R34    M8 straps cleared from the macro channels       2.91% (scratch),       2.39% (scratch),
                                                       2.57% (own check)      2.19% (own check)
R35    a line ends only on a strap past the halo       2.38% (scratch),       2.54% (scratch),
                                                       2.15% (own check)      2.35% (own check)
=====  ==============================================  =====================  =====================

The first try of the lines (a trial before R27) left 44 router markers on
M8, where lines of neighbouring macros met at an abutment; R27 lets no line
cross a neighbouring macro. R27 still dropped 3.30% at
``u_ifft.u_delay256``, because the VSS lines from that memory ran to the
far strap of the channel and fenced most VDD lines out of it: only 2 of 15
VDD lines reached the channel's VDD strap. R33 takes a strap whose centre
lies beyond the macro edge as the nearest, so each net's lines end at its
own first strap. Its first two tries left 64 minimum-step markers, where a
line ended 34 nm inside a pad, and then 121 shorts and spacing markers,
where a line end took in a long shape instead of a pad. R33 takes in pads
only and routes with no marker, but the drop did not move: the channel's
own M8 straps of the other net, on every third rail, still fenced the
lines out.

R34 clears the M8 straps from the channels between the macros, whose rails
keep their stacks to both straps of the channel, and 7 of the 15 VDD lines
of ``u_ifft.u_delay256`` now cross its channel. The worst point moved to
``u_ifft.u_delay64``, whose VDD lines ended on a strap that lies within
the macro's halo, where no rail stack joins them. R35 lets a line end only
on a strap that reaches 0.5 µm past the halo into the rows. The project's
own check reads 10 to 20% less than the scratch runs of sign-off's check,
which uses higher sheet resistances on the lower metals.

Global route overflow
---------------------

The flow's rule is no overflow before detailed routing. R26 left 231
tracks over the adjusted capacity and R27 332, none short of physical
tracks. The overflow is horizontal, within 40 µm below the residual banks
and beside the pin edge of ``u_residual3``. Each try below changed one
thing from R27 and was judged at global route.

=====  ===========================================  ========  ======  ======  ============
Run    Change                                       Overflow  WNS ps  Hold    Hold buffers
=====  ===========================================  ========  ======  ======  ============
R27    none (band of 25 µm at 35%)                  332       +18.4   +9.1    3,382
R28    12 µm channels between the macros            307       +16.4   --      6,057
R29    band of 40 µm at 30% under the banks         285       +22.3   +10.0   2,297
R30    R29 and an 18 µm strip beside u_residual3    286       +20.5   +10.0   6,080
R31    R29 and a placement density of 0.58          365       +19.6   +10.0   4,246
R32    R29 and the hold delay cells (HB) freed      296       --      --      5,567
=====  ===========================================  ========  ======  ======  ============

R28 also left 290 router markers at the macro pins and was not taken. The
hold buffers at the memories' input pins vary by a factor of almost three
between placements that differ little, and they crowd the same edges. R32
put 7,410 of its 9,632 hold cells down as the smallest delay cell, which
did not relieve the edges. R29's band is kept (R33). The overflow stays a
listed miss at 285 tracks; the global router's capacity adjustments were
not changed, since the detailed router's results give no reason to.

Stage slack
-----------

The stage-slack check now judges only stage groups whose fan-in cones hold
adder or table logic (see the specification, Timing targets), and takes
the sine and cosine table columns as stage 2. Seven table-column registers
whose input is a constant have no timed path and are listed apart. On
R35, 47 of the 54 judged groups lie in the window and none below it:

==========================================  =====  ===============  ===========
Group (u_ifft)                              Stage  Class            Slack (ps)
==========================================  =====  ===============  ===========
u_butterfly4                                2      table            251.3
u_butterfly5                                2      arithmetic       261.2
u_butterfly7                                2      arithmetic       270.0
u_twiddle0.u_sincos.g_slice.u_cosine        2      arithmetic       410.3
u_twiddle0.u_sincos.g_slice.u_sine          2      arithmetic       395.4
u_twiddle1.u_sincos.g_slice.u_cosine        2      table            540.2
u_twiddle1.u_sincos.g_slice.u_sine          2      table            530.8
==========================================  =====  ===============  ===========

The judged groups of the rotator end with 28.6 to 207.1 ps, those of the
IFFT with 30.1 to 540.2 ps and those of the canceller with 32.0 to
240.5 ps. The whole report, every group by unit and stage with its class,
cone counts and slack, is ``stage_slack_R35.txt`` beside this record. The table columns of the twiddles
decode a few inputs in a few cells, and the index register ahead of them
has 490 to 758 ps as well, so only merging the two ranks in the RTL, with
the twiddle's data delay shortened by a cycle to match, could bring them
in. No such change was tried. The butterflies' rounding stages move by 20
to 40 ps between layouts and lay in the window in R26.

Stage slack and fanout, R36 to R41
----------------------------------

R35's stage-slack report was the reason for an RTL change (see the RTL
freeze in the README). Each run below took the RTL of its commit through
the whole flow, from synthesis to fill, and was judged by the project's
checks after routing on the slow corner's extraction
(``make flow-final-checks``): the stage-slack window over the judged
groups, and the register fanout target of at most 24 sinks counted through
buffers.

=====  ====================================================  ==================================  ==================
Run    Change                                                Stage slack after routing           Fanout
=====  ====================================================  ==================================  ==================
R35    (S8)                                                  7 of 54 over, 28.6 to 540.2 ps      24, pass
R36    twiddle table ranks moved behind their results        all 53 in, 23.4 to 218.8 ps         31, 3 over
R37    select and pass copies; leakage recovery, no wires    9 of 53 under, down to -130.2 ps    24, pass
R38    R37 with the recovery on extracted wires              1 of 53 over (273.4 ps)             24, pass
R39    sine and cosine select decode in the first cycle      all 53 in, 20.9 to 200.0 ps         70, 6 over
R40    R39 with the capture's select products kept           all 53 in, 23.1 to 187.8 ps         28, 3 over
R41    R40 with butterfly and capture select copies          all 58 in, 33.2 to 178.3 ps         24, pass
=====  ====================================================  ==================================  ==================

The twiddle tables. The sine and cosine columns of ``u_ifft.u_twiddle0``
and ``u_twiddle1`` (395 to 540 ps in R35) decode 256 and 64 angles, which
fill little of a cycle, and their index registers had 490 to 758 ps as
well. A threshold-voltage recovery could not help: the table cells were
already RVT, the slowest flavour the flow uses. ``guava_sincos`` now takes
``LATE_RANKS``: with 1 the fold and the table share the first cycle, with
2 the select joins them, and the ranks so freed carry the result, so the
latency stays three cycles and no other unit or the model changes. Pair 0
takes 1 and pair 1 takes 2; pairs 2 and 3 decode at most four angle bits,
are not judged, and keep the old arrangement. R36 brought every twiddle
group into the window.

Fanout. Each new synthesis folds the register selects into other gates in
its own way, and the RTL's copies left some registers at 21 to 24 sinks.
R36 took ``u_registers.selected[5]`` to 31 pins through gates that take it
on two inputs, R39 the capture's ``stage0_antenna_hot[1]`` to 70, R40 the
adjacent butterfly's selects to 28. Each was answered where it arose: one
select copy for each byte of the register read word and one pass flag for
each half of a subtrahend (R37), the capture's select products as a kept
wire (R40), and four copies of the adjacent butterfly's swaps and selects
and one peak select for each byte of the capture's operand (R41).

The leakage recovery. A new stage after the repair on the routes
(``flow/recover.tcl``) moves each logic cell one threshold-voltage flavour
up, SLVT to LVT or LVT to RVT, where every path through it keeps 150 ps of
setup slack at the slow corner, in rounds from a guard of 300 ps down to
none, and takes back a swap that leaves its cell below the floor. Flavours
share footprint and pins, so the routes stand. In R37 the stage read slack
on wires without parasitics, since the place-and-route tool hands an
extraction to its timer only when asked (the hook ``flow_extract`` in
``tools/hooks.tcl`` now asks): it kept 6,270 swaps and left nine judged
groups below zero, down to -130.2 ps. On extracted wires (R38) it kept
2,348 steps and took the SLVT cells from 6,051 to 5,090; in R41, 2,452
steps, 5,211 to 4,292, with the flow's worst setup slack of 33.1 ps
unchanged. The butterfly rounding stages that ended R35 at 251 to 270 ps
lie at or under 178 ps since R36.

The canceller's sincos. R38's one group over the window was the quadrant
and octant registers of the canceller's sincos (stage 1, 273.4 ps), behind
the top bits of the phase adder, whose lower bits go on through the fold
to the index registers at 34 to 110 ps; the recovery could slow none of
the cells that the two share. Moving the one-hot select decode ahead of
those registers (R39) took the group to 105.1 ps, and the fanout copies
above then closed both targets together in R41. In R41 five stage-1 groups
of the rotator's sincos count as judged, since R41's synthesis put four or
more adder cells into their cones, where R38's put one; they end at 45 to
178 ps. The whole report of R41, every group by unit and stage, is
``stage_slack_R41.txt`` beside this record, written by S11's run of the
check.

R41's global route leaves 441 tracks over the adjusted capacity, against
208 to 285 in R35 to R40; its clock tree stage placed 9,712 hold buffers
(4,599 in R39), most at the memories' input pins, which crowd the same
edges as before. The detailed router closes with no marker.

Hold buffers at the memories and the overflow, R42 and R43
-----------------------------------------------------------

R41's overflow (441 tracks) lies at the pin edges of the residual banks,
among some 12,000 hold buffers. On R41's final layout at FF, with its
hand-off extraction, the 1,015 timed memory inputs keep 20 to 180 ps of
hold slack, most of them 30 to 80 ps, against the flow's hold margin of
10 ps: the path into ``u_residual3.u_ram/wd_in[5]`` carries three hold
buffers and ends at +64.4 ps, where it needed one. Before routing the
estimates put the memories' clock later than the extraction does: at FF,
182.9 ps at ``u_residual3`` after routing, 220.0 ps on a global route of
R41's database (a probe session), so the repairs before routing padded every memory input for about
37 ps of skew that the routed tree does not have. Two trials, both from
R41's RTL and settings, were judged and not taken:

=====  ===============================================  ========  ============  ==============
Run    Change                                           Overflow  Hold buffers  Setup (flow)
=====  ===============================================  ========  ============  ==============
R41    (S11)                                            441       12,120        +33.1 ps
R42    no hold repair at the tree, only at global       340       10,590        +26.9 ps at
       route                                                      (at GR)       global route
R43    hold into the memories' inputs left to the       225       11,448        +10.9 ps
       repair on extracted routes (a hold false path
       to them in the tree and global-route stages)
=====  ===============================================  ========  ============  ==============

R43 halved the overflow and routed with no marker; the repair on the
extracted routes then placed the memories' hold buffers and closed hold at
+5.3 ps, its stage-slack groups stayed in the window (11.0 to 178.7 ps)
and no register passed 24 sinks, but the flow's setup slack fell from
+33.1 to +10.9 ps and its SLVT share rose from 4.0% to 6.0%. Neither run
reached zero, and R42's first global route, before the global-route
repair and with 188 hold buffers in all, already overflowed by 237 tracks
on 230 edges: the logic's own wires at the banks' pin edges, not the hold
buffers, set that floor, so hold repair alone cannot bring the overflow to
zero, and a change of the floorplan at those edges is needed beyond those
of R28 to R31. R43 had no sign-off run in this session and was not taken.

Overflow at its causes, R44 to R82
----------------------------------

R41 left 441 tracks of overflow, nearly all horizontal, over
``u_residual3`` and along its east edge. Only M6 runs horizontally over a
memory: the memories block M1 to M4, and M8 carries the supply. A reading
of R41's route guides found 676 nets crossing the middle of
``u_residual3`` on M6, and the nets on its overflowing edges were those of
the other three banks: their read data to the bank select and the
canceller's stored-word registers, their write data from the bank select
through its hold buffers, and the bank select's inputs from the ingest,
all of which the placer had put in the bay east of ``u_residual3``. No net
of ``u_residual3`` itself was among them. Each run below took R41's
netlist (commit d001c99, unchanged) from the floorplan to global route with
four threads, and each change was chosen from the reading of the run
before. Overflow is given after the first global route and after the
repair on the global routes; the hold buffers are those after that repair.

=====  ========================================================  =====  =====  =======  ============
Run    Change                                                    First  Final  WNS ps   Hold buffers
=====  ========================================================  =====  =====  =======  ============
R41    (S11)                                                     --     441    +29.7    9,712
R44    ``u_bank_select`` held in a region, the top 28 µm of       689    682    +21.5    11,003
       the band under the banks
R45    R44 and the canceller's stored-word registers in it       213    191    +26.3    9,284
R46    R45 and the subtraction's registers in it                  264    262    +11.9    9,693
R47    R45 with a region of 40 µm                                 281    255    +24.6    9,505
R48    R45 and ``u_residual3`` facing west, into the channel      132    111    +19.8    9,881
       that it shares with ``u_residual2``
R49    R48 without the strip east of ``u_residual3``, density    227    220    +20.4    9,202
       0.58
R50    R48 without the strip                                      287    274    +20.6    10,411
R51    R48 with one region a pair of banks for each bank's        394    375    +25.5    9,864
       registers, the bank select free
R52    R48 with the region ending at ``u_residual3``              223    155    +19.3    10,694
R53    R51 and the drivers of each bank's inputs in its region   591    783    +31.3    10,701
R54    R53 with one region                                        388    330    +19.6    10,353
R55    R48 and R43's memory-hold trial                            130    123    +17.9    8,209
R56    R48 with the region taken out after global placement      231    212    +25.4    8,747
R57    R56 and R43's memory-hold trial                            153    141    +12.8    8,306
R58    R55 and density 0.58                                      161    135    +12.8    8,363
R59    R55 and density 0.55                                      151    239    +12.1    10,615
R60    R55 and the placer's routability aim at 0.8 of capacity    146    298    +15.7    10,562
R61    R55 and the router's adjustments also in global            114    207    +14.1    8,976
       placement
R62    R55 with the memories' hold false path ahead of every      100    96     +28.7    7,955
       repair in the tree and global-route stages
R63    R61 and R62                                                110    109    +20.7    7,589
R64    R62 with the region taken out after global placement      134    126    +19.1    8,057
R65    R62 and M2 kept back 0.20 in place of 0.25                 84     78     +18.8    7,979
R66    R62 and M2 and M3 kept back 0.20                           81     72     +31.2    7,953
R67    R62 and rail stacks of four cuts a row                     11     11     +19.8    7,390
R68    R62 and rail stacks of six cuts                            38     26     +19.7    8,838
R69    R62 and rail stacks of two cuts                            22     17     +22.3    7,831
R70    R62 and rail stacks of three cuts                          7      3      +19.6    7,862
R71    R70 with the region ending at ``u_residual3``              51     40     +18.6    7,809
R72    R70 with the global route not driven by timing            9      8      +20.6    8,940
R73    R70 and a second reroute of the nets around the overflow   7      3      +19.6    7,862
R74    R70 from commit 3eefe37, to GDS                            7      3      +19.6    7,862
R75    R74 with the region exclusive in global placement         10     9      +23.2    8,233
R76    R75 with the region taken out after global placement      32     26     +25.5    8,055
R77    R74 and the band's top held in global placement to the    11     5      +19.6    8,425
       region's cells' share of it (19%)
R78    R74 with the pin channels' blockages taken out after      27     18     +31.9    7,639
       global placement
R79    R78 with the channels held to 10% in global placement     15     6      +19.8    8,357
R80    R74 with the channels' blockages taken out at the tree    3      3      +25.9    7,752
       stage, from commit c660ca4, to GDS
=====  ========================================================  =====  =====  =======  ============

The region. Holding the bank select alone under the banks (R44) split it
from the stored-word registers, which stayed in the bay, and doubled the
crossings; holding both (R45) took the overflow to 191 tracks, and the
nets across the middle of ``u_residual3`` from 676 to 446. In R45, 87 of
the nets left on its overflowing edges were ``u_residual3``'s own read
data, running back west over it to the cells now under the banks, so
``u_residual3`` faces west from R48 on, like the other pairs. Holding
more of the canceller (R46, R51, R53, R54) or a smaller or taller region
(R47, R52, R71) did worse. The strip east of ``u_residual3`` stays: it
keeps the bay's west edge sparse (R49, R50). The region stays in the
database after global placement (R56, R64): the legalizer then keeps other
cells out of it, which leaves the band's top free for the routes out of
the channels.

The hold buffers. In R48 the hold chains of the banks' write data still
started at the bank select under the banks and ran to cells that the
legalizer had put in the bay, 70 µm away, since the channels were full.
R43's trial set a hold false path to the memories' inputs before the
hold repair of the tree and global-route stages; R55 and R57 took it in
and were no better. The logs showed why: the place-and-route tool's setup
repair inserts hold buffers too, and it ran before the false path was set,
so R43 had left most of the memories' hold buffers in place. R62 sets the
false path ahead of every repair in both stages, and the memories' hold is
repaired on the extracted routes; the false path is set in the flow's
stages only, not in the constraints, and sign-off times these paths. Of
R62's 7,955 hold buffers, some 6,400 drive the scan inputs of registers,
spread over the die.

The walls. R62's 96 tracks lay on 91 gcell edges across the die, 87 of
them one track over, 67 of the tracks on M2, and 88 of the 91 edges at
the columns of the rails' stacks under the M9 straps, every 3.75 µm. With eight cuts a
row a stack's pads close M3 and M5 over 0.58 µm at every rail, so that the
cells beneath reach M3 only on M2 out of that column, and its pads on M4
and M6 take horizontal tracks. Keeping less back on M2 and M3 (R65, R66)
changed little, which shows that the router's reserve was not the limit;
fewer cuts in the rails' stacks was (R67 to R70). Three cuts a row left 3
tracks on three vertical edges at the south-east corner of
``u_residual3``, where cells of the strip meet the bank select below. The
stacks into the memories and between M8 and M9 keep eight cuts, since
they carry the memories' current (see the static drop above).

The last three tracks. Each of the three edges is one track over, on a
vertical edge beside the macro's corner, where the memory's own stacks
close M5 and M7 over 0.56 µm and a rail stack column lies 1.9 µm east of
its edge. Three tries at them left 3 tracks or more: the region ending at
the macro's edge (R71, 40), a global route not driven by timing (R72, 8)
and a second rip-up of the nets around the overflow after the repair
(R73, 3). The router ends its rounds against overflow after the sixth,
while the overflow still falls (470, 160, 48, 23, 13, 7 tracks in R70),
whatever limit the flow gives it, so that more rounds could not be asked
for. R74 is R70's settings as committed, taken to GDS: the detailed router
went from 6,406 markers in its first pass to none in its fifth (R41: 6,916,
also none in the fifth), and the repair on the extracted routes placed the
memories' hold buffers (2,889) and ended at +53.5 ps setup and +5.1 ps
hold. The overflow stays a listed miss at 3 tracks.

Piles at the region's edges. R74's placement has dense piles of cells just
below the region (some 180 cells in each 5 by 4 µm box, against 20 to 40
elsewhere in the band) and at the strip's corner beside
``u_residual3``. Global placement puts other cells into the region and
into the pin channels, and the legalizer moves them out. The channels'
partial blockages (50%) stay from the floorplan on, and the legalizer takes
them for full ones: no cell at all stands in a pin channel after
legalization, in R74 as in R41, so that the memories' hold buffers, which
the channels were reserved for, go to those piles (665 of them just below
the region in R74, 110 of their nets ending on memory pins some 30 µm
above). Holding the region's box in global placement to its own cells'
share (R77) or making it exclusive there (R75, R76) left the piles and more
overflow. Taking the channels' blockages out after global placement (R78)
let the channels fill, removed the pile and gave the best setup at global
route, +31.9 ps, but 18 tracks of overflow at the channels' mouths, and 6
with the channels held to 10% in global placement (R79). R74 keeps the
blockages through placement, for the least overflow.

The clock at the memories. In R74 (S12) the clock reached
``u_residual0``'s clock pin at 388.5 ps at SS, 52 ps after every register,
since no clock buffer could stand in its pin channel, and the hand-off
views missed four output hold budgets at FF, by up to 30.5 ps on
``scan_out[6]``, whose budget counts from the latest clock arrival in the
block. R80 takes the channels' blockages out at the start of the tree
stage, once the logic is placed, so that the trees and the repairs reach
the channels, as the reservation meant: the latest arrival fell to
336.4 ps, the views passed (least margin 6.5 ps at SS and 2.7 ps at FF),
the overflow stayed at the same 3 tracks, and the flow ended at +28.6 ps
setup and +7.8 ps hold. The logic that the legalizer moves out of the
channels and the region still piles up below the region; that is a known
weakness.

The drop. The M8 straps reach M9 through the rails' stacks, since the
floorplan takes the mesh's own vias out over them (R19), so the stacks'
cuts also carry the mesh's current. With three cuts the project's drop
check read 2.99% on VDD and 2.50% on VSS at ``u_ifft.u_delay64`` (S12 and
S13), against 2.15% and 2.35% with eight (S11), within the 3% by 0.01
points. Four cuts (R82) read 2.94% and left 6 tracks of overflow; keeping
the mesh's vias and taking out the stacks' V8 cuts instead (R81) read
5.18%, left 8 and 397 router markers. R80 keeps three cuts, and the thin
margin is listed.

Piles from the legalizer, R83 to R93
------------------------------------

R80's last 3 tracks lay where horizontal and vertical wires crossed the
south-east corner of ``u_residual3``, and the nets on them ran from a pile
of cells at the strip's corner down into the bank region. A count of the
cells in a 4 by 4 µm box at that corner found 7 after global placement and
153 after the first legalization, in R80's own databases. The cells came
from two places. Global placement had put 2,331 cells into the pin
channels, which the 50% blockages allow, and 333 cells that are no members
into the bank region; the legalizer takes the channels' blockages for full
ones and keeps every other cell out of a region, so it moved all of them to
the nearest free rows. Those of the channel between ``u_residual2`` and
``u_residual3`` went to the strip's corner, since the region fills the
band below them, and the others to piles below the IFFT memories (up to
106% of a 4 µm box) and below the region. Each run below took R80's
netlist from the floorplan to global route with four threads.

=====  ==============================================  =====  =====  =======  ============
Run    Change                                          First  Final  WNS ps   Hold buffers
=====  ==============================================  =====  =====  =======  ============
R80    (S13)                                           3      3      +25.9    7,752
R83    R80, each legalization first adds the cells     8      6      +20.3    7,791
       standing in the region to its group
R84    R83 and the channels closed to global           17     14     +20.7    8,518
       placement
R85    R80 and the channels closed to global           22     19     +19.4    8,125
       placement
R86    R85 and a strip at 30% along the west edge of   10     7      +20.6    9,607
       ``u_roots``
R87    R84 and the strip along ``u_roots``, from       2      1      +33.5    8,423
       commit 716df01, to GDS
=====  ==============================================  =====  =====  =======  ============

Closing the channels took the first global route's overflow, before the
router's rounds against it, from 7,357 tracks (R80) to 2,484 (R85) and
3,220 (R87), and the share of gcell edges short of physical tracks from
1,077 to 121 and 206. The router's rounds then end after the sixth, as
before, and left more overflow in R84 to R86 than in R80: along the west
edge of ``u_roots``, where an M9 strap crosses the edge and the memory's
own supply stacks under it take M6, the only horizontal layer over a
memory, at each supply pin, and the cells of the bay stood at the edge.
The strip along that edge (R86, R87) took it away. R87 leaves 1 track, on
M6 where a rail stack column crosses a spot of 74 to 77% density just east
of the band's end, which the canceller fills in global placement (218 of
the 229 cells of that 8 by 8 µm box). Taken to GDS, R87 closed the detailed
routes from 5,604 markers in the first pass to none in the sixth, and ended
the flow at +36.6 ps setup and +9.9 ps hold (R80: +28.6 and +7.8). The
project's drop check read 2.99% on VDD and 2.50% on VSS, as in R80. The
pile at the strip's corner fell to 82 cells in R83 and the densest 4 µm
box of the die from 106% to 96% in R87.

R88 added arrays of three rows of seven V8 cuts on each side of every
rail stack where an M8 strap or a memory's line crosses an M9 strap of its
net, 11,243 in all, on R87 (the routes came out the same). The drop check
read 2.84% on VDD but 2.63% on VSS, up from 2.50%, and 2.65% with one row
of cuts, so the change was not taken. R89 gave
R87's rails' stacks four cuts a row, as R82 did on R80: the first route
left 11 tracks and the last 7, back along the west edge of ``u_roots``, so
R87 keeps three.

R90 and R91 gave the rails' stacks eight V8 cuts in place of three, which
touches only M8 and M9, since the M8 straps and the memories' lines reach
M9 through those cuts (S11 had eight and read 2.15%). Done in the
floorplan (R90), it still changed the layout: the tree stage's repair took
another turn, the global route left 4 tracks, and the flow ended at +21.2 ps
setup against +36.6.
Done at the finish stage (R91), the routes stayed R87's. Both read 3.02%
on VDD at ``u_ifft.u_delay64`` and 1.88% in the logic, against 2.99% and
1.52%, and 2.34% on VSS against 2.50%, and neither change was taken.
Added cuts let the current take other ways, so they can raise the drop at
one spot while they lower it elsewhere. Sign-off's drop check, run on
scratch copies of the limits (see below), moved the same way: R88 read
3.09% on VDD and 3.05% on VSS, R91 3.29% and 2.52%, against R87's 3.24%
and 2.75%.

R87's last track. The nets on its edge include the read data of
``u_roots`` and ``u_profile`` (``_0016_``, ``_0055_``, ``_0592_``,
``_0659_``, ``_0662_``), which run west along the band's top to the
register port's read select in ``u_bank_select``. The region holds every
cell of the bank select, also the 64 that read only those two memories,
and their results go back east to the register block. Three tries at it
left more: rail stacks of four cuts (R89, 7 tracks, above), those 64 cells
left out of the region (R92: 8,240 tracks at the first route and 33 at the
last, in the logic below the band and along ``u_roots``), and a full
global route after the repair in place of the incremental one (R93: 5).
R87 stays as committed, and the 1 track is listed.

The drop in sign-off's terms, R94
---------------------------------

The project's own drop check read 2.99% on VDD for R87 (S14), inside the
3% by 0.01 points. Sign-off's drop check was then run on R87's database,
on a scratch copy of the limits with 0.001 mW a memory (as for R26 to R35
above), with its own output folder, outside the project. It read 3.24% on
VDD at ``u_ifft.u_delay64`` and 2.75% on VSS at ``u_ifft.u_delay256``, so
R87 misses the specification's 3% on VDD by sign-off's solver, which reads
8 to 11% more than the project's check on R35, R87 and R94. The
extra V8 cuts of R88 and R91 did not help there either (above).

R94 is R87 with the rails' stacks at eight cuts a row from M2 to M9 again,
as up to R69: the stacks carry the M8 mesh's current and the memories'
lines' current to M9, since the mesh's own vias are taken out over them.

=====  ====================================  ===============  ===============  ========
Run    Rails' stacks                         VDD, sign-off    VSS, sign-off    Overflow
                                             (scratch), own   (scratch), own
=====  ====================================  ===============  ===============  ========
R87    three cuts                            3.24%, 2.99%     2.75%, 2.50%     1
R94    eight cuts                            2.38%, 2.15%     2.52%, 2.34%     85
=====  ====================================  ===============  ===============  ========

The global route of R94 overflowed by 22,418 tracks at first and by 85
after the router's rounds, none short of physical tracks, against 3,220
and 1 in R87: the stacks' pads close M3 and M5 over their width at every
rail and take M4 and M6 tracks, as R62 showed, and 66 of the 85 tracks,
82 of them horizontal, lie on gcell edges at the stacks' columns. The detailed router went
from 5,958 markers in its first pass to none in its sixth, and the flow
ended at +26.4 ps setup and +10.2 ps hold. The drop is a target of the
specification and the overflow a rule of the flow, so R94 takes the
eight cuts and lists the overflow; S15 judges it.

Sign-off's drop with the locked memory powers, R94
--------------------------------------------------

The locked limits now add 0.02 mW to each memory's own power at the
workload, and sign-off's power and drop checks run with them (own output
folder, ``--only power,ir``). On R94 they read 56.78 mW, 2.39% on VDD at
``u_ifft.u_delay256`` and 2.53% on VSS at ``u_ifft.u_delay64``, the
figures of the scratch runs above to within 0.01 point. Every memory is
counted at or above the power that the specification assumes for its type
(the residual banks at 3.015 mW). The project's own drop check is retired
with this, and its records above stay as history.

Other DRC draws, R95 to R99
---------------------------

The DRC deck runs on 98 of the die's 486 windows, drawn by its seed. Two
further draws on R94 (``--only drc``, seeds 2 and 3, each with its own
output folder) each found a rule that the first draw had not:

==========  =========================================================  ===============================
Draw        Markers beyond a stock block's                             Where
==========  =========================================================  ===============================
seed 2      16 of M5.W.3 (M5 width an even multiple of its minimum)     (189.03 to 189.36, 126.9 to 132.3)
seed 3      1 of M8.S.5 (80 nm beside an M8 edge of 80 to 120 nm)       (18.78 to 18.84, 149.06 to 149.13)
==========  =========================================================  ===============================

Both lie in the supply grid. The first is the M5 pad of the stacks into
the pins of ``u_ifft.u_delay512``: their V4 arrays have five cuts, which
makes a pad of 336 nm, 14 times the minimum width, and the grid builder's
fill over it is as wide. It holds for all 55 stacks of that column. The
second is a memory line of ``u_residual0``: where a line steps from the
macro into the channel, its two parts overlap by 0.1 µm, which leaves an
edge of 100 nm, and that edge stood 70 nm from the other net's pin stack,
which the 0.05 µm clearance of the lines allowed.

The floorplan now widens every M5 pad of an even multiple to the next odd
one (24 nm more), and keeps the lines 0.08 µm from the other net near
their steps' joints and from pads with a side of 80 to 120 nm. The runs on
the way there:

=====  ======================================================  ==========  ========  =====  ========
Run    Change                                                  Setup, fill DR left   Ovfl   VDD drop
=====  ======================================================  ==========  ========  =====  ========
R95    M5 pads widened; lines 0.08 µm from the other net         +18.4       24        137    --
R96    R95, a shape beside the macro cuts only a step there      +18.4       1 short   137    --
R97    R96, own pads taken in only where a line steps            +18.4       1 short   137    --
R98    R97 with a step cut wherever the other net is near it     +18.4       0         137    3.78%
R99    R98 with 0.05 µm again, 0.08 µm near joints and pads      +18.4       0         137    2.08%
=====  ======================================================  ==========  ========  =====  ========

R95 left 24 notches of 25 nm on M8, where a line of ``u_residual2`` began
0.08 µm past a pad beside the macro and 25 nm from the line of the
abutting ``u_residual1``: a shape beside the macro had pushed the line's
start although the line had no step on that side. R96 and R97 each left
one short between a VDD strap under the macro row and a VSS line's step:
the strap runs the die's width, so its centre lay east of the macro and it
was taken for a shape of the other side. R98 judges each step against
every shape near its rail and routed clean, but the 0.08 µm clearance cut
the steps short of the straps in the channels, where the other net's rail
stacks stand 0.07 µm from a line, and sign-off's drop rose to 3.78% on VDD
at ``u_ifft.u_delay128``. R99 keeps 0.08 µm only where the rule needs it:
73 lines for each large memory (74 before) and 2.08% on VDD and 2.44% on
VSS at ``u_ifft.u_delay64`` by sign-off. Each of R95 to R99 reached the
same placement and routes of the signals: setup +18.4 ps and hold +7.4 ps
after fill in each, by the flow's timing (R94: +26.4 and +10.2 ps, from
its other grid), and +22.8 ps setup at the global route of R99. The overflow is 137 tracks
on 132 gcell edges, none short of physical tracks (R94: 85), almost all of
them horizontal.

Not checked here
----------------

S6, the full sign-off run on R27, was voided: while it ran, a make command
run against its build folder with the settings of a later commit rebuilt
the layout from the floorplan on, so its later checks read another layout.
Its checks up to then (size, structure, placement, crossings, LVS, grid,
equivalence, bench, electrical, parasitics, slack, corners, coverage)
passed, and design failed on a thirteenth bench run, which the limits bar
(time_domain has since moved to CI's bench step).
