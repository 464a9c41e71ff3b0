Runs
====

Each run takes the RTL of the named commit through the flow with four or
eight threads. Up to R13, WNS and TNS are setup figures at SS in the
functional mode, from the place-and-route tool's timing on estimated wires,
and hold is the worst at FF. From R14 on they are taken on the global routes
after their repair, in the layout mode (scan enable free), and R21 and R22
also have sign-off's figures in their notes. Overflow is in tracks over the
adjusted capacity at global route, and DRC is the detailed router's count
of markers. Area is the standard-cell area of the placed or routed design.

=====  ========  ===================  ==========  ========  ========  ====  ========  =====  ==========  ==========================================
Run    Commit    Stage reached        WNS (ps)    TNS (ps)  Hold      Ovfl  DRC       Cells  Area (µm²)  Note
=====  ========  ===================  ==========  ========  ========  ====  ========  =====  ==========  ==========================================
R5     (none)    placement            -588        -17,170   not run   --    not run   321 k  43,871      full tables kept in every copy, see first_synthesis
R7     (none)    placement            +25.5       0         not run   --    not run   84 k   13,214      single-column tables
R9     8c2c8ee   floorplan (failed)   --          --        --        --    --        --     --          VSS of a two-port macro between straps
R10    4dcd8cb   placement            +29.2       0         not run   --    not run   94 k   15,726      7.5 µm mesh pitch; 2 registers over 24 sinks
R11    0b5fc32   placement            +25.2       0         not run   --    not run   94 k   15,771      2 registers over 24 sinks
R12    678f1f7   placement            +23.1       0         not run   --    not run   94 k   15,760      no register over 24 sinks
R13    4c76ce7   global route         -169.0      -3,652    -17.4     6053  not run   106 k  --          clock tree +16.0 / +0.9 ps; see clock_tree
CI-1   78e80ef   placement            +23.1       0         not run   --    not run   94 k   15,750      clean clone, same figures as R12
R14    678f1f7   global route         +17.5       0         +7.8      7614  not run   113 k  --          scan enable free, repair on global routes
R15    678f1f7   global route (fail)  --          --        --        --    --        --     --          20 µm residual channels, GRT-0116
R16    678f1f7   global route         +18.7       0         -3.1      5913  not run   112 k  --          band under the residual banks
R17    678f1f7   global route         +23.6       0         +9.4      2425  not run   112 k  --          u_residual3 faces the bay
R18    678f1f7   global route         +19.7       0         +9.9      1251  not run   114 k  --          strip along u_residual3, M2/M3 at 0.25
R19    678f1f7   detailed route       +18.2       0         +10.0     976   142,856   113 k  --          narrow M8 straps; V8 double cuts
R20    678f1f7   fill (failed)        +19.7       0         +9.9      1251  0         114 k  --          no RVT fill cell offered
R21    678f1f7   GDS                  +19.7       0         +9.9      1251  0         114 k  17,134      sign-off func +116.5 ps setup, +9.8 ps hold
R22    678f1f7   GDS                  +18.7       0         +10.0     1092  0         112 k  --          shift-mode bounds, port buffers; no M8 straps
R23    678f1f7   GDS                  +18.7       0         +10.0     1092  0         112 k  16,899      trial: R22 with recovery on routes
R24    678f1f7   GDS                  +18.7       0         +10.0     1092  0         112 k  16,899      M8 straps back; sign-off S4
R25    678f1f7   GDS                  +18.7       0         +10.0     1092  0         112 k  16,899      outline frozen; R24 byte for byte
R26    678f1f7   GDS                  +25.4       0         +10.0     231   0         105 k  16,800      stacks of 8 cuts; sign-off S5
R27    da4c157   GDS                  +18.4       0         +9.1      332   0         105 k  16,772      M8 lines over the memories; S6 voided
R28    (none)    GDS (failed)         +16.4       0         --        307   290       112 k  --          12 µm channels; markers at macro pins
R29    (none)    global route         +22.3       0         +10.0     285   not run   112 k  --          band of 40 µm at 30% under the banks
R30    (none)    global route         +20.5       0         +10.0     286   not run   --     --          R29 and an 18 µm strip
R31    (none)    global route         +19.6       0         +10.0     365   not run   110 k  --          R29 and density 0.58
R32    (none)    global route         --          --        --        296   not run   --     --          R29 and hold delay cells freed
R33    ccaa70c   GDS                  +22.3       0         +10.0     285   0         112 k  16,995      R29 and lines by strap centre; S7
R34    (none)    GDS                  +22.3       0         +10.0     285   0         112 k  16,995      M8 straps cleared from macro channels
R35    2d8cc25   GDS                  +22.3       0         +10.0     285   0         112 k  16,995      lines end past the halo; S8
R36    35588d5   fill                 +22.2       0         +10.0     247   0         110 k  16,464      twiddle ranks moved; 3 registers over 24
R37    2efc239   fill                 +27.6       0         +10.0     253   0         110 k  16,624      recovery on unextracted wires; -130 ps
R38    4460c63   GDS                  +27.6       0         +10.0     253   0         110 k  16,624      R37, recovery on extraction; S10 stopped
R39    adeda05   fill                 +18.7       0         +10.0     208   0         111 k  16,674      select decode moved; 6 registers over 24
R40    79bb699   fill                 +19.0       0         +10.0     243   0         111 k  16,608      capture products kept; 3 registers over
R41    d001c99   GDS                  +29.7       0         +10.0     441   0         113 k  16,738      butterfly and capture copies; S11
R42    (none)    global route         +26.9       0         +10.0     340   not run   111 k  --          R41 without hold repair at the tree
R43    (none)    fill                 +16.4       0         +10.0     225   0         110 k  16,687      R41, memory hold on extracted routes
R44    (none)    global route         +21.5       0         +10.0     682   not run   111 k  --          bank select held under the banks
R45    (none)    global route         +26.3       0         +10.0     191   not run   110 k  --          and the stored-word registers
R46    (none)    global route         +11.9       0         +10.0     262   not run   111 k  --          R45 and the subtraction's registers
R47    (none)    global route         +24.6       0         +10.0     255   not run   110 k  --          R45, region of 40 µm
R48    (none)    global route         +19.8       0         +10.0     111   not run   110 k  --          R45, u_residual3 facing west
R49    (none)    global route         +20.4       0         +8.3      220   not run   109 k  --          R48, no strip, density 0.58
R50    (none)    global route         +20.6       0         +10.0     274   not run   110 k  --          R48 without the strip
R51    (none)    global route         +25.5       0         +10.0     375   not run   110 k  --          R48, a region for each pair of banks
R52    (none)    global route         +19.3       0         +10.0     155   not run   112 k  --          R48, region ending at u_residual3
R53    (none)    global route         +31.3       0         +10.0     783   not run   111 k  --          R51 and the banks' input drivers
R54    (none)    global route         +19.6       0         +10.0     330   not run   111 k  --          R53 with one region
R55    (none)    global route         +17.9       0         +10.0     123   not run   108 k  --          R48 and R43's memory-hold trial
R56    (none)    global route         +25.4       0         +9.7      212   not run   109 k  --          R48, region out after placement
R57    (none)    global route         +12.8       0         +10.0     141   not run   108 k  --          R56 and R43's memory-hold trial
R58    (none)    global route         +12.8       0         +10.0     135   not run   108 k  --          R55 and density 0.58
R59    (none)    global route         +12.1       0         +10.0     239   not run   111 k  --          R55 and density 0.55
R60    (none)    global route         +15.7       0         +10.0     298   not run   111 k  --          R55, routability aim 0.8
R61    (none)    global route         +14.1       0         +10.0     207   not run   109 k  --          R55, adjustments in placement
R62    (none)    global route         +28.7       0         +10.0     96    not run   108 k  --          R55, memory hold false path first
R63    (none)    global route         +20.7       0         +10.0     109   not run   108 k  --          R61 and R62
R64    (none)    global route         +19.1       0         +10.0     126   not run   108 k  --          R62, region out after placement
R65    (none)    global route         +18.8       0         +10.0     78    not run   108 k  --          R62, M2 kept back 0.20
R66    (none)    global route         +31.2       0         +10.0     72    not run   108 k  --          R62, M2 and M3 kept back 0.20
R67    (none)    global route         +19.8       0         +10.0     11    not run   107 k  --          R62, rail stacks of four cuts
R68    (none)    global route         +19.7       0         +10.0     26    not run   109 k  --          R62, rail stacks of six cuts
R69    (none)    global route         +22.3       0         +10.0     17    not run   108 k  --          R62, rail stacks of two cuts
R70    (none)    global route         +19.6       0         +10.0     3     not run   108 k  --          R62, rail stacks of three cuts
R71    (none)    global route         +18.6       0         +10.0     40    not run   108 k  --          R70, region ending at u_residual3
R72    (none)    global route         +20.6       0         +10.0     8     not run   109 k  --          R70, global route not timing-driven
R73    (none)    global route         +19.6       0         +10.0     3     not run   108 k  --          R70, second reroute round
R74    3eefe37   GDS                  +19.6       0         +10.0     3     0         108 k  16,657      region, u_residual3 west, 3-cut rail stacks; S12
R75    (none)    global route         +23.2       0         +10.0     9     not run   109 k  --          R74, region exclusive in placement
R76    (none)    global route         +25.5       0         +10.0     26    not run   108 k  --          R75, region out after placement
R77    (none)    global route         +19.6       0         +10.0     5     not run   109 k  --          R74, region density by its cells
R78    (none)    global route         +31.9       0         +10.0     18    not run   108 k  --          R74, channel blockages out after placement
R79    (none)    global route         +19.8       0         +10.0     6     not run   109 k  --          R78, channels at 10% in placement
R80    c660ca4   GDS                  +25.9       0         +10.0     3     0         108 k  16,568      R74, channels opened at the tree; S13
R81    (none)    fill                 +19.0       0         +10.0     8     397       108 k  --          R80, mesh vias kept over rail stacks; drop 5.18%
R82    (none)    fill                 +24.1       0         +10.0     6     0         107 k  --          R80, rail stacks of four cuts; drop 2.94%
R83    (none)    global route         +20.3       0         +10.0     6     not run   102 k  --          R80, region takes the cells standing in it
R84    (none)    global route         +20.7       0         +10.0     14    not run   103 k  --          R83, channels closed to global placement
R85    (none)    final                +19.4       0         +10.0     19    0         102 k  --          R80, channels closed to global placement
R86    (none)    global route         +20.6       0         +10.0     7     not run   104 k  --          R85, strip along u_roots
R87    716df01   GDS                  +33.5       0         +10.0     1     0         106 k  16,619      R84 and the strip along u_roots; S14
R88    (none)    GDS                  +33.5       0         +10.0     1     0         106 k  16,619      R87, V8 arrays beside the rail stacks; not taken
R89    (none)    global route         +19.6       0         +10.0     7     not run   107 k  --          R87, rail stacks of four cuts
R90    (none)    final                +19.9       0         +10.0     4     0         106 k  --          R87, eight V8 cuts in the rail stacks; drop 3.02%
R91    (none)    final                +33.5       0         +10.0     1     0         106 k  --          R90 with the cuts widened at the finish stage; drop 3.02%
R92    (none)    global route         +19.5       0         +10.0     33    not run   107 k  --          R87, root and profile read selects left free
R93    (none)    global route         +32.2       0         +5.6      5     not run   107 k  --          R87 and a full global route after the repair
R94    6d57a47   GDS                  +20.4       0         +10.0     85    0         105 k  16,522      R87, rail stacks of eight cuts; S15
R95    (none)    GDS                  --          --        --        137   24        --     --          M5 pads widened, lines 0.08 µm clear
R96    (none)    GDS                  --          --        --        137   1         --     --          R95, a line cut only where it steps
R97    (none)    GDS                  --          --        --        137   1         --     --          R96, own pads taken in at steps only
R98    (none)    GDS                  --          --        --        137   0         --     --          steps cut near the other net; drop 3.78%
R99    6018721   GDS                  +22.8       0         +10.0     137   0         107 k  16,786      0.08 µm near joints and pads; S16
E1     fc2af22   ECO, GDS             +18.4       0         +7.4      --    0         107 k  16,792      ECO 1 on R99, extracted; see eco
R100   (none)    GDS                  --          --        --        107   0         107 k  16,623      ECO 1 folded in, twiddles of pairs 1 to 3
R101   (none)    GDS                  +19.3       0         +10.0     96    0         105 k  16,427      R100, step negated, pair 0 sums registered
R102   c5b0fe4   GDS                  +20.9       0         +10.0     145   0         105 k  16,538      R101, c from sums, lane select, floor 100 ps; S20
=====  ========  ===================  ==========  ========  ========  ====  ========  =====  ==========  ==========================================

