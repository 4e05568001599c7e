Sized rounds in kfd_refine, the top's tree edits before repair, partition edge blockages
========================================================================================

kfd_refine was continued from its routed database of r21 through its ECO stage and hold round, and the top was
built again from its floorplan on kfd_refine's new views. kfd_screen was not run again. Figures are the flow's own
(setup at SS, hold at FF, extracted, from ``build/LEVEL/*.log`` and the stage reports) unless they are called
sign-off's.

kfd_refine
----------

Every pin over the slew limit at sign-off in r21 (57 at SS) was the output of an SDFHx1 register or one of its
three or four loads, and the worst setup path ran from cfg_data_q[14] (SDFHx1, 205 ps of output slew) through a
shared hold buffer and a chain of BUFx2 to a node memory's write data. Both call for sizing, and every added buffer
had stopped the router among the packed port registers in r21. The ECO stage and the hold round now run the same
edits (``flow/kfd_refine/hold_round.tcl``, 10f892c): each register that drives a net over the slew limit goes one
size up, then setup is repaired by sizing alone with a 10 ps margin; the hold round then adds its delay cells.

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - route
     - setup (ps)
     - hold (ps)
   * - start (r21 ECO stage, no edits)
     - 
     - 
     - -36.9
     - -5.8
   * - ECO stage
     - 20 registers up for slew, 150 cells resized in all, 408 nets
     - 1,478 s, 0 violations
     - -9.6
     - -5.8
   * - hold round
     - 3 registers up, 46 resized, 19 delay cells, 154 nets
     - 1,642 s, 0 violations
     - -23.7 (det_data[58] only)
     - +0.18

Both estimates read better than the routes gave (+10.2 and +0.4 ps of setup): the sized registers' nets are
estimated from placement until they are routed. Most of each route's time is the router's pin access (4 minutes)
and its first two passes over the whole block (8 minutes each), whatever the number of nets.

Sign-off (recorded in bec0c5d): SIGNOFF OPEN, 27 passed; open: slack.

::

    slack output_setup/func/SS fail -0.024 ns, det_data[58]$_DFF_P_/QN to det_data[58]; 1 of 136 endpoints miss
    slack setup/func/SS pass 0.010447 ns, u_surv_rx.g_link[0].u_buffer.read_select[1]$_SDFFE_PN0P_/QN to u_surv_rx.event_tile[8]$_DFF_P_/D
    slack hold/func/FF pass 0.000178 ns; hold/func/SS pass 0.024196 ns
    electrical slew/func/SS pass 0 pins over; worst _29929_/A 0.3194 ns (at most 0.32)
    clocks port_skew/func/SS/clk pass 0.040555 ns (at most 0.04715), mean 0.318; TT 0.03338, FF 0.028988
    ir drop/VDD pass 0.41243 %, drop/VSS pass 0.40229 %, at 71.86 mW
    size cells pass 33635 cells, buffers and ties aside; routing 0 violations; DRC and LVS pass

det_data[58]'s register stands 4 um from its pin and is still SDFHx1 with 88 ps of output slew on two loads; it is
clocked about 23 ps after the register to which the port delays refer. Not changed this round, since any change to
kfd_refine's views rebuilds the top.

kfd_top: clock tree edits
-------------------------

The top's own tree edits (far registers on leaves of their own, wide tree nets split, port registers balanced) ran
after the tree stage's setup and hold repair. Hold repair had therefore put 3,721 hold buffers on paths timed
against the tree as built, and the balance then moved the port registers' clocks. The balance also aimed at the
port registers' own mean (564 ps at SS), while the port delays refer to the register nearest the mean of all of
clk's registers (419 ps); every AXI4 read data input kept three hold buffers and missed setup by up to 47 ps on the
tree stage's estimate (report of u_fetch.rdata_q[67] at FF on the tree stage's database: +75.9 ps of hold, 224 ps at
SS). Now (3df42b7) the level's edits come before the constraints are read again and before any repair, and the port
registers are balanced at the mean of all of clk's registers.

.. list-table::
   :header-rows: 1

   * - tree stage (placement estimate)
     - hold buffers
     - port registers at SS (ps)
     - setup (ps)
   * - r21 order and target
     - 3,721
     - 543.6 to 578.6 (mean 564.1)
     - -47.4
   * - r21 target, edits before repair
     - 812
     - 543.6 to 578.6
     - -47.4
   * - r22 (mean of all registers, edits before repair), r21 views
     - 3,001
     - 468.3 to 498.9 (mean 479.9, all registers 481.8)
     - +1.4

The second build's tree stage (kfd_refine's r22 views): port registers 485.8 to 508.1 ps at SS (mean 490.0), 595
hold buffers, setup +1.3 ps on the placement estimate.

kfd_top: first build (kfd_refine's r21 views)
---------------------------------------------

Built from the tree stage by ``make`` on 3df42b7 with kfd_refine's r21 views. Global route -8.7 ps setup and -8.7 ps
hold (r21: -25.5 / -6.2 ps). The detailed route (2,514 s) left 3 markers on 2 nets where top wires meet the east
edge of u_screen0 and u_screen2 (x = 189.16 um, M2 and M6 spacing). The ECO stage then routed those two nets again
with every other wire in place (bc4e612, 1,340 s); the same 3 markers came back. The hold round stopped on
u_det_port's endpoints (the new cell's name inside a kept module) and, fixed, left 3 of u_screen2's inputs short
because it estimated each new cell at the partition's origin (3494b39). After its route and finish: setup -4.0 ps on
2 endpoints (the eviction counters' carry chain), hold -8.4 ps at FF (u_det_port/det_data[98] into the scan input of
g_entry[2].entry[14], whose clocks are 150 ps apart at FF after the balance), u_screen2's inputs -4.5 to -2.3 ps.

kfd_top: second build (kfd_refine's r22 views), with edge blockages
-------------------------------------------------------------------

A trial floorplan put routing blockages 0.1 um wide outside each partition's west and east edges on M2, M4 and M6,
open at each pin with two tracks either side, against the markers above. Global route -13.4 ps setup
(u_dealer.beat_ready into the tile links) and -15.8 ps hold. The detailed route took 3,068 s and stayed at 11 or 12
violations from its 15th pass on, worse than without the blockages:

::

    violation type: Short
        srcs: obstruction:  obstruction:  obstruction:  net:split_net_99
        bbox = (189.1620, 138.5600) - (189.2620, 138.5920) on Layer M6
    violation type: Short
        srcs: inst:u_screen2 net:split_net_99
        bbox = (188.9170, 138.5600) - (189.1620, 138.5920) on Layer M6

The router ran M6 wires through the blockages and into the partitions rather than keep them out. The blockages
are not in the repository; the trial floorplan script is kept outside it. After the route the flow read -10.4 ps
setup and -62.0 ps hold at FF (TNS -4.8 ns), again on u_det_port's det_data registers into its entries' scan
inputs: the balance brings the result port's output registers forward with their clock gates, while the entries
behind the other gates of the same port stay at the end of the south-east branch.

Its ECO stage routed the six nets named in the route's report again (2,118 s): 7 violations left, all on those nets.
The hold round on this build was still running when this record was written; its figures are not given here.

Not run, or run only in part
----------------------------

- kfd_screen was not built again. The change to the tree stage (3df42b7) alters no step of a partition, which has no
  tree edits of its own, and kfd_refine was continued from its r21 route with ``make -o build/kfd_refine/6_2_route.odb``
  for the same reason; a clean ``make`` runs both from the start.
- The top was not signed off, flat timing was not run on either build, and the top on the clamp ECO's views
  (``make eco-top``, ``signoff/kfd_top_eco.toml``) and ``make handoff`` were not run.
- The top's databases in this record come from a floorplan (second build) or partition views (first build) that the
  repository's head no longer gives.
