# Guava-PRACH

Guava-PRACH is an LTE PRACH detector for format 0 preambles (839 tones) with
neighbor-root interference cancellation. For each occasion of one
four-antenna sector-carrier, it correlates the roots of up to two neighbor
cells, rebuilds their strongest preambles in the frequency domain and
subtracts them, and then detects its own root pair on the residual. It also
flags a neighbor root that left more strong peaks in the residual than its
cancel passes removed. It is built as the flat ASAP7 macro `guava_prach`,
with ten SRAM macros, for a core clock of 1.0625 GHz (941 ps) at SS, 0.63 V
and 100 C.

![Release 1.3 layout R102](doc/images/layout.png)

The picture shows the routed layout R102 of release 1.3 (`make pictures`):
the ten memories along the north edge, the four residual banks on the
left, and shaded below them the region that holds the bank select logic. Tones come in on the west edge and
detections leave on the east edge. Its global route's overflow is drawn in
the [congestion map](doc/images/congestion.png).

## Release 1.3

Release 1.3 is commit `7513a98`, layout R102: a new layout run from
sources that hold functional ECO 1 of release 1.2 (the `NEIGHBOR_LEFT`
register and the flags in detection record bits 60:59), with the IFFT
twiddles, the canceller's phase step and the bank's lane selects changed
for the stage-slack and fanout targets. The stage-slack check now judges
every register of the rotator, the IFFT and the canceller by the operators
of its fan-in cone, where it used to take only the registers named
`stage<N>_`; its record is [runs/stage_slack.rst](runs/stage_slack.rst).

`make signoff SIGNOFF_FLAGS=--record` (run S20) found R102 up to date with
the committed files, ran the project's checks on it, all of which passed,
and sign-off under `signoff/guava_prach.toml`, which failed only its
crossings check: the configuration named release 1.2's scan chain ends,
and R102's stitch ends chain 3 on another flop. With that entry mended,
`signoff run signoff/guava_prach.toml --record` on the same build (run
S21) ended **SIGNOFF PASS**, with 28 checks passed and six that had nothing
to judge. Release 1.3 is signed off. CI-23, `make ci` on a clean clone of
`c5b0fe4`, rebuilt R102 byte for byte (DEF SHA-256 `0b06cd47...`).

What release 1.3 changes for the SoC (every view is new, and the scan
chains and pin places within their groups moved) is in the
[integration notes](doc/integration.rst), section Release 1.3.

## Earlier releases

Release 1.2 was commit `fc2af22`: release 1.1's routed layout R99 with ECO 1
as a scripted stage on the routed database (layout E1, runs S18 and S19,
SIGNOFF PASS). Its patches in `eco/`, the stage `flow/eco.tcl`, its make
include `eco/eco.mk`, its report and picture scripts and its configuration
`signoff/guava_prach_eco1.toml` stay in the tree as they ran at that
commit; release 1.3 no longer builds them, since the patches are part of
the sources. Release 1.1 was commit `a183bc9` (layout R99, S16 and S17,
SIGNOFF PASS), and release 1.0 commit `63cb3d0` (layout R35, S8 and S9),
whose release run failed only on the memory powers of the limits of that
time. E1's stage-slack report under the old check ("58 judged groups,
18.5 to 176.5 ps") did not show the target, since the check skipped adder
stages without a stage name; under the corrected check seven of E1's
groups lie outside the window.

## RTL freeze

The RTL was frozen at commit `678f1f7`. At that commit, cells and macros
fill 56.00% of a core of 265.302 × 166.320 µm (616 rows of 4,913 sites),
and the die is 269.622 × 170.640 µm, 46,008 µm², at 1.58 to 1. The outline
is fixed in `flow/settings.tcl`. From the freeze on, CI runs coverage and
mutants on every landing, and an RTL change needs a reason from a report, a
review or a failing test, named in its commit. These changes have had one
since:

