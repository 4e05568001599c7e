source flow/common/platform.tcl
source flow/kfd_screen/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_verilog build/$design/1_synth.v
link_design $design
read_sdc constraints/$design.func.sdc

source flow/common/scan_swap.tcl
source flow/common/outline.tcl

# macro columns
# Each lane has a tile copy over a leaf memory on both sides of its own channel, pins facing in.
# The node memories stack in a middle column that faces the shared channel, between the two lanes.
lassign [master_size fakeram_256x128] tile_width tile_height
lassign [master_size fakeram_256x64] leaf_width leaf_height
lassign [master_size fakeram7_64x256] node_width node_height
set channel [expr {($core_width - 4 * $tile_width - $node_width) / 3}]
set column_x [list \
  0 \
  [expr {ceil(($tile_width + $channel) / $site_width) * $site_width}] \
  [expr {ceil((2 * $tile_width + 2 * $channel + $node_width) / $site_width) * $site_width}] \
  [expr {floor(($core_width - $tile_width) / $site_width) * $site_width}]]
set column_orientation {MY R0 MY R0}
set node_x [expr {ceil(([lindex $column_x 1] + $tile_width) / $site_width) * $site_width}]
set leaf_y [expr {($core_height - $tile_height - $leaf_height) / 2}]
set node_y [expr {($core_height - 2 * $node_height) / 2}]
puts [format "floorplan: channels %.2f um" $channel]

set lanes [holders_of [instances_of fakeram_256x128]]
foreach lane $lanes index {0 1} {
  set tiles [instances_of fakeram_256x128 $lane/]
  set leaves [instances_of fakeram_256x64 $lane/]
  set node [lindex [instances_of fakeram7_64x256 $lane/] 0]
  foreach tile $tiles leaf $leaves side {0 1} {
    set column [expr {2 * $index + $side}]
    set x [lindex $column_x $column]
    set orientation [lindex $column_orientation $column]
    set y [place_sram $leaf $x $leaf_y $orientation]
    place_sram $tile $x [expr {$y + $leaf_height}] $orientation
  }
  place_sram $node $node_x [expr {$node_y + $index * ($node_height + $row_height)}] MY
}

# rows, taps and room for hold buffers
set macro_halo 1.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach master $sram_masters {
  foreach name [instances_of $master] {
    hold_room $name $macro_halo 4.0
  }
}

# pins
source flow/kfd_screen/pins.tcl

write_db build/$design/2_floorplan.odb
