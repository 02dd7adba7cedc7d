Lampasas-VCC specification
==========================

Lampasas-VCC finds open and short contacts in voltage-contrast images. It
takes eight pixels a cycle from the digitizer, predicts where each contact (a
site) lies on a regular lattice, locks onto it with a template, integrates the
site's brightness, and compares that value with its eight lattice neighbors and
two sister sites from earlier array repeats. A site much darker than its
neighborhood is an open, and one much brighter is a short. The block is one
ASAP7 hard macro, and the ASIC places four of them side by side, one per
beamlet group.

What is seen at the ports and registers is specified in ``interface.rst``. This
page explains how the block is built: its units, memories, pipeline, clocks,
test structure and floorplan, with the main sizes and margins worked out.

Data flow
---------

Everything runs on the core clock ``clk`` except the APB registers on ``pclk``
(100 MHz). The core clock is 1.25 GHz (800 ps) in release 2.0 and 1.125 GHz
(889 ps) in release 1.3 and before (see `The 1.25 GHz grade`_).

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Module
     - Function
   * - Pixel input
     - ``pixel_in``
     - Registers the stream at the pins, counts beats and lines, detects
       framing errors
   * - Line buffers
     - ``line_buffers``
     - Four 1R1W 128x64 register files, one line each, rotated by line; give a
       column of five lines (four stored and the live one) each beat
   * - Window
     - ``window_slab``
     - The last three columns of the five lines, 5 x 24 pixels
   * - Tracker
     - ``lattice_tracker``
     - Places up to ``LANES`` sites a cycle and hands site ``n`` to lane
       ``n mod LANES``; rows, fill and flush sites, frame markers
   * - Site lane (x ``LANES``)
     - ``site_lane``
     - ``window_extract``, ``correlator``, ``peak_select``,
       ``footprint_integrator``, then ``rank_unit`` and ``site_classifier``
   * - Neighborhood
     - ``neighbor_gather``
     - Row buffers, sister history and the fresh row, aligned into ten
       reference values per lane
   * - Records
     - ``record_packer``, ``record_fifo``
     - One beat per classification cycle, 16-entry FIFO, output register
   * - Registers
     - ``apb_regs``, ``config_sync``
     - APB completer, commit of the configuration and status snapshot across
       the clocks
   * - Wrappers
     - ``ram_1r1w_128x64``, ``ram_1p_256x256``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - The only modules that name kit cells or macros

Sites, lanes and throughput
---------------------------

A site row lies on an image line ``y``, and its 5 x 5 windows use lines
``y - 2`` to ``y + 2``. The row is placed while line ``y + 2`` streams in, so
the four stored lines and the live one make the window. Site positions along the
line are unsigned 10.6 numbers and the pixel used is the integer part. The
correlator scores the template at offsets -1, 0 and +1, which needs pixels
``x - 3`` to ``x + 3``, so a site is placed in the cycle in which the word
holding pixel ``x + 3`` arrives. The slab keeps the last three words of the
five window lines, so the extraction can take its columns a cycle after
placement even when the site was placed a cycle late and a newer word has come
in meanwhile.

``LANES`` is a parameter from 1 to 3, set to 3 in this design (see `Size and
lane count`_). A word carries eight pixels, so steps of ``8 / LANES`` pixels or
more never need more than ``LANES`` placements in one cycle. Two lanes would
classify two sites a cycle, 2.25 G sites/s at 1.125 GHz, which covers any
lattice pitch of four pixels or more; three lanes classify three, 3.375 G
sites/s at 1.125 GHz and 3.75 G sites/s at 1.25 GHz, down to a pitch of 8/3
pixels. A row holds at most 256 sites at one or two lanes and 384 at three
on a 1,024-pixel line, so the site index is 9 bits (release 3.0 took 128 and
192 on 512-pixel lines, with an 8-bit index).

The tracker's position accumulator is the one loop that must close in a cycle.
It places up to ``LANES`` sites a cycle. The possible steps (``PITCH + GAIN``,
``PITCH``, and ``PITCH - GAIN`` held to at least ``FLOOR`` or, when limited,
to ``MIN_STEP``) are fixed for a frame, so they and their pair and triple sums
are computed once after the configuration take, in two tables that differ only
where a short step is limited. The sums of the next one to ``LANES`` steps are
kept in registers, chosen from the correction queue and from one of the two
tables a cycle ahead, so each new position is one add on the last position and
a select by the number of sites placed. The correction measured at site ``n``
(from the peak offset) is needed for the step to site ``n + 24``. At three
lanes site ``n + 24`` can be placed eight cycles after site ``n``, and its step
sums are formed a cycle before its placement decision, so the tracker takes the
peak decision from ``peak_select`` in the cycle of the scores, ahead of its
register.

Steps shorter than ``8 / LANES`` pixels can make more than ``LANES`` sites due
on one beat, and the tracker then places the rest a cycle late, in the next
cycle, with or without a new beat. When a newer beat enters the slab in the
cycle of placement, the site goes to its lane with a flag that tells the
extraction to take its columns one slab word further back. A site placed in a
cycle without a beat finds its words where an on-time site would. The
tracker keeps every site within one cycle of its due beat by two rules, which
the interface gives exactly. A short step is never below ``FLOOR``, which is
``8 / (LANES + 1)`` pixels (2.0 at three lanes), so a word holds at most
``LANES + 1`` due sites and the backlog grows by at most one site a cycle. And
once a whole cycle's worth of sites is waiting after a placing cycle, the steps
chosen in that cycle are limited to ``MIN_STEP``, so the backlog stops growing.
The lag test compares the position of the last of the next ``LANES`` sites,
which the position adder already forms as the newest of its ``LANES`` sums,
with the current beat. It selects between the two step tables for the sums
chosen in the same cycle, which the loop uses from the next placing cycle on. The model test ``placement_never_two_cycles_late`` runs the
reference model's placement over runs of peaks at six pitches from the minimum
up, fifteen gains from 1/64 to 8 pixels and eight origin phases, with lines
that end on ``tlast`` and random cycles without a beat, at two and three lanes.
The model stops on any site placed two cycles late.

After a line's ``tlast`` beat the sites still waiting are placed in the next
cycle, which is also the first cycle of the row's fill sites. That cycle
places them even when it carries the next frame's ``tuser``, since a ``tuser``
on a line's first beat is not in mid-line. A ``tuser`` in
mid-line leaves no such cycle, and sites still waiting then become fill sites. At the
minimum pitch the tracker therefore shortens steps as well as lengthening them,
until a whole cycle of sites waits. The two cases of the design review at three
lanes (origin a pixel left at gain 1/8, and a pixel right at gain 1/64) now
apply every correction that an unlimited tracker would.

Every row has exactly ``S`` sites. A site whose window would pass the line end
becomes a fill site at the line end, with an invalid value, so rows of one frame
always line up column by column in the row buffers and the history. After the
last row a flush row of fill sites lets the last row be classified like the
others, so the frame's last records and its frame-end beat leave without waiting
for another frame.

Neighborhood and classification
-------------------------------

Site ``(r, c)`` is classified while row ``r + 1`` is integrated, because its
last neighbor ``(r + 1, c + 1)`` is in that row. Its references are rows
``r - 1``, ``r`` and ``r + 1`` at columns ``c - 1`` to ``c + 1`` and the sisters
``(r - R, c)`` and ``(r - 2R, c)``. Row ``r + 1`` comes fresh from the lanes'
integrators, rows ``r - 1`` and ``r`` from the row buffers, and the sisters from
the history. These 160 bits a lane converge on the lane's rank unit, which
returns the 3rd, 5th and 8th smallest values in three pipeline stages. The
classifier then computes the thresholds of ``interface.rst`` in two stages.

A footprint value is at most 25 x 255 = 6375, which needs 13 bits, so the
16-bit path has room for the invalid code ``0xFFFF`` that fill sites and missing
references carry.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 26 8 40

   * - Instance
     - Macro
     - Count
     - Organization
   * - ``u_line_0`` to ``u_line_3``
     - fakeregfile_128x64 (1R1W)
     - 4
     - One image line of up to 1,024 pixels each, a word is 8 pixels
   * - ``u_rowbuf_0``, ``u_rowbuf_1``
     - fakeregfile_128x64 (1R1W)
     - 2
     - Even and odd sites. A word holds two site columns of one parity for
       both stored rows, 16 bits each, so a bank holds 256 columns
   * - ``u_hist_0``, ``u_hist_1``
     - fakeram7_256x256 (single port)
     - 2
     - Even and odd sites. A word holds 16 sites of one parity and one row

Release 3.0 and earlier used fakeregfile_64x64 for the line and row buffers
and fakeram_256x128 for the history, with 8 sites of a parity in a history
word, for lines of up to 512 pixels and rows of up to 192 sites.

Each beat reads column ``j`` of the four stored lines, and the live line's word
is written one cycle later. No line buffer is then read and written at one
address on the same edge, which the macro does not define. The one exception is
a line of a single beat, whose word the next line reads at once: that read is
taken from the write data instead of the macro.

The row buffers are read before they are rewritten for each column, so a pass
reads rows ``r - 1`` and ``r`` and writes ``r`` and ``r + 1``. At 384 sites a
row takes 96 words of each bank.

