Run 05: release 1.1, a functional ECO on the release 1.0 database
=================================================================

Release 1.1 puts each frame's dropped record beats in bits 63:56 of its
frame-end beat and reads version 2 in ``ID`` (Lampasas-VCC interface, Dropped
records by frame). The change reaches the block as it would reach a released
hard macro: the release 1.0 sources, constraints and flow stay as they are, so
``make`` still rebuilds run 04's database, and release 1.1 is a scripted ECO
on that routed database with its own sign-off configuration
(``signoff/lampasas_vcc_eco.toml``).

.. image:: 05_eco.png

The picture shows the block with the added cells highlighted: the count logic
in the record FIFO's corner at the top, and the one gate of the version change
in the APB corner on the left. ``05_eco_detail.png`` is the FIFO's corner at
0.08 um a pixel, where the dark gaps are the sites whose fill was taken out.
Both are drawn by ``make v1_1-record-pictures``.

The change
----------

The RTL change is ``eco/patches/10_rtl_frame_drops.patch``: an 8-bit
saturating count in ``record_fifo`` of the record beats dropped since the last
frame-end beat arrived, cleared by the core reset and by every frame-end
arrival, merged into bits 63:56 of a frame-end beat on its way into the FIFO
and the holding register, and ``ID_VALUE``'s version byte set to 2. The model,
cases and bench changes are the other two patches. ``make`` applies all three
to a copy of ``rtl/``, ``tb/`` and ``model/`` under ``build/v1_1``, which is
the 1.1 design that the ECO configuration's design, bench, mutant, coverage
and RTL checks read.

Synthesis of the patched RTL gave 56,139 cells against release 1.0's 56,166,
with ``u_fifo`` 55 cells larger, but it did not keep the rest of the netlist:
every lane's count changed. The ECO therefore takes its gates from the RTL
change and not from the new netlist. ``eco/frame_drops.tcl`` adds 57 cells,
7.96 um2 in all (cell area 10,712.6 to 10,720.5 um2, 0.07%):

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Logic
     - Cells
     - Cells used
   * - Count flops, in scan chain 2 after ``u_fifo.full``, on the FIFO's own
       clock leaf and scan enable
     - 8
     - ``SDFHx1``, named ``u_fifo.frame_drops[N]$_DFFE_PP_`` as synthesis
       names them
   * - Count logic: true outputs, increment with ripple carry, saturation at
       255, clear on a frame-end arrival or the core reset
     - 39
     - 8 ``INVx1``, 8 ``XNOR2x1``, 8 ``NOR2x1``, 9 ``AND2x2``, 2 ``OR4x1``,
       2 ``OR2x2``, ``NOR2x1``, ``NOR3x1``
   * - ``beat_last`` in true polarity
     - 1
     - ``INVx1``
   * - Select of bits 63:56 on the way into the FIFO, after the inverter that
       brought each bit from the packer's flop
     - 8
     - ``AO22x1``
   * - ``ID`` version 2: the ID select leaves ``prdata[8]``'s AND5 (its pin E
       takes pin A's net) and joins ``prdata[9]`` through an AND2
     - 1
     - ``AND2x2``

No cell is removed or resized, and no start cell moves. The core reset is
taken after the test-mode select behind ``u_reset_core.reset_out_n``, as the
RTL's ``core_rst_n`` is. Every flop of the block has only ``QN``, so the new
logic works on inverted register outputs. The script checks each structure
that it edits (the AO32 reset select, a single inverter per data bit, the
AND5 and inverter ahead of ``prdata[8]`` and ``prdata[9]``) and stops if the
database differs.

ECO steps
---------

The block has no spare cells, so this is an all-layer ECO: new cells take
sites where fill was, and any layer may carry the new wires.

1. Open ``build/final`` (release 1.0, DEF digest d70bc73f9769a80c) and start
   an incremental global route.
