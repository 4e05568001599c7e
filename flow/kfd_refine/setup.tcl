set design kfd_refine
set clock_period 943
set threads 6
set blackbox_modules {}
set keep_modules {kfd_late_lane kfd_late_probe_addr}

# views of hardened blocks inside this level
set block_lefs {}
set block_libs(ss) {}
set block_libs(ff) {}

# floorplan targets
set utilization 0.53
set aspect [expr {90.0 / 232.0}]
set core_margin 1.08
set top_layer M6

# scan
set scan_chains 4
set scan_exclude {}

# timing repair after the clock tree, with room for the flat timing of the levels together
set hold_margin 10

# routing
set route_adjustments {M2-M6 0.25}

# The ECO stage's repair is off here. Its edits put 403 input delay cells and 316 hold buffers on the survivor
# link inputs, about 350 new cells within 20 x 40 um at the west edge beside the packed port registers, and its
# route did not converge there (14,306, 4,116 and 18,024 violations after passes 0 to 2 in r19; stuck at 2,884 for
# 60 passes in r18). With no edits the stage only copies the routed database.
set eco_repair 0