R5 and R7 ran on RTL that was not yet committed, R28 to R32 and R34 on settings
that were tried on top of commits da4c157 and ccaa70c and not committed, and R42 to R73
on settings tried on top of d001c99, R41's code, from the floorplan on with R41's
netlist, as were R75 to R79 on top of 3eefe37, R81 and R82 on top of c660ca4, R83 to R86 on top of
c660ca4 and R88 to R93 on top of 716df01; their changes are listed in the closure
record, and those of R48, R62 and R70 were committed for R74, and R80 is c660ca4; R87 is commit 716df01, whose changes R83 to R86 tried one by one, and R94 is commit 6d57a47. R100 and R101
ran on RTL and settings tried on top of 8ec2e29, which commits a54643b to
c5b0fe4 took for R102; the stage-slack record lists their changes. The records below explain
the runs that decided something.

* `First full synthesis <first_synthesis.rst>`_ (R5)
* `Trial placement <trial_placement.rst>`_ (R7 to R12)
* `Clock tree and global route <clock_tree.rst>`_ (R13)
* `Routing <routing.rst>`_ (R14 to R26)
* `Closure <closure.rst>`_ (R27 to R94: static drop, overflow, stage slack, fanout, leakage recovery, piles)
* `Sign-off <signoff.rst>`_ (S1 to S11, on R21, R22, R24, R26, R27, R33, R35, R38 and R41)
* `ECO 1 <eco.rst>`_ (E1, the ECO stage on R99; its figures are the stage's own timer on extracted wires)
* `Stage-slack selection <stage_slack.rst>`_ (the corrected check on E1, R100 to R102)

CI-1 is ``make ci`` on a clean clone of commit 78e80ef, with the placement
of R12 rebuilt from scratch: the same worst slack (+23.14 ps), die
(269.622 x 170.640 µm) and utilization (56.59%), which shows that the flow
repeats exactly. Every step passed but the equivalence rule, whose script
did not recognise the placed netlist's port list. With that fixed, EQ-1
(``make equivalence`` on the R12 netlist) proved the placed netlist equal
to the RTL in 54 s. The same job on a copy of that netlist with one
inverter turned into a buffer ended without a proof (exit 2), so the check
fails on a faulty netlist.

CI-2 is ``make ci`` on a clean clone of commit 7ed6a3a. All fourteen steps
passed, the equivalence proof among them, and the stage-slack check failed
as the listed miss, in 18.5 minutes::

   ci: failed: none
   14 passed, 0 failed, 1 listed misses

CI-4 is ``make ci`` on a clean clone of commit 6e744fe. Its floorplan check
failed: it counted only 21,267 of the scan enables behind ``scan_en``,
because the repair had built part of the scan enable tree from clock
inverters (CKINVDC), which the check took for loads. CI-5 is ``make ci`` on
a clean clone of commit cfa43fc, with that fixed: sixteen steps passed, the
scan shift simulation and its check on a broken chain among them, and the
stage-slack check failed as the listed miss, in 23 minutes.

CI-6 is ``make ci`` on a clean clone of commit 4e3c923, the commit that
records S5: the same sixteen steps passed, with the stage-slack check as the
listed miss.

CI-7 is ``make ci`` on a clean clone of commit 4b69de2. It failed one
step, sign-off's function checks, whose design check counted thirteen
bench runs against the limits' twelve (``bench/runs: 13 runs (at most
12)``); ``time_domain`` then left sign-off's bench list for CI's bench
step.

