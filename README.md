# Guava-PRACH

Guava-PRACH is an LTE PRACH detector for format 0 preambles (839 tones) with
neighbor-root interference cancellation. For each occasion of one
four-antenna sector-carrier, it correlates the roots of up to two neighbor
cells, rebuilds their strongest preambles in the frequency domain and
subtracts them, and then detects its own root pair on the residual. It is
built as the flat ASAP7 macro `guava_prach`, with ten SRAM macros, for a
core clock of 1.0625 GHz (941 ps) at SS, 0.63 V and 100 C. Since release
1.2 it also flags a neighbor root that left more strong peaks in the
residual than its cancel passes removed.

![Release 1.2 layout, the ECO's cells marked in red](doc/images/eco_layout.png)

The picture shows the layout of release 1.2 (`make eco-picture`): the cells
and memories of release 1.1's routed layout R99, the ten memories as
outlines along the north edge, and the 50 cells of ECO 1 marked in red,
most of them beside the sequencer and the register block and two beside
the detection port on the east edge ([around the
sequencer](doc/images/eco_zoom.png)). Tones come in on the west edge and
detections leave on the east edge. R99 itself is drawn in the
[routed layout](doc/images/layout.png), and its global route's overflow in
the [congestion map](doc/images/congestion.png).

## Release 1.2

Release 1.2 is commit `fc2af22`: release 1.1 with functional ECO 1. For each
neighbor slot a flag is set when the search of its root or mirror counts
more qualifying peaks than its ranked list keeps. The flags ride on
detection record bits 60:59, and register 0x0008 `NEIGHBOR_LEFT` holds
those of the last finished occasion and the running ones. The RTL, model,
testbench, unit-test and case changes are patches in `eco/`, which make
applies to a copy in the build folder, so the frozen files still build
R99. The ECO itself is a scripted stage on R99's routed database
(`flow/eco.tcl`): it placed 50 cells in the fill next to the pins they
join, stitched the four flag registers into scan chain 3 and rerouted 113
nets, and no cell of R99 moved.

On a clean checkout of that commit, `make signoff SIGNOFF_FLAGS=--record`
(run S18) rebuilt R99 byte for byte, ran the ECO stage, its views and the
project's checks on its database, proved its netlist equal to the patched
RTL, and ran every sign-off check under the ECO's configuration
`signoff/guava_prach_eco1.toml`, which ended **SIGNOFF PASS**, with 29 checks passed and five that had
nothing to judge.
`signoff run signoff/guava_prach_eco1.toml --release` on the same checkout
(run S19) ended **SIGNOFF PASS** under the release bars, with 30 checks
passed, its figures within 2% of S18's record among them. Release 1.2 is
signed off.

What release 1.2 changes for the SoC (the register, the record bits, scan
chain 3 and the views) is in the [integration notes](doc/integration.rst),
section Release 1.2; the ECO's run record is [runs/eco.rst](runs/eco.rst).

## Release 1.1

Release 1.1 is commit `a183bc9`, layout R99. `make signoff` on a clean
checkout of it (S16, today's `make signoff-base`) ended **SIGNOFF PASS**
with 28 checks passed and six that had nothing to judge, and its release
run S17 passed as well. Release 1.0 was commit `63cb3d0` (layout R35, runs
S8 and S9), whose release run failed only on the memory powers of the
limits of that time.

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

Release 1.2 leaves these files as they are. Its RTL change, four flag
registers in the sequencer, the record bits in the detection queue and the
decode of 0x0008 in the registers, is the patch `eco/01-rtl.patch`, which
make applies to a copy of the sources (`make eco-src`) for the ECO's
synthesis, tests and sign-off.

## Targets and results

The figures come from S19, `signoff run signoff/guava_prach_eco1.toml
--release` on the clean checkout of release 1.2's commit, and from the
project's own checks in S18, `make signoff SIGNOFF_FLAGS=--record` on the
same checkout. Both judge the ECO's layout E1, which is R99 with ECO 1.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS | 941 ps, slack >= 0 after routing | +28.3 ps at SS (+171.4 ps at TT, +228.2 ps at FF) in the functional mode, +4,842 ps at SS in shift | S19 |
| Hold | no violation at any corner | +6.7 ps at FF (+13.7 ps at TT, +24.3 ps at SS) | S19 |
| Clocks, slew at TT | built trees, clock-pin slew at most 60 ps | pass, 16 of 16; clock-pin slew 27.6 ps, skew 28.2 ps (sign-off's), port skew 9.2 ps | S19 |
| Clock latency and skew (own script) | recorded at every corner | `core_clk` 295.8 to 370.8 ps at SS, 219.2 to 276.8 ps at TT, 175.0 to 223.4 ps at FF; `cfg_clk` 146.7 to 173.0 ps at SS | S18 |
| Occasion throughput | at most 70,000 cycles | 65,620 cycles (`FIGURE occasion_cycles`) | S19 |
| Testbench, gate simulation | every run passes on RTL and both netlists | 12 of 12 patched runs pass on the patched RTL, with the new checks of the flags; gate simulation 24 of 24 on the patched RTL's netlist and E1's; all 13 runs pass in CI, and release 1.1's 13 runs in S18 | S19, S18, CI-21 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.8% branches of the patched RTL | S19 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% (the release's draw, none in the ECO's logic); further draws: seed 2 83.3% and 90.0%, seed 3 90.0% and 95.0% | S19, draws |
| Equivalence | final netlist equal to synthesis and to the RTL | E1's netlist proved equal to the patched RTL by the equivalence checker; equiv 6 of 6 and rtl 7 of 7 pass (2,111 of 65,422 compare points rest on 20,000 random cycles, the rest proved) | S18, S19 |
| Frozen base | every base cell other than fill kept, with its master and place, and every untouched net | frozen 12 of 12 against R99: 50 cells added, none moved, removed or resized; supply layers V7 to M9 unchanged | S19 |
| ECO size (own targets) | at most 60 cells added and 125 nets rerouted, derived in the integration notes | 50 cells, 113 nets | S18 |
| Crossings, structure | every crossing listed, no unlisted latch or loop | crossings 7 of 7, structure 7 of 7 (4 lockup latches listed) | S19 |
| Register fanout | at most 24 sinks after routing | at most 24 | S18 |
| Stage slack window | 0 to 250 ps after routing, on stages with adder, multiplier or table logic | all 58 judged groups in the window, 18.5 to 176.5 ps ([report of E1](runs/stage_slack_E1.txt)) | S18 |
| SLVT share | at most 25% of cells | 3.6% | S18 |
| Utilization | 56% at the start | 56.00% at the RTL freeze; 55.34% at release 1.1's floorplan; 58.96% after the ECO (59.34% with taps) | S18 |
| Layers | signals on M1 to M7, power on M8 and M9 | routing 6 of 6 pass: no router marker, open or short, no signal above M7 | S19 |
| Global route overflow | none before detailed routing (the flow's rule) | **137 tracks on 132 gcell edges in R99 (open)**; the ECO's incremental route adds no figure of its own; detailed routing closes with no marker | R99, E1 |
| Static IR drop | at most 3% a rail, from the block's feed points | 2.08% on VDD and 2.44% on VSS, both at `u_ifft.u_delay64`; at most 1.60% in the logic; every memory counted at or above its assumed power | S19, S18 |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | DRC 3 of 3 and LVS 7 of 7 pass; 160,440 markers in rules that stock blocks break too; memories taken as LEF black boxes; four further draws pass | S19, draws |
| Power at the workload | reported | 57.0 mW at TT: memories 38.76 mW (0.02 mW each of it added by the limits), leakage 1.41 mW | S19 |
| Cells | about 91,000 planned (limits) | 90,420 synthesized from the patched RTL, 107,097 placed in E1 | S19 |
| Die area | at most 46,009 µm² | 46,008 µm² | S19 |
| Scan | eight chains, shift simulation through every chain | 8 of 8 chains shift bit for bit on E1's netlist, chain 3 with 2,671 flops; a cut chain fails alone | S18 |
| Hand-off views | six kinds, checked against the floorplan and the budgets | all six built from E1; `make check-views` passes, least arc margin 32.4 ps at SS and 10.2 ps at FF (input hold of `cfg_wdata[12]`) | S18 |

## Status

Closed:

* The specification, the bit-exact model and the RTL of every unit, with
  unit tests and a thirteen-run top-level testbench that passes bit for
  bit against the model's cases, for release 1.1 and, patched, for
  release 1.2.
* ECO 1 (release 1.2): the neighbor-left flags specified in the interface
  specification and the specification, the patches in `eco/`, the ECO
  stage on R99 (`make eco`), its proof against the patched RTL, and its
  sign-off (S18, S19) with a frozen table against R99. The design-review
  findings DR-14 and DR-15 are shown by the `backpressure` run and by the
  frozen check.
* The layout of release 1.1 from RTL to GDS by one command (`make final
  gds`), still byte for byte R99 in S18, with scan, clock trees for both
  clocks, routing on M2 to M7, a leakage recovery by threshold-voltage
  swaps on the routes, fill, the M8/M9 mesh with M8 lines over the
  memories, and the hand-off views with their check.
* Sign-off of release 1.2 (S18, S19) and of release 1.1 (S16, S17).
* The static drop under 3% on both rails by sign-off's own check, 2.08% on
  VDD and 2.44% on VSS, both at `u_ifft.u_delay64`, at most 1.60% in the
  logic. The feed points and the current that each carries at the
  workload are in the integration notes.
* The project's own checks after routing on E1: the stage-slack window,
  register fanout, SLVT share, utilization, clock latency and skew at
  three corners, the view check, the scan shift simulation through every
  chain, and the ECO report (S18); on R99 and the placement in CI.

Open, with its figure in `signoff/pending`:

* Global route overflow: 137 tracks on 132 gcell edges over the adjusted
  capacity in R99, none short of physical tracks, almost all horizontal,
  against the flow's rule of none. The rails' supply stacks have eight cuts
  a row so that the drop meets the 3% in sign-off's solver, and their pads
  on M3 to M6 take the tracks. With three cuts the overflow went from 441
  tracks (R41) to 1 (R87), where sign-off read 3.24% of drop on VDD, over
  the 3%. Three tries at R87's last track left more (R89: 7, R92: 33,
  R93: 5). The ECO routes only its own nets and leaves this figure as it
  was. Detailed routing closes with no marker.

Known weaknesses, found by reading and by the tests:

* No mutant of sign-off's draws (the release's, seed 2 and seed 3) fell in
  the ECO's logic. That logic was mutated by hand instead: six changes
  against the patched top-level testbench and seventeen against the unit
  tests, each caught (see the verification notes, Release 1.2).
* The top-level testbench cannot place a register read in the cycle of
  `occasion_done` or of `occasion_start`. Those two rows of the interface
  specification are shown by the register unit test only.
* A disabled neighbor slot keeping its flag clear is checked, but no
  change of the RTL tried could make it fail, since a disabled slot is
  never searched.
* Two mutants of sign-off's draw survive every test,
  `u_ifft.u_butterfly9.stage2_valid` stuck at 0 and `u_ifft.restart_unit`
  stuck at 0. Both change IFFT outputs only while `out_valid` is low, and
  a proof at the top's ports ended without an answer in 1,200 s (see the
  [verification notes](doc/verification.rst), Mutation check). Two more
  survive the top-level bench but fail the unit tests of the IFFT and the
  power unit.
* Two further mutant draws (seeds 2 and 3), run again on the patched RTL,
  left the same 14 survivors as on release 1.1. Three got a better test in
  release 1.1; the other 11 are argued from the RTL to be invisible at the
  ports, none proved. The seed 2 draw therefore catches 25 of 30 mutants
  (83.3%), under the 85% bar, and the seed 3 draw 27 of 30 (90.0%); both
  catch 18 or more of 20 in control logic.
* The DRC deck runs on 98 of the die's 486 windows a draw. Five draws on
  E1 (the release's and seeds 2 to 5) found no marker beyond a stock
  block's, but they held only 41 of the ECO's 50 cells (the release's draw
  3); nine, among them two of the flag registers, lay in no judged window
  (see the sign-off record, Other draws on E1). The router's own check
  covers the whole die.
* Hold at FF has 6.7 ps to spare in sign-off (S19), and the FF timing view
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
  over its outline.
* The shift paths of the scan chains were timed and repaired at the
  functional clock in the flow, and the scan shift simulation runs without
  delays; only sign-off's shift mode times them at the shift clock.
* The flow's own timing after fill and in the ECO stage reads one
  extraction for both corners and is only a quick look; sign-off's timing
  decides.
* The register fanout target has little room: many registers end at 21
  to 24 sinks, and an RTL change anywhere can move them over again.
* Which gcell edges overflow follows the placement and the grid closely,
  and the drop follows the cuts of the rails' stacks, which cost routing
  tracks (see the [closure record](runs/closure.rst)).

Figures come from these runs (see the [table of runs](runs/runs.rst)). R99
is release 1.1's layout, the flow on the RTL of commit `d001c99` with the
flow files of `6018721`; E1 is ECO 1 on it. S18 rebuilt R99 byte for byte
from a clean checkout of `fc2af22`, release 1.2's commit, ran the ECO to E1
and judged it; S19 is the release run on the same checkout, where the
seed 2 to seed 5 DRC draws also ran; the seed 2 and seed 3 mutant draws
on the patched RTL ran in the main build at the same code. CI-21 is `make
ci` on a clean clone of `9cea52b`, the ECO's code and tests (27 passed, 0
failed, 0 listed misses), and CI-22 the same on `15da9a7`, which holds
release 1.2's code and S18's and S19's records; later commits change only
the run records and this README. The ECO's record is in
[runs/eco.rst](runs/eco.rst) and the sign-off runs in the
[sign-off record](runs/signoff.rst).

The size. The first full synthesis at `NPEAK` = 2 gave 91,294 cells against
the plan's 58,000 (design review DR-10). `NPEAK` = 3 adds about 12,700
cells a peak in the canceller, and `NPEAK` = 1 would take an occasion to
about 85,000 cycles by the architecture's estimate, over its limit, so
`NPEAK` stays 2, the setting nearest the planned size, and the planned
size is corrected to about 91,000 cells. The cells of each unit are in
the [floorplan document](doc/floorplan.rst); the canceller (38,713 in R41
to R99) and the IFFT (26,653) are most of them.

## Running it

`make ci` is the test command; `.ci/run` calls it. It applies the ECO's
patches to a copy of the sources (`make eco-src`) and runs on that
patched copy the lint, the unit tests, the thirteen testbench runs, the
four-state run and the check that the cases equal the patched model's
output, then sign-off's lock, design, bench, coverage and mutant checks
under the ECO's configuration. It also runs release 1.1's own thirteen
bench runs. It then takes release 1.1's design through synthesis and
placement with its floorplan gates, sign-off's early checks, the
equivalence of the placed netlist and the scan shift, and the project's
checks of the placement; takes the layout through routing, leakage
recovery and fill with the checks of the routed design; runs the ECO stage
on that routed database, proves the ECO's netlist against the patched RTL,
and runs the ECO report, also on targets that it must fail. A step whose
key stands in `signoff/pending` counts as a listed miss. It ends with a
line `N passed, N failed, N listed misses`, in about 25 minutes (CI-21:
24 minutes).

`make signoff` rebuilds release 1.1's layout R99 from the committed files,
runs the ECO stage on it with its GDS and views, the project's checks on
the ECO's database (utilization, SLVT share, fanout, stage slack, clock
latency and skew, the views, the scan shift and the ECO report), the proof
of the ECO's netlist and release 1.1's bench, then `signoff run
signoff/guava_prach_eco1.toml` with four jobs (`SIGNOFF_FLAGS` adds flags
such as `--record`), and last the supply report of that run. It took 68
minutes in S18 and needs about 36 GB of memory. `make signoff-base` is
release 1.1's sign-off as S16 ran it.

