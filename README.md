# Guava-PRACH

Guava-PRACH is an LTE PRACH detector for format 0 preambles (839 tones) with
neighbor-root interference cancellation. For each occasion of one
four-antenna sector-carrier, it correlates the roots of up to two neighbor
cells, rebuilds their strongest preambles in the frequency domain and
subtracts them, and then detects its own root pair on the residual. It is
built as the flat ASAP7 macro `guava_prach`, with ten SRAM macros, for a
core clock of 1.0625 GHz (941 ps) at SS, 0.63 V and 100 C.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run R94 (`make final`, then
`make pictures`, in S15's clone): the ten memories along the north edge,
the logic below them, with the band that holds the bank select and the
canceller's stored-word registers under the residual banks, tones in on
the west edge and detections out on the east edge. The global route's
overflow against its adjusted capacity is mapped in
[doc/images/congestion.png](doc/images/congestion.png).

**The design is not signed off.** S15, `make signoff` on a clean clone of
commit `6d57a47`, rebuilt the layout R94 from the RTL and ended SIGNOFF
OPEN: 25 checks passed, timing in both modes at SS, TT and FF, DRC and LVS
among them, and two are open, sign-off's power and static drop checks,
which stop on the specification's memory powers of 0 mW (tool rows in
`signoff/pending`, tried again with signoff 1.6d in S11 to S15). The
project's own drop check, which stands in for sign-off's, reads 2.15% on
VDD and 2.34% on VSS, and sign-off's drop check, run on a scratch copy of
the limits with 0.001 mW a memory, reads 2.38% and 2.52% on the same
layout. Two of the project's own rules are open as well: the global route
overflow, 85 tracks, which the supply stacks that the drop needs bring
back, and the starting utilization of the frozen outline (see Status). The
stage-slack window, the fanout target and the view check pass. The routed
layout, its GDS and the hand-off views are rebuilt from the committed files
by `make final gds handoff`; `make signoff` also runs the project's checks
and sign-off. The integration notes for the SoC are in
[doc/integration.rst](doc/integration.rst).

Release 1.0 is commit `63cb3d0` (layout R35, sign-off S8 and the release
run S9). The main line has moved on from it by the RTL changes and the
leakage recovery and the floorplan and placement changes below, and no
release run was made on R94 (see
[runs/signoff.rst](runs/signoff.rst)).

## RTL freeze

The RTL was frozen at commit `678f1f7`. At that commit, cells and macros
fill 56% of a core of 265.302 × 166.320 µm (616 rows of 4,913 sites), and
the die is 269.622 × 170.640 µm, 46,008 µm², at 1.58 to 1. The outline is
fixed in `flow/settings.tcl` and rebuilt R24's layout byte for byte (R25).
From the freeze on, CI runs coverage and mutants on every landing, and an
RTL change needs a reason from a report, a review or a failing test, named
in its commit. Five changes have had one since:

| Commit | Change | Reason |
|---|---|---|
| `35588d5` | The twiddle tables' register ranks moved behind their results | R35's stage-slack report: table columns at 395 to 540 ps |
| `d588ff2` | Register selects copied by byte, the canceller's pass flag by half word | R36's fanout report: three registers at 26 to 31 sinks |
| `79bb699` | The sine and cosine select decode in the first cycle; the capture's select products kept | R38's stage-slack report (273.4 ps) and R39's fanout report (70 sinks) |
| `d001c99` | The adjacent butterfly's swaps and selects copied by nibble, the capture's peak select by byte | R40's fanout report: three registers at 26 to 28 sinks |

(`adeda05`, the decode alone, was taken back by `bd7bc15` when R39 missed
the fanout target.) The latency of every unit stayed as it was, and the
model and the cases did not change. Together the changes took 1.9% of the
netlist's cell area out, so cells and macros now fill 55.34% of the frozen
core at the floorplan, which the floorplan gate lists as open.

## Targets and results

