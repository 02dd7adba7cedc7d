Run 13: sign-off of release 4.1
===============================

Release 4.1 is run 12b's layout (final DEF digest 3a5a246f9107ae1f), which
met every limit and goal of ``lampasas_vcc_1k`` but failed the sign-off's
mutant check at 25 of 30 against 26. Its new survivor, ``'!write_enable'``
held at 1 in the history wrapper's ``read_issued``, lets the read register
load in the cycle after a write as well as after a read. The bench's model of
the 256 x 256 RAM held its read data through writes and idle edges, so the
extra load took the word already held and no run could see it. The kit's
own behavioural model does not hold: a write returns the addressed word as
it was before the write, and an edge with ``ce_in`` low gives unknown data.
The survivor was therefore a weakness of the bench, not of the sign-off
command, and the ``tool:`` row that stood for it is gone. This run signs the
release off on its own layout. The RTL, the flow and the layout are run
12b's; only the bench, the model, the project's own checks and comments in
the flow changed.

What changed in the bench and the model
---------------------------------------

The bench's macro models now follow the kit's read ports. For the RAM a
write returns the old word and an edge with ``ce_in`` low gives unknown
data. The register file has no behavioural model in the kit that matches its
two ports, so its read data is unknown after an edge without a read, as in
the kit's single-port models. The bench runs in two states, so unknown data
is X XORed with a word from a generator that moves on every edge: X in a
four-state simulator, a scrambled word in a two-state one. Masked writes and
the read-and-write conflict check are unchanged.

The reference model now sends each site's record once the pixel beat that
completes its last neighbor has arrived, whether or not its frame ever
closes (review M1, Q4). A frame that never closes sends no frame-end beat.
If the stream stops in mid-line, a site still waiting is placed in the idle
cycle after the last beat, and the sites past it are never placed.

Six cases are new, chained onto runs 3, 4, 6, 7, 9 and 10, so the bench still
has twelve runs (4.2 s of RTL simulation in all in the mutant run):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - What it shows
   * - ``midframe_line_end``
     - A frame that stops after the ``tlast`` beat of row 3's placement
       line: rows 0 to 2 are sent whole and there is no frame-end beat
   * - ``midframe_placement``
     - A frame that stops on beat 8 of row 3's placement line: row 2 is sent
       for columns 0 to 23 only, the last from a site placed in the idle
       cycle after the stop
   * - ``zero_partial_blank``
     - Review Z3: one blanked line of the centre 3 x 3 reads 666, an open
       against ``lower`` = 936; one blanked pixel reads 888 (open) or 942
       (normal)
   * - ``zero_blank_row_r1``
     - Review Z5: at ``R`` = 1 the row after a blank row has four zero
       references and the band 0 to 2064
   * - ``zero_eight_refs``
     - Review Z9: eight or nine zero references give the band 0 to 64, so
       65 and 1000 are shorts
   * - ``history_alternate``
     - Review Q2: one-word rows at ``R`` = 1 and ``K`` = 4 alternating
       between 1000 and 600, all normal

Every existing case's files, ``expect.mem`` included, are byte for byte what
they were, so no expectation of release 4.0's bench changed. The only changed
expectation is ``tests/midframe``'s, which gains frame 1's 36 record beats.

Read-port tests
---------------

``make macro-ports`` checks each model's read port in seven cases, in four
states and in two: a read returns the addressed word, a RAM write returns the
old word, an edge with ``ce_in`` low gives unknown data and stores nothing, a
register-file edge without a read gives unknown data, masked writes merge,
and a read and write of one address give X and the model's error. ``make
macro-ports-test`` runs the same test on release 4.0's holding models, taken
from the co-simulation's reference copy, and passes only if exactly these
cases fail:

