# Lampasas-VCC

Lampasas-VCC is the voltage-contrast site classifier of a multi-beam wafer
inspector's image-processing ASIC. It takes eight 8-bit pixels a cycle from the
digitizer, tracks a lattice of contact sites across each image line, scores a
5x5 template at three offsets around each predicted site, integrates the site's
brightness, and ranks it against eight lattice neighbors and two sister sites
from earlier array repeats. Sites far darker than their neighborhood are
reported as opens and far brighter ones as shorts, on a 64-bit record stream.
The block is a flat ASAP7 hard macro with eight SRAM macros. Release 4.2,
which main builds, is release 4.1 with three functional faults fixed, and
release 4.1 is release 4.0 with its power recovered. Release 4.0 takes image lines of up to 1,024 pixels and rows of up to
384 sites, at 1.25 GHz in a 2:3 outline for an ASIC that stacks four of them
in a column. Release 3.0 is the 512-pixel design in the same kind of slot,
release 2.0 the same at 1.25 GHz in the first ASIC's 3:2 slot, and release
1.3 its 1.125 GHz grade.

![Routed layout](doc/layout.png)

## Targets and results

Release 4.2 is measured by run 14b (`runs/14_release_4_2.rst`), release
4.1's flow with gated pipelines aligned in the tree stage, on the fixed RTL.
Release 4.1 is measured by run 12b (`runs/12_release_4_1_power.rst`),
release 4.0's function laid out again with 23 more clock gates, and signed
off on that layout by run 13 (`runs/13_release_4_1_signoff.rst`) with a
bench whose macro models follow the kit's read ports. Release 4.0 is
measured by run 11c (`runs/11_release_4_0_1k.rst`), the
1k-line RTL laid out in its own column outline. Release 3.0 is measured by
run 10c (`runs/10_release_3_0_column.rst`), release 2.0's RTL laid out in
the column outline. Release 2.0 is measured by
run 09b (`runs/09_release_2_0_1g25.rst`), a new layout of release 1.3's RTL
at 800 ps. Release 1.3 is measured by run 08 (`runs/08_release_1_3_zero_sites.rst`), a
metal-only ECO on release 1.2's database. Release 1.2 is measured by run 07
(`runs/07_release_1_2_hold_margin.rst`),
run 06's flow with its last hold repair at 10 ps, kept for the chip; run 06
(`runs/06_release_1_2.rst`) holds its analysis and trials. Release 1.0
was measured by run 03 and, with the same figures, by its release run 04
(`runs/04_release.rst`), and release 1.1 by run 05
(`runs/05_release_1_1_eco.rst`). Figures are at SS (0.63 V, 100 C) with 5%
OCV unless a corner is named. The sign-off command measures every row except
the clock insertion, the SLVT share, the hold cells and the pin edges, which
the project's own checks measure.

