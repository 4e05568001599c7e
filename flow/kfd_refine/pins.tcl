# The survivor links enter beside the strip above the memory columns, from the engines on either side.
# The detection records leave low on the east edge, near the result port in the south-east strip, so that they stay
# out of the channel that the east engines' links fill: just above the node memory that stands at the foot of that
# edge, beside the strip that the narrower leaf memories leave free, so that their registers and port buffers stand
# next to the pins. Pins beside the node memory itself left those cells 30 to 60 um away on its far side, and the
# detection outputs 265 ps short at global routing. The scan chains meet the top's test pins in the south-west strip
# at the foot of the west edge. The configuration bus comes in from the top region.
set columns_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set columns_top [expr {max($columns_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set strip_bottom [expr {$columns_top + 1.0}]

# the top of the memory at the foot of the east edge
set core [[ord::get_db_block] getCoreArea]
set det_bottom 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] >= [$core xMax] - [ord::microns_to_dbu 1.0] &&
      [$box yMin] <= [$core yMin] + [ord::microns_to_dbu 1.0]} {
    set det_bottom [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]
  }
}
set det_top [expr {$det_bottom + 40.0}]

set_io_pin_constraint -pin_names [ports_matching {surv0_* surv2_*}] -region left:$strip_bottom-$die_top
set_io_pin_constraint -pin_names [ports_matching {surv1_* surv3_*}] -region right:$strip_bottom-$die_top
set_io_pin_constraint -pin_names [ports_matching {det_*}] -region right:$det_bottom-$det_top
set_io_pin_constraint -pin_names [ports_matching {scan_*}] -region left:0-36.0
set_io_pin_constraint -pin_names [ports_matching {clk rst_n cfg_* idle merge_drop}] -region top:*
place_pins -hor_layers {M4 M6} -ver_layers {M5}
