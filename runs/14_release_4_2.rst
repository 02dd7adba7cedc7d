Run 14: release 4.2, three functional faults of release 4.1 fixed
==================================================================

Release 4.2 is release 4.1 with three faults fixed that lost sites or a
configuration on legal input without any error (review rows W1 to W3). The
ports, register map (``ID`` still reads 0x4C560403), record format, outline,
pins, straps and macros are release 4.1's. The RTL change is small, so the
block was laid out again from the RTL by the unchanged flow plus one new step
in the tree stage. Run 14b is the release layout. Its final DEF has the
SHA-256 prefix a3467d56f21c3cdb.

.. image:: 14_layout.png

The picture is run 14b's routed layout (``make record-pictures RUN=14``),
beside ``14_placed.png`` and ``14_congestion.png``.

The faults and their fixes
--------------------------

Draining cycle (W1). After a placement line's ``tlast`` the sites still
waiting are placed in the next cycle. The tracker blocked placement in any
cycle whose beat carried ``tuser``, so a frame start right after the last
row's line, or an early end on the next line's first beat, turned the waiting
sites into fill sites, and the row beside them came out unclassified. A frame
start now blocks placement only outside the draining cycle. The reference
model already placed those sites. The cases ``waiting_next_frame`` and
``waiting_early_frame`` put a ``tuser`` in the cycle right after the
``tlast`` with two sites waiting, at 384 sites and the least pitch.

Core reset during the commit handshake (W2). A core reset cleared the
acknowledge early, the APB side ended the commit, and the reset core stayed
disabled with ``COMMIT`` reading 0. The first fix (7e368bb) had the APB side
raise its request again when it saw a flag of the core's reset. The sweep
below showed that it could leave the commit pending until the next frame
start: after a short reset the core took the set again at once, the APB side
then dropped its request on the acknowledge from before the reset, saw the
brief flag and raised the request to a core that was enabled again (clk
offsets 33 to 34 and 45 to 47). The release fix (a45182c) keeps the request
where it is. The APB side sends its released level to the core, a core
that has been reset since its last take takes the committed set again while
that level is high, and the APB side ends a released commit only once the
acknowledge has read low on two ``pclk`` edges and the core's flag is low
(Lampasas-VCC specification, Configuration, clocks and resets). The model
shared the fault and now hands a commit still pending from the APB side to
the reset core.

APB reset during the handshake (W3). A one-cycle APB reset left the dropped
commit's acknowledge in the synchronizer, and it ended a commit accepted in
the first cycle after the reset, so the core never took the set. Both
handshakes now ignore the core's levels for three ``pclk`` cycles after an
APB reset, as the status handshake already did.

Tests
-----

Each test fails on release 4.1's RTL (5c65ceb's ``rtl/``, put in by hand and
never committed) and passes on release 4.2's:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Release 4.1
     - Release 4.2
   * - ``waiting_next_frame`` (history_limit run)
     - beat 386: ``015f400030b2e1cb`` for ``015f400000b281cb`` (row 2,
       column 381 unclassified)
     - passes
   * - ``waiting_early_frame`` (backpressure run, seed 2)
     - beat 257: ``00df1ffff0e5e233`` for ``00df1857f0e5e233`` (a fill site
       in row 1)
     - passes
   * - ``commit_core_reset`` (core_reset run; two-cycle resets at clk
       offsets 40 to 62 after the take)
     - frame-end beat 7 never comes
     - passes
   * - ``commit_apb_reset`` (apb_reset run; one-cycle APB resets at five
       delays around the take)
     - ``COMMIT`` reads 0 where 1 is due
     - passes
   * - ``make commit-resets`` (every offset, four ``pclk`` phases)
     - 8 FAIL lines: core resets at offsets 47 to 49, APB resets at
       offsets 0 and 1
     - passes

Without a reset the handshake takes the set 2 clk cycles after the
``tuser`` edge, the acknowledge rises at 20, the request falls at 49 or 50
and the acknowledge at 51 or 52, and ``COMMIT`` falls at 99 or 100. On
release 4.2 every two-cycle core reset from offset 0 to 96 leads to the set
being taken again, with ``COMMIT`` reading 0 within 12 ``pclk`` cycles after
``rst_n`` rises (the interface gives 16), and later resets leave the core
disabled. Every one-cycle APB reset from offset 0 to 11 is followed by a
commit that reads 1 through 40 ``pclk`` cycles and disables the core at the
next frame start.

``make cosim`` failed at once on the fixed RTL, on ``prdata`` at ``pclk``
cycle 66, because ``COMMIT`` now falls a ``pclk`` cycle later. Its
reference copy of release 4.0 now carries release 4.2's fixes
(``checks/cosim_reference/release_4_2_fixes.patch``), so that it compares the
power recovery alone again. It passes on three seeds, and
``make cosim-fault-test`` still catches 13 of 13 faults.

The bench still has twelve runs. ``make function`` on release 4.2: mutants
26 of 30 and 18 of 20 (survivors 2, 7, 21, 24, 91 and 92, as before), line
coverage 99.82% (1,111 of 1,113) and branch coverage 98.86% (435 of 440).

Layouts
-------

A layout of 7e368bb's RTL stopped at global route, where the flow stops on
any overflow: 14 tracks over at 3 gcell edges after 7 rounds. That RTL was
replaced before the run was looked at further, and the layout of a45182c's
RTL routed without overflow.

Run 14a, the layout of a45182c's RTL by release 4.1's flow, passed a whole
``signoff run --record`` in the working tree (29 passed) but failed the hold
cell target: 846 against 700, 592 of them for skew between tree branches. The
tree builder had hung lane 2's correlator stage 2 and 3 gates and its peak
window gate on a leaf buffer below another leaf. Their flops arrived 43 ps
at FF after stage 1's, and each of the 279 stage-2 registers, a copy of its
stage-1 register without logic, took a hold cell. Run 12b's tree had lane 2's
stages 1 to 3 together, a level late as a group.

