Run 08: release 1.3, a metal-only ECO with spare cells
=====================================================

Release 1.3 leaves a site whose footprint value is zero unclassified and reads
version 3 in ``ID`` (Lampasas-VCC interface, Zero sites). It is made on
release 1.2's routed database (run 07, final DEF digest 2fec4f0f5b3b909e) in
the metal layers alone: 46 spare gates in 7 of the 40 groups are taken off
their tie cells and wired into the logic, and only wires and vias change. The
release 1.2 sources, flow and constraints stay as they are, so ``make`` still
rebuilds release 1.2, and the sign-off configuration
``signoff/lampasas_vcc_eco.toml`` holds the result to release 1.2's ports,
pins, pin order, outline, base layers, placement and clock tree.

.. image:: 08_eco.png

The picture is drawn by ``make v1_3-record-pictures``. It shows the whole
block without wires, with the spare cells that release 1.3 uses in green and
the 634 that stay free in yellow. ``08_eco_detail.png``
is the rank units' corner at 0.1 um a pixel with the new nets highlighted: the
three lanes' zero tests to the right and the wires to their ``invalid_q2``
flops.

The change
----------

The RTL change is ``eco/patches/10_rtl_zero_sites.patch``. Each lane's rank
unit sets ``invalid_q2`` also when ``value_q1`` is zero, and ``ID_VALUE``'s
version byte becomes 3. The classifier already leaves a site with an invalid
flag unclassified, and the record takes its value from the value itself, so a
zero site reads class 3 and value 0 with nothing else changed. The model,
cases and bench changes are ``20_model.patch`` and ``30_bench.patch``, which
were written from the interface alone. ``make`` applies the three patches to a
copy of ``rtl/``, ``tb/`` and ``model/`` under ``build/v1_3``, which is the 1.3
design that the ECO configuration's design, bench, mutant, coverage and
equivalence checks read. Synthesis of the copy gave 56,319 cells.

The logic enters in the rank unit's second stage, chosen by slack on the 1.2
layout at SS: the ``invalid_q2`` D pins had 364 to 380 ps and the
``value_q1`` outputs 680 ps, against 47 to 91 ps at ``out_value`` and the
block's tightest path in the classifier's compare (specification, Release 1.3
change).

Spare cells used
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Group
     - Use
     - Cells
   * - (5, 3), (5, 4)
     - lane 0 zero test
     - (5, 3): NAND2 x 2, OAI21, AND2, AO22 x 2, NOR2 x 2; (5, 4): NAND2 x 2,
       OAI21, AND2, AO22 x 2, NOR2
   * - (5, 2), (6, 1)
     - lane 1 zero test
     - (5, 2): NAND2 x 2, OAI21, AND2, AO22 x 2, NOR2; (6, 1): NAND2 x 2,
       OAI21, AND2, AO22 x 2, NOR2 x 2
   * - (6, 3), (7, 3)
     - lane 2 zero test
     - (6, 3): NAND2 x 2, OAI21, AND2, AO22 x 2, NOR2; (7, 3): NAND2 x 2,
       OAI21, AND2, AO22 x 2, NOR2 x 2
   * - (1, 3)
     - ``ID`` bit 8
     - AND2

No spare flop, inverter, buffer, XOR2 or OR2 is used. The other 33 groups and
the unused cells of these seven stay tied, and ``doc/spare_cells.csv`` marks
the 46 cells in its last column. The spare-cell check on the ECO layout gives
at least 9 spare flops and 49 free gates within 40 um of every unit's centre
(``u_reset_apb``, the fewest), so a change of release 1.1's size can still be
made near any unit. The rank units and classifiers lost the most: lane 0's
rank unit keeps 16 flops and 77 gates, with 37 used gates in that radius.

ECO steps
---------

