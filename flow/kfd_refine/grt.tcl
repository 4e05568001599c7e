source flow/common/platform.tcl
source flow/kfd_refine/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

# Less of M2 and M3 for the global routes: at 0.25 on every layer the detailed route of kfd_refine did not finish
# inside a session. With 0.45 and 0.35, as in kfd_screen, its global route had not converged after 25 minutes.
set route_adjustments {M2 0.35 M3 0.3 M4-M6 0.25}

source flow/common/grt.tcl
