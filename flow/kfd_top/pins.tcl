# AXI4, AXI4-Lite and the clocks on the north edge over the top region, the result stream on the east edge beside
# the south-east strip, and reset and test pins on the south edge under the south-west engine, clear of the keep-out.
set block [ord::get_db_block]
set refine_box [[$block findInst u_refine] getBBox]
set screen_box [[$block findInst u_screen2] getBBox]
set region_west [ord::dbu_to_microns [$refine_box xMin]]
set region_east [ord::dbu_to_microns [$refine_box xMax]]
set strip_top [ord::dbu_to_microns [$screen_box yMin]]
set test_west [expr {$keep_out + 2.0}]
set test_east [ord::dbu_to_microns [$screen_box xMax]]

set_io_pin_constraint -pin_names [ports_matching {m_axi_* s_axil_* irq clk lite_clk}] -region top:$region_west-$region_east
set_io_pin_constraint -pin_names [ports_matching {det_*}] -region right:0-$strip_top
set_io_pin_constraint -pin_names [ports_matching {rst_n lite_rst_n noc_rst_n test_mode scan_*}] -region bottom:$test_west-$test_east
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
