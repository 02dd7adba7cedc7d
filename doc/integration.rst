Integration notes
=================

Lampasas-VCC is delivered as a flat ASAP7 hard macro, ``lampasas_vcc``, and
the ASIC places four of them side by side, one per beamlet group. This page
gives chip integration what it needs beyond the port and register description
in the interface. Figures come from run 07, the release 1.2 layout, unless
another run is named.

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
* The timing models (``views/1.3/``). ``make v1_3-compare-views`` finds every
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
order) and supply straps are release 1.1's, and ``make lef-pins`` finds the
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

``clk`` runs at 1.125 GHz and ``pclk`` at 100 MHz, asynchronous to each other.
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
     - 217.0 ps
     - 232.3 ps
     - 235.0 ps
     - 259.9 ps
   * - 14,939 ``clk`` flops, 80 of them spare
     - FF
     - 126.4 ps
     - 139.0 ps
     - 139.4 ps
     - 159.3 ps
   * - 476 ``pclk`` flops
     - SS
     - 152.5 ps
     - 164.2 ps
     - 164.6 ps
     - 171.7 ps
   * - 476 ``pclk`` flops
     - FF
     - 90.2 ps
     - 94.3 ps
     - 94.6 ps
     - 100.7 ps

The fourteen SRAM clock pins arrive 45 to 61 ps ahead of the flops' median at
SS and 23 to 38 ps at FF, on purpose, because the lead gives the SRAM inputs
their hold time. The top should balance the block on the registers' mean
arrival, and the early end of the models' ``clk`` tree delay is the SRAM pins,
not the registers.

Port timing counts from the mean clock arrival at the block's registers:
pixel inputs may arrive up to 355 ps after the clock edge, records leave with
445 ps left for the trip to the aggregator, and APB has 4 ns each way. The
record registers sit under the record pins. Worst port slacks in the block's
own timing against a top that instantiates the Liberty model with the same
constraints (``make integration-trial``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``m_axis_rec_tdata``
     - 278.1 / 274.1 ps
     - 68.7 / 71.7 ps
     - 347.9 / 344.3 ps
     - 32.4 / 35.3 ps
   * - ``m_axis_rec_tready``
     - 42.7 / 45.9 ps
     - 33.9 / 25.7 ps
     - 210.5 / 213.5 ps
     - 13.3 / 7.7 ps
   * - ``s_axis_pix_tdata``
     - 304.4 / 307.8 ps
     - 36.6 / 33.5 ps
     - 409.2 / 412.4 ps
     - 10.0 / 7.0 ps
   * - ``pwdata``
     - 1701.4 / 1701.2 ps
     - 26.2 / 19.9 ps
     - 1834.4 / 1834.3 ps
     - 15.1 / 8.6 ps

Each cell gives the block's own slack, then the model's. Every compared port
agrees within 15 ps at both corners but two ``prdata`` hold slacks at SS,
which read 16.4 and 18.0 ps lower through the model (about 195 ps left), so
the trial fails on release 1.2 by its own tolerance, and on release 1.3 by
15.3 and 18.0 ps. ``make prdata-probe`` tested the explanation that the
model pairs the earliest register clock with the shortest data path, and
refuted it on both releases' views: the model's clock-to-``prdata`` arcs
equal the block's shortest real register path in the timer that writes the
views (``prdata[21]`` falling 329.3 ps, ``prdata[24]`` 327.5 ps), while the
trial's own timer reads that path about 25 ps longer, most of it in one
AO332 arc (run 08's record). The difference between the two timers is not
explained. The model is the pessimistic side for hold. The models carry no
on-chip-variation derate, so the top must apply the block's 5% derates
itself, as the trial does. ``rst_n`` and ``presetn`` are bounded in the block
by a maximum delay that ignores clock latency, which a model cannot
reproduce, so they are not compared.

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

The workload run draws 79.7 mW at SS: 16.3 mW of logic (clock 4.97,
sequential 8.79, combinational 2.51 mW) and 63.5 mW for the SRAMs, which is the
kit models' own power plus the 2 mW (64x64) and 4 mW (256x128) that the limits
add. Leakage is 1.35 mW, 1.03 mW of it in the SRAM models. The static drop
inside the block is 1.21% on VDD and 1.23% on VSS, against 3% at SS, with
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
``views/1.2/`` with the scan chain list, and the sign-off command holds them
equal to the build. Release 1.0's stay in ``views/`` and release 1.1's in
``views/1.1/``.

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
       1.1's LEF (``make lef-pins``)
   * - ``lampasas_vcc_SS.lib``, ``lampasas_vcc_FF.lib``
     - Timing models, each written with only its corner loaded and without
       port drivers
     - Port slacks through the model against the block's own, within 15 ps
       but for two ``prdata`` hold slacks at SS (16.4 and 18.0 ps), and each
       arc against release 1.1's model (``make compare-views``)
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
