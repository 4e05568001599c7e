source flow/common/platform.tcl
source flow/kfd_refine/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

set place_density 0.60
set scan_groups {clk {0 1 2 3}}
set module_areas {}
set split_around {}
set port_register_exclude {}
set eco_module {}

source flow/common/place.tcl