The history holds ``2R`` rows in a ring. A row takes ``ceil(S / 32)`` words in
each bank, so ``2R * ceil(S / 32)`` must not exceed 256: R can reach 16 for rows
of 256 sites and 10 for rows of 384. The history writes row ``r`` as it is
classified and reads rows ``r - R`` and ``r - 2R`` ahead of use. Row
``r - 2R`` shares its slot with row ``r``, so each of its words is read before
row ``r`` overwrites it. Per 32 site columns each history macro makes three
accesses, which takes 10.7 cycles at three lanes, so the single port keeps up
with a prefetch of one word.

A macro's read data is defined only in the cycle after a read. On a write
the history RAM returns the addressed word as it was before the write, and
after an edge without a read every macro's read data is unknown, as in the
kit's behavioral model of the RAM (the register files' two ports have no
such model, so we take the single-port rule for them). The history wrappers
therefore load their read registers only in the cycle after a read and hold
the word. The register-file wrappers still load on every cycle, and the
window slab and the gather's ring take their data only in the cycle in which
it holds the word read. Releases up to 4.0 loaded the history read
registers on every cycle and needed macros that hold their read data through
writes and idle cycles.

Every memory's read data is registered at its pins inside its wrapper, so a
read returns two cycles after its address. The macros' timing views are
typical-only, so their timing carries a 10% derate, and figures that rest on
them are estimates.

Pipeline and latency
--------------------

Latency runs from the pixel beat that completes a site's last neighbor to the
beat at the record port. The limit is 24 cycles, because the aggregator stamps
stage position at a fixed offset.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Cycles
     - Ends at
   * - Input register, line buffer read, slab, placement
     - 3
     - 3
   * - Window extract
     - 2
     - 5
   * - Correlator (three adder trees)
     - 3
     - 8
   * - Peak select
     - 1
     - 9
   * - Footprint integrator
     - 2
     - 11
   * - Neighbor gather
     - 1
     - 12
   * - Rank unit
     - 3
     - 15
   * - Classifier
     - 2
     - 17
   * - Packer, FIFO and output register
     - 2
     - 19

The last site of a row is classified one cycle later than the rest, so its
record leaves after 20 cycles. A site placed a cycle late adds one cycle to
the records that it completes, so the longest latency is 21 cycles. The
testbench measures all of these.

Records
-------

A beat carries every site classified in one cycle, at most ``LANES`` sites of
one row, and the packer makes at most one beat a cycle, so records never queue
while ``m_axis_rec_tready`` is high and the latency is fixed. The FIFO absorbs
backpressure, and its overflow rules keep every packet closed by its own
frame-end beat. The record output registers sit in the FIFO's region by the
record pins on the east edge (on the north edge in releases 1.0 to 2.0).

Configuration, clocks and resets
--------------------------------

Software writes the registers and then commits them. The commit copies the
registers into a committed set on ``pclk`` and raises a request, which crosses
to ``clk`` through ``sync_2ff``. The tracker takes it when the next frame
begins (or at once while the core is disabled), and ``config_sync`` copies the
committed set into the core copy on that edge. The committed set cannot change
then, because the APB side refuses every write until the handshake has
returned. The tracker then sends a marker with a load bit down every lane, and
each later stage loads its own fields from the core copy when the marker
reaches it. The acknowledge rises only when the marker has reached the packer,
so the core copy stays stable until the last stage has loaded. Sites of the
previous frame that are still in flight keep their settings.

A reset of either side can come in the middle of the handshake. After the
acknowledge, the APB side drops its request and holds the commit released,
with the committed set still, until the acknowledge has fallen. A core reset
clears the acknowledge, possibly before the core has seen the request fall,
and disables the core. So the core keeps a flag (``core_restarted``) from its
reset until its next take, and a core with that flag takes the set again
while the released level is high. That take ends without an acknowledge, like
a dropped one. The APB side ends the commit only once the acknowledge has
read low on two ``pclk`` edges and the flag is low, because the acknowledge
falls on the ``clk`` edge on which the flag rises, and their synchronizers can
resolve a cycle apart. After an APB reset both handshakes ignore the core's
levels for three ``pclk`` cycles, because an acknowledge or a status request
from before the reset can still be in the synchronizers.

Status counters go the other way through a snapshot that no reset clears. The
core takes the snapshot when it forms a frame-end beat, raises a request, and
the APB side copies all six values on one edge.

Resets are synchronous throughout, because ASAP7 has no scan flop with an
asynchronous clear. Each reset pin passes ``reset_sync``, two plain flops on
its own clock, and the output resets its domain within three cycles.
``test_mode`` selects each reset pin directly in place of its synchronizer.

The crossings are few and named. The request, released and acknowledge
levels of the handshakes, and the core's reset flag, pass ``sync_2ff``. The committed set and the status snapshot are
held data read only while their synchronized request says they are stable. Each
is bounded in the constraints by a maximum delay of one destination period.

Test
----

Every functional flop is on a scan chain, the synchronizers' too, and every
register group of eight bits or more that loads under an enable is clocked
through a ``clock_gate`` whose test enable is ``scan_en``. The spare flops
(Spare cells) are on no chain. There are eight chains: chain 7
holds the ``pclk`` flops and chains 0 to 6 the ``clk`` flops, so no chain mixes
clocks. No chain ends on a synchronizer's first stage. Flops are swapped to scan
flops after the floorplan and stitched by location after a first global
placement. Once the clock tree stands, each chain keeps its flops, its first
net and its last flop, and takes the others leaf by leaf: the leaf nets go
from the latest clock arrival at FF (with derates, on placement estimates)
to the earliest, in bins of 16 ps, and the leaves of one bin from west to
east and back in turn. A step between leaves then lands on a clock that
comes at most one bin later than its own. With RVT flops that left 57 hold
cells at scan inputs in run 06f, against 466 in release 1.1, for about 34 mm
(5%) more wire. The chain order differs from release 1.1's, so the tester's
patterns must be generated again from ``views/1.2/lampasas_vcc.scan_chains``.
ASAP7's scan flop has only an inverted output, so the chains invert at every
stage. SRAM clocks are never gated, and the memories use their
enables.

Size and lane count
-------------------

The first estimate was about 14,500 cells a lane and 13,000 shared, so about
42,000 synthesized and 48,000 placed at two lanes. The first synthesis gave
far less: about 9,700 cells a lane and 15,000 shared.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Lanes
     - Synthesized
     - Placed
     - After clock tree
   * - 2
     - 34,377
     - 36,007
     - 41,392
   * - 3
     - 52,107
     - 54,129
     - 62,513

Three lanes come nearest 50,000 placed cells (8% over, against 28% under at
two), so ``LANES`` is 3. The neighbor gather grows most, from 4,800 to 11,800
cells, because it aligns three columns a cycle from the parity banks. The
counts come from the trial runs recorded in ``runs/``; the hold buffers that
the clock tree stage adds are the main reason the final count is higher.

Floorplan
---------

At roughly 0.16 um2 a cell, 48,000 cells take 7,700 um2, and the eight macros
4,213 um2 (six of 8.36 x 28 um and two of 16.72 x 84 um). At 46% utilization
the core is about 26,000 um2, which is 197 x 132 um at 3:2. The outline is
computed from the synthesized netlist: at three lanes, 8,251 um2 of cells and
the macros give a core of 202.3 x 133.9 um. It is fixed at RTL freeze.

The RTL is frozen at commit e7ef71f, which run 02 signed off in both modes:
three lanes, 57,647 cells in the final layout, a core of 202.338 x 133.920 um
and a die of 206.658 x 138.240 um.

Data enters in the south and leaves in the north, so the floorplan follows that
order. The four line buffers stand against the south edge either side of the
pixel pins, with their pin edges toward the middle. The history macros stand
against the west and east edges with their tops flush to the north edge, and
the row buffers sit below them on the same edges. All of them are turned so
that their pins face the middle (the west ones mirrored). The neighbor gather
and every lane's rank unit and classifier sit in the centre, because a lane
needs both parities' row values and its neighbor lanes' fresh values.
Correlators and integrators fill the south half of the middle, and the record
FIFO sits under the record pins on the north edge. East and west edges carry no
pins. There are 170 pins on the south edge and 67 on the north.

The clock enters at the south middle, and its trunk runs to the core centre
before it branches. SRAM clock pins hang on the register tree, not on a
separate macro tree. We plan 300 ps of insertion at SS, against the limit of
350.

Each SRAM clock pin is fed from the level of the register tree whose arrival
runs about 60 ps ahead of the median arrival at the flops that exchange data
with that SRAM, to within half a tree level. The lead is deliberate. It gives
the SRAM inputs' 50 ps hold time without delay buffers, and it costs only the
write setup and read hold paths, which have more than 80 ps to spare at SS.
On the run 02 placement, balancing the SRAM pins with their flops took 793
more hold buffers, 605 of them in front of SRAM inputs, and the global route
then overflowed between the line buffers.

Signals use M1 to M7. The cell rails are M1 and M2 followpins. Power straps run
on M8 (horizontal) and M9 (vertical), and single-cut stacks join the M9 straps
to the rails. The block's supply pins are the M9 straps. The 3% drop budget is
19 mV at SS (0.63 V). The sign-off command counts the macros at 63 mW (the
kit models' own power plus the limits' 2 and 4 mW each) and the logic at about
17 mW, so about 130 mA flows, and the grid must stay below about 0.15 ohm from
the M9 pins to any rail. The chip's own grid adds its drop on top of the
block's, so the block keeps well under its budget: the measured drop is about
1.2% (8 mV).

