# Settings of the ECO stage for this level, read after setup.tcl; only the ECO stage's stamp holds this file, so a
# change here runs no earlier stage again.

# The ECO stage's repair is off here. In r19 its edits put 403 input delay cells and 316 hold buffers on the
# survivor link inputs beside the packed port registers at the west edge, and its route diverged. In r20, with the
# link inputs needing no cells, its 338 hold buffers (merge table paths within 10 ps of the margin) and 59 other
# cells went into the central channel (x = 40 to 80 um) and the route diverged again: 8,795, 1,191 and 9,985
# violations after passes 0 to 2. With no edits the stage only copies the routed database.
set eco_repair 0
