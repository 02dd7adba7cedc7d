Run 11: release 4.0, the 1k-line derivative
============================================

Release 4.0 is release 3.0 with memories deep enough for lines of up to
1,024 pixels and rows of up to 384 sites: 128 x 64 register files for the
line and row buffers and 256 x 256 RAMs for the history (Lampasas-VCC
specification, The 1k-line derivative). Run 11 covers the trial synthesis and
the outline, a study of two macro arrangements (11a), and two passes of the
kept arrangement, of which 11c is the release 4.0 layout. Its figures come
from ``signoff run --only`` with ``--record`` in the working tree, on 17
checks (bench, placement, size, crossings, parasitics, electrical, slack,
corners, power, ir, routing, exceptions, constrained, clocks, sdc, rebuilt
and goals), all passing, and from the project's own checks, all passing.
Run 11c's final DEF has the SHA-256 prefix 4b286703590a34fd. Release 4.0 is
commit 1eabd51: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of it, with an empty HOME, rebuilt the final DEF to that digest and
ended ``SIGNOFF PASS`` for ``lampasas_vcc_1k`` (30 checks; frozen, antenna,
levels and faults not applicable) with every own check passing, in 51 min
33 s beside a CI run (see Release run).

.. image:: 11_layout.png

The picture is run 11b's routed layout (``make record-pictures RUN=11``),
beside ``11_placed.png`` and ``11_congestion.png`` from the same command.

Trial synthesis and outline
---------------------------

The first synthesis of the release 4.0 RTL, which passed every bench case,
gave these figures against release 3.0's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Synthesis
     - Release 3.0
     - Release 4.0
   * - Cells
     - 56,887
     - 61,514
   * - Registers
     - 15,335
     - 16,678
   * - Cell area, macros left out
     - 8,812 um2
     - 9,494 um2 (plan: 9,400)
   * - Worst slack, ideal clocks, wires by fanout
     - -65.6 ps
     - -74.1 ps

The floor plan counts that netlist as 9,610.3 um2 of cells and 7,271.4 um2 of
macros. Its first placement on a provisional core of 154.062 x 233.280 um
(46.97%) met 800 ps at SS with +19.7 ps after the placement's repair, with
scan flops, clock gates, the 5% derates and the clock uncertainty. Every
path class of ``make path-classes`` had slack there, the tracker's position
add +67.5 ps and the correction loop +26.6 ps, so no path was shortened in
the RTL, and the RTL was frozen at that netlist. The outline that the
netlist fills to 46% or a little more, in whole sites and eight-row steps,
is a core of 155.520 x 235.440 um (46.11%) and a die of 159.840 x 239.760 um
(38,323.2 um2, height over width 1.500).

Before any layout of the frozen netlist, the plan was read by a reader who
had no part in it (review N1 to N11). Its findings changed the gap between
the inner line buffers (13.44 to 13.92 um, so that ``tuser`` and ``tlast``
no longer faced a keep-out), the FIFO region (34.0 um tall, centred on the
record pins, in place of the whole 63.1 um slot), the floorplan check (three
items added, each seen failing), and the plan's estimates of area and power,
which it showed to be within 1% and 2% of the goals.

Arrangement study
-----------------

Both arrangements went to the final stage from the frozen netlist with
release 3.0's flow, in two build folders at commit 8320f99 (corners by
default, middle with ``MACRO_ARRANGEMENT=middle``). The power and drop are
``signoff run --only power,ir`` on each final layout, and the cell area the
command's ``placement`` figure. The specification (Arrangement study) gives
the full table.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - corners
     - middle
   * - ``clk`` insertion at SS after the tree, on the final layout
     - 343.4 ps, 318.7 ps
     - 324.9 ps, 306.2 ps
   * - Global route, first pass: gcell edges over capacity
     - 2,618
     - 3,731
   * - Setup slack on the final layout, rank paths' worst
     - +9.7 ps, +9.7 ps
     - +14.2 ps, +16.4 ps
   * - Cell area, hold cells
     - 11,682.5 um2, 1,051
     - 11,751.4 um2, 853
   * - Logic power, leakage, drop
     - 19.43 mW, 1.44 mW, 1.03%
     - 19.67 mW, 1.47 mW, 1.29%

.. image:: 11_study_corners_congestion.png
   :width: 45%

