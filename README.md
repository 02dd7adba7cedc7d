# Lampasas-VCC

Lampasas-VCC is the voltage-contrast site classifier of a multi-beam wafer
inspector's image-processing ASIC. It takes eight 8-bit pixels a cycle from the
digitizer, tracks a lattice of contact sites across each image line, scores a
5x5 template at three offsets around each predicted site, integrates the site's
brightness, and ranks it against eight lattice neighbors and two sister sites
from earlier array repeats. Sites far darker than their neighborhood are
reported as opens and far brighter ones as shorts, on a 64-bit record stream.
The block is a flat ASAP7 hard macro at 1.125 GHz with eight SRAM macros; the
ASIC carries four of them.

![Routed layout](doc/layout.png)

## Targets and results

Release 1.0 was measured by run 03 (`runs/03_tracker_closure.rst`) on commit
57efc43, and with the same figures by the release run 04
(`runs/04_release.rst`), `make signoff` with the release bars from a clean
checkout of ddfa005. Release 1.1 was measured by run 05
(`runs/05_release_1_1_eco.rst`), the ECO on run 04's database. Figures are at
SS (0.63 V, 100 C) with 5% OCV unless a corner is named. The sign-off command
measures every row except the clock insertion and the SLVT share, which the
project's own checks measure.

| Target | Limit | Release 1.0 (run 04) | Release 1.1 (run 05) |
|---|---|---|---|
| Core clock, setup at SS, `func` | 889 ps, slack at least 0 | +52.0 ps | +51.8 ps |
| Hold at FF, `func` and `shift` | slack at least 0 | +6.0 ps | +6.0 ps (same path) |
| Scan shift at 100 MHz, setup at SS | slack at least 0 | +5.11 ns | +5.11 ns |
| Placed cells | about 50,000 | 58,816 at placement, 63,382 final | 63,439 final (57 added) |
| Sites per cycle, sustained workload | at least 3.0 | 3 | 3 |
| Latency, last neighbor's pixel word to record | at most 24 cycles | 21 | 21 |
| Clock insertion, pin to every flop and SRAM | at most 350 ps | 271 ps (flops 224 to 271 ps, SRAMs 180 to 197 ps) | 271 ps |
| SLVT share of cells | at most 35% | 1.9% | 1.9% |
| Starting utilization, outline | 46%, 3:2 wider than tall | 46.0% at freeze, 48.0% with this RTL; 202.3 x 133.9 um core (1.51:1) | outline kept |
| Die | fixed at RTL freeze, at most 28,569 um2 | 206.7 x 138.2 um, 28,568 um2 | kept |
| Pins | south and north edges only | 170 south, 67 north, none east or west | kept, LEF unchanged |
| Layers | signals M1 to M7, power M8 and M9 | as limited | as limited |
| Static IR drop per rail | at most 3% | 1.21% VDD, 1.23% VSS | 1.21% VDD, 1.23% VSS |
| Power, workload at SS | none set | 81.1 mW (macros as the limits state) | 81.1 mW |
| Line and branch coverage | at least 90% | 99.4%, 98.4% | 99.4%, 98.4% |
| Mutants caught, all and control | at least 85% and 70% | 87% (26 of 30), 95% (19 of 20) | 87% (26 of 30), 95% (19 of 20) |
| DRC, LVS | clean | clean (DRC on the windows that the command draws) | clean |
| ECO: cells moved, cells added | 0, at most 75 | not an ECO | 0, 57 |
| Sign-off, `func` and `shift` at SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks passed | `SIGNOFF PASS`, 30 checks passed |

## Release 1.0

Version 1.0 is commit ddfa005. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of that commit rebuilt every stage and ended `SIGNOFF PASS` (30 checks passed),
with the project's own checks passing (`runs/04_release.rst`). Everything in
the table above is signed off; the items below stay open and are not part of
the sign-off. The hand-off views are built by `make views` (below), and the
LEF and Liberty models of the release are in `views/`.

## Release 1.1