.. code-block:: text

   PASS macro_ports: 7 cases of fakeram7_256x256, fakeregfile_128x64 in four states and two states
   Failed in four states as it must: ram_write_old: write of 00 after a read of 01 gave 0e1f2c3d..., not 0f1e2d3c...
   Failed in four states as it must: ram_idle_unknown: edge 0 with ce_in low after a read of 00 gave 1152fc6c..., where the port held 1152fc6c...
   Failed in four states as it must: regfile_idle_unknown: edge 0 without a read after a read of 00 gave dac37c00..., where the port held dac37c00...
   PASS macro_ports_test: release 4.0's holding models fail ram_write_old, ram_idle_unknown, regfile_idle_unknown in four states and two states and pass every other case

The co-simulation's reference copy of release 4.0 now holds 1eabd51's own
holding models as ``r40_fakeram7_256x256`` and ``r40_fakeregfile_128x64``
(review Q1). With the shared models it failed at clk cycle 3221 on
``m_axis_rec_tdata``; with its own it passes, and its fault test still
catches all 13 faults. The four-state start-up check now holds ``rst_n`` low
until ``presetn`` has been low for four ``pclk`` cycles (review D6): ``rst_n``
rises at 48.95 ns where it rose at 14.24 ns. It still passes, and the macros'
read data is X on most cycles after reset (both history RAMs on all 4,522
cycles of a probe run).

The corrected bench on releases 4.1 and 4.0
-------------------------------------------

``signoff run --only design,bench`` with the corrected bench, on release
4.1's RTL and on release 4.0's (commit 1eabd51's ``rtl/`` with the same
bench, cases and models):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Release 4.1
     - Release 4.0
   * - ``workload``
     - pass
     - pass
   * - ``random``, ``close_scores``, ``workload_512``
     - pass
     - ``random`` beat 667
   * - ``backpressure``, ``drops_holding``, ``drops_lost_frame``,
       ``midframe_line_end``
     - pass
     - pass
   * - ``backpressure`` seed 2, ``drops_saturation``, ``drops_across_end``,
       ``midframe_placement``
     - pass
     - ``drops_across_end``, frame-end beat
   * - ``framing``, ``long_lines``, ``crowded_rows``, ``line_lengths``,
       ``overlong_lines``
     - pass
     - ``line_lengths`` beat 322
   * - ``core_reset``, ``drops_core_reset``, ``drops_reset_waiting``,
       ``zero_partial_blank``
     - pass
     - pass
   * - ``apb_reset``, ``zero_blank_row``, ``stream_bound``,
       ``zero_blank_row_r1``
     - pass
     - ``apb_reset`` beat 843
   * - ``commits``, ``commit_retry``, ``origin_end``
     - pass
     - ``commits`` beat 55
   * - ``apb_errors``, ``zero_lone_sites``, ``limits_1k``,
       ``zero_eight_refs``
     - pass
     - ``apb_errors`` beat 63
   * - ``clamp_origin``, ``tall_frame``, ``zero_edges_mask``,
       ``history_alternate``
     - pass
     - ``clamp_origin`` beat 804
   * - ``history_limit``, ``rising_rows``, ``zero_ref_thresholds``,
       ``mask_at_frame_end``
     - pass
     - ``history_limit`` beat 1301
   * - ``short_rows``, ``fill_sisters``, ``zero_beat_slots``,
       ``history_1k``
     - pass
     - ``short_rows`` beat 376

Release 4.0 fails 9 of the 12 runs, each at a record beat whose class bits
differ (for example ``0100800000002693`` for ``0100800000000693`` in
``commits``), as its gather takes the old word or a scrambled one where it
relied on the hold. Releases 1.0 to 3.0 were not run on this bench; their
history wrappers, read at their commits, load on every cycle like release
4.0's. The README and ``doc/integration.rst`` state the hold that each of
them needs.

Mutants
-------