CI-8 is ``make ci`` on a clean clone of commit 63cb3d0, the code of R35:
sixteen steps passed, the sign-off function checks with the new limits
and the thirteen bench runs among them, and the stage-slack check on the
placed design failed as the listed miss, in 17 minutes::

   ci: failed: none
   16 passed, 0 failed, 1 listed misses

CI-9 is ``make ci`` on a clean clone of commit aaa1996, the code of R41,
the first with the layout through fill and the checks after routing in CI
(25 minutes). Eighteen steps passed, the routed checks (fanout and the
stage-slack window among them) and the stage-slack check on a narrowed
window among them; one failed, the floorplan gate, on the starting
utilization of the frozen outline (55.34% against 56%, see the pending
list), which then became a step of its own, listed as open::

   ci: failed: flow
   18 passed, 1 failed, 0 listed misses

CI-10 is ``make ci`` on a clean clone of commit 43d0276, with the
floorplan gates as a step of their own: nineteen steps passed, and the
floorplan gate failed as the listed miss, in 25 minutes::

   ci: failed: none
   19 passed, 0 failed, 1 listed misses

CI-11 is ``make ci`` on a clean clone of commit fdbb9fa, after the records
of R42 and R43: the same nineteen steps passed and the floorplan gate
failed as the listed miss, in 24 minutes.

