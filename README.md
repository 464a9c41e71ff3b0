# Guava-PRACH

Guava-PRACH is an LTE PRACH detector for format 0 preambles (839 tones) with
neighbor-root interference cancellation. For each occasion of one
four-antenna sector-carrier, it correlates the roots of up to two neighbor
cells, rebuilds their strongest preambles in the frequency domain and
subtracts them, and then detects its own root pair on the residual. It is
built as the flat ASAP7 macro `guava_prach`, with ten SRAM macros, for a
core clock of 1.0625 GHz (941 ps) at SS, 0.63 V and 100 C.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run R26 (`make final`, then
`make pictures`): the ten memories along the north edge, the logic below
them, tones in on the west edge and detections out on the east edge. The
global route's overflow against its adjusted capacity is mapped in
[doc/images/congestion.png](doc/images/congestion.png).

**This design is not signed off.** The full sign-off run S5 on the routed
layout R26 ended SIGNOFF OPEN. Twenty-seven checks passed, timing in both
modes at SS, TT and FF among them, and one is open: the static IR drop, at
21.7% on VDD and 15.5% on VSS against 3%, at the IFFT memories (see
Status). The routed layout, its GDS
and the hand-off views are rebuilt from the committed files by
`make final gds handoff`; `make signoff` also runs sign-off.

## RTL freeze