2. Add the cells and connections above, and write the scan chain file with
   the eight flops after the full flag (chain 2 grows from 2,121 to 2,129
   flops; the floorplan check's chain balance passes).
3. Place each new cell at the mean place of the cells on its nets, take out
   the fill and decap cells within 2 um along the row and 0.6 um across it
   (223 cells), and legalize with every start cell locked. The largest move
   was 3.1 um.
4. Fill the freed sites again (218 cells named ``ECO_FILL_*``), remove the
   wires of the 75 nets with a new or changed pin, finish the incremental
   global route (no overflow) and run the detailed route: 0 violations.
5. ``eco/frame_drops_final.tcl`` extracts the routed ECO and runs a repair
   round only where setup is below 0, hold below 3 ps or a slew, capacitance
   or fanout limit is broken. None was, so the routed database is the final
   one. The round was tried once with the hold margin raised to 7 ps: it
   found three release 1.0 ends below 7 ps, whose cells it may not change,
   and added nothing.

The whole ECO takes about 30 s, and a second run gives the same DEF
(digest e50e8b3a4ee419fc).

The first sign-off of the ECO failed ``parasitics``: 19 nets, every net of the
eight new flops, had no parasitics. The flops had been created with bare
brackets, which the DEF reads as bus bits, while every other register name of
the database has its brackets escaped. They now carry the escaped names, the
new nets take no brackets, and the check passes.

Timing of the new logic
-----------------------

From the flow's own timing of the final database (extracted wires, no
derate), the new paths have room to spare: setup at SS is at least 305 ps
into the count flops and 391 ps through the data selects, and hold at FF at
least 54 ps into the count flops and 73 ps through the selects. ``prdata[9]``
through the new AND2 has 1.52 ns of setup and 95 ps of hold against its port
budget. The block's worst paths are release 1.0's.

Before and after
----------------

Figures of the sign-off command, run 04 against run 05, both at SS with 5% OCV
unless a corner is named:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 04, release 1.0
     - Run 05, release 1.1
   * - Setup, ``func`` at SS
     - +52.0 ps
     - +51.8 ps (same path)
   * - Hold, ``func`` and ``shift`` at FF
     - +6.0 ps (+5.995)
     - +6.0 ps (+5.995, same path)
   * - Setup, ``shift`` at SS
     - +5.11 ns
     - +5.11 ns
   * - TNS
     - 0
     - 0
   * - Static IR drop, VDD and VSS
     - 1.21%, 1.23%
     - 1.21%, 1.23%
   * - Power, workload at SS
     - 81.10 mW
     - 81.11 mW
   * - Cells in the final layout
     - 63,382
     - 63,439
   * - Cell area
     - 10,712.6 um2
     - 10,720.5 um2
   * - Wire length
     - 499,593 um
     - 500,713 um
   * - Timed endpoints
     - 63,204
     - 63,236
   * - DRC (59 of 294 windows), LVS
     - clean
     - clean
   * - Coverage, lines and branches
     - 99.4%, 98.4%
     - 99.4%, 98.4%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20 (the same five survivors, none in the new logic)

Sign-off report
---------------

Lines from ``signoff run signoff/lampasas_vcc_eco.toml -j 8 --record``
(14 minutes 46 seconds):

.. code-block:: text

   PASS  lock: 0 of 54 locked files are missing or changed
   PASS  frozen       5 of 5 items passed
   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass placement: 0 changes
   figures cells_added 57, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 84
   PASS  equiv        6 of 6 items passed
   pass registers: 15335 of 15335 registers' next states proved equal to the synthesised netlist
   pass outputs: 100 of 100 outputs proved equal to the synthesised netlist
   pass setup/func/SS: 0.051823 ns (at least 0), g_lane[2].u_lane.u_peak.out_peak[0]$_DFF_P_/QN to g_lane[2].u_lane.u_integrator.row_sum[53]$_DFF_P_/D
   pass hold/func/FF: 0.005995 ns (at least 0), g_lane[2].u_lane.u_correlator.row_sum[100]$_DFF_P_/QN to g_lane[2].u_lane.u_correlator.window_1[171]$_DFF_P_/SI
   pass cells_moved: 0 (at most 0)
   pass cells_added: 57 (at most 75)
   pass views/1.1/lampasas_vcc.lef: equals build/v1_1/views/lampasas_vcc.lef
   SIGNOFF PASS lampasas_vcc-eco: 30 passed; not applicable: antenna, levels, faults, record

