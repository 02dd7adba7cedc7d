Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the same two documents. Each
row is a case that failed, how severe it was, what was changed, and the test or
run that covers it. Run names are the testbench's ``+test=`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two lanes at pitch 4.0, gain 0.5, origin 1 px right of the lattice.
       Sites 0 to 23 all score best at -1, the steps to sites 24 to 47 shrink
       to 3.5 px, three sites fall in one word, placement lags, and site 47's
       pixels have left the window before it is extracted.
     - high
     - Every corrected step is clamped to at least ``8 / LANES`` pixels, so
       no word holds more than ``LANES`` sites and latency stays fixed.
       Replaced by the rule of C4, under which sites may be placed a cycle
       late.
     - ``clamp_origin``: every site's value and class against the model, no
       site lost
   * - R2
     - Three lanes allow 190 sites a row (95 a parity, 12 history words), so
       32 history rows need 384 words of the 256 in a bank, and a 7-bit site
       index overflows.
     - high
     - The site index is 8 bits. A commit is refused unless
       ``2R * ceil(S / 16) <= 256``.
     - ``history_limit``: a frame at the limit (S = 128, R = 16) and a commit
       one row past it refused
   * - R3
     - Frame F's last row is still in the correlator and classifier when frame
       F+1's ``tuser`` arrives with a commit, so its records use F+1's
       settings and the counts mix.
     - medium
     - The tracker takes the commit at the frame start and a marker carries
       the change down each lane; each stage loads its own fields when the
       marker reaches it.
     - ``commits``: back-to-back frames with template, mask, K, offset and
       report-all changed, each record against its own frame
   * - R4
     - Asynchronous resets into the pipeline and FIFO leave those flops off
       the scan chains, because ASAP7's scan flop has no asynchronous clear.
     - high
     - Synchronous resets throughout, reset synchronizers of plain scan
       flops, ``test_mode`` selecting each reset pin directly.
     - Scan chain check (every flop on a chain); ``core_reset`` and
       ``apb_reset`` reset each domain alone in mid-traffic
   * - R5
     - ``presetn`` clears the request while the core still sees it for two
       or three edges; a ``tuser`` then loads reset values. Likewise ``rst_n``
       during a status snapshot.
     - high
     - The commit copies the registers into a committed set and the status
       into a snapshot that no reset clears; the core takes a request only
       while its synchronized level is high.
     - ``apb_reset``: ``presetn`` at several offsets around a pending commit;
       ``core_reset``: ``rst_n`` around a frame-end snapshot
   * - R6
     - The line buffer that held line ``y - 2`` is read and written at one
       column on one edge, which the macro does not define.
     - medium
     - The live word is written one cycle after its column is read. A line of
       one beat, whose word the next line reads at once, is served from the
       write data.
     - The project's macro model returns unknown data and reports an error on
       such an access, in every run; ``framing`` has a line of one beat
   * - R7
     - Lane 0 classifies even sites but needs 6 of its 10 values from the odd
       row buffer and lane 1's integrator, across the 197 um core every cycle.
     - medium
     - Neighbor gather and all rank units in the centre; each memory
       registers its read data at its pins; references registered next to
       each rank unit.
     - Placed timing of the gather-to-rank paths; the report of the worst 200
       paths through the rank units
   * - R8
     - The record outputs' 445 ps was taken from the clock pin, so insertion
       delay seemed to eat it.
     - not a fault
     - Port delays count from the mean clock arrival, so the flop has
       889 - 445 - 27 = 417 ps; the output registers sit within about 10 um
       of the record pins.
     - Sign-off port budget and clock checks at SS
   * - C1
     - Two lanes, pitch 4.0, origin 3, 127 sites. Corrections push row
       ``r + 1``'s site 126 past the line end, so the row ends short,
       ``(r, 125)`` is never classified, and row ``r + 2`` ranks a stale row
       buffer value as its neighbor.
     - high
     - Every row has exactly ``S`` sites: those past the line end become fill
       sites with an invalid value, and a site with any invalid reference is
       unclassified.
     - ``short_rows``
   * - C2
     - A commit written just after a frame start reaches the classifier's
       load point before the frame's marker, so one frame runs on old tracker
       and new classifier settings.
     - high
     - The marker carries a load bit that the tracker sets only when it took
       a synchronized request; stages load only on that bit; the acknowledge
       waits until the last stage has loaded.
     - ``commits``: a commit just after a frame start
   * - C3
     - Nothing triggers the last row's classification or the frame-end beat
       when the stream stops after a frame.
     - high
     - A programmed row count; after the last row a flush row of fill sites
       classifies it, then the frame-end beat. An early ``tuser`` closes the
       frame the same way and counts a framing error.
     - ``short_rows`` and ``workload`` end with no later ``tuser``;
       ``framing`` ends a frame early
   * - C4
     - Two lanes, pitch 4.0 (the minimum), gain 1/8, origin 1 px left of the
       lattice. The 24-site delay lets 31 corrections of +1/8 through, the
       position ends 2.875 px right of the lattice, and every -1 correction
       that follows is removed by the clamp, so the tracker never recovers.
       At three lanes the same holds at pitch 8/3, and a pixel right of the
       lattice at gain 1/64 no correction toward it is ever applied.
     - medium
     - Closed. Sites may be placed a cycle late, from a third slab word. A
       short step is held to ``8 / (LANES + 1)`` pixels, and to ``MIN_STEP``
       only while a whole cycle of sites waits. Sites still waiting after a
       ``tlast`` beat are placed in the next cycle. The longest latency
       becomes 21 cycles.
     - Model tests ``tracker_recovers_from_own_overshoot``,
       ``tracker_shortens_steps_at_min_step`` and
       ``placement_never_two_cycles_late``; ``clamp_origin`` runs both cases
       at three lanes with every site's value against the model, and
       ``workload`` runs with sites placed late
   * - C5
     - The aggregator holds ``tready`` low at a frame's end; the FIFO is full
       when the frame-end beat is formed, the beat is dropped with its
       ``tlast``, and two frames merge into one packet.
     - medium
     - A frame-end beat that finds the FIFO full waits in a holding register
       and enters first; records are dropped meanwhile; a second frame end
       while one waits drops that whole frame and counts it.
     - ``backpressure``
   * - C6
     - A 512-pixel line at pitch 4.0 carries at most 127 sites with valid
       windows, so sites per line cycle is 127/64 = 1.984, below the 2.0 the
       throughput figure asks for.
     - low
     - The figure is measured over the busiest line's run of back-to-back
       classification beats, leaving out the run's first and last beats,
       which a row's ends make partial. Origins below 3.0 are refused.
     - ``workload`` (``FIGURE sites_per_cycle``)
   * - D1
     - A line of one beat is written one cycle after it is read, and the next
       line reads that column in the same cycle.
     - medium
     - The read is served from the write data (see R6).
     - ``framing``
   * - D2
     - A row's fill sites or a frame's flush row may still be issuing when
       the next row's placement line begins, if lines are very short.
     - low
     - Not fixed in the design; the interface states the cycles the stream
       must leave, which lines of 40 beats or more always give, and that only
       the values of affected sites are then unspecified.
     - Not tested (the stream rule keeps every run within it)
   * - D3
     - One-row frames of one-beat lines with six sites or fewer met the
       stated frame gap of ``2 * ceil(S / LANES) + 8`` cycles, yet a frame's
       rows were lost, because the tracker keeps frame-end markers 16 cycles
       apart for the packer.
     - low
     - The interface now states ``2 * ceil(S / LANES) + 16`` cycles, which
       the tracker's spacing meets.
     - ``short_rows``: runs of one-row frames at the stated gap
   * - D4
     - At three lanes the correction of site ``n`` reached the tracker at
       the cycle of its scores plus one, one cycle after site ``n + 24``'s
       step sums were formed.
     - high
     - The tracker takes the peak decision ahead of ``peak_select``'s
       register.
     - ``clamp_origin`` and ``random`` at three lanes; the tracker's unit
       bench with the bypass disabled fails
   * - D5
     - A run of more than eight back-to-back frames shorter than the frame gap
       fills the tracker's queue of frames still to be closed.
     - low
     - Not fixed; such a stream breaks the stated frame gap. The interface
       now says that up to eight frames wait to be closed and a frame beyond
       that is lost whole.
     - ``commits``: a commit queued behind four one-beat frames
   * - D6
     - From random power-up states the core left reset about 11 ns after
       time zero, before the APB side's synchronized reset had seen a
       ``pclk`` edge. It took the APB side's arbitrary commit request and
       committed set, ran enabled on them, and the first commit by software
       then waited for a frame start that the bench never sent.
     - medium
     - The interface now requires ``rst_n`` to stay low until ``presetn``
       has been low for four ``pclk`` cycles, and the bench's power-up
       sequence follows it. The design is unchanged: with synchronous resets
       no register can tell a power-up request from a real one that a core
       reset alone must still take.
     - Every bench run from 12 random starts, on RTL in Verilator, run by
       hand, and sign-off's gate-level simulation from three random starts
       and all ones; with the old sequence, ``backpressure`` failed from 3 of
       30 random starts. Open: ``neighbor_gather``'s assertions judge from
       the first clock edge, so from an arbitrary power-up state one can fire
       before the core's reset has acted (seen from all ones and from 4 of 30
       random starts at RTL). Sign-off's RTL runs start from zeros and do not
       show it. A guard would need simulation-only code beside the
       assertions, which the sign-off's design check refuses. Properties
       that start judging at the first release of reset (``until``,
       ``s_until``, ``always``, ``throughout``, unbounded repetition or
       delay) are all unsupported in Verilator 5.046, no design register can
       tell a power-up state from one after reset, and flops that the pin
       clears asynchronously would leave the scan chains (R4).
   * - D7
     - Three lanes, S = 17: a frame, a one-beat frame and a frame whose
       row 0 placement line comes at the stated frame gap of
       ``2 * ceil(S / LANES) + 16`` cycles after the first frame's. The two
       closes ahead keep the tracker busy past that line, the row is not
       begun, and the frame ends with no records. In a sweep of such frames
       on the RTL (S = 1 to 18, up to 15 cycles added to the gap), most S up
       to 17 failed, and the least gap that passed was
       ``ceil(S / LANES) + 22``, or 23 for S of 2 mod 3.
     - medium
     - The interface now asks for at least ``ceil(S / LANES) + 23`` cycles
       as well, which binds below S = 19.
     - ``short_rows``: such frames at 17 sites and the new least gap; with
       the old gap the run fails
   * - E1
     - The tracker change, three lanes, pitch 171/64, gain 1/2: beat 10 makes
       sites 28 to 32 due, 31 and 32 wait, and ``tvalid`` is low in the next
       cycle. A flag that always moves a late site's window one slab word
       back takes words 8 and 9 for site 31, which needs words 9 and 10.
     - high
     - The flag is set only when a beat enters the slab in the cycle of
       placement; the specification now says so.
     - ``clamp_origin``: lines with cycles without a beat while sites wait
       (14 such placements); with the flag set regardless of the beat the run
       fails (tried by hand in Verilator)
   * - E2
     - The specification's lag test read as a compare of the position
       ``LANES`` sites past the first one placed, which is not the
       interface's condition and would limit nearly every short step.
     - medium
     - Text: the compare is of the last of the next ``LANES`` sites, the
       newest of the position adder's sums.
     - Model test ``first_limited_step_at_three_lanes``; ``clamp_origin``
   * - E3
     - Nine-beat line, S = 26: one site waits after the ``tlast`` beat
       without a lag, and the interface's rule (placed next cycle only after
       a lag) made it a fill site.
     - medium
     - Text: any site still waiting after the ``tlast`` beat is placed in the
       next cycle, which the design does.
     - ``short_rows``: rows that end with sites waiting and fill sites in
       the same cycle
   * - E4
     - Record grouping was stated by placement beat, but a late site is
       classified with the cycle that places it.
     - low
     - Text: grouping by placement cycle.
     - Every run compares record beats with the model
   * - E5
     - The example's range of corrections before the first limited step
       (6 to 9 pixels) was wrong.
     - low
     - 5.5 to 9.5 pixels at gain 1/2 and 5.625 to 8.625 at gain 1/8.
     - Model test ``first_limited_step_at_three_lanes``
   * - F1
     - Release 1.1 text: a record beat that arrives in the cycle in which the
       output register is taken from a full FIFO, or a frame-end beat that
       arrives as a waiting one moves into the FIFO, could be judged before or
       after the move, which changes the drop counts and the next field.
     - high
     - Text: each beat is judged on the FIFO as it stands at the start of its
       cycle (17 beats taken with ``tready`` low), and a row in Requests that
       meet. This is how the design behaves.
     - ``drops_holding`` and ``drops_across_end`` (``tready`` rises while
       record beats arrive); the model's ``RecordFifo`` follows the rule. The
       bench checks each field against the beats that it found dropped, not
       against a cycle model, so the exact cycle is not checked at the port.
   * - F2
     - Release 1.1 text: the core reset cleared the FIFO and the output
       register, but the holding register was not named, so a waiting
       frame-end beat could appear after the reset.
     - high
     - Text: the holding register clears with the core reset, and every beat
       not yet taken is lost.
     - ``drops_reset_waiting``: a core reset while frame 0's frame-end beat
       waits in the holding register, after which nothing from before the
       reset may reach the port. A copy of the FIFO that keeps the waiting
       beat through the reset fails it. Dropping only the reset term of
       ``hold_valid`` is not visible, because ``full`` is cleared by then and
       clears the holding register too.
   * - F3
     - Release 1.1 text: a frame lost at the input (the ninth of a run of
       short frames, D5) had no stated frame number or ``DROPPED_FRAMES``
       count, so frame-number gaps could be read as FIFO drops.
     - high
     - Text: such a frame takes no number and is not counted; frame numbers
       show the frames that the FIFO drops. The design is unchanged.
     - Not tested (D5); the text states the design's behaviour
   * - F4
     - Release 1.1 text: the status snapshot is taken when a frame-end beat
       is formed and the field when it reaches the FIFO, so the two need not
       agree, and a frame dropped whole could update ``FRAME``.
     - medium
     - Text: the snapshot is taken in the cycle in which the frame-end beat
       reaches the FIFO, so its ``DROPPED_RECORDS`` holds every drop that the
       field counts, and a frame dropped whole still updates ``FRAME``.
     - Each ``drops_*`` case reads ``DROPPED_RECORDS`` and
       ``DROPPED_FRAMES`` at its end against the bench's own count; the
       snapshot of a single frame is not compared with its field
   * - F5
     - Reset assertion is stated as within three cycles, so the beats taken
       in those cycles differ between readings.
     - medium
     - Not changed: the bench accepts every beat up to the reset's marker
       (release 1.0 behaviour).
     - ``core_reset``, ``drops_core_reset``
   * - F6
     - ``m_axis_rec_tvalid`` was said to stay high until taken, which a core
       reset contradicts.
     - low
     - Text: until taken or until a core reset.
     - ``core_reset``
   * - F7
     - The ``ID`` reset value read ``0x4C5602nn`` with a placeholder.
     - low
     - Text: ``0x4C560203``.
     - Model test ``reset_values``; the bench fails any read of ``ID`` that
       is not version 2
   * - F8
     - Wording: the field's link, a repeated release 1.0 note, and "the field
       stays at 255" for the count.
     - low
     - Text corrected.
     - None needed
   * - G1
     - Release 1.2's hold repair: a global-route margin under zero and a last
       repair at "3 ps" could leave ends between -3 and 0 ps, and the 5 ps
       margin of release 1.1 was dropped without a reason.
     - high
     - The last stage now repairs, on the extracted wires, every end with
       less than 5 ps of hold slack at SS or FF (run 06), and 10 ps since
       run 07. The specification gives the signed margins of each stage.
     - Sign-off ``slack`` on runs 06 and 07, hold in ``func`` and ``shift``
       at SS, TT and FF (+3.8 and +8.8 ps at FF); the ECO stage's logs (9
       nets rerouted in run 06, 500 in run 07)
   * - G2
     - With the padding for coupling left out, the direct paths keep no
       margin for crosstalk at the chip.
     - medium
     - Not changed for crosstalk as such. Sign-off times no crosstalk. Since
       run 07 the block keeps 10 ps of hold at SS and FF on its own
       extraction, for the chip's flat timing. The integration notes say so.
     - None: no crosstalk analysis runs on this machine
   * - G3
     - Only the pins are held to release 1.1's. The RVT swap and the new tree
       move the port timing that the chip closed against.
     - high
     - The cells between the core clock's data ports and their registers go
       back to LVT on the routed wires and are kept out of the swaps.
       ``make compare-views`` compares the 1.2 models with release 1.1's arc
       by arc, and the integration notes give the changes.
     - ``make compare-views`` on run 06 (record outputs -12.2 ps at the median at SS,
       pixel input hold +11 to +74 ps at SS); ``make lef-pins``
   * - G4
     - The threshold swap's margin, stage and scope were not stated, and RVT
       clock cells would raise the insertion toward 350 ps.
     - medium
     - The specification states both margins (25 ps after the tree, 20 ps on
       the routed wires), and that clock cells, port buffers and the port
       paths keep their flavour.
     - Sign-off ``slack`` setup at SS; ``make clock-insertion`` (259.9 ps at
       most in run 06)
   * - G5
     - The skew group's stated cause is the tree, but the tree is built as
       before, and 7 ps of RVT clock to output covers only part of it.
     - medium
     - Two changes of the tree were tried and dropped, each with its figures
       in run 06's record. The groups left alone (SRAM hold, pixel inputs)
       are named with their reasons.
     - ``make hold-cells`` on run 06 (714 cells, 397 of them in the skew
       group) and run 07 (922, 746 in the skew group)
   * - G6
     - The SRAM lead is set at SS and shrinks at FF, where the SRAMs' 50 ps
       hold must still be met.
     - medium
     - The lead at both corners is now stated (45 to 61 ps at SS, 23 to 38 ps
       at FF in run 06). Hold at the SRAM inputs is repaired and signed off at
       FF like any other end.
     - ``make clock-insertion``; sign-off ``slack`` hold at FF
   * - G7
     - The tree's 30 ps skew bound is below the 47.5 ps spread of release
       1.1's flops.
     - low
     - The specification says that the bound holds within each tree the
       builder makes, not across the gated trees.
     - ``make clock-insertion`` (42.9 ps spread at SS in run 06)
   * - G8
     - A 16 ps bin can still put a later clock behind a scan step.
     - medium
     - The specification no longer claims that no scan input needs a hold
       cell. The count is reported.
     - ``make hold-cells``, scan inputs by end (run 06)
   * - G9
     - The scan reorder lengthens wires on the flops' only output, and may
       end a chain on a synchronizer's first stage.
     - medium
     - Each chain keeps its first net and its last flop, so the ends stand.
       The wire cost (about 5%) is stated, and setup at SS is signed off
       with it.
     - Sign-off ``crossings`` and ``slack``; ``make scan-shift`` through
       every chain
   * - G10
     - The chain order differs from release 1.1's, so its tester patterns
       no longer apply.
     - medium
     - The chain list is committed with the views
       (``views/1.2/lampasas_vcc.scan_chains``), and the integration notes
       say that patterns must be generated again.
     - ``make scan-shift`` on the final netlist
   * - G11
     - A spare flop that an ECO uses would be off the chains, and the spares'
       tied inputs are untestable faults.
     - medium
     - The specification says how an ECO joins a spare flop to a chain. No
       ECO uses one yet.
     - None until an ECO
   * - G12
     - One gate of each kind per group gives too few XOR2 and AO22 near one
       unit for a change like release 1.1's.
     - high
     - Groups now hold two each of NAND2, NOR2, XOR2 and AO22, 13 gates and 2
       flops in all, so four groups hold that change. The check reports the
       spare flops and gates within 40 um of every unit's centre.
     - ``make spare-cells`` on run 06 (at least 9 flops and 49 gates within
       40 um of every unit)
   * - G13
     - The 1,800 target was not derived, and the "none" group might be
       counted cell by cell.
     - medium
     - The target is the release's own. The specification now says that a
       cell counts as "none" only when its path meets hold with every hold
       cell on it taken out.
     - ``make hold-cells`` (the limit of 1,800 fails on release 1.1's layout,
       3,645 cells)
   * - G14
     - The hold table's wording did not follow the analysis: the port group
       named record outputs, the skew group left out 108 cells, and the ends
       did not add up.
     - medium
     - Corrected from the check's output, which now also prints the cells by
       unit and cause.
     - ``make hold-cells`` on release 1.1's final layout
   * - G15
     - The leakage target was not derived from a Vt mix.
     - medium
     - The target is the release's own. A trial swap on release 1.1's routed
       database took the logic's leakage from 0.85 to 0.27 mW in the flow's
       power report before any layout changed, and run 06 gives the mix and
       the sign-off figure.
     - Sign-off ``goals`` (``leakage_power_mw``)
   * - G16
     - The floorplan's supply figures counted the macros at 20 mW, where the
       sign-off command counts 63 mW.
     - medium
     - The paragraph now derives the grid from about 130 mA and gives the
       measured drop.
     - Sign-off ``ir``
   * - G17
     - How spare cells count in the SLVT share was not stated.
     - low
     - Stated: as RVT cells.
     - ``make slvt-share``
   * - G18
     - One tie cell per group would drive about 35 inputs.
     - low
     - Each group has two tie cells, one for the flops and one for the gates.
     - Sign-off ``electrical``
   * - G19
     - There are no spare flops on ``pclk``.
     - low
     - Not changed. A change on the APB side takes a ``clk`` spare to a
       ``pclk`` leaf, which the specification states.
     - None
   * - G20
     - Nothing states that release 1.2 has release 1.1's function.
     - low
     - ``rtl/`` holds release 1.1's RTL, with ``ID`` 0x4C560203, and the
       sign-off command proves the final netlist against it.
     - Sign-off ``rtl``, ``equiv`` and ``bench``
   * - G21
     - The logic power has no figure of the sign-off command.
     - low
     - It is a goal over the command's clock, sequential and combinational
       groups, on the same workload run as release 1.1.
     - Sign-off ``goals`` (``logic_power_mw``)
   * - G22
     - The hold target named FF only.
     - low
     - The target now names SS and FF in both modes.
     - Sign-off ``slack``
   * - G23
     - A list written from the layout it checks cannot fail.
     - low
     - The list is written once and committed. The check judges the rules on
       the layout and compares a rebuilt layout with the committed list.
     - ``make spare-cells-test`` (a group without its XOR2 gates fails)
   * - Z1
     - The zero-site rule of release 1.3 departs from the classifier rule of
       the requirements, which is the band test alone and never mentions
       blanking. Among references of 1000 the requirements make a zero site
       an open.
     - high
     - Kept, since release 1.3 exists to make this change. The interface now
       calls it an exception to the requirements' band test. The requirements
       themselves are not the project's to change, so the difference stays
       open until they carry the rule.
     - ``zero_lone_sites``, ``zero_blank_row`` (fail on release 1.2)
   * - Z2
     - A zero value is taken as proof of a blank. A live site whose selected
       pixels all read 0 is the darkest possible open and is now not
       reported, while a site of value 1 is.
     - medium
     - Stated in the interface (Zero sites). The block cannot tell the two
       apart.
     - ``zero_lone_sites`` (class 3 for every zero site)
   * - Z3
     - A site only partly in a blank has a value above zero and still gives
       an open (about 667 against ``lower`` = 936 for one blanked line of the
       reset mask).
     - medium
     - Stated in the interface. Such a site is classified as in release 1.2.
     - ``zero_partial_blank`` (one blanked line of the centre 3 x 3 reads
       666, an open against ``lower`` = 936; one blanked pixel reads 888, an
       open, or 942, normal)
   * - Z4
     - "Its column's place" in a beat reads either as the column's lane or
       as its position after the beat's first column, which differ when a
       beat does not start at a multiple of ``LANES``.
     - medium
     - The interface gives the slot as the column minus the beat's first
       column.
     - ``zero_beat_slots`` (zero site at slots 0, 1 and 2 of three-site beats
       and 0 and 1 of two-site beats)
   * - Z5
     - At ``R`` = 1 row ``r + 1`` is also row ``r + R``, so beside a blank row
       it has four zero references, not three, and is not unchanged.
     - low
     - The table states the case (same band, 0 to 2064).
     - ``zero_blank_row_r1`` (``R`` = 1: 2065 is a short, 2064 and 1 are
       normal); ``zero_blank_row`` runs at ``R`` = 2
   * - Z6
     - The rule as first framed held that a zero reference lowers ``v3``
       and widens the band, so that a live site beside a blank is flagged
       less often. That does not hold in general: with references 50 to 140
       and the 140 replaced by a zero, a site of 200 turns from normal to a
       short, and with seven of 100 and three of 300, one 300 replaced turns
       a site of 20 into an open. The first rank rule in the interface also
       drew its line at ``v3`` where ``v5`` and ``v8`` have their own.
     - medium
     - The interface gives the exact rank rule, both examples, and the case
       ``K`` below 4, in which one zero can turn an open into a short.
     - ``zero_ref_thresholds``; model tests ``zero_site_table`` and
       ``zero_reference_lowers_ranks`` (2000 random draws)
   * - Z7
     - "The band's half width becomes ``(K * v8) >> 2``" leaves out
       ``OFFSET``.
     - low
     - Now ``m = (K * v8) >> 2``.
     - ``zero_blank_row`` (band 0 to 2064)
   * - Z8
     - "A valid reference of its neighbors" leaves a zero sister's validity
       open.
     - low
     - Now "of every site that uses it, as a lattice neighbor or as a
       sister".
     - ``zero_blank_row`` (rows ``r + R`` and ``r + 2R`` keep their open
       and short)
   * - Z9
     - Eight or more zero references give the band 0 to ``OFFSET``, so every
       live site above 64 is a short, and the table stopped at three.
     - low
     - Added to the table.
     - ``zero_eight_refs`` (eight or nine zero references give the band 0
       to 64, so 65 and 1000 are shorts and 64 and 1 normal); the model test
       ``zero_reference_lowers_ranks`` checks the ranks
   * - Z10
     - ``OPENS`` and ``SHORTS`` did not say whether they saturate, and at
       ``R`` = 1 and ``S`` = 192 a frame can hold 96,710 classified sites.
     - low
     - Both registers now saturate as in the frame-end beat, which they copy.
     - No case reaches 65,535 flags in a frame
   * - Z11
     - The sentence on release 1.0 could be read as giving release 1.0 the
       zero-site rule.
     - low
     - Reworded.
     - Text only
   * - Z12
     - The rule was given four times.
     - low
     - It stands in Zero sites, with one clause in Classification.
     - Text only
   * - S1
     - At three lanes and the least pitch, site ``n + 24`` is placed eight
       cycles after site ``n``, and the peak decision reaches the tracker
       six cycles after placement, with two codes of margin (``LIVE_FROM``).
       A stage added anywhere between placement and the peak decision, a
       fourth correlator stage for example, would land each correction 27
       sites late, and positions would drift from the model.
     - high
     - No cycle is added: release 2.0 keeps release 1.3's RTL, and the
       scores-to-``ahead`` path is timed on its own in the 1.25 GHz study
       (+21.8 ps on the first pass's final layout, +19.2 ps on run 09b's).
     - ``workload`` and ``clamp_origin`` (three lanes, least pitch, every
       site's value and class against the model); equivalence of the
       layout with the RTL
   * - S2
     - ``m_axis_rec_tready`` had 42.7 ps of setup at 889 ps, about -46 ps at
       800 ps, with its cells already LVT. A capture clock 46 ps later at SS
       costs about 28 ps of hold at FF, where it has 13.3 ps.
     - medium
     - SLVT and sizing by slack from the placement's repair, exempt from the
       rule that port paths stay LVT; no useful skew and no RTL change. The
       class had +19.3 ps placed and +45.5 ps on the final layout of run
       09a, and +25.6 ps on run 09b's.
     - Sign-off's setup and hold items at SS and FF, which time the port
       budget
   * - S3
     - ``u_peak.out_peak`` to ``u_integrator.row_sum`` was the worst path of
       releases 1.0 and 1.1, +52.0 ps at 889 ps with 98% LVT, so about 37 ps
       short at 800 ps even with LVT.
     - medium
     - SLVT by slack on the class, and no stage after ``out_peak``, so the
       three spare latency cycles stay unused. The class had +18.6 ps placed
       and +18.5 ps on the final layout of run 09a, and +18.2 ps on run
       09b's.
     - The study's class report (``make path-classes``) and sign-off's setup
       item
   * - S4
     - Release 1.2's 922 hold cells rest on RVT flops; release 1.1's
       LVT-heavy layout needed 3,645.
     - medium
     - Flops go to RVT by slack like the logic, and the short copy paths
       keep them RVT. Runs 09a and 09b have 308 and 576 hold cells, by
       cause, with 14,012 of 15,523 flops and clock gates RVT in run 09b.
     - ``make hold-cells`` on the final layout (limit 1,800)
   * - S5
     - The leakage goal was given as "no more than release 1.1's 1.97 mW"
       and set at 2.0 mW.
     - low
     - 2.0 mW is derived on its own: the SRAM models' 1.03 mW and 0.97 mW for
       the cells. Release 1.1's figure is context only.
     - The goal in the release 2.0 configuration
   * - T1
     - The layout is made again, and the chains are stitched again by clock
       arrival, so their order changes. Patterns generated from release
       1.2's chain list would unload wrong bits on every chain.
     - high
     - The specification and the integration notes say that the order is
       new and that patterns must be generated again. ``make
       views-commit`` copies the chain list into ``views/2.0``.
     - The project's scan shift check through every chain of the release 2.0
       netlist, with its own chain list
   * - T2
     - The rule that moves port path cells back to LVT on the routed wires
       seemed to undo the SLVT that closes ``m_axis_rec_tready``.
     - medium
     - The rule raises RVT cells only and keeps port path cells out of the
       swaps, so the SLVT cells that the repair puts there stay. The
       specification now says so, and that the model's ``tready`` arcs are
       faster than release 1.3's.
     - Sign-off's setup and hold items; ``make compare-views`` against
       release 1.3's models
   * - T3
     - The 10% derate of the SRAMs' typical views covered their delays
       only, so their setup and hold checks kept typical values while the
       SRAM writes fell to +22.2 ps.
     - medium
     - Both checks carry the 10% derate (``-cell_check``, early and late).
       On the first pass's layout it took 5 ps from the worst write's setup
       and 5 ps from the worst SRAM input's hold at FF.
     - Sign-off's setup and hold items at SS and FF (run 09b)
   * - T4
     - The cost goals seemed unenforced, and the plan gave expectations
       where the first pass had figures. Scaled from release 1.2, the area
       could reach 11,714 um2 and the logic power 19.5 mW.
     - medium
     - Leakage, logic power and cell area are goals of the release 2.0
       configuration, which sign-off's goals check judges. SLVT share,
       insertion and hold cells are own checks. Run 09 gives each figure
       beside release 1.3's (10,679.4 um2 and 18.22 mW in the first pass).
     - Sign-off's goals check and the own checks on the final layout
   * - T5
     - Worst paths with SLVT cells and 45 ps more slack than the swaps'
       margin (the packer, 15 of 19 SLVT at +65.3 ps) suggested that the
       swaps left SLVT behind.
     - medium
     - Measured on the first pass's layout: the SLVT cells with over 100 ps
       of slack are the 148 port buffers, which keep their flavour, and
       every other SLVT cell has less than 100 ps through it. A cell's slack
       is its worst path's, which a per-end report does not show.
     - Sign-off's leakage goal; the own SLVT share check
   * - T6
     - ``scan_en`` is held by case analysis in both modes, so its net to the
       scan and test enable pins is timed in neither, and a capture mode
       (``test_mode`` at 1, ``scan_en`` at 0) has no constraints.
     - medium
     - Not fixed. The limits name ``func`` and ``shift`` only, as in every
       release. The enable settles over a tester cycle of 10 ns, but no
       timing run shows it.
     - No run; listed open
   * - T7
     - The plan leaned on hold without hold figures in the study.
     - medium
     - Run 09 gives hold at SS, TT and FF in both modes from sign-off and
       the hold cells by cause. The last repair runs in ``func``; shift hold
       is judged by sign-off.
     - Sign-off's hold items; ``make hold-cells``
   * - T8
     - "No class below the threshold swaps' margins" did not match the
       reports, where eight classes end below 20 ps.
     - low
     - Reworded. The routed swaps keep 20 ps or the block's own worst slack
       where that is less (+9.1 ps after the detailed route in the first
       pass), and the final stage ended at +16.0 ps.
     - Text only
   * - T9
     - "Within about 10 um" of the record pins did not match the first
       pass's 11.9 um median.
     - low
     - Reworded. The budget holds with about 160 ps to spare, so no distance
       rule is added.
     - Sign-off's setup item on the record outputs
   * - K1
     - With ``scan_en`` freed in shift and ``test_mode`` at 1, the reset
       pins reach about 14,900 ``clk`` registers and the 476 ``pclk``
       registers past their synchronizers, none of them a listed end, so
       the crossing check fails in shift.
     - high
     - The two reset crossings carry ``modes = ["func"]``, and shift has an
       ``other`` entry for each reset pin, with the reason that the tester
       holds the reset pins still over each capture.
     - Sign-off's crossings check in both modes (run 10)
   * - K2
     - Shift hold ends that ``scan_en`` opens were never repaired, since the
       flow repaired hold in ``func`` alone, and ``pclk`` flops were timed
       from ``clk``'s mean arrival, 46 ps later than ``pclk``'s at FF.
     - medium
     - ``scan_en`` has an input delay against both clocks, the layout stages
       time the shift mode at both corners and repair hold there too, and
       the hold-cell report gives each cell's mode.
     - Sign-off's hold in shift at FF; ``make hold-cells`` by cause and mode
       (run 10)
   * - K3
     - The slot between the history macros is about 30 um between their
       halos, not 38.
     - low
     - The specification gives 35.0 um between the macros and 30.7 um between
       their halos. The FIFO's region (34.0 x 30.7 um) is reserved in the
       floor plan, and the macros' pins face west above and below it.
     - The floorplan check's ``fifo_region`` item; the study's pictures; the
       record outputs' setup at SS
   * - K4
     - A table read on release 3.0's layout cannot settle release 2.0's
       ``pwdata[2]`` trial miss, because the new layout places the APB logic
       again.
     - low
     - The AO332 arc was read by hand on release 2.0's own layout, at its
       slew and load, and set beside both timers' figures. The table agrees
       with OpenROAD's figure within 0.002 ps. The router, which writes the
       views, takes 20.1 ps (SS) and 11.0 ps (FF) off the arc, because the
       cell's A2 and A3 share one net and it times such inputs as switching
       together. That covers 19.5 of the 25.1 ps at SS and 10.5 of the
       16.1 ps at FF, and the rest is the 5.6 to 6.2 ps that every
       ``pwdata`` bit shows.
     - ``checks/liberty_arc.py`` and ``checks/pwdata_hold_probe.tcl`` on
       release 2.0's layout (run 10's record); ``make integration-trial`` on
       ``views/3.0``
   * - V1
     - The M9 straps stopped 2.1 um short of the north and south die edges,
       and the LEF blocks the rest of M9, so abutted instances left a gap of
       4.2 um between their straps and the inner instances of the column had
       no planned feed.
     - high
     - The M9 straps run to the north and south die edges, so those of
       abutted instances meet. The chip feeds the column's straps from the
       bump layer above them.
     - The floorplan check's ``supply_pins`` items (straps at one pitch and
       offset, reaching both edges); the LEF in ``views/3.0``. The drop with
       the chip's own bump points was not run (see run 10's record).
   * - V2
     - ``scan_en``'s delays against both clocks also time the cross pairs,
       so ``clk``'s scan-enable pins are held against ``pclk``'s earlier mean
       arrival, 33 ps tighter at FF than the plan's figure.
     - medium
     - Kept as the conservative reading. The shift repair put in 9 hold
       cells whose worst end is in shift, so the cross pairs cost little and
       no exception is added.
     - ``make hold-cells`` by mode; sign-off's hold in shift at FF (run 10)
   * - V3
     - The record ports' buffers stood outside the FIFO's exclusive region,
       21 to 29 um from their pins, and the text said that no other logic
       stands in the region, which repair cells and two spare groups do.
     - medium
     - The record ports' buffers join the FIFO's region after the port
       buffers are placed. The text names the cells that the repair adds,
       which join no region.
     - The floorplan check's ``fifo_region`` item; the record outputs' and
       ``tready``'s setup at SS (run 10)
   * - V4
     - The timing models are written from the functional constraints, so
       they carry no shift arcs, and a top cannot time its scan paths from
       them.
     - medium
     - The integration notes say that shift is timed flat, from the
       netlist, the SPEF and the shift constraints that the views provide.
     - Text only
   * - V5
     - The plan did not name the ``pwdata[2]`` probe or an integration trial
       on the new views.
     - medium
     - Both are in the plan (see K4).
     - K4's probe; ``make integration-trial`` on ``views/3.0``
   * - V6
     - The crossings carry no hold check in any mode, so a capture that
       pulses both clocks on one edge is unchecked there.
     - low
     - The specification says that the tester captures each clock in a
       cycle of its own.
     - Text only
   * - V7
     - The 46% starting utilization holds for the frozen RTL. Today's
       netlist fills release 2.0's die, and this one, to 48.4%, and the
       floorplan check no longer reported utilization.
     - low
     - The specification gives both figures, and the floorplan check holds
       utilization at the floorplan to 48.5% at most.
     - ``make floorplan-check``
   * - V8
     - The macro study was referred to but not written, the text said that
       the eight-row steps keep the macros' pins on tracks, which the
       placement by pin no longer needs, and two comments in the
       constraints and the flow described the old shift mode.
     - low
     - The study section gives both arrangements' figures and the choice,
       the text says how the macros are put on tracks, and the comments are
       rewritten.
     - Run 10's record with both arrangements' pictures