The figures come from S15, `make signoff` on a clean clone of commit
`6d57a47`, which rebuilt the layout R94 from the RTL and then ran every
sign-off check, and from the project's own checks in the same run.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS | 941 ps, slack >= 0 after routing | +30.5 ps at SS (+171.1 ps at TT, +227.9 ps at FF) in the functional mode, +4,737 ps at SS in shift | S15 |
| Hold | no violation at any corner | +9.3 ps at FF (+16.7 ps at TT, +29.0 ps at SS) | S15 |
| Clocks, slew at TT | built trees, clock-pin slew at most 60 ps | pass, 16 of 16; clock-pin slew 49.8 ps, skew 28.1 ps (sign-off's), port skew 10.9 ps | S15 |
| Clock latency and skew (own script) | recorded at every corner | `core_clk` 280.6 to 354.7 ps at SS, 206.4 to 262.0 ps at TT, 164.0 to 210.3 ps at FF; `cfg_clk` 151.6 to 177.0 ps at SS | S15 |
| Occasion throughput | at most 70,000 cycles | 65,620 cycles (`FIGURE occasion_cycles`) | S15 |
| Testbench, gate simulation | every run passes on RTL and both netlists | 12 of 12 runs pass on RTL; gate simulation 24 of 24 on the synthesized and final netlists; `time_domain` passes in CI's bench step | S15, CI-17 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.7% branches | S15 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | S15 |
| Equivalence, RTL | final netlist equal to synthesis and to the RTL | equiv 6 of 6 and rtl 7 of 7 pass (2,112 of 65,410 compare points rest on 20,000 random cycles, the rest proved, noted by the check) | S15 |
| Crossings, structure | every crossing listed, no unlisted latch or loop | crossings 7 of 7, structure 7 of 7 (4 lockup latches listed) | S15 |
| Register fanout | at most 24 sinks after routing | at most 24 | S15 |
| Stage slack window | 0 to 250 ps after routing, on stages with adder, multiplier or table logic | all 58 judged groups in the window: 44.5 to 210.1 ps in `u_rotator`, 26.5 to 162.2 ps in `u_ifft`, 49.1 to 161.1 ps in `u_canceller`; every group in [runs/stage_slack_R94.txt](runs/stage_slack_R94.txt) | S15 |
| SLVT share | at most 25% of cells | 5.4% | S15 |
| Utilization | 56% at the start | **55.34% at the floorplan (open)**, on the frozen outline; 58.34% after routing (58.73% with taps) | S15, CI-17 |
| Layers | signals on M1 to M7, power on M8 and M9 | routing 6 of 6 pass: no router marker, open or short, no signal above M7 | S15 |
| Global route overflow | none before detailed routing | **85 tracks on 80 gcell edges over the adjusted capacity (open)**, none short of tracks, most at the supply stacks that the static drop needs (R87, with fewer cuts: 1); detailed routing closes with no marker | R94 |
| Static IR drop | at most 3% a rail | own check 2.15% on VDD (`u_ifft.u_delay256`) and 2.34% on VSS (`u_ifft.u_delay64`), at most 1.62% in the logic; sign-off's check on a scratch copy of the limits 2.38% and 2.52%; **sign-off's check stops on the locked 0 mW memories (open, tool row)** | S15, R94 |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | DRC 3 of 3 and LVS 7 of 7 pass; 159,716 markers in rules that stock blocks break too; memories taken as LEF black boxes | S15 |
| Power at the workload | reported | 56.6 mW at TT, from the power check's instance table (the check itself stops, open, tool row): memories 38.56 mW of Liberty power, logic 18.0 mW, leakage 1.42 mW (0.13 mW of it in the logic) | S15 |
| Cells | about 91,000 planned (limits) | 89,886 synthesized (NPEAK = 2), 104,921 placed after routing | S15 |
| Die area | at most 46,009 µm² | 46,008 µm² | S15 |
| Scan | eight chains, shift simulation through every chain | 8 of 8 chains shift bit for bit on the final netlist; a cut chain fails alone | S15 |
| Hand-off views | six kinds, checked against the floorplan and the budgets | all six built; `make check-views` passes, least arc margin 36.2 ps at SS and 11.1 ps at FF (output hold of `m_axis_detection_tready`) | S15 |

## Status

Closed:

* The specification, the bit-exact model and the RTL of every unit, with
  unit tests and a thirteen-run top-level testbench that passes bit for
  bit against the model's cases. Twelve of the runs also pass on both
  netlists in sign-off, whose bench takes at most twelve runs; the
  thirteenth, `time_domain`, builds mirror preambles from the time-domain
  root sequence and runs in CI.
* The layout from RTL to GDS by one command (`make final gds`), with scan,
  clock trees for both clocks, routing on M2 to M7, a leakage recovery by
  threshold-voltage swaps on the routes, fill, the M8/M9 mesh with M8
  lines over the memories, and the hand-off views (`make handoff`) with
  their check (`make check-views`).
* Sign-off in both modes at SS, TT and FF on the routed layout: timing, clocks, electrical, constraints, equivalence with synthesis and the RTL, crossings, structure, placement, macros, grid, routing, DRC, LVS, coverage and mutants (S15).
* The static drop under 3% on both rails: 2.15% on VDD and 2.34% on VSS
  by the project's own check (S15), and 2.38% and 2.52% by sign-off's own
  drop check run on a scratch copy of the limits (R94, whose database S15
  rebuilt byte for byte). R87 read 3.24% on VDD there, over the 3%,
  where the project's check read 2.99%; the rails' stacks went back to
  eight cuts for it (see [runs/closure.rst](runs/closure.rst), The drop in
  sign-off's terms).
* The project's own checks after routing: the stage-slack window (58
  judged groups in it), register fanout, SLVT share, utilization after
  routing, clock latency and skew at three corners, the view check and the
  scan shift simulation through every chain (S15, and in CI since CI-9).
* The placement's piles and the global route overflow at their causes,
  from 441 tracks (R41) to 1 (R87): the bank select and the canceller's
  stored-word registers held under the residual banks, `u_residual3`
  turned to share a pin channel with `u_residual2`, the memories' input
  hold left to the repair on the extracted routes, and the pin channels
  closed to global placement, whose cells the legalizer had moved into
  piles, with the rails' supply stacks at three cuts a row (see
  [runs/closure.rst](runs/closure.rst), Overflow at its causes and Piles
  from the legalizer). The stacks are back at eight cuts for the drop,
  which leaves 85 tracks (below).

