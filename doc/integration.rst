Integration notes
=================

Lampasas-VCC is delivered as a flat ASAP7 hard macro, ``lampasas_vcc``, and
the ASIC places four of them side by side, one per beamlet group. This page
covers what chip integration needs beyond the port and register description in
``interface.rst``.

Views
-----

``make views`` builds the hand-off set from the final database into
``build/views``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``lampasas_vcc.gds``
     - Layout, with the SRAM macros as their abstracts (the kit's memories
       have no layout)
   * - ``lampasas_vcc.lef``
     - Abstract: outline, pins, obstructions, supply pins on M9
   * - ``lampasas_vcc_SS.lib``, ``lampasas_vcc_FF.lib``
     - Timing models, each written with only its corner loaded
   * - ``lampasas_vcc.v``
     - Final netlist, with scan
   * - ``lampasas_vcc_SS.spef``, ``lampasas_vcc_FF.spef``
     - Extracted parasitics
   * - ``lampasas_vcc.sdc``
     - Functional constraints as signed off

The SRAM views of the kit are typical-only, so the timing models rest partly on
estimates.

Placement and pins
------------------

The outline is a 3:2 rectangle, wider than tall. Every signal pin is on the
south or the north edge; the east and west edges face the neighboring instances
and carry none, so the four copies can abut. The pixel stream, APB, reset, test
and clock pins are on the south edge, with ``clk`` and the pixel bus in the
middle. The record stream is on the north edge. Signals use M1 to M7 only, so
the chip can route over the block on M8 and M9 between the block's straps.

Clocks and timing
-----------------

``clk`` runs at 1.125 GHz and ``pclk`` at 100 MHz, asynchronous to each
other. The block's clock insertion delay from the ``clk`` pin to every flop and
SRAM clock pin is at most 350 ps at SS, so the chip can balance the four copies
against each other and against the digitizer interface. Port timing counts
from the mean clock arrival at the block's registers: pixel inputs may arrive
up to 355 ps after the clock edge, records leave with 445 ps left for the trip
to the aggregator, and APB has 4 ns each way.

In shift mode every clock runs at 100 MHz. Eight scan chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``: chain 7 holds the ``pclk`` flops and
chains 0 to 6 the ``clk`` flops. The chains invert at every stage, since the
kit's scan flop has only an inverted output. ``test_mode`` makes each reset pin
reset its domain directly.

Power
-----

VDD and VSS are the M9 straps of the block. The static drop inside the block
is held to its share of the 3% budget at SS, with the SRAMs at 2 mW (64x64) and
4 mW (256x128). The chip's own grid adds its drop on top, so the two shares
together must stay within the limit.

Reset and start-up
------------------

Both reset pins may be driven asynchronously; each is synchronized inside the
block. At power-up, hold ``rst_n`` low until ``presetn`` has been low for four
``pclk`` cycles (Lampasas-VCC interface, Resets): the core must not leave reset
while the APB side still holds its power-up state. After ``rst_n`` the core is disabled until it takes a commit, so
software configures the block over APB and commits before the first frame.
The aggregator sees nothing on ``m_axis_rec`` until the first frame ends or a
site is reported.
