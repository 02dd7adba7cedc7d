Run 12: release 4.1, power recovery of the 1k-line derivative
==============================================================

Release 4.1 is release 4.0's function, ports, register map, record format,
outline, pins, straps and macros, laid out again with its power recovered and
its area held (Lampasas-VCC specification, Power recovery). Run 11c, the
release 4.0 layout, signed off with 19.51 mW of logic power against the new
goal of 18.0 mW and 11,655.9 um2 of cells against 11,650 um2. Every gain
below is read on a layout taken through the ECO round, with the sign-off's
power and placement figures from ``signoff run --only`` in an output folder
of its own. Figures at placement or after the tree are screens only.

Run 12b is the release 4.1 layout: the RTL with 23 more clock gates, every
gate taken to ICGx3 ahead of the tree, and the ECO round taking out the hold
cells that the final wires don't need. A whole ``signoff run`` with
``--record`` in the working tree passed 27 checks and failed two: ``mutants``
(25 of 30, see Surviving mutant) and ``rebuilt``, whose committed views were
still release 4.0's then; ``views/4.1`` is now committed from that layout.
Run 12b's final DEF has the SHA-256 prefix 3a5a246f9107ae1f.

.. image:: 12_layout.png

The picture is run 12b's routed layout (``make record-pictures RUN=12``),
beside ``12_placed.png`` and ``12_congestion.png``. Run 11's routed picture
stays as ``11_layout.png``.


Power of run 11c by unit and kind
---------------------------------

We summed run 11c's instance powers (the sign-off's ``power/instances.tsv``
on the workload, SS) by unit and kind before the RTL was changed, with
``make power-table``. A cell takes the unit of its hierarchical name; a cell
that the synthesis or the layout flow named without hierarchy (top-level
logic, repair and hold cells) takes the unit that most of its loads belong
to. A flop's clock part is its clock pin's toggle rate times the internal
energy of an edge, which the still flops clocked every cycle give for each
flop cell (0.44 fJ for an RVT SDFHx1); the rest of its power is its data
part. Powers are in mW; macros are the SRAM models' own power, without the
assumed array power that the sign-off adds.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - ungated flops
     - flop clock
     - flop data
     - clock buffers
     - clock gates
     - logic
     - hold cells
     - repair cells
     - spare cells
     - macros
     - total
   * - line_buffers
     - 813
     - 329
     - 329
     - 0.360
     - 0.197
     - 0.155
     - 0.000
     - 0.091
     - 0.000
     - 0.075
     - 0.000
     - 27.596
     - 28.474
   * - gather
     - 17889
     - 4026
     - 1274
     - 1.499
     - 0.219
     - 0.181
     - 0.034
     - 0.359
     - 0.001
     - 0.193
     - 0.000
     - 20.722
     - 23.208
   * - clk tree root
     - 320
     - 0
     - 0
     - 0.000
     - 0.000
     - 4.245
     - 0.000
     - 0.013
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 4.257
   * - lane rank
     - 6931
     - 1668
     - 1668
     - 1.825
     - 0.223
     - 0.000
     - 0.000
     - 0.176
     - 0.000
     - 0.028
     - 0.000
     - 0.000
     - 2.252
   * - window
     - 1731
     - 880
     - 0
     - 0.865
     - 0.478
     - 0.582
     - 0.002
     - 0.104
     - 0.000
     - 0.033
     - 0.000
     - 0.000
     - 2.064
   * - lane correlator
     - 13127
     - 3735
     - 228
     - 0.919
     - 0.398
     - 0.464
     - 0.011
     - 0.233
     - 0.001
     - 0.020
     - 0.000
     - 0.000
     - 2.047
   * - lane extract
     - 8380
     - 994
     - 154
     - 0.347
     - 0.220
     - 0.116
     - 0.003
     - 1.094
     - 0.000
     - 0.083
     - 0.000
     - 0.000
     - 1.863
   * - lane peak
     - 2377
     - 917
     - 917
     - 1.003
     - 0.133
     - 0.000
     - 0.000
     - 0.014
     - 0.008
     - 0.006
     - 0.000
     - 0.000
     - 1.164
   * - tracker
     - 5652
     - 983
     - 310
     - 0.364
     - 0.050
     - 0.090
     - 0.009
     - 0.107
     - 0.000
     - 0.012
     - 0.000
     - 0.000
     - 0.632
   * - lane classifier
     - 2415
     - 444
     - 384
     - 0.431
     - 0.054
     - 0.000
     - 0.002
     - 0.053
     - 0.001
     - 0.002
     - 0.000
     - 0.000
     - 0.544
   * - lane integrator
     - 2670
     - 417
     - 177
     - 0.258
     - 0.048
     - 0.045
     - 0.004
     - 0.076
     - 0.000
     - 0.009
     - 0.000
     - 0.000
     - 0.441
   * - pixel_in
     - 514
     - 153
     - 153
     - 0.177
     - 0.095
     - 0.000
     - 0.000
     - 0.015
     - 0.020
     - 0.029
     - 0.000
     - 0.000
     - 0.336
   * - fifo
     - 2765
     - 1239
     - 23
     - 0.054
     - 0.036
     - 0.048
     - 0.014
     - 0.018
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.173
   * - unattributed
     - 568
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 0.001
     - 0.156
     - 0.000
     - 0.000
     - 0.159
   * - spare
     - 816
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.116
     - 0.000
     - 0.116
   * - packer
     - 590
     - 118
     - 6
     - 0.020
     - 0.006
     - 0.015
     - 0.002
     - 0.006
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.052
   * - config
     - 587
     - 295
     - 14
     - 0.015
     - 0.005
     - 0.002
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.023
   * - apb
     - 1193
     - 476
     - 0
     - 0.002
     - 0.002
     - 0.005
     - 0.001
     - 0.001
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.016
   * - reset_core
     - 5
     - 2
     - 2
     - 0.003
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.003
   * - reset_apb
     - 6
     - 2
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 69349
     - 16678
     - 5639
     - 8.142
     - 2.163
     - 5.947
     - 0.082
     - 2.362
     - 0.033
     - 0.660
     - 0.116
     - 48.318
     - 67.824