``eco/zero_sites.tcl`` opens release 1.2's final database and starts an
incremental global route. For each lane it reads the 16 ``value_q1`` flops'
QN nets (high for a zero bit) and the net on ``invalid_q2``'s D pin, takes
the lane's two groups, and builds the 16-input AND in four levels, each gate
the nearest free one of its kind to its inputs and the bits paired by place.
The last gate is an AO22 whose B pair takes the old D net, so the flop loads
``invalid_q1`` or a zero value. For ``ID`` it finds, in ``prdata[9]``'s AND5,
the one input whose cone holds only ``paddr[11:2]`` (the ID address select,
active low) and puts ``spare_1_3_and2`` between ``prdata[8]``'s AND5 and its
inverter with that select on its second input. Every spare cell is checked
against the committed list (master, place, orientation) and its ties before it
is taken; the script stops on any mismatch, on a net shared where it expects
one load, and if the cell count changes. The 106 changed nets (value bits,
old D nets, tie nets, the new nets and the ``prdata[8]`` nets) lose their
wires and are routed again by the incremental global and detailed route. The
detailed route ended with 0 violations (2 counted among cells at the start,
as on release 1.2). ``eco/zero_sites_final.tcl`` extracts the wires and times
every pin of the change; a path below 0 ps of setup or 10 ps of hold would
stop it, since no repair cell may be added. None did.

The 106 nets now hold 1,828 um of wire: 133 um on M2, 395 on M3, 543 on M4,
503 on M5, 125 on M6 and 129 on M7, and none on M1 outside the cells' pins.

Changed paths
-------------

Worst slack through each changed end, on the ECO stage's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - End
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - lane 0 ``invalid_q2``
     - +300.3 ps
     - +117.0 ps
     - +51.7 ps
   * - lane 1 ``invalid_q2``
     - +230.5 ps
     - +169.9 ps
     - +72.8 ps
   * - lane 2 ``invalid_q2``
     - +209.8 ps
     - +157.1 ps
     - +70.1 ps
   * - ``prdata[8]``
     - +1200.8 ps
     - +249.6 ps
     - +120.7 ps

The block's worst paths are release 1.2's and unchanged (flow report: setup
+20.1 ps at SS, hold +10.0 ps at FF, before and after).

Sign-off
--------