| Target | Limit | Release 1.0 (run 04) | Release 1.1 (run 05) | Release 1.2 (run 07) | Release 1.3 (run 08) | Release 2.0 (run 09b) | Release 3.0 (run 10c) | Release 4.0 (run 11c) | Release 4.1 (run 12b, signed off by run 13) | Release 4.2 (run 14b) |
|---|---|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS, `func` | 889 ps (2.0 to 4.0: 800 ps), slack at least 0 | +52.0 ps | +51.8 ps | +27.4 ps | +27.4 ps | +22.1 ps | +20.0 ps | +16.9 ps | +23.6 ps | +10.5 ps |
| Hold at FF, `func` and `shift` | slack at least 0 | +6.0 ps | +6.0 ps | +8.8 ps | +8.8 ps | +8.6 ps | +8.6 ps, `scan_en` timed in shift | +8.1 ps, `scan_en` timed in shift | +7.9 ps, `scan_en` timed in shift | +8.0 ps, `scan_en` timed in shift |
| Scan shift at 100 MHz, setup at SS | slack at least 0 | not recorded as the command's figure | +1.354 ns | +1.262 ns | +1.242 ns | +1.246 ns | +1.352 ns | +1.266 ns | +1.157 ns | +1.188 ns |
| Placed cells | about 50,000 | 63,382 final | 63,439 final | 62,010 final: 61,330 functional and 680 spare | 62,010 final, unchanged: 46 spare cells now in use | 62,307 final: 61,627 functional and 680 spare | 63,137 final: 62,457 functional and 680 spare | 69,341 final: 68,525 functional and 816 spare | 68,545 final: 67,729 functional and 816 spare | 68,433 final: 67,617 functional and 816 spare |
| Hold cells | 1.2 to 4.0: at most 1,800 | 3,645 | 3,645 | 922 | 922 | 576 | 639, 5 of them for shift ends | 880, 3 of them for shift ends | 357, 2 of them for shift ends; 4.1: at most 700 | 565, 4 of them for shift ends |
| Sites per cycle, sustained workload | at least 3.0 | 3 | 3 | 3 | 3 | 3 | 3 | 3, on 1,024-pixel lines with 384 sites | 3, on 1,024-pixel lines with 384 sites | 3, on 1,024-pixel lines with 384 sites |
| Latency, last neighbor's pixel word to record | at most 24 cycles | 21 | 21 | 21 | 21 | 21 | 21 | 21 | 21 | 21, pipeline unchanged |
| Clock insertion, pin to every flop and SRAM | at most 350 ps | 271 ps | 271 ps | 260 ps (flops 217 to 260 ps) | 260 ps | 264 ps (flops 213 to 264 ps) | 286 ps | 319 ps | 302 ps (315.6 ps after the tree on estimates, aim 335 ps) | 292 ps |
| SLVT share of cells | at most 35% | 1.9% | 1.9% | 1.7% (LVT 11.3%, RVT 87.0%) | 1.7% | 1.8% (LVT 17.9%, RVT 80.3%) | 2.2% (LVT 21.0%, RVT 76.8%) | 2.7% | 2.2% | 2.6% |
| Die | at most 28,569 um2; fixed at RTL freeze to 3:2; 3.0 and 4.0: height over width 1.47 to 1.53, 4.0: at most 39,500 um2 | 206.7 x 138.2 um, 28,568 um2 | kept | kept | kept | kept | 137.7 x 207.4 um, 28,553 um2, height over width 1.506 | 159.8 x 239.8 um, 38,323 um2, height over width 1.500 | 159.8 x 239.8 um, kept from 4.0 | 159.8 x 239.8 um, kept from 4.0 |
| Pins | south and north edges only; 3.0 and 4.0: west and east only | 170 south, 67 north | kept, LEF unchanged | kept, equal to release 1.1's LEF | kept, LEF equal to release 1.2's | kept, equal to release 1.3's LEF | 170 west, 67 east, none north or south | 170 west, 67 east, none north or south | kept, LEF equal to release 4.0's | kept, LEF equal to release 4.1's |
| Layers | signals M1 to M7, power M8 and M9 | as limited | as limited | as limited | as limited | as limited | as limited | as limited | as limited | as limited |
| Static IR drop per rail | at most 3% | 1.21% VDD, 1.23% VSS | 1.21%, 1.23% | 1.21%, 1.23% | 1.21%, 1.23% | 1.31%, 1.33% | 1.16%, 1.22% | 0.84%, 0.86% | 0.84%, 0.88% with the corrected macro models; 0.84%, 0.86% with the holding ones | 0.84%, 0.87% |
| Power, workload at SS | none set | 81.1 mW | 81.1 mW | 79.7 mW | 79.7 mW | 86.2 mW | 86.5 mW | 101.8 mW, on 1,024-pixel lines | 98.0 mW with the bench's corrected macro models (run 13); 96.3 mW with the holding ones | 98.1 mW |
| Logic power (clock, sequential, combinational) | 1.2: at most 17.68 mW; 2.0 to 4.0: at most 20.0 mW | not recorded | 17.68 mW (4.95, 9.55, 3.19) | 16.28 mW (4.97, 8.79, 2.51) | 16.28 mW (4.97, 8.80, 2.51) | 17.98 mW (5.42, 9.77, 2.79) | 18.23 mW (5.52, 9.85, 2.86) | 19.51 mW (6.04, 10.42, 3.04) | 14.50 mW (4.12, 7.30, 3.07) with the corrected macro models (run 13); 13.96 mW (4.12, 6.92, 2.93) with the holding ones; 4.1: at most 18.0 mW | 14.65 mW (4.21, 7.31, 3.13) |
| Macro power | none set | not recorded | 63.43 mW | 63.45 mW | 63.45 mW | 68.22 mW | 68.27 mW | 82.32 mW, with 34 mW of assumed array power | 83.47 mW with the corrected macro models, 82.33 mW with the holding ones, with 34 mW of assumed array power | 83.49 mW, with 34 mW of assumed array power |
| Leakage, SRAM models' 1.03 mW in it | 1.2: at most 1.50 mW; 2.0 to 4.0: at most 2.0 mW | not recorded | 1.97 mW | 1.35 mW | 1.35 mW | 1.39 mW | 1.45 mW | 1.50 mW | 1.43 mW; 4.1: at most 1.60 mW | 1.46 mW |
| Cell area, spare cells in it | 1.2: at most 10,720.5 um2; 2.0 to 4.0: at most 11,700 um2 | 10,712.6 um2 | 10,720.5 um2 | 10,622.2 um2 | 10,622.2 um2 | 10,650.7 um2 | 10,766.0 um2 | 11,655.9 um2 | 11,557.7 um2; 4.1: at most 11,650 um2 | 11,556.3 um2 |
| Line and branch coverage | at least 90% | 99.4%, 98.4% | 99.4%, 98.4% | 99.4%, 98.4% | 99.4%, 98.4% | 99.2%, 98.2% | 99.2%, 98.2% | 99.2%, 98.2% | 99.2%, 98.2% | 99.8%, 98.9% |
| Mutants caught, all and control | at least 85% and 70% | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 with the corrected bench (run 13); 25 of 30 with the holding macro models | 26 of 30, 18 of 20 |
| DRC, LVS | clean | clean (DRC on the windows that the command draws) | clean | clean | clean | clean | clean | clean (DRC on 77 of 384 windows) | clean (DRC on the command's windows) | clean (DRC on the command's windows) |
| Sign-off, `func` and `shift` at SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks passed | `SIGNOFF PASS`, 30 and 31 checks passed (1.0 and ECO configurations) | `SIGNOFF PASS`, 30 checks passed | `SIGNOFF PASS`, 30 and 31 checks passed (1.2 and ECO configurations) | `SIGNOFF PASS`, 30 checks passed (`lampasas_vcc_1g25`, release run) | `SIGNOFF PASS`, 29 checks passed in the working tree, 30 in the release run (`lampasas_vcc_column`) | `SIGNOFF PASS`, 30 checks passed in the release run (`lampasas_vcc_1k`); 17 in the working tree with `--only` | `SIGNOFF PASS`, 30 checks passed in the release run at a773058 (`lampasas_vcc_1k`); at bbd6112, with the holding macro models, `SIGNOFF FAIL` on `mutants` alone | `SIGNOFF PASS`, 30 checks passed in the release run at ca124c0 (`lampasas_vcc_1k`) |

