source flow/common/platform.tcl
source flow/kfd_screen/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

set place_density 0.60
set scan_groups {clk {0 1 2 3}}
set module_areas {}
set split_around {}
set port_register_exclude {}

# the clamp that replaces the wrap in the address stage is expected as an ECO
set eco_module kfd_probe_addr
set eco_padding 2
set spare_cells {
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R 4
  INVx1_ASAP7_75t_R 4
  AOI21x1_ASAP7_75t_R 2
  OAI21x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 2
}

source flow/common/place.tcl
