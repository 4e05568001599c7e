source flow/common/platform.tcl
source flow/kfd_top/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

# The top's global route kept a few hundred overflows on nets around u_refine after ten rounds and did not finish in
# 30 minutes with fifty, so it goes on with them to detailed routing, which reports what is left as DRC.
set grt_overflow_allowed 1

source flow/common/grt.tcl