CI-12 is ``make ci`` on a clean clone of commit f8deb29, the code of R74
with its records, CI-13 on c660ca4, the code of R80, run beside S13, and
CI-14 on c5cc344, whose flow files differ from c660ca4 in comments only.
Each passed the same nineteen steps, the floorplan gate failing as the
listed miss, in 24, 24 and 22 minutes::

   ci: failed: none
   19 passed, 0 failed, 1 listed misses

CI-15 is ``make ci`` on a clean clone of commit 716df01, the code of R87,
run beside S14: the same nineteen steps passed and the floorplan gate
failed as the listed miss, in 21 minutes::

   ci: failed: none
   19 passed, 0 failed, 1 listed misses

CI-16 is ``make ci`` on a clean clone of commit 8896ba5, the records of
R90 to R93 on R87's code: the same nineteen steps passed and the floorplan
gate failed as the listed miss, in 22 minutes.

CI-17 is ``make ci`` on a clean clone of commit 6d57a47, the code of R94,
run beside S15: the same nineteen steps passed and the floorplan gate
failed as the listed miss, in 23 minutes.

CI-18 is ``make ci`` on a clean clone of commit b8123f1, the records of
S15 on R94's code: the same nineteen steps passed and the floorplan gate
failed as the listed miss, in 21 minutes.