Logic power, the macros left out, comes to 19.51 mW, the sign-off's figure:
8.14 mW of flop clock, 2.16 of flop data, 5.95 of clock buffers, 0.08 of
clock gates, 2.36 of logic, 0.66 of repair cells, 0.03 of hold cells and
0.12 of spare flops. Of 16,678 flops, 5,639 are clocked every cycle. The
large ungated groups are these:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Register group (three lanes where it is a lane's)
     - Flops
     - mW
   * - Peak select, window to the integrator
     - 840
     - 1.04
   * - Rank units, both stages of reference values
     - 960
     - 1.17
   * - Rank units, pairwise order, picks, values and outputs
     - 513
     - 0.64
   * - Gather, rank operands (``cls_refs``, ``cls_value``)
     - 528
     - 0.68
   * - Classifiers, both sides of the test and the value
     - 255
     - 0.31
   * - History RAMs' read registers
     - 512
     - 0.60
   * - Line buffers' read registers
     - 256
     - 0.44
   * - Slot registers of the lanes, the gather and the tracker
     - 1,000
     - 1.29

A lane holds a site in 18% of cycles on the workload (its stage gates'
enables read 0.18), so a group loaded only with a site keeps about a fifth of
its clock power. The line buffers are read in 90% of cycles and gain nothing.

Attempts
--------

Each attempt went through the ECO round, and its power and cell area are the
sign-off's own (``signoff run --only bench,placement,power,goals`` in an
output folder of the attempt's own). Insertion is at SS on the constraints'
derates, after the tree on placement estimates and on the final extracted
wires.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Attempt
     - Logic power (clock, sequential, combinational)
     - Cell area
     - Insertion after the tree, final
     - Hold cells, leakage, setup (flow)
   * - 11c, release 4.0
     - 19.51 mW (6.04, 10.42, 3.04)
     - 11,655.9 um2
     - 343.4 ps, 319.0 ps
     - 880, 1.50 mW, +16.9 ps
   * - 12a: RTL gates, ICGx1, hold cells taken out in the ECO round
     - 14.43 mW (4.48, 6.97, 2.98)
     - 11,691.9 um2, over the goal
     - 382.0 ps, 349.4 ps
     - 319 before the round, 12 taken out, 1.49 mW, +6.0 ps
   * - 12b: as 12a, gates taken to ICGx3 ahead of the tree
     - 13.96 mW (4.12, 6.92, 2.93)
     - 11,557.7 um2
     - 315.6 ps, 302.2 ps
     - 357 (71 taken out), 1.43 mW, +19.7 ps

The RTL change (12a) took 5.1 mW off the logic power, and the flops' clock
part alone fell from 8.14 to 4.82 mW. It also made the tree builder pad every
ungated branch to the new gated ones: the tree's own latency rose from 279 to
300 ps and the timer read 382.0 ps after the tree, with chains of
single-load buffers (``clkbuf_leaf_30`` to ``clkbuf_leaf_37`` and on) ahead of
the ungated leaves. The gates' subtrees were the slow branches, because an
ICGx1 drives its subtree's root in 26 to 45 ps with a slew of 30 to 50 ps.
The tighter timing then cost cells in repair, and the area went over its
goal. With ICGx3 (12b) the tree's own latency fell to 245 to 277 ps, the
tree had 279 fewer cells, setup kept +19.7 ps in the flow and the area fell
134 um2. Both were screened at the tree first: ICGx3 on 12a's placement gave
315.6 ps, and a tree built with the builder's gate copies allowed
(``-clone_clock_gates``) gave the same 382.0 ps as 12a, so it was not taken
further.

A third screen, on run 11c's own routed database, took the hold cells out
alone: 240 of 867 went, and the final layout kept hold at +10.3 ps (FF) and
setup at +15.5 ps with 238 fewer cells. Its power was not read with the
sign-off command.

Power of run 12b by unit and kind
---------------------------------

The same sums on run 12b (``make power-table``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - ungated flops
     - flop clock
     - flop data
     - clock buffers
     - clock gates
     - logic
     - hold cells
     - repair cells
     - spare cells
     - macros
     - total
   * - line_buffers
     - 846
     - 329
     - 329
     - 0.360
     - 0.219
     - 0.158
     - 0.000
     - 0.080
     - 0.000
     - 0.078
     - 0.000
     - 27.603
     - 28.499
   * - gather
     - 17757
     - 4028
     - 236
     - 0.468
     - 0.170
     - 0.241
     - 0.045
     - 0.324
     - 0.000
     - 0.191
     - 0.000
     - 20.727
     - 22.166
   * - clk tree root
     - 161
     - 0
     - 0
     - 0.000
     - 0.000
     - 2.039
     - 0.000
     - 0.024
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 2.063
   * - window
     - 1714
     - 880
     - 0
     - 0.863
     - 0.471
     - 0.531
     - 0.003
     - 0.104
     - 0.000
     - 0.045
     - 0.000
     - 0.000
     - 2.018
   * - lane correlator
     - 12883
     - 3735
     - 228
     - 0.916
     - 0.398
     - 0.443
     - 0.012
     - 0.222
     - 0.001
     - 0.013
     - 0.000
     - 0.000
     - 2.005
   * - lane extract
     - 8366
     - 994
     - 154
     - 0.345
     - 0.215
     - 0.102
     - 0.003
     - 1.120
     - 0.000
     - 0.028
     - 0.000
     - 0.000
     - 1.812
   * - lane rank
     - 7043
     - 1668
     - 195
     - 0.503
     - 0.157
     - 0.181
     - 0.010
     - 0.161
     - 0.000
     - 0.028
     - 0.000
     - 0.000
     - 1.040
   * - tracker
     - 5603
     - 983
     - 310
     - 0.360
     - 0.048
     - 0.081
     - 0.010
     - 0.089
     - 0.000
     - 0.022
     - 0.000
     - 0.000
     - 0.610
   * - lane peak
     - 2010
     - 917
     - 77
     - 0.252
     - 0.112
     - 0.105
     - 0.003
     - 0.015
     - 0.001
     - 0.002
     - 0.000
     - 0.000
     - 0.490
   * - lane integrator
     - 2790
     - 417
     - 177
     - 0.246
     - 0.045
     - 0.031
     - 0.005
     - 0.080
     - 0.000
     - 0.010
     - 0.000
     - 0.000
     - 0.417
   * - pixel_in
     - 565
     - 153
     - 153
     - 0.180
     - 0.095
     - 0.000
     - 0.000
     - 0.012
     - 0.021
     - 0.033
     - 0.000
     - 0.000
     - 0.341
   * - lane classifier
     - 2426
     - 444
     - 129
     - 0.193
     - 0.042
     - 0.022
     - 0.012
     - 0.048
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.319
   * - unattributed
     - 627
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.157
     - 0.000
     - 0.000
     - 0.162
   * - fifo
     - 2616
     - 1239
     - 23
     - 0.054
     - 0.036
     - 0.022
     - 0.013
     - 0.020
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.148
   * - spare
     - 816
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.116
     - 0.000
     - 0.116
   * - packer
     - 562
     - 118
     - 6
     - 0.020
     - 0.006
     - 0.010
     - 0.002
     - 0.005
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.044
   * - config
     - 584
     - 295
     - 14
     - 0.015
     - 0.004
     - 0.002
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.023
   * - apb
     - 1173
     - 476
     - 0
     - 0.002
     - 0.002
     - 0.005
     - 0.001
     - 0.001
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.016
   * - reset_core
     - 5
     - 2
     - 2
     - 0.003
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.003
   * - reset_apb
     - 6
     - 2
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 68553
     - 16680
     - 2033
     - 4.781
     - 2.019
     - 3.973
     - 0.121
     - 2.308
     - 0.024
     - 0.620
     - 0.116
     - 48.330
     - 62.292

Of 16,680 flops, 2,033 are clocked every cycle, against 5,639. The rank
units fell from 2.25 to 1.04 mW, the peak select from 1.16 to 0.49 mW, the
gather from 23.21 to 22.17 mW (its flop clock from 1.50 to 0.47 mW) and the
clock tree's ungated part from 4.25 to 2.04 mW. Clock gates take 0.12 mW. The
line buffers', window's, correlators' and extractors' figures are within
0.05 mW of run 11c's.

Sign-off of run 12b
-------------------

The whole run in the working tree (``signoff run signoff/lampasas_vcc_1k.toml
-j 8 --record``) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   figures: setup_slack_ns=0.023648 hold_slack_ns=0.007864 cell_area_um2=11558
            logic_power_mw=13.962 power_mw=96.292

Setup at SS has +23.6 ps, hold at FF +7.9 ps in both modes, and shift setup
at SS +1.157 ns. The worst setup path is the frame's dropped-record count into
the status snapshot (``u_fifo.dropped_records[0]`` to
``u_config.status_snapshot[16]``), and the worst hold path at FF runs from a
rank unit's output slot into its classifier (``u_rank.out_slot[7]`` to
``u_classifier.slot_q[7]``, +8.3 ps). The drop is 0.84% on VDD and 0.86% on
VSS, each at the north-west line buffer. DRC found no violation on the
command's windows.

Hold cells, insertion and the SRAM clocks
-----------------------------------------

``make hold-cells`` on run 12b, by mode and cause:

.. code-block:: text

   func     port budget                                 211
   func     skew between tree branches                  139
   shift    port budget                                   2
   func     several terms                                 2
   func     SRAM hold time                                1
   func     OCV on the uncommon clock path                1
   func     none: the end meets hold without it           1

The port budgets' cells (196 of them at the pixel inputs) are as in release
4.0. The skew cells fell from 449 to 139, mostly in the correlators (51) and
the peak select (48): the peak select's window now hangs behind a gate like
the correlator's stages that feed it. One cell is kept that the final wires
don't need: ``hold9100``, between ``pwdata[23]`` and ``u_apb.mask[23]``. The
ECO round judges each cell on the wires as they stand before its own
reroute and kept it; the final wires give that path 0.6 ps beyond the 10 ps
margin without it.

``make clock-insertion`` gives 302.2 ps at most (``clk`` at SS), at
``g_lane[2].u_lane.u_correlator.window_2[36]``. The SRAM clock pins arrive
30.5 to 79.5 ps before the median flop at SS and 9.3 to 45.1 ps at FF
(release 4.0: 27.2 to 79.4 ps and 3.5 to 47.4 ps), and the SRAM paths pass
in the sign-off's slack check.

Own checks
----------

On run 12b's final layout every own check passes: scan shift through all
eight chains (chain 7 the 478 ``pclk`` flops), SLVT share 2.2%, insertion,
rank paths, hold cells (357, limit 700), spare cells with the release 4.1
list (``doc/spare_cells.csv``, written by ``make spare-list SPARE_RELEASE=4.1``),
the floorplan and scan target check, and the layout's equivalence to the RTL
(``make equiv-layout``). ``make cosim``, ``make cosim-fault-test``, ``make
clock-gates``, ``make clock-gates-test``, ``make xprop`` (now on 128-beat
lines) and ``make midframe`` pass on the RTL. ``make power-table`` was seen
failing on an instance table without its header.

Views and the integration trial
-------------------------------

``make views`` wrote the four models, each in a session of its own with the
router's joint-input timing off, and ``make integration-trial`` on them and
run 12b's layout passes in ``func`` and ``shift`` at SS and FF:

.. code-block:: text

   PASS integration_trial_timing: every compared port slack within 15 ps in func and shift at SS and FF
   PASS integration_trial_abstract: outline, 237 signal pins and 2 supply pins of the LEF equal the DEF's

The largest difference is 5.4 ps (``scan_out`` setup, ``func`` at SS); the
``clk`` ports differ by 3.6 to 5.4 ps, with the model the more pessimistic,
from the top's driver seeing the model's clock pin as a lumped load.

Traced: the static drop
-----------------------

``make drop-trace`` splits the sign-off's drop at every macro node into its
levels, from the edge currents of the sign-off's own ``ir`` run and the kit's
resistances, and reproduces each of the 32 macro nodes within 2%. The worst
node of each net, in releases 3.0, 4.0 and 4.1, is a register file's own
node, and its drop is almost all in that macro's local grid, not in the die's
straps. Release 4.0's 128 x 64 register file has 44 VDD pins on M4 against
the 64 x 64 file's 18, so 176 V4 vias against 72, and it is 33.6 um tall
against 28.0, so 11 of its M6 straps cross the M9 strap above it, against 9.
Its current rose only 11% (14.1 to 15.7 mA), since only the assumed array
power grew (2 to 3 mW) and the Liberty power is the same. The drop follows
drop = I x (2.77 ohm / stacks + 3.74 ohm / pins), which gives 5.29 mV for
release 4.0 (sign-off 5.29) and 7.27 mV for release 3.0 (7.31). Release
4.1's worst nodes are the same macros at 5.27 and 5.41 mV. By level at
release 4.0's worst VDD macro: 0.79 mV on the M4 pins, 0.54 in V4, 0.23 on
M5, 0.16 in V5, 0.97 on M6 and 2.60 in the V6 to V8 stacks (release 3.0:
1.74, 1.16, 0.32, 0.17, 1.08 and 2.85). The limits give no bump pitch and no
power sources, so the share of the chip's bump pitch was not computed.

Traced: insertion on estimates against the routed wires
-------------------------------------------------------

``make insertion-trace`` times the latest sink's clock path stage by stage on
the tree stage's estimate and on the final extracted wires. On release
4.0 the estimate's 343.4 ps at ``u_pixel_in.pin_data[23]`` read 318.5 ps
routed: 9.1 ps on the unbuffered 105 um ``clk`` port net, 9.6 ps in the
tree's cells, mostly from larger input slews, and 6.2 ps in their wires. On
release 4.1 the gap is 14.8 ps (5.0, 7.8 and 2.1 ps). The router puts three
quarters of the trunk wire on M6 and M7, and the layout tool's estimator
prices clock wires by the clock routing layers (M4 to M7), not by the flow's
``set_wire_rc -clock -layer M5``: replays with M2, M7 or the extraction's own
values give the same figure. Against the extraction the estimate holds 12%
more capacitance on the trunks and the same resistance, because the tree
builder's double-spacing rule gives about 0.13 fF/um, under every layer's
kit value. The comment on ``clock_wire_layer`` in ``flow/settings.tcl`` is
therefore wrong for this tool; it was not changed in this run, since the
settings file is an input of every stage. The root buffer also stands on the
port net 96 um from the pin, against the tree stage's comment, and holds 9.1
of release 4.0's 24.9 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 11c (4.0)
     - Run 12b (4.1)
   * - Setup at SS, hold at FF (both modes)
     - +16.9 ps, +8.1 ps
     - +23.6 ps, +7.9 ps
   * - Shift setup at SS
     - +1.266 ns
     - +1.157 ns
   * - Logic power (clock, sequential, combinational)
     - 19.51 mW (6.04, 10.42, 3.04)
     - 13.96 mW (4.12, 6.92, 2.93)
   * - Leakage
     - 1.50 mW
     - 1.43 mW
   * - Cell area
     - 11,655.9 um2
     - 11,557.7 um2
   * - Cells (spare)
     - 69,341 (816)
     - 68,545 (816)
   * - Clock gates
     - 124
     - 147
   * - Hold cells
     - 880
     - 357
   * - Insertion after the tree, final
     - 343.4 ps, 319.0 ps
     - 315.6 ps, 302.2 ps
   * - SLVT share
     - 2.7%
     - 2.2%
   * - Drop, VDD and VSS
     - 0.84%, 0.86%
     - 0.84%, 0.86%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 25 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.2%, 98.2%
     - 99.2%, 98.2%

Surviving mutant
----------------

The sign-off's mutant check draws a new mutant from the history RAMs' read
gate: ``'!write_enable' stuck at 1`` in ``read_issued`` of
``ram_1p_256x256``. The register then loads also in the cycle after a write.
The macro's model leaves its read data unchanged on a write, so once a read
has returned the register loads the value it already holds. The command's
own proof cuts the macro out, so it cannot show this, and none of its RAM
rules sets the mutant aside. With the four survivors of release 4.0 the
check gives 25 of 30, under its 26. The design was not changed for it.
``make mutant-proofs`` proves the mutant equivalent at the wrapper's read
data, bit by bit (256 runs, 7 minutes), from the first read after reset on a
harness whose macro holds its read data between reads, and shows the same
mutation differing on a harness whose macro does not hold it and a write-only
enable differing as well. Before the first read the two registers hold
different power-up values, and whether the gather reads the history data
before its first read was not checked. The item stands in
``signoff/pending`` as a ``tool:`` row.

Run 13 answers this survivor: with the bench's macro models kept to the
kit's read ports, the register loads the old contents of the address just
written and the workload catches the mutant, so the ``tool:`` row and the
proof are gone.

What was not checked
--------------------

- Slot registers stay ungated (1.29 mW), and the line buffers' read
  registers too (0.44 mW), for the reasons in the specification.
- The drive step, the threshold rounds and the repairs were not changed or
  tuned in this run.
- The three screens at the tree and on run 11c's database were not taken
  through the sign-off.
- Glitch power is not in the sign-off's figure, and the macros' power is
  their models' and the limits' assumption.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of bbd6112,
with an empty HOME, rebuilt every stage to run 12b's final DEF (SHA-256
prefix 3a5a246f9107ae1f) and ended:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL lampasas_vcc_1k (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The release bars let nothing stay open, so the ``tool:`` row does not carry
the mutant check there. Every own check passed (co-simulation, clock gates,
scan shift on all eight chains, SLVT share, insertion, hold cells, spare
cells against the 4.1 list, rank paths, the floorplan and scan target check
and the layout's equivalence). CI (``.ci/run`` with an empty HOME) passed on
a clean checkout of bbd6112 in 19 min 25 s beside it.