The tree stage now aligns gated pipelines after the SRAM clocks are placed
(``flow/cts.tcl``, gated pipelines). A gate whose flops take most of their
data from the flops of one other gate (116 of the 147 gates) is fed from that
gate's clock net when its flops' median arrives more than 10 ps (SS) later,
and a move stands only where it brings the two nearer. Passes repeat so
that later stages follow. On run 14a's placement 20 gates moved. A first
try that balanced every gate against the whole tree's median piled gates
onto the upper nets and went past the 350 ps insertion limit after the tree,
and was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12b (release 4.1)
     - Run 14a
     - Run 14b (release 4.2)
   * - Setup at SS
     - +23.6 ps
     - +10.6 ps
     - +10.5 ps
   * - Hold at FF
     - +7.9 ps
     - +8.8 ps
     - +8.0 ps
   * - Shift setup at SS
     - +1.157 ns
     - +1.187 ns
     - +1.188 ns
   * - Hold cells (limit 700)
     - 357
     - 846
     - 565
   * - Clock insertion (limit 350 ps)
     - 302.2 ps
     - 299.4 ps
     - 291.7 ps
   * - Placed cells
     - 68,545
     - 68,818
     - 68,433
   * - Cell area (limit 11,650 um2)
     - 11,557.7 um2
     - 11,602.3 um2
     - 11,556.3 um2
   * - Logic power (limit 18.0 mW)
     - 14.50 mW
     - 14.63 mW
     - 14.65 mW (4.21, 7.31, 3.13)
   * - Leakage (limit 1.60 mW)
     - 1.43 mW
     - 1.44 mW
     - 1.46 mW
   * - Power
     - 97.97 mW
     - 98.12 mW
     - 98.14 mW
   * - Static drop, VDD and VSS
     - 0.84%, 0.88%
     - 0.87% (worst rail)
     - 0.84%, 0.87%
   * - SLVT share
     - 2.2%
     - 2.3%
     - 2.6%

Run 12b's figures are run 13's, with the corrected bench. Run 14b's come
from a whole ``signoff run --record`` in the working tree at c68d1e0, which
ended:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed, 782 s
   PASS  ir           2 of 2 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1143 s
   PASS  mutants      2 of 2 items passed, 1286 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lampasas_vcc_1k: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its worst setup path runs inside lane 0's integrator (``mask[19]`` to
``row_sum[42]``), and its worst hold end at FF is ``scan_in[1]`` into a
correlator flop's scan input. ``make hold-cells`` on run 14b, by mode and
cause:

.. code-block:: text

   func     skew between tree branches                  371
   func     port budget                                 164
   func     SRAM hold time                               22
   shift    port budget                                   4
   func     OCV on the uncommon clock path                3
   func     several terms                                 1

Of the skew cells, 188 sit between one lane's correlator ``out_window`` and
its peak select's window (11 to 18 ps at FF), which the alignment left within
its bound at the tree's estimates, and 63 between the line buffers' live word
and the window slab. The views in ``views/4.2`` were written from run 14b, and
the LEF equals release 4.1's but for its header line. The spare cells moved,
so ``doc/spare_cells.csv`` was written again (``make spare-list
SPARE_RELEASE=4.2``). The spare-cell check's own test then failed its wired
copy, because the SE net that it borrows reaches ``scan_en`` through a
CKINVDCx11 that repair put on the scan enable tree. The check now traces CKINV
cells as inverters.

On run 14b every own check passes: scan shift through all eight chains,
SLVT share, clock insertion, rank paths, hold cells, spare cells with their
test and the new list, the floorplan and scan targets, and the layout's
equivalence to the RTL. The RTL checks (start-up, co-simulation with its
fault test, macro read ports with their test, clock gates with their test,
the commit resets and the mid-frame stream) pass on release 4.2's RTL.

``make integration-trial`` on run 14b's views and layout passes in both
modes at both corners, every compared port within 2.8 ps (``scan_out`` in
``func`` at SS).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ca124c0,
with an empty HOME, rebuilt every stage to run 14b's final DEF (SHA-256
prefix a3467d56f21c3cdb) in 30 min 28 s and ended:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  bench        16 of 16 items passed, 528 s
   PASS  power        4 of 4 items passed, 806 s
   PASS  gatesim      24 of 24 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1087 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  mutants      2 of 2 items passed, 1194 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lampasas_vcc_1k: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures are run 14b's above. Every own check passed: the start-up
check, the co-simulation, the macros' read ports, clock gates, the commit
resets, scan shift on all eight chains, SLVT share (2.6%), clock insertion
(291.7 ps), rank paths, hold cells (565), spare cells with their test, the
floorplan and scan targets, and the layout's equivalence. CI (``.ci/run``
with an empty HOME) passed on a clean checkout of ca124c0 in 10 min 10 s
beside it. The picture at the top is that final layout.

What was not checked
--------------------

- The sweep and the bench run on RTL without metastability. The two-edge
  read of the acknowledge and the window of the interface's core reset row
  are reasoned from the synchronizers' latency.
- The cases cover the draining cycle with two sites waiting and no fill
  site beside them. A draining cycle that mixes waiting sites and fill sites
  is not covered, and the fault's effect on frame-end counts is not shown.
- No ECO or metal-change script belongs to release 4.1's layout, so none
  stays behind for it. Release 4.1 is rebuilt from its own commit.
- The root buffer still stands away from the ``clk`` pin. The alignment
  step changed the tree, and the root's move is left for a later layout
  release.
