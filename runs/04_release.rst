Run 04: release 1.0
===================

Release 1.0 of Lampasas-VCC is commit ddfa005, the design that run 03 signed
off. This run rebuilt it from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--release``, which holds the block to the sign-off command's
release bars, where nothing may stand open, and then runs the project's own
checks. Nothing in the design or the flow changed after run 03.

The rebuilt final DEF has the SHA-256 prefix d70bc73f9769a80c, the one that
the committed views name, so the release database is run 03's layout bit for
bit. ``03_rank_paths.rpt``, written by ``make rank-paths`` from that layout,
is therefore the rank-path report of the release database; the release run
wrote it again and it is unchanged.

Sign-off report
---------------

Lines from the report of ``signoff run signoff/lampasas_vcc.toml -j 8
--release``, run by ``make signoff`` in the clean checkout (18 minutes 14
seconds for the whole rebuild, sign-off and own checks):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   pass files: 0 of 1 locked files are missing or changed
   pass limits: 0 locked limits files of this name are not included
   PASS  rebuilt      3 of 3 items passed
   pass views/lampasas_vcc.lef: equals build/views/lampasas_vcc.lef
   pass views/lampasas_vcc_SS.lib: 0 entries differ from build/views/lampasas_vcc_SS.lib
   pass views/lampasas_vcc_FF.lib: 0 entries differ from build/views/lampasas_vcc_FF.lib
   PASS  slack        36 of 36 items passed
   pass setup/func/SS: 0.051989 ns (at least 0), g_lane[2].u_lane.u_peak.out_peak[0]$_DFF_P_/QN to g_lane[2].u_lane.u_integrator.row_sum[53]$_DFF_P_/D
   pass hold/func/FF: 0.005995 ns (at least 0), g_lane[2].u_lane.u_correlator.row_sum[100]$_DFF_P_/QN to g_lane[2].u_lane.u_correlator.window_1[171]$_DFF_P_/SI
   pass setup/shift/SS: 5.1084 ns (at least 0), presetn to u_apb.k[3]$_DFFE_PP_/D
   PASS  goals        3 of 3 items passed
   pass bench_sites_per_cycle: 3 (at least 3)
   pass bench_max_latency_cycles: 21 (at most 24)
   pass die_area_um2: 28568 (at most 28569)
   PASS  record       18 of 18 items passed
   pass listed: 0 figures are not in runs/signoff.csv (--record writes them)
   pass measured: 0 recorded figures were not measured
   pass bench_cycles: 7623, recorded as 7623 (within 152)
   pass bench_latency_cycles: 21, recorded as 21 (within 0.42)
   pass bench_sites_per_cycle: 3, recorded as 3 (within 0.06)
   pass cell_area_um2: 10713, recorded as 10713 (within 214)

The run ended ``SIGNOFF PASS lampasas_vcc: 30 passed; not applicable: frozen,
antenna, levels, faults``, with every other figure as in run 03 (record check
within 2% of ``signoff.csv``). The project's own checks passed:

.. code-block:: text

   PASSED: control outputs known throughout
   PASSED: 8 scan chains shift in build/final/lampasas_vcc.v
   PASS slvt_share: 1.9% SLVT, limit 35%
   PASS clock_insertion: 271.2 ps at most from clk (g_lane[2].u_lane.u_extract.out_window[247]$_DFF_P_/CLK), limit 350 ps
   PASS rank_paths: 200 of 200 paths reported
   PASSED: 0 items failed   (floorplan and scan targets on the final layout)

and the equivalence check proved the final netlist equal to the RTL in
functional mode.

What was not checked
--------------------

The release has the gaps of run 03: the DRC deck on the windows that the
sign-off command draws, no LVS deck in ASAP7, typical-only SRAM views with
their paths and power as estimates, and ``neighbor_gather``'s assertions,
which can fire before the core's reset has acted from an arbitrary power-up
state (review D6).
