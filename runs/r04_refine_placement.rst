kfd_refine at placement
=======================

Timed as kfd_screen is, at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - flow change
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - b
     - first run with named flops
     - -343
     - -695
     - 3,927
   * - d
     - same flow, later RTL
     - -140
     - -85.3
     - 1,329
   * - e
     - parallel-prefix carries, scan enable free in the flow
     - -2,221
     - -11,378
     - 
   * - f
     - scan enable buffered as a tree
     - -83
     - -4.0
     - 210
   * - g
     - same flow, later RTL
     - -107
     - -40.3
     - 896
   * - i
     - output registers moved to their pins, later RTL
     - -71
     - -0.26
     - 15
   * - j
     - only registers with no other load moved, later RTL
     - -94
     - -1.5
     - 37
   * - k
     - same flow, later RTL
     - -95
     - -0.19
     - 2
   * - l
     - same flow, later RTL
     - -124
     - -0.17
     - 5

In run b the merge table's read index drove every entry's write-back through a 16-way select::

   u_merge.read_index[0]$_SDFFE_PN0P_ -> u_merge.g_entry[10].value[70]$_DFF_P_   -343.0

The decode reached its loads through six buffer levels, about 600 ps. 2,393 of the failing endpoints were merge entry
bits. The cause is in the RTL and was reported to it.

In run d the merge entries still held 1,232 of the 1,329 failing endpoints, and the worst path was the late lane's
leaf score sum, a ripple carry through eighteen cells (``u_leaf_path.end_leaf_score[0]`` to
``u_scores.g_slot[5].value[21]``, -140 ps), which the carry map of run e removes.

Run e failed as kfd_screen's did, on the chain that repair made of the scan enable net (13,063 pins), and run f
built the tree instead (165 leaf and 14 trunk buffers).

In run g 890 of the 896 failing endpoints are merge entry bits. The merge still decides where a survivor goes and adds
it into the entry in one cycle::

   u_merge.allocate$_SDFFE_PN0P_ -> OR3 -> MAJx2 x3 -> AOI211 -> OR5 -> OR3 -> OAI22 -> g_entry[11].value[57]   -107.3

This went back to the RTL.

The link strip above the memory columns is 62 um tall, and the channel between the columns is 41 um wide, wider than
the plan's because the block holds twice its estimated cells. Global routing of run d on M2 to M6 found no overflow
(usage 22%, 488 mm of wire).

Runs i and j follow kfd_screen's handling of the output registers (see its record). In run j the misses are again at
the edge: surv3_ready (-94 ps), det_valid (-55 ps) and idle, whose registers also feed logic inside, the registers of
surv0_ready and surv2_ready (-87 ps), and the address of the second window buffer (-86 ps).

In run k only surv1_ready and surv3_ready miss (-95 and -93 ps). Each ready register also feeds the skid buffer's
own logic, so the flow leaves it with that logic, 60 um or more from the east-edge pins.

In run l the worst miss is the idle output (-124 ps), whose register also feeds logic inside, then
u_merge.write_entry[104] (-35 ps) and merge_drop (-2 ps).

