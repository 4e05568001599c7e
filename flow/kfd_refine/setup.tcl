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
