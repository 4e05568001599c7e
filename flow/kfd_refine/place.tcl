source flow/common/platform.tcl
source flow/kfd_refine/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

set place_density 0.60
set scan_groups {clk {0 1 2 3}}
set module_areas {}
set split_around {}
# The last flop of a scan chain can also be a link port's register, and it stays at the link pin.
set port_register_exclude {scan_*}
set eco_module {}

source flow/common/place.tcl
