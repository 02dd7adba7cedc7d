Run 06: release 1.2, release 1.1's function laid out again
==========================================================

Release 1.2 is release 1.1's RTL, placed and routed again on the same outline
and pins, with its hold cells cut at their cause, its leakage recovered by
threshold voltage, and spare cells for metal-only changes (Lampasas-VCC
specification, Hold and threshold voltage, Spare cells, Power and area). The
signing run (06) was ``make gds views`` followed by ``signoff run
signoff/lampasas_vcc.toml --record`` in the working tree, on the flow of
commit b0e284e with the checks of 0a00179.

Run 06 was signed off as release 1.2 at commit d4f9223 (section Release run),
but kept only 3.8 ps of hold at FF. Before hand-off, run 07
(``07_release_1_2_hold_margin.rst``) laid the last stage again with a 10 ps
hold margin, and run 07 is the released layout. The analysis, the trials and
the comparison with release 1.1 below stay as run 06 made them.

.. image:: 06_spares.png

The picture is the final layout without wires, with the 40 spare groups
highlighted (``make spare-picture RUN=06``). The README's picture and
``06_placed.png`` and ``06_congestion.png`` come from ``make record-pictures
RUN=06``.

Release 1.1's hold cells
------------------------

``make hold-cells`` on release 1.1's final layout, with its own extracted
parasitics, times the worst hold path through each of the 3,645 hold cells at
SS and FF and takes the worse one apart. With the release's limit it fails, as
it must:

.. code-block:: text

   By cause                              cells  share
   skew between tree branches             1765  48.4%
   none: the end meets hold without it    1460  40.1%
   port budget                             271   7.4%
   SRAM hold time                          127   3.5%
   several terms                            16   0.4%
   OCV on the uncommon clock path            6   0.2%

   By unit and cause
   peak           skew between tree branches                 1241
   correlator     none: the end meets hold without it         613
   pixel_in       port budget                                 254
   ...
   FAIL hold_cells: 3645 hold cells, limit 1800

By end, 3,019 cells padded functional data pins, 466 scan inputs, 133 SRAM
inputs and 27 record outputs, and 84% of the paths had no logic between their
flops. The specification's hold section gives the reading of each group.

What was changed, run by run
----------------------------

Each trial ran from the same synthesized netlist in a build folder of its
own, through the final stage. Hold cells are counted in the final layout, and
the slacks are the flow's own on its extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Change
     - Hold cells
     - Setup, SS
     - Hold, FF
     - SLVT
   * - 06a
     - RVT in every stage and the threshold swaps; hold repaired after the
       tree (5 ps) and on the global routes (0 ps)
     - 1,866
     - +12.1 ps
     - +9.7 ps
     - 1.4%
   * - 06b
     - Margin on the global routes -0.1 ps
     - 362
     - +12.2 ps
     - +5.9 ps
     - 1.5%
   * - 06c
     - Scan chains by clock arrival, in bins of 3, 8 and 16 ps
     - 187, 188, 191
     - +10.3, +11.9, +12.1 ps
     - +4.1, +5.3, +6.2 ps
     - 3.9, 3.9, 1.5%
   * - 06d
     - Spare cells (34 groups of 12), hold still repaired after the tree
     - 1,012
     - +12.0 ps
     - +5.4 ps
     - 1.7%
   * - 06e
     - No hold repair after the tree
     - 408
     - +14.1 ps
     - +3.4 ps
     - 2.0%
   * - 06f
     - Pins from release 1.1's LEF, a group in every grid cell with rows
     - 700
     - +12.1 ps
     - +6.9 ps
     - 1.6%
   * - 06
     - Groups of 17 cells, last repair at 5 ps, swaps on the routed wires at
       20 ps, port paths back to LVT
     - 714
     - +20.1 ps
     - +5.1 ps
     - 1.7%

In 06a the global-route repair added 1,505 of the 1,866 cells for ends that
already met the margin, padded against coupling, which sign-off does not time.
A margin of -0.1 ps leaves that padding out (06b). In 06d the hold repair after
the tree put in 692 cells that the routed wires did not need (the "none"
group of the check), because the placement estimates of the clock wires gave
more skew there, so 06e repairs hold first on the global routes. The scan
order by clock arrival took the count from 362 to about 190 (in 06b, 77 cells
padded scan inputs), for about 34 mm (5%) more wire at global route. With bins
of 3 and 8 ps the final layouts kept more SLVT (3.9% against 1.5% at 16 ps).
The counts between 06e and 06 vary with the placement, which the pins and
spare cells change.

Two changes of the tree itself were tried on 06f's tree and dropped:

- The router's own tree repair, one round of 795 changes, took the skew at SS
  from 99.0 to 94.5 ps and left hold as it was (TNS -5,171 ps before, -5,174
  after). The commands are in ``tools/README.rst``.
