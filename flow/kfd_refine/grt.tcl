source flow/common/platform.tcl
source flow/kfd_refine/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

# Less of M2 and M3 for the global routes: at 0.25 on every layer the detailed route of kfd_refine did not finish
# inside a session. With 0.45 and 0.35, as in kfd_screen, its global route had not converged after 25 minutes, and
# with 0.35 and 0.3 it stopped on overflow of one to three tracks (GRT-0116) at the west edge, where the survivor
# links' pins on M4 and M6 enter, so the layers above M3 give up less.
set route_adjustments {M2 0.3 M3 0.3 M4-M6 0.18}

source flow/common/grt.tcl