The plan for release 3.0 was reviewed from the requirements, the limits,
the specification with the plan, the constraints and the layout settings,
by a reader who had no part in the plan, against the budgets and the mode
changes. The macro study had already been laid out, and the review came
before run 10's passes. Besides V1 to V8 it checked and found sound the
outline and pin arithmetic, the slot between the history macros, the strap
pitch and offsets, the limits against both modes' constraints, K1's
crossing entries and the order of the synchronizer pairs in the chains. It
did not time anything.

The plan for the 1.25 GHz grade was reviewed from the requirements, the
limits, the specification with the plan, the constraints and the study's
class reports, by a reader who had no part in the plan, looking at the
budgets and at mode changes. Besides T1 to T9 it judged these harmless: the
port budgets (328 and 418 ps, 320 ps for the tester pins in ``func``), the
latency and the correction loop without an RTL change, the SLVT share, the
reset's bound of one core period and its false hold paths, and ``ID``
reading as in release 1.3, which the grades share by design. It also read
the false hold paths from the reset pins in the functional constraints
against the statement that the last repair includes the reset pins' hold.
Both stand: the shift constraints time that hold, and the flow lifts the
exceptions while it repairs hold.

The release 1.3 change was reviewed from the requirements and the changed
interface alone, by a reader who had no part in it, and worked through every
case of the Zero sites table with the reader's own figures, which agreed.
Besides Z1 to Z12 it listed ten readings that it judged harmless, and the
interface settles each. The testbench's author, who also worked from the
interface alone, found Z5 as well, and noted that the interface does not say
what a zero site with references from unknown windows reads. The model takes
its class as known (3), following "whatever its references", and no case
reaches it.

