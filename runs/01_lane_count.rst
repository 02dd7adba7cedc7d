Run 01: first synthesis and placement, and the lane count
==========================================================

The first full RTL was synthesized and placed at two lanes, the planned count,
to see how near it comes to the 50,000 placed cells planned for the block.
The same RTL at three lanes followed once the tracker and the neighbor gather
served three lanes. Both placements used the committed floorplan and placement
stages (46% starting utilization, 3:2, scan flops swapped and stitched,
repair at SS with 5% derates and 27 ps of uncertainty, ideal clocks).

Cells by unit after synthesis:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Two lanes
     - Three lanes
   * - Each site lane
     - 9,819 and 9,794
     - 9,669, 9,601 and 9,566
   * - Neighbor gather
     - 4,807
     - 11,818
   * - Tracker
     - 2,837
     - 4,004
   * - Record FIFO
     - 2,275
     - 2,253
   * - Window slab
     - 1,147
     - 1,149
   * - APB registers, configuration sync, packer
     - 1,746
     - 1,827
   * - Line buffers, pixel input, reset synchronizers
     - 686
     - 683
   * - Top (inverters at the scan flops' inverted outputs)
     - 1,266
     - 1,537
   * - Total
     - 34,377
     - 52,107

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Two lanes
     - Three lanes
   * - Core
     - 178.3 x 118.8 um
     - 202.3 x 133.9 um
   * - Placed cells (no taps, fill or macros)
     - 36,007
     - 54,129
   * - WNS / TNS at SS, func, after placement
     - +51.0 / 0 ps
     - +53.4 / 0 ps
   * - Cells after the clock tree and hold repair
     - 41,392
     - 62,513

The lanes came out smaller than the first estimate (about 9,700 cells each,
against 14,500), so two lanes fall 28% short of 50,000 placed cells. Three
lanes come to 54,129 placed cells, 8% over, and were chosen. Their outline,
202.3 x 133.9 um, is close to the 197 x 132 um of the first estimate. The
neighbor gather grows most, because it must align three columns a cycle from
banks organized by site parity.

The worst placed path at two lanes ran from the tracker's line counter into
its row wait register (705 ps of cells, 2 ps of wire); at three lanes the
synthesis estimate's latest path runs from a correlator score register
through the peak decision into the tracker's step sums, which the three-lane
correction timing needs.

Left open by this run: the hold repair at the clock tree adds about 7,500
buffers at three lanes, which takes the count well past the plan; see the
layout runs.