The macros are the largest single loads. A register file draws about 13 mA at
SS, and with the M9 pitch of 6.48 um only one or two straps of each net cross
it. A stack straight from its M4 pins to M9 gets a single V5 cut, because the
kit's only multi-cut V5 rule wants 0.288 um M6. Each macro therefore carries
its own M5 and M6 straps (0.312 and 0.288 um wide), which cross its M4 pins and
the M9 straps at many points. In run 02 the drop at a register file was 3.3%
without them and about 1.2% with them, and 1.85% at worst in the block.

Release 1.2 is release 1.1's RTL (``ID`` reads 0x4C560203) laid out again. It
keeps this floorplan, the outline and every pin (layer, shape and position) of
release 1.1, so that it drops into the same place at the chip.
The project's LEF check compares its abstract with release 1.1's.

Hold and threshold voltage
--------------------------

Release 1.1 had 3,645 hold cells among its 63,439 cells. Timed on its routed
wires (``make hold-cells HOLD_CELLS_MARGIN=5`` on its final layout), they fall
into these groups.
A cell counts under "none" when the worst hold path through it meets hold and
release 1.1's last hold margin, 5 ps, with every hold cell on that path taken out.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Cause
     - Cells
     - Where
   * - Skew between tree branches, the capture clock later than the launch
     - 1,765
     - 1,241 in the peak select, taking the correlator's window, and the
       rest spread over the lanes and the gather; 1,512 at data pins and
       253 at scan inputs
   * - None: the end meets hold and the margin without them on these wires
     - 1,460
     - 613 in the correlator, 200 in the peak select, 27 at record outputs
   * - Port budget
     - 271
     - 254 from ``s_axis_pix_tdata`` into ``u_pixel_in``, 15 from ``scan_in``
   * - The SRAMs' own 50 ps hold
     - 127
     - writes into the gather's macros
   * - Several terms, or the derate alone
     - 22
     - scan inputs and the gather

By end, 3,019 cells pad functional data pins, 466 scan inputs, 133 SRAM
inputs and 27 output ports. Nearly every path (84%) has no logic between its
flops. The correlator's window is copied stage to stage through three gated
stages, and the peak select takes it on the free tree. That branch comes
through one more long tree net, so at FF the capture clock is some 17 ps
later than the launch, and the 5% derate adds 10 ps more on the uncommon part
of the tree. An LVT flop's clock to output (about 33 ps at FF) then leaves no
room.

We take each group at its cause, as far as the tree lets us.

- Threshold voltage. After the tree and again on the routed wires, cells move
  from SLVT to LVT and from LVT to RVT in rounds of falling slack, each round
  keeping 25 ps of setup slack at SS on placement estimates and 20 ps on the
  extracted wires, the flops included. Clock buffers, clock gates and the
  port buffers keep their flavour. On the routed wires, the cells between the
  core clock's data ports (``s_axis_pix_*``, ``m_axis_rec_*``) and their
  registers, the registers included, go back to LVT and stay there, so that
  the port timing that the chip sees stays near release 1.1's. An RVT cell is about 1.25 times as slow as
  its LVT twin at SS, and an RVT flop's clock to output is 7 ps later at FF
  and 19 ps later at SS, which lengthens every direct path against the same
  skew.
- Repair. Hold is not repaired after the tree, where the placement estimates
  of the clock wires called for the "none" group. It is repaired first on the
  global routes, with a margin of -0.1 ps, so that no end is padded for
  coupling, which sign-off does not time. The last stage repairs, on the
  extracted wires, every end with less than 10 ps of hold slack at SS or FF,
  in ``func`` with the reset pins' hold into their synchronizers included.
  The block keeps that margin for the chip: timed flat inside a top, with
  the top's clock driver and wires, a block's hold reads a few picoseconds
  worse than the block alone. Run 06 repaired to 5 ps and sign-off read
  +3.8 ps at FF; run 07 repairs to 10 ps.
- Scan order. The chains run from late clock leaves to early ones
  (section Test).
- The tree. We tried two changes of the tree itself and kept neither (run
  06). The router's own tree repair took the skew at SS from 99.0 to
  94.5 ps and left hold as it was, and feeding the peak select's leaves one
  level higher made hold worse, because the higher nets slowed.

The SRAMs' hold group stays: the SRAM lead pays most of it, as before. The
pixel inputs' group stays too, because their port budget counts from the
mean clock arrival and their registers sit late in the tree.

The target is at most 1,800 hold cells in the final layout, with hold
positive at SS and FF in ``func`` and ``shift``. The tree builder's skew
bound is 30 ps, but the flops' arrivals spread wider, because the bound
applies to each tree the builder makes and the gated trees hang at different
depths. We report the flops' clock arrivals (least, median, most at SS and
FF) and the SRAM lead of each layout beside release 1.1's, which were 223.7,
242.9 and 271.2 ps at SS and 130.8, 141.6 and 172.1 ps at FF. The lead is set
at SS, 60 ps ahead of each SRAM's flops. It came out at 45 to 61 ps at SS and
23 to 38 ps at FF in run 06, and the hold at FF of the SRAM inputs is in the
sign-off command's hold check.

Spare cells
-----------

The block carries spare cells, so that a later change the size of release
1.1's (8 flops and 49 gates) can be made in the metal layers alone from the
groups near one unit. A group stands in each cell of an 8 x 5 grid over the
core, 25.3 x 26.8 um, wherever that grid cell holds rows. Rows stop at the
macros' halos, so no spare cell lies under a macro or its keep-out. Each group
contains the following RVT cells.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Cell
     - Count
     - Names
   * - ``SDFHx1``
     - 2
     - ``spare_C_R_dff0``, ``spare_C_R_dff1``
   * - ``NAND2x1``, ``NOR2x1``, ``XOR2x1``, ``AO22x1``
     - 2 each
     - ``spare_C_R_nand2a``, ``spare_C_R_nand2b`` and so on
   * - ``INVx1``, ``BUFx2``, ``AND2x2``, ``OR2x2``, ``OAI21x1``
     - 1 each
     - ``spare_C_R_inv``, ``spare_C_R_buf``, ``spare_C_R_and2``, ``spare_C_R_or2``,
       ``spare_C_R_oai21``
   * - ``TIELOx1``
     - 2
     - ``spare_C_R_tie0`` for the gates' inputs, ``spare_C_R_tie1`` for the flops'

C and R are the grid column and row, counted from 0 at the south-west corner.
A group holds 2 flops and 13 gates, so four groups hold release 1.1's change
with its eight XOR2 for the count, and the spare-cell check reports, for
every unit, the spare flops and gates within 40 um of the unit's centre.
There is no spare clock gate, so a spare register loads under an enable
through an AO22 that feeds its output back.

