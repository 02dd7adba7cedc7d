Run 09: release 2.0, the 1.25 GHz grade
=======================================

Release 2.0 is release 1.3's RTL at 800 ps, laid out again on release 1.2's
outline and pins (Lampasas-VCC specification, The 1.25 GHz grade). Run 09a
is the study: release 1.2's flow with nothing changed but the period. Run
09b adds the 10% derate on the SRAMs' setup and hold checks that the plan's
review asked for (T3) and is the release 2.0 layout. Both were signed in the
working tree with ``make signoff``, 09b with ``SIGNOFF_FLAGS=--record``, at
the commit before this record's, and both ended with every sign-off check
and own check passing. The final DEF of run 09b has the SHA-256 prefix
6cb9d039392646d9.

.. image:: 09_layout.png

The picture is run 09b's routed layout (``make record-pictures RUN=09``, kept as ``09_layout.png``),
beside ``09_placed.png`` and ``09_congestion.png`` from the same command.

Study
-----

Each ``clk`` end's worst setup path at SS, classed by where it starts and
ends (``make path-classes``), after the placement's repair with ideal clocks,
after the tree, and on the final layout. These are run 09a's lines for the
classes that the records pointed at; the specification has the whole table.

.. code-block:: text

   class           endpoints  <0 ps  <30 ps  worst_ps  stages, SLVT/LVT/RVT (placed)
   classifier            873      0       4      16.6  26, 15/5/6
   correction_loop       101      0      10      17.3  24, 21/2/1
   peak_to_integrator    146      0       2      18.6  19, 11/7/1
   tready                 16      0       2      19.3  12, 11/1/0
   rank_network         3318      0       2      20.5  15, 1/1/13
   tracker_position       39      0       0      54.0  19, 2/15/2
   record_outputs         66      0       0     161.4  3, 1/0/2
   pixel_inputs           67      0       0     271.9  2, 1/0/1

Every class met 800 ps at placement, after the tree and on the final
layout. The placement's repair put SLVT on the correction loop, peak select
to integrator and ``m_axis_rec_tready``, which the records had judged 37 to
46 ps short with LVT alone, and the threshold swaps after the tree and on
the routed wires took the rest of the block back to RVT and LVT. No RTL
change was needed, so the correction loop, the tracker's one-cycle add and
the latency of 21 cycles stand as in release 1.3.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Gain
   * - 09a
     - Release 1.2's flow and constraints with ``clk`` at 800 ps
     - Sign-off passed at the first try: setup +23.5 ps at SS, hold +8.7 ps
       at FF, 308 hold cells, 2.3% SLVT, leakage 1.45 mW, logic power
       18.22 mW, cell area 10,679.4 um2, drop 1.95% on VDD (at an SRAM
       clock buffer)
   * - 09b
     - The SRAMs' setup and hold checks derated by 10% like their delays,
       early and late (review T3; ``constraints/environment.tcl``)
     - No gain sought: the SRAM paths are timed against a 10% longer setup
       and hold. Synthesis ran again and gave a different netlist. Setup
       +22.1 ps, hold +8.6 ps, leakage 1.39 mW, logic power 17.98 mW, 576
       hold cells

Run 09b's final stage, from its log (``build/final/eco.log``):

.. code-block:: text

   Timing route_wires: setup WNS 13.4 ps, TNS 0.0 ps (SS); hold WNS 16.6 ps (SS), 4.1 ps (FF), TNS 0.0 ps
   Timing routed: setup WNS 16.1 ps, TNS 0.0 ps (SS); hold WNS 14.5 ps (SS), 1.7 ps (FF), TNS 0.0 ps
   ECO: 164 nets rerouted
   Router violations: 0, of which 0 between supply nets alone ()
   Timing final: setup WNS 16.1 ps, TNS 0.0 ps (SS); hold WNS 24.7 ps (SS), 10.1 ps (FF), TNS 0.0 ps
   Cells: 62307, SLVT 1112 (1.8%), utilization 55.2%

The global route's congestion rounds ended with one track over on one gcell
edge, and the detailed route left no violation. Hold cells rose from 308 to
576, mostly 143 cells in the peak select that the last layout did not need
on its extracted wires ("none" below). They were placed by the repair on the
global routes, which the new netlist and placement made different; it was
not traced further.

Worst paths after closure
-------------------------

From sign-off's reports (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: u_tracker.line_index[0]$_DFF_P_
   Endpoint: u_tracker.row_wait[17]$_DFF_P_
                                           0.0221   slack (MET)
   Startpoint: g_lane[2].u_lane.u_peak.out_peak[1]$_DFF_P_
   Endpoint: g_lane[2].u_lane.u_integrator.row_sum[20]$_DFF_P_
                                           0.0222   slack (MET)
   Startpoint: g_lane[1].u_lane.u_correlator.window_2[253]$_DFF_P_  (hold, FF)
   Endpoint: g_lane[1].u_lane.u_correlator.out_window[253]$_DFF_P_
                                           0.0086   slack (MET)

