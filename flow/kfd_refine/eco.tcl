# Settings of the ECO stage for this level, read after setup.tcl; only the ECO stage's stamp holds this file, so a
# change here runs no earlier stage again.

# The ECO stage's repair was off here in r19: its edits put 403 input delay cells and 316 hold buffers on the
# survivor link inputs, about 350 new cells within 20 x 40 um at the west edge beside the packed port registers, and
# its route did not converge there. With 30% of the period for the link inputs and the survivor link's hold margin
# moved to its output end, those inputs need few cells, and the repair is on again.
set eco_repair 1
