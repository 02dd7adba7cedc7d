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

Release 1.3 is measured by run 08 (`runs/08_release_1_3_zero_sites.rst`), a
metal-only ECO on release 1.2's database. Release 1.2 is measured by run 07
(`runs/07_release_1_2_hold_margin.rst`),
run 06's flow with its last hold repair at 10 ps, kept for the chip; run 06
(`runs/06_release_1_2.rst`) holds its analysis and trials. Release 1.0
was measured by run 03 and, with the same figures, by its release run 04
(`runs/04_release.rst`), and release 1.1 by run 05
(`runs/05_release_1_1_eco.rst`). Figures are at SS (0.63 V, 100 C) with 5%
OCV unless a corner is named. The sign-off command measures every row except
the clock insertion, the SLVT share and the hold cells, which the project's
own checks measure.

| Target | Limit | Release 1.0 (run 04) | Release 1.1 (run 05) | Release 1.2 (run 07) | Release 1.3 (run 08) |
|---|---|---|---|---|---|
| Core clock, setup at SS, `func` | 889 ps, slack at least 0 | +52.0 ps | +51.8 ps | +27.4 ps | +27.4 ps |
| Hold at FF, `func` and `shift` | slack at least 0 | +6.0 ps | +6.0 ps | +8.8 ps | +8.8 ps |
| Scan shift at 100 MHz, setup at SS | slack at least 0 | not recorded as the command's figure | +1.354 ns | +1.262 ns | +1.242 ns |
| Placed cells | about 50,000 | 63,382 final | 63,439 final | 62,010 final: 61,330 functional and 680 spare | 62,010 final, unchanged: 46 spare cells now in use |
| Hold cells | release 1.2: at most 1,800 | 3,645 | 3,645 | 922 | 922 |
| Sites per cycle, sustained workload | at least 3.0 | 3 | 3 | 3 | 3 |
| Latency, last neighbor's pixel word to record | at most 24 cycles | 21 | 21 | 21 | 21 |
| Clock insertion, pin to every flop and SRAM | at most 350 ps | 271 ps | 271 ps | 260 ps (flops 217 to 260 ps) | 260 ps |
| SLVT share of cells | at most 35% | 1.9% | 1.9% | 1.7% (LVT 11.3%, RVT 87.0%) | 1.7% |
| Die | fixed at RTL freeze, at most 28,569 um2 | 206.7 x 138.2 um, 28,568 um2 | kept | kept | kept |
| Pins | south and north edges only | 170 south, 67 north | kept, LEF unchanged | kept, equal to release 1.1's LEF | kept, LEF equal to release 1.2's |
| Layers | signals M1 to M7, power M8 and M9 | as limited | as limited | as limited | as limited |
| Static IR drop per rail | at most 3% | 1.21% VDD, 1.23% VSS | 1.21%, 1.23% | 1.21%, 1.23% | 1.21%, 1.23% |
| Power, workload at SS | none set | 81.1 mW | 81.1 mW | 79.7 mW | 79.7 mW |
| Logic power (clock, sequential, combinational) | release 1.2: at most 17.68 mW | not recorded | 17.68 mW (4.95, 9.55, 3.19) | 16.28 mW (4.97, 8.79, 2.51) | 16.28 mW (4.97, 8.80, 2.51) |
| Macro power | none set | not recorded | 63.43 mW | 63.45 mW | 63.45 mW |
| Leakage, SRAM models' 1.03 mW in it | release 1.2: at most 1.50 mW | not recorded | 1.97 mW | 1.35 mW | 1.35 mW |
| Cell area, spare cells in it | release 1.2: at most 10,720.5 um2 | 10,712.6 um2 | 10,720.5 um2 | 10,622.2 um2 | 10,622.2 um2 |
| Line and branch coverage | at least 90% | 99.4%, 98.4% | 99.4%, 98.4% | 99.4%, 98.4% | 99.4%, 98.4% |
| Mutants caught, all and control | at least 85% and 70% | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| DRC, LVS | clean | clean (DRC on the windows that the command draws) | clean | clean | clean |
| Sign-off, `func` and `shift` at SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks passed | `SIGNOFF PASS`, 30 and 31 checks passed (1.0 and ECO configurations) | `SIGNOFF PASS`, 30 checks passed | `SIGNOFF PASS`, 30 and 31 checks passed (1.2 and ECO configurations) |