.. image:: 11_study_middle_congestion.png
   :width: 45%

The middle arrangement missed the cell area goal by 51 um2, so the corners
arrangement was kept. In the middle one the history macros split the logic
into two halves joined by a 63 um neck, and the congestion map shows the
mouths of their 523-pin edges and the neck crowded. In the corners one the
crowding is at the history macros' west edges and along the line buffers.
The corners arrangement's insertion after the tree, 343.4 ps on placement
estimates, is over the plan's 335 ps decision figure (review N6), and the
tree was not changed. On the routed wires it was 318.7 ps.

Drive steps
-----------

The corners layout ended 17.5 um2 inside the cell area goal. Of the 916 um2
of cells that it added over run 10c, 500 um2 are flops and 312 um2 logic
gates, which the frozen RTL brings. The rest is 33 um2 of hold cells, 31 um2
of clock buffers, 24 um2 of repair buffers and 18 um2 of spare cells (48
groups, up from 40). A step after the tree now
moves logic cells one drive down where their setup paths keep 25 ps, in
rounds above 150, 120, 100 and 80 ps of slack (``flow/size_recovery.tcl``).
Its first form took back every round on the corners tree. A path through
full adders lost 10 ps while no swapped cell stood on it or on its output
nets, and the take-back looked no further; the swaps that slowed it were on
the other nets of its cells. That form was reverted before it reached a
layout. With every cell beside a late path taken back as well, and
flops left at their drive, the step gave back 73.5 um2 on run 11b's tree.

Runs 11b and 11c
----------------

Run 11b added the drive steps to the corners layout: 73.5 um2 given back on
the tree, setup +15.9 ps and hold +10.3 ps at FF in the flow's own timing.
Its last ECO round rerouted 60 nets, and one pin of the line buffers' read
logic then stood at 320.1 ps against its 320 ps slew limit. Run 11c gives
that round's design repair 10% of slew and load in hand, and ends with no
limit violation. These are the stage lines of 11c:

.. code-block:: text

   Drive steps gave back 73.5 um2
   Timing cts: setup WNS 14.5 ps, TNS 0.0 ps (SS)
   Router violations: 0, of which 0 between supply nets alone ()
   ECO: 196 nets rerouted
   Timing final: setup WNS 15.9 ps, TNS 0.0 ps (SS); hold WNS 25.7 ps (SS), 10.3 ps (FF)
   Clock clk at SS: 16304 sinks, insertion 183.9 to 319.0 ps, skew 96.8 ps
   Limit violations: 0

And the sign-off command's, on 11c:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   goals logic_power_mw pass 19.506 (at most 20)
   goals cell_area_um2 pass 11656 (at most 11700)
   ir drop/VSS pass 0.8581 % (at most 3), 5.41 mV at u_gather.u_rowbuf_1.u_macro

The drive steps gave back 73.5 um2 on the tree, but the layout ended only
26.6 um2 below the study's corners layout (11,655.9 against 11,682.5 um2),
because the repairs that follow took most of it again. Cell area keeps
44 um2 to its goal.

Worst paths
-----------

Every path class meets 800 ps on the final layout (``11_path_classes.rpt``).
The tightest are the SRAM writes (+15.9 ps), the rank network and the
correction loop (+16.0 ps), the peak to integrator loop (+16.2 ps) and the
tracker (+16.2 ps). The tracker's position add, which took the eleventh
integer bit, has +49.4 ps. The rank-path report (``11_rank_paths.rpt``)
gives +16.0 ps for the worst of 200 paths, 73.2 ps of wire delay on the
median path and 121.8 ps (81.9 um of routed nets) on the worst.

Hold cells
----------

``make hold-cells`` counts 880 hold cells against the limit of 1,800, 877 of
them for ``func`` ends and 3 for ``shift`` ends (``scan_en`` at the port
budget).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cause
     - Cells
     - Share
   * - Skew between tree branches
     - 449
     - 51.0%
   * - None: the end meets hold without it
     - 236
     - 26.8%
   * - Port budget
     - 174
     - 19.8%
   * - SRAM hold time
     - 14
     - 1.6%
   * - OCV on the uncommon clock path, uncertainty, several terms
     - 7
     - 0.8%

