Integration notes
=================

Lampasas-VCC is delivered as a flat ASAP7 hard macro, ``lampasas_vcc``.
Release 4.0 stands in the column slot of the wide-field inspector's ASIC,
which stacks four instances between the digitizer interface and the
aggregator, as release 3.0 does in the next inspector's. Releases 1.0 to 2.0
stand side by side in the first ASIC's 3:2 slot. This page gives chip
integration what it needs beyond the port and register description in the
interface. Figures in the Release 4.0 section come from run 11c, those in
the Release 3.0 section from run 10, and those in the sections after it from
run 09b, the release 2.0 layout, unless another run is named.

Release 4.0
-----------

Release 4.0 takes image lines of up to 1,024 pixels and rows of up to 384
sites. Its ports, pin groups, clocks and modes are release 3.0's, and its
die is 159.840 x 239.760 um (height over width 1.500), so the column's slot
grows from 137.7 to 159.8 um across and each instance from 207.4 to
239.8 um in height.

Pins. Every pin is a 0.024 x 0.084 um shape on M4, on an M4 track, in bus
order from south to north, as in release 3.0. The pitches grow by one track
for the taller edges.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 30

   * - Edge
     - Pins, south to north
     - Pitch
     - Pin centres
   * - West
     - ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_en``, ``test_mode``
     - 0.336 um
     - 14.364 to 20.076 um
   * - West
     - ``rst_n``, ``s_axis_pix_tdata[0:31]``, ``clk``,
       ``s_axis_pix_tdata[32:63]``, ``s_axis_pix_tvalid``, ``tuser``,
       ``tlast``
     - 0.336 um
     - 108.780 to 131.628 um
   * - West
     - ``pclk``, ``presetn``, ``paddr[0:11]``, ``psel``, ``penable``,
       ``pwrite``, ``pwdata[0:31]``, ``prdata[0:31]``, ``pready``,
       ``pslverr``
     - 0.336 um
     - 208.764 to 236.316 um
   * - East
     - ``m_axis_rec_tdata[0:63]``, ``m_axis_rec_tvalid``, ``tlast``,
       ``tready``
     - 0.432 um
     - 105.612 to 134.124 um
   * - North, south
     - none
     -
     -

Abutment and supply. The core sits 2.16 um inside every die edge. The supply
pins are the M9 straps, 0.4 um wide at a 6.48 um pitch over the die's full
height, VSS centred 3.36 um from the west edge and VDD 6.60 um, then every
6.48 um (24 of each). The offsets from the west edge are release 3.0's, so
in a column of release 4.0 instances the straps meet at each abutted edge.
The block's drop, 0.86% on run 11c's layout, was judged with every
strap fed and with 3 mW for each 128 x 64 register file and 8 mW for each
256 x 256 RAM, 34 mW of macros, because the kit's views model every macro
alike. The chip's bump pitch adds its own share.

Clock. ``clk`` enters at (0.042, 119.868) um, the M4 track nearest the
middle of the west edge, through a buffer at its pin, and ``pclk`` at
(0.042, 208.764) um. ``clk`` reaches its flops and SRAMs in 183.9 to
319.0 ps at SS and 109.9 to 202.5 ps at FF, and ``pclk`` in 141.5 to
203.6 ps and 88.8 to 123.2 ps. Port budgets count from the mean arrival, as
before.

Scan. The chains are stitched again by location and clock arrival, so their
order is new (``views/4.0/lampasas_vcc.scan_chains``), and chains 0 to 6
hold 2,314 or 2,315 ``clk`` flops each. Chain 7 holds the 478 ``pclk``
flops, two more than release 3.0's for the ninth bit of ``SITES``. Shift is
timed and held as in release 3.0.

Records. The record beat carries the first column in bits 54:46 and has no
count of sites, and bit 45 is zero (Lampasas-VCC interface, Record beats). An
absent slot reads class 0 with value 0, which no present site carries. The
aggregator tells the two formats apart by ``ID``: version 4 (0x4C560403)
has this beat, version 3 release 3.0's.

