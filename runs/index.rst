Runs
====

Every layout run that decided something is listed here, failed ones too, with
the record that explains it. Slacks are the sign-off command's where it ran in
full, else the flow's own report at the stage named. ``signoff.csv`` holds the
main figures of the last signing run, which the sign-off command compares later
runs against.

.. list-table::
   :header-rows: 1
   :widths: 6 9 15 8 6 8 9 9 10 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS, SS
     - TNS
     - Worst hold, FF
     - Global route overflow
     - DRC
     - Core area
     - Cell area
     - Record
   * - 01
     - 6e235ba
     - Placement, lane count chosen
     - +53.4 ps (placed)
     - 0
     - not timed
     - not routed
     - not run
     - 27,097 um2
     - not recorded
     - ``01_lane_count.rst``
   * - 02a
     - e29a4cf
     - Routed, sign-off failed (drc, ir, gatesim)
     - +39.3 ps
     - 0
     - +6.6 ps
     - 0
     - M8.S.1 markers (count not recorded)
     - 27,097 um2
     - not recorded
     - ``02_first_full_pass.rst``
   * - 02
     - e7ef71f
     - Signed off (SIGNOFF PASS)
     - +29.0 ps
     - 0
     - +5.8 ps
     - 0
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 9,938 um2
     - ``02_first_full_pass.rst``
   * - 03a
     - 631975f
     - Global route stopped, 14 tracks over on 2 gcell edges; die grown
     - +29.7 ps (tree)
     - 0
     - +6.8 ps (tree)
     - 14 tracks, 2 edges
     - not run
     - 28,292 um2
     - not recorded
     - ``03_tracker_closure.rst``
   * - 03b
     - 631975f
     - Routed on the grown die, sign-off stopped
     - +33.3 ps (flow)
     - 0
     - +6.9 ps (flow)
     - 0
     - not run
     - 28,292 um2
     - not recorded
     - ``03_tracker_closure.rst``
   * - 03c
     - a33cc84, fixed outline
     - Routed, sign-off failed (electrical: two ports without a buffer)
     - +50.7 ps
     - 0
     - +5.1 ps
     - 0
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,696 um2
     - ``03_tracker_closure.rst``
   * - 03d
     - dd1a88f, M6 at 5%
     - Global route stopped, 1 track over on 1 gcell edge
     - +10.0 ps (tree)
     - 0
     - +6.4 ps (tree)
     - 1 track, 1 edge
     - not run
     - 27,097 um2
     - not recorded
     - ``03_tracker_closure.rst``
   * - 03
     - 57efc43
     - Signed off (SIGNOFF PASS)
     - +52.0 ps
     - 0
     - +6.0 ps
     - 0
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,713 um2
     - ``03_tracker_closure.rst``, ``03_placed.png``,
       ``03_congestion.png``, ``03_rank_paths.rpt``
   * - 04
     - ddfa005
     - Release 1.0 (SIGNOFF PASS with ``--release``, clean checkout)
     - +52.0 ps
     - 0
     - +6.0 ps
     - 0
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,713 um2
     - ``04_release.rst``
   * - 05
     - f3c69da
     - Release 1.1, ECO on run 04's database (SIGNOFF PASS)
     - +51.8 ps
     - 0
     - +6.0 ps
     - 0 (incremental)
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,721 um2
     - ``05_release_1_1_eco.rst``, ``05_eco.png``, ``05_eco_detail.png``
   * - 05r
     - 0717bfa, 7c425d8
     - Release 1.1 (both configurations SIGNOFF PASS with ``--release``,
       clean checkout)
     - +51.8 ps
     - 0
     - +6.0 ps
     - 0 (incremental)
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,721 um2
     - ``05_release_1_1_eco.rst``
   * - 06a
     - working tree before b0e284e
     - Final stage, trial: RVT and threshold swaps
     - +12.1 ps (flow)
     - 0
     - +9.7 ps (flow)
     - 0
     - router 0, deck not run
     - 27,097 um2
     - not recorded
     - ``06_release_1_2.rst``
   * - 06b
     - working tree before b0e284e
     - Final stage, trial: global-route hold margin -0.1 ps
     - +12.2 ps (flow)
     - 0
     - +5.9 ps (flow)
     - 0
     - router 0, deck not run
     - 27,097 um2
     - not recorded
     - ``06_release_1_2.rst``
   * - 06c
     - working tree before b0e284e
     - Final stage, trials: scan order by clock arrival, bins of 3, 8, 16 ps
     - +10.3 to +12.1 ps (flow)
     - 0
     - +4.1 to +6.2 ps (flow)
     - 0
     - router 0, deck not run
     - 27,097 um2
     - not recorded
     - ``06_release_1_2.rst``
   * - 06d
     - working tree before b0e284e
     - Final stage, trial: spare cells, hold repair after the tree
     - +12.0 ps (flow)
     - 0
     - +5.4 ps (flow)
     - 0
     - router 0, deck not run
     - 27,097 um2
     - not recorded
     - ``06_release_1_2.rst``
   * - 06e
     - working tree before b0e284e
     - Final stage, trial: no hold repair after the tree
     - +14.1 ps (flow)
     - 0
     - +3.4 ps (flow)
     - 0
     - router 0, deck not run
     - 27,097 um2
     - not recorded
     - ``06_release_1_2.rst``
   * - 06f
     - working tree before b0e284e
     - Final stage, trial: pins from release 1.1
     - +12.1 ps (flow)
     - 0
     - +6.9 ps (flow)
     - 0
     - router 0, deck not run
     - 27,097 um2
     - not recorded
     - ``06_release_1_2.rst``
   * - 06
     - b0e284e, 0a00179
     - Release 1.2 layout, signed off in the working tree (SIGNOFF PASS)
     - +27.4 ps
     - 0
     - +3.8 ps
     - 0
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,610 um2
     - ``06_release_1_2.rst``, ``06_spares.png``, ``06_placed.png``,
       ``06_congestion.png``
   * - 06r
     - d4f9223
     - First release 1.2 sign-off (SIGNOFF PASS with ``--release``, clean
       checkout), replaced by run 07 before hand-off
     - +27.4 ps
     - 0
     - +3.8 ps
     - 0
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,610 um2
     - ``06_release_1_2.rst``
   * - 07
     - 1eec048
     - Release 1.2 layout, last hold repair at 10 ps, signed off in the
       working tree (SIGNOFF PASS)
     - +27.4 ps
     - 0
     - +8.8 ps
     - 0
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,622 um2
     - ``07_release_1_2_hold_margin.rst``, ``07_spares.png``
   * - 07r
     - a311de8
     - Release 1.2 (SIGNOFF PASS with ``--release``, clean checkout)
     - +27.4 ps
     - 0
     - +8.8 ps
     - 0
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,622 um2
     - ``07_release_1_2_hold_margin.rst``
   * - 08
     - 62817bc
     - Release 1.3, metal-only ECO on run 07's database, signed off in the
       working tree (SIGNOFF PASS, ECO configuration)
     - +27.4 ps
     - 0
     - +8.8 ps
     - 0 (incremental)
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,622 um2
     - ``08_release_1_3_zero_sites.rst``, ``08_eco.png``
   * - 08r
     - f09ba22
     - Release 1.3 (SIGNOFF PASS with ``--release`` for both configurations,
       clean checkout)
     - +27.4 ps
     - 0
     - +8.8 ps
     - 0 (incremental)
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,622 um2
     - ``08_release_1_3_zero_sites.rst``
   * - 09a
     - eb7c0a5
     - Release 2.0 study: release 1.2's flow at 800 ps, signed off in the
       working tree (sign-off checks passing, not recorded)
     - +23.5 ps
     - 0
     - +8.7 ps
     - not recorded
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,679 um2
     - ``09_release_2_0_1g25.rst``
   * - 09b
     - d41ee92
     - Release 2.0, with the SRAM check derate, signed off in the working
       tree (SIGNOFF PASS, ``--record``)
     - +22.1 ps
     - 0
     - +8.6 ps
     - 1 track on 1 edge; 0 router violations
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,651 um2
     - ``09_release_2_0_1g25.rst``, ``09_placed.png``,
       ``09_congestion.png``, ``09_rank_paths.rpt``,
       ``09_path_classes.rpt``
   * - 09r
     - 7ef4bc0
     - Release 2.0 (SIGNOFF PASS with ``--release``, clean checkout)
     - +22.1 ps
     - 0
     - +8.6 ps
     - 1 track on 1 edge; 0 router violations
     - 0 (59 of 294 windows)
     - 27,097 um2
     - 10,651 um2
     - ``09_release_2_0_1g25.rst``
   * - 10s
     - 3ad0a95
     - Release 3.0 study: both macro arrangements routed with release 2.0's
       flow in the 2:3 outline (flow's figures; drop by ``--only power,ir``)
     - +6.4 ps (corners), +5.7 ps (middle), final stage
     - 0
     - +9.8 ps, +10.0 ps (final stage)
     - 0 after the rounds; 1,944 and 2,231 edges over at the first pass;
       10 M8 router violations each
     - not run
     - 27,081 um2
     - not recorded
     - ``10_release_3_0_column.rst``, ``10_study_*.png``
   * - 10a
     - 3ad0a95
     - Routed, sign-off's timing groups passed (``--only``)
     - +14.8 ps
     - 0
     - +8.6 ps
     - 0; 0 router violations
     - not run
     - 27,081 um2
     - not recorded
     - ``10_release_3_0_column.rst``
   * - 10b
     - 3ad0a95
     - Clock tree only, shift mode after the tree; dropped
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 27,081 um2
     - not recorded
     - ``10_release_3_0_column.rst``
   * - 10c
     - 90aea84
     - Release 3.0, signed off in the working tree (SIGNOFF PASS,
       ``--record``)
     - +20.0 ps
     - 0
     - +8.6 ps
     - 0; 0 router violations
     - 0 (59 of 294 windows)
     - 27,081 um2
     - 10,766 um2
     - ``10_release_3_0_column.rst``, ``10_placed.png``,
       ``10_congestion.png``, ``10_rank_paths.rpt``,
       ``10_path_classes.rpt``
   * - 10r
     - c0c3ca5
     - Release 3.0 (SIGNOFF PASS with ``--release``, clean checkout)
     - +20.0 ps
     - 0
     - +8.6 ps
     - 0; 0 router violations
     - 0 (59 of 294 windows)
     - 27,081 um2
     - 10,766 um2
     - ``10_release_3_0_column.rst``
   * - 11a
     - 8320f99
     - Release 4.0 study, corners arrangement (final stage; sign-off's
       placement, power, ir, drc, lvs, routing, grid, macros and structure
       checks)
     - +9.7 ps
     - 0
     - +10.2 ps
     - 0; 0 router violations
     - 0 (drc check passed)
     - 36,616 um2
     - 11,682 um2
     - ``11_release_4_0_1k.rst``, ``11_study_corners_congestion.png``
   * - 11a
     - 8320f99
     - Release 4.0 study, middle arrangement (final stage; sign-off's
       placement, power and ir checks)
     - +14.2 ps
     - 0
     - +10.2 ps
     - 0; 0 router violations
     - not run
     - 36,616 um2
     - 11,751 um2
     - ``11_release_4_0_1k.rst``, ``11_study_middle_congestion.png``
   * - 11b
     - e6de849
     - Corners with the drive steps (final stage; one slew pin 0.1 ps over
       its limit)
     - +15.9 ps
     - 0
     - +10.3 ps
     - 0; 0 router violations
     - not run
     - 36,616 um2
     - not recorded
     - ``11_release_4_0_1k.rst``
   * - 11c
     - bef39ca
     - Release 4.0 layout (17 sign-off checks with ``--record`` in the
       working tree, all passing; own checks passing)
     - +16.9 ps
     - 0
     - +8.1 ps
     - 0; 0 router violations
     - on 11a's corners layout
     - 36,616 um2
     - 11,656 um2
     - ``11_release_4_0_1k.rst``, ``11_placed.png``,
       ``11_congestion.png``, ``11_rank_paths.rpt``,
       ``11_path_classes.rpt``
   * - 11r
     - 1eabd51
     - Release 4.0 (SIGNOFF PASS with ``--release``, clean checkout)
     - +16.9 ps
     - 0
     - +8.1 ps
     - 0; 0 router violations
     - 0 (77 of 384 windows)
     - 36,616 um2
     - 11,656 um2
     - ``11_release_4_0_1k.rst``
   * - 12a
     - a670b96
     - RTL clock gates with ICGx1 and hold cells taken out in the ECO round
       (placement, power and goals checks; cell area over its goal)
     - +6.0 ps (flow)
     - 0
     - +10.1 ps (flow)
     - not run
     - not run
     - 36,616 um2
     - 11,692 um2
     - ``12_release_4_1_power.rst``
   * - 12b
     - 249b556
     - Release 4.1 layout: gates taken to ICGx3 ahead of the tree (whole
       sign-off run with ``--record`` in the working tree: 27 passed,
       mutants and rebuilt failed; own checks passing)
     - +23.6 ps
     - 0
     - +7.9 ps
     - 0; 0 router violations
     - 0
     - 36,616 um2
     - 11,558 um2
     - ``12_release_4_1_power.rst``
   * - 13
     - a773058
     - Release 4.1 signed off on run 12b's layout with the bench's macro
       models kept to the kit's read ports (release run from a clean
       checkout: ``SIGNOFF PASS``, 30 passed; own checks passing)
     - +23.6 ps
     - 0
     - +7.9 ps
     - 0; 0 router violations
     - 0
     - 36,616 um2
     - 11,558 um2
     - ``13_release_4_1_signoff.rst``
   * - 14a
     - a45182c
     - Release 4.2's RTL by release 4.1's flow (whole sign-off run with
       ``--record`` in the working tree: 29 passed; hold cells 846 against
       700, spare list out of date)
     - +10.6 ps
     - 0
     - +8.8 ps
     - 0; 0 router violations
     - 0
     - 36,616 um2
     - 11,602 um2
     - ``14_release_4_2.rst``
   * - 14b
     - 91c7445
     - Release 4.2 layout: gated pipelines aligned in the tree stage (whole
       sign-off run with ``--record`` in the working tree at c68d1e0: 29
       passed; release run from a clean checkout of ca124c0: ``SIGNOFF
       PASS``, 30 passed; own checks passing)
     - +10.5 ps
     - 0
     - +8.0 ps
     - 0; 0 router violations
     - 0
     - 36,616 um2
     - 11,556 um2
     - ``14_release_4_2.rst``