| Commit | Change | Reason |
|---|---|---|
| `35588d5` | The twiddle tables' register ranks moved behind their results | R35's stage-slack report: table columns at 395 to 540 ps |
| `d588ff2` | Register selects copied by byte, the canceller's pass flag by half word | R36's fanout report: three registers at 26 to 31 sinks |
| `79bb699` | The sine and cosine select decode in the first cycle; the capture's select products kept | R38's stage-slack report (273.4 ps) and R39's fanout report (70 sinks) |
| `d001c99` | The adjacent butterfly's swaps and selects copied by nibble, the capture's peak select by byte | R40's fanout report: three registers at 26 to 28 sinks |
| `11c70f4` | ECO 1's RTL patch in the sources: four flag registers in the sequencer, record bits 60:59, register 0x0008 | Release 1.2's functional change, for a new layout run |
| `a54643b` | Twiddles of pairs 1 to 3 form angle and table in fuller ranks; pair 0 registers its sums | The corrected stage-slack check on E1: seven twiddle groups at 292 to 750 ps |
| `fb22358` | The canceller's phase step held negated | R100's stage-slack report: the step at 309 ps |
| `816d3fb` | The bank's lane select copies load from a register of their own | R101's fanout report: `bank_select[0]` at 25 sinks |

(`adeda05`, the decode alone, was taken back by `bd7bc15` when R39 missed
the fanout target.) The latency of every unit stayed as it was, and the
model changed only with ECO 1. Cells and macros fill 55.10% of the
frozen core at the floorplan of R102. The floorplan gate holds the layout
to the frozen outline exactly and the netlist to a band of 55.0% to 56.5%,
derived in the floorplan document, and the outline is not resized.

## Targets and results

