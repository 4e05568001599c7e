Placement closure
=================

The integration round (r07) missed the placed setup target of -47 ps at every level. Every internal path of both
partitions met it, and every failing path ran from a register to an output port or from the core reset across the
die. This round fixed those causes in the RTL and in the flow, and placed all three levels again.

Causes
------

The partitions' output registers also fed logic inside the block, mostly through the feedback of an enabled
register, so the flow's port-register step left them where timing-driven placement had put them, beside their other
loads and up to 100 um from the pin::

   kfd_screen  surv_valid$_DFF_P_ -> surv_valid (output port)                  -144.3
   kfd_refine  idle$_DFF_P_ -> idle (output port)                              -124.0

At the top, the last flop of the core reset synchronizer drove every region of the die, and the result port's record
counters sat in the south-east strip with their 64 count bits running to the registers in the north::

   kfd_top     u_core_reset.delay1$_DFF_P_ -> u_det_port/counted$_SDFF_PN0_/D  -521.2

Fixes
-----

- ``kfd_reset_sync`` builds its last flop once per region (fifteen copies for the core reset), and synthesis keeps
  the copies apart. The wire across the die now falls in the cycle before the copies, and all of them release in the
  same cycle, so nothing in the behaviour changes. The twelve bench runs passed unchanged.
- The DETECTIONS and EVICTIONS counters moved from ``kfd_det_port`` into the top beside the registers. The port sends
  one registered pulse a record.
- The port-register step moves an output's register and the buffers and inverters between them to the pin whatever
  its other loads, and the registers that an input reaches through at most three gates, when there are four or fewer.
  It runs after the chains are stitched, so that the first and last flop of each chain go to their scan pins too.
- Placement repairs setup once more on the legal placement, then legalizes again.
- ``buffer_ports`` puts a BUFx4 at every switching port.
- kfd_refine's detection pins moved to the foot of its east edge, beside the result port, and its scan pins to the
  foot of its west edge, beside the test pins.
- At the top, nets from the top region to both sides of u_refine branch at its upper corners (see below), and the
  south engines' tile link registers stand at those corners.

Global routing of the top
-------------------------

A trial global route of the placed top (M2 to M7, the platform's 0.25 adjustment) had 68,560 overflows before these
changes, almost all over u_refine and in the channel east of it. With the detection pins moved, the channel was clear
and 33,955 remained, every one with a capacity of 0: horizontal wires across u_refine, where M2 to M6 are the
partition's and M7 runs north and south. The nets were the dealer's beat bus and the configuration bus, which run
from the top region to registers and pins on both sides, so their Steiner points fell over the partition. Splitting
those nets at the partition's upper corners (after removing the placer's buffers on them) left 386 overflows on a
handful of nets in three iterations. The run with the link registers at the corners is recorded with the routing
round.

Results
-------

Slow corner, ideal clocks, 5% OCV on cells and nets, 10% on the memories, after placement repair:

.. list-table::
   :header-rows: 1

   * - level
     - WNS before (ps)
     - TNS before (ns)
     - WNS after (ps)
     - TNS after (ns)
     - worst path after
   * - kfd_screen
     - -144.3
     - -0.45
     - -9.2
     - -0.08
     - surv_data[31] register to its pin
   * - kfd_refine
     - -124.0
     - -0.17
     - -11.1
     - -0.02
     - an output register to its pin
   * - kfd_top
     - -661.4
     - -19.9
     - -9.2
     - -0.01
     - a south engine's hit register into a dealer slot's fine-row register

Before ``buffer_ports`` was added, the same placements gave +0.3 ps in kfd_screen and +4.1 ps in kfd_refine; the port
buffers cost about 10 ps on the output paths. Both partitions meet the -47 ps target with every path, and so does the top after the last two fixes below. The
partition figures come from commit 137d3fd on the machine's build folder.

The top took three more rounds. With the partitions' views from placement it missed by 311 ps: a STATUS bit from the
job control into the lite_clk registers, and a dealer hit-map bit whose own feedback crossed the top region (-148 ps).
The port-register step had pulled the first flop of each of the top's chains, a dealer register, to the scan pins in
the south-west corner; scan ports are now left out of that step at the top. The south engines' hit link registers
then joined their tile link registers at the corners of u_refine, and the top missed by 65 ps on three endpoints:
``g_engine[2].u_hit_rx.valid`` into ``u_dealer.lanes_done``, 150 um of wire and the adder that counts the lanes done
in one cycle. The dealer now registers each slot's lane-done event before the count, so the count, and with it
TILES_DONE, moves one cycle later; the twelve bench runs pass unchanged and tile_cycles reads 879. The top then placed
at -9.2 ps (two endpoints, TNS -0.013 ns, hold -2.0 ps before repair) on the partitions' views from their clock-tree
stage, on commit ff03edd with the dealer change that the next commit lands.