The release 1.2 plan was reviewed from the requirements, the specification's
plan sections and release 1.1's hold-cell table alone. Besides G1 to G23 the
reader listed fifteen points that could be read two ways (among them the
margins' signs, the order within a scan bin, which corner the SRAM lead is set
at, and how spare cells count), and the specification now states each.

The tracker change was reviewed like the plan, from the requirements and the
changed specification alone. Besides E1 to E5 it found points that two readers
could build differently (a ``tuser`` while sites wait, when fill sites start,
a site due on the ``tlast`` beat, lines over 64 beats, and which cycle's lag
limits a step), and the interface now states each. It also noted that at three
lanes the correction of site ``n`` reaches the step to site ``n + 24`` in the
cycle of its scores, with no spare cycle (see D4).

The model test ``tracker_recovers_from_own_overshoot`` was a known miss before
the change. It asked for the last site within a quarter pitch of its contact.
At gain 1/8 the 24-site delay keeps the tracker swinging by about 1.5 pixels
either way at any pitch, including pitches where no step was ever clamped (at
two lanes, pitch 4.5, the last site of that case lies 0.12 px off, and at
pitch 5.0 1.75 px), so that criterion judged the loop and not the clamp. The
test now asks that every correction is applied, as an unlimited tracker would,
and that the sites turn back through the lattice after the overshoot. The
swing itself follows from the required gain and delay and is not changed.