The sign-off's own draw is unchanged, since it follows the RTL's text.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Mutant
     - Release run at bbd6112 (holding models)
     - ``make function`` at 107acca (corrected bench)
   * - 2, ``site_classifier``: bit 0 of the value held at 0 in
       ``in_value < in_v5``
     - survived
     - survived; proved equal from reset with the 3rd reference at or below
       the 8th
   * - 7, ``correlator``: bit 3 of the negative tap count held at 1
     - survived
     - survived; proved equal from reset over the correlator and peak select
   * - 16, ``ram_1p_256x256``: ``'!write_enable'`` held at 1 in
       ``read_issued``
     - survived
     - caught by ``workload``
   * - 21, ``lattice_tracker``: ``late`` set outside placement
     - survived
     - survived; argued
   * - 24, ``lattice_tracker``: reset value of ``derive_left``
     - survived
     - survived; argued
   * - 91 (control), ``neighbor_gather``: trigger's column test held at 1
     - survived
     - survived; argued
   * - 92 (control), ``lattice_tracker``: ``frame_count > 1`` read as ``> 0``
     - survived
     - survived; argued
   * - All modules, control logic
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20

The drawn mutant's own command (``mutants/runs/16.log.cmd``, which runs
``+test=workload +signoff_mutant=16``) was run again by hand against the
corrected bench, and the same build with other cases:

.. code-block:: text

   BENCH FAIL workload: beat 517 020000ebf1cfe380 unexpected; expected entry 516: 020000ebc1cfe380
   BENCH FAIL history_alternate: beat 1 01804000000043e8 unexpected; expected entry 0: 0000000000000000 tlast
   BENCH FAIL history_limit: beat 1301 0a00013bf27064ad unexpected; expected entry 1300: 0a00013be27064ad
   BENCH FAIL history_1k: beat 1 0a01913d727504d0 unexpected; expected entry 0: 0a000138226ee4b5
   BENCH FAIL rising_rows: beat 170 02004000000062ed unexpected; expected entry 169: 02004000000042ed

``history_alternate`` fails at its first beat with a short of 1000 at row 3,
as review Q2 expects. The plan expected ``rising_rows``, ``history_limit``
and ``history_1k`` to miss the mutant; under the kit's read port they catch
it too, and so does the workload. Without the mutant the same build passes
``history_alternate``. The ``tool:`` row in ``signoff/pending`` is removed,
and the proof that stood for the mutant, which assumed a holding macro, is
gone from ``make mutant-proofs``. The proofs that remain ran again after
that change: ``classifier_ordered`` and ``correlator_peak`` equivalent from
reset (195 s and 335 s on four threads), and the same mutations differing
without their harnesses (``classifier_free``, ``correlator_free``).

The review's two further draws (``--seed 2`` and ``--seed 3``, ``signoff run
--only mutants``) were run again on the corrected bench. Seed 3 catches 30 of
30 (one proved equivalent) and 20 of 20. Seed 2 catches 26 of 30 and 18 of
20. Five of its survivors are in the review's table of other draws (the
correlator's negative tap count, the record packer's invalid value, the
integrator's mask gate at a core reset, ``write_access`` ignoring the APB
reset and the gather's ``first_pass`` term). The sixth, bit 13 held at 1 on
bank 1's ``own_slot`` mux (``neighbor_gather.sv`` line 484), was not in that
table. The draw's netlist puts it on slot 11 from lane 0, that is column 87
and every 96th column after it, where stored odd sisters become 8192 too
large; no case had rows that long with values that differ there. After the
release run the case ``far_column_sisters`` (90 sites, ``R`` = 2, chained
onto the ``history_limit`` run) was added: site (4, 87) of 1100 with
neighbors of 2000 above it is a short with ``v8`` = 1000, and the raised
sisters make it normal. The mutant fails it at its first beat, the
unmutated bench passes, and the seed 2 draw then catches 27 of 30 and 18 of
20. The sign-off's own draw is unchanged by it (26 of 30 and 18 of 20 in
``make function``, 5.3 s of RTL simulation in all). The release run at
a773058 ran without this case.

Power with both models
----------------------

Run 12b's layout read by ``signoff run --only bench,power,goals`` in an
output folder of each model's own (the goals check fails there for the
placement figures that this selection does not measure):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, workload at SS
     - Holding models
     - Corrected models
     - Difference
   * - Logic power (clock, sequential, combinational)
     - 13.96 mW (4.12, 6.92, 2.93)
     - 14.50 mW (4.12, 7.30, 3.07)
     - +0.53 mW
   * - Switching power
     - 4.79 mW
     - 6.12 mW
     - +1.33 mW
   * - Macro power
     - 82.33 mW
     - 83.47 mW
     - +1.14 mW
   * - Power
     - 96.29 mW
     - 97.97 mW
     - +1.67 mW
   * - Leakage
     - 1.434 mW
     - 1.435 mW
     - 0

