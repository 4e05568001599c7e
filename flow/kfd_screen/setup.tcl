set design kfd_screen
set clock_period 943
set threads 8
set blackbox_modules {}
set keep_modules {kfd_lane kfd_probe_addr}

# views of hardened blocks inside this level
set block_lefs {}
set block_libs(ss) {}
set block_libs(ff) {}

# floorplan targets
set utilization 0.53
set aspect [expr {170.0 / 158.0}]
set core_margin 1.08
set top_layer M6

# scan
set scan_chains 4
set scan_exclude {}

# timing repair after the clock tree, with room for the flat timing of the levels together
set hold_margin 10

# routing
set route_adjustments {M2-M6 0.25}