Open, each with its figure in `signoff/pending`:

* Sign-off's power and drop checks (tool rows): with the locked limits'
  memory powers of 0 mW, both stop before they judge, with "must be a
  macro of the layout, with a power above zero", also with signoff 1.6d
  (S11 to S15). The project's own drop check (`make flow-static-drop`)
  stands in for the drop: 2.15% on VDD and 2.34% on VSS in S15, on S15's
  instance powers. The power check writes its instance table first, and
  the power above is read from it. Run on scratch copies of the limits
  with 0.001 mW a memory, sign-off's drop check read 2.38% on VDD and
  2.52% on VSS on R94, S15's layout (R35: 2.38% and 2.54%).
* The four residual banks draw slightly less than the 3 mW that the
  specification assumes for a single-port memory: 2.995 to 2.996 mW in
  S15's table. The others are at or above their assumption (3.0 mW
  single-port, 5.85 mW two-port against 2 mW).
* Global route overflow: 85 tracks on 80 gcell edges over the adjusted
  capacity in R94, none short of physical tracks, against the flow's rule
  of none; 66 of them lie at the columns of the rails' supply stacks,
  which have eight cuts a row so that the drop meets the 3% in sign-off's
  solver. With three cuts the overflow went from 441 tracks (R41) to 1
  (R87), and three tries at that track left more: rail stacks of four
  cuts (R89: 7), the register port's read select of `u_roots` and
  `u_profile` left out of the bank region (R92: 33) and a full global
  route after the repair (R93: 5). The router ends its rounds against
  overflow after the sixth while the overflow still falls. Detailed
  routing closes with no marker.
* The starting utilization: the RTL changes for the stage-slack window and
  the fanout target took 1.9% of the netlist's cell area out, and on the
  frozen outline cells and macros fill 55.34% of the core at the
  floorplan, against 56% within half a point (the floorplan gate in CI).
* The memory clock pins stay sinks of the tree builder rather than leaves
  of the register tree, because hanging them on the register tree gave
  more hold buffers in three trials (run R13).