The ECO configuration's whole run, in the working tree at 62817bc with
``--record``, ended::

    PASS  frozen       7 of 7 items passed, 337 s
    PASS  slack        36 of 36 items passed, 409 s
    PASS  equiv        6 of 6 items passed, 528 s
    PASS  lvs          7 of 7 items passed, 542 s
    PASS  drc          3 of 3 items passed, 1791 s
    PASS  mutants      2 of 2 items passed, 1914 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS lampasas_vcc-eco: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` compared the final DEF with release 1.2's on ports, pins, pin
order, outline, base layers, placement and clock tree, and the goals hold
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at
0 (all 0); the command counted 107 nets rerouted. ``equiv`` proved the final
netlist equal to the resynthesized patched RTL, and the project's own layout
equivalence proved it equal again. The release run of both configurations is
in the last section.

Before and after, sign-off figures of run 07 (release 1.2) and run 08:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 07
     - Run 08
   * - Setup at SS, ``func``; TNS
     - +27.4 ps; 0
     - +27.4 ps; 0
   * - Hold at FF, ``func`` and ``shift``
     - +8.8 ps
     - +8.8 ps
   * - Setup at SS, ``shift``
     - +1.262 ns
     - +1.242 ns
   * - Static IR drop, VDD and VSS
     - 1.21%, 1.23%
     - 1.21%, 1.23%
   * - Power on the workload at SS
     - 79.73 mW
     - 79.73 mW
   * - Logic power: clock, sequential, combinational
     - 4.972, 8.795, 2.510 mW
     - 4.973, 8.796, 2.512 mW
   * - Leakage; macros
     - 1.352 mW; 63.45 mW
     - 1.352 mW; 63.45 mW
   * - Cells; cell area
     - 62,010; 10,622.2 um2
     - 62,010; 10,622.2 um2
   * - Spare cells free
     - 680 (40 groups)
     - 634 (46 used in 7 groups)
   * - Wire; vias
     - 518,898 um; 685,700
     - 520,476 um; 686,424
   * - DRC (windows the command draws); LVS
     - 0; pass
     - 0; pass
   * - Hold cells (own check)
     - 922
     - 922
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The mutant draw on the patched copy left the same five survivors as release
1.2 (the review table's Surviving mutants), none in the new logic, and
coverage stayed at 99.4% of lines and 98.4% of branches.

Tests
-----

Five new cases in the copy's ``tests/cases`` check every outcome of the
interface's Zero sites table against the patched model: ``zero_lone_sites``,
``zero_blank_row``, ``zero_ref_thresholds``, ``zero_edges_mask`` and
``zero_beat_slots``, each replayed after one of release 1.2's twelve bench
runs, since the bench allows twelve. ``make v1_3-cases-on-1_2`` runs the copy's
bench with these cases on the release 1.2 RTL, one case a run, and all five
fail there (for example ``zero_lone_sites``: ``beat 1 0201200000002000
unexpected``, a zero site reported as an open). Two outcomes of the table,
a zero site with an invalid reference and ``MASK`` = 0 with ``REPORT_ALL``
clear, read the same in both releases, so they are regression checks only;
the case that holds them fails on release 1.2 through its ``MASK`` = 0 frame
with ``REPORT_ALL`` set. The model's own tests check the table's numbers and,
over 2000 random draws, that a zero reference never raises ``v3``, ``v5`` or
``v8``. The existing cases change only in their ``ID`` reads.

Own checks on the ECO layout (``make v1_3-own-checks``) all passed: scan shift
through the eight chains, the four-state start-up run of the patched RTL,
floorplan and scan targets, clock insertion (259.9 ps), SLVT share (1.7%),
hold cells (922), the spare cells (46 in use by 1.3, 634 tied), the LEF
against release 1.1's and release 1.2's, the rank-path report written again,
and the layout's equivalence with the patched RTL. The rank-path report
(``08_rank_paths.rpt``) reads a worst slack of 22.2 ps over its 200 paths
(run 07: 22.4 ps) and a median path's wire delay of 80.5 ps (79.5 ps). The
rerouted value bits lie in the rank units, but which paths moved was not
traced.

Integration trial and the prdata probe
--------------------------------------

``make integration-trial`` on the 1.3 views still fails by its 15 ps
tolerance on the same two bits (``prdata[21]`` 211.5 ps in the block and 196.1
ps through the model, ``prdata[24]`` 212.5 and 194.4 ps), and stays a listed
miss. Run 07's record explained it, unproved, by a model that pairs the
earliest register clock with the shortest data path. ``make prdata-probe``
tests that: for every ``prdata`` bit it compares the model's shortest arc with
the block's shortest real register path (clock and data together), with the
bit's earliest clock plus its shortest data path taken apart, and with the
bus's earliest clock, in the timer that writes the views and in the trial's.
Fixed in advance, the explanation stands if the model sits on the figure taken
apart where that lies 6 ps or more below the real one, and is refuted if it
sits on the real one there. On the 1.3 views, at SS with ``pclk`` driven::

    Cases, views timer, pclk driven: 0 apart, 21 together, 0 below, 29 no test, 0 other
    RESULT prdata_probe: refuted: the arcs match the paths taken together or lie below them taken apart, never apart (pclk driven, views timer)

In all 21 cases that tell the two apart the model sits on the real path, so
the explanation is refuted, as it was on release 1.2's views. The two failing
bits' falling edges are "no test" cases: their earliest-clock register also
has the shortest data path. The model equals the block's shortest path in
the timer that writes the views (``prdata[21]`` falling 329.3 ps with
``pclk`` undriven), while the trial's timer reads the same path 25 ps longer,
nearly all of it in one AO332x2 arc (52.5 ps against 77.4 ps on
``prdata[24]``, at the same slew and load). Why the two timers differ there
was not found, so the open item now names a timer difference, not the
model's construction.

Not checked
-----------

- The chip's flat timing with the block, and crosstalk, as for release 1.2.
- The zero test at ``R`` = 1, eight or more zero references, and ``K`` below
  4 have no bench case (review rows Z5 and Z9).
- A site only partly in a blank has no case of its own (Z3).
- Via counts by layer for the rerouted nets were not taken; the wire by layer
  comes from the final DEF.
- No spare flop was used, so the scan rule for a used spare flop was tested
  only on the spare check's own test layout.

Release run
-----------

Release 1.3 is commit f09ba22. ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of it, with an empty ``HOME``, rebuilt release 1.2 to its final
DEF digest 2fec4f0f5b3b909e (run 07's), applied the ECO to the final DEF
digest b1fcc0958939e073 (run 08's), and ended::

    SIGNOFF PASS lampasas_vcc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lampasas_vcc-eco: 31 passed; not applicable: antenna, levels, faults

with every own check passing on both layouts, in 81 min 30 s. The
continuous-integration script passed on a clean clone of f09ba22 in 15 min
27 s, with the ECO configuration's lock, design and bench checks on the
patched copy.