Every input but the flops' clock pins is tied low through one of the group's
tie cells, and every output is open. The flops' scan inputs and enables are tied too, so they stay
off the chains. Their clock pins hang on the ``clk`` tree, which takes them
as sinks like any other flop. That costs two sinks a group (80 in all, 0.5%
of the tree's sinks) and the clock pins' switching: in run 06 the spare flops
drew 86 uW at SS on the workload, nearly all of it in their clock pins, and
the 680 spare cells leaked 1 uW. The tree's own extra load for them was not
separated out. In return, an ECO that takes a spare flop needs no new clock
branch, only its data and output wires.
Such an ECO must also join the flop to a chain, by wiring its ``SE`` to
``scan_en`` and its ``SI`` and ``QN`` into the chain next to it, to keep full
scan. There are no spare flops on ``pclk``: a change on the APB side would
take a ``clk`` spare to a ``pclk`` leaf.

The spare cells are placed after the legal placement, each at the free site
of its grid cell nearest the cell's centre, and then kept fixed and untouched
through the clock tree, every repair and the ECO stage. The final list, by
name, cell and place, is ``doc/spare_cells.csv``, written by ``make
spare-list`` from the final layout of the release, with a last column that
names the release that took each cell into use. The spare-cell check
judges the grid, the contents, the ties, the clocks and the keep-outs on the
layout itself, and compares the layout with the committed list, so that a
rebuilt layout that lost or moved a spare cell fails. On a release that uses
spare cells it judges the cells that the list marks for it as wired in (no
input tied, the output loaded, a flop also on a scan chain), fails a cell
that the layout uses and the list does not mark, and reports the spare flops
and gates left free around each unit. Cell counts are given
as functional cells plus spare cells. The spare cells count in the sign-off
command's cell area and power, and in the SLVT share as RVT cells.

Release 1.3 change
~~~~~~~~~~~~~~~~~~

Release 1.3 leaves a site of footprint value zero unclassified (Lampasas-VCC
interface, Zero sites) and reads version 3 in ``ID``. It is made as a
metal-only ECO on release 1.2's routed database: the same cells in the same
places, with spare cells taken off their ties and wired into the logic, and
only wires and vias changed. The RTL change behind it is two lines.

The zero test enters each lane in the rank unit's second stage, as
``invalid_q2 <= invalid_q1 || value_q1 == 0``. An invalid flag already makes
the classifier leave the site unclassified, and the record value comes from
the value itself, so a zero site gets class 3 and keeps value 0 with nothing
else changed. We chose that stage by slack. On the 1.2 layout at SS the D pins
of ``invalid_q2`` have 364 to 380 ps of setup slack and the ``value_q1``
outputs 680 ps, while ``out_value``, which feeds the classifier's compare, has
47 to 91 ps, and the compare path itself is the block's tightest. The
``value_q1`` outputs drive only an inverter and a scan input, so the added
load touches no other path.

Each lane's test is a 16-input AND of the ``value_q1`` flops' inverted
outputs (high for a zero bit), built from two groups' gates:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Level
     - Gates
     - Output
   * - 1
     - 4 NAND2-like and 4 AND2-like, on bit pairs
     - 4 inverted and 4 true pair terms
   * - 2
     - 2 NOR2 on inverted pairs, 2 NAND2-like on true pairs
     - 2 true and 2 inverted quad terms
   * - 3
     - 1 AND2-like on true quads, 1 NOR2 on inverted quads
     - two 8-bit zero terms
   * - 4
     - 1 AO22: both 8-bit terms, or the old D input on both B pins
     - the new ``invalid_q2`` D input

NAND2-like is a NAND2 or an OAI21 with both A inputs on one net, and AND2-like
an AND2 or an AO22 with each input pair on the same nets, so no input of a
used gate stays tied. A lane takes all four NAND2, both OAI21, both AND2, all
four AO22 and three of the four NOR2 of its two groups. The groups are the
nearest free ones to the lane's ``value_q1`` flops: (5, 3) and (5, 4) for
lane 0, (6, 3) and (7, 3) for lane 2, and (5, 2) and (6, 1) for lane 1, whose
``value_q1`` flops lie in three clusters from (140, 98) to (185, 29). Within
its lane's pool each gate is the nearest of its kind to its inputs, and bits
are paired by place. The path has four gates against 364 ps of slack, and
hold at the new D input only gains from the AO22. No spare flop is needed.

``ID`` bit 8 is 0 in version 2. ``prdata[8]`` is an inverter after an AND5
of inverted field terms, and the ID address already reaches ``prdata[9]`` as
an active-low select (the OR of the ten word address bits). The ECO puts
``spare_1_3_and2`` between the AND5 and the inverter, with that select on its
second input, so the bit reads 1 at address 0x000 and is unchanged
elsewhere. That group lies 11 um from the inverter.

In all, 7 of the 40 groups give 46 gates. The ECO script finds every cell and
net by query, checks each spare cell that it takes against the committed list
and its ties, and stops on any mismatch. It then routes the changed nets
incrementally. Setup and hold are repaired only with spare buffers and
inverter pairs, or with another group, because a metal-only change can add no
cell. The sign-off command's ``[frozen]`` table compares the result with the
1.2 database (ports, pins, pin order, outline, base layers), and
``doc/spare_cells.csv`` marks the cells that release 1.3 uses.

Power and area
--------------

Release 1.2 must not cost more than release 1.1 on the same workload, spare
cells included. The sign-off command's figures bind. Release 2.0's goals are
in `The 1.25 GHz grade`_.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (at SS)
     - Release 1.1
     - Release 1.2 target
   * - Leakage, SRAM models included (``leakage_power_mw``)
     - 1.97 mW
     - at most 1.50 mW
   * - Logic power: clock, sequential and combinational groups
     - 17.68 mW
     - at most 17.68 mW
   * - Cell area (``cell_area_um2``)
     - 10,720.5 um2
     - at most 10,720.5 um2

The SRAM models leak 1.03 mW of the total (128.9 uW each), so the leakage
target halves the logic's 0.94 mW. The macro power figure (63.43 mW in
release 1.1) is the kit SRAM models' own power plus the 2 mW and 4 mW per
macro that the limits add.

Timing budgets
--------------

The figures below are the 1.125 GHz grade's; `The 1.25 GHz grade`_ gives
them at 800 ps. Port delays count from the mean clock arrival at the
registers, so insertion delay cancels, but each port register must be
clocked near that mean. A record
output has 889 - 445 - 27 = 417 ps, less derates, for its flop, wire and port
buffer, so the output registers sit within about 10 um of the record pins. A
pixel input has 889 - 355 - 27 = 507 ps to its input register, which also sits
at the pins. ``m_axis_rec_tready`` gets the same 445 ps as the record outputs,
because it comes from the same aggregator, and reaches only the FIFO's output
register and read pointer. APB ports have 4 ns each way in a 10 ns period.

The plan expected signal wire, not cell delay, to set the rank units' timing,
so utilization starts at 46% and the lanes' reference values are registered
next to each rank unit. With the rank units in the centre, the report of the
200 worst setup paths through them (``make rank-paths``, run 03) shows the
opposite. Timed again with pin loads alone, the median path loses 74.6 ps of
wire delay, 8.4% of the period, and the worst path 30.9 ps over 25.3 um of
nets, on a chain of 22 cell stages from the rank unit's 8th value into the
classifier's band adder. The paths split 70, 75 and 55 over the three lanes,
and the worst has 70.4 ps of slack. The centre placement keeps the wires short
enough that the adders and the compare network, not the distance, set the
timing. In release 1.2 (run 07, ``runs/07_rank_paths.rpt``) the median path
loses 79.5 ps of wire delay (8.9%), and the worst path 132.8 ps over 67.7 um,
from the gather's reference register into lane 2's rank unit, with 22.4 ps of
slack. Its cells are mostly RVT, whose weaker drive makes each net cost more.

SLVT is kept to the paths that need it, under 35% of cells. The project's own
scripts measure insertion delay, utilization, SLVT share, pin sides, macro
orientation and scan chains, because the sign-off command does not.

The 1.25 GHz grade
------------------

Release 2.0 is release 1.3's function (``ID`` reads 0x4C560303), ports and
register map with ``clk`` at 800 ps, on the same outline and pins, with the
same eight macros, eight scan chains and both modes, laid out again in every
layer. The chains are stitched again by clock arrival, so their order is new
(``views/2.0/lampasas_vcc.scan_chains``) and tester patterns must be generated
again. The 1.125 GHz grade stays release 1.3. The digitizer interface and the aggregator keep their delays in
ns, so at 800 ps a record output or ``m_axis_rec_tready`` has
800 - 445 - 27 = 328 ps, less derates, for its flop, wire and port buffer,
and a pixel input 800 - 355 - 27 = 418 ps to its register.

Study
~~~~~

Release 1.3's RTL was synthesized at 800 ps and laid out with release 1.2's
flow, changed in nothing but the period (run 09a). Synthesis gave
56,937 cells and estimated 800 ps missed by 19 ps, on ``m_axis_rec_tvalid``
alone. Every ``clk`` endpoint's worst setup path at SS, with the 5% derates and
27 ps of uncertainty, is classed by where it starts and ends (``make
path-classes``; a study report, which judges nothing). The table gives each
class's worst slack after the placement's repair (ideal clocks), after the
tree (propagated clocks, after the threshold swaps), and on the final
layout's extracted wires. An end counts once, under the class of its worst
path, so the correction loop, the tracker's position add and peak select to
integrator are also timed on their own, from their start registers to their
end registers, and the table gives those figures for them.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 9 53

   * - Class (endpoints)
     - Placed
     - Tree
     - Final
     - Worst path and cause
   * - Correction loop: a lane's scores into the tracker (101 to 157)
     - 17.3
     - 19.6
     - 21.8
     - ``u_correlator.score`` through the peak decision and the correction
       queue's bypass into ``u_tracker.ahead``, 22 to 24 stages, 17 to 21
       of them SLVT. One cycle by design (S1).
   * - Tracker position, ``ahead`` to ``pos`` (39 to 51)
     - 54.0
     - 42.4
     - 44.7
     - The 16-bit add of the position loop, 18 to 19 stages, nearly all
       LVT. One cycle, as each placement feeds the next.
   * - Peak select to integrator (146 to 164)
     - 18.6
     - 17.1
     - 18.5
     - ``u_peak.out_peak`` selecting the row sums into
       ``u_integrator.row_sum``, 11 to 19 stages, up to 11 SLVT (S3).
   * - ``m_axis_rec_tready`` (16)
     - 19.3
     - 22.8
     - 45.5
     - The port into the FIFO's ``full``, ``empty`` and read pointer, 10
       to 12 stages, 7 to 11 SLVT (S2).
   * - Record outputs (66)
     - 161.4
     - 104.8
     - 159.2
     - Flop, wire and port buffer. The registers sit 11.9 um from their
       pins at the median and 26.2 um at most.
   * - Pixel inputs (67)
     - 271.9
     - 235.6
     - 218.9
     - Port buffer into ``u_pixel_in``.
   * - SRAM writes (744)
     - 60.1
     - 24.1
     - 22.2
     - Into the gather's macros, whose typical views carry 10% derate on
       their delays. Their setup and hold checks were not derated in this
       pass (T3).
   * - SRAM reads (640)
     - 415.1
     - 467.9
     - 491.1
     - Read data registered at the macro's pins.
   * - Clock-gate enables (93)
     - 164.4
     - 87.3
     - 41.9
     - The gather's slot gates, enabled from the integrators' slots.
   * - Classifier (873)
     - 16.6
     - 19.4
     - 17.3
     - The band's compare, 20 to 29 stages, about half SLVT.
   * - Rank network (3,318)
     - 20.5
     - 18.1
     - 16.3
     - ``u_gather.cls_refs`` into ``u_rank``, 12 to 15 stages, mostly RVT.
   * - Neighbor gather (5,093)
     - 28.2
     - 16.5
     - 17.6
     - Integrator slots into the gather's invalid flags.
   * - Correlator (7,452)
     - 45.3
     - 15.9
     - 16.0
     - Template taps, 11 to 17 stages.
   * - Integrator, rest of tracker, FIFO, extract, packer, slab and the
       rest
     - 17.8 or more
     - 19.4 or more
     - 16.7 or more
     - The swaps leave most classes between +16 and +25 ps.

