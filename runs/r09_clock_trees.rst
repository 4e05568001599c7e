Clock trees of the partitions
=============================

The first clock trees were built with OpenROAD's tree builder on RVT buffers (BUFx4 to BUFx12f) in leaves of 16
registers. Three things came out of them, each measured on kfd_refine or kfd_screen after the tree stage, at the slow
corner with placement parasitics and clock wires estimated on M5.

Memories on gated branches
--------------------------

The SRAM clock pins are taken off the net before the tree is built and joined afterwards to the nearest register's
leaf. The first version took any leaf driven by a buffer, and so hung some memories on a clock gate's branch, which
would have clocked them only while that gate was open. The leaf is now taken only if its net leads back through
buffers alone to the memory's own ungated net.

Insertion delay
---------------

The mean insertion delay at kfd_refine's 13,281 registers was 510 ps, with leaves up to 116 ps from a BUFx8 that also
carried a memory. Four trial trees were built from the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - min (ps)
     - mean (ps)
     - max (ps)
     - clock buffers
   * - RVT BUFx4 to BUFx12f, 16 a leaf, 40 um
     - 431
     - 510
     - 567
     - 1,673
   * - the same, stock settings otherwise
     - 464
     - 539
     - 587
     - 1,825
   * - LVT BUFx8 to BUFx16f, 24 a leaf, 40 um
     - 333
     - 401
     - 455
     - 1,547
   * - LVT BUFx4 to BUFx12f, 16 a leaf, 30 um
     - 326
     - 402
     - 445
     - 1,699

The flow takes the third. Moving the root buffers next to the clock pin took 57 ps off the free-running registers but
only 18 ps off the clock gates, and so put the gated registers up to 100 ps behind the others. It was dropped. A
second attempt moved each late clock gate up the tree to an earlier buffer's net, and it made the spread worse (up to
730 ps), because the earlier nets are long and the gates then sat at their far ends. It was dropped too.

With the chosen tree, the gated registers' groups have means from 387 to 464 ps (median 424) against 413 ps for the
free-running registers, and the clock gates' own pins average 311 ps.

Hold
----

With 5% derate on some 450 ps of clock path that two registers rarely share, a path between neighbouring flops needs
40 to 70 ps of its own at the slow corner. The scan paths between neighbouring flops have almost none, so the first
kfd_refine tree found 8,916 endpoints with hold violations and took 13,755 plain buffers to repair them, 37% of its
cells. The kit's delay cells (HB1xp67 to HB4xp67, barred elsewhere by the platform's pattern for the thinnest cells)
are allowed to hold repair only, and the same repair then needed 84 to 162 cells. With the chosen tree and the port
buffers, the tree stage inserted 1,153 hold cells in kfd_screen and 6,991 in kfd_refine.

What remains are the link inputs. Their minimum input delay is zero at the mean clock arrival, so each input register
needs 50 to 80 ps more delay than its path has, while its setup slack at the slow corner is about 75 ps and a delay
cell costs about twice as much there as at the fast corner. Repair leaves those paths (RSZ-0064), and a trial that
put delay cells behind the input buffers broke setup by 50 ps. The window would open if the port registers were
clocked earlier than the mean, which the next pass of the clock stage should do.
