# Guava-PRACH

Guava-PRACH is an LTE PRACH detector for format 0 preambles (839 tones) with
neighbor-root interference cancellation. For each occasion of one
four-antenna sector-carrier, it correlates the roots of up to two neighbor
cells, rebuilds their strongest preambles in the frequency domain and
subtracts them, and then detects its own root pair on the residual. It is
built as the flat ASAP7 macro `guava_prach`, with ten SRAM macros, for a
core clock of 1.0625 GHz (941 ps) at SS, 0.63 V and 100 C.

![Trial placement](doc/images/placement.png)

The picture shows the trial placement of run R12 (`make place`, then
`make doc/images/placement.png`): the ten memories along the north edge,
the logic below them, tones in on the west edge and detections out on the
east edge.

**This design is not signed off.** The RTL, its testbench and the flow
through placement are in place; clock tree, routing, GDS and the full
sign-off run are still to come.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS | 941 ps, WNS >= 0 after routing | +23.1 ps WNS, 0 TNS at placement, estimated wires | R12 |
| Trial placement target | WNS >= -47 ps at placement | +23.1 ps | R12 |
| Occasion throughput | at most 70,000 cycles | 65,620 cycles (`FIGURE occasion_cycles`) | bench run `workload`, CI-1 |
| Testbench | every run passes | 12 of 12 runs pass, RTL | CI-1 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.7% branches | CI-1 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | CI-1 |
| Constraints (early sign-off) | sdc, constrained, exceptions clean in both modes | clean: 21 of 21, 19 of 19, 3 of 3 items | CI-1 |
| Register fanout | at most 24 sinks after routing | at most 24 at placement | R12 |
| Stage slack window | 0 to 250 ps after routing | 37 of 80 stage groups above 250 ps, none below 0, at placement | R12 |
| SLVT share | at most 25% of cells | 4.3% at placement | CI-1 |
| Utilization | 56% at the start | 56.00% at the floorplan, 56.59% after placement | R12, CI-1 |
| Region density | no region above 60% | at most 50.0% (under `u_roots`) | CI-1 |
| Cells | about 50,000 planned | 91,294 synthesized, 94,119 placed (NPEAK = 2) | R12, CI-1 |
| Canceller depth | read to write-back at most 12 cycles | 3 cycles, cycle-exact to the model | canceller unit test |
| Neighbor suppression | 30 dB at every delay (specification) | at least 36.4 dB over 1/16-sample steps | model sweep |
| Equivalence, placed netlist to RTL | proved | equivalent, scan held off, from reset | EQ-1, CI-2 |
| Hold at FF | no violation after routing | +0.9 ps after the clock tree, -17.4 ps after global route, estimated wires | R13 |
| Global route overflow | none before detailed routing | 6,053 tracks on 5,457 edges | R13 |
| IR drop, DRC, LVS, full sign-off | sign-off | not run yet | |

## Status

Closed:

* The specification, the bit-exact model and the RTL of every unit, with
  unit tests and a twelve-run top-level testbench that passes bit for bit
  against the model's cases.
* Sign-off's lock, design, bench, coverage and mutant checks.
* The flow from RTL to a placed, scan-stitched database (eight chains), with
  the floorplan, pins, taps and the M1/M2 rails with an M8/M9 mesh; setup
  met at placement with margin; register fanout within 24 sinks at
  placement; SLVT share, utilization and density within their targets.
* Equivalence of the placed, scan-stitched netlist with the RTL, proved
  with scan held off and from reset, in under a minute.

Open, each with its figure in `signoff/pending` or in the table above:

* The stage-slack window (37 of 80 stage groups with more than 250 ps at
  placement).
* Routing, GDS, hand-off views and the full sign-off run in both modes.
  The first clock tree and global route (run R13) meet setup (+16 ps) and
  hold (+0.9 ps) after the tree on estimated wires, but global route still
  overflows on 5,457 edges and misses setup by 169 ps into the first two
  residual banks; see [runs/clock_tree.rst](runs/clock_tree.rst).
* The RTL is not frozen, so the outline still follows the netlist.

Known weaknesses, found by reading and by the tests:

* The bench builds a mirror preamble as the exact conjugate of the stored
  root and places it by the mirror's window table. A mirror preamble of the
  time-domain root sequence arrives one sample later, which the mirror's
  window offset takes out; no bench case models that sequence directly.
* The own root slot is released only at the end of an occasion, so a
  reload of slot 2 cannot overlap the occasion that uses it (the `reload`
  run measures 76,125 cycles for an occasion that waits for it).
* Four mutants survive the bench in CI-1, in IFFT clock-gate enables and
  flags and in the power unit's read capture. Simulated with every output
  hashed on every edge, none of them changes the ports (see
  doc/verification.rst), but no proof was run.
* Only 16 residual tones per antenna and 8 profile bins are read back
  through the register port in each occasion.

Figures come from these runs. R11 and R12 are the trial placements of
commits `0b5fc32` and `678f1f7` (see [runs/runs.rst](runs/runs.rst)). CI-1
is a run of `make ci` on a clean clone of commit `78e80ef`, which passed
every step but the equivalence rule (a script fault, fixed since) in 20
minutes. EQ-1 is `make equivalence` on the placed netlist of R12. CI-2 is
`make ci` on a clean clone of commit `7ed6a3a`: 14 steps passed and the
stage-slack check failed as a listed miss, in 18.5 minutes.

The size. The first full synthesis at `NPEAK` = 2 gave 91,294 cells against
the plan's 58,000 (design review DR-10). `NPEAK` = 3 adds about 12,700
cells a peak in the canceller, and `NPEAK` = 1 would take an occasion to
about 85,000 cycles by the architecture's estimate, over its limit, so `NPEAK` stays 2, the setting nearest the planned size, and the planned
size is corrected to about 91,000 cells. The cells of each unit are in
[doc/floorplan.rst](doc/floorplan.rst); the canceller (38,940) and the IFFT
(27,833) are most of them.

## Running it

`make ci` is the test command; `.ci/run` calls it. It runs the unit tests,
the twelve testbench runs and the four-state run in the simulator, checks
that the committed test cases equal the model's output, runs sign-off's
lock, design, bench, coverage and mutant checks, takes the design through
synthesis and placement, runs sign-off's early checks on the placed design,
checks equivalence, and runs the project's own checks of the placement
targets. It ends with a line `N passed, N failed, N listed misses`.

| Command | What it does |
|---|---|
| `make units` | Unit tests of every unit against the model |
| `make bench`, `make bench-RUN` | The testbench runs in the simulator |
| `make xcheck` | Four-state run: no control output unknown after reset |
| `make cases` | Regenerate `tests/cases/` from the model |
| `make place` | Synthesis, floorplan, scan, placement, with a picture |
| `make flow-checks` | Utilization, density, SLVT share, fanout and slack checks |
| `make flow-early` | Sign-off's early checks on the placed design |
| `make lint` | Lint of the whole RTL |

The project needs these tools on the path: `signoff` (sign-off, version
1.6d), the synthesis, place-and-route, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys
and Python 3. `build/` is the build folder; it may be a link to a folder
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
