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

Measured by run 02 (`runs/02_first_full_pass.rst`) on commit e7ef71f, at SS
(0.63 V, 100 C) with 5% OCV unless a corner is named. The sign-off command
measures every row except the clock insertion and the SLVT share, which the
project's own checks measure.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at SS, `func` | 889 ps, slack at least 0 | +29.0 ps |
| Hold at FF, `func` and `shift` | slack at least 0 | +5.8 ps |
| Scan shift at 100 MHz, setup at SS | slack at least 0 | +5.33 ns |
| Placed cells | about 50,000 | 54,229 at placement, 57,647 final |
| Sites per cycle, sustained workload | at least 2.0 | 3 |
| Latency, last neighbor's pixel word to record | at most 24 cycles | 20 |
| Clock insertion, pin to every flop and SRAM | at most 350 ps | 238 ps (flops 195 to 238 ps, SRAMs 144 to 168 ps) |
| SLVT share of cells | at most 35% | 2.7% |
| Starting utilization, outline | 46%, 3:2 wider than tall | 46.0%, 202.3 x 133.9 um core (1.51:1) |
| Die | fixed at RTL freeze | 206.7 x 138.2 um |
| Pins | south and north edges only | 170 south, 67 north, none east or west |
| Layers | signals M1 to M7, power M8 and M9 | as limited |
| Static IR drop per rail | at most 3% | 1.85% VDD, 1.25% VSS |
| Power, workload at SS | none set | 79.7 mW (63.5 mW of it macros) |
| Line and branch coverage | at least 90% | 99.4%, 98.4% |
| Mutants caught, all and control | at least 85% and 70% | 90%, 85% |
| DRC, LVS | clean | clean (DRC on the 59 of 294 windows that the command draws) |
| Sign-off, `func` and `shift` at SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed |

## RTL freeze

The RTL is frozen at commit e7ef71f, the commit that run 02 signed off (the RTL
itself last changed in 6e235ba). It has three site lanes and 52,099 cells after
synthesis, 54,229 placed cells before the clock tree and 57,647 in the final
layout. The 46% starting utilization gives a core of 202.338 x 133.920 um and
a die of 206.658 x 138.240 um. A later RTL change needs a reason from a
report, a review or a failing test.

## Open items

- Case 4 of the second plan review, in which the step clamp keeps the tracker
  from recovering from its own overshoot at the minimum pitch, is not fixed.
  The reference model lists it as a known miss, and the review table gives
  the case.
- Two mutants survive that need tests the bench does not have yet, and four
  more are argued equivalent without a proof (review table, Surviving
  mutants).
- `neighbor_gather`'s assertions judge from the first clock edge, so from an
  arbitrary power-up state one can fire before the core's reset has acted
  (review item D6). Sign-off's RTL runs start from zeros and do not show it.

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
equal to the RTL.

`make signoff` builds every stage from a clean checkout to GDS, runs the
sign-off command and the project's own checks. `make views` writes the
hand-off views.
