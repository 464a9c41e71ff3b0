# Guava-PRACH

Guava-PRACH is an LTE PRACH detector for format 0 preambles (839 tones) with
neighbor-root interference cancellation. For each occasion of one
four-antenna sector-carrier, it correlates the roots of up to two neighbor
cells, rebuilds their strongest preambles in the frequency domain and
subtracts them, and then detects its own root pair on the residual. It is
built as the flat ASAP7 macro `guava_prach`, with ten SRAM macros, for a
core clock of 1.0625 GHz (941 ps) at SS, 0.63 V and 100 C.

![Routed layout](doc/images/layout.png)

The picture shows the released layout R99 (`make final`, then
`make pictures`): the ten memories along the north edge, the logic below
them, with the band that holds the bank select and the canceller's
stored-word registers under the residual banks, tones in on the west edge
and detections out on the east edge. The global route's overflow against
its adjusted capacity is mapped in the
[congestion map](doc/images/congestion.png).

## Release 1.1

Release 1.1 is commit `a183bc9`. On a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--record` (run S16) rebuilt the layout R99 from the RTL, ran
the project's own checks and then every sign-off check, and ended
**SIGNOFF PASS**, with 28 checks passed and six that had nothing to
judge. `signoff run signoff/guava_prach.toml --release` on the same
checkout (run S17) ended **SIGNOFF PASS** under the release bars, with 29
checks passed, its figures within 2% of S16's record among them.
Sign-off's static drop is 2.08% on VDD and 2.44% on VSS against the
specification's 3%, with each memory counted at or above the power that
the specification assumes. The design is signed off at release 1.1.

The routed layout, its GDS and the hand-off views are rebuilt from the
committed files by `make final gds handoff`. What the SoC needs to place,
feed, clock and time the block is in the
[integration notes](doc/integration.rst).

One rule of the flow stays open: the global route leaves 137 tracks of
overflow before detailed routing, which closes them (see Status). It is
the project's own rule, not a check of sign-off. The two IFFT mutants that
survive sign-off's draw, and 11 survivors of two further draws that are
argued from the RTL to be invisible at the ports but not proved, are
listed under Known weaknesses; with them the seed 2 draw catches 83.3% of
its mutants, under the 85% bar.

Release 1.0 was commit `63cb3d0` (layout R35, runs S8 and S9). Its release
run failed only on sign-off's power and drop checks, which stopped on the
limits' memory powers of 0 mW. Since then the RTL changes below closed the
stage-slack window and the fanout target, the floorplan and placement
work took the global route overflow from 441 tracks to 1 (R87), the supply
stacks that the drop needs in sign-off's solver brought it back to 85 and
the grid's DRC fixes to 137, the limits took 0.02 mW a memory, and the
testbench took the time-domain occasions into sign-off's runs and three
occasions for survivors of further mutant draws.

## RTL freeze

The RTL was frozen at commit `678f1f7`. At that commit, cells and macros
fill 56.00% of a core of 265.302 × 166.320 µm (616 rows of 4,913 sites),
and the die is 269.622 × 170.640 µm, 46,008 µm², at 1.58 to 1. The outline
is fixed in `flow/settings.tcl` and rebuilt R24's layout byte for byte
(R25). From the freeze on, CI runs coverage and mutants on every landing,
and an RTL change needs a reason from a report, a review or a failing
test, named in its commit. Five changes have had one since:

| Commit | Change | Reason |
|---|---|---|
| `35588d5` | The twiddle tables' register ranks moved behind their results | R35's stage-slack report: table columns at 395 to 540 ps |
| `d588ff2` | Register selects copied by byte, the canceller's pass flag by half word | R36's fanout report: three registers at 26 to 31 sinks |
| `79bb699` | The sine and cosine select decode in the first cycle; the capture's select products kept | R38's stage-slack report (273.4 ps) and R39's fanout report (70 sinks) |
| `d001c99` | The adjacent butterfly's swaps and selects copied by nibble, the capture's peak select by byte | R40's fanout report: three registers at 26 to 28 sinks |

(`adeda05`, the decode alone, was taken back by `bd7bc15` when R39 missed
the fanout target.) The latency of every unit stayed as it was, and the
model did not change. Together the changes took 1.9% of the netlist's cell
area out, so cells and macros now fill 55.34% of the frozen core at the
floorplan. The floorplan gate holds the layout to the frozen outline
exactly and the netlist to a band of 55.0% to 56.5%, derived in the
floorplan document, and the outline is not resized.

## Targets and results

The figures come from S16, `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit `a183bc9`, which rebuilt the layout R99 from the
RTL and then ran every sign-off check, and from the project's own checks in
the same run.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS | 941 ps, slack >= 0 after routing | +28.3 ps at SS (+171.4 ps at TT, +228.6 ps at FF) in the functional mode, +4,842 ps at SS in shift | S16 |
| Hold | no violation at any corner | +6.8 ps at FF (+13.9 ps at TT, +24.4 ps at SS) | S16 |
| Clocks, slew at TT | built trees, clock-pin slew at most 60 ps | pass, 16 of 16; clock-pin slew 27.6 ps, skew 28.3 ps (sign-off's), port skew 9.2 ps | S16 |
| Clock latency and skew (own script) | recorded at every corner | `core_clk` 295.6 to 370.7 ps at SS, 219.1 to 276.8 ps at TT, 174.9 to 223.4 ps at FF; `cfg_clk` 146.7 to 173.0 ps at SS | S16 |
| Occasion throughput | at most 70,000 cycles | 65,620 cycles (`FIGURE occasion_cycles`) | S16 |
| Testbench, gate simulation | every run passes on RTL and both netlists | 12 of 12 runs pass on RTL, the time-domain occasions among them; gate simulation 24 of 24 on the synthesized and final netlists; all 13 runs pass in CI's bench step | S16, CI-19 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.7% branches | S16 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% (the release's draw); further draws: seed 2 83.3% and 90.0%, seed 3 90.0% and 95.0% | S16, draws |
| Equivalence, RTL | final netlist equal to synthesis and to the RTL | equiv 6 of 6 and rtl 7 of 7 pass (2,118 of 65,410 compare points rest on 20,000 random cycles, the rest proved, noted by the check) | S16 |
| Crossings, structure | every crossing listed, no unlisted latch or loop | crossings 7 of 7, structure 7 of 7 (4 lockup latches listed) | S16 |
| Register fanout | at most 24 sinks after routing | at most 24 | S16 |
| Stage slack window | 0 to 250 ps after routing, on stages with adder, multiplier or table logic | all 58 judged groups in the window: 36.0 to 176.5 ps in `u_rotator`, 28.3 to 161.3 ps in `u_ifft`, 18.5 to 174.0 ps in `u_canceller`; every group in [stage-slack report of R99](runs/stage_slack_R99.txt) | S16 |
| SLVT share | at most 25% of cells | 3.6% | S16 |
| Utilization | 56% at the start | 56.00% at the RTL freeze; 55.34% at the floorplan today, on the frozen outline, inside the gate's band of 55.0% to 56.5%; 58.94% after routing (59.33% with taps) | S16, CI-19 |
| Layers | signals on M1 to M7, power on M8 and M9 | routing 6 of 6 pass: no router marker, open or short, no signal above M7 | S16 |
| Global route overflow | none before detailed routing (the flow's rule) | **137 tracks on 132 gcell edges over the adjusted capacity (open)**, none short of tracks; detailed routing closes with no marker | R99 |
| Static IR drop | at most 3% a rail, from the block's feed points | 2.08% on VDD and 2.44% on VSS, both at `u_ifft.u_delay64`; at most 1.60% in the logic; every memory counted at or above its assumed power | S16 |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | DRC 3 of 3 and LVS 7 of 7 pass; 160,429 markers in rules that stock blocks break too; memories taken as LEF black boxes; two further draws pass | S16, draws |
| Power at the workload | reported | 57.0 mW at TT: memories 38.76 mW (0.02 mW each of it added by the limits), logic 18.3 mW, leakage 1.41 mW | S16 |
| Cells | about 91,000 planned (limits) | 89,886 synthesized (NPEAK = 2), 107,047 placed after routing | S16 |
| Die area | at most 46,009 µm² | 46,008 µm² | S16 |
| Scan | eight chains, shift simulation through every chain | 8 of 8 chains shift bit for bit on the final netlist; a cut chain fails alone | S16 |
| Hand-off views | six kinds, checked against the floorplan and the budgets | all six built; `make check-views` passes, least arc margin 32.4 ps at SS and 10.2 ps at FF (input hold of `cfg_wdata[12]`) | S16 |

## Status

Closed:

* The specification, the bit-exact model and the RTL of every unit, with
  unit tests and a thirteen-run top-level testbench that passes bit for
  bit against the model's cases. Sign-off's bench takes twelve runs, so the
  two time-domain occasions also run at the end of the `saturation` run,
  and sign-off simulates them on the RTL and both netlists.
* The layout from RTL to GDS by one command (`make final gds`), with scan,
  clock trees for both clocks, routing on M2 to M7, a leakage recovery by
  threshold-voltage swaps on the routes, fill, the M8/M9 mesh with M8
  lines over the memories, and the hand-off views (`make handoff`) with
  their check (`make check-views`).
* Sign-off of the released layout (S16): timing in both modes at SS, TT
  and FF, clocks, electrical, constraints, equivalence with synthesis and
  the RTL, crossings, structure, placement, macros, grid, routing, power,
  static drop, DRC, LVS, bench, gate simulation, coverage and mutants, 28
  checks in all, and the release run S17.
* The static drop under 3% on both rails by sign-off's own check, 2.08% on
  VDD and 2.44% on VSS, both at `u_ifft.u_delay64`, at most 1.60% in the
  logic. The feed points and the current that each carries at the
  workload, for sizing the SoC's grid, are in the integration notes.
* The project's own checks after routing: the stage-slack window (58
  judged groups in it), register fanout, SLVT share, utilization after
  routing, clock latency and skew at three corners, the view check, the
  scan shift simulation through every chain, and the floorplan gate on the
  frozen outline (S16, and in CI).