* Release: no release run was made on R94. The release run S9 on R35
  ended SIGNOFF FAIL on the power and drop checks alone, since the release
  bars take no pending row and both checks stop on the memory powers of
  0 mW.

Known weaknesses, found by reading and by the tests:

* Two mutants survive every test, `u_ifft.u_butterfly9.stage2_valid`
  stuck at 0 and `u_ifft.restart_unit` stuck at 0. Both change IFFT
  outputs only while `out_valid` is low, and a proof at the top's ports
  ended without an answer in 1,200 s (see doc/verification.rst). Two more
  survive the top-level bench but fail the unit tests of the IFFT and the
  power unit.
* The own root slot is released only at the end of an occasion, so a
  reload of slot 2 cannot overlap the occasion that uses it (the `reload`
  run measures 76,125 cycles for an occasion that waits for it).
* Only 16 residual tones per antenna and 8 profile bins are read back
  through the register port in each occasion.
* The memories have typical Liberty views only, so every timing and power
  figure that touches them is an estimate, and the memories have no layout,
  so DRC and LVS take them as their LEF pins.
* The project's own drop check reads 8 to 11% less than sign-off's drop
  check on scratch limits (R35, R87, R94), since it takes lower sheet
  resistances for the lower metals from the kit's extraction rules; on R87
  that was the difference between 2.99% and 3.24%. The drop is judged by
  sign-off's figure on scratch limits here, which the project cannot
  record as a sign-off.
* The shift paths of the scan chains were timed and repaired at the
  functional clock in the flow (mode `layout`), and the scan shift
  simulation runs without delays; only sign-off's shift mode times them at
  the shift clock.
* The flow's own timing after fill reads one extraction for both corners
  and is only a quick look; sign-off's timing decides. The leakage
  recovery keeps its 150 ps floor by the flow's extraction, not by
  sign-off's.
* The register fanout target has little room: many registers end at 21
  to 24 sinks, and each synthesis folds the selects into other gates in
  its own way, so that R36, R39 and R40 each broke the target on
  registers that their RTL change had not touched. An RTL change anywhere
  can move them over again.
* Which stage groups the stage-slack check judges follows the synthesis:
  stage-1 groups of the rotator's sincos count as arithmetic since R41's
  synthesis, not before, and their count moves with the layout's repairs
  (five in R80 and R94, four in R87; 154.5 to 210.1 ps in R94, in the
  window).
* More V8 cuts between the M8 mesh and the M9 straps alone read less
  drop on one rail and more on the other in both solvers (R88, R91), so
  the drop follows the stacks' cuts from M2 up, which cost routing tracks.
* The legalizer takes a partial placement blockage for a full one and
  keeps other cells out of a region. Global placement is now kept out of
  the pin channels and the region takes the cells that stand in it, so
  the piles of R80 are gone (the densest 4 µm box from 106% to 96%). A
  channel cannot be kept half free, though: it is closed to the logic
  until the tree stage and open to every later cell after it.
* Hold at FF has 9.3 ps to spare (S15), on the input `cfg_wdata[3]` into
  the register bridge.
* Which gcell edges overflow follows the placement closely: settings that
  change the database in ways that should not matter to routing moved the
  overflow between 3 and 8 tracks (R70, R81), each of R83 to R86, on the
  way to R87, left more than R80, and M8 and M9 cuts added in the
  floorplan moved R87's 1 track to 4 (R90).
* The DRC deck runs on 98 of the die's 486 windows, drawn by its seed, so
  a fault outside them would go unseen; the router's own check covers the
  whole die.

Figures come from these runs (see [runs/runs.rst](runs/runs.rst)). R94 is
the flow on the RTL of commit `d001c99` with the flow files of `6d57a47`;
S15 rebuilt it from a clean clone of `6d57a47` and judged it; CI-17 is
`make ci` on a clean clone of `6d57a47` (19 passed, 0 failed, the
floorplan gate as the listed miss). Later commits change only the
documents and the run records. The closure work is in [runs/closure.rst](runs/closure.rst),
the routing work in [runs/routing.rst](runs/routing.rst) and the sign-off
runs in [runs/signoff.rst](runs/signoff.rst).