Every class meets 800 ps at each stage. The three classes that the records
pointed at as short (the correction loop, peak select to integrator and
``m_axis_rec_tready``) close with SLVT cells that the placement's repair
puts on them, which is what the faster grade pays for: the rest of the block
goes back to RVT and LVT by slack. Cell delay, not wire, sets the long
paths; the tree's skew (105 ps at SS across 14,947 sinks) sets the short
ones.

Plan
~~~~

No RTL change is made, because no report shows the need: the correction
loop keeps its cycles, the tracker's accumulation stays in one cycle,
``out_peak`` gets no stage, and the latency stays at 21 cycles. For each
class the fix is the flow's own, by slack:

- Threshold voltage. Synthesis maps the logic to LVT with SLVT where its
  estimate asks for it (4.9% of cells), and the placement's repair adds SLVT
  on the three short classes. After the tree and on the routed wires, cells
  go from SLVT to LVT and from LVT to RVT in rounds of falling slack, keeping
  25 and 20 ps, or the block's own worst slack where that is less (section
  Hold and threshold voltage). The first pass met setup at +16.0 ps on the
  layout's own extraction with 2.3% SLVT, 21.1% LVT and 76.6% RVT cells.
  The SLVT cells with over 100 ps of slack are the 148 port buffers alone,
  which keep their flavour. Every other SLVT cell has less than 100 ps of
  slack through it, and 1,088 of them less than 60 ps. A cell's slack is
  that of the worst path through any of its pins, which can be less than
  the worst path of the end that a report lists it under.
- Sizing: the repair's, on the same paths. No cell is barred beyond release
  1.2's list.
- Port registers: the placer keeps the record output registers near their
  pins (11.9 um at the median in the first pass), and the budget of 328 ps
  holds with about 160 ps to spare, so no distance rule is added.
- Port paths: the rule of release 1.2 that moves the RVT cells between the
  core clock's data ports and their registers back to LVT stays, and it
  keeps those cells out of the swaps. It raises RVT cells only, so the SLVT
  cells that the placement's repair puts on the ``m_axis_rec_tready`` path
  stay SLVT, and the model's ``tready`` arcs are faster than release 1.3's.
- SRAM checks: the macros' setup and hold times come from the same typical
  view as their delays, so both checks carry the 10% derate too (review
  T3). On the first pass's layout this takes 5 ps from the worst SRAM
  write's setup (22.2 to 17.2 ps) and 5 ps from the worst SRAM input's hold
  at FF (22.1 to 17.1 ps).
- Clock arrival: the tree is release 1.2's, with the SRAM lead and scan
  chains ordered by clock arrival; no useful skew is added, as no class
  needs it and ``m_axis_rec_tready``'s hold at FF leaves no room for a later
  capture clock (S2).

The costs that the goals bound are the sign-off command's figures at SS on
the workload: logic power scales with the clock (release 1.2's 16.28 mW at
889 ps is 18.1 mW at 800 ps) and the SLVT and LVT cells add leakage. The
goals are logic power at most 20.0 mW, leakage at most 2.0 mW (the SRAM
models' 1.03 mW and 0.97 mW for the cells, three times release 1.2's
0.32 mW) and cell area at most 11,700 um2 with the spare cells.

Result
~~~~~~

Run 09b, the release 2.0 layout, is run 09a's flow with the SRAM check
derate. Sign-off meets setup at +22.1 ps at SS and hold at +8.6 ps at FF in
both modes, with logic power 17.98 mW, leakage 1.39 mW and 10,650.7 um2 of
cells against the goals above (release 1.3: 16.28 mW, 1.35 mW and
10,622.2 um2 at 889 ps). It has 1.8% SLVT, 17.9% LVT and 80.3% RVT cells,
576 hold cells, and clock insertion of at most 264.1 ps at SS
(``runs/09_release_2_0_1g25.rst``).

The column derivative
---------------------

Release 3.0 is release 2.0 for the next inspector ASIC, which stacks four
classifiers in a column between the digitizer interface to the west and the
aggregator to the east. Its RTL, function, ports, register map (``ID`` reads
0x4C560303), clock names, modes and budgets at 1.25 GHz are release 2.0's.
The outline, pins, floor plan, power grid and scan order are new, and the
shift mode is timed in full. Release 2.0 keeps the 3:2 slot.

Outline and pins
~~~~~~~~~~~~~~~~

The die may take release 2.0's area, 28,569 um2, with height over width
between 1.47 and 1.53. We use a core of 2,470 sites by 752 rows
(133.380 x 203.040 um) inside release 2.0's margin of 2.16 um on every edge,
which gives a die of 137.700 x 207.360 um (28,553.5 um2, 1.506). The core is
0.06% smaller than release 2.0's. The frozen RTL filled release 2.0's core to
46%, and today's netlist (8,898 um2 of cells) fills this one to 48.4% at the
floorplan, as it does release 2.0's. The floorplan check holds it at 48.5%
at most. Each macro is placed with its first signal pin on an M4 track, so a
macro against the north edge can stand up to one track pitch (0.048 um)
below it.

Pixels, APB, clocks, resets and test come in on the west edge and records
leave on the east edge. The north and south edges abut the neighbors and
carry no pins. Every pin is a 0.024 x 0.084 um shape on an M4 track, and
each group runs from south to north in bus order, so that a top can take
each bus straight across on M4.

.. list-table::
   :header-rows: 1
   :widths: 8 50 8 10 24

   * - Edge
     - Group, south to north
     - Pins
     - Pitch
     - Place (pin centres)
   * - West
     - ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_en``, ``test_mode``
     - 18
     - 0.288 um
     - 13.2 to 18.1 um, south of the line-buffer column
   * - West
     - ``rst_n``, ``s_axis_pix_tdata[0:31]``, ``clk``,
       ``s_axis_pix_tdata[32:63]``, ``tvalid``, ``tuser``, ``tlast``
     - 69
     - 0.288 um
     - 94.2 to 113.8 um, ``clk`` at 103.692 um, the track nearest the
       middle
   * - West
     - ``pclk``, ``presetn``, ``paddr[0:11]``, ``psel``, ``penable``,
       ``pwrite``, ``pwdata[0:31]``, ``prdata[0:31]``, ``pready``,
       ``pslverr``
     - 83
     - 0.288 um
     - 179.9 to 203.5 um, north of the column
   * - East
     - ``m_axis_rec_tdata[0:63]``, ``tvalid``, ``tlast``, ``tready``
     - 67
     - 0.384 um
     - 91.0 to 116.4 um, between the history macros

Floor plan
~~~~~~~~~~

The macros keep their pin edges vertical (R0, MX, MY and R180), because R90
would turn their M4 pins across M4's direction. The four line buffers stand
in a column against the west edge with their pins facing east, two either
side of the pixel pins, 12 um from the middle to the inner pair (MY south,
R180 north). The two buffers of a pair are stacked halo to halo, so no row
is left between them. Two arrangements of the other four macros were laid
out and compared (see `Macro study`_).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Arrangement
     - History macros
     - Row buffers
   * - corners
     - East edge, north and south corners, pins facing west (MX, R0)
     - North and south edges just west of the middle, pins facing east
       (R180, MY)
   * - middle
     - North and south edges in the middle of the width, pins facing west
       (MX, R0)
     - East edge, north and south corners, pins facing west (MX, R0)

The two history macros are 84 um tall, so in the corners arrangement they
leave 35.0 um between them at the east edge, and 30.7 um between their
halos (review K3). The record pins and the record FIFO go there. The FIFO's
2,309 cells (1,239 flops, 573 um2 once placed) are held in an exclusive
region of 34.0 x 30.7 um against the east edge, which they fill to about
55%, together with the record ports' buffers (review V3). No cell of
another unit is placed in it. Cells that the repair adds later join no
region, and some of them and two spare groups stand in it. The history
macros' pins are on their west edges above and below the region, so their
escapes stay clear of it. The middle arrangement keeps the same region. The neighbor
gather, the rank units and the classifiers stay in the centre, and the
correlators and integrators fill the west half.

The clock enters at the middle of the west edge, and its trunk runs to the
core centre (68.8, 103.7 um) before it branches, against 350 ps of
insertion. The tree is release 2.0's, with the SRAM clock lead.

The power grid is laid out for the new outline. M9 straps of 0.4 um at a
6.48 um pitch run the die's full height: VSS centred 3.36 um from the die's
west edge and VDD 6.60 um, then every 6.48 um (21 VSS and 20 VDD straps).
They are the block's supply pins. Every instance of the column stands at
the same x and the straps reach the north and south die edges, so the
straps of abutted instances meet and form one strap through the column
(review V1). The LEF blocks the rest of M9, so the chip feeds the column
from the bump layer above it, onto these straps. The M8 straps run over the
rails every 11.34 um as in release 2.0, and each macro keeps its own M5 and
M6 straps.

Macro study
~~~~~~~~~~~