The macro power is the kit SRAM models' own power plus the 2 mW and 4 mW per
macro that the limits add (4.0: 3 mW and 8 mW). Release 4.0's workload runs
1,024-pixel lines with 384 sites, so its power is not comparable with the
earlier releases'. Release 1.0's and 1.1's README gave +5.11 ns for
shift setup, which was not the command's shift figure; the table now gives the
command's figure for each.

## Releases

Main builds release 4.2, release 4.1 with three functional faults fixed. Each earlier release is rebuilt
and signed off by `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of its own commit, and its hand-off views stay here as released.

| Release | Commit | Rebuilt and signed off by | Record | Views |
|---|---|---|---|---|
| 1.0 | ddfa005 | `make signoff SIGNOFF_FLAGS=--release` at ddfa005 | `runs/04_release.rst` | `views/` |
| 1.1 | 7c425d8 | `make signoff SIGNOFF_FLAGS=--release` at 7c425d8, which builds 1.0 and applies the ECO | `runs/05_release_1_1_eco.rst` | `views/1.1/` |
| 1.2 | a311de8 | `make signoff SIGNOFF_FLAGS=--release` at a311de8 | `runs/07_release_1_2_hold_margin.rst`, with `runs/06_release_1_2.rst` | `views/1.2/` |
| 1.3 | f09ba22 | `make signoff SIGNOFF_FLAGS=--release` at f09ba22, which builds 1.2 and applies the metal-only ECO | `runs/08_release_1_3_zero_sites.rst` | `views/1.3/` |
| 2.0 | 7ef4bc0 | `make signoff SIGNOFF_FLAGS=--release` at 7ef4bc0 | `runs/09_release_2_0_1g25.rst` | `views/2.0/` |
| 3.0 | c0c3ca5 | `make signoff SIGNOFF_FLAGS=--release` at c0c3ca5 | `runs/10_release_3_0_column.rst` | `views/3.0/` |
| 4.0 | 1eabd51 | `make signoff SIGNOFF_FLAGS=--release` at 1eabd51 | `runs/11_release_4_0_1k.rst` | `views/4.0/` |
| 4.1 | a773058 | `make signoff SIGNOFF_FLAGS=--release` at a773058 | `runs/13_release_4_1_signoff.rst`, with `runs/12_release_4_1_power.rst` | `views/4.1/` |
| 4.2 | ca124c0 | `make signoff SIGNOFF_FLAGS=--release` at ca124c0 (main) | `runs/14_release_4_2.rst` | `views/4.2/` |

Release 4.2 is release 4.1's ports, register map (`ID` still reads
0x4C560403), record format, outline, pins, straps and macros, with three
faults fixed that lost sites or a configuration on legal input (review rows
W1 to W3). The tracker now places the sites still waiting after a
placement line's `tlast` in the next cycle even when that cycle's beat
carries the next frame's `tuser`. A core reset during the commit handshake
no longer leaves the core disabled with `COMMIT` reading 0, except close to
the handshake's end as the interface states: the core takes the committed
set again while the APB side waits for the acknowledge to fall. A one-cycle
APB reset no longer lets the acknowledge of the dropped commit end a commit
accepted in the first cycle after it (Lampasas-VCC specification,
Configuration, clocks and resets; Lampasas-VCC interface, Requests that
meet). `COMMIT` bit 0 now falls a `pclk` cycle later than in
release 4.1. The block was laid out again from the RTL (run 14b), and the tree
stage now feeds a gated pipeline stage from the clock net of the stage before
it where the tree builder hung it a level deeper. The scan chains and the
spare cells' places are new (`views/4.2/lampasas_vcc.scan_chains`,
`doc/spare_cells.csv`). No ECO or metal change was made on release 4.1's
layout, so none stays behind for it. `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of ca124c0, with an empty HOME, rebuilt run 14b's
final DEF (SHA-256 prefix a3467d56f21c3cdb) and ended `SIGNOFF PASS` for
`lampasas_vcc_1k` (30 checks; frozen, antenna, levels and faults not
applicable) with every own check passing, in 30 min 28 s beside CI (10 min
10 s). `make integration-trial`, which `make signoff` does not run, passed
on release 4.2's views in both modes at both corners, every compared port
within 2.8 ps.

