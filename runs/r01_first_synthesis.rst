First synthesis
===============

Each level was synthesized from the first RTL that elaborated, with the flow's own Yosys script: RVT and LVT cells at
the slow corner, no adder map, flops mapped to DFFHQNx1, and hierarchy kept for the lanes and the address stages.
Cell counts are standard cells without the memories and the partitions. The area after the scan swap is the one that
sets the outline at 53% utilization.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - estimate
     - limit
     - flops
     - clock gates
     - cell area (um2)
     - after scan swap (um2)
   * - kfd_screen
     - 31,265
     - 22,000
     - 44,000
     - 7,599
     - 123
     - 4,543
     - 5,087
   * - kfd_refine
     - 36,829
     - 19,000
     - 38,000
     - 12,640
     - 148
     - 6,165
     - 7,081
   * - kfd_top
     - 14,101
     - 11,000
     - 22,000
     - 3,553
     - 29
     - 2,029
     - 2,287

The screening engine's lanes hold most of its cells: each kfd_lane has about 13,600, of which about 75 are
in each address stage. The refinement engine is the furthest from its estimate. Its merge table holds 5,811 flops and the
survivor skid buffers 2,119, so its flops alone are two thirds of the estimate, and it starts within 3% of its cell
limit before any repair or clock tree.

Outlines at 53%
---------------

.. list-table::
   :header-rows: 1

   * - level
     - macros (um2)
     - die (um)
     - utilization
     - plan
   * - kfd_screen
     - 11,539
     - 185.9 x 173.1
     - 52.9%
     - 170 x 158
   * - kfd_refine
     - 8,730
     - 109.8 x 279.5
     - 53.0%
     - 90 x 232
   * - kfd_top
     - 2,809
     - 507.8 x 402.8 (1.26:1)
     - 
     - 454 x 370

The partitions keep the plan's aspect ratios and grow with their cells. The die follows from them with 11.5 um
channels, so it is 12% wider and 9% taller than planned, and the top region above the refinement engine is
109.4 x 112.7 um.

The outlines follow each synthesis. With the RTL of the last round (run l) the counts were 34,295 for kfd_screen,
35,863 for kfd_refine and 15,538 for kfd_top, and the outlines 189.2 x 176.0 um, 110.1 x 280.3 um and a die of
512.4 x 406.6 um, both partitions at 53.0%.