Version 1.1 is commit 7c425d8. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of that commit rebuilt release 1.0, applied the ECO, and ended
`SIGNOFF PASS` for both configurations (30 checks for release 1.0, 31 for
release 1.1), with the project's own checks passing for both
(`runs/05_release_1_1_eco.rst`). Release 1.1 adds the number of record beats that the FIFO dropped from each
frame to bits 63:56 of its frame-end beat, and `ID` reads version 2
(`doc/interface.rst`, Dropped records by frame). Nothing else changes at the
ports or in the registers. It is an ECO on release 1.0's routed database:
the release 1.0 sources, constraints and flow stand unchanged in the lock, the
RTL, model and test changes are patches in `eco/patches/`, and
`eco/frame_drops.tcl` adds the change's 57 cells to the routed block without
moving any of its cells (`runs/05_release_1_1_eco.rst`). Its sign-off
configuration is `signoff/lampasas_vcc_eco.toml`, and its LEF and Liberty
models are in `views/1.1/`; the LEF equals release 1.0's below the line that
names the layout.

To build either release from a clean checkout:

| Target | Builds |
|---|---|
| `make gds views` | release 1.0: every stage to the final database, GDS and views in `build/` |
| `make v1_1-gds v1_1-views` | release 1.1: release 1.0's database, the patched copy in `build/v1_1`, the ECO, its GDS and views |
| `make signoff` | both, then the sign-off command and the project's own checks for release 1.0 and then for release 1.1 |
| `make` | both releases' databases and views |

## RTL freeze

The RTL was frozen at commit e7ef71f, the commit that run 02 signed off, with a
core of 202.338 x 133.920 um and a die of 206.658 x 138.240 um from the 46%
starting utilization. One change followed, for review case C4: at the minimum
pitch the tracker now places sites up to a cycle behind their beat, so that it
can shorten steps as well as lengthen them (commit 631975f). It cost 4,059
cells after synthesis and one cycle of latency, and run 03 re-closed the
layout on the same outline. A further RTL change needs a reason from a report,
a review or a failing test.

## Open items

Release 1.1 keeps the items below. Besides them, its repair round has never
changed a layout (the ECO met its margins), the bench checks each frame's
field against the beats it found dropped rather than against a cycle model
of the FIFO (review row F1), and further mutant draws left survivors in
release 1.0 logic that are listed in the review table.

- `neighbor_gather`'s assertions judge from the first clock edge, so from an
  arbitrary power-up state one can fire before the core's reset has acted
  (review item D6). Sign-off's RTL runs start from zeros and do not show it,
  and no clean guard was found.
- Five mutants survive the bench, none visible at the ports: two are proved
  equal by the equivalence check at a narrower scope and three are argued
  only (review table, Surviving mutants).
- The SRAMs have typical timing views only, so their paths and power are
  estimates, and the DRC deck runs on the windows that the sign-off command
  draws.

## Hand-off views

Release 1.1's views are built by `make v1_1-views` into `build/v1_1/views`,
and `make v1_1-views-commit` copies them into `views/1.1/`.

`make views` writes, from the final layout, the GDS (macros as abstracts), the
LEF abstract, the netlist with scan, Liberty timing models and SPEF at SS and
FF, and the SDC of each mode into `build/views`. `make views-commit` copies the
LEF and the two Liberty models into `views/`, which the sign-off command holds
equal to the build. `make integration-trial` times a small top through the
Liberty models and reads the LEF back against the DEF.

## Documents

- `doc/specification.rst`: how the block is built (units, memories, pipeline,
  clocks, test, floorplan, budgets)
- `doc/interface.rst`: ports, registers, record format, resets and every case
  where requests meet
- `doc/integration.rst`: views, pins, clocks, power and start-up for chip
  integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of layout runs and a record of each run that decided
  something
- `tools/README.rst`: the tools that run each step, and their versions

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Verilator, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` counts as signed off. Synthesis,
layout, simulation and equivalence tools are named only in `tools/`, which
says which tool runs each step.

## Test

The test command, which continuous integration runs:

    make ci

It runs the reference model's self-test, checks that the committed test cases
are what the model generates, runs the sign-off command's lock, design, bench,
mutant and coverage checks, synthesizes, proves the netlist equal to the RTL,
places the block, holds it to the floorplan and scan targets, runs the early
sign-off on the placed layout, the four-state start-up simulation, the scan
shift through every chain and the SLVT share, and proves the placed netlist
equal to the RTL. For release 1.1 it runs the patched model's self-test and
the sign-off command's lock, design and bench checks on the patched copy.

`make signoff` builds every stage from a clean checkout to GDS, applies the
release 1.1 ECO, and runs the sign-off command and the project's own checks
for both releases. `make views` writes the
hand-off views.
