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

kfd_refine
----------

From the placement of round n, with the same flow as kfd_screen:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - worst hold (ps)
     - hold cells added
     - run time
   * - clock tree, placement parasitics
     - -20.8
     - -0.33
     - -36.1 (a survivor input at SS)
     - 6,991
     - 6 min
   * - global route, its parasitics
     - -84.1
     - -1.58
     - -47.0 (a survivor input at SS)
     - 1,088
     - 17 min
   * - routed, extracted (``6_final``)
     - -7.5
     - -0.01
     - -47.2 (the window buffer's write data)
     - 
     - 160 min

Detailed routing started at 20,498 violations and ended with none, after 160 minutes on six threads beside the other
runs. The block holds 47,994 cells and macros after routing, against 35,871 at synthesis, and 514,835 um of wire. The
worst setup path is the scan input ``scan_in[2]`` to its first flop, and the worst hold path a late-lane register into
the window buffer's write data.

kfd_top
-------

The top was placed and its clock tree built against the partitions' views from their clock tree stage
(``PARTITION_STAGE=5_cts``). Its tree reached the partitions' clock pins early by their insertion delay from those
views (about 500 ps at SS), which put the top's clk registers 863 ps after its lite_clk registers; thirteen delay
cells at the lite_clk port brought them to 13 ps apart. After the tree the top had setup -147 ps (a scan input into a
partition) and hold -86 ps (the AXI4 read data inputs). Its global route with fifty rounds had not finished after 30
minutes, and with ten rounds and the overflow allowed it had not finished after 55 minutes, when it was stopped so
that the partitions' sign-off runs had the machine. The top is therefore neither routed nor signed off in this pass,
and flat timing (``scripts/flat_timing.sh``) has run only on placed data, in every context, when the script was
written. The top's placement and tree here come from the RTL before the dealer change of round o.
