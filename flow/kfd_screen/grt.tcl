source flow/common/platform.tcl
source flow/kfd_screen/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

set grt_overflow_allowed 0

source flow/common/grt.tcl
