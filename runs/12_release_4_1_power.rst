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