* Two further draws of the DRC deck found two rules broken in the supply
  grid that the first draw's windows had missed (M5 pads of an even
  multiple of the minimum width at `u_ifft.u_delay512`, and a memory line
  70 nm from a pin stack beside `u_residual0`). Both were fixed in the
  floorplan (R95 to R99), and the draws then passed (see
  [closure record](runs/closure.rst), Other DRC draws).

Open, with its figure in `signoff/pending`:

* Global route overflow: 137 tracks on 132 gcell edges over the adjusted
  capacity in R99, none short of physical tracks, almost all horizontal,
  against the flow's rule of none. The rails' supply stacks have eight cuts
  a row so that the drop meets the 3% in sign-off's solver, and their pads
  on M3 to M6 take the tracks. With three cuts the overflow went from 441
  tracks (R41) to 1 (R87), where sign-off read 3.24% of drop on VDD, over
  the 3%. Three tries at R87's last track left more (R89: 7, R92: 33,
  R93: 5). The router ends its rounds against overflow after the sixth
  while the overflow still falls. Detailed routing closes with no marker.

Known weaknesses, found by reading and by the tests:

* Two mutants of sign-off's draw survive every test,
  `u_ifft.u_butterfly9.stage2_valid` stuck at 0 and `u_ifft.restart_unit`
  stuck at 0. Both change IFFT
  outputs only while `out_valid` is low, and a proof at the top's ports
  ended without an answer in 1,200 s (see the
  [verification notes](doc/verification.rst), Mutation check). Two more
  survive the top-level bench but fail the unit tests of the IFFT and the
  power unit.