Release 4.0, the 1k-line derivative
-----------------------------------

The plan for release 4.0 came with five faults found in it (L1 to L5). After
the trial synthesis and the first placement of the frozen netlist, and before
the study layouts, the specification's plan was read against the locked
limits, the sign-off configuration, the constraints, the layout settings and
scripts, the floorplan check and release 3.0's run record, by a reader who
had no part in the plan (N1 to N11). That reading ran no tool. It found sound
the outline and pin arithmetic, the macro fits, the strap offsets across
abutted instances, the macro power behind the drop, the shift constraints and
the reset crossings by mode, and the hold and SLVT estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With three lanes, pitch 171/64, ``ORIGIN`` 3.0, 384 sites and
       1,024-pixel lines, sites 382 and 383 lie at 1,023.66 and 1,026.33 px.
       Three pitches and the 3-pixel offset ahead, 16-bit positions wrap to
       2.66 and 5.33 px, read as due on beat 0, and are placed as live sites.
     - high
     - 11.6 positions inside the tracker with an 8-bit beat compare, six
       fraction bits and truncation kept. The position add takes the carry
       of the extra bit and closes at +67.5 ps in the trial placement.
     - ``workload`` and ``origin_end`` (fill sites at the line end against
       the model); the model fails if a position reaches 1,240 px
   * - L2
     - The record beat has no room for a 9-bit column: an open at (r, 300)
       with 384 sites would be reported at column 44.
     - high
     - The count field is dropped, the column moves to 54:46 and bit 45 is
       zero. An absent slot reads class 0 with value 0, which no present
       site carries, and ``ID`` version 4 names the format.
     - ``workload`` and ``history_1k`` (flags above column 255), and every
       release 3.0 case's copy in the new format
   * - L3
     - The long-line and framing cases send 70-beat lines and expect framing
       errors, but such lines are legal in release 4.0.
     - medium
     - Lines of 65 to 128 beats are a listed difference, the two cases' copies
       send 129-beat lines, and a new case sends 65, 127, 128 and 129 beats.
     - ``framing`` (with ``long_lines`` and ``line_lengths``)
   * - L4
     - The interface said lines of 40 beats or more always meet the stream
       rule, but 384 sites need 66-beat lines at ``ROW_PITCH`` 3 and 68 at the
       frame gap.
     - medium
     - The rule is restated in the interface as two inequalities in S,
       ``ROW_PITCH`` and ``ROW_FIRST``.
     - ``stream_bound`` (66 and 68-beat lines at 384 sites); the model's
       tests of both inequalities
   * - L5
     - The cell estimate left out the doubled history words, so 46% would
       have passed the first die ceiling.
     - low
     - The estimate is 9,400 um2 and the ceiling 39,500 um2. The first
       synthesis gave 9,494 um2 and the floor plan counts 9,610.3 um2.
     - The trial synthesis and the outline in the specification (The 1k-line
       derivative), ``make floorplan-check``
   * - N1
     - The cell-area estimate came from the first synthesis, not the frozen
       netlist. Scaled by release 3.0's 1.21, the frozen netlist gives about
       11,630 um2 of 11,700, and the spare grid grows to about 54 groups.
     - high
     - The plan's table takes the frozen netlist and states the margin of
       about 70 um2. Cell area is read at each stage of the study layouts.
     - The sign-off goal on the final layout, and each study stage's area in
       run 11's record
   * - N2
     - Logic power scales to 19.7 to 19.8 mW of 20.0 before the new workload
       (1,024-pixel lines) and the longer tree are counted.
     - high
     - Logic power is measured on both study layouts by the sign-off
       command's power check before the final passes.
     - The sign-off goal, and the study's figures in run 11's record
   * - N3
     - The outline's text said the netlist needed 36,699 um2 at 46% but used
       36,615.6 um2 (46.11%), and the check's lower bound of 46% forbids a
       core that holds it at or below 46%.
     - medium
     - The rule is stated as the check applies it: the largest core of whole
       sites and steps that the netlist fills to 46% or a little more.
     - ``make floorplan-check`` (utilization item)
   * - N4
     - The FIFO's region took the whole 63.1 um slot, twice release 3.0's,
       so the FIFO filled 27% of it, and the text said 61 um.
     - medium
     - The region is 34.0 x 34.0 um, centred on the record pins.
     - ``fifo_region`` of ``make floorplan-check``; the ``tready`` class of
       ``make path-classes`` in the study
   * - N5
     - Each history macro has 523 signal pins at about 0.16 um on one edge,
       and the plan gave no pass figure for their escapes.
     - medium
     - The study passes only with no global-route overflow, and the
       congestion map is read at those edges.
     - Both study layouts' global routes and congestion pictures
   * - N6
     - Insertion is expected at about 327 ps, 23 ps under the limit, less
       than the 30 ps that placement alone moved it in release 3.0.
     - medium
     - An arrangement whose insertion after the tree passes 335 ps is not
       kept without a change to the tree's root and clustering.
     - ``make clock-insertion`` after the tree in both study layouts and on
       the final layout
   * - N7
     - The macro power behind the drop rises from 20 to 34 mW, and the plan
       gave no expected drop.
     - medium
     - The plan expects up to about 2.5% at the register files, with denser
       macro straps as the remedy.
     - The sign-off ``ir`` check on both study layouts and the final layout
   * - N8
     - The rate and latency goals were missing from the plan's table, and
       the bench section still said no case had run on the new RTL.
     - medium
     - Both goals are in the table with the bench's figures (3.0 sites a
       cycle, 21 cycles), and the bench section is brought up to date.
     - The bench runs ``workload`` and every run without backpressure
   * - N9
     - At 13.44 um from the middle to the inner line buffers, ``tuser`` and
       ``tlast`` faced the north buffer's keep-out.
     - low
     - 13.92 um.
     - ``pixel_gap`` of ``make floorplan-check``, seen failing at 13.44 um
   * - N10
     - The floorplan check did not test the first M9 strap's offset, whole
       sites and eight-row steps, or macro pins on tracks.
     - low
     - The first two are items of the check now. Macro pins on tracks are
       not tested by the check. The floor plan's placement by pin sets them,
       and the sign-off command's route and DRC checks would see a pin off
       its track.
     - ``supply_pins_*`` (seen failing at a strap offset of 1.0 um) and
       ``grid_steps`` (seen failing with one row removed)
   * - N11
     - A link to a missing study section, the hold repair said to start at
       the tree (it starts on the global routes), the middle arrangement's
       distance understated, and the limits' "about 50,000 placed cells"
       against 66,090 in the trial placement.
     - low
     - The text is corrected, and the study section written. The limits'
       comment cannot be changed; the cell ceiling of 100,000 holds.
     - The specification (The 1k-line derivative); run 11's record