The ``cells_added`` bound of 75 is the 57 cells of the change, plus two repair
buffers at each new flop's input and two on the ID select. ``nets_rerouted``
counts 84 nets: the 57 new ones, 18 that gained or lost a pin, and 9 FIFO nets
beside the new cells whose pins did not change but whose wires the detailed
route laid again (found by comparing the wiring of the two DEFs). The script
removed the wires of the first 75.

The project's own checks passed on the ECO layout (``make v1_1-own-checks``):
the four-state start-up run of the patched RTL, scan shift through all eight
chains of the ECO netlist (chain 2 with 2,129 flops), the SLVT share (1.9%),
clock insertion (271.2 ps, limit 350 ps), the rank-path report, the floorplan
and scan targets on the final DEF, the equivalence of the ECO netlist with
the patched RTL, and the LEF check. The hand-off views were rebuilt from the
ECO database (``make v1_1-views``). The LEF equals release 1.0's below its
first line, which names the layout by its digest (``make v1_1-lef-check``,
seen failing on a copy with one strap moved by 0.1 um), and ``make
integration-trial`` on the 1.1 views passed.

Release run from a clean checkout
---------------------------------

Release 1.1 is commit 7c425d8. In a clean checkout of it, with an empty
``HOME``, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.0 from
the sources, applied the ECO and ran both configurations with the release
bars, where nothing may stand open, and the project's own checks for each
(35 minutes 33 seconds, exit 0). The final DEFs have the digests of the
committed views, d70bc73f9769a80c for release 1.0 and e50e8b3a4ee419fc for
release 1.1, so both layouts are bit for bit the ones recorded here. The
verdict lines:

.. code-block:: text

   SIGNOFF PASS lampasas_vcc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lampasas_vcc-eco: 31 passed; not applicable: antenna, levels, faults

The same run on commit 0717bfa, before the cases of review row F2 and of the
further mutant draws were added (below), ended with the same two verdicts in
40 minutes 38 seconds.

Both record checks passed (18 of 18 figures within 2% of ``signoff.csv``),
and every own check passed for both releases, the scan shift of release 1.1
through chain 2 with its 2,129 flops and the LEF check among them.

Tests
-----

The five cases and the bench's check of the field are in the review table
(rows F1 to F8 and the cases named there). Each case fails on the release 1.0
RTL with a frame-end beat that gives 0 in bits 63:56 where 81 or 88 record
beats of its frame were lost, and ``apb_errors`` and ``apb_reset`` fail there
on ``ID``. The sign-off command allows twelve bench runs, which release 1.0
uses, so the five cases run in the run of ``backpressure`` with seed 2, each
from both resets; each also runs alone with ``+test=NAME``.

A case for review row F2 (``drops_reset_waiting``, a core reset while a
frame-end beat waits in the holding register) followed, and two further draws
of the sign-off command's mutants (``--seed 2`` and ``--seed 3``) on the copy.
Their survivors all lie in release 1.0 logic, and the seed 2 draw first caught
25 of 30, below the bar. Eight new cases catch eight of them, which brings
seed 2 to 27 of 30 and seed 3 to 29 of 30; the six that remain are argued in
the review table (Draws of other mutants). The sign-off's own draw is
unchanged. With all thirteen cases chained, the bench's twelve runs take
about 1.3 s.

Not checked
-----------

- The repair round of the final stage has not changed a layout: the ECO met
  its margins, and the one trial with a raised hold margin added nothing.
- The bench checks each field against the record beats it found dropped, not
  against a cycle model of the FIFO, so the cycle rule of review row F1 is
  followed by the model and the design but not checked at the ports.
- DRC ran on 59 of 294 windows, ASAP7 has no LVS deck, and the SRAM views are
  typical only, as for release 1.0.