| Command | What it does |
|---|---|
| `make units`, `make bench`, `make xcheck`, `make cases` | Unit tests, testbench runs, four-state run and cases of release 1.1's sources |
| `make eco-src`, `make eco-run ECO_TARGET=T` | The patched copy of the sources in `build/eco/src`, and target T run in it (`bench`, `units`, `xcheck`, `lint`, `cases`) |
| `make place` | Synthesis, floorplan, scan, placement, with a picture |
| `make flow-checks`, `make flow-early` | The placement targets, and sign-off's early checks on the placed design |
| `make final`, `make gds`, `make handoff` | Release 1.1's routed layout R99, its GDS and views |
| `make eco`, `make eco-gds`, `make eco-handoff` | The ECO stage on R99, and the ECO's GDS and views in `build/eco/flow/` |
| `make eco-checks` | The project's checks on the ECO's database and views, the scan shift and the ECO report |
| `make equivalence`, `make equivalence-eco` | The placed netlist against release 1.1's RTL, and the ECO's netlist against the patched RTL |
| `make eco-report`, `make eco-report-test` | Cells, fill and rerouted nets of the ECO against its targets, and the same on targets it must fail |
| `make eco-supply-report` | Memory power, worst drop and feed-point currents from the ECO configuration's sign-off run |
| `make eco-picture`, `make pictures` | The ECO's pictures, and R99's layout picture and congestion map, in `doc/images/` |
| `make signoff`, `make signoff-base` | All of the above and the full sign-off of release 1.2, or of release 1.1 |

The project needs these tools on the path: `signoff` (sign-off, version
1.6d), the synthesis, place-and-route, simulation and equivalence tools
listed in [tools/](tools/README.rst), OpenROAD, KLayout's Python module (in
`$PYTHON_EXE`), Verilator, Yosys and Python 3. `build/` is the build
folder; it may be a link to a folder elsewhere.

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