Release 4.1 is release 4.0's function, ports, register map (`ID` still reads
0x4C560403), record format, outline, pins, straps and macros, with the peak
select's window, the rank units' and classifiers' operands, the gather's rank
operands and the history RAMs' read registers loaded through clock gates only
when a site or a read needs them, every clock gate taken to ICGx3 ahead of
the tree, and the hold cells that the final wires don't need taken out in
the ECO round (`doc/specification.rst`, Power recovery of the 1k-line
derivative). A co-simulation against release 4.0's RTL (`make cosim`) holds
the ports cycle for cycle. Its views add SS and FF models for the shift mode,
with `scan_en` and `test_mode` free (`views/4.1/`, `doc/integration.rst`).
Release 4.1 is signed off on run 12b's layout with a corrected bench (run 13,
`runs/13_release_4_1_signoff.rst`). The bench's macro models now follow the
kit's read ports (a write returns the old word, an idle edge gives unknown
data), the reference model sends a stream's records by site when the stream
stops in mid-frame, and six cases are new. The corrected bench passes
release 4.1's RTL, catches the history read-gate mutant that release 4.1's
first release run could not (26 of 30 and 18 of 20), and fails release
4.0's RTL, which relies on history macros that hold their read data (see
Open items). On the corrected models the workload's logic power reads 14.50
mW, against 13.96 mW on the holding ones. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of a773058, with an empty
HOME, rebuilt run 12b's final DEF (SHA-256 prefix 3a5a246f9107ae1f) and
ended `SIGNOFF PASS` for `lampasas_vcc_1k` (30 checks; frozen, antenna,
levels and faults not applicable) with nothing pending and every own check
passing, in 53 min 23 s beside CI (17 min 47 s). The first release run, at
bbd6112 with the holding models, had failed the mutant check alone (25 of
30).

