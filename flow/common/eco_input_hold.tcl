# Delay cells at the link inputs in the ECO stage. The global route stage's rule (input_hold.tcl) takes a cell only
# where the register input has 60 ps of setup slack, since legalization later moves the cell and lengthens its wire;
# in kfd_screen's r18 that left the 94 link inputs that missed hold at FF after routing (-11.7 ps) without a cell.
# Here each cell goes beside its register and is kept only while the input's setup slack at SS, with the new wires
# estimated from their places, stays above eco_input_hold_setup_margin; otherwise it is taken out again. Short
# cells go in one at a time until hold reaches its margin, so no more setup is spent than hold needs: with HB1xp67
# (42 ps at SS, 18 ps at FF), 149 of 193 came out again in r19, and tile_data[45] ended at 37.4 ps of setup and
# -7.5 ps of hold after routing, room for a BUFx2 but not for it.
set eco_input_hold_cell BUFx2_ASAP7_75t_R
set eco_input_hold_setup_margin 10.0
set excluded [ports_matching {scan_en test_mode}]
foreach clock [all_clocks] {
  lappend excluded {*}[get_name [get_property $clock sources]]
}
set input_pins {}
foreach port [all_inputs] {
  if {[get_name $port] in $excluded} {
    continue
  }
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    dict set input_pins [get_full_name $pin] $pin
  }
}

set kept 0
set taken_out 0
set short 0
foreach {name pin} $input_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  for {set cells 0} {$cells < 4} {incr cells} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $hold eq "INF" || $hold >= $hold_margin} {
      break
    }
    if {$setup eq "INF" || $setup < $eco_input_hold_setup_margin} {
      incr short
      break
    }
    set cell_name eco_input_hold_[expr {$kept + $taken_out}]
    set iterm [sta::sta_to_db_pin $pin]
    set net_before [$iterm getNet]
    insert_buffer -load_pins $pin -buffer_cell $eco_input_hold_cell -buffer_name $cell_name \
      -net_name ${cell_name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[get_property $pin slack_max] >= $eco_input_hold_setup_margin} {
      incr kept
      continue
    }
    # undone by hand: remove_buffers, given one instance, removed every buffer of the block
    set new_net [$iterm getNet]
    set cell [[$new_net getFirstOutput] getInst]
    $iterm disconnect
    $iterm connect $net_before
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $new_net
    incr taken_out
    incr short
    break
  }
}
puts "eco input hold: $kept delay cells kept, $taken_out taken out again for setup,\
  $short register inputs left without setup slack for more"
