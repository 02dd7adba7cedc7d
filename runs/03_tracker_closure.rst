Run 03: the tracker at the minimum pitch, re-closed and signed off
=================================================================

Run 02 signed off the frozen design with one known functional miss (review
case C4): at the minimum pitch the step clamp removed every correction toward a
shorter step, so the tracker could not come back from its own overshoot. The
tracker now lets sites fall a cycle behind their beat, with a third slab word
for their windows, and limits a short step only while a whole cycle of sites
waits (specification, Sites, lanes and throughput). This run takes that RTL
through the layout again and signs it off. The routed picture is
``03_layout.png`` (the README's picture at the time), and the placement and global route congestion are
``03_placed.png`` and ``03_congestion.png`` beside this file, all drawn by
``make record-pictures RUN=03``. ``03_rank_paths.rpt`` is the report of the
200 worst setup paths through the rank units, written by ``make rank-paths``
from the final layout.

Cost of the change
------------------

Synthesis gives 56,158 cells against 52,099 (run 02). Each lane grew by about
1,000 cells, most of it the window select, which now picks a site's 7 columns
from 24 pixels of each line in place of 16. The slab grew by 321 cells for its
third word, and the tracker by 579 for the second table of step sums, the lag
test and the cycle that places waiting sites after a ``tlast`` beat. The
longest latency rose from 20 to 21 cycles, for records whose completing site
was placed a cycle late.

Layout runs
-----------

The first run (03a) stopped at global route with 14 tracks over on 2 gcell
edges, on M6 over the inner west line buffer, and its die had grown to 208.980
x 142.560 um. The floorplan still sized the core from the cell area at 46%, so
the extra cells grew the outline that RTL freeze had fixed. The core is now a
setting, 202.338 x 133.920 um, and the floorplan check holds the core to it
(it fails on 03a's floorplan: ``FAIL outline core 204.660 x 138.240 um, fixed
at RTL freeze 202.338 x 133.920 um``). The starting utilization of the frozen
outline is 48.0% with this RTL.

The overflow came from the slab. The placer had put 366 of its cells in the
20 um channel between the two west line buffers, and their outputs reach the
lanes across the inner buffer on M6, the only horizontal layer over it, whose
tracks the macro straps thin out. Soft partial blockages of 25% over both
outer channels, removed after global placement, brought the slab's cells in the
west channel down to 51, and the global route to no overflow (run 03b, still on
the grown die, routed with +33.3 ps setup in the flow's report).

On the fixed outline the layout routed clean, but sign-off failed one check
(run 03c):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: pwdata[1], pwdata[3]

Timing repair at placement had removed two of the input buffers that
``buffer_ports`` had put in. The port buffers are now kept as they are through
repair. That placement then left one M6 gcell edge in the neighbor gather one
track over (run 03d), where run 03c had none. M6 now keeps all its tracks in the
global route (the other layers keep their adjustments), and it is 28% used.
The signing run (03) followed.

Hold at FF is +6.0 ps in the signing run, and setup at SS +52.0 ps.
Hold repair put in 3,645 hold cells in the signing run (4,205 in run 03c)
against 2,584 in run 02, at the same places, the correlator and peak-select
inputs of the lanes (in run 03c, 2,417 data pins and 406 scan inputs). The
clock tree is some 15 ps later everywhere than in run 02, with about the same
skew (86 ps at SS after the tree). We did not buy setup with hold margin, and
the cause of the larger count was not analysed further.

Clock at the SRAMs
------------------

In run 02 the SRAM clock pins arrived 30 to 90 ps ahead of the flops. The flow
fed each SRAM's clock buffer from a net found by counting two levels up from
the nearest leaf buffer. The leaves beside the macros are the shallow ones
(flops sit 4, 5 or 6 buffers deep), so every SRAM pin ended three buffers from
``clk``, one to three stages ahead of its flops. Against the median of the
flops that exchange data with each SRAM, the pins were 41 to 77 ps ahead at SS.

We kept the offset as deliberate skew and made it a setting. The CTS stage now
times every tree level from the nearest leaf up and feeds each SRAM from the
level nearest to 60 ps ahead of the median of its own flops. Worst SRAM slacks
on run 02's final layout, as built and with each SRAM pin moved to its flops'
median by ``set_clock_latency``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - SRAM path
     - SS, as built
     - SS, balanced
     - FF, as built
     - FF, balanced
   * - Write setup, flops into the SRAM
     - +114.0 ps
     - +147.7 ps
     - +409.8 ps
     - +442.1 ps
   * - Write hold (the SRAM's hold is 50 ps)
     - +81.6 ps
     - +8.5 ps
     - +17.0 ps
     - -23.7 ps, 396 pins below 0
   * - Read setup, SRAM clock to output into flops
     - +569.3 ps
     - +502.5 ps
     - +570.7 ps
     - +530.1 ps
   * - Read hold
     - +85.7 ps
     - +142.6 ps
     - +118.0 ps
     - +154.2 ps

The lead helps write hold at both corners and costs write setup and read hold,
which keep more than 80 ps at SS. A real tree with the SRAMs balanced on run
02's placement needed 1,739 hold buffers in place of 946, 605 of them in front
of SRAM inputs, and its global route then overflowed between the line buffers.
In run 03 the project's insertion check reports, at SS and then FF:

.. code-block:: text

   clk    SS      14851    223.7    242.9    245.2    271.2   (least, median, mean, most)
   clk    FF      14851    130.8    141.6    145.2    172.1
   u_line_buffers.u_line_1.u_macro/rclk       clk        180.4   -62.5     108.8   -32.8
   u_gather.u_rowbuf_1.u_macro/rclk           clk        197.2   -45.7     118.5   -23.1
   m_axis_rec_tdata out       clk       64   233.8 to  235.2    -9.2 to   -7.7   137.0 to  138.6    -4.6 to   -3.0
   PASS clock_insertion: 271.2 ps at most from clk (g_lane[2].u_lane.u_extract.out_window[247]$_DFF_P_/CLK), limit 350 ps

The fourteen SRAM clock pins run 46 to 63 ps ahead of the flops' median at SS
and 19 to 33 ps at FF. Skew is a pin's arrival less the median arrival of its
clock's flops.

Mutants
-------

The mutant check passes with 26 of 30 mutants caught over all modules and 19
of 20 in control logic (run 02: 27 of 30 and 17 of 20; the draw changed with
the tracker's RTL). The two survivors of run 02 that needed tests are caught:
the frame-end spacing mutant by ``short_rows`` and the deferred row buffer
write held at 0 by ``short_rows``' rows of 21 sites. Five survive, none of
them visible at the ports; the review table gives the reasoning for each. The
correlator's bias bit is proved equal over the correlator and peak select, and
the classifier's bit 0 with the 3rd reference at or below the 8th, by ``make
mutant-proofs``. The new survivor 22 sets the late flag of the second slot in
the row's first cycle, where that slot's site can never be due. The two in the
tracker's configuration take and derivation stay argued only, since the
equivalence check did not decide them at the tracker's scope.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 02 (e7ef71f)
     - Run 03 (57efc43)
   * - Cells after synthesis
     - 52,099
     - 56,158
   * - Placed cells
     - 54,229
     - 58,816
   * - Final cells
     - 57,647
     - 63,382
   * - Cell area
     - 9,938 um2
     - 10,713 um2
   * - Core, die
     - 202.338 x 133.920 um, 206.658 x 138.240 um
     - the same
   * - Setup slack, SS (func)
     - +29.0 ps
     - +52.0 ps
   * - Hold slack, FF
     - +5.8 ps
     - +6.0 ps
   * - Clock insertion, most at SS
     - 238.4 ps
     - 271.2 ps
   * - Static drop, VDD and VSS
     - 1.85% and 1.25%
     - 1.21% VDD, 1.23% VSS
   * - Power, workload at SS
     - 79.7 mW
     - 81.1 mW (macros as the limits state)
   * - Latency, longest
     - 20 cycles
     - 21 cycles
   * - Sites per cycle
     - 3
     - 3

Sign-off report
---------------

Lines from the report of the signing run (``signoff run
signoff/lampasas_vcc.toml -j 8 --record``, 15 minutes on 8 cores, on the
layout of commit 57efc43):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   pass setup/func/SS: 0.051989 ns (at least 0), g_lane[2].u_lane.u_peak.out_peak[0]$_DFF_P_/QN to g_lane[2].u_lane.u_integrator.row_sum[53]$_DFF_P_/D
   pass hold/func/FF: 0.005995 ns (at least 0), g_lane[2].u_lane.u_correlator.row_sum[100]$_DFF_P_/QN to g_lane[2].u_lane.u_correlator.window_1[171]$_DFF_P_/SI
   pass setup/shift/SS: 5.1084 ns (at least 0), presetn to u_apb.k[3]$_DFFE_PP_/D
   pass hold/shift/FF: 0.005995 ns (at least 0), g_lane[2].u_lane.u_correlator.row_sum[100]$_DFF_P_/QN to g_lane[2].u_lane.u_correlator.window_1[171]$_DFF_P_/SI
   PASS  clocks       16 of 16 items passed
   pass port_skew/func/SS/clk: 0.015845 ns (at most 0.04445), u_line_buffers.u_line_0.read_data[24]$_DFF_P_/CLK at 0.243, mean 0.2271; 0 of 157 port registers over
   PASS  ir           2 of 2 items passed
   pass drop/VDD: 1.2105 % (at most 3), 7.63 mV at u_gather.u_rowbuf_1.u_macro (200.318, 37.968)
   pass drop/VSS: 1.226 % (at most 3), 7.72 mV at u_line_buffers.u_line_3.u_macro (147.869, 16.08)
   PASS  power        4 of 4 items passed
   pass total: 81.1 mW on the run test=workload, mode func, corner SS
   PASS  coverage     3 of 3 items passed
   pass pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
   pass lines: 99.361 % (at least 90), 1088 of 1095 covered; not rtl/lattice_tracker.sv:288, rtl/lattice_tracker.sv:289, rtl/lattice_tracker.sv:315, rtl/lattice_tracker.sv:316 and 3 more; see /var/cache/lampasas_vcc/build/signoff/lampasas_vcc/coverage/uncovered.txt
   pass branches: 98.387 % (at least 90), 427 of 434 covered; not rtl/lattice_tracker.sv:288 (if), rtl/lattice_tracker.sv:315 (elsif), rtl/lattice_tracker.sv:460 (else), rtl/lattice_tracker.sv:484 (case) and 3 more; see /var/cache/lampasas_vcc/build/signoff/lampasas_vcc/coverage/uncovered.txt
   PASS  mutants      2 of 2 items passed
   pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); see /var/cache/lampasas_vcc/build/signoff/lampasas_vcc/mutants/mutants.csv
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent); see /var/cache/lampasas_vcc/build/signoff/lampasas_vcc/mutants/mutants.csv
   PASS  goals        3 of 3 items passed
   pass bench_sites_per_cycle: 3 (at least 3)
   pass bench_max_latency_cycles: 21 (at most 24)
   pass die_area_um2: 28568 (at most 28569)
   PASS  drc          3 of 3 items passed
   pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   pass gds/cells: 0 cells differ between the GDS and the database
   pass deck: ran 258 rules; markers in /var/cache/lampasas_vcc/build/signoff/lampasas_vcc/drc/violations.txt

The run ended ``SIGNOFF PASS lampasas_vcc: 29 passed; not applicable: frozen,
antenna, levels, faults, record``. The deck ran on 59 of the die's 294 windows,
and 32,727 markers of the 14 rules that stock blocks break too were not judged.

The project's own checks on the final layout gave:

.. code-block:: text

   PASSED: control outputs known throughout
   PASSED: 8 scan chains shift in build/final/lampasas_vcc.v
   PASS slvt_share: 1.9% SLVT, limit 35%
   PASS clock_insertion: 271.2 ps at most from clk (g_lane[2].u_lane.u_extract.out_window[247]$_DFF_P_/CLK), limit 350 ps
   PASS rank_paths: 200 of 200 paths reported
   PASS outline                core 202.338 x 133.920 um, fixed at RTL freeze 202.338 x 133.920 um, 48.03% used at the floorplan
   PASSED: 0 items failed
   PASS integration_trial_timing: every compared port slack within 15 ps at SS and FF
   PASS integration_trial_abstract: outline, 237 signal pins and 2 supply pins of the LEF equal the DEF's

The rank-path report gives the wires 74.6 ps (8.4% of the period) on the
median path and 30.9 ps (3.5%) on the worst one, so cells and not wire set the
rank units' timing with the units in the centre. The specification's
floorplan section draws the same conclusion.

Rebuild from a clean checkout
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit
335dd60 with an empty ``HOME`` and an empty build folder. It rebuilt every
stage to the GDS and the views in 19 minutes 17 seconds in all, and ended
``SIGNOFF PASS lampasas_vcc: 28 passed; not applicable: lock, frozen, antenna,
levels, faults, record``. The lock check had nothing to compare there, since
the clone has no lock folder beside it; in the project's own tree it passes.
The figures it wrote are the same as ``signoff.csv`` line for line, and the
project's own checks, the floorplan targets and the equivalence of the final
netlist with the RTL all passed. ``make ci`` in another fresh clone (``.ci/run``
with an empty ``HOME``) passed in 7 minutes 30 seconds.

What was not checked
--------------------

- The DRC deck ran on the windows that the sign-off command draws, not on the
  whole die.
- ASAP7 has no LVS deck. The sign-off command traced the GDS's metal and vias
  to the cells' pins; no device was extracted.
- The SRAM macros have typical timing views only and no layout. Paths that
  touch them are estimates, and their power is the 2 and 4 mW that the
  limits state.
- ``neighbor_gather``'s assertions can still fire before the core's reset has
  acted from an arbitrary power-up state (review D6).
- The congestion picture comes from a global route that OpenROAD repeats from
  the saved placement, not from the router's own run.
- The balanced-SRAM figures above come from run 02's layout, not from this
  run's.
