# Settings of the ECO stage for this level, read after setup.tcl; only the ECO stage's stamp holds this file, so a
# change here runs no earlier stage again.

# The ECO stage's repair is off here. In r19 its edits put 403 input delay cells and 316 hold buffers on the
# survivor link inputs beside the packed port registers at the west edge, and its route diverged. In r20, with the
# link inputs needing no cells, its 338 hold buffers (merge table paths within 10 ps of the margin) and 59 other
# cells went into the central channel (x = 40 to 80 um) and the route diverged again: 8,795, 1,191 and 9,985
# violations after passes 0 to 2. In r21, with hold repaired to no margin, the stage added 72 cells and resized 384
# (1,175 nets routed again); its route stopped twice on pins without access (DRT-1231) and then stayed at 1,044
# violations for 20 passes, most of them shorts and end-of-line keep-outs at x = 90 to 110 um, y = 220 to 260 um,
# among the survivor link's port registers under the north-east pins. With no edits the stage only copies the
# routed database. A hold round with slew and setup repair of its own (no setup margin, then 10 ps: 30 cells added,
# 119 resized, 378 nets) stopped at 230 violations in the same two places, where it had put six long-wire buffers
# among the survivor port registers (x = 95 to 105 um, y = 227 to 239 um) and resized 23 inverters of the det_data
# outputs (y = 78 to 89 um).
set eco_repair 0

# Cells are sized in the hold round alone, which adds no cell but its delay cells. In r26 the ECO stage's sizing
# (86 cells) left pins without access point beside them three times, and the route that followed kept 570
# violations; with no edits the stage copies the routed database, and the hold round sizes and routes once.
set eco_edits {}

# The hold round routes the whole block again, globally and in detail. Its incremental route stopped on a pin
# without access point (DRT-1231) in r26, r27 and r28. In r26 destroying only the named nets' wires left 570 and 671
# violations after three stops. In r27 a detailed route of the whole block from its guides reached none, and in r28
# the same kept 454 from its 5th pass to its 64th.
set eco_route_all 1
