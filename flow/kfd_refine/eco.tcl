# Settings of the ECO stage for this level, read after setup.tcl; only the ECO stage's stamp holds this file, so a
# change here runs no earlier stage again.

# The ECO stage's repair is off here. Its edits put 403 input delay cells and 316 hold buffers on the survivor
# link inputs, about 350 new cells within 20 x 40 um at the west edge beside the packed port registers, and its
# route did not converge there (14,306, 4,116 and 18,024 violations after passes 0 to 2 in r19; stuck at 2,884 for
# 60 passes in r18). With no edits the stage only copies the routed database.
set eco_repair 0
