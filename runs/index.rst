Runs
====

Each run that decided something has a record in this folder. ``signoff.csv``
holds the main figures of the last signing run, which the sign-off command
compares later runs against.

.. list-table::
   :header-rows: 1
   :widths: 10 15 45 30

   * - Run
     - Commit
     - What it decided
     - Record
   * - 01
     - 6e235ba
     - Three site lanes: 54,129 placed cells against the planned 50,000, where
       two lanes gave 36,007
     - ``01_lane_count.rst``
   * - 02
     - e7ef71f
     - First routed layout, signed off in both modes: scan chains ordered by
       clock leaf, M8 straps over their own rails, macro straps on M5 and M6,
       the power-up reset order
     - ``02_first_full_pass.rst``, ``02_placed.png``,
       ``02_congestion.png``, ``02_rank_paths.rpt``