* Two further mutant draws (seeds 2 and 3) left 14 survivors. Three got a
  better test; the other 11 are argued from the RTL to be invisible at the
  ports, none proved. On release 1.1 the seed 2 draw therefore catches
  25 of 30 mutants (83.3%), under the 85% bar, and the seed 3 draw 27 of
  30 (90.0%); both catch 18 or more of 20 in control logic.
* The DRC deck runs on 98 of the die's 486 windows a draw. The release run
  and the two further draws took 215 different windows and found no
  marker beyond a stock block's; the rest were not judged by the deck. The
  router's own check covers the whole die.
* Hold at FF has 6.8 ps to spare in sign-off (S16), and the FF timing view
  10.2 ps, both on the input `cfg_wdata[12]` into the register bridge.
* The own root slot is released only at the end of an occasion, so a
  reload of slot 2 cannot overlap the occasion that uses it (the `reload`
  run measures 76,125 cycles for an occasion that waits for it).
* Only 16 residual tones per antenna and 8 profile bins are read back
  through the register port in each occasion.
* The memories have typical Liberty views only, so every timing and power
  figure that touches them is an estimate, and the memories have no layout,
  so DRC and LVS take them as their LEF pins.
* The feed-point currents in the integration notes are an estimate that
  gives each cell's current to its nearest point and spreads each memory's
  over its outline; the block's own grid also shares current between
  neighbouring points.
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
  synthesis, not before, and their count moves with the layout's repairs.
