source flow/common/platform.tcl
source flow/kfd_top/setup.tcl
source flow/common/synth.tcl