- Feeding the free tree's leaves one level higher wherever their flops missed
  hold and kept 80 ps of setup: 8 leaves were kept and 18 taken back, the hold
  TNS at the tree went from -5,187 to -5,987 ps, and the latest insertion from
  270.4 to 283.6 ps, because the higher nets slowed under the added loads.

In run 06, ``make hold-cells`` finds 397 cells for skew between tree branches
(272 in the peak select, 116 in the correlator), 174 that the routed wires do
not need, 135 for the pixel inputs' port budget and 8 for the SRAMs' hold.
By end, 683 pad data pins, 23 scan inputs and 8 SRAM inputs.

Threshold voltage
-----------------

A trial on release 1.1's routed database (its own wires, no layout change)
left 573 SLVT cells of 1,181 and made 54,307 cells RVT at a 10 ps margin in
11 s, and took the logic's leakage in the router's own power report from
0.85 to 0.27 mW. In the flow, the router's repair already picks RVT where a
path allows once the RVT libraries are read, so 80% of the cells are RVT after
placement. The swaps after the tree and on the routed wires take the rest:

.. code-block:: text

   Vt mix routed: SLVT 2573 (4.2%), LVT 8462 (13.7%), RVT 50767 (82.1%)
   Port path cells back to LVT: 299
   Vt mix swapped: SLVT 1046 (1.7%), LVT 7064 (11.4%), RVT 53692 (86.9%)

The slower flavours lengthen the short paths as well. With the RVT libraries
read, the hold repair after the tree took 354 cells (06a), where a placement
of the same netlist with LVT and SLVT alone took 2,214.

Spare cells
-----------

40 groups of 17 cells (680 in all, 2 flops and 13 gates and 2 tie cells each)
stand on the 8 x 5 grid. ``make spare-cells`` passes on the final layout, and
reports at least 9 spare flops and 49 spare gates within 40 um of every unit's
centre (``u_reset_apb`` has the fewest, 9 and 49). ``doc/spare_cells.csv`` is
the committed list. ``make spare-cells-test`` sees the check fail on a copy of
the layout whose group 3_2 lost its XOR2 gates. From the sign-off command's
power report, the 80 spare flops drew 86 uW on the workload, nearly all in
their clock pins, and all 680 spare cells leaked 1 uW.

.. code-block:: text

   unit (spares within 40.0 um of its centre)  flops  gates groups
   g_lane[0].u_lane.u_correlator                14     91      7
   g_lane[1].u_lane.u_peak                      16    102      8
   u_fifo                                       12     76      6
   u_packer                                     10     67      7
   u_reset_apb                                   9     49      5
   u_tracker                                    12     78      6

Port timing against release 1.1
-------------------------------

``make lef-pins`` finds the outline and all 239 pins equal to release 1.1's
LEF. ``make compare-views`` compares the models arc by arc, at each table's
first point (ps, release 1.2 less release 1.1):

.. code-block:: text

   port                         from   type               table             arcs    least   median     most
   m_axis_rec_tdata             clk    rising_edge        cell_rise          128    -29.1    -12.2     35.6
   m_axis_rec_tvalid            clk    rising_edge        cell_rise            2     -2.6     -1.4     -0.2
   m_axis_rec_tready            clk    setup_rising       rise_constraint      1     29.4     29.4     29.4
   s_axis_pix_tdata             clk    hold_rising        rise_constraint     64     10.9     48.6     70.8
   s_axis_pix_tdata             clk    setup_rising       rise_constraint     64    -83.7    -56.4    -10.1

That is at SS. The pixel inputs ask for more hold and less setup at the pins,
because release 1.1 padded them with 254 hold cells. The integration notes
give the rest.

``make integration-trial`` fails on this release. Two ``prdata`` hold slacks at
SS read 16.4 and 18.0 ps lower through the model than in the block (211.5
against 195.1 ps and 211.4 against 193.4 ps), beyond the trial's tolerance of
15 ps. The model is the pessimistic side, and every other port agrees within
15 ps at SS and FF. The trial stays in as a listed miss.

Before and after
----------------