Release 4.1, power recovery
---------------------------

The plan for release 4.1 came with five faults found in it (P1 to P5). The
stream that stops in mid-frame, seen while release 4.0's bench was written,
is M1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A cell area goal of 11,500 um2, 156 um2 under run 11c, has no lever
       that reaches it: the hold cells and the drive step give some 40 to
       55 um2, and each new clock gate costs 0.26 um2.
     - high
     - The goal holds the area at 11,650 um2, so that the hold cells and the
       drive step pay for the gates.
     - The sign-off's placement figure on each attempt's final layout:
       11,691.9 um2 (12a), 11,557.7 um2 (12b)
   * - P2
     - Gains read before routing shrink by the end: release 4.0's drive step
       gave back 73.5 um2 after the tree and kept 26.6 um2, and insertion
       read 343.4 ps on estimates against 318.7 ps routed.
     - high
     - Every gain is read on a layout taken through the ECO round with the
       sign-off's own power and placement figures; earlier readings are
       screens.
     - Run 12's attempts table, with ``signoff run --only
       bench,placement,power,goals`` in an output folder of each attempt's own
   * - P3
     - New and cloned clock gates push insertion, skew hold cells and the
       SRAM clock lead: an ICGx1 adds 41 to 75 ps at SS.
     - medium
     - Seen in run 12a: the tree builder padded every branch to the gated
       ones and reached 382.0 ps after the tree. Every gate is taken to
       ICGx3 ahead of the tree, which gave 315.6 ps after the tree and
       302.2 ps on the final layout. The SRAM clock pins arrive 30.5 to
       79.5 ps before the median flop at SS (release 4.0: 27.2 to 79.4 ps).
     - ``make clock-insertion`` and ``make hold-cells`` on each attempt, and
       the tree stage's insertion line against the 335 ps aim
   * - P4
     - The netlist's equivalence to a changed RTL does not hold the function
       to release 4.0's, and a gate without its reset term can hide on long
       lines from the locked bench.
     - medium
     - A co-simulation of release 4.0's RTL beside release 4.1's, and a
       check of every gate's reset term and test enable.
     - ``make cosim`` and ``make cosim-fault-test`` (13 faults caught, three
       reset-term faults that no port shows are listed), ``make
       clock-gates`` and ``make clock-gates-test`` (three faults caught)
   * - P5
     - A leakage cap of 1.55 mW leaves 50 uW for threshold repair.
     - medium
     - The cap is 1.60 mW, the repairs use no SLVT beyond the flow's own
       choice, and leakage is read on each attempt.
     - The sign-off's leakage on each attempt: 1.49 mW (12a), 1.43 mW (12b)
   * - M1
     - A stream that stops in mid-frame (three lanes, 12 sites, 6 rows,
       ``REPORT_ALL`` set, 16-beat lines; frame 1 stops after its 15th line
       with no ``tuser``). The RTL sends the 36 record beats of rows 0 to 2,
       19 to 20 cycles after each site's last neighbor's pixel beat, and no
       frame-end beat. The reference model sends no beat of frame 1, since
       it forms a frame's records only when the frame closes.
     - low
     - The RTL is right: Lampasas-VCC interface, Record beats, makes a
       record due at most 24 cycles after its last neighbor's pixel beat,
       and Frames and site rows closes a frame only after its last row or
       on a ``tuser``. Closed at release 4.1's sign-off, once the bench and
       model were no longer locked: the model sends each site's record once
       the beat that completes its last neighbor has arrived, whether or not
       the frame closes (Q4).
     - ``make midframe`` (case ``tests/midframe``): the RTL and the model
       both give the 36 record beats that the interface makes due, and the
       bench passes the case; with release 4.1's first model the check fails
       (model 0 beats, bench at beat 67). Bench cases
       ``midframe_line_end`` and ``midframe_placement``