Release 4.0 is commit 1eabd51. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of it, with an empty HOME, ended `SIGNOFF PASS` for
`lampasas_vcc_1k` (30 checks; frozen, antenna, levels and faults not
applicable) in 51 minutes beside a CI run, with every own check passing and
the final DEF's SHA-256 prefix 4b286703590a34fd, run 11c's. `make
integration-trial`, which `make signoff` does not run, fails on its views
(see Open items). It is release 3.0 with 128 x 64 register files for the line and row
buffers and 256 x 256 RAMs for the history, so that it takes lines of up to
1,024 pixels and rows of up to 384 sites, in a 159.840 x 239.760 um die for
the column slot with release 3.0's pin groups and edges
(`doc/specification.rst`, The 1k-line derivative). `ID` reads 0x4C560403,
and the record beat has a new format, with the first column in 54:46 and no
count of sites (`doc/interface.rst`, Record beats), which the aggregator
tells from release 3.0's by that version. The scan chains are in a new order
(`views/4.0/lampasas_vcc.scan_chains`). `signoff/lampasas_vcc_1k.toml` signs
it off against the 1k-line limits; the bench and model are not locked for
this release, because they change with the function. `doc/integration.rst`
gives the pins, supply straps, clock, records and views.

Release 3.0 is commit c0c3ca5. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of it, with an empty HOME, ended `SIGNOFF PASS` (30 checks) in
49 minutes beside a CI run, with every own check passing and the final DEF's
SHA-256 prefix c39afa67d24fc0eb, run 10c's. It is release 2.0's RTL,
function, ports, register map (`ID` reads 0x4C560303), clocks and modes in a
137.700 x 207.360 um die for the column slot, with pins on the west (170) and
east (67) edges only and M9 supply straps that meet those of the abutted
instances (`doc/specification.rst`, The column derivative). The shift mode
now times `scan_en` as a signal and hold is repaired in both modes. No RTL
change was needed. The scan chains are in a new order
(`views/3.0/lampasas_vcc.scan_chains`), so tester patterns must be generated
again. `signoff/lampasas_vcc_column.toml` (at c0c3ca5) signs it off against
the column limits, and `doc/integration.rst` gives the pins, abutment, clock
and views.

Release 2.0 is commit 7ef4bc0. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of it, with an empty HOME, ended `SIGNOFF PASS` (30 checks) in
35 minutes, with every own check passing and the final DEF's SHA-256 prefix
6cb9d039392646d9, run 09b's. It is release 1.3's function, ports and register map (`ID` reads
0x4C560303 in both grades) with `clk` at 800 ps, laid out again in every
layer on the same outline and pins, with the same eight macros, eight scan
chains and both modes (`doc/specification.rst`, The 1.25 GHz grade). No RTL
change was needed: the layout flow's repair and threshold swaps close every
path class, with the SRAMs' setup and hold checks now derated like their
delays. The scan chains are in a new order (`views/2.0/lampasas_vcc.scan_chains`),
so tester patterns must be generated again. `signoff/lampasas_vcc_1g25.toml`
(at 7ef4bc0) signs it off against the 1.25 GHz limits and the release's power and area
goals. `doc/integration.rst` gives what changes at the ports.

Release 1.3's patches are folded into main's `rtl/`, `tb/` and `model/`, and
`tests/cases` holds all 29 cases. Its ECO scripts (`eco/`, with its patches,
make rules and `eco/zero_sites.tcl`) and the configurations
`signoff/lampasas_vcc.toml` and `signoff/lampasas_vcc_eco.toml` are no longer
run by main and stand in commit f09ba22, as release 1.1's stand in 7c425d8.
Release 1.3 leaves a site of footprint value zero unclassified and reads
version 3 in `ID` (`doc/interface.rst`, Zero sites). Its release run from a
clean checkout ended `SIGNOFF PASS` for both configurations (30 and 31
checks), with release 1.2 rebuilt to its DEF digest 2fec4f0f5b3b909e and the
ECO's final DEF digest b1fcc0958939e073.

