Run 07: release 1.2 with 10 ps of hold kept for the chip
=========================================================

Run 07 is run 06 (``06_release_1_2.rst``) with one change: the last stage
repairs hold on the extracted wires to 10 ps in place of 5 ps (commits
54751fe and 1eec048; Lampasas-VCC specification, Hold and threshold voltage).
It replaces run 06 as the release 1.2 layout. The signing run was ``make gds
views``, ``make views-commit`` and ``make signoff SIGNOFF_FLAGS=--record`` in
the working tree at commit 1eec048.

.. image:: 07_spares.png

The picture is the final layout without wires, with the 40 spare groups
highlighted (``make spare-picture RUN=07``). The routed picture, the
README's at the time, is ``07_layout.png``, from ``make record-pictures RUN=07``. Every stage before the last is run 06's: the
placement and congestion pictures that the same command wrote were equal to
``06_placed.png`` and ``06_congestion.png`` byte for byte, so they are not
committed again.

Why
---

Run 06 met hold at FF by 3.8 ps in sign-off's timing, from a last repair to
5 ps in the flow's own extraction. A chip that times the block flat, with its
own clock driver and wires in front of the clock pin, reads a block's hold a
few picoseconds worse than the block alone, so 3.8 ps leaves the chip little
or nothing. The margin costs only hold cells where setup allows them.

Run 06's layout was built again on this machine first, at commit 523d6e3: its
final DEF had run 06's SHA-256 prefix 242a7b0c115d2180 and ``make signoff``
ended ``SIGNOFF PASS`` (30 checks) with run 06's figures, under sign-off
1.6d. A trial of the 10 ps margin on a copy of run 06's routed database then
gave the same layout as run 07 below.

The last stage
--------------

From the ECO stage's log (``build/final/eco.log``):

.. code-block:: text

   Routed block: setup 20.1 ps, hold 4.1 ps, 0 limit violations
   [INFO RSZ-0046] Found 243 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 208 hold buffers.
   ECO: 500 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   Timing final: setup WNS 20.1 ps, TNS 0.0 ps (SS); hold WNS 25.3 ps (SS), 10.0 ps (FF), TNS 0.0 ps
   Cells: 62010, SLVT 1046 (1.7%), utilization 55.1%

Run 06 had the same check line and repaired 4 ends (9 nets rerouted). The
stage lets only added or resized cells move, and setup did not change.

Hold cells
----------

``make hold-cells`` on run 07. The check now counts a cell under "none" when
its end meets hold and the last repair's margin (10 ps) without it; run 06's
count used 5 ps, so cells that only the larger margin needs are now counted
under their cause.

.. code-block:: text

   922 hold cells
   By end                                cells  share
   data pin                                881  95.6%
   scan input                               33   3.6%
   SRAM input                                8   0.9%
   By cause                              cells  share
   skew between tree branches              746  80.9%
   port budget                             142  15.4%
   none: the end meets hold without it      24   2.6%
   SRAM hold time                            8   0.9%
   OCV on the uncommon clock path            2   0.2%
   By unit and cause
   correlator     skew between tree branches                  415
   peak           skew between tree branches                  315
   pixel_in       port budget                                 133
   peak           none: the end meets hold without it          21
   gather         SRAM hold time                                8
   PASS hold_cells: 922 hold cells, limit 1800

Run 06 had 714: 397 for skew, 174 "none", 135 for port budgets and 8 for the
SRAMs. Between the two, the 208 new cells and the 150 that left the "none"
group add up to 349 more under skew, 7 more under the port budgets and 2
under OCV; the correlator's skew group went from 116 to 415 cells and the
peak select's from 272 to 315.

Before and after
----------------

Sign-off figures unless a check is named. Release 1.1 is run 05.

.. list-table::
   :header-rows: 1
   :widths: 36 21 21 22

   * - Figure
     - Release 1.1 (run 05)
     - Run 06
     - Run 07
   * - Setup at SS, ``func``
     - +51.8 ps
     - +27.4 ps
     - +27.4 ps
   * - Hold at FF, ``func`` and ``shift``
     - +6.0 ps
     - +3.8 ps
     - +8.8 ps
   * - Hold at TT and SS
     - not recorded, +22.9 ps
     - not recorded, +22.5 ps
     - +17.4 ps, +28.5 ps
   * - Setup at SS, ``shift``
     - +1.354 ns
     - +1.262 ns
     - +1.262 ns
   * - Hold cells (``make hold-cells``)
     - 3,645
     - 714
     - 922
   * - Flops' clock arrival at SS, least, median, most (``make clock-insertion``)
     - 223.7, 242.9, 271.2 ps
     - 217.0, 232.3, 259.9 ps
     - 217.0, 232.3, 259.9 ps
   * - The same at FF
     - 130.8, 141.6, 172.1 ps
     - 126.4, 139.0, 159.3 ps
     - 126.4, 139.0, 159.3 ps
   * - SRAM lead on the flops' median, SS and FF
     - 46 to 63 ps, 19 to 33 ps
     - 45 to 61 ps, 23 to 38 ps
     - 45 to 61 ps, 23 to 38 ps
   * - Power on the workload
     - 81.11 mW
     - 79.73 mW
     - 79.73 mW
   * - Clock, sequential, combinational groups
     - 4.95, 9.55, 3.19 mW
     - 4.97, 8.79, 2.51 mW
     - 4.97, 8.79, 2.51 mW
   * - Logic power (target 17.68 mW)
     - 17.68 mW
     - 16.275 mW
     - 16.277 mW
   * - Macros
     - 63.43 mW
     - 63.45 mW
     - 63.45 mW
   * - Leakage (target 1.50 mW)
     - 1.97 mW
     - 1.35 mW
     - 1.35 mW
   * - Cell area (target 10,720.5 um2)
     - 10,720.5 um2
     - 10,610.0 um2
     - 10,622.2 um2
   * - Cells, functional and spare
     - 63,439 and 0
     - 61,122 and 680
     - 61,330 and 680
   * - Wire length
     - 500,713 um
     - 518,793 um
     - 518,898 um
   * - Vt mix (SLVT, LVT, RVT)
     - 1.9%, 98.1%, 0%
     - 1.7%, 11.4%, 86.9%
     - 1.7%, 11.3%, 87.0%
   * - Static drop, VDD and VSS
     - 1.21%, 1.23%
     - 1.21%, 1.23%
     - 1.21%, 1.23%
   * - DRC
     - 0 (59 of 294 windows)
     - 0 (59 of 294 windows)
     - 0 (59 of 294 windows)