Both arrangements were laid out from the same netlist with release 2.0's
flow, changed in nothing but the outline, pins, macros and grid, and timed
on each stage's own wires (study runs of run 10, ``runs/10_release_3_0_column.rst``).
Setup is at SS with the 5% derates, the drop is the sign-off command's on
the workload with every M9 pin fed, and the rank paths are ``make
rank-paths`` on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - corners
     - middle
   * - Setup slack after placement (ideal clocks)
     - +14.7 ps
     - +16.3 ps
   * - ``clk`` insertion at SS after the tree, flops and SRAMs
     - 145.7 to 267.1 ps
     - 157.9 to 269.4 ps
   * - Global route, first pass: gcell edges over capacity
     - 1,944
     - 2,231
   * - Global route, share of M2 to M7 tracks used
     - 22.0%
     - 22.5%
   * - Routed wire
     - 550,841 um
     - 564,388 um
   * - Rank paths: worst slack, wire delay on the median path
     - +26.4 ps, 54.8 ps
     - +15.7 ps, 61.6 ps
   * - Worst class on the final layout (``make path-classes``)
     - +7.8 ps (``m_axis_rec_tready``)
     - +11.6 ps (``m_axis_rec_tready``)
   * - Classifier, correlator, rank network, SRAM writes
     - +20.0, +20.4, +26.4, +28.1 ps
     - +15.7, +15.9, +20.2, +17.5 ps
   * - Static drop, VDD and VSS
     - 1.16%, 1.68%
     - 1.29%, 1.29%

We keep the corners arrangement. Its rank paths have 10.7 ps more slack
and less wire, most classes end 4 to 10 ps better, and its global route
starts with 13% fewer edges over capacity. In the middle arrangement the
two history macros leave a neck of 30.7 um at mid-width, where the gather,
the rank units and the clock's branch point stand, and the congestion map
shows the rows west of it and along the line buffers crowded. The corners
arrangement drops more on VSS (1.68%), at a clock buffer beside the
line-buffer column, where each register file crosses only three M9 straps.
That is within the 3% budget. The ``m_axis_rec_tready`` class is the worst
in both, because the FIFO registers that it feeds are clocked up to 34 ps
before the mean arrival at SS and up to 29 ps after it at FF, so a hold cell
at the port takes setup slack from all of its paths.

Scan and the shift mode
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 held ``scan_en`` at 1 in shift by case analysis, so neither its
net nor the capture edge was timed (review T6). In release 3.0 the shift
constraints leave ``scan_en`` free, with an input delay against both ``clk``
and ``pclk`` (0 to 4 ns, 40% of the 10 ns shift cycle), because it reaches
the scan-enable pins of both clocks' flops and the test enables of the clock
gates. Its buffer tree is then timed for setup and hold to every such pin,
and with ``scan_en`` at 0 the capture edge's paths are timed too.
``test_mode`` stays at 1 in shift. The tester captures each clock in a
cycle of its own, so the paths between ``clk`` and ``pclk`` keep the
bounds and the missing hold checks of the functional crossings in shift as
well (review V6). The timing models hold ``scan_en`` and ``test_mode`` at 0,
so a top times shift flat, from the netlist, the SPEF and the shift
constraints that ``views/3.0`` and ``make views`` provide (review V4).

With ``test_mode`` at 1, each reset pin bypasses its synchronizer and reaches
every register that it clears, about 14,900 ``clk`` registers for ``rst_n``
and the 476 ``pclk`` registers for ``presetn`` (review K1). The two reset
crossings are therefore listed for ``func`` alone, and shift has an entry of
its own for each pin, with the reason that the tester holds the reset pins
still from before each capture edge to after it. In shift the reset pins are
timed as tester inputs within the shift cycle.

The flow times both modes at both corners from the clock tree on, so hold
is repaired in shift as well as in ``func``, and the last repair keeps 10 ps
at FF on the extracted wires in both (review K2). The hold-cell report gives
each cell's cause and the mode of the worst end behind it, and all of them
count against 1,800. The eight chains are stitched again by location and
clock arrival, chain 7 still holds the ``pclk`` flops, and the new chain
list is handed over in ``views/3.0``.

Plan and costs
~~~~~~~~~~~~~~

No RTL change is planned. The netlist is release 2.0's, so the cell count,
the SLVT share and the power should move only with wire length and the new
hold cells. Release 2.0's figures (run 09b) against the goals are logic
power 17.98 mW (at most 20.0), leakage 1.39 mW (at most 2.0), cell area
10,650.7 um2 (at most 11,700), 576 hold cells (at most 1,800), insertion
264.1 ps (at most 350) and 1.8% SLVT (at most 35%). The shift repair adds
hold cells on the ``scan_en`` tree and the reset pins' paths where a leaf's
clock comes later than the mean arrival from which their input delay
counts, about 23 ps at FF, plus the hold time and the 10 ps margin. The
tall outline moves the record FIFO and its ``m_axis_rec_tready`` path to the
east edge's middle and stretches the distance from the pixel pins to the
history macros to about 120 um, so the record ports and the SRAM writes are
the classes to watch.

Two checks concern the hand-off (review K4 and V5). Release 2.0's
integration trial missed on ``pwdata[2]``'s hold, so the AO332 arc on that
path is read by hand from the Liberty table, at the slew and load of
release 2.0's own layout, and set beside both timers' figures. Release
3.0's views then go through ``make integration-trial``, which passes or is
listed with its difference.

Result
~~~~~~

Run 10c, the release 3.0 layout, is the corners arrangement with the record
ports' buffers in the FIFO's region, the shift mode repaired too, and a
buffer at each clock pin. Sign-off meets setup at +20.0 ps at SS and hold at
+8.6 ps at FF in both modes, with shift setup at +1.352 ns, logic power
18.23 mW, leakage 1.45 mW and 10,766.0 um2 of cells. It has 2.2% SLVT cells,
639 hold cells (5 for shift ends), clock insertion of at most 285.8 ps at SS
and a drop of 1.22% (``runs/10_release_3_0_column.rst``). The integration
trial on its views passes.

The 1k-line derivative
----------------------

Release 4.0 takes image lines of up to 1,024 pixels (128 beats) and rows of up
to 384 sites. The line and row buffers become 128-word register files, and
the history becomes 256 x 256 RAMs whose words hold 16 sites of one parity
(Memories). What changes at
the ports and registers is listed in the table of release differences in
Lampasas-VCC interface. Positions grow to 11.6, so a site just past the end of
a 1,024-pixel line is a fill site and never wraps to the start of the line.

Trial synthesis and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the release 4.0 RTL gave 61,514 cells, 16,678
registers and 9,494 um2 of cells besides the 7,271.4 um2 of macros, against
release 3.0's 56,887 cells, 15,335 registers and 8,812 um2. The 1,343 new
registers are the doubled history words, their prefetch and slots, and the
wider indexes, and the area is 1% above the plan's estimate of 9,400 um2
(review L5). Synthesis timed its worst path at -74 ps with ideal clocks and
wires by fanout, against -66 ps for release 3.0, whose layout met 800 ps.

The outline follows from the netlist at the RTL freeze. Its core is the
largest of whole sites across and whole eight-row steps (2.16 um) up, which
keep the macros' M4 pins on tracks, that the netlist fills to 46% or a little
more, with the die's height over width as near 1.50 as the steps allow. The
die adds the 2.16 um margin on every edge. The floorplan check holds the
starting utilization between 46% and 48.5%. The figures at the freeze are in
`RTL freeze`_.

RTL freeze
~~~~~~~~~~

Release 4.0's RTL is frozen at the netlist that the floor plan counts as
9,610.3 um2 of cells and 7,271.4 um2 of macros, 16,881.7 um2 in all, so a
core of at most 36,699 um2 keeps 46%. We use 2,880 sites by 872 rows (109
steps of eight rows), a core of 155.520 x 235.440 um (36,615.6 um2, 46.11%)
and a die of 159.840 x 239.760 um (38,323.2 um2, at most 39,500) with height
over width 1.500. A core of 2,887 sites would come nearest 36,699 um2
(45.99%), but at height over width 1.497 and below the check's 46%. After the freeze, an RTL change needs a reason from a report, a
review finding or a failing test, and is listed in the run record.

The trial placement of that netlist on this outline (corners arrangement,
scan flops, clock gates, the 5% derates and the clock uncertainty, ideal
clocks) met 800 ps at SS with +19.7 ps after the placement's repair, 66,090
cells and 5.7% SLVT, so no path was shortened in the RTL before the freeze.

Floor plan
~~~~~~~~~~

The floor plan is release 3.0's at the new size. The four line buffers stand
in a column against the west edge with their pins facing east, the inner pair
13.92 um from the middle, so that the 69 pixel pins enter between their
keep-outs. The history macros are
now 33.25 x 84 um and the register files 8.36 x 33.6 um. Two arrangements of
the history macros and row buffers are placed and routed globally, and timed
after the tree (see `Arrangement study`_):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Arrangement
     - History macros
     - Row buffers
   * - corners
     - East edge, north and south corners, pins facing west (MX, R0)
     - North and south edges just west of the middle, pins facing east
       (R180, MY)
   * - middle
     - North and south edges in the middle of the width, pins facing west
       (MX, R0). Their pin edges stand at x = 63.3 um instead of 124.4 um,
       nearer the gather and rank units in the centre
     - East edge, north and south corners, pins facing west (MX, R0)