The size. The first full synthesis at `NPEAK` = 2 gave 91,294 cells against
the plan's 58,000 (design review DR-10). `NPEAK` = 3 adds about 12,700
cells a peak in the canceller, and `NPEAK` = 1 would take an occasion to
about 85,000 cycles by the architecture's estimate, over its limit, so
`NPEAK` stays 2, the setting nearest the planned size, and the planned
size is corrected to about 91,000 cells. The cells of each unit are in
[doc/floorplan.rst](doc/floorplan.rst); the canceller (38,713 in R41 to R94) and
the IFFT (26,653) are most of them.

## Running it

`make ci` is the test command; `.ci/run` calls it. It runs the unit tests,
the thirteen testbench runs and the four-state run in the simulator, checks
that the committed test cases equal the model's output, runs sign-off's
lock, design, bench, coverage and mutant checks, takes the design through
synthesis and placement with its floorplan gates, runs sign-off's early
checks on the placed design, checks equivalence, shifts a pattern through
the scan chains of the placed netlist (and sees that check fail on a broken
chain), runs the project's own checks of the placement targets, then takes
the layout through routing, leakage recovery and fill and runs the
project's checks of the routed design, fanout and the stage-slack window
among them (and sees the stage-slack check fail on a narrowed window). A
step whose key stands in `signoff/pending` counts as a listed miss. It
ends with a line `N passed, N failed, N listed misses`, in about 25
minutes (CI-12 to CI-17: 21 to 24 minutes).

`make signoff` rebuilds the design from the committed files to GDS and the
hand-off views, runs the project's own checks of the routed design, the
view check and the scan shift simulation, then runs `signoff run
signoff/guava_prach.toml` with four jobs (`SIGNOFF_FLAGS` adds flags such
as `--record`), and last the project's own drop check on that run's
instance powers. It took 62 minutes in S15, about 10 of them to GDS, and
needs about 36 GB of memory.

| Command | What it does |
|---|---|
| `make units` | Unit tests of every unit against the model |
| `make bench`, `make bench-RUN` | The testbench runs in the simulator |
| `make xcheck` | Four-state run: no control output unknown after reset |
| `make cases` | Regenerate `tests/cases/` from the model |
| `make place` | Synthesis, floorplan, scan, placement, with a picture |
| `make flow-checks` | Utilization, density, SLVT share, fanout and slack checks |
| `make flow-early` | Sign-off's early checks on the placed design |
| `make final`, `make gds` | Clock tree, routing, repair and leakage recovery on the routes, fill, the final DEF and netlist, and the GDS |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS and FF, netlist and SDC in `build/flow/handoff/` |
| `make flow-final-checks` | Utilization, SLVT share, fanout, stage slack and clock latency and skew at SS, TT and FF, on the routed design |
| `make flow-stage-slack-test` | The stage-slack check on a narrowed window, which must fail |
| `make check-views` | The hand-off views against the floorplan document and the constraints |
| `make flow-static-drop` | Static drop on both rails, with the instance powers of the last sign-off run |
| `make scan-shift` | Scan shift simulation through all eight chains of the final netlist |
| `make pictures` | The layout picture and the congestion map in `doc/images/` |
| `make signoff` | All of the above and the full sign-off run |
| `make lint` | Lint of the whole RTL |

The project needs these tools on the path: `signoff` (sign-off, version
1.6d), the synthesis, place-and-route, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout's Python
module (in `$PYTHON_EXE`), Verilator, Yosys and Python 3. `build/` is the build folder; it may be a link to a folder
elsewhere.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The specification: data flow, units, number formats, schedules |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, resets and the outcome where requests meet |
| [doc/floorplan.rst](doc/floorplan.rst) | Floorplan, supply grid, feed points, cells by unit |
| [doc/verification.rst](doc/verification.rst) | Testbench runs and what each shows |
| [doc/integration.rst](doc/integration.rst) | Notes for SoC integration: outline, pins, supply, clocks, resets, scan, budgets, views |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and tests |
| [runs/](runs/runs.rst) | Table of runs and records of the runs that decided something |