The macro power is the kit SRAM models' own power plus the 2 mW and 4 mW per
macro that the limits add. Release 1.0's and 1.1's README gave +5.11 ns for
shift setup, which was not the command's shift figure; the table now gives the
command's figure for each.

## Releases

Main builds release 1.2 and, from it, release 1.3. Each earlier release is
rebuilt and signed off by `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of its own commit, and its hand-off views stay here as released.

| Release | Commit | Rebuilt and signed off by | Record | Views |
|---|---|---|---|---|
| 1.0 | ddfa005 | `make signoff SIGNOFF_FLAGS=--release` at ddfa005 | `runs/04_release.rst` | `views/` |
| 1.1 | 7c425d8 | `make signoff SIGNOFF_FLAGS=--release` at 7c425d8, which builds 1.0 and applies the ECO | `runs/05_release_1_1_eco.rst` | `views/1.1/` |
| 1.2 | a311de8 | `make signoff SIGNOFF_FLAGS=--release` at a311de8 | `runs/07_release_1_2_hold_margin.rst`, with `runs/06_release_1_2.rst` | `views/1.2/` |
| 1.3 | f09ba22 | `make signoff SIGNOFF_FLAGS=--release` at f09ba22, which builds 1.2 and applies the metal-only ECO | `runs/08_release_1_3_zero_sites.rst` | `views/1.3/` |

Release 1.1's ECO scripts (`eco/`, with its patches, the patched copy's make
rules and `eco/frame_drops.tcl`) and its sign-off configuration
(`signoff/lampasas_vcc_eco.toml`) are no longer run by main and stand in
commit 7c425d8. Main's `rtl/`, `tb/` and `model/` hold release 1.1's function,
with the patches folded in, and `tests/cases` all 24 cases of both releases.

Release 1.3 is commit f09ba22. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of it ended `SIGNOFF PASS` for both configurations (30 and 31
checks) in 81 minutes, with every own check passing on both layouts, release 1.2
rebuilt to its DEF digest 2fec4f0f5b3b909e and the ECO's final DEF digest
b1fcc0958939e073, run 08's. It leaves a site of footprint value zero unclassified and reads
version 3 in `ID` (`doc/interface.rst`, Zero sites). It is a metal-only ECO
on release 1.2's routed database: `eco/patches/` holds the RTL, model and
bench changes, which `make` applies to a copy under `build/v1_3`, and
`eco/zero_sites.tcl` wires 46 spare gates of 7 groups into the logic, so the
cells, fill and base layers are release 1.2's (`doc/specification.rst`,
Release 1.3 change). `signoff/lampasas_vcc_eco.toml` signs it off with a
frozen table against release 1.2's database, and `make signoff` runs both
configurations and the own checks on both layouts.

Release 1.2 is commit a311de8. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of it ended `SIGNOFF PASS` (30 checks) in 36 minutes, with
every own check passing and the final DEF's SHA-256 prefix 2fec4f0f5b3b909e,
run 07's. It is release 1.1's function laid out again on the same outline and
pins: hold cells cut at their cause, threshold voltage by slack, and 40 groups
of spare cells for metal-only changes (`doc/specification.rst`, Hold and
threshold voltage, Spare cells; `doc/spare_cells.csv`), with 10 ps of hold
kept on the extracted wires for the chip. The scan chains are in
a new order (`views/1.2/lampasas_vcc.scan_chains`), so tester patterns must
be generated again. `doc/integration.rst` gives what changes at the ports.

To build from a clean checkout:

| Target | Builds |
|---|---|
| `make gds views` | every stage to the final database, GDS and views in `build/` |
| `make signoff` | the same, then the sign-off command and the project's own checks |
| `make` | the final database and views |
| `make views-commit` | copies the LEF and Liberty models into `views/1.2/` |
| `make v1_3-final v1_3-views` | release 1.3's ECO database, GDS and views in `build/v1_3` |
| `make v1_3-views-commit` | copies release 1.3's LEF and Liberty models into `views/1.3/` |
| `make v1_3-spare-list` | writes `doc/spare_cells.csv` from the ECO layout, marking the cells that 1.3 uses |
| `make v1_3-cases-on-1_2` | runs release 1.3's new cases on the release 1.2 RTL, where each must fail |
| `make prdata-probe` | tests the model's `prdata` arcs against the block's register paths |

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

- `neighbor_gather`'s assertions judge from the first clock edge, so from an
  arbitrary power-up state one can fire before the core's reset has acted
  (review item D6). Sign-off's RTL runs start from zeros and do not show it,
  and no clean guard was found.
- Five mutants survive the bench, none visible at the ports: two are proved
  equal by the equivalence check at a narrower scope and three are argued
  only (review table, Surviving mutants). Further draws left six survivors in
  release 1.0 logic, listed there too.
- `make integration-trial` fails on release 1.2 and 1.3: two `prdata` hold
  slacks at SS read 15.3 to 18.0 ps lower through the timing model than in
  the block, beyond its tolerance of 15 ps, with about 195 ps of slack either
  way. `make prdata-probe` refuted the earlier explanation (a model that pairs
  the earliest clock with the shortest data path): the model equals the
  block's shortest register path in the timer that writes the views, and the
  trial's timer reads that path about 25 ps longer, mostly in one AO332 arc.
  Why the two timers differ there is not known
  (`runs/08_release_1_3_zero_sites.rst`).
- Release 1.3's zero rule is an exception to the classifier rule in the
  block's requirements, which give the band test alone (review row Z1), and
  a live site whose selected pixels all read 0 is now left unclassified like
  a blanked one (Z2).
- Of release 1.2's 922 hold cells, 746 are for skew between the gated and
  free branches of the tree. Two changes of the tree were tried and dropped.
  The block keeps 10 ps of hold in its own extraction (+8.8 ps at FF in
  sign-off's) for the chip's flat timing; no flat timing of a top with the
  block was run, and no tool here times crosstalk.
- The SRAMs have typical timing views only, so their paths and power are
  estimates, and the DRC deck runs on the windows that the sign-off command
  draws.

## Hand-off views

`make views` writes, from the final layout, the GDS (macros as abstracts), the
LEF abstract, the netlist with scan, Liberty timing models and SPEF at SS and
FF, and the SDC of each mode into `build/views`. `make views-commit` copies the
LEF and the two Liberty models into `views/1.2/`, which the sign-off command
holds equal to the build, and the chain list is committed beside them.
`make v1_3-views` writes release 1.3's into `build/v1_3/views`, and
`views/1.3/` holds its LEF and Liberty models; its scan chains are release
1.2's.
`make lef-pins` compares the LEF with release 1.1's, `make compare-views` the
Liberty models, and `make integration-trial` times a small top through the
models and reads the LEF back against the DEF.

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
places the block with its spare cells, holds it to the floorplan and scan
targets, runs the early sign-off on the placed layout, the four-state start-up
simulation, the LEF check's own test, the scan shift through every chain and
the SLVT share, and proves the placed netlist equal to the RTL. For release
1.3 it runs the patched model's self-test and the ECO configuration's lock,
design and bench checks on the patched copy.

`make signoff` builds every stage from a clean checkout to GDS and runs the
sign-off command and the project's own checks: scan shift, start-up, SLVT
share, clock insertion, the rank-path report, hold cells, spare cells, the LEF
check, both checks' tests, the floorplan and scan targets, and the layout's
equivalence. It then applies release 1.3's ECO, runs the sign-off command's
ECO configuration, and runs the own checks on the ECO layout too, with the
spare cells judged as `doc/spare_cells.csv` marks them. `make views` writes
the hand-off views.