The figures come from S21, `signoff run signoff/guava_prach.toml --record`
on layout R102 at commit `7513a98`, and from the project's own checks in
S20, `make signoff SIGNOFF_FLAGS=--record` on the same build, which rebuilt
R102 from the committed files. S20's sign-off failed only its crossings
check, on a chain end that the sign-off configuration did not yet name
(see Status).

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS | 941 ps, slack >= 0 after routing | +29.5 ps at SS (+162.9 ps at TT, +220.7 ps at FF) in the functional mode, +4,759 ps at SS in shift | S21 |
| Hold | no violation at any corner | +9.9 ps at FF (+16.2 ps at TT, +29.8 ps at SS) | S21 |
| Clocks, slew at TT | built trees, clock-pin slew at most 60 ps | pass, 16 of 16; clock-pin slew 27.4 ps, skew 24.9 ps (sign-off's), port skew 9.4 ps | S21 |
| Clock latency and skew (own script) | recorded at every corner | `core_clk` 294.5 to 365.6 ps at SS, 217.8 to 270.4 ps at TT, 174.0 to 217.1 ps at FF; `cfg_clk` 156.4 to 190.0 ps at SS | S20 |
| Occasion throughput | at most 70,000 cycles | 65,620 cycles (`FIGURE occasion_cycles`) | S21 |
| Testbench, gate simulation | every run passes on RTL and both netlists | 12 of 12 runs pass on the RTL, with the checks of the neighbor-left flags; gate simulation 24 of 24 on the synthesized and the final netlist; all 13 runs pass in CI | S21, CI-23 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.8% branches | S21 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% (the release's draw) | S21 |
| Equivalence | final netlist equal to synthesis and to the RTL | equiv 6 of 6 and rtl 7 of 7 pass (2,121 of 64,408 compare points rest on 20,000 random cycles, the rest proved); the placed netlist proved equal to the RTL by the equivalence checker in CI | S21, CI-23 |
| Crossings, structure | every crossing listed, no unlisted latch or loop | crossings 7 of 7, structure 7 of 7 (4 lockup latches listed) | S21 |
| Register fanout | at most 24 sinks after routing | at most 24 | S20 |
| Stage slack window | 0 to 250 ps after routing, on every register stage of the rotator, IFFT and canceller with adder, multiplier or table logic | all 82 judged register groups in the window, 24.5 to 212.9 ps ([report of R102](runs/stage_slack_R102.txt)) | S20 |
| SLVT share | at most 25% of cells | 5.0% | S20 |
| Utilization | 56% at the start | 56.00% at the RTL freeze; 55.10% at R102's floorplan; 58.38% after routing (58.76% with taps) | S20 |
| Layers | signals on M1 to M7, power on M8 and M9 | routing 6 of 6 pass: no router marker, open or short, no signal above M7 | S21 |
| Global route overflow | none before detailed routing (the flow's rule) | **145 tracks on 140 gcell edges in R102 (open)**; detailed routing closes with no marker | R102 |
| Static IR drop | at most 3% a rail, from the block's feed points | 2.08% on VDD and 2.44% on VSS, both at `u_ifft.u_delay64`; at most 1.56% in the logic; every memory counted at or above its assumed power | S21 |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | DRC 3 of 3 and LVS 7 of 7 pass; 161,416 markers in rules that stock blocks break too; memories taken as LEF black boxes | S21 |
| Power at the workload | reported | 56.7 mW at TT | S21 |
| Cells | about 91,000 planned (limits) | 89,718 synthesized, 105,472 placed | S21 |
| Die area | at most 46,009 µm² | 46,008 µm² | S21 |
| Scan | eight chains, shift simulation through every chain | 8 of 8 chains shift bit for bit on R102's netlist, 2,625 flops each (2,623 in chain 7); a cut chain fails alone | S20 |
| Hand-off views | six kinds, checked against the floorplan and the budgets | all six built from R102; `make check-views` passes, least arc margin 30.2 ps at SS and 10.5 ps at FF (input hold of `m_axis_detection_tready`) | S20 |

## Status

Closed:

* The specification, the bit-exact model and the RTL of every unit, with
  unit tests and a thirteen-run top-level testbench that passes bit for
  bit against the model's cases, the neighbor-left flags of ECO 1 included.
* The stage-slack target under the corrected check: every register of the
  rotator, the IFFT and the canceller is classified by its fan-in cone,
  and all 82 judged groups of R102 lie in the window. The twiddles of IFFT
  pairs 0 to 3, the canceller's phase step and the recovery's floor were
  changed for it ([runs/stage_slack.rst](runs/stage_slack.rst)).
* The layout from RTL to GDS by one command (`make final gds`), byte for
  byte the same in a clean clone (CI-23), with scan, clock trees for both
  clocks, routing on M2 to M7, a leakage recovery by threshold-voltage
  swaps on the routes, fill, the M8/M9 mesh with M8 lines over the
  memories, and the hand-off views with their check.
* Sign-off of release 1.3 (S21, SIGNOFF PASS), and of the earlier releases
  (S16 to S19).
* The static drop under 3% on both rails by sign-off's own check.
* The project's own checks after routing on R102 (S20) and in CI-23.

Open, with its figure in `signoff/pending`:

* Global route overflow: 145 tracks on 140 gcell edges over the adjusted
  capacity in R102, none short of physical tracks, against the flow's rule
  of none. The rails' supply stacks have eight cuts a row so that the drop
  meets the 3% in sign-off's solver, and their pads on M3 to M6 take the
  tracks. With three cuts the overflow went from 441 tracks (R41) to 1
  (R87), where sign-off read 3.24% of drop on VDD, over the 3%. Three tries
  at R87's last track left more (R89: 7, R92: 33, R93: 5). R99 left 137,
  R100 and R101 107 and 96. Detailed routing closes with no marker.

Known weaknesses, found by reading and by the tests:

* The stage-slack groups nearest the window's upper end move by 40 to 110
  ps between layout runs (the rotator's sine and cosine selects: 175 ps on
  E1, 289, 256 and 213 ps on R100 to R102), so a later run can bring one
  over the window again.
* The stage-slack rule does not judge index registers: in R102, 123 groups
  of counters, pointers and copies of next indices, 115 of them above
  250 ps. The report lists each with its slack. The rule also takes a fold
  of an angle as an index step.
* The sign-off configuration names the cfg_clk flops that end scan chains
  1 to 4, which follow the placement: S20 failed its crossings check when
  R102's stitch ended a chain on another flop, and S21 passed after the
  entry was mended.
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
  power unit. The seed 2 draw, run again on release 1.3's RTL, catches 25
  of 30 (83.3%), under the 85% bar, as on release 1.2; its survivors are
  listed in the [sign-off record](runs/signoff.rst), Other draws on R102,
  and were not given better tests this release. The seed 3 draw was not run again.
* The DRC deck runs on 98 of the die's 486 windows a draw; the release's
  draw and seed 2 ran on R102 and passed. The router's own check covers the
  whole die.
* Hold at FF has 9.9 ps to spare in sign-off (S21), and the FF timing view
  10.5 ps on the input hold of `m_axis_detection_tready`.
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
* The flow's own timing after fill is only a quick look; sign-off's timing
  decides.
* The register fanout target has little room: many registers end at 21
  to 24 sinks, and R101 had one at 25.
* Which gcell edges overflow follows the placement and the grid closely,
  and the drop follows the cuts of the rails' stacks, which cost routing
  tracks (see the [closure record](runs/closure.rst)).

Figures come from these runs (see the [table of runs](runs/runs.rst)). R102
is the flow on commit `c5b0fe4`'s sources and settings; S20 is `make
signoff SIGNOFF_FLAGS=--record` in the main build at that code, and S21
the sign-off alone on the same build after the crossing entry was mended
(commit `7513a98`). CI-23 is `make ci` on a clean clone of `c5b0fe4`
(21 passed, 0 failed, 0 listed misses, 29 minutes), which rebuilt R102 byte
for byte, and CI-24 the same on `95e4941`, which holds S20's and S21's
records (21 passed, 0 failed, 0 listed misses). Later commits change the
sign-off configuration's crossing entry, the documents and the run records. The sign-off runs are in the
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

`make ci` is the test command; `.ci/run` calls it. It runs the lint, the
unit tests, the thirteen testbench runs, the four-state run and the check
that the cases equal the model's output, then sign-off's lock, design,
bench, coverage and mutant checks. It then takes the design through
synthesis and placement with its floorplan gates, sign-off's early checks,
the equivalence of the placed netlist and the scan shift, and the
project's checks of the placement, and takes the layout through routing,
leakage recovery and fill with the checks of the routed design, among them
the stage-slack check and its test on a narrowed window. A step whose key
stands in `signoff/pending` counts as a listed miss. It ends with a line
`N passed, N failed, N listed misses`, in about 30 minutes (CI-23: 29
minutes).

`make signoff` rebuilds the layout from the committed files, with its GDS
and views, runs the project's checks on it (utilization, SLVT share,
fanout, stage slack, clock latency and skew, the views and the scan
shift), then `signoff run signoff/guava_prach.toml` with four jobs
(`SIGNOFF_FLAGS` adds flags such as `--record`), and last the supply
report of that run. The sign-off alone took 56 to 57 minutes in S20 and
S21 and needs about 36 GB of memory.

| Command | What it does |
|---|---|
| `make units`, `make bench`, `make xcheck`, `make cases` | Unit tests, testbench runs, four-state run and cases |
| `make place` | Synthesis, floorplan, scan, placement, with a picture |
| `make flow-checks`, `make flow-early` | The placement targets, and sign-off's early checks on the placed design |
| `make register-cones` | The operators of each register's fan-in cone, for the stage-slack check |
| `make final`, `make gds`, `make handoff` | The routed layout, its GDS and views |
| `make flow-final-checks`, `make flow-stage-slack-test`, `make check-views` | The targets after routing, the stage-slack check on a window it must fail, and the view check |
| `make equivalence` | The placed netlist against the RTL |
| `make pictures` | The layout picture and congestion map in `doc/images/` |
| `make signoff` | All of the above and the full sign-off |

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