Timing models (``views/4.0/``). ``make compare-views`` against release
3.0's, at the tables' first point, gives ``clk``'s tree delay in the model
29 to 31 ps longer at SS and 22 to 26 ps at FF, the record outputs' median
9.7 ps earlier at SS (56 ps earlier to 45 ps later), and
``m_axis_rec_tready`` within 17 ps.

``make integration-trial`` fails on release 4.0's views. Nine port slacks
differ from the block's own timing by more than 15 ps, all with the model on
the pessimistic side: ``paddr`` and ``prdata`` setup at SS by up to 20.5 ps
(1.23 ns of slack left), ``prdata`` hold at SS by 15.3 ps, and
``m_axis_rec_tready`` hold at SS by 15.1 ps (32.2 ps left through the
model). Every other port agrees within 12.2 ps at both corners. The ``clk``
ports read as if the model's clock latency were about 10 ps longer than the
block's. The cause was not traced, so a top should keep the model's figures,
which are the safe side.


Release 3.0
-----------

Release 3.0 is release 2.0's function, registers, ports, clocks and modes
(``ID`` reads 0x4C560303) in a die of 137.700 x 207.360 um, taller than
wide, laid out again in every layer. Its pins are on the west and east
edges, and the north and south edges abut the neighbors in the column.

Pins. Every pin is a 0.024 x 0.084 um shape on M4, on an M4 track, and each
group runs from south to north in bus order, so each bus can be taken
straight across on M4.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 30

   * - Edge
     - Pins, south to north
     - Pitch
     - Pin centres
   * - West
     - ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_en``, ``test_mode``
     - 0.288 um
     - 13.212 to 18.108 um
   * - West
     - ``rst_n``, ``s_axis_pix_tdata[0:31]``, ``clk``,
       ``s_axis_pix_tdata[32:63]``, ``s_axis_pix_tvalid``, ``tuser``,
       ``tlast``
     - 0.288 um
     - 94.188 to 113.772 um
   * - West
     - ``pclk``, ``presetn``, ``paddr[0:11]``, ``psel``, ``penable``,
       ``pwrite``, ``pwdata[0:31]``, ``prdata[0:31]``, ``pready``,
       ``pslverr``
     - 0.288 um
     - 179.868 to 203.484 um
   * - East
     - ``m_axis_rec_tdata[0:63]``, ``m_axis_rec_tvalid``, ``tlast``,
       ``tready``
     - 0.384 um
     - 91.020 to 116.364 um
   * - North, south
     - none
     -
     -

Abutment. The core sits 2.16 um inside every die edge, as in release 2.0,
so two abutted instances keep 4.32 um between their cores with nothing but
the supply straps in it. The supply pins are the M9 straps, 0.4 um wide at a
6.48 um pitch over the die's full height: VSS centred 3.36 um from the west
edge and VDD 6.60 um, then every 6.48 um (21 VSS and 20 VDD). Instances of
the column stand at the same x, so their straps meet at each abutted edge
and form one strap per position through the column. The LEF blocks the rest
of M9, so the chip feeds the straps from the bump layer above them. The
block's drop (see the table below) was judged with every strap fed, so the
chip's bump pitch adds its own share.

Clock. ``clk`` enters at (0.042, 103.692) um, the M4 track nearest the
middle of the west edge, and ``pclk`` at (0.042, 179.868) um. In run 10
``clk`` reaches its flops and SRAMs in 185.7 to 304.8 ps at SS and 111.2 to
187.6 ps at FF, and ``pclk`` in 146.7 to 195.9 ps and 87.1 to 113.8 ps.
Port budgets count from the mean arrival, as before.

Scan. The chains are stitched again by location and clock arrival, so their
order is new (``views/3.0/lampasas_vcc.scan_chains``) and tester patterns
must be generated again. Chain 7 still holds the 476 ``pclk`` flops, chains
0 to 6 the ``clk`` flops. In shift ``scan_en`` is a signal, timed from its pin
against both clocks with 0 to 4 ns of input delay, and ``test_mode`` is held
at 1. The timing models are written from the functional constraints, so a top
times shift flat, from the netlist, the SPEF and
``build/views/lampasas_vcc_shift.sdc`` that ``make views`` writes. The tester
must capture ``clk`` and ``pclk`` in cycles of their own and hold the reset
pins still over each capture.

