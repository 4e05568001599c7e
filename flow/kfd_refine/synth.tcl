source flow/common/platform.tcl
source flow/kfd_refine/setup.tcl
source flow/common/synth.tcl
