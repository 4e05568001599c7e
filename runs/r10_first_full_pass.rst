First full pass
===============

This pass takes the levels past placement: clock tree (``5_cts``), global routing with repair (``6_1_grt``),
detailed routing, fill and GDS (``6_2_route``, ``6_final``). It ran on the machine's build folder from the commits
named below. The figures are at the slow corner for setup and at the fast corner for hold unless a line says
otherwise, with 5% OCV, 10% on the memories, and propagated clocks.

kfd_screen
----------

Clock tree, global routing and detailed routing from the placement of round n (runs/README.rst):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - worst hold (ps)
     - hold cells added
     - run time
   * - clock tree, placement parasitics
     - -32.5
     - -0.81
     - -51.5 (a link input at SS)
     - 1,153
     - 5 min
   * - global route, its parasitics
     - -60.5
     - -1.75
     - -55.6 (a link input at SS)
     - 804
     - 15 min
   * - routed, extracted (``6_final``)
     - +10.8
     - 0
     - -114.5 (a scan path between two lane registers)
     - 
     - 79 min

Detailed routing needed three optimization rounds and the router's later rounds (14,901 violations, then 2,107,
1,410, 8) and left one violation. The block holds 41,971 cells and macros after routing, against 34,307 at synthesis:
clock buffers, hold cells, port buffers and repair. The wire is 397,047 um with 461,044 vias.

The first routing of this level (88 minutes) was lost: ``filler_placement`` stopped with DPL-0050 (no filler for the
LVT rows) before the database was written. The flow now writes ``6_2_route.odb`` before fill and fills with the
three threshold flavours of every fill cell.

kfd_refine and kfd_top
----------------------

kfd_refine's detailed route started from its global route (setup -84 ps at a detection output, hold -47 ps at a
survivor input, 6,991 hold cells at the clock tree). The top was placed and its clock tree built against the
partitions' views from their clock tree stage (``PARTITION_STAGE=5_cts``). Its clock tree reached the partitions'
clock pins early by their insertion delay from those views (about 500 ps at SS), which put the top's clk registers
about 860 ps after its lite_clk registers; delay cells at the lite_clk port brought them to 13 ps apart. After the
tree the top had setup -147 ps (a scan input into a partition) and hold -86 ps (the AXI4 read data inputs).

The top's global route with fifty rounds had not finished after 30 minutes; it now stops after ten and carries the
remaining overflow to detailed routing.
