Run 10: release 3.0, the column derivative
==========================================

Release 3.0 is release 2.0's RTL at 800 ps laid out again in a 2:3 outline
with its pins on the west and east edges, for an ASIC that stacks four
instances in a column (Lampasas-VCC specification, The column derivative).
The shift mode is now timed with ``scan_en`` free, and hold is repaired in
both modes. Run 10 has a study of two macro arrangements and three passes of
the kept one. Run 10c is the release 3.0 layout. It was signed in the working
tree with ``make signoff SIGNOFF_FLAGS=--record`` at commit 90aea84, its
layout copied from a build of the same flow in a second folder, and ended
``SIGNOFF PASS`` for ``lampasas_vcc_column`` (29 checks) with every own check passing. The final DEF has the SHA-256 prefix c39afa67d24fc0eb.

.. image:: 10_layout.png

The picture is run 10c's routed layout (``make record-pictures RUN=10``),
beside ``10_placed.png`` and ``10_congestion.png`` from the same command.

Macro study
-----------

Both arrangements were laid out from the same netlist with release 2.0's
flow, changed in nothing but the outline, pins, macros and grid, and timed on
each stage's own wires. The drop is the sign-off command's ``ir`` check on
the workload (``--only power,ir``), with every M9 pin fed. The specification
gives the table and the choice. These are the lines that decided it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - corners
     - middle
   * - Setup slack after placement (ideal clocks)
     - +14.7 ps
     - +16.3 ps
   * - Global route, first pass: gcell edges over capacity
     - 1,944
     - 2,231
   * - Routed wire
     - 550,841 um
     - 564,388 um
   * - Rank paths: worst slack, wire delay on the median path
     - +26.4 ps, 54.8 ps
     - +15.7 ps, 61.6 ps
   * - Classifier, correlator, rank network, SRAM writes (final)
     - +20.0, +20.4, +26.4, +28.1 ps
     - +15.7, +15.9, +20.2, +17.5 ps
   * - Static drop, VDD and VSS
     - 1.16%, 1.68%
     - 1.29%, 1.29%

``10_study_corners_placed.png`` and ``10_study_middle_placed.png`` show both
placements, and ``10_study_corners_congestion.png`` and
``10_study_middle_congestion.png`` their global routes. In the middle
arrangement the history macros leave a neck of 30.7 um at mid-width, and the
rows west of it and along the line buffers are the most crowded. The corners
arrangement is kept. Both study layouts ended with 10 router violations on M8
(min step) between supply nets alone, which run 10a removes.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Gain
   * - 10a
     - The study's corners layout, with four changes. The M8 straps now end
       beyond the pads of stacks that a rail's end cuts short, since the
       pad stood 0.054 um past the strap and left two steps too short for
       the deck. The M9 straps run to the north and south die edges (review
       V1). The record ports' buffers join the FIFO's region (V3). Shift is
       timed with ``scan_en`` free at both corners from the tree on, and
       hold is repaired in both modes (K2).
     - Router violations 10 to 0. ``m_axis_rec_tready``'s class from +7.8 to
       +35.0 ps. Sign-off's timing groups passed (``--only``): setup
       +14.8 ps, hold +8.6 ps at FF in both modes, shift setup +1.350 ns,
       crossings 11 of 11 in both modes (K1). 1,128 hold cells, 9 of them
       for shift ends. But ``clk``'s insertion rose to 185.7 to 304.8 ps,
       and the integration trial failed (below).
   * - 10b
     - 10a with the shift mode loaded only after the tree, to test whether
       the second mode had lengthened it
     - None: the tree builder gave the same tree (latency 268.1 to 293.3 ps
       at its own estimate), so the shift mode was not the cause. Stopped
       after the tree and dropped. A placement of the same flow without the
       port buffers in the region gave 233.5 to 260.9 ps, and the study's
       217.7 to 247.4 ps, so the builder's latency moves by some 30 ps with
       the placement alone.
   * - 10c
     - A buffer at each clock pin, 2 um inside the core, drives the trunk
       (``flow/cts.tcl``). In 10a the tree's root stood at (80.2, 139.1) um,
       115 um from ``clk``'s pin, on an unbuffered port net.
     - Insertion at SS 172.0 to 285.8 ps (10a: 185.7 to 304.8), the trunk
       branches at (72.8, 114.1) um near the core centre, setup at the
       final stage +16.8 ps (10a: +12.5), 426 fewer cells, and the
       integration trial passes.

Run 10c's final stage, from its log (``build/final/eco.log``):

