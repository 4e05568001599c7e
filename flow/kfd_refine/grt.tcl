source flow/common/platform.tcl
source flow/kfd_refine/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

# Less of M2 and M3 for the global routes: at 0.25 on every layer the first detailed routing pass of kfd_screen
# left 14,904 violations, most of them end-of-line keep-outs and shorts on M2 and spacing on M3, and the detailed
# route took 143 minutes.
set route_adjustments {M2 0.45 M3 0.35 M4-M6 0.25}

source flow/common/grt.tcl
