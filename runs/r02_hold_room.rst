Room for hold buffers beside the memories
=========================================

Every SRAM input needs hold buffers after the clock tree, and they must sit beside the pin edge. The first floorplan
kept that room with partial placement blockages (50% density, 4 um wide) along each pin edge.

Detailed placement then failed on an early netlist of kfd_screen::

   [WARNING DPL-0004] Placed in rows check failed (2220).
   [ERROR DPL-0033] detailed placement checks failed.

All 2,220 cells named were end caps (``PHY_EDGE_ROW_*``) at the start of rows beside a memory. The detailed placer
takes every placement blockage as hard, whatever its density, so the end caps that tapcell puts inside the strip
count as placed outside a row. A partial blockage would also have kept hold buffers out of the very strip it reserves.

The strips are now soft blockages. The global placer keeps standard cells out of them, and the detailed placer and
later repair may use them. The same floorplan then placed cleanly.

.. list-table::
   :header-rows: 1

   * - blockage
     - cells outside rows
     - result
   * - partial, 50%
     - 2,220
     - DPL-0033
   * - soft
     - 0
     - placed

Not yet checked: how many hold buffers the strips take once the tree is built, and whether 4 um is enough at the
tile copies' 128 data inputs.