The Vt mix of run 07 is counted from the final netlist (SLVT 1,046, LVT
7,023, RVT 53,941 cells). Coverage (99.4% lines, 98.4% branches) and the
mutants (26 of 30, 19 of 20) do not depend on the layout and are unchanged.
ASAP7 has no LVS deck; the command's trace of the GDS is clean, as before.

Report lines
------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 384 s
   PASS  power        4 of 4 items passed, 1597 s
   PASS  drc          3 of 3 items passed, 1652 s
   PASS  ir           2 of 2 items passed, 1760 s
   PASS  mutants      2 of 2 items passed, 1787 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=10622 wire_length_um=5.189e+05 power_mw=79.73 period_ns=0.889
            setup_slack_ns=0.027365 hold_slack_ns=0.008764 ... logic_power_mw=16.277
   SIGNOFF PASS lampasas_vcc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks on the final layout all passed: scan shift through all eight
chains, the four-state start-up run, SLVT share (1.7%), clock insertion
(259.9 ps at most), the rank-path report (200 of 200 paths, worst 22.4 ps,
committed as ``07_rank_paths.rpt``), hold cells (922, limit 1,800), spare
cells (the 680 equal ``doc/spare_cells.csv``), the LEF check and both
checks' own tests, the floorplan and scan targets, and the layout's
equivalence with the RTL.

Views and port timing
---------------------

``make views-commit`` wrote new Liberty models into ``views/1.2/``; the LEF
changed only in its first line, which names the layout. ``make lef-pins``
finds the outline and all 239 pins equal to release 1.1's LEF. ``make
compare-views`` gives the same arcs as run 06 but at the pixel inputs, which
took more of the new delay cells (release 1.2 less release 1.1, ps):

.. code-block:: text

   port                         from   type               table             arcs    least   median     most
   s_axis_pix_tdata             clk    hold_rising        rise_constraint     64      4.6     35.6     56.1
   s_axis_pix_tdata             clk    setup_rising       rise_constraint     64    -64.2    -41.4     -2.6

That is at SS (run 06: +48.6 and -56.4 ps at the median). ``make
integration-abstract`` passes. ``make integration-timing`` still fails on the
same two ``prdata`` hold slacks at SS, 16.4 and 18.0 ps lower through the
model than in the block (211.5 against 195.1 ps and 211.4 against 193.4 ps),
beyond its 15 ps tolerance; every other port agrees within 15 ps at SS and
FF.

Probe sessions, run by hand and not committed, looked at ``prdata[21]``
at SS. In the block its worst hold path starts at ``paddr[8]``; at the top
it is the model's ``pclk`` to ``prdata[21]`` arc. The block's shortest path
from a register, ``u_apb.template_neg[21]``, takes 356.1 ps from the clock
port to the output without derates, where the model's arc at the top's clock
slew (41.8 ps) and load gives about 337 ps. The model's tables stayed the same
when it was written with the SDC's derates, with derates of 1.0 and of 0.5
and 1.5 set after the SDC, and with no derate read, so the models carry no
derate, as the integration notes say. The ``prdata`` registers'
clock arrivals spread over 15.2 ps at SS and 10.5 ps at FF (``make
clock-insertion``). A model that pairs the earliest register clock of a port
with its shortest data path would be short by about that spread, which fits
a miss at SS alone. That is an explanation, not a proof. The model is then
pessimistic for hold at those bits, by less than a tenth of their slack.

Release run
-----------

Release 1.2 is commit a311de8. ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout of it, with an empty ``HOME``, rebuilt every stage and ended
in 35 minutes 38 seconds with exit 0:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  slack        36 of 36 items passed, 334 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lampasas_vcc: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed on the rebuilt layout, as listed above, with the spare
list equal to the committed one, and the layout's equivalence with the RTL.
The rebuilt final DEF has the SHA-256 prefix 2fec4f0f5b3b909e, the same as
run 07's, and the figures equal run 07's line for line.

Not checked or left open
------------------------

- The margin is judged against a chip that is not here: no flat timing of a
  top with the block's netlist was run.
- The block keeps no hold margin for crosstalk as such, which no tool here
  times; the 10 ps are the only margin.
- As in run 06: the tree's skew group (now 746 cells) is left to the
  threshold swaps and hold repair, the RVT FF library's extra XOR2 and
  XNOR2 arcs are passed by in the flow's two-corner sessions, the SRAM
  timing and power are estimates on typical views, the DRC deck runs on 59
  of 294 windows, and ASAP7 has no LVS deck.