Timing models (``views/3.0/``). ``make compare-views`` against release 2.0's,
at the tables' first point:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arc (release 3.0 less release 2.0)
     - SS
     - FF
   * - ``clk`` tree delay in the model, latest; earliest
     - +14.6 to +18.8 ps; +33.2 to +34.3 ps
     - +9.8 to +12.4 ps; +16.0 to +17.4 ps
   * - ``clk`` to ``m_axis_rec_tdata``, median (least to most)
     - +82 ps (+38 to +110)
     - +41 ps (+20 to +56)
   * - ``m_axis_rec_tready`` setup, hold
     - -43.5 ps, +25.4 ps
     - not listed, +13.5 ps
   * - ``s_axis_pix_tdata`` setup, median (least to most)
     - -19.0 ps (-44.0 to -6.3)
     -
   * - ``pclk`` tree delay in the model, latest
     - +36.3 to +38.0 ps
     -

The record outputs come up to 110 ps later at SS than release 2.0's, because
the FIFO's output registers and port buffers now sit in the FIFO's region,
about 21 um from their pins, and the clock reaches the east edge later. The
outputs still meet the aggregator's 445 ps with 126 ps to spare in the
trial.

``make integration-trial`` on release 3.0's views passes. Every compared
port agrees with the block's own timing within 15 ps at both corners. The
largest difference is 13.6 ps, on one ``prdata`` bit's hold at SS, where
the worst bit reads 150.1 ps in the block and 149.8 ps through the model.
The stream ports differ by 6.6 to 8.3 ps, the model's side pessimistic for
output setup and input hold. Before the clock pins had their own buffers,
``clk``'s port net ran 115 um to the tree's root, and the same comparison
differed by up to 15.3 ps on the stream ports and 29.1 ps on ``pwdata``'s
hold (run 10a's views), so the trial failed.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz grade of release 1.3: the same function,
registers and ports, with ``clk`` at 800 ps, laid out again in every layer
(run 09b). It takes the same slot as release 1.3. Its outline, pins (names,
layers, shapes, positions and order) and supply straps are release 1.3's,
and ``make lef-pins`` at its commit found the LEF equal to
``views/1.3/lampasas_vcc.lef`` in outline and pins. What changes for the chip:

* The period of ``clk`` is 800 ps. The port delays stay in ns, so the chip
  keeps 355 ps for the pixel inputs and 445 ps for the record ports, counted
  from the block's mean clock arrival, as before. The aggregator and the
  digitizer interface need no change.
* The timing models (``views/2.0/``). ``make compare-views`` against
  release 1.3's, at the tables' first point:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Arc (release 2.0 less release 1.3)
       - SS
       - FF
     * - ``clk`` tree delay in the model, latest; earliest
       - +5.1 ps; -11.9 ps
       - +5.4 ps; -2.3 ps
     * - ``clk`` to ``m_axis_rec_tdata``, median (least to most)
       - +4.7 ps (-40.6 to +40.1)
       - +2.5 ps (-18.6 to +18.6)
     * - ``clk`` to ``m_axis_rec_tvalid``, ``m_axis_rec_tlast``
       - -18.4 ps, +20.0 ps
       - -6.4 ps, +11.0 ps
     * - ``m_axis_rec_tready`` setup, hold
       - -74.9 ps, -9.5 ps
       - -44.3 ps, -1.6 ps
     * - ``s_axis_pix_tdata`` setup, median
       - +18.8 ps
       - +7.4 ps
     * - ``s_axis_pix_tdata`` hold, median (least to most)
       - -12.4 ps (-42.4 to +7.1)
       - -1.8 ps (-13.9 to +9.1)
     * - ``pclk`` to ``prdata``, median
       - -2.5 ps
       - -3.3 ps

  ``m_axis_rec_tready`` needs 75 ps less setup at SS, because the cells
  behind it are SLVT now. Release 2.0's model has 64 fewer tables on
  ``prdata``'s combinational arcs from ``paddr``, where the new logic splits
  them differently; those are left out of the comparison.
* The scan chains are in a new order, each with the same length, ends and
  ports (``views/2.0/lampasas_vcc.scan_chains``). Release 1.3's tester
  patterns do not apply, and must be generated again.
* ``ID`` reads ``0x4C560303`` in both grades, so software cannot tell them
  apart. The chip must know which grade it carries.
* Power on the workload rises with the clock, from 79.7 to 86.2 mW at SS.

The 1.125 GHz grade stays release 1.3, rebuilt from its own commit.

Release 1.3
-----------

Release 1.3 is a metal-only ECO on the routed release 1.2 block (run 08). Its
cells, places, fill, outline, pins and supply straps are release 1.2's, and
its LEF equals ``views/1.2/lampasas_vcc.lef`` below the line that names the
layout, so a floorplan built on release 1.2 takes it unchanged, and a chip
whose base layers carry release 1.2 needs new masks for the metal and via
layers only. What changes for the chip:

* A site whose footprint value is zero, as every site read while the beam is
  blanked, is unclassified (class 3), writes no record beat of its own unless
  ``REPORT_ALL`` is set, and counts neither as an open nor as a short. Its
  record value is 0, where an invalid site's is ``0x1FFF``. A zero site stays
  a reference of its neighbors, which can move their flags either way, and a
  live site whose selected pixels all read 0 is treated as blanked
  (Lampasas-VCC interface, Zero sites).
* ``ID`` reads ``0x4C560303`` (version 3).
* The timing models (``views/1.3/``). ``make v1_3-compare-views`` (at f09ba22) finds every
  arc equal to release 1.2's at the tables' first point but ``prdata``'s.
  Bit 8 now passes one more gate, and the ID address select that it takes
  feeds other bits too. Of the bus's 906 arcs from ``paddr`` the median is
  unchanged and the extremes move by -86.8 and +67.6 ps at SS, and its arcs
  from ``pclk`` by -0.3 to +67.2 ps. Which bits the extremes belong to was
  not broken down. ``pclk`` runs at 10 ns, and sign-off meets the block's
  port budgets as before.

The scan chains, their order and the tester patterns are release 1.2's.

Release 1.2
-----------

Release 1.2 has release 1.1's function, registers and ``ID`` (0x4C560203),
laid out again. Its outline, pins (names, layers, shapes, positions and
order) and supply straps are release 1.1's, and ``make lef-pins`` at its commit found the
LEF equal to ``views/1.1/lampasas_vcc.lef`` in outline and pins. A floorplan
built on release 1.1 takes it unchanged. What changes for the chip:

* The timing models (``views/1.2/``). Most cells are RVT now, and the cells
  between the core clock's data ports and their registers were set back to
  LVT to keep the port timing near release 1.1's. ``make compare-views``
  compares each arc with release 1.1's model, at the tables' first point:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Arc (release 1.2 less release 1.1)
       - SS
       - FF
     * - ``clk`` tree delay in the model, latest
       - -6.6 ps
       - -11.2 ps
     * - ``clk`` to ``m_axis_rec_tdata``, median (least to most)
       - -12.2 ps (-29.1 to +35.6)
       - -6.8 ps (-15.8 to +15.3)
     * - ``clk`` to ``m_axis_rec_tvalid``, ``m_axis_rec_tlast``
       - -1.4 ps, -11.3 ps
       - -2.3 ps, -7.2 ps
     * - ``m_axis_rec_tready`` setup, hold
       - +29.4 ps, -0.4 ps
       - +17.1 ps, -2.6 ps
     * - ``s_axis_pix_tdata`` setup, median
       - -41.4 ps
       - -19.5 ps
     * - ``s_axis_pix_tdata`` hold, median (least to most)
       - +35.6 ps (+4.6 to +56.1)
       - +15.4 ps (-4.9 to +24.6)
     * - ``psel``, ``penable``, ``pwrite`` setup
       - +241 to +242 ps
       - +101 ps
     * - ``pclk`` to ``prdata``, median
       - +73.1 ps
       - +21.0 ps

  The pixel inputs need more hold and less setup at the pins, because release
  1.1 padded their paths with 254 hold cells and release 1.2 with 133. Both
  releases meet the same port budgets inside the block.
* The clock arrivals at the flops: 217.0 to 259.9 ps at SS (median 232.3) and
  126.4 to 159.3 ps at FF (median 139.0), against release 1.1's 223.7 to
  271.2 ps and 130.8 to 172.1 ps.
* The scan chains are in a new order, each with the same length, ends and
  ports (``views/1.2/lampasas_vcc.scan_chains``). Release 1.1's tester
  patterns do not apply, and must be generated again.
* 80 spare flops hang on the ``clk`` tree, and the block leaks 1.35 mW at SS
  in place of 1.97 mW.

The block's last hold repair keeps 10 ps on its own extracted wires, and
sign-off reads +8.8 ps at FF (run 06, repaired to 5 ps, read +3.8 ps). The
margin is for the chip's flat timing, where the top's clock driver and wires
cost a block some hold; no such top was timed here. The block keeps no margin
for crosstalk as such, which sign-off does not time.

Release 1.1
-----------

Release 1.1 is an ECO of 57 cells on the routed release 1.0 block (run 05).
For the chip it changes what software and the record aggregator see:

* Bits 63:56 of each frame-end beat carry the number of record beats of that
  frame that the FIFO dropped, saturating at 255. They are zero wherever no
  record of the frame was dropped, as in release 1.0.
* ``ID`` reads ``0x4C560203`` (version 2).

Its pins, outline and LEF are release 1.0's, and its timing models are in
``views/1.1/``.

Outline and pins
----------------

The die is 206.658 x 138.240 um (28,568 um2), with the core 2.16 um inside it
on every side. The outline was fixed at RTL freeze. All 237 signal pins are on
M5, on the south and north edges. The east and west edges face the
neighboring instances and carry no pins, so four copies can abut there. Pin
positions along the edge, from the die's lower left corner:

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 20 25

   * - Pins
     - Count
     - Edge
     - x (um)
     - Direction
   * - APB (``paddr``, ``pwdata``, ``prdata``, ``psel``, ``penable``,
       ``pwrite``, ``pready``, ``pslverr``), ``presetn``, ``pclk``
     - 83
     - south
     - 2.2 to 52.4
     - in, and out for ``prdata``, ``pready``, ``pslverr``
   * - ``rst_n``
     - 1
     - south
     - 95.8
     - in
   * - ``clk``
     - 1
     - south
     - 103.4
     - in
   * - ``s_axis_pix_*``
     - 67
     - south
     - 101.6 to 114.4
     - in
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - south
     - 154.3 to 204.2
     - in, out for ``scan_out``
   * - ``m_axis_rec_*``
     - 67
     - north
     - 83.7 to 119.4
     - out, in for ``tready``

The exact positions are in the LEF. There are 170 pins on the south edge (128
inputs, 42 outputs) and 67 on the north (66 outputs, ``m_axis_rec_tready`` in).

Supply and routing over the block
---------------------------------

VDD and VSS are the block's M9 straps, 0.4 um wide, 31 of VDD and 32 of VSS,
alternating every 3.24 um across the width. They run the full height, so the
chip's M9 straps or bumps connect anywhere along them. Beneath them the block
has 0.08 um M8 straps along its rails every 5.67 um, alternating nets. Signals
use M1 to M7, so the chip can route over the block on M8 between the block's
straps (5.59 um gaps) and on M9 between its straps (2.84 um gaps), keeping the
kit's spacing to them. The block needs no halo beyond its own 2.16 um die
margin, which keeps its cells and pins clear of the abutting copy.

Clocks and timing
-----------------

``clk`` runs at 1.25 GHz in release 2.0 (1.125 GHz in release 1.3) and
``pclk`` at 100 MHz, asynchronous to each other.
The project's insertion check gives the clock arrival from the ``clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Sinks
     - Corner
     - Least
     - Median
     - Mean
     - Most
   * - 14,939 ``clk`` flops, 80 of them spare
     - SS
     - 212.5 ps
     - 232.9 ps
     - 234.7 ps
     - 264.1 ps
   * - 14,939 ``clk`` flops, 80 of them spare
     - FF
     - 125.1 ps
     - 140.2 ps
     - 141.9 ps
     - 164.7 ps
   * - 476 ``pclk`` flops
     - SS
     - 158.7 ps
     - 164.9 ps
     - 164.6 ps
     - 170.6 ps
   * - 476 ``pclk`` flops
     - FF
     - 89.8 ps
     - 95.3 ps
     - 95.5 ps
     - 101.8 ps

The fourteen SRAM clock pins arrive 20 to 77 ps ahead of the flops' median at
SS and 4 to 43 ps at FF, on purpose, because the lead gives the SRAM inputs
their hold time. The top should balance the block on the registers' mean
arrival, and the early end of the models' ``clk`` tree delay is the SRAM pins,
not the registers.

Port timing counts from the mean clock arrival at the block's registers:
pixel inputs may arrive up to 355 ps after the clock edge, records leave with
445 ps left for the trip to the aggregator, and APB has 4 ns each way. At
800 ps that leaves the block 418 ps for a pixel input and 328 ps for a record
port, less derates. The record registers sit near the record pins (10.9 um at
the median in run 09b). Worst port slacks in the block's own timing against
a top that instantiates the Liberty model with the same constraints (``make
integration-trial`` on release 2.0's views):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``m_axis_rec_tdata``
     - 188.2 / 184.9 ps
     - 71.3 / 73.8 ps
     - 260.2 / 257.2 ps
     - 31.7 / 34.0 ps
   * - ``m_axis_rec_tready``
     - 25.5 / 28.1 ps
     - 37.9 / 35.4 ps
     - 159.7 / 162.3 ps
     - 14.2 / 11.8 ps
   * - ``s_axis_pix_tdata``
     - 183.3 / 186.0 ps
     - 56.1 / 53.6 ps
     - 305.4 / 308.1 ps
     - 15.8 / 13.3 ps
   * - ``pwdata``
     - 1700.6 / 1700.2 ps
     - 23.9 / 18.4 ps
     - 1835.0 / 1834.8 ps
     - 10.5 / 5.0 ps

Each cell gives the block's own slack, then the model's. Every compared port
agrees within 15 ps at both corners but ``pwdata[2]``'s hold, which reads
25.1 ps lower through the model at SS (53.5 against 28.4 ps) and 16.1 ps
lower at FF (25.4 against 9.3 ps), so the trial fails on release 2.0 by its
own tolerance. The model is the pessimistic side, and the cause was not
traced. In the timer that writes the views, the two shortest paths from
``pwdata[2]`` end through an AO332x1 input each (``u_apb.repeat_rows[2]``
and ``u_apb.k[2]``), the cell type on which the two timers differed in run
08's probe; that they differ here too was not measured. The two ``prdata`` hold slacks that failed the trial on releases 1.2
and 1.3 now agree within 5.3 ps. ``make prdata-probe`` refuted, on both
earlier releases' views, the explanation that the model pairs the earliest
register clock with the shortest data path; the trial's timer read one AO332
arc about 25 ps slower than the timer that writes the views (run 08's
record). The models carry no on-chip-variation derate, so the top must apply
the block's 5% derates itself, as the trial does. ``rst_n`` and ``presetn``
are bounded in the block by a maximum delay that ignores clock latency,
which a model cannot reproduce, so they are not compared.

Scan and test
-------------

In shift mode every clock runs at 100 MHz. Eight scan chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``: chains 0 to 6 hold 2,122 or 2,123
``clk`` flops each and chain 7 the 476 ``pclk`` flops. The chains invert at
every stage, since the kit's scan flop has only an inverted output. The
spare flops are on no chain. ``test_mode`` makes each reset pin reset its
domain directly, and holds every clock gate open while ``scan_en`` is high.

Power
-----

The workload run draws 86.2 mW at SS at 800 ps: 18.0 mW of logic (clock 5.42,
sequential 9.77, combinational 2.79 mW) and 68.2 mW for the SRAMs, which is the
kit models' own power plus the 2 mW (64x64) and 4 mW (256x128) that the limits
add. Leakage is 1.39 mW, 1.03 mW of it in the SRAM models. The static drop
inside the block is 1.31% on VDD and 1.33% on VSS, against 3% at SS, with
ideal supplies on the M9 straps. The chip's own grid adds its drop on top, so
its share and the block's together must stay within the limit.

Reset and start-up
------------------

Both reset pins may be driven asynchronously, and each is synchronized inside
the block. At power-up, hold ``rst_n`` low until ``presetn`` has been low for
four ``pclk`` cycles (Lampasas-VCC interface, Resets): the core must not leave
reset while the APB side still holds its power-up state. After ``rst_n`` the
core is disabled until it takes a commit, so software configures the block over
APB and commits before the first frame. The aggregator sees nothing on
``m_axis_rec`` until the first frame ends or a site is reported.

Views and what was checked
--------------------------

``make views`` builds the hand-off set from the final layout into
``build/views``. The LEF and the two Liberty models are also committed in
``views/2.0/`` with the scan chain list, and the sign-off command holds them
equal to the build. Release 1.0's stay in ``views/`` and those of releases
1.1 to 1.3 in ``views/1.1/`` to ``views/1.3/``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Contents
     - Checked
   * - ``lampasas_vcc.gds``
     - Layout, with the SRAM macros as their abstracts (the kit's memories
       have no layout)
     - Sign-off DRC on the windows it draws, and its wires, vias, pins and
       cells against the database
   * - ``lampasas_vcc.lef``
     - Abstract: outline, pins, obstructions, supply pins on M9
     - Read back against the DEF: outline, 237 pins by name, edge, layer and
       position, and every supply shape; outline and pins against release
       1.3's LEF (``make lef-pins``)
   * - ``lampasas_vcc_SS.lib``, ``lampasas_vcc_FF.lib``
     - Timing models, each written with only its corner loaded and without
       port drivers
     - Port slacks through the model against the block's own, within 15 ps
       but for ``pwdata[2]``'s hold (25.1 ps at SS, 16.1 ps at FF), and each
       arc against release 1.3's model (``make compare-views``)
   * - ``lampasas_vcc.scan_chains``
     - Scan chain order, flop by flop
     - Shifted through every chain of the final netlist (``make scan-shift``)
   * - ``lampasas_vcc.v``
     - Final netlist, with scan
     - Proved equal to the RTL in functional mode; scan shift simulated
       through every chain
   * - ``lampasas_vcc_SS.spef``, ``lampasas_vcc_FF.spef``
     - Extracted parasitics, from the kit's one set of extraction rules
     - Not compared on their own
   * - ``lampasas_vcc_func.sdc``, ``lampasas_vcc_shift.sdc``
     - Constraints of each mode as signed off
     - Read by the trial's top (``func``)

The SRAMs have typical-only timing views and no layout, so every path, port
slack and power figure that touches them is an estimate.

Release 4.1
-----------

Release 4.1 drops into release 4.0's column slot unchanged at the top: the
same outline, pins, M9 straps, clocks, ports, register map (``ID``
0x4C560403) and record format, and the LEF in ``views/4.1`` equals release
4.0's but for the line that names the layout. The scan chains are stitched
again, so tester patterns come from ``views/4.1/lampasas_vcc.scan_chains``.
On the workload the block takes 14.50 mW of logic power (release 4.0: 19.51
mW), 1.43 mW of leakage and 98.0 mW in all with the macros' assumed power,
with the bench's macro models giving unknown read data on idle edges (run
13); with read data held through idle edges the figures are 13.96 mW and
96.3 mW.

There is now a Liberty model for each mode at each corner:
``lampasas_vcc_func_SS.lib`` and ``_func_FF.lib`` hold ``scan_en`` and
``test_mode`` at 0 as release 4.0's models did, and ``lampasas_vcc_shift_SS.lib``
and ``_shift_FF.lib`` time the block as its shift constraints give it, with
both clocks at 100 MHz and ``scan_en`` and ``test_mode`` free, so that they
carry setup and hold arcs against ``clk`` and ``pclk``. A top loads one
mode's pair per analysis. Each library is named after its mode and corner,
and every one holds the cell ``lampasas_vcc``, so the top's netlist is the
same in both analyses.

Each model is written in a session of its own with only its corner's
libraries and parasitics, without port drivers. The router now times the
inputs of a gate that share one net one by one, as the Liberty tables and
sign-off do. Release 4.0's models were written with them timed as switching
together, which made an OA332x1 arc on the ``paddr`` to ``prdata`` path
19.3 ps slower than the table at SS and moved other ``prdata`` arcs by -19 to
+27 ps. The integration trial had a fault of its own: it took the block's
clock latency from the clock port's first load, while OpenROAD counts the
long ``clk`` port net into the port driver (30.4 ps at SS in the block
against 23.2 ps into the model's pin), so every ``clk`` budget in the trial's
top stood 6 to 7 ps early and the model looked about 10 ps late. The trial
now sets the top's budgets at the same times after the clock edge as the
block's. On release 4.0's layout, with both fixes, ``make integration-trial``
passed in both modes at both corners with every port within 4.5 ps, the
model's side the more pessimistic. ``rst_n`` and ``presetn`` are compared in
shift only, since ``func`` bounds them with ``-ignore_clock_latency``, which
a model cannot hold.

On release 4.1's own views and layout (run 12b) the trial passes in both
modes at both corners, with every compared port within 5.4 ps
(``scan_out`` setup in ``func`` at SS) and the ``clk`` ports' differences
between 3.6 and 5.4 ps, the model's side the more pessimistic.

Read ports of the history macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 4.0 need history macros that hold their read data through
writes and idle cycles. The kit's behavioural model of those macros does not
do this: on a write its read port returns the addressed word as it was before
the write, and with ``ce_in`` low it returns unknown data. In each of those
releases the history wrapper loads its read register on every cycle (read at
each release's commit), and the gather keeps the word of row r-2R at the
macro's read port until its word begins, across that word's writes and idle
edges. A chip that uses one of them must
take a macro whose read port holds, or the block's classes and record beats
change on every frame with rows past 2R.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Release
     - Commit
     - History macros that must hold their read data
   * - 1.0 to 1.3
     - ddfa005 to f09ba22
     - Two 256 x 128 single-port RAMs (``fakeram_256x128``)
   * - 2.0, 3.0
     - 7ef4bc0, c0c3ca5
     - Two 256 x 128 single-port RAMs (``fakeram_256x128``)
   * - 4.0
     - 1eabd51
     - Two 256 x 256 single-port RAMs (``fakeram7_256x256``)

Release 4.1 loads the history read register only in the cycle after a read,
so it holds the word itself, and its register-file wrappers feed units that
take the data in the cycle after the read. Its bench runs the macros' read
ports as the kit's model defines them (a write returns the old word, an idle
edge gives unknown data), and it passes. The same bench fails release 4.0's
RTL in 9 of its 12 runs. Releases 1.0 to 3.0 were not run on it; their
wrappers were read at their commits and load every cycle like release 4.0's.

Release 4.2
-----------

Release 4.2 drops into release 4.1's place unchanged at the top: the same
outline, pins, M9 straps, clocks, ports, register map (``ID`` 0x4C560403) and
record format, and the LEF in ``views/4.2`` equals release 4.1's but for the
line that names the layout. The block was laid out again, so the scan chains
are new and tester patterns come from ``views/4.2/lampasas_vcc.scan_chains``.
On the workload the block takes 14.65 mW of logic power, 1.46 mW of leakage
and 98.1 mW in all with the macros' assumed power (run 14b).

Software sees three changes, all on legal input that release 4.1 handled
wrongly. Sites still waiting after a placement line's ``tlast`` are placed
even when the next frame's ``tuser`` follows at once. A core reset during a
commit's handshake leaves the core running on the committed set unless it
starts close to the handshake's end, and a commit accepted in the first cycle
after a one-cycle APB reset stays pending until a frame start takes it
(Lampasas-VCC interface, Requests that meet, which gives the window).
``COMMIT`` bit 0 falls a ``pclk`` cycle later than in release 4.1, within
the 12 cycles that the interface gives. Like release 4.1, release 4.2 does
not need history macros that hold their read data.

On release 4.2's own views and layout (run 14b) ``make integration-trial``
passes in both modes at both corners, with every compared port within 2.8 ps
(``scan_out`` in ``func`` at SS).
