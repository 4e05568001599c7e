source flow/common/platform.tcl
source flow/kfd_top/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

set place_density 0.60
set scan_groups {clk {0 1 2} lite_clk {3}}
set eco_module {}

# the result port stands in the south-east strip, under the south-east engine and beside the det_ pins
proc south_east_strip {} {
  set block [ord::get_db_block]
  set engine [[$block findInst u_screen3] getBBox]
  set die [$block getDieArea]
  set margin [ord::microns_to_dbu 1.08]
  return [list [$engine xMin] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$engine yMin] - $margin}]]
}
set module_areas {u_det_port/* south_east_strip}

# nets from the top region to both sides of the refinement engine cross above it
set split_around {u_refine}
set split_buffer BUFx6f_ASAP7_75t_R

source flow/common/place.tcl