The holding models reproduce run 12b's figures exactly. ``make power-table``
on both runs puts the whole difference in the gather and the line buffers:
the history RAMs' outputs (0.73 and 0.10 mW) and the row buffers' (0.24 and
0.04 mW) in the macros' own power, and 0.39 mW of flop data power in the
registers behind them (0.06 mW in each history and row buffer wrapper and
0.03 mW in each of the gather's four ring slots). On every idle edge the
macros now return a new scrambled word, which toggles 512 history bits and
128 register-file bits, their long nets and the data pins of the registers
that they feed, gated or not. No clock power moved. Logic power moved by 3.8%,
more than the record's 2% window and more than the plan's 0.2 to 0.4 mW, so
the figures were recorded again:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 75 s
   PASS  power        4 of 4 items passed, 802 s
   N/A   record       5 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=14205 bench_sites_per_cycle=3 bench_latency_cycles=19 power_mw=97.966 logic_power_mw=14.495

That run (``signoff run --only bench,power,goals --record``, on the layout
rebuilt from a clean checkout of ecaefd4 with the same digest) changed two
lines of ``runs/signoff.csv``: ``logic_power_mw`` from 13.9617 to 14.4953 and
``power_mw`` from 96.292 to 97.9664.

The limit of 18.0 mW holds either way. The corrected models give a new word
on every idle edge, the most toggling that unknown data allows; a real
macro's idle read port may toggle less.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of a773058,
with an empty HOME, rebuilt every stage to run 12b's final DEF (SHA-256
prefix 3a5a246f9107ae1f) in 53 min 23 s and ended:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 5 s
   PASS  slack        36 of 36 items passed, 715 s
   PASS  power        4 of 4 items passed, 1157 s
   PASS  bench        16 of 16 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1687 s
   PASS  gatesim      24 of 24 items passed, 1708 s
   PASS  drc          3 of 3 items passed, 1968 s
   PASS  mutants      2 of 2 items passed, 2079 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lampasas_vcc_1k: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures: setup +23.6 ps at SS, hold +7.9 ps at FF, shift setup +1.157
ns, logic power 14.50 mW (4.12, 7.30, 3.07), power 97.97 mW, leakage 1.43
mW, cell area 11,557.7 um2, 68,545 placed cells, static drop 0.84% on VDD
and 0.88% on VSS (0.86% on VSS with the holding models, since the drop
follows the power), mutants 26 of 30 and 18 of 20, coverage 99.2% and 98.2%.
Every own check passed: the start-up check, the co-simulation, the macros'
read ports, clock gates, scan shift on all eight chains, SLVT share (2.2%),
clock insertion (302.2 ps), rank paths, hold cells (357), spare cells with
their test, the floorplan and scan targets, and the layout's equivalence.
CI (``.ci/run`` with an empty HOME) passed on a clean checkout of a773058 in
17 min 47 s beside it. The picture is the release run's final layout
(``13_layout.png``), the same as run 12b's.

.. image:: 13_layout.png

What was not checked
--------------------

- Releases 1.0 to 3.0 were not simulated on the corrected bench; the hold
  that they need is stated from their wrappers' RTL.
- The scrambled word is one choice of the unknown data that the kit's model
  allows. A real macro's idle read port, and so the power figure, may differ.
- Four of the six survivors still rest on reasoning alone: no port test and
  no proof reaches them.
- The flow's comments changed and no setting did. A clean checkout of
  ecaefd4 rebuilt the final DEF to digest 3a5a246f9107ae1f before the
  release run, and the sign-off's gate-level runs passed on it with the
  corrected models (24 of 24). The root buffer's move to the pin is left for
  the next layout release.
