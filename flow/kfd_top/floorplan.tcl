source flow/common/platform.tcl
source flow/kfd_top/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
read_verilog build/$design/1_synth.v
link_design $design
read_sdc constraints/$design.func.sdc

source flow/common/scan_swap.tcl

# outline from the partitions
# The screening engines stand in two columns, the refinement engine and the top region between them, with channels
# between partitions and a strip along the south edge for the reset and test logic, the keep-out and the result port.
lassign [master_size kfd_screen] screen_width screen_height
lassign [master_size kfd_refine] refine_width refine_height

# place_macro moves a block by a fraction of a micron to line its pins up with the tracks, so the outline keeps a
# micron to spare and the channels are drawn at 11.5 um to stay within 12 after the move
set spare 1.0
set die_width [expr {ceil((2 * $screen_width + $refine_width + 2 * $channel + $spare) / $site_width) * $site_width}]
set die_height [expr {ceil(($south_strip + 2 * $screen_height + $channel + $spare) / $row_height) * $row_height}]
set centre_x [expr {$screen_width + $channel}]
set east_x [expr {$centre_x + $refine_width + $channel}]
set upper_y [expr {$south_strip + $screen_height + $channel}]
set region_y [expr {$refine_height + $channel}]
puts [format "outline: die %.3f x %.3f um (%.2f:1), top region %.1f x %.1f um" $die_width $die_height \
  [expr {$die_width / $die_height}] $refine_width [expr {$die_height - $region_y}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# partitions, the east pair mirrored so that every engine's link pins face the centre column
place_macro -macro_name u_screen0 -location [list 0 $upper_y] -orientation R0
place_macro -macro_name u_screen2 -location [list 0 $south_strip] -orientation R0
place_macro -macro_name u_screen1 -location [list $east_x $upper_y] -orientation MY
place_macro -macro_name u_screen3 -location [list $east_x $south_strip] -orientation MY
place_macro -macro_name u_refine -location [list $centre_x 0] -orientation R0

# staging buffer halves under the AXI4 pins, pins facing each other across a channel
lassign [master_size fakeram_256x128] staging_width staging_height
set staging [instances_of fakeram_256x128]
set staging_gap [expr {$refine_width - 2 * $staging_width - 2 * $channel}]
set staging_y [expr {$die_height - $staging_height - $channel}]
place_sram [lindex $staging 0] [expr {$centre_x + $channel}] $staging_y MY
place_sram [lindex $staging 1] [expr {$centre_x + $channel + $staging_width + $staging_gap}] $staging_y R0

# Rows keep clear of the die edge, where the rails would lose their vias, and of the keep-out for the camera PLL.
# The partitions stand on the edge, so the core itself is the whole die.
set block [ord::get_db_block]
set margin [ord::microns_to_dbu $core_margin]
set keep_out_dbu [ord::microns_to_dbu $keep_out]
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [$row getName]
  set site_master [$row getSite]
  set site_dbu [$site_master getWidth]
  set orientation [$row getOrient]
  set start [$box xMin]
  set end [$box xMax]
  if {[$box yMin] < $margin || [$box yMax] > [$die yMax] - $margin} {
    odb::dbRow_destroy $row
    continue
  }
  set start [expr {max($start, $margin)}]
  if {[$box yMin] < $keep_out_dbu} {
    set start [expr {max($start, $keep_out_dbu)}]
  }
  set start [expr {int(ceil(double($start) / $site_dbu)) * $site_dbu}]
  set end [expr {min($end, [$die xMax] - $margin)}]
  if {$start != [$box xMin] || $end != [$box xMax]} {
    set origin_y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master $start $origin_y $orientation HORIZONTAL \
      [expr {($end - $start) / $site_dbu}] $site_dbu
  }
}

# keep-out: no cells and no metal on any layer, power included
create_blockage -region [list 0 0 $keep_out $keep_out]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
    odb::dbObstruction_create $block $layer 0 0 $keep_out_dbu $keep_out_dbu
  }
}

# rows, taps and room for hold buffers
set macro_halo 1.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach name $staging {
  hold_room $name $macro_halo 4.0
}

# pins
source flow/kfd_top/pins.tcl

write_db build/$design/2_floorplan.odb
