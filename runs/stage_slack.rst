Stage-slack selection
=====================

The specification sets the stage-slack window over every register stage of
``u_rotator``, ``u_ifft`` and ``u_canceller`` that holds multiplier, adder
or table logic. Up to release 1.2 the check took only the registers named
``stage<N>_`` and the table ``value`` registers, so stages of such logic
under other names were never judged, and E1's report ("58 judged groups,
18.5 to 176.5 ps") did not show the target. The check now takes every
register of the three units and classifies it by the operators of its
fan-in cone, read from the elaborated word-level netlist of synthesis
(``scripts/register_cones.py``, commit 8ec2e29). R100 to R102 are new
layout runs from the sources with ECO 1 folded in, and R102 is the layout
of release 1.3.

The corrected check on E1
-------------------------

Run on E1 (rebuilt at fc2af22, DEF ``f2e19c06...``, with its slow SPEF),
the corrected check judges 92 groups where the old one judged 58, and finds
seven outside the window (``runs/stage_slack_E1_all.txt``)::

   stage slack: 92 of 371 register groups judged
   stage slack: u_rotator    judged groups from 35.8 to 217.7 ps
   stage slack: u_ifft       judged groups from 28.0 to 749.5 ps
   stage slack: u_canceller  judged groups from 18.3 to 249.8 ps
     FAIL  7 of 92 judged register groups lie outside 0 to 250 ps

A first version of the rule, before any layout run, also judged
``u_canceller.roots_address``, where it lay over the window at 334.9 ps. It is a counter that loads a slot base
from a table of four constants. A counter steps its own value whatever it
loads, so the rule takes it as an index register, as it takes the other
counters. These groups are judged now and were skipped
before:

===========  ===================================================  ======  ==========  ============
Unit         Register group                                       Class   Slack (ps)  E1
===========  ===================================================  ======  ==========  ============
u_canceller  ``u_product.constant_sum_0`` to ``_2``               adder   104.2       in window
u_canceller  ``u_product.constant_difference_0`` to ``_2``        adder   98.2        in window
u_canceller  ``u_peak.step``                                      adder   249.8       in window
u_canceller  ``u_peak.u_sincos.cosine``, ``sine``                 adder   148.7       in window
u_ifft       ``u_twiddle0.g_angle.angle_steps``                   adder   211.0       in window
u_ifft       ``u_twiddle1.g_angle.angle_steps``                   adder   291.8       over
u_ifft       ``u_twiddle2.g_angle.angle_steps``                   adder   370.2       over
u_ifft       ``u_twiddle3.g_angle.angle_steps``                   adder   295.0       over
u_ifft       ``u_twiddle2.u_sincos`` cosine and sine values       table   649.0       over
u_ifft       ``u_twiddle3.u_sincos`` cosine and sine values       table   732.5       over
u_ifft       ``u_twiddle0``, ``2``, ``3`` ``u_sincos.cosine``      adder   172.3       in window
u_ifft       ``u_twiddle0``, ``2``, ``3`` ``u_sincos.sine``        adder   154.7       in window
u_ifft       ``u_butterfly4`` to ``8`` ``g_flops.delay_line``     adder   150.6       in window
u_ifft       ``u_butterfly0`` to ``3`` ``write_sample``           adder   151.1       in window
u_rotator    ``u_sincos.cosine``, ``sine``                        adder   214.9       in window
===========  ===================================================  ======  ==========  ============

A row that covers several groups gives the least slack among them, except
the rows marked over, which give each group's own. The table values count
one line for each of the two columns, at 649.0 and 651.5 ps for pair 2 and
732.5 and 749.5 ps for pair 3. The angles of pairs 1 to 3 have eight bits
or fewer, so their angle and table ranks held a few gates each.

Layout runs
-----------

R100 (the twiddle change of commit a54643b without its pair-0 part, on
sources with ECO 1 folded in) brought every twiddle group into the window:
the angle registers of pair 1 at 150 to 163 ps, the pre-add stage of pairs
2 and 3, which now holds their angle and table, at 146 to 152 ps. Three
other groups, in the window on E1, came out over:

