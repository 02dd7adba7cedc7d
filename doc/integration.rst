Integration notes
=================

Lampasas-VCC is delivered as a flat ASAP7 hard macro, ``lampasas_vcc``, and
the ASIC places four of them side by side, one per beamlet group. This page
gives chip integration what it needs beyond the port and register description
in the interface. Figures come from run 03 (commit 57efc43), the signed-off
layout, unless another run is named.

Release 1.1
-----------

Release 1.1 is an ECO of 57 cells on the routed release 1.0 block (run 05).
For the chip it changes what software and the record aggregator see, and
nothing else:

* Bits 63:56 of each frame-end beat carry the number of record beats of that
  frame that the FIFO dropped, saturating at 255. They are zero wherever no
  record of the frame was dropped, as in release 1.0.
* ``ID`` reads ``0x4C560203`` (version 2).

Pins, pin order, outline, supply straps and the LEF are release 1.0's (the
LEF is equal below its first line, which names the layout), so a floorplan
built on release 1.0 takes release 1.1 unchanged. The timing models are new
(``views/1.1/``). Of the port paths only ``prdata[9]`` gains a gate, and it
keeps 1.52 ns of setup and 95 ps of hold against its APB budget in the flow's
own timing. ``make integration-trial`` on the 1.1 views passed, with every
compared port within 15 ps at SS and FF. The tables below hold for both
releases.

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
   * - 14,851 ``clk`` flops
     - SS
     - 223.7 ps
     - 242.9 ps
     - 245.2 ps
     - 271.2 ps
   * - 14,851 ``clk`` flops
     - FF
     - 130.8 ps
     - 141.6 ps
     - 145.2 ps
     - 172.1 ps
   * - 476 ``pclk`` flops
     - SS
     - 165.4 ps
     - 172.3 ps
     - 172.7 ps
     - 177.2 ps
   * - 476 ``pclk`` flops
     - FF
     - 94.6 ps
     - 98.5 ps
     - 98.6 ps
     - 102.3 ps

The fourteen SRAM clock pins arrive 46 to 63 ps ahead of the flops' median at
SS (180 to 197 ps) and 19 to 33 ps at FF, on purpose, because the lead gives
the SRAM inputs their hold time. The top should balance the block on the
registers' mean arrival. The Liberty models give the ``clk`` tree as 148.4 to
243.1 ps at SS and 92.5 to 157.4 ps at FF, and the early end of that range is
the SRAM pins, not the registers.

Port timing counts from the mean clock arrival at the block's registers:
pixel inputs may arrive up to 355 ps after the clock edge, records leave with
445 ps left for the trip to the aggregator, and APB has 4 ns each way. The
record registers sit under the record pins, and the port registers' skew
against the flops' median is -9.2 to -7.7 ps for ``m_axis_rec_tdata`` at SS.
Worst port slacks in the block's own timing against a top that instantiates
the Liberty model with the same constraints (``make integration-trial``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``m_axis_rec_tdata``
     - 294.8 / 288.5 ps
     - 71.8 / 76.7 ps
     - 355.9 / 349.6 ps
     - 33.9 / 38.9 ps
   * - ``m_axis_rec_tready``
     - 58.9 / 63.1 ps
     - 41.4 / 36.3 ps
     - 221.6 / 226.4 ps
     - 15.1 / 9.8 ps
   * - ``s_axis_pix_tdata``
     - 254.7 / 260.1 ps
     - 62.0 / 56.9 ps
     - 384.9 / 390.4 ps
     - 17.3 / 12.0 ps
   * - ``pwdata``
     - 1774.0 / 1773.9 ps
     - 22.3 / 15.3 ps
     - 1856.6 / 1856.4 ps
     - 7.7 / 0.8 ps

Each cell gives the block's own slack, then the model's. Every compared port
agrees within 15 ps at both corners. The models carry no on-chip-variation
derate, so the top must apply the block's 5% derates itself, as the trial
does. ``rst_n`` and ``presetn`` are bounded in the block by a maximum delay
that ignores clock latency, which a model cannot reproduce, so they are not
compared.

Scan and test
-------------

In shift mode every clock runs at 100 MHz. Eight scan chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``: chains 0 to 6 hold 2,121 or 2,122
``clk`` flops each and chain 7 the 476 ``pclk`` flops. The chains invert at
every stage, since the kit's scan flop has only an inverted output.
``test_mode`` makes each reset pin reset its domain directly, and holds every
clock gate open while ``scan_en`` is high.

Power
-----

The workload run draws 81.1 mW at SS, with the SRAMs at the 2 mW (64x64) and
4 mW (256x128) that the limits state. The static drop inside the block is
1.21% on VDD and 1.23% on VSS, against 3% at SS, with ideal supplies on the M9
straps. The chip's own grid adds its drop on top, so its share and the block's
together must stay within the limit.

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
``views/``, and the sign-off command holds them equal to the build.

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
       position, and every supply shape
   * - ``lampasas_vcc_SS.lib``, ``lampasas_vcc_FF.lib``
     - Timing models, each written with only its corner loaded and without
       port drivers
     - Port slacks through the model against the block's own, within 15 ps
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