Each history macro now has 523 signal pins on its west edge, twice
release 3.0's, so the mouths of those edges are where the congestion map is
read first, and the study passes only with no global-route overflow. The
record FIFO keeps its exclusive region against the middle of the east edge
with the record ports' buffers. The slot between the history macros' halos
is 63.1 um tall, but the region takes 34.0 x 34.0 um of it, centred on the
record pins, so that the FIFO fills it to about half as in release 3.0 and
the ``m_axis_rec_tready`` fan-out stays short (review N4).

Pins keep release 3.0's groups, order and edges: 170 on the west edge (test,
then the pixel group with ``clk`` on the track nearest the middle, then APB)
and 67 record pins on the east edge, none on the north or south edge. Each
pin is a 0.024 x 0.084 um shape on an M4 track. The taller edges leave room
for one more track between pins, so the west pins stand 0.336 um apart and
the record pins 0.432 um.

The power grid keeps release 3.0's rules. M9 straps of 0.4 um run the die's
full height at a 6.48 um pitch, VSS centred 3.36 um from the west die edge
and VDD 6.60 um, so that abutted instances' straps meet. M8 straps run over
the rails every 11.34 um, and each macro keeps its own M5 and M6 straps. The
static drop assumes 3 mW for each 128 x 64 register file and 8 mW for each
256 x 256 RAM, 34 mW in all, because the kit's views model every macro
alike.

Clock, shift and hold
~~~~~~~~~~~~~~~~~~~~~

The clock enters at the middle of the west edge through a buffer at its pin,
and the SRAM clock pins hang on the register tree with release 3.0's lead.
Release 3.0's insertion of 286 ps, scaled by the longer path from the pin,
becomes about 327 ps against 350 ps, within the 30 ps that placement alone
moved it in release 3.0 (review L5). Insertion is therefore read after the
tree in both study layouts, and not only on the final layout. An arrangement
whose insertion after the tree passes 335 ps is not kept without a change to
the tree's root and clustering first (review N6).

Shift is timed as in release 3.0: ``scan_en`` is free with input delays
against both clocks, the reset crossings are listed by mode, and both modes
are timed at both corners from the tree on. Hold is repaired in both modes on
the global routes and again on the extracted wires, keeping 10 ps at FF. The eight chains are stitched again by location and
clock arrival, with chain 7 holding the ``pclk`` flops.

Plan and costs
~~~~~~~~~~~~~~

The block grows by 1,343 registers and, at the floor plan, by 712 um2 of
cells (9,610.3 against 8,898), so the figures move against the goals as
follows, scaled from release 3.0's run 10c.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 3.0
     - Release 4.0, expected
     - Goal
   * - Cell area after layout
     - 10,766.0 um2
     - about 11,630 um2 (x 1.21 from the floor plan)
     - at most 11,700 um2
   * - Logic power on the workload
     - 18.23 mW
     - 19.7 to 19.8 mW (by cells or by registers)
     - at most 20.0 mW
   * - Leakage at SS
     - 1.45 mW
     - about 1.5 mW
     - at most 2.0 mW
   * - Hold cells, both modes
     - 639
     - about 700
     - at most 1,800
   * - Clock insertion at SS
     - 285.8 ps
     - about 327 ps
     - at most 350 ps
   * - SLVT cells
     - 2.2%
     - a few percent
     - at most 35%
   * - Static drop, worst net
     - 1.22% (1.68% in the study)
     - up to about 2.5%, the register files drawing half again as much
     - at most 3%
   * - Sites a cycle, workload
     - 3.0
     - 3.0 (bench on the RTL, 1,024-pixel lines)
     - at least 3.0
   * - Latency, cycles
     - 21
     - 21 (bench on the RTL)
     - at most 24

Cell area and logic power are the goals with the least room (review N1 and
N2). Release 3.0's layout added 21% to its cell area at the floor plan, in
scan flops, repair and hold cells, clock buffers and spare cells, and the
same share leaves about 70 um2. The spare grid also grows from 40 to about 54
groups over the larger core, some 30 um2. Cell area is therefore read at
each stage of the study layouts, and logic power on both of them. The new registers load only when a history word is read or written,
about once in 11 cycles, and sit behind clock gates, so their clock and
sequential power should stay below their share of the count. The workload
also changes: its 1,024-pixel lines with 384 sites keep the lanes busy for
longer than release 3.0's, which raises the power that it measures. Should
either goal fail, the hold margin, the spare groups and the drive of the
repair are the costs that can be cut without touching the RTL.

The tracker's position add gains a bit, and it is the loop that must close
in a cycle. The trial placement times it with the other path classes
(``make path-classes``) before the RTL freeze.

Arrangement study
~~~~~~~~~~~~~~~~~

Both arrangements were laid out to the final stage from the frozen netlist
with release 3.0's flow, changed in nothing but the outline, pins, macros,
FIFO region and grid, and timed on each stage's own wires (run 11's study,
``runs/11_release_4_0_1k.rst``). Setup is at SS with the 5% derates. Power
and drop are the sign-off command's ``power`` and ``ir`` checks on the
workload with every M9 pin fed, and cell area is its ``placement`` figure.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - corners
     - middle
   * - Setup slack after placement (ideal clocks)
     - +15.7 ps
     - +13.2 ps
   * - ``clk`` insertion at SS after the tree (placement estimates)
     - 198.2 to 343.4 ps
     - 186.4 to 324.9 ps
   * - Global route, first pass: gcell edges over capacity
     - 2,618
     - 3,731
   * - Global route wire, routed wire
     - 782,172 um, 635,236 um
     - 829,142 um, 678,171 um
   * - Setup slack on the final layout
     - +9.7 ps
     - +14.2 ps
   * - ``clk`` insertion at SS on the final layout
     - 184.2 to 318.7 ps
     - 176.2 to 306.2 ps
   * - Rank paths: worst slack, wire delay on the median path
     - +9.7 ps, 77.3 ps
     - +16.4 ps, 71.7 ps
   * - ``m_axis_rec_tready`` class on the final layout
     - +19.0 ps
     - +28.0 ps
   * - Cell area on the final layout
     - 11,682.5 um2
     - 11,751.4 um2
   * - Hold cells
     - 1,051
     - 853
   * - Logic power (clock, sequential, combinational)
     - 19.43 mW (6.04, 10.38, 3.00)
     - 19.67 mW (6.05, 10.52, 3.10)
   * - Leakage at SS
     - 1.44 mW
     - 1.47 mW
   * - Static drop, worst net
     - 1.03%
     - 1.29%

We keep the corners arrangement, because the middle one misses the cell area
goal by 51 um2 and takes 0.24 mW more logic power, 6.8% more wire and 43%
more gcell edges over capacity at the first global route. The middle
arrangement times better, by 4.5 ps of setup and 6.7 ps on the rank paths,
because its history macros stand nearer the rank units, but it splits the
logic into an east and a west half joined by the 63 um neck between the
macros. The extra wire there costs the area and power that decide the
choice. The corners arrangement's insertion after the tree, 343.4 ps, is over
the 335 ps at which the plan asked for a change to the tree's root and
clustering before keeping it (review N6). No such change was made. Its
insertion on the final layout is 318.7 ps, 31 ps inside the limit, and it
is read again on the release layout by ``make clock-insertion``.

Release layout
~~~~~~~~~~~~~~

Run 11c, the release 4.0 layout, is the corners arrangement with the drive
steps after the tree and the ECO round's repair keeping 10% of slew and load
in hand. Sign-off meets setup at +16.9 ps at SS and hold at +8.1 ps at FF in
both modes, with shift setup at +1.266 ns, logic power 19.51 mW, leakage
1.50 mW and 11,655.9 um2 of cells. It has 69,341 cells (816 spare), 2.7% SLVT
cells, 880 hold cells (3 for shift ends), clock insertion of at most
319.0 ps at SS and a drop of 0.86% (``runs/11_release_4_0_1k.rst``). Cell
area and logic power keep 44 um2 and 0.49 mW to their goals.

Bench cases
~~~~~~~~~~~

The reference model follows the Lampasas-VCC interface of release 4.0, and
every case is regenerated from it with the seeds of release 3.0. Each release
3.0 case stays, and its copy differs from release 3.0's only where the
release differs. Every record beat now carries its first column in bits 54:46
and bit 45 is zero, and the testbench counts a beat's sites from its slots
that are not all zero. Apart from that, 23 of the 29 cases are release 3.0's
beat for beat, and so is ``workload_512``, which is release 3.0's
``workload`` renamed. The others differ as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Case
     - Difference from release 3.0
     - Reason
   * - ``apb_errors``
     - ``ID`` reads 0x4C560403. The commits with ``ORIGIN`` = 0x7F40, with
       ``SITES`` = 193, and with ``SITES`` = 192 at ``REPEAT`` = 11 are taken,
       and ``COMMIT`` then reads 0. ``SITES`` reads back 0x1FF after a write
       of all ones.
     - ``ID`` version 4, the ``ORIGIN``, ``SITES`` and ``REPEAT`` limits,
       and the 9-bit ``SITES`` field
   * - ``apb_reset``
     - ``ID`` reads 0x4C560403
     - ``ID`` version 4
   * - ``history_limit``
     - The commit of 192 sites at ``REPEAT`` = 11 is taken, so the frame's
       own settings (``REPEAT`` = 10) wait for its frame start
     - ``REPEAT`` limit on ``ceil(S / 32)``
   * - ``framing``
     - Line 1 of frame 0 has 129 beats in place of 70
     - Lines of up to 128 beats are no framing error
   * - ``long_lines``
     - The long lines have 129 beats in place of 70
     - As for ``framing``
   * - ``workload_512``
     - Release 3.0's ``workload``, renamed
     - The bench run named ``workload`` measures the rate on 1,024-pixel
       lines and gives the power workload