CI-19 is ``make ci`` on a clean clone of commit a183bc9, the code of
release 1.1 (R99), run beside S16. Twenty steps passed, the floorplan gate
with its frozen outline and starting-utilization band among them, and
nothing was listed, in 24 minutes::

   ci: failed: none
   20 passed, 0 failed, 0 listed misses

CI-20 is ``make ci`` on a clean clone of commit 4bc2ec9, the records of
S16 and S17 on release 1.1's code: the same twenty steps passed, in 23
minutes.

CI-21 is ``make ci`` on a clean clone of commit 9cea52b, the code of ECO 1
with its patched tests. CI now judges the shipped RTL, the patched copy:
its lint, unit tests, bench, four-state check and cases, and sign-off's
function checks under the ECO's configuration, where coverage read 99.85%
of lines and 98.75% of branches and the mutants 28 of 30 and 18 of 20,
with release 1.1's four survivors and none in the ECO's logic. It also ran
release 1.1's own bench, the flow to R99 with its checks, the ECO stage on
that database, the proof of the ECO's netlist and the ECO report with its
failing test. Twenty-seven steps passed and nothing was listed, in 24
minutes::

   ci: failed: none
   27 passed, 0 failed, 0 listed misses

CI-22 is ``make ci`` on a clean clone of commit 15da9a7, the code of
release 1.2 with S18's and S19's records. The same twenty-seven steps
passed and nothing was listed, in 28 minutes while two DRC draws ran
beside it. A first attempt stopped in the leakage recovery when the disk
filled up, and was run again after old build folders were removed.

CI-23 is ``make ci`` on a clean clone of commit c5b0fe4, R102's code, with
the sources that hold ECO 1 and the corrected stage-slack check. CI now
judges the sources directly, with no patched copy and no ECO step: 21
steps passed and nothing was listed, in 29 minutes. Its layout equals the
main build's R102 byte for byte (DEF SHA-256 ``0b06cd47...``, database
``36cc910a...``)::

   ci: failed: none
   21 passed, 0 failed, 0 listed misses

CI-24 is ``make ci`` on a clean clone of commit 95e4941, release 1.3's
code with S20's and S21's records: the same 21 steps passed and nothing was
listed, in 27 minutes.
