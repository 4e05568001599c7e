kfd_top at placement
====================

The top is placed with the partitions as hard macros, from the abstract LEF of each placed partition and a Liberty
model per corner, each written in a session with one corner loaded. Timing is at the slow corner with ideal clocks.

Power grid at the die edge
--------------------------

The first outline made the core the whole die, since the partitions stand on its edges. The grid check then
failed::

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_2_Right_2909/VSS at location (505.116um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The bottom row's VSS rail lay on the die edge, and pdngen removed its M2 to M5 vias (PDN-0195), so the row's cells
had no ground. place_macro refuses a block outside the core (MPL-0034), so the core stays the die. The floorplan now
removes the rows within 1.08 um of the die edge and trims the others to that margin, and the grid check passes on both
nets.

The keep-out
------------

The 40 x 40 um corner has no rows, a hard placement blockage and a routing obstruction on every routing and cut
layer. pdngen keeps its rails, straps and vias out of obstructions, and a count of supply shapes in the corner after
the grid was built found none. The project's floorplan check repeats that count on every placed top.

Unconstrained endpoints
-----------------------

Placement stopped at its constraint check in runs c and d::

   Warning: There are 3 unconstrained endpoints.
     u_det_port.in_data[124]$_DFF_P_/D
     u_det_port.in_data[125]$_DFF_P_/D
     u_det_port.in_data[126]$_DFF_P_/D

kfd_refine drives det_data[126:124] with constants, so its timing model has no arc to those pins, and the result
port registered them. Flat timing would show the same three constant endpoints. The fix went into the top's RTL,
which now takes the three bits as zero, and from run g the top passes the check. The figures of runs c and d come
from the same script run on past the check.

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - flow change
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - c
     - first placement, scan ports at half the period
     - -219
     - -8.3
     - 217
   * - d
     - top scan ports at a fifth of the period
     - -180
     - -3.8
     - 72
   * - g
     - result port in an inclusive region in the south-east strip
     - -81
     - -2.0
     - 68
   * - i
     - result port fenced, exclusive
     - DPL-0036
     - 
     - 
   * - j
     - result port in an inclusive fence, buffers joined to it
     - DPL-0008
     - 
     - 
   * - k
     - no fence, output registers moved to their pins
     - -148
     - -2.4
     - 94
   * - l
     - result port moved into the south-east strip
     - -521
     - -20.4
     - 179

In run c the top's scan inputs missed by 197 ps on their way into the partitions, because both levels gave half the
period to the ports. The top's scan ports now take a fifth.

In run d the worst path started at the dealer's inflight flag and ran through fifteen levels into the staging
buffer's address (-160 ps), which was reported to the RTL. The result stream then missed its 360 ps output budget by
34 ps: the placer had pulled the result port's registers up toward the refinement engine's ``det_`` pins, 300 um from
the stream's own pins. For run g kfd_det_port was kept as its own module in synthesis and given an inclusive region
in the south-east strip beside the pins. The placers ignored it: 1,878 of the region's 2,032 cells stood outside,
some as far up as the top region, and det_data still missed by 77 ps::

   u_det_port/det_data[38]$_DFF_P_ -> BUFx5 -> BUFx3 -> BUFx3 (179 ps of wire) -> INVx1 -> BUFx2 -> det_data[38]   -76.9

Two fences followed. In run i the region was exclusive and its cells members of a group. Detailed placement then
failed on 337 cells (DPL-0036): repair buffers that stood in the fence without belonging to it, and long-wire buffers
that repair had put over u_screen3, more than 27 um from any row. In run j the region was inclusive, every cell that
stood in it joined the group before legalization, and the displacement limit was raised to 100 um. Legalization then
finished, but 162 members stayed outside the region and the placement check failed::

   [WARNING DPL-0008] Region placement check failed (162).
   [ERROR DPL-0033] detailed placement checks failed.

The global placer spreads a group past its region, and the detailed placer does not bring the members back, even when
they are moved into the box first. Run k therefore had no fence, and 56 det_data outputs missed by up to 148 ps. Their
registers hold the record while det_ready is low, so each also feeds its own hold mux, and the flow's move of output
registers left them 300 um from the pins::

   u_det_port/det_data[127]$_DFF_P_ -> INVx4 -> BUFx6f x2 -> BUFx16f (139 ps of wire) -> ... -> det_data[127]   -147.9

For run l the flow moves every cell of kfd_det_port into the south-east strip after global placement, keeping their
relative places, and detailed placement legalizes them there. The ``det_`` outputs then meet with 219 ps to spare, and so
does the link from the refinement engine. The new worst path is the core reset, which runs from its synchronizer in
the south-west strip to every register of the result port in one cycle::

   u_core_reset.delay1$_DFF_P_ -> NOR2 -> AOI21 -> 8 buffers across the die -> u_det_port/counted$_SDFF_PN0_   -521.2

A local copy of the reset in the result port, one register more, was reported to the RTL. The 100 um displacement
limit stays, for the long-wire buffers over the partitions.

The other misses of run l are the tile links' data registers (``g_engine[*].u_tile_tx.tile_data``, 97 endpoints),
fed from the dealer's beat_ready through eight levels and a buffer with 28 loads, and were reported to the RTL.

Congestion
----------

Global routing of run l on M2 to M7 (platform layer adjustment 0.25) did not converge: it was still removing overflow
after 19 of 50 extra iterations and 25 minutes, and was stopped. The channels are 11.5 um wide and carry 4 x 135
tile-link wires out of the top region, 4 x 131 survivor-link wires into the refinement engine and the configuration
bus to every partition, while M7 over the partitions runs north and south only. Where the overflow sits was not
read yet.

