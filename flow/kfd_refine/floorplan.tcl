source flow/common/platform.tcl
source flow/kfd_refine/setup.tcl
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
# Two columns stand on the south edge around one channel, pins facing in: the window buffers over one node memory
# on the west, the other node memory under the four leaf memories on the east. The strip above them takes the links.
lassign [master_size fakeram_256x128] window_width window_height
lassign [master_size fakeram_256x64] leaf_width leaf_height
lassign [master_size fakeram7_64x256] node_width node_height
set windows [instances_of fakeram_256x128]
set nodes [instances_of fakeram7_64x256]
set leaves [instances_of fakeram_256x64]
set east_x [expr {$core_width - $node_width}]

set y 0
foreach window $windows {
  set y [expr {[place_sram $window [expr {$node_width - $window_width}] $y MY] + $window_height}]
}
set west_top [expr {[place_sram [lindex $nodes 0] 0 $y MY] + $node_height}]

set y [expr {[place_sram [lindex $nodes 1] $east_x 0 R0] + $node_height}]
foreach leaf $leaves {
  set y [expr {[place_sram $leaf $east_x $y R0] + $leaf_height}]
}
set y [expr {max($y, $west_top)}]
puts [format "floorplan: channel %.2f um, link strip %.2f um" \
  [expr {$core_width - 2 * $node_width}] [expr {$core_height - $y}]]

# rows, taps and room for hold buffers
set macro_halo 1.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach master $sram_masters {
  foreach name [instances_of $master] {
    hold_room $name $macro_halo 4.0
  }
}

# pins
source flow/kfd_refine/pins.tcl

write_db build/$design/2_floorplan.odb