===========================================  ==========  ==========  ==========
Group                                        E1 (ps)     R100 (ps)   Cause
===========================================  ==========  ==========  ==========
``u_canceller ... u_peak.step``              249.8       309.3       short add
``u_ifft u_twiddle0.u_sincos.cosine``        212.9       256.3       select and negation
``u_rotator u_sincos stage1`` (selects)      175.2       288.9       SLVT cells
===========================================  ==========  ==========  ==========

R101 held the step negated (commit fb22358; every canceller group at
187.9 ps or less) and registered pair 0's twiddle sums in place of the
table's output rank. The sums ended at 55.7 and 76.3 ps, but the cosine,
registered alone, at 269.0 ps, and the selects at 255.5 ps. The bank
select drove 25 sinks there, one over the specification's 24.

R102 forms pair 0's cosine from its two sums ahead of its copies, loads the
bank's lane copies from a register of their own (commit 816d3fb), and
lowers the leakage recovery's floor from 150 to 100 ps (commit c5b0fe4).
The path to the worst select in R101 ran through two SLVT cells that it
shares with the fold registers at 150 to 160 ps, which the floor of
150 ps kept. In R102 every judged group lies in the window
(``runs/stage_slack_R102.txt``)::

   stage slack: 82 of 359 register groups judged
   stage slack: u_rotator    judged groups from 40.4 to 212.9 ps
   stage slack: u_ifft       judged groups from 24.5 to 195.0 ps
   stage slack: u_canceller  judged groups from 28.4 to 151.1 ps
   stage slack: pass

=====================  ===========  ===========  ===========  ===========
Figure                 E1           R100         R101         R102
=====================  ===========  ===========  ===========  ===========
Judged groups          92           82           83           82
Outside the window     7            3            2            0
Largest fanout         24           24           25           24
SLVT share             --           6.8%         2.8%         5.0%
Setup after recovery   --           +35.3 ps     +16.5 ps     +24.4 ps
Overflow (tracks)      137          107          96           145
Router markers         0            0            0            0
Cells                  107 k        106.8 k      104.5 k      105.5 k
=====================  ===========  ===========  ===========  ===========

E1's setup and SLVT figures are in the ECO record. Every run kept the
outline, the floorplan scripts and the constraints of release 1.2, and
every run's IFFT, canceller, sine and cosine unit tests and bench passed.
R100's full stage-slack report was not kept, since R101 wrote over its
build folder before the report was copied. Its figures above are the
lines that the check printed.

The check's new failure, a register of the units missing from the cone
list, was seen once on R102 with a copy of its cone list from which one
line was taken out::

   stage slack: not in the cone list: u_ifft.u_twiddle1.g_angle_registers.g_angle[0].angle_steps[3]$_SDFF_PP0_/D
     FAIL  1 registers of the units missing from the cone list
   stage slack: FAIL (1)

Its window failure is shown by ``make flow-stage-slack-test`` on every
layout, which narrows the window to 0 to 100 ps.

Not closed
----------

The global route of R102 overflows by 145 tracks on 140 gcell edges,
against R99's 137, and the detailed router closes it with no marker. It
stays in the pending list. The groups nearest the window's upper end move
by 40 to 110 ps from one layout run to the next (the selects: 175, 289, 256
and 213 ps), mostly through the cells that synthesis and the repair choose
on the angle paths, so a later run can bring one back over.

The rule leaves index registers unjudged: in R102, 123 groups of counters,
pointers and copies of next indices, 115 of them above 250 ps, since they
hold an increment and little else. They are listed in the report with
their slack. The rule reads a fold of an angle (512 minus the angle) as an
index step too, so the fold registers of pairs 2 and 3 counted as index
registers on E1, at 644 to 719 ps; in R102 those ranks no longer exist.