* The drop follows the cuts of the rails' stacks from M2 up, which cost
  routing tracks; more V8 cuts alone read less drop on one rail and more
  on the other (R88, R91).
* The legalizer takes a partial placement blockage for a full one and
  keeps other cells out of a region. Global placement is kept out of the
  pin channels and the region takes the cells that stand in it, but a
  channel cannot be kept half free: it is closed to the logic until the
  tree stage and open to every later cell after it.
* Which gcell edges overflow follows the placement and the grid closely:
  settings that should not matter to routing moved the overflow between
  3 and 8 tracks (R70, R81), M8 and M9 cuts added in the floorplan moved
  R87's 1 track to 4 (R90), and the grid's DRC fixes moved R94's 85 to
  137 (R95 to R99).

Figures come from these runs (see the [table of runs](runs/runs.rst)). R99 is
the flow on the RTL of commit `d001c99` with the flow files of `6018721`;
S16 rebuilt it byte for byte from a clean checkout of `a183bc9`, the
release commit, and judged it; S17 is the release run on the same
checkout; the further DRC and mutant draws ran on the same layout and
testbench (seeds 2 and 3); CI-19 is `make ci` on a clean clone of
`a183bc9` (20 passed, 0 failed, 0 listed misses), and CI-20 on `4bc2ec9`
the same. Later commits add the script that lists each draw's windows and
mutants, and change only the documents and the run records. The closure work is in the
[closure record](runs/closure.rst), the routing work in the
[routing record](runs/routing.rst) and the sign-off runs in the
[sign-off record](runs/signoff.rst); the windows and mutants of each draw
are listed in `runs/draws`.

The size. The first full synthesis at `NPEAK` = 2 gave 91,294 cells against
the plan's 58,000 (design review DR-10). `NPEAK` = 3 adds about 12,700
cells a peak in the canceller, and `NPEAK` = 1 would take an occasion to
about 85,000 cycles by the architecture's estimate, over its limit, so
`NPEAK` stays 2, the setting nearest the planned size, and the planned
size is corrected to about 91,000 cells. The cells of each unit are in
the [floorplan document](doc/floorplan.rst); the canceller (38,713 in R41
to R99) and the IFFT (26,653) are most of them.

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
minutes (CI-12 to CI-19: 21 to 24 minutes).

`make signoff` rebuilds the design from the committed files to GDS and the
hand-off views, runs the project's own checks of the routed design, the
view check and the scan shift simulation, then runs `signoff run
signoff/guava_prach.toml` with four jobs (`SIGNOFF_FLAGS` adds flags such
as `--record`), and last reports each memory's power, the worst drop at the
memories and in the logic, and the current at each feed point from that
run's output (`make supply-report`). It took 67 minutes in S16, about
10 of them to GDS, and needs about 36 GB of memory.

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
| `make supply-report` | Memory power, worst drop and feed-point currents from a sign-off run (`SIGNOFF_RUN`) |
| `make scan-shift` | Scan shift simulation through all eight chains of the final netlist |
| `make pictures` | The layout picture and the congestion map in `doc/images/` |
| `make signoff` | All of the above and the full sign-off run |
| `make lint` | Lint of the whole RTL |

The project needs these tools on the path: `signoff` (sign-off, version
1.6d), the synthesis, place-and-route, simulation and equivalence tools
listed in [tools/](tools/README.rst), OpenROAD, KLayout's Python
module (in `$PYTHON_EXE`), Verilator, Yosys and Python 3. `build/` is the build folder; it may be a link to a folder
elsewhere.

## Documents

| Document | Contents |
|---|---|
| [specification](doc/specification.rst) | The specification: data flow, units, number formats, schedules |
| [interface](doc/interface.rst) | Ports, registers, resets and the outcome where requests meet |
| [floorplan document](doc/floorplan.rst) | Floorplan, supply grid, feed points, cells by unit |
| [verification notes](doc/verification.rst) | Testbench runs and what each shows |
| [integration notes](doc/integration.rst) | Notes for SoC integration: outline, pins, supply, clocks, resets, scan, budgets, views |
| [design review](doc/design_review.rst) | Review findings, their fixes and tests |
| [runs/](runs/runs.rst) | Table of runs and records of the runs that decided something |