.. code-block:: text

   Timing route_wires: setup WNS 16.6 ps, TNS 0.0 ps (SS); hold WNS 25.5 ps (SS), 6.8 ps (FF), TNS 0.0 ps; shift hold WNS 25.5 ps (SS), 6.8 ps (FF)
   Vt mix swapped: SLVT 1389 (2.2%), LVT 13246 (21.0%), RVT 48394 (76.8%)
   ECO: 235 nets rerouted
   Router violations: 0, of which 0 between supply nets alone ()
   Timing final: setup WNS 16.8 ps, TNS 0.0 ps (SS); hold WNS 25.4 ps (SS), 10.1 ps (FF), TNS 0.0 ps; shift hold WNS 25.4 ps (SS), 10.1 ps (FF)
   Cells: 63137, SLVT 1389 (2.2%), utilization 55.7%

The global route's congestion rounds ended with no edge over capacity (3 on
3 edges before the last extra round), and its tightest area, at
(71.8, 39.9) um, is 98% full.

Worst paths after closure
-------------------------

From sign-off's reports (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``, ``timing/shift/FF/hold.rpt``):

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_classifier.spread[2]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_classifier.band_q[20]$_DFF_P_
                                           0.0200   slack (MET)
   Startpoint: s_axis_pix_tdata[51] (input port clocked by clk)   (hold, FF, func and shift)
   Endpoint: u_pixel_in.pin_data[51]$_DFF_P_
                                           0.0086   slack (MET)

Shift setup at SS has +1.352 ns. The loops timed on their own on the final
layout (``make path-classes``, ``10_path_classes.rpt``): correction loop
+17.8 ps, tracker position +18.2 ps, peak select to integrator +24.2 ps.
``m_axis_rec_tready`` has +39.8 ps, and the record outputs and pixel inputs
keep over 100 ps. ``make rank-paths`` (``10_rank_paths.rpt``) gives 200 paths
through the rank units, the worst at +17.4 ps, with 56.7 ps of wire delay on
the median path, 7.1% of the period.

Hold cells
----------

``make hold-cells`` on run 10c, each cell under the mode of the worst hold
path through it:

.. code-block:: text

   639 hold cells
   By mode of the worst end              cells  share
   func                                    634  99.2%
   shift                                     5   0.8%
   By mode and cause
   func     skew between tree branches                  393
   func     port budget                                 226
   func     none: the end meets hold without it          11
   shift    port budget                                   5
   func     OCV on the uncommon clock path                2
   func     several terms                                 1
   func     SRAM hold time                                1
   PASS hold_cells: 639 hold cells, limit 1800

The five shift cells stand at scan-enable pins, whose ``scan_en`` input
delay counts from the mean clock arrival (review K2). The peak select holds
351 of the skew cells, as in release 2.0, and the pixel inputs 193 of the
port-budget cells, whose registers are clocked later than the mean
arrival from which the pixel inputs' delay counts. Run 10a had 1,128, 370 of them not needed on
its final wires; the pin buffer's shorter tree left 11 such cells in 10c.

Floorplan and scan targets
--------------------------

``make floorplan-check`` holds the floorplan and placed layout to the
targets of release 3.0 and passes on run 10c. On release 2.0's own
floorplan and placement (built at 7ef4bc0 in a second folder) the same
check fails 15 items: the outline (height over width 0.669), six macros off
their edges or facing, the missing FIFO region, the pin edges (170 south, 67
north), their groups, layers (M5) and bus order, and both supply nets'
straps, which stop short of the die edges.

Release 2.0's ``pwdata[2]`` trial miss (K4)
-------------------------------------------

Release 2.0's layout was built again at 7ef4bc0 in a second folder, its
trial repeated (``pwdata[2]`` hold 53.5 ps in the block and 28.4 ps through
the model at SS, 25.4 and 9.3 ps at FF), and its shortest hold path taken
apart with ``checks/pwdata_hold_probe.tcl`` in both timers. Both ends run
through an AO332x1_ASAP7_75t_R (``u_apb._0625_`` and ``u_apb._0632_``) whose
A2 and A3 pins share one net. The A2 fall arc of ``u_apb._0625_``:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - Slew, load (Ceff)
     - Table by hand
     - OpenROAD
     - Router, table read
     - Router, arc used
   * - SS
     - 54.475 ps, 0.576 fF
     - 49.698 ps
     - 49.700 ps
     - 49.717 ps
     - 29.629 ps
   * - FF
     - 42.414 ps, 0.687 fF
     - 26.335 ps
     - 26.334 ps
     - 26.335 ps
     - 15.316 ps

