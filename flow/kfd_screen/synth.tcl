source flow/common/platform.tcl
source flow/kfd_screen/setup.tcl
source flow/common/synth.tcl