Sign-off of release 4.1
-----------------------

The plan for signing off release 4.1 took the bench and the reference model
out of the lock, kept the bench's macro models to the kit's read ports, and
corrected the model for streams that stop in mid-frame. It came with four
faults found in it (Q1 to Q4).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - ``make cosim`` builds release 4.0's renamed copy against the same
       macro models as the working RTL. Release 4.0's history wrapper loads
       its read register on every cycle and its gather keeps the word of row
       r-2R at the read port across writes and idle edges, so with the kit's
       read port its side changes classes and beats, and the check fails for
       a reason outside release 4.1.
     - high
     - The reference copy holds release 4.0's own holding macro models,
       generated from 1eabd51 under renamed modules
       (``r40_fakeram7_256x256``, ``r40_fakeregfile_128x64``); the working
       RTL runs on the corrected models. The README and the integration
       notes state that releases 1.0 to 4.0 need history macros that hold
       their read data.
     - ``make cosim`` (failed at clk cycle 3221 on ``m_axis_rec_tdata``
       before the fix, passes after) and ``make cosim-fault-test`` (13
       faults caught); the corrected bench on release 4.0's RTL fails 9 of
       its 12 runs (run 13's record)
   * - Q2
     - The corrected bench could still miss the history read-gate survivor,
       which loads the old contents of the address just written. A port
       shows that only where the swapped far sister moves the 3rd, 5th or
       8th value across a band edge.
     - medium
     - ``history_alternate``: one-word rows at ``R`` = 1 and ``K`` = 4 that
       alternate between 1000 and 600, under which the mutant turns bright
       sites into shorts and dark ones into opens.
     - The drawn mutant's own run (``+signoff_mutant=16``) fails the
       workload at beat 517; the same build fails ``history_alternate`` at
       its first beat (a short of 1000), and ``history_limit``,
       ``history_1k`` and ``rising_rows`` as well. The plan expected the last
       three to miss it.
   * - Q3
     - The scrambled word on idle edges toggles the macros' read data, their
       long nets and the registers behind them through the power workload,
       which could move logic power past the record's 2% window.
     - medium
     - Run 12b's power read with the old and the corrected models in output
       folders of their own, and the figures recorded again.
     - ``signoff run --only bench,power,goals`` on both models: logic power
       13.96 mW with the holding models, 14.50 mW with the corrected ones
       (run 13's record)
   * - Q4
     - A model that sent a finished row's records when the stream stops
       would fail a correct RTL on a stream that stops inside row r+1's
       placement line, where some of row r's records are due and others
       are not.
     - low
     - The model sends each site's record once the beat that completes its
       last neighbor has arrived, as it did for a core reset, and a frame
       that never closes sends no frame-end beat.
     - ``midframe_line_end`` (stops after a placement line's ``tlast``) and
       ``midframe_placement`` (stops on beat 8 of a placement line with a
       site still waiting); model tests for both; ``make midframe``

Release 4.2, faults of release 4.1
----------------------------------

Three faults of release 4.1's RTL lose sites or a configuration on legal
input without any error (W1 to W3). Release 4.2 fixes each at its cause, and
each has tests that fail on release 4.1's RTL and pass on release 4.2's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A frame's ``tuser`` in the cycle right after a placement line's
       ``tlast``, with sites still waiting (the next frame behind the last
       row, or a frame ended early on the next line's first beat). The
       tracker blocked placement in that draining cycle because its beat
       carried ``tuser``, so the waiting sites became fill sites and the row
       beside them came out unclassified.
     - high
     - A frame start blocks placement only outside the draining cycle, since
       a ``tuser`` on a line's first beat is not in mid-line. The reference
       model already placed the waiting sites.
     - ``waiting_next_frame`` (history_limit run) and
       ``waiting_early_frame`` (backpressure run of seed 2); on release
       4.1's RTL they fail at beats 386 and 257
   * - W2
     - ``rst_n`` while a taken commit's handshake returns, after the APB side
       has dropped its request and before the acknowledge has fallen. The
       reset cleared the acknowledge, the APB side ended the commit, and the
       core stayed disabled with ``COMMIT`` reading 0. The model shared the
       fault, since its core reset dropped a commit that the APB side still
       held.
     - high
     - The core flags a reset until its next take (``core_restarted``) and
       takes the committed set again while the APB side's released level is
       high. The APB side ends a released commit once the acknowledge has
       read low on two edges and the flag is low (Lampasas-VCC
       specification, Configuration, clocks and resets). The model hands a
       commit still pending from the APB side to the reset core.
     - ``commit_core_reset`` (core_reset run, resets at clk offsets 40 to 62
       after the take); ``make commit-resets``, a two-cycle core reset at
       every clk offset from 0 to 129 at four ``pclk`` phases; on release
       4.1's RTL both fail (offsets 47 to 49 in the sweep)
   * - W3
     - ``presetn`` for one cycle while the core acknowledges a commit, then
       a ``COMMIT`` write in the first cycle after it. The acknowledge of the
       dropped commit was still in the synchronizer and ended the new commit
       at once, so the core never took the set.
     - high
     - Both handshakes ignore the core's levels for three ``pclk`` cycles
       after an APB reset, as the status handshake already did.
     - ``commit_apb_reset`` (apb_reset run); ``make commit-resets``, a
       one-cycle APB reset at every ``pclk`` offset from 0 to 11 at four
       phases; on release 4.1's RTL both fail (offsets 0 and 1 in the
       sweep)

Surviving mutants
-----------------

The sign-off command's mutant check passes in run 03 (26 of 30 mutants caught
over all modules, 19 of 20 in control logic). Five mutants survive the bench.
None of them can be seen at the ports by the reasoning below, two are proved
at the scope named, and three rest on the reasoning alone. Each was tried
against a port test first. The two survivors of run 02 that needed tests are
now caught: the frame-end spacing mutant (mutant 93 of run 02, which moves
``end_wait``'s count and delays a close) by ``short_rows``, where a frame
waits at the least frame gap, and the deferred row buffer write held at 0
(mutant 105) by ``short_rows``' rows of 21 sites. A frame-end spacing of 14
cycles, made by hand, is caught by ``framing``. The proofs are rerun by
``make mutant-proofs``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant (run 03 number)
     - Why the bench misses it
     - Status
   * - ``site_classifier``: bit 0 of the site value held at 0 in
       ``in_value < in_v5`` (2)
     - It differs only where the value equals its 5th reference and is odd.
       The distance is then 0, and a distance of 0 is never outside the band,
       because ``k * v3 <= k * v8 + 4 * offset``.
     - Proved equal by the equivalence check with the 3rd reference at or
       below the 8th, which the rank unit gives; with the rank unit itself in
       the proof the check does not decide
   * - ``correlator``: bit 3 of the negative tap count held at 1 in the bias
       (7)
     - It differs only for tap counts of 0 to 7 and 16 to 23, where it lowers
       all three scores of a site by 2,048. A score is at least ``-255 * n``
       for ``n`` negative taps, so the lowered scores stay above -7,913 and
       none wraps in 14 bits, and ``peak_select`` only compares the three with
       each other.
     - Proved equal by the equivalence check over the correlator and peak
       select, which hold every reader of the scores
   * - ``lattice_tracker``: ``late`` of the second slot set outside placement
       and draining (22)
     - Outside those the tracker places sites only in the row's first cycle,
       on beat 0. Site 1 lies at ``ORIGIN + PITCH``, at least 5.67 pixels, so
       its due beat is at least 1 and it is never placed in that cycle.
     - Equivalent by reasoning; the same mutant on every slot fails every
       run but one (tried by hand in Verilator)
   * - ``lattice_tracker``: reset value of ``derive_left`` 4 in place of 0
       (26)
     - After a core reset the step sums are derived again from the unchanged
       core copy of the configuration, which gives the same values, and the
       core is disabled until a take starts a new derivation.
     - Equivalent by reasoning; the proof over the tracker did not decide
       within its budget
   * - ``lattice_tracker``: ``frame_count > 1`` read as ``frame_count > 0`` in
       the configuration take at a frame close (92)
     - With one frame queued, the take then reads a stale queue flag and can
       take a commit at the close of the last frame rather than at the next
       frame start. The load marker of that take still leaves with the next
       frame start, so the next frame runs on the new settings and
       ``COMMIT`` clears at the same time either way. A case that read
       ``COMMIT`` between such a close and the next frame start, with the
       stale flag set, did not catch it.
     - Equivalent at the ports by reasoning; the check over the tracker finds
       a difference at ``cfg_take`` itself, so no proof at that scope

Release 4.0's draw, on its RTL and bench (``make function``), catches 26 of
30 mutants, 18 of 20 in control logic, and proves one of each draw
equivalent (a window-slab register bit held at 0, and a rank unit's reset
test inverted). Mutant 30 of that draw, the footprint integrator's ``MASK``
copy enabled on every cycle, survived the first 4.0 bench, which then read 25
of 30, and ``mask_at_frame_end`` now catches it: a ``MASK`` commit is taken
as a frame of short rows closes at the stream rule's bound, so the old
frame's last sites would take the new mask. Of the six survivors, five are
the mutants of the table above under new numbers (2, 7, 22, 25 and 93). The
sixth, 92 in the control draw, holds the gather's test that a trigger site
is not in column 0 at 1, in lane 1, whose trigger is lane 2. The tracker
gives site ``n`` to lane ``n mod 3``, so lane 2 never carries column 0, and
the test never decides anything. A scratch assertion that a fresh site's
column mod 3 equals its lane held in every bench run and failed at once when
made wrong, and a scratch case of rows of 1, 2, 4 and 5 sites with
``REPORT_ALL`` set passed with and without the mutant. It is equivalent at
the ports by that reasoning; the tool's own proof did not decide.

Release 4.1's RTL added one survivor to the draw, ``'!write_enable' stuck
at 1`` in the history RAMs' read gate (``ram_1p_256x256``), while the bench's
macro model held its read data through a write, and the check read 25 of 30.
With the macro models kept to the kit's read port, the register loads the
old contents of the address just written, and the bench catches the mutant
in the workload run (Q2). The draw then reads 26 of 30 over all modules and
18 of 20 in control logic. Its six survivors are release 4.0's, numbered 2,
7, 21 and 24 in the draw over all modules and 91 and 92 in the control draw,
and each was run again against the corrected bench and survived. None of
them touches a macro's read port, so the reasons above stand. The two proofs
(``make mutant-proofs``: the classifier's bit 0 and the correlator's bias
bit) work on units without a macro and run from reset; the two tracker
mutants and the gather's trigger test still rest on reasoning alone.

Draws of other mutants
~~~~~~~~~~~~~~~~~~~~~~

Two further draws of the sign-off command's mutants (``--seed 2`` and
``--seed 3``) were run on the release 1.1 copy. All their survivors lie in
release 1.0 logic. The seed 2 draw first caught 25 of 30, below the 85% bar.
Eight of the survivors are now caught by new release 1.1 cases:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Mutant (draw)
     - Caught by
     - What the case does
   * - ``lattice_tracker``: the frame error count of a queued frame never
       counts (seed 2)
     - ``long_lines``
     - Frames of 70-beat lines, so that every slot of the frame queue closes
       a frame with known framing errors
   * - ``apb_regs``: ``commit_released`` clock enable held at 1 (seed 3)
     - ``commit_retry``
     - ``COMMIT`` written until a write is accepted (the bench's
       ``APB_RETRY``), which must then read as pending
   * - ``correlator``: a template pixel bit inverted (seed 2)
     - ``close_scores``
     - Faint contacts and a template row of +1, so the three scores are close
   * - ``window_extract`` and ``neighbor_gather``: row bit 7 held at 0
       (seed 3, two mutants)
     - ``tall_frame``
     - A frame of 140 rows
   * - History 1's write data bit 49 inverted (seed 3)
     - ``fill_sisters``
     - A short placement line, so that fill sites are stored in that slot
       and read back as sisters
   * - ``neighbor_gather``: bit 13 of a stored value held at 1 in lane 0's
       select of bank 1 (seed 2)
     - ``rising_rows``
     - Rows that grow brighter, so that the sisters are each site's darkest
       references and one of them too high changes the class
   * - ``lattice_tracker``: ``owed`` held at 0 (seed 2)
     - ``crowded_rows``
     - A row whose placement line breaks the row gap while it holds only fill
       sites, so the model predicts it either way; its values are don't care

With these cases the seed 2 draw catches 27 of 30 and 18 of 20, the seed 3
draw 29 of 30 (one proved equivalent) and 20 of 20, and the sign-off's own draw
is unchanged (26 of 30 and 19 of 20, with the five survivors above). The six
that remain are below. None has a proof, and they rest on the reasoning given.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant (draw)
     - Why the bench misses it
     - Status
   * - ``apb_regs``: ``write_access`` ignores the APB reset (seed 2)
     - During the reset it can only raise ``pslverr`` while ``pready`` is
       low, which no completed transfer shows, or load the committed set from
       a ``COMMIT`` write held through the reset, which the completed transfer
       loads again. ``commit_request`` stays in reset meanwhile.
     - Not visible by reasoning
   * - ``footprint_integrator``: mask not loaded at the core reset (seed 2)
     - The core is disabled after the reset until it takes a commit, whose
       load marker reloads the mask ahead of every site.
     - Not visible by reasoning
   * - ``correlator``: bit 4 of the negative tap count inverted (seed 2)
     - It shifts all three scores by the same amount, and no score can wrap
       in 14 bits within the tap limits, so the peak does not change.
     - Equivalent by reasoning
   * - ``record_packer``: bit 5 of the invalid value's constant inverted
       (seed 2)
     - The invalid value is written as ``0x1FFF`` either way, and no valid
       value reaches ``0xFFDF``.
     - Equivalent by reasoning
   * - Row buffer 0's write clock inverted (seed 3)
     - The word is written half a cycle earlier, and a row buffer word is
       never read and written on one edge.
     - Not visible by reasoning
   * - ``neighbor_gather``: ``first_pass`` term held at 0 (seed 2)
     - In pass 0 it makes a stray history write to a stale address, which
       the new frame's rows appear to rewrite before any read.
     - Argued only in part

Both draws were run again on release 4.1's RTL with the corrected bench.
Seed 3 catches 30 of 30 and 20 of 20. Seed 2 catches 26 of 30 and 18 of 20,
and five of its six survivors are in the table above. The sixth, bit 13 held
at 1 on the gather's bank 1 ``own_slot`` mux (the netlist shows slot 11 and
lane 0, so column 87 and every 96th after it), stores odd sisters 8192 too
large, and no case had rows of 90 sites or more with values that differ
there. ``far_column_sisters`` now catches it: site (4, 87) of 1100 with two
neighbors of 2000 is a short with ``v8`` = 1000, and the raised sisters move
``v8`` to 2000 and make it normal. The seed 2 draw then catches 27 of 30 and 18 of 20.