The RTL is frozen at commit `678f1f7`. At that commit, cells and macros
fill 56% of a core of 265.302 × 166.320 µm (616 rows of 4,913 sites), and
the die is 269.622 × 170.640 µm, 46,008 µm², at 1.58 to 1. The outline is
fixed in `flow/settings.tcl` and rebuilt R24's layout byte for byte (R25).
From the freeze on, CI runs coverage and mutants on every landing, and an
RTL change needs a reason from a report, a review or a failing test, named
in its commit.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS | 941 ps, slack >= 0 after routing | +38.1 ps at SS (+177.7 ps at TT, +237.7 ps at FF) in the functional mode, +4,860 ps at SS in shift | S5 |
| Hold | no violation at any corner | +4.3 ps at FF (+10.4 ps at TT, +14.2 ps at SS) | S5 |
| Clocks, slew at TT | built trees, clock-pin slew at most 60 ps | pass, 16 of 16; clock-pin slew 29.2 ps, skew 38.5 ps (sign-off's), port skew 16.4 ps | S5 |
| Clock latency and skew (own script) | recorded at every corner | `core_clk` 261.5 to 341.0 ps at SS, 155.2 to 219.8 ps at FF; `cfg_clk` 130.2 to 153.1 ps at SS | R26 |
| Occasion throughput | at most 70,000 cycles | 65,620 cycles (`FIGURE occasion_cycles`) | S5 |
| Testbench, gate simulation | every run passes on RTL and both netlists | 12 of 12 runs pass on RTL; gate simulation 24 of 24 on the synthesized and final netlists | S5 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.7% branches | S5, CI |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | S5, CI |
| Equivalence, RTL | final netlist equal to synthesis and to the RTL | equiv 6 of 6 and rtl 7 of 7 pass | S5 |
| Crossings, structure | every crossing listed, no unlisted latch or loop | crossings 7 of 7 (99 crossings), structure 7 of 7 (4 lockup latches listed) | S5 |
| Register fanout | at most 24 sinks after routing | at most 24 | R26 |
| Stage slack window | 0 to 250 ps after routing | 30 of 80 stage groups above 250 ps, none below 0 | R26 |
| SLVT share | at most 25% of cells | 4.5% | R26 |
| Utilization | 56% at the start | 56.00% at the floorplan, 58.97% after routing (59.36% with taps) | R26 |
| Layers | signals on M1 to M7, power on M8 and M9 | routing 6 of 6 pass: no router marker, open or short, no signal above M7 | S5 |
| Global route overflow | none before detailed routing | 231 tracks over the adjusted capacity, none short of tracks | R26 |
| Static IR drop | at most 3% a rail | **21.66% on VDD, 15.49% on VSS (open)**; 5.40% and 6.60% on R24 (S4), before the stacks were narrowed | S5 |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | DRC 3 of 3 and LVS 7 of 7 pass; 166,984 markers in 23 rules that stock blocks break too; memories taken as LEF black boxes | S5 |
| Power at the workload | reported | 84.4 mW at TT, 65.6 mW of it the memories' Liberty power; leakage 1.42 mW, clock 3.66 mW | S5 |
| Cells | about 50,000 planned | 91,284 synthesized (NPEAK = 2), 105,180 placed after routing | S5, R26 |
| Scan | eight chains, shift simulation through every chain | 8 of 8 chains shift bit for bit on the final netlist; a cut chain fails alone | R26, R21 |

## Status

Closed:

* The specification, the bit-exact model and the RTL of every unit, with
  unit tests and a twelve-run top-level testbench that passes bit for bit
  against the model's cases, on the RTL and on both netlists.
* The layout from RTL to GDS by one command (`make final gds`), with scan
  (eight chains stitched by location, lockup latches, a buffered scan
  enable), clock trees for both clocks, routing on M2 to M7, fill, the
  M8/M9 mesh with its via stacks, and the hand-off views (`make handoff`).
* Sign-off in both modes at SS, TT and FF on the routed layout: timing,
  clocks, electrical, constraints, equivalence with synthesis and the RTL,
  crossings, structure, placement, macros, grid, routing, LVS and power.
* The project's own checks after routing: register fanout, SLVT share,
  utilization, clock latency and skew at three corners, and the scan shift
  simulation through every chain.
* RTL freeze, with CI running coverage and mutants.

Open, each with its figure in `signoff/pending` or in the table above:

* Static IR drop (`signoff/pending`): 21.66% on VDD and 15.49% on VSS in
  S5, worst at the pins of `u_ifft.u_delay128` and `u_delay64`, and at
  most 22 mV (3.1%) in the logic, under the IFFT memories. The check
  counts each memory at its Liberty power plus the specification's memory
  power, 6.0 mW for a single-port and 7.85 mW for a two-port memory, where
  the specification assumes 3 and 2 mW. The limits' memory powers
  therefore overstate the specification's under this check. R26 also cut
  the stacks from the memories' M4 pins to M9 to eight cuts a row to meet
  DRC rule M7.W.2, which took the drop on VDD from 5.40% (S4 on R24) to
  21.66%. The next step is more stacks into the memories' pins, which
  needs more M9 straps or M8 straps over the memories.
* The stage-slack window (`signoff/pending`, own check): 30 of 80 stage
  groups end with more than 250 ps of setup slack at SS after routing
  (R26), none below 0. Those over the window are table index, valid and
  plain delay registers, which no sizing brings under 250 ps; recovery on
  the routes (R23) took two groups into the window.
* Global route overflow: 231 tracks over the adjusted capacity in R26,
  none short of physical tracks, at the mouths of the residual banks' pin
  channels. Eleven runs (R14 to R26, see
  [runs/routing.rst](runs/routing.rst)) took it from 6,053 tracks; detailed
  routing then closed with no marker.
* The memory clock pins stay sinks of the tree builder rather than leaves
  of the register tree, because hanging them on the register tree gave
  more hold buffers in three trials (run R13).

Known weaknesses, found by reading and by the tests:

* The bench builds a mirror preamble as the exact conjugate of the stored
  root and places it by the mirror's window table. A mirror preamble of the
  time-domain root sequence arrives one sample later, which the mirror's
  window offset takes out; no bench case models that sequence directly.
* The own root slot is released only at the end of an occasion, so a
  reload of slot 2 cannot overlap the occasion that uses it (the `reload`
  run measures 76,125 cycles for an occasion that waits for it).
* Four mutants survive the bench, in IFFT clock-gate enables and flags and
  in the power unit's read capture. Simulated with every output hashed on
  every edge, none of them changes the ports (see doc/verification.rst),
  but no proof was run.
* Only 16 residual tones per antenna and 8 profile bins are read back
  through the register port in each occasion.
* The memories have typical Liberty views only, so every timing and power
  figure that touches them is an estimate, and the memories have no layout,
  so DRC and LVS take them as their LEF pins.
* The shift paths of the scan chains were timed and repaired at the
  functional clock in the flow (mode `layout`), and the scan shift
  simulation runs without delays; only sign-off's shift mode times them at
  the shift clock.
* The flow's own timing after fill reads one extraction for both corners
  and is only a quick look; sign-off's timing decides.

Figures come from these runs (see [runs/runs.rst](runs/runs.rst)). R26 is
the flow on commit `cac1f86`, whose routed layout S5 judged; `make signoff`
rebuilds both. CI-5 and CI-6 are `make ci` on clean clones of commits
`cfa43fc` and `4e3c923`; both passed sixteen steps with the stage-slack
check as the one listed miss.
The earlier runs and their records are in [runs/](runs/runs.rst); the
routing work is in [runs/routing.rst](runs/routing.rst) and the sign-off
runs in [runs/signoff.rst](runs/signoff.rst).

The size. The first full synthesis at `NPEAK` = 2 gave 91,294 cells against
the plan's 58,000 (design review DR-10). `NPEAK` = 3 adds about 12,700
cells a peak in the canceller, and `NPEAK` = 1 would take an occasion to
about 85,000 cycles by the architecture's estimate, over its limit, so
`NPEAK` stays 2, the setting nearest the planned size, and the planned
size is corrected to about 91,000 cells. The cells of each unit are in
[doc/floorplan.rst](doc/floorplan.rst); the canceller (38,940) and the IFFT
(27,833) are most of them.

## Running it

`make ci` is the test command; `.ci/run` calls it. It runs the unit tests,
the twelve testbench runs and the four-state run in the simulator, checks
that the committed test cases equal the model's output, runs sign-off's
lock, design, bench, coverage and mutant checks, takes the design through
synthesis and placement, runs sign-off's early checks on the placed design,
checks equivalence, shifts a pattern through the scan chains of the placed
netlist (and sees that check fail on a broken chain), and runs the
project's own checks of the placement targets. It ends with a line
`N passed, N failed, N listed misses`.

`make signoff` rebuilds the design from the committed files to GDS and the
hand-off views, runs the project's own checks of the routed design and the
scan shift simulation, and then runs `signoff run signoff/guava_prach.toml`
with four jobs. It takes about 10 minutes to GDS and about 90 minutes for
sign-off, and needs about 36 GB of memory.

| Command | What it does |
|---|---|
| `make units` | Unit tests of every unit against the model |
| `make bench`, `make bench-RUN` | The testbench runs in the simulator |
| `make xcheck` | Four-state run: no control output unknown after reset |
| `make cases` | Regenerate `tests/cases/` from the model |
| `make place` | Synthesis, floorplan, scan, placement, with a picture |
| `make flow-checks` | Utilization, density, SLVT share, fanout and slack checks |
| `make flow-early` | Sign-off's early checks on the placed design |
| `make final`, `make gds` | Clock tree, routing, fill, the final DEF and netlist, and the GDS |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS and FF, netlist and SDC in `build/flow/handoff/` |
| `make flow-final-checks` | Utilization, SLVT share, fanout, stage slack and clock latency and skew at SS, TT and FF, on the routed design |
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
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and tests |
| [runs/](runs/runs.rst) | Table of runs and records of the runs that decided something |