Half of them (461) end in the peak select, as in release 3.0. 236 cells
stand at ends that meet hold without them on the final wires; they were not
taken out.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 10c (release 3.0)
     - Run 11c (release 4.0)
   * - Die, height over width
     - 137.700 x 207.360 um, 1.506
     - 159.840 x 239.760 um, 1.500
   * - Setup at SS, hold at FF (``func`` and ``shift``)
     - +20.0 ps, +8.6 ps
     - +16.9 ps, +8.1 ps
   * - Shift setup at SS
     - +1.352 ns
     - +1.266 ns
   * - Cells (spare), cell area
     - 63,137 (680), 10,766.0 um2
     - 69,341 (816), 11,655.9 um2
   * - Hold cells (shift), SLVT share
     - 639 (5), 2.2%
     - 880 (3), 2.7%
   * - ``clk`` insertion at SS
     - 172.0 to 285.8 ps
     - 183.9 to 319.0 ps
   * - Logic power (clock, sequential, combinational)
     - 18.23 mW (5.52, 9.85, 2.86)
     - 19.51 mW (6.04, 10.42, 3.04)
   * - Leakage, total power on the workload
     - 1.45 mW, 86.5 mW
     - 1.50 mW, 101.8 mW
   * - Static drop, VDD and VSS
     - 1.16%, 1.22%
     - 0.84%, 0.86%
   * - Routed wire
     - 564,254 um
     - 634,806 um
   * - Sites a cycle, latency
     - 3, 21 cycles
     - 3, 21 cycles

The workload changed with the release. Release 4.0's runs 1,024-pixel lines
with 384 sites, and its macro power counts 34 mW of assumed array power in
place of 20, so the total power and the drop are not comparable with release
3.0's. The drop is lower than release 3.0's although the macros draw more,
and lower than the study's corners layout (1.03%); the cause was not traced.

Hand-off
--------

``views/4.0`` holds the LEF, both timing models and the chain list, and the
command's ``rebuilt`` check finds them equal to the build. ``make
compare-views`` against release 3.0's models gives ``clk``'s tree delay 29
to 31 ps longer at SS (the longer path from the pin), the record outputs'
median 9.7 ps earlier (56 ps earlier to 45 ps later), and
``m_axis_rec_tready`` within 17 ps.

``make integration-trial`` fails on release 4.0's views. Nine port slacks
differ from the block's own timing by more than its 15 ps tolerance, all on
the side where the model is the more pessimistic: ``paddr`` and ``prdata``
setup at SS by up to 20.5 ps (with 1.23 ns of slack left), ``prdata`` hold at
SS by 15.3 ps, and ``m_axis_rec_tready`` hold at SS by 15.1 ps (32.2 ps left
through the model). Every other port agrees within 12.2 ps at both corners.
The ``clk`` ports differ by 9 to 11 ps throughout, output setup worse and
input setup better through the model, as a clock latency about 10 ps longer
in the model would give, but the cause was not traced.

Not checked
-----------

- The working tree ran 17 of the command's checks on run 11c; the whole
  command ran on it in the release run. The DRC deck ran on 77 of the die's
  384 windows, as the command draws them.
- The integration trial's differences above were not traced.
- No flat timing of a column of four and no crosstalk timing were run.
- The 236 hold cells that the final wires do not need stay in.
- The corners arrangement was kept with 343.4 ps of insertion after the
  tree, over the plan's decision figure of 335 ps, without the change to the
  tree that the plan asked for first.

Release run
-----------

Commit 1eabd51 was cloned afresh and built with an empty HOME by ``make
signoff SIGNOFF_FLAGS=--release``, while CI ran on a second clone.

.. code-block:: text

   sha256 build/final/lampasas_vcc.def: 4b286703590a34fd...
   PASS  drc          3 of 3 items passed (77 of 384 windows)
   PASS  mutants      86.667 % (at least 85), 26 of 30; control 18 of 20
   PASS  coverage     99.18 % of lines, 98.169 % of branches
   PASS  record       every figure within 2% of runs/signoff.csv
   SIGNOFF PASS lampasas_vcc_1k: 30 passed; not applicable: frozen, antenna, levels, faults
   real 51m33.171s

CI (``.ci/run``, empty HOME) passed on the clean clone of 1eabd51 in 14 min
28 s.