Release 1.1 is run 05 (sign-off report of its release run), release 1.2 is
run 06. Sign-off figures unless a check is named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 05)
     - Release 1.2 (run 06)
   * - Setup at SS, ``func``
     - +51.8 ps
     - +27.4 ps
   * - Hold at FF, ``func`` and ``shift``
     - +6.0 ps
     - +3.8 ps
   * - Hold at SS
     - +22.9 ps
     - +22.5 ps
   * - Setup at SS, ``shift``
     - +1.354 ns
     - +1.262 ns
   * - Hold cells (``make hold-cells``)
     - 3,645
     - 714
   * - Flops' clock arrival at SS, least, median, most (``make clock-insertion``)
     - 223.7, 242.9, 271.2 ps
     - 217.0, 232.3, 259.9 ps
   * - The same at FF
     - 130.8, 141.6, 172.1 ps
     - 126.4, 139.0, 159.3 ps
   * - SRAM lead on the flops' median, SS and FF
     - 46 to 63 ps, 19 to 33 ps
     - 45 to 61 ps, 23 to 38 ps
   * - Insertion, most (limit 350 ps)
     - 271.2 ps
     - 259.9 ps
   * - Power on the workload
     - 81.11 mW
     - 79.73 mW
   * - Clock, sequential, combinational groups
     - 4.95, 9.55, 3.19 mW
     - 4.97, 8.79, 2.51 mW
   * - Logic power (those three, target 17.68 mW)
     - 17.68 mW
     - 16.27 mW
   * - Macros
     - 63.43 mW
     - 63.45 mW
   * - Leakage (target 1.50 mW)
     - 1.97 mW
     - 1.35 mW
   * - Cell area (target 10,720.5 um2)
     - 10,720.5 um2
     - 10,610.0 um2
   * - Cells, functional and spare
     - 63,439 and 0
     - 61,122 and 680
   * - Wire length
     - 500,713 um
     - 518,793 um
   * - Vt mix (SLVT, LVT, RVT)
     - 1.9%, 98.1%, 0%
     - 1.7%, 11.4%, 86.9%
   * - Static drop, VDD and VSS
     - 1.21%, 1.23%
     - 1.21%, 1.23%
   * - Line and branch coverage
     - 99.4%, 98.4%
     - 99.4%, 98.4%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - DRC
     - 0 (59 of 294 windows)
     - 0 (59 of 294 windows)
   * - LVS
     - no kit deck; the command's trace of the GDS clean
     - the same

Setup fell by 24 ps because the swaps on the routed wires spend slack down to
20 ps in the flow's timing for leakage. The leakage goal is met with 0.15 mW
to spare and the logic's own leakage is 0.32 mW against 0.94 mW. The hold
slack at FF keeps the last stage's 5 ps margin in the flow's extraction,
which the sign-off extraction reads 1.3 ps lower. Release 1.1's README gave
+5.11 ns for shift setup, which is not the command's ``setup_slack_shift_SS_ns``
figure (that was +1.354 ns, on the APB read path from ``paddr`` to
``prdata``); the table gives the command's figure for both.

Report lines
------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 275 s
   PASS  gatesim      24 of 24 items passed, 713 s
   PASS  ir           2 of 2 items passed, 751 s
   PASS  drc          3 of 3 items passed, 771 s
   PASS  mutants      2 of 2 items passed, 863 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=10610 wire_length_um=5.1879e+05 power_mw=79.728 period_ns=0.889
            setup_slack_ns=0.027365 hold_slack_ns=0.003802 ... logic_power_mw=16.275
   SIGNOFF PASS lampasas_vcc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   goals leakage_power_mw: 1.3518 (at most 1.5)
   goals logic_power_mw: 16.275 (at most 17.68)
   goals cell_area_um2: 10610 (at most 10720)
   slack setup/func/SS: 0.027365 ns (at least 0), u_tracker.ahead[17]$_DFF_P_/QN to u_tracker.pos[19]$_DFF_P_/D

The own checks on the final layout all passed: scan shift through all eight
chains, the four-state start-up run, SLVT share (1.7%), clock insertion
(259.9 ps at most), the rank-path report (200 of 200 paths, committed as
``06_rank_paths.rpt``), hold cells (714,
limit 1,800), spare cells, the LEF check and both checks' own tests, the
floorplan and scan targets (with the 80 spare flops left out of the chains)
and the layout's equivalence with the RTL.

Release run
-----------

Commit d4f9223 was release 1.2 with this layout, until run 07 replaced it.
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of it, with an
empty ``HOME``, rebuilt every stage and ended in
15 minutes 24 seconds with exit 0:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 171 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lampasas_vcc: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed on the rebuilt layout, as listed above, with the spare
list equal to the committed one, and the layout's equivalence with the RTL.
The rebuilt final DEF has the SHA-256 prefix 242a7b0c115d2180, the same as run
06's, and the figures equal run 06's line for line.

Not checked or left open
------------------------

- The tree's own skew: the skew group (397 cells) is left to the threshold
  swaps and hold repair, after two tree changes gave nothing.
- The block keeps no hold margin for crosstalk, which no tool here times.
- The RVT FF library's XOR2 and XNOR2 cells carry arcs that the SS library
  lacks. In the flow's two-corner sessions these arcs are passed by with a
  warning. Sign-off times each corner alone and is not affected.
- ``make integration-trial`` fails on two ``prdata`` hold slacks, as above.
- SRAM timing and power are estimates on typical views, the DRC deck runs on
  59 of 294 windows, and ASAP7 has no LVS deck, as for releases 1.0 and 1.1.