Release 1.2 is release 1.1's function laid out again on the same outline and
pins: hold cells cut at their cause, threshold voltage by slack, and 40 groups
of spare cells for metal-only changes (`doc/specification.rst`, Hold and
threshold voltage, Spare cells; `doc/spare_cells.csv`, which now lists
release 4.2's spares), with 10 ps of hold kept on the extracted wires for the
chip. Its release run ended `SIGNOFF PASS` (30 checks) with the final DEF's
SHA-256 prefix 2fec4f0f5b3b909e.

To build from a clean checkout:

| Target | Builds |
|---|---|
| `make gds views` | every stage to the final database, GDS and views in `build/` |
| `make signoff` | the same, then the sign-off command and the project's own checks |
| `make` | the final database and views |
| `make views-commit` | copies the LEF, the Liberty models and the scan chains into `views/4.2/` |
| `make spare-list SPARE_RELEASE=4.2` | writes `doc/spare_cells.csv` from the final layout |
| `make path-classes` | setup slack by path class on the latest layout, for the study |
| `make compare-views` | the built models' port arcs against release 4.0's |
| `make floorplan-check` | the floorplan and placed layout against the outline, pin, macro, grid and scan targets |
| `make integration-trial` | the views in a small top, and the LEF against the DEF |
| `make prdata-probe` | tests the model's `prdata` arcs against the block's register paths |

## RTL freeze

Release 4.0's RTL is frozen at the netlist of its trial synthesis (commit
e4f7795's RTL, which later commits changed in comments only), which set its
outline: a core of 155.520 x 235.440 um at 46.11% starting utilization
(`doc/specification.rst`, The 1k-line derivative, RTL freeze). A later RTL
change needs a reason from a report, a review or a failing test.

Release 1.0's RTL was frozen at commit e7ef71f, the commit that run 02 signed off, with a
core of 202.338 x 133.920 um and a die of 206.658 x 138.240 um from the 46%
starting utilization. One change followed, for review case C4: at the minimum
pitch the tracker now places sites up to a cycle behind their beat, so that it
can shorten steps as well as lengthen them (commit 631975f). It cost 4,059
cells after synthesis and one cycle of latency, and run 03 re-closed the
layout on the same outline.

## Open items

- `neighbor_gather`'s assertions judge from the first clock edge, so from an
  arbitrary power-up state one can fire before the core's reset has acted
  (review item D6). Sign-off's RTL runs start from zeros and do not show it,
  and no clean guard was found.
- Six mutants survive the bench, none visible at the ports: two are proved
  equal by the equivalence check at a narrower scope from reset, and four
  (three in the tracker, one in the gather's trigger test) are argued only
  (review table, Surviving mutants). Each was run again against the
  corrected bench and survived. The review's further draws, run again on the
  corrected bench, left six survivors under seed 2 (none under seed 3): five
  are in the review's table, and the sixth, a stored sister bit in the
  gather, is caught by the case `far_column_sisters`.
- Releases 1.0 to 4.0 need history macros that hold their read data through
  writes and idle cycles, which the kit's behavioural model does not do (it
  returns the old word on a write and unknown data with `ce_in` low). Their
  history wrappers load the read register on every cycle, and the corrected
  bench fails release 4.0's RTL in 9 of its 12 runs (run 13's record,
  `doc/integration.rst`, Read ports of the history macros). Releases 4.1
  and 4.2 do not depend on it.
- The tree builder puts `clk`'s root buffer (`clkbuf_0_clk`) away from the
  pin, behind an unbuffered port net that held 5.0 ps of release 4.1's 14.8
  ps insertion excess (run 12's record). Release 4.2 was laid out again for
  its RTL fixes and kept the tree stage as it was apart from the gated
  pipelines, so the root's move is still open.
- Release 4.1's faults W1 to W3 are fixed in release 4.2 only. A core reset
  shortly before `COMMIT` bit 0 would fall can still leave the core disabled
  with no commit pending, in the window that the interface gives
  (Lampasas-VCC interface, Requests that meet). The window is reasoned from
  the synchronizers' latency: `make commit-resets` holds `rst_n` low for two
  `clk` cycles only, and RTL simulation has no metastability.
- 371 of release 4.2's 565 hold cells are for skew between tree branches,
  188 of them between one lane's correlator output window and its peak
  select's window (11 to 18 ps at FF), which the gated-pipeline step left
  within its 10 ps bound at the tree's estimates (run 14's record).