The loops timed on their own on run 09b's final layout (``make
path-classes``, ``09_path_classes.rpt``): correction loop +19.2 ps, tracker
position +25.2 ps, peak select to integrator +18.2 ps. ``make rank-paths``
(``09_rank_paths.rpt``) gives 200 paths through the rank units, the worst at
+20.9 ps, with 57.1 ps of wire delay on the median path, 7.1% of the period.

Hold cells
----------

``make hold-cells`` on run 09b:

.. code-block:: text

   576 hold cells
   By cause                              cells  share
   skew between tree branches              258  44.8%
   none: the end meets hold without it     159  27.6%
   port budget                             149  25.9%
   several terms                             8   1.4%
   SRAM hold time                            2   0.3%
   PASS hold_cells: 576 hold cells, limit 1800

Before and after
----------------

Figures are the sign-off command's at SS with 5% OCV unless named; hold
cells, insertion and the Vt mix are the own checks'.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 08 (release 1.3, 889 ps)
     - Run 09a
     - Run 09b (release 2.0, 800 ps)
   * - Setup, ``func``; TNS
     - +27.4 ps; 0
     - +23.5 ps; 0
     - +22.1 ps; 0
   * - Hold at FF, ``func`` and ``shift``
     - +8.8 ps
     - +8.7 ps
     - +8.6 ps
   * - Shift setup at SS
     - +1.242 ns
     - +1.275 ns
     - +1.246 ns
   * - Logic power: clock, sequential, combinational
     - 16.28 mW (4.97, 8.80, 2.51)
     - 18.22 mW (5.49, 9.85, 2.88)
     - 17.98 mW (5.42, 9.77, 2.79)
   * - Total power on the workload
     - 79.73 mW
     - 86.44 mW
     - 86.20 mW
   * - Leakage, SRAM models' 1.03 mW in it
     - 1.35 mW
     - 1.45 mW
     - 1.39 mW
   * - SLVT, LVT, RVT cells
     - 1.7%, 11.3%, 87.0%
     - 2.3%, 21.1%, 76.6%
     - 1.8%, 17.9%, 80.3%
   * - Placed cells (680 spare)
     - 62,010
     - 62,395
     - 62,307
   * - Cell area
     - 10,622.2 um2
     - 10,679.4 um2
     - 10,650.7 um2
   * - Hold cells
     - 922
     - 308
     - 576
   * - Clock insertion, flops at SS (least, median, most)
     - 217.0, 232.3, 259.9 ps
     - to 281.0 ps
     - 212.5, 232.9, 264.1 ps
   * - Static drop, VDD and VSS
     - 1.21%, 1.23%
     - 1.95%, 1.74%
     - 1.31%, 1.33%
   * - Signal wire
     - 520,476 um
     - 544,400 um
     - 529,444 um
   * - DRC; LVS
     - 0 (59 of 294 windows); pass
     - 0 (59 of 294 windows); pass
     - 0 (59 of 294 windows); pass

Against the release 2.0 goals in ``signoff/lampasas_vcc_1g25.toml``: logic
power 17.98 mW (at most 20.0), leakage 1.39 mW (at most 2.0) and cell area
10,650.7 um2 (at most 11,700). Mutants 26 of 30 and 19 of 20 with the same
five survivors as run 08, none in logic that release 1.3 changed; line and
branch coverage 99.2% and 98.2%.

Release run
-----------

Release 2.0 is commit 7ef4bc0. ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout of it, with an empty HOME, took 35 min 11 s:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lampasas_vcc_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS hold_cells: 576 hold cells, limit 1800
   PASS lef_pins: 239 pins, outline 206.658 x 138.24 um equal to views/1.3/lampasas_vcc.lef
   Verdict: EQUIVALENT (exit 0)

Every own check passed, and the final DEF's SHA-256 prefix was
6cb9d039392646d9, run 09b's, with the figures of the table above. CI
(``.ci/run`` with an empty HOME) passed on a clean clone of 7ef4bc0 in
12 min 41 s, beside the release run.

What was not checked
--------------------

- ``make integration-trial`` on run 09b's views fails on ``pwdata[2]``'s
  hold, 25.1 ps lower through the model at SS and 16.1 ps at FF, beyond its
  tolerance of 15 ps. Its two shortest paths run through AO332x1 cells, as
  the ``prdata`` misses of releases 1.2 and 1.3 did; the cause was not
  traced.
- The drop of 1.95% in run 09a sat at an SRAM clock buffer and fell to 1.31%
  in run 09b with no change to the grid; the cause of the difference was
  not traced.
- ``scan_en`` is held by case analysis in both modes, so its net is timed in
  neither, and no capture mode is timed (review T6).
- The DRC deck ran on the 59 of 294 windows that sign-off draws, the SRAMs
  have typical views only, and ASAP7 has no LVS deck; sign-off's LVS traces
  the metal.
