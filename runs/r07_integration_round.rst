Integration round on a clean checkout
=====================================

All three levels were rebuilt with ``make -j2 place`` from a clean clone of commit 457faab, with nothing carried over
from earlier builds. Timing is at the slow corner (0.63 V, 100 C) with ideal clocks, 5% OCV on cells and nets and
10% on the memories; hold is at the fast corner before any hold repair. The same commit went through ``.ci/run`` on a
second clean clone: lock, design, bench and mutants of kfd_top, lock, design and bench of both partitions, the flow of
kfd_screen through placement with the floorplan check, and the early constraint checks of both partitions passed. The
early check of kfd_top failed on ports that its configuration gave no budget (scan, irq, and every port in shift
mode); the budgets were added in the next commit and that check then passed.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - estimate
     - die (um)
     - utilization
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - hold (ps)
   * - kfd_screen
     - 34,307
     - 22,000
     - 189.2 x 176.0
     - 52.96%
     - -144.3
     - -0.45
     - 7
     - -6.6
   * - kfd_refine
     - 35,871
     - 19,000
     - 110.1 x 280.3
     - 52.96%
     - -124.0
     - -0.17
     - 5
     - -6.6
   * - kfd_top
     - 15,545 of its own
     - 11,000
     - 512.4 x 406.6
     - (from the partitions)
     - -661.4
     - -19.9
     - 10
     - -6.5

Cell counts include the macros (10, 8 and 2). With four copies of kfd_screen the design holds 188,644 cells and 50
macros. The floorplan check passed on all three levels: channels of 11.47 to 11.54 um, four scan chains in each
partition (2,230 to 2,231 flops in kfd_screen, 3,320 to 3,321 in kfd_refine) and at the top (1,277, 1,278, 1,278 and
206 flops, the last on lite_clk), and the keep-out empty.

Every failing path of the partitions ends at an output port::

   kfd_screen  surv_valid$_DFF_P_ -> surv_valid (output port)                  -144.3
   kfd_refine  idle$_DFF_P_ -> idle (output port)                              -124.0

The register on ``surv_valid`` drives an inverter (the scan flop has only QN) and about 100 um of wire before the
first buffer, so it sits far from its pin; the step that moves port registers beside their pins stopped at the
buffers that placement had put in front of it. The lanes, the merge and every other internal path of both
partitions meet timing at placement. The fix belongs to the flow (follow the port register through buffers and the
QN inverter, then legalize), not to the RTL.

At the top the worst paths start at the core reset synchronizer's last flop, ``u_core_reset.delay1``, which drives
the synchronous resets of the whole top region and of ``kfd_det_port`` in the south-east strip, 400 um away, through
chains of wire buffers (-661 ps). The second group is ``u_det_port.det_valid`` into the record counters (-505 ps),
again across the die. The core reset needs a registered copy in each region it reaches (a reset pipeline, which the
two plain flops after the synchronizer already allow), and the result-stream counters need to stay beside the
result-stream registers. Both are RTL changes for the next round.

Not run in this round: clock trees, hold repair, routing, extraction, power and IR drop, DRC and LVS.
