# Hold repair leaves the paths from input ports to their registers (RSZ-0064), whatever their setup slack, so each
# such register input gets delay cells here, one at a time, while its hold slack is under the margin and its setup
# slack can pay for one more cell at SS and for the longer wire once legalization has moved it.
set input_hold_cell HB1xp67_ASAP7_75t_R
set input_hold_setup_cost 60.0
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

set inserted 0
set short 0
foreach pin [dict values $input_pins] {
  for {set cells 0} {$cells < 4} {incr cells} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $hold eq "INF" || $hold >= $hold_margin} {
      break
    }
    if {$setup eq "INF" || $setup < $input_hold_setup_cost} {
      incr short
      break
    }
    set name input_hold_$inserted
    insert_buffer -load_pins $pin -buffer_cell $input_hold_cell -buffer_name $name -net_name ${name}_net
    incr inserted
  }
}
puts "input hold: $inserted delay cells inserted, $short register inputs left without setup slack for more"