In ``framing`` and ``long_lines`` the beats past the 70th come from a random
generator of their own, so every other pixel stays as in release 3.0. The
expected beats of these two cases differ only in the index of the pixel beat
that completes each record, since more beats come before it.

The new cases run in the existing bench runs, so the runs stay at twelve:

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Case
     - Run (first case)
     - What it covers
   * - ``workload``
     - ``workload``
     - Two frames of 128-beat lines at ``PITCH`` 171/64 with 384 sites, of
       which the last two of each row are fill sites, and opens and shorts
       above column 255. Every beat after the first places three sites, so
       the record beats of a row leave back to back at 3.0 sites a cycle.
   * - ``line_lengths``
     - ``framing``
     - Placement lines of 65, 127, 128 and 129 beats, with a site due on each
       beat. The 129-beat line is one framing error, and its row ends like the
       128-beat one. Then frames of 65-beat lines, and a frame whose every
       line has 129 beats.
   * - ``origin_end``
     - ``commits``
     - ``ORIGIN`` 0xFF3F (just below 1,021.0) at the least pitch, 1016.0 at
       ``PITCH`` 8.0, and 990.0 at 3.0, with the sites past pixel 1020 filled
       at the line end
   * - ``limits_1k``
     - ``apb_errors``
     - ``SITES`` 384 taken and 385 refused (``pslverr``, ``COMMIT`` bit 1),
       ``ORIGIN`` 0xFF3F taken and 0xFF40 refused, ``REPEAT`` 10 and 11 at 384
       sites, 16 at 256 and 257 sites, 11 and 12 at 352 sites, and ``SITES``
       read back in nine bits
   * - ``history_1k``
     - ``short_rows``
     - ``REPEAT`` 11 at 384 sites refused, then frames of 2R + 3 rows at
       ``REPEAT`` 10 with 384 sites and at 16 with 256 sites, so that the last
       rows take sisters from R and 2R rows above, with opens and shorts above
       column 255
   * - ``stream_bound``
     - ``apb_reset``
     - 384 sites at ``ROW_PITCH`` 3 and ``ROW_FIRST`` 2 on 66-beat lines, with
       lines 0 to 3 of each frame 68 beats, the least lengths that meet the
       stream rule. The case builder fails if the stream had to wait.
   * - ``overlong_lines``
     - ``framing``
     - Placement lines of 130, 200, 257 and 300 beats, whose sites due on
       the 129th and 130th beats are fill sites. Each long line is one
       framing error, and its row ends like a 128-beat one. Then a frame
       whose every line has 200 beats, and one of 128-beat lines.
   * - ``mask_at_frame_end``
     - ``history_limit``
     - Six frames whose commits swap ``MASK`` between the centre 3 x 3 and
       the centre tap. Each new frame's ``tuser`` follows the old frame's
       last placement line at once, and its line 4 comes at the frame gap,
       with a cycle to spare at most. The rows have six or three sites,
       due on the line's last beats, so the old frame's last row is still
       in the pipeline on every lane and must keep the old ``MASK``.

The ``workload`` run prints ``FIGURE sites_per_cycle`` from its longest run
of back-to-back record beats, and every run without backpressure prints
``FIGURE latency_cycles``, the longest latency over its cases. The goals are
at least 3.0 sites a cycle and at most 24 cycles. The model's tests check
each new limit at its bound and one past it, and each of them fails with the
release 3.0 rule put back in the model.

Release 3.0's RTL cannot run these cases. Its memory wrappers name the
64-word register file and the 128-bit RAM, which the sign-off configuration
of release 4.0 no longer models, so the bench does not elaborate. With those
models and a testbench copy that turns release 3.0's record beats and ``ID``
into release 4.0's, the copies of release 3.0's cases pass on release 3.0's
RTL except ``apb_errors`` (``SITES`` reads 0xFF) and ``history_limit``
(``REPEAT`` 11 refused), and every new case fails, as it should. The rate on
1,024-pixel lines was first worked out from the expected beats only. On
release 4.0's RTL every case of the twelve runs passes (``make bench``, the
sign-off command's lock, design and bench checks), with 3.0 sites a cycle on
the workload and a latency of 19 to 21 cycles.

These are not covered yet: cases at one or two lanes, a ``tuser`` in mid-line
or a core reset on a line of more than 64 beats, backpressure and drops on
1,024-pixel lines, and rows of more than 192 sites whose steps are limited at
the least pitch (the model's test covers these). Mutants and coverage have
not been run on the new cases.

Power recovery of the 1k-line derivative
----------------------------------------

Release 4.1 is release 4.0's function, ports, register map (``ID``
0x4C560403), record format, latency, outline, pin positions, strap offsets,
macros and their arrangement, laid out again with its power recovered. It
replaces release 4.0 in the column slot. Its goals are logic power at most
18.0 mW, cell area at most 11,650 um2 and leakage at most 1.60 mW, with
insertion at most 335 ps after the tree on placement estimates and 350 ps on
the final layout, and at most 700 hold cells.

Where the power went
~~~~~~~~~~~~~~~~~~~~

Run 11c's power, summed by unit and kind from the sign-off's instance
powers (``make power-table``), put 8.14 mW of its 19.51 mW of logic power in
the flops' clock pins and 5.95 mW in the clock buffers. A flop clocked every
cycle costs about 1.1 uW even with still data, and 5,639 of the 16,678 flops
were clocked every cycle. A lane holds a site in 18% of cycles on the
workload, and the correlators' and extractors' stages already load only with
a site, but the stages after them did not. We gate those stages as the early
ones are gated:

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Registers (three lanes where a lane's)
     - Flops
     - Run 11c
     - Loaded
   * - Peak select, window to the integrator
     - 840
     - 1.04 mW
     - with a site (``valid`` and not ``fill``), as the correlator's stages
   * - Rank units, order, references and values of each stage, and the
       three selected values
     - 1,473
     - 1.81 mW
     - with a site in the slot entering the stage (``valid``)
   * - Classifiers, both sides of the test and the value
     - 255
     - 0.31 mW
     - with a site in the slot entering the stage
   * - Gather, the rank units' operands
     - 528
     - 0.68 mW
     - with a site in the slot it forms
   * - History RAMs' read registers
     - 512
     - 0.60 mW
     - in the cycle after a read, the only cycle in which the macro's read
       data is the word read

That is 23 new clock gates on 3,608 flops. Every value that a gated register
holds between sites is one that no later stage reads, so the ports see the
same cycles as in release 4.0. The line buffers' read registers (0.44 mW)
stay ungated because the line buffers are read in 90% of cycles, and the
slot registers (1,000 flops, 1.29 mW) stay ungated because a gate on each
of their 13 groups needs an enable over all 25 bits of the slot in and the
slot held, which we estimate at about 50 um2 that the area goal does not have.

Each new gate follows the design rule of section Test: its test enable is
``scan_en``, and a group with a reset has the reset term in its enable. None
of the new groups has a reset. ``make clock-gates`` proves both for every
gate of the RTL.

Clock gates and the tree
~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances every branch against the branches behind gates.
With release 4.0's ICGx1 gates, whose output reaches its subtree's root in
26 to 45 ps with a slew of 30 to 50 ps, the 23 new gates made the builder
pad the ungated leaves with chains of single-load buffers, and the tree came
out at 382.0 ps after the tree on placement estimates (run 12a), over the
350 ps limit. The layout flow now takes every gate to ICGx3 ahead of the
tree (0.029 um2 more a gate). On the same placement the tree then reached
315.6 ps with 279 fewer cells, and the final layout 302.2 ps.

Hold cells on the final wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired on the global routes, where some cells pad paths that meet
hold on the final wires. The ECO round now takes out, on the extracted
wires, every hold cell whose worst path in either mode at either corner
keeps 10 ps with the hold cells of that path taken out, and its repair then
mends any path that shared them and falls short. On run 11c's routed
database that took out 240 of 867 cells with hold kept at +10.3 ps. Most of
release 4.0's skew cells stood between the correlator's gated stages and the
peak select's ungated window. With that window gated too, run 12b's final
layout has 357 hold cells, against 880.

Function held to release 4.0's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist is compared with the new RTL, so its equivalence does not show
that the function is release 4.0's. The locked bench passes on the new RTL,
and ``make cosim`` runs release 4.0's RTL (a renamed copy generated from
commit 1eabd51, with release 4.2's fixes to the tracker and the commit
handshake applied, so that both sides share them) beside it on three seeds of six frames each, with 1,024-pixel
lines at the least pitch and 384 sites, backpressure that drops records and
frames, a core reset in mid-line of a 128-beat line, a ``tuser`` in
mid-line, and APB writes, commits and an APB reset during traffic. Every
output port is compared on every cycle of both clocks, valid or not, and
they are equal. ``make cosim-fault-test`` shows that 13 faults in gated
registers are caught, among them a narrowed enable on each new kind of gate.
Dropping the reset term of the template, mask and frame-report gates shows at
no port, because each of those registers is loaded again before anything
reads it, so ``make clock-gates`` is what holds those terms.