The hand read (``checks/liberty_arc.py``) takes the shortest of the pin's 19
arcs, the one with A1 and A3 held at 1, from the RVT AO tables. The load lies
below the tables' first point (0.72 fF), so both the script and the timers
extend the first cell; held at the edge instead, the SS value is 1.05 ps
higher. The script refuses such a point unless told to extrapolate, and was
seen to fail on a missing cell, a missing arc, a slew outside the table and
a missing file. OpenROAD agrees with the table within 0.002 ps. The router,
which writes the views, reads the same value and then takes 20.1 ps (SS) and
11.0 ps (FF) off it, because it times inputs on one net as switching
together, which no table of the cell describes. With the derates that cut is
19.5 ps of the trial's 25.1 ps at SS and 10.5 of 16.1 ps at FF. The rest,
5.6 to 6.2 ps, is the difference that every ``pwdata`` bit shows between
model and block. The model is the pessimistic side for that hold. Views
written with the router's joint inputs turned off were not built, so the
trial was not repeated on them.

Before and after
----------------

Figures are the sign-off command's at SS with 5% OCV unless named; hold
cells, insertion and the Vt mix are the own checks'.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 09b (release 2.0)
     - Run 10c (release 3.0)
   * - Die; height over width
     - 206.658 x 138.240 um; 0.669
     - 137.700 x 207.360 um; 1.506
   * - Pins
     - 170 south, 67 north, M5
     - 170 west, 67 east, M4
   * - Setup, ``func``; TNS
     - +22.1 ps; 0
     - +20.0 ps; 0
   * - Hold at FF, ``func`` and ``shift``
     - +8.6 ps (``scan_en`` held in shift)
     - +8.6 ps (``scan_en`` timed in shift)
   * - Shift setup at SS
     - +1.246 ns
     - +1.352 ns
   * - Logic power: clock, sequential, combinational
     - 17.98 mW (5.42, 9.77, 2.79)
     - 18.23 mW (5.52, 9.85, 2.86)
   * - Total power on the workload
     - 86.20 mW
     - 86.51 mW
   * - Leakage, SRAM models' 1.03 mW in it
     - 1.39 mW
     - 1.45 mW
   * - SLVT, LVT, RVT cells
     - 1.8%, 17.9%, 80.3%
     - 2.2%, 21.0%, 76.8%
   * - Placed cells (680 spare)
     - 62,307
     - 63,137
   * - Cell area
     - 10,650.7 um2
     - 10,766.0 um2
   * - Hold cells (shift)
     - 576
     - 639 (5)
   * - Clock insertion at SS, most
     - 264.1 ps
     - 285.8 ps
   * - Static drop, VDD and VSS
     - 1.31%, 1.33%
     - 1.16%, 1.22%
   * - Signal wire
     - 529,444 um
     - 564,254 um
   * - Mutants, all and control; coverage
     - 26 of 30, 19 of 20; 99.2%, 98.2%
     - 26 of 30, 19 of 20; 99.2%, 98.2%
   * - DRC; LVS
     - 0; pass
     - 0; pass

Against the goals in the locked limits: logic power 18.23 mW (at most
20.0), leakage 1.45 mW (at most 2.0), cell area 10,766.0 um2 (at most
11,700), die 28,553.5 um2 (at most 28,569) at 1.506 (1.47 to 1.53), 3 sites
a cycle and 21 cycles of latency. Against release 2.0 the tall outline has 6.6% more
wire, 830 more cells (63 of them hold cells) and 0.25 mW more logic power;
the rest of the cells were not split by cause.

Release run
-----------

Release 3.0 is commit c0c3ca5. ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout with an empty HOME rebuilt every stage to the final DEF
prefix c39afa67d24fc0eb, run 10c's, and ended ``SIGNOFF PASS`` for
``lampasas_vcc_column`` (30 checks, the record included) with every own
check passing, in 49 min 15 s beside a CI run on another clean checkout,
which passed in 15 min 29 s.

What was not checked
--------------------

- The drop with the chip's own bump points. Sign-off feeds every M9 pin, and
  the chip feeds the column's joined straps from above; the block's share
  with a given bump pitch was not computed.
- No flat timing of a column of four, and no crosstalk timing.
- The timing models carry no shift arcs; shift at the top was not timed.
- Release 2.0's views were not written again with the router's joint inputs
  off, and whether the silicon switches an AO332 as fast as the router's cut
  says was not simulated.
- The tree builder's latency moved by some 30 ps with the placement alone
  (10b); the cause inside the builder was not traced.