- Release 4.0's integration-trial misses came from the trial (it counted the
  block's clock latency from the port's first load, 6 to 7 ps off) and from
  the router's joint-input timing in the models (up to 19.3 ps on `paddr` to
  `prdata`); both are fixed, and the trial passed within 4.5 ps on release
  4.0's layout in both modes, and within 5.4 ps on release 4.1's views in
  both modes at both corners. On release 4.2's views it passed within 2.8
  ps.
- The bench has no case at one or two lanes, no backpressure or drops on
  1,024-pixel lines, no `tuser` in mid-line or core reset on a line of more
  than 64 beats; `make cosim` covers the last three against release 4.0's
  RTL, not against the model.
- `make integration-trial` failed on release 2.0 on `pwdata[2]`'s hold (25.1
  ps at SS, 16.1 ps at FF). A hand read of the AO332x1 arc on that path, on
  release 2.0's own layout, agrees with OpenROAD within 0.002 ps; the router
  that writes the views times the cell's two inputs on one net as switching
  together and takes 20.1 ps (SS) off the arc, which explains 19.5 ps of the
  miss, and the rest is the 6 ps that every `pwdata` bit shows (run 10's
  record). Release 2.0's views were not written again, so its trial still
  fails; release 3.0's passes, with every port within 13.6 ps.
- Release 1.3's zero rule is an exception to the classifier rule in the
  block's requirements, which give the band test alone (review row Z1), and
  a live site whose selected pixels all read 0 is now left unclassified like
  a blanked one (Z2).
- The block keeps 10 ps of hold in its own extraction (+8.0 ps at FF in
  sign-off's, release 4.2) for the chip; no flat timing of a column of four
  was run, and no tool here times crosstalk.
- The static drop (0.86% in releases 4.0 and 4.1, 0.87% in 4.2) is judged with every M9
  strap fed, and with assumed power for the larger macros; it sits in the
  register files' own grids (run 12's record). The limits give no bump
  pitch, so the share that the chip's bump pitch adds was not computed.
- No capture mode beyond shift's capture edge is timed; the limits name
  `func` and `shift` only.
- The tree builder's insertion moved by some 30 ps between placements of the
  same flow (run 10b). The estimate's excess over the routed wires (24.9 ps
  in release 4.0, 14.8 ps in 4.1) is traced in run 12's record: the long
  `clk` port net ahead of the root buffer, which the tree stage does not
  keep at the pin, and an estimator that prices clock wires by the routing
  layers and ignores the flow's `set_wire_rc -clock`. The comments in
  `flow/settings.tcl` and `flow/cts.tcl` now say so; no setting changed.
- The SRAMs have typical timing views only, so their paths and power are
  estimates, and the DRC deck runs on the windows that the sign-off command
  draws.

## Hand-off views

`make views` writes, from the final layout, the GDS (macros as abstracts), the
LEF abstract, the netlist with scan, Liberty timing models and SPEF at SS and
FF, and the SDC of each mode into `build/views`. `make views-commit` copies the
LEF, the four Liberty models and the chain list into `views/4.2/`, which the
sign-off command holds equal to the build. `views/1.1/` to `views/4.1/` hold
the earlier releases' LEF and models, and `views/` release 1.0's.
`make compare-views` compares the functional models with release 4.0's, and
`make integration-trial` times a small top through the models and reads the
LEF back against the DEF. The `func` models hold `scan_en` and `test_mode`
at 0, and the `shift` models leave them free.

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
simulation, the co-simulation against release 4.0 (with release 4.2's fixes)
and its fault test, the macro models' read-port test with its failing case on
the old models, the clock-gate check with its test, the commit handshake
under resets of either side at every offset, the mid-frame stream, the scan
shift through every chain and the SLVT share, and proves the placed netlist
equal to the RTL, all against the `lampasas_vcc_1k` configuration
(`signoff/lampasas_vcc_1k.toml`).

`make signoff` builds every stage from a clean checkout to GDS and runs the
sign-off command and the project's own checks: scan shift, start-up, the
co-simulation, the macro models' read ports, clock gates, the commit
handshake under resets, SLVT share, clock
insertion, the rank-path report, hold cells by cause and mode,
spare cells and that check's own test, the floorplan and scan targets, and
the layout's equivalence. `make views` writes the hand-off views.
