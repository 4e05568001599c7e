# Link and clock pins sit on the east edge, in the strips above and below the lane columns.
# The configuration bus and the test pins take the middle of the edge and reach the shared channel over the memories on M6.
set lane_bottom 1e9
set lane_top 0
foreach name [concat [instances_of fakeram_256x128] [instances_of fakeram_256x64]] {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set lane_bottom [expr {min($lane_bottom, [ord::dbu_to_microns [$box yMin]])}]
  set lane_top [expr {max($lane_top, [ord::dbu_to_microns [$box yMax]])}]
}
set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]

set_io_pin_constraint -pin_names [ports_matching {clk tile_*}] -region right:$lane_top-$die_top
set_io_pin_constraint -pin_names [ports_matching {surv_* hit_*}] -region right:0-$lane_bottom
set_io_pin_constraint -pin_names [ports_matching {cfg_* rst_n idle scan_*}] -region right:$lane_bottom-$lane_top
place_pins -hor_layers {M4 M6} -ver_layers {M5}
