Run 02: first routed layout and sign-off in both modes
=====================================================

The three-lane RTL of run 01 was taken through the clock tree, routing, the
ECO stage and the GDS, and the sign-off command was run in full on the result,
in the ``func`` and ``shift`` modes at SS, TT and FF. The first complete pass
failed on five checks. This record gives the cause and fix of each, and the
figures of the run that signed the block off. The routed layout picture is
``02_layout.png`` (the README's picture at the time), and the placement (54,229 cells) and the congestion of the
global route are ``02_placed.png`` and ``02_congestion.png`` beside this file,
all drawn by ``make record-pictures RUN=02``. ``02_rank_paths.rpt`` is the report of the 200 worst setup paths
through the rank units, written by ``make rank-paths`` from the same final
layout.

Causes and fixes
----------------

Hold repair after the first tree added 6,065 buffers. The chains had been
stitched by location before the tree, so neighbouring scan flops often sat on
different clock leaves, and every shift path between leaves was a hold path.
After the tree, ``flow/scan_reorder.tcl`` now orders each chain by clock leaf
net, and hold repair may use the kit's HB delay cells, which the platform
otherwise keeps out of use. In the signing run, hold repair after the tree
inserted 946 buffers.

The DRC deck found M8 straps within 0.015 um of the other net's M8 landing pads
(M8.S.1), because pdngen laid them between the rails. The M8 straps are now
drawn by ``flow/pdn.tcl`` over rails of their own net.

The structure and crossing checks failed on the unused APB bits and on the
clk and pclk crossings, which the sign-off configuration had not yet listed.
Each now has an entry with its reason.

Static drop was 3.10% on VDD and 3.30% on VSS, against 3%, at the register
files. A stack from their M4 pins to an M9 strap gets a single V5 cut, since the
kit's only multi-cut V5 rule wants 0.288 um M6, and only one or two straps of
each net cross a register file. M9 straps of 1.2 um in place of 0.4 um passed
VDD but not VSS (3.48%), and broke the M7 width rule (M7.W.2, 20 markers) at
the wide stack pads, so they were dropped. Each macro now has its own M5 and
M6 straps, which cross its pins and the M9 straps at many points.

Gate-level simulation failed from random power-up states in two ways. The
bench released ``rst_n`` before the APB side's reset had acted, so the core
took an arbitrary commit request and ran enabled on it (review item D6). The
interface now requires ``rst_n`` to stay low until ``presetn`` has been low for
four ``pclk`` cycles, and the bench follows it. From another start, the
register file model reported a read and a write of one address on the first
clock edge, before any reset; its report now starts once both ports have been
idle on an edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First pass
     - Signed off
   * - Cells after the tree and hold repair
     - 61,082 (6,065 hold buffers)
     - 56,002 (946 hold buffers)
   * - Final cells
     - 58,841
     - 57,647
   * - Setup slack, SS (func)
     - +39.3 ps
     - +29.0 ps
   * - Hold slack, FF
     - +6.6 ps
     - +5.8 ps
   * - Static drop, VDD and VSS
     - 3.10% and 3.30%
     - 1.85% and 1.25%
   * - drc
     - M8.S.1 markers
     - pass
   * - gatesim
     - fails from random starts
     - 24 of 24

Sign-off report
---------------

Lines from the report of the signing run (``signoff run
signoff/lampasas_vcc.toml -j 8 --record``, 15 minutes on 8 cores):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   pass setup/func/SS: 0.028961 ns (at least 0), m_axis_rec_tready to u_fifo.full$_DFF_P_/D
   pass hold/func/FF: 0.00583 ns (at least 0), g_lane[1].u_lane.u_rank.slot_q2[17]$_DFF_P_/QN to u_gather.row_words[4]$_DFF_P_/SI
   pass setup/shift/SS: 5.3292 ns (at least 0), rst_n to g_lane[0].u_lane.u_correlator.template_pos[2]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
   pass port_skew/func/SS/clk: 0.017067 ns (at most 0.04445), u_fifo.read_pointer[1]$_DFF_P_/CLK at 0.1895, mean 0.2066; 0 of 158 port registers over
   PASS  ir           2 of 2 items passed
   pass drop/VDD: 1.8489 % (at most 3), 11.6 mV at clkbuf_sram_u_gather.u_rowbuf_1.u_macro_rclk (193.374, 49.41)
   pass drop/VSS: 1.249 % (at most 3), 7.87 mV at u_line_buffers._146_ (112.752, 9.18)
   PASS  power        4 of 4 items passed
   pass total: 79.68 mW on the run test=workload, mode func, corner SS
   PASS  coverage     3 of 3 items passed
   pass lines: 99.354 % (at least 90), 1076 of 1083 covered
   pass branches: 98.357 % (at least 90), 419 of 426 covered
   PASS  mutants      2 of 2 items passed
   pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   PASS  goals        2 of 2 items passed
   pass bench_sites_per_cycle: 3 (at least 2)
   pass bench_max_latency_cycles: 20 (at most 24)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed

The run ended ``SIGNOFF PASS lampasas_vcc: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, on commit e7ef71f. Its figures are
in ``signoff.csv``.

The project's own checks on the final layout (``make signoff``) gave:

.. code-block:: text

   PASSED: control outputs known throughout
   PASSED: 8 scan chains shift in build/final/lampasas_vcc.v
   PASS slvt_share: 2.7% SLVT, limit 35%
   clk flops             14358   195.2 to  238.4 ps, latest at g_lane[1].u_lane.u_correlator.window_1[19]$_DFF_P_/CLK
   clk SRAM clock pins      14   144.2 to  167.9 ps, latest at u_gather.u_hist_0.u_macro/clk
   PASS clock_insertion: 238.4 ps at most from clk (g_lane[1].u_lane.u_correlator.window_1[19]$_DFF_P_/CLK), limit 350 ps
   PASS rank_paths: 200 of 200 paths reported

The SRAM clock pins are clocked 30 to 90 ps ahead of the flops, where the first
pass had them 10 to 30 ps ahead. Timing closes with it; the cause was not
looked into in this run.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was run in a fresh clone of commit 4109c1d with an empty
``HOME``, after ``make ci`` had passed there in 7 minutes 49 seconds. It
rebuilt every stage to the GDS and the views, and took 18 minutes 29 seconds
in all. The sign-off command ended ``SIGNOFF PASS lampasas_vcc: 29 passed``,
its record check included (``PASS  record  18 of 18 items passed``: the
rebuilt layout's figures lie within 2% of ``signoff.csv``), and the project's
own checks, the floorplan targets on the final layout and the equivalence of
the final netlist with the RTL all passed.

What was not checked
--------------------

- The DRC deck ran on 59 of the die's 294 windows, which the sign-off command
  draws; the other windows were not checked in this run.
- ASAP7 has no LVS deck. The sign-off command traced the GDS's metal and vias
  to the cells' pins; no device was extracted.
- The SRAM macros have typical timing views only and no layout. Paths that
  touch them are estimates, and their power is the 2 and 4 mW that the
  limits state.
- Six mutants survive (listed in the review table); the mutant check passes
  with them.
- The congestion picture comes from a global route that OpenROAD repeats from
  the saved placement with the flow's layers and adjustments, not from the
  router's own run.
