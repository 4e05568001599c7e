Floorplan check on a damaged database
=====================================

``make check-floorplan`` holds each placed level to the floorplan and scan targets: utilization at the floorplan
(53.0 +- 0.5%), macro orientations, pin edges and pin layers, wiring layers, and at the top the keep-out, the
channels, the partitions' orientations and the pin spans. It also follows every scan chain from scan_in to scan_out,
through the buffers that repair may put on it, and counts the scan flops that no chain reaches.

To show that it fails on a bad layout, ``make check-floorplan-self-test`` (``scripts/check_floorplan.sh
--self-test LEVEL``) loads the placed database, damages it in memory and runs the same checks, which must fail. The
damage is one macro turned to R90, one scan input disconnected, one pin moved onto M9 at the die's lower left corner,
and at the top one cell moved into the keep-out. The run on kfd_refine printed::

   check-floorplan: FAIL macro u_late_lane/g_leaf\[0\].u_leaf.u_macro has orientation R90
   check-floorplan: FAIL pin cfg_addr[0] is on M9, above M6
   check-floorplan: FAIL pin cfg_addr[0] is on the left edge, not the top
   check-floorplan: FAIL chain 1 does not reach scan_out[1] (2744 flops followed)
   check-floorplan: FAIL 12224 of 12640 scan flops are on the chains
   check-floorplan: self-test of kfd_refine caught the injected faults

The same database undamaged passes::

   check-floorplan: kfd_refine utilization 52.99%
   check-floorplan: chain 0, 3160 flops
   check-floorplan: chain 1, 3160 flops
   check-floorplan: chain 2, 3160 flops
   check-floorplan: chain 3, 3160 flops
   check-floorplan: kfd_refine passed

At the top the turned macro is u_refine, so the same run also reports the channels around it, the pins whose span it
sets and the keep-out (323 findings in all).

The first version of the channel check measured every pair of partitions that face each other, and failed the good
top on the 133 um between u_screen0 and u_screen1, across the centre column. It now measures the gap to the nearest
partition east and north only, which gives the five channels of the plan (11.47 to 11.54 um).

The first version of the chain trace stopped at the first buffer that repair had put on a chain, and failed three of
the four chains of a good database. It now follows buffers up to eight deep.

Not checked here: which clock each top chain is on (the flow stitches the lite_clk chain from the registers on that
clock), and the routing layers of signal wires before routing exists.
