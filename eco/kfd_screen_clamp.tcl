# The old logic of each kfd_probe_addr copy is found as the cone between the nets on its ports, which the block's
# synthesized netlist names, so that cells that repair added inside it count whatever their names.
set clamp_module kfd_probe_addr
set clamp_netlist [file dirname $eco_name]/$clamp_module.v
set start_netlist [file dirname $eco_start]/1_synth.v
set spare_reach [expr {15.0 * [$block getDbUnitsPerMicron]}]

proc normal_name {name} {
  return [string map {/ . \\ {}} $name]
}

proc regexp_quote {text} {
  regsub -all {[][\\$.*+?(){}^|]} $text {\\&} quoted
  return $quoted
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc liberty_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# worst slack through any of the nets, setup at SS or hold at FF
proc clamp_slack {nets check} {
  set sta_nets {}
  foreach net $nets {
    lappend sta_nets [get_nets [$net getName]]
  }
  set scene [expr {$check eq "max" ? "ss" : "ff"}]
  set paths [find_timing_paths -through $sta_nets -path_delay $check -scenes $scene]
  if {[llength $paths] == 0} {
    error "clamp: no $check path through [llength $nets] port nets"
  }
  return [get_property [lindex $paths 0] slack]
}

# gates and ports of the patched module
set file [open $clamp_netlist]
set text [read $file]
close $file
set text [string range $text [string first ";" $text [string first "module $clamp_module" $text]] end]
set ports {}
set declarations [regexp -all -inline {\n\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $text]
foreach {match direction msb lsb port} $declarations {
  if {$msb eq ""} {
    dict set ports $port $direction
  } else {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      dict set ports $port\[$bit\] $direction
    }
  }
}
set gates {}
foreach {match master name connections} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "clamp: $name in $clamp_netlist is a $master, which the library lacks"
  }
  set pins {}
  foreach {pin_match pin wire} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $connections] {
    lappend pins $pin [string trim $wire]
  }
  lappend gates [list $master [string trim $name _] $pins]
}
if {[regexp {\n\s*assign\s} $text]} {
  error "clamp: $clamp_netlist joins wires by assignment"
}
puts "clamp: $clamp_module has [llength $gates] gates and [dict size $ports] port bits"

# nets of the database by name, with hierarchy separators and escapes taken out
set nets_by_name {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_by_name [normal_name [$net getName]] $net
  }
}

# The spares are the cells whose inputs are all tied to a constant and whose outputs drive nothing.
set spares {}
foreach inst [$block getInsts] {
  set inputs 0
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      incr inputs
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$driver eq "" || [input_count [$driver getInst]] > 0} {
        set free 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [loads_of $net]] > 0} {
      set free 0
    }
  }
  if {$free && $inputs > 0} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
puts "clamp: [llength [concat {*}[dict values $spares]]] spare gates"

# cells of the database by name, the same way
set insts_by_name {}
foreach inst [$block getInsts] {
  dict set insts_by_name [normal_name [$inst getName]] $inst
}

proc scoped {scope name} {
  return [expr {$scope eq "" ? $name : "$scope.$name"}]
}

# A wire of a module in the synthesized netlist is found in the database by its name, or else, since repair can
# rename a net, by the cell pin that drove it there.
proc database_net {text scope wire} {
  global nets_by_name insts_by_name
  if {[dict exists $nets_by_name [scoped $scope $wire]]} {
    return [dict get $nets_by_name [scoped $scope $wire]]
  }
  set pattern [string cat {\.(\w+)\(\\?} [regexp_quote $wire] {\s*\)}]
  foreach {match pin} [regexp -all -inline -indices $pattern $text] {
    set header_end [string last "(\n" $text [lindex $match 0]]
    set header_start [string last "\n" $text [expr {$header_end - 1}]]
    regexp {^\s*(\S+)\s+(\S+)} [string range $text $header_start $header_end] -> master name
    set master [[ord::get_db] findMaster $master]
    set name [scoped $scope [string trim $name "\\ "]]
    set pin [string range $text {*}$pin]
    if {$master eq "NULL" || [$master findMTerm $pin] eq "NULL" || [[$master findMTerm $pin] getIoType] ne "OUTPUT"
        || ![dict exists $insts_by_name $name]} {
      continue
    }
    set net [[[dict get $insts_by_name $name] findITerm $pin] getNet]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return ""
}

# the net at the head of a buffer tree
proc buffer_tree_root {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [liberty_buffer [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    set driver [driver_of $net]
  }
  return $net
}

# port nets of each copy, from its instance in the synthesized netlist: an input at the head of its buffer tree, an
# output as its driver left it
set file [open $start_netlist]
set synthesized [read $file]
close $file
set copies {}
foreach path [module_paths $start_netlist $clamp_module] {
  set pattern [string cat {\n\s+\\} [regexp_quote $clamp_module\$$design.$path] {\s+\S+\s*\(([^;]*)\);}]
  if {![regexp -indices $pattern $synthesized match connections]} {
    error "clamp: no instance of $path in $start_netlist"
  }
  set parent_start [string last "\nmodule " $synthesized [lindex $match 0]]
  set parent_text [string range $synthesized $parent_start [string first endmodule $synthesized $parent_start]]
  set child_start [string first "module \\$clamp_module\$$design.$path " $synthesized]
  set child_text [string range $synthesized $child_start [string first endmodule $synthesized $child_start]]
  set parent [join [lrange [split $path .] 0 end-1] .]
  set port_nets {}
  set connections [string range $synthesized {*}$connections]
  foreach {match port expression} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $connections] {
    set bits [lreverse [split [string trim $expression "{} "] ,]]
    for {set bit 0} {$bit < [llength $bits]} {incr bit} {
      set name [expr {[dict exists $ports $port] ? $port : "$port\[$bit\]"}]
      set wire [string trim [lindex $bits $bit] " \\"]
      if {![dict exists $ports $name]} {
        error "clamp: $path has a port $name that the patched module lacks"
      }
      if {[dict get $ports $name] eq "input"} {
        set net [database_net $parent_text $parent $wire]
        if {$net ne ""} {
          set net [buffer_tree_root $net]
        }
      } else {
        set net [database_net $parent_text $parent $wire]
        if {$net eq ""} {
          set net [database_net $child_text $path $name]
        }
      }
      if {$net eq ""} {
        error "clamp: $path port $name on $wire has no net in the database"
      }
      dict set port_nets $name $net
    }
  }
  dict set copies $path [dict create port_nets $port_nets]
}

# The inputs of a copy are its input port nets and the nets behind buffers on them (repair and hold buffers),
# which stay in place. The cone of its old logic runs back from its output port nets to those inputs.
set cone_cells {}
dict for {path copy} $copies {
  set inputs {}
  set outputs {}
  dict for {port net} [dict get $copy port_nets] {
    if {[dict get $ports $port] eq "output"} {
      dict set outputs [$net getName] $port
      continue
    }
    set queue [list $net]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      dict set inputs [$net getName] $port
      foreach load [loads_of $net] {
        if {[liberty_buffer [$load getInst]]} {
          foreach output [output_nets [$load getInst]] {
            if {![dict exists $inputs [$output getName]]} {
              lappend queue $output
            }
          }
        }
      }
    }
  }

  set cone {}
  set fed {}
  set queue {}
  dict for {name port} $outputs {
    set driver [driver_of [$block findNet $name]]
    if {[dict exists $inputs $name] || $driver eq ""} {
      error "clamp: $path output $port is not driven from inside the copy"
    }
    lappend queue [$driver getInst]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {[dict exists $cone [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      error "clamp: the cone of $path reaches [$inst getName], a register or macro, outside its inputs"
    }
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "clamp: [$iterm getName] in the cone of $path is open"
      }
      if {[dict exists $inputs [$net getName]]} {
        dict lappend fed [dict get $inputs [$net getName]] [$net getName]
        continue
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        error "clamp: the cone of $path reaches [$net getName], which no cell drives"
      }
      # a tie cell stays, since it has no input
      if {[input_count [$driver getInst]] > 0} {
        lappend queue [$driver getInst]
      }
    }
  }
  dict set copies $path inputs $inputs
  dict set copies $path outputs $outputs
  dict set copies $path fed $fed
  dict set copies $path cone [dict keys $cone]
  dict set copies $path centre [centre_of [dict values $cone]]
  set cone_cells [dict merge $cone_cells $cone]
}

# nothing outside the cones may read their inner nets
set port_outputs {}
dict for {path copy} $copies {
  set port_outputs [dict merge $port_outputs [dict get $copy outputs]]
}
dict for {name inst} $cone_cells {
  foreach net [output_nets $inst] {
    foreach load [loads_of $net] {
      if {![dict exists $port_outputs [$net getName]] && ![dict exists $cone_cells [[$load getInst] getName]]} {
        error "clamp: [$load getName] outside the address stage reads [$net getName] of $name"
      }
    }
  }
}

# slack of each lane's address stage before the edit
set clamp_lanes {}
dict for {path copy} $copies {
  foreach name [dict keys [dict get $copy outputs]] {
    dict lappend clamp_lanes [lindex [split $path .] 0] [$block findNet $name]
  }
}
set clamp_slack_before {}
dict for {lane nets} $clamp_lanes {
  dict set clamp_slack_before $lane [list [clamp_slack $nets max] [clamp_slack $nets min]]
}

# old logic out
dict for {path copy} $copies {
  set inner {}
  set removed {}
  foreach name [dict get $copy cone] {
    set inst [$block findInst $name]
    foreach net [output_nets $inst] {
      if {![dict exists $port_outputs [$net getName]]} {
        lappend inner $net
      }
    }
    dict incr removed [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $inner] {
    odb::dbNet_destroy $net
  }
  dict set copies $path removed $removed
}

# New gates are placed where their wires are shortest: each starts at the old logic's centre and then, some rounds
# over, moves to the middle of the cells that its nets join, the cells outside the copy holding still. Left at the
# centre, the first ECO run (r21) routed lane 0's clamp 35 um away from both the inverter that fed it and the gate
# that it fed, and the address stage missed setup by 55.8 ps at SS. A gate then goes on a free spare of its type
# within 15 um of its place where there is one, nearest first. An input is taken from whichever of its nets fed most
# of the old gates.
set clamp_place_rounds 40
proc pin_neighbours_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [[$other getInst] getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    return [$inst getLocation]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set clamp_input_pins {}
dict for {path copy} $copies {
  set prefix [string map {[ \\[ ] \\]} [join [lrange [split $path .] 0 end-1] .]]/[lindex [split $path .] end]
  lassign [dict get $copy centre] centre_x centre_y
  set wires {}
  dict for {port net} [dict get $copy port_nets] {
    dict set wires $port $net
    if {[dict exists [dict get $copy fed] $port]} {
      set counts {}
      foreach name [dict get [dict get $copy fed] $port] {
        dict incr counts $name
      }
      dict set wires $port [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
    }
  }
  set new_gates {}
  foreach gate $gates {
    lassign $gate master name pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix/clamp_$name]
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    foreach {pin wire} $pins {
      if {![dict exists $wires $wire]} {
        dict set wires $wire [odb::dbNet_create $block $prefix/clamp_net_[string trim $wire _]]
      }
      [$inst findITerm $pin] connect [dict get $wires $wire]
    }
    lappend new_gates [list $inst $master $pins]
  }
  for {set round 0} {$round < $clamp_place_rounds} {incr round} {
    foreach record $new_gates {
      set inst [lindex $record 0]
      $inst setLocation {*}[pin_neighbours_centre $inst]
    }
  }
  set added 0
  set on_spares {}
  foreach record $new_gates {
    lassign $record inst master pins
    lassign [$inst getLocation] place_x place_y
    set spare ""
    set distance $spare_reach
    foreach candidate [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}] {
      lassign [$candidate getLocation] x y
      set candidate_distance [expr {hypot($x - $place_x, $y - $place_y)}]
      if {$candidate_distance <= $distance} {
        set spare $candidate
        set distance $candidate_distance
      }
    }
    if {$spare ne ""} {
      dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $spare]
      $spare setDoNotTouch 0
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
        }
      }
      foreach {pin wire} $pins {
        set net [[$inst findITerm $pin] getNet]
        [$inst findITerm $pin] disconnect
        [$spare findITerm $pin] connect $net
      }
      odb::dbInst_destroy $inst
      set inst $spare
      lappend on_spares [$spare getName]
    }
    foreach {pin wire} $pins {
      if {[dict exists $ports $wire] && [dict get $ports $wire] eq "input"} {
        lappend clamp_input_pins [list $prefix [$inst findITerm $pin]]
      }
    }
    incr added
  }
  set removed [lmap {master count} [dict get $copy removed] {string cat $count " " [regsub {_ASAP7.*} $master {}]}]
  puts [format "clamp: %s at (%.2f, %.2f) um: %d cells removed (%s), %d gates added, %d of them on spares%s" \
    $path [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] [llength [dict get $copy cone]] \
    [join $removed ", "] $added [llength $on_spares] [expr {[llength $on_spares] ? " ([join $on_spares {, }])" : ""}]]
}

# Buffers on the inputs that fed only the old logic go too.
set swept {}
set dead 1
while {$dead} {
  set dead 0
  dict for {path copy} $copies {
    foreach name [dict keys [dict get $copy inputs]] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver [driver_of $net]
      if {$driver ne "" && [liberty_buffer [$driver getInst]]} {
        lappend swept [[$driver getInst] getName]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set dead 1
      }
    }
  }
}
puts "clamp: [llength $swept] input buffers left without loads removed $swept"

# The low bound is the window origin itself, so the clamp has short paths from the origin registers, and from the
# sign bits that select it, to the memories' address pins and the byte registers. Each input pin of the new gates
# gets delay cells, one at a time, while its hold slack is under the margin and its setup slack can pay for one more
# cell at SS and for its wire.
set clamp_hold_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set clamp_hold_setup_cost 60.0
set hold_cells 0
set hold_short 0
foreach input $clamp_input_pins {
  lassign $input prefix iterm
  for {set cells 0} {$cells < 4} {incr cells} {
    set pin [sta::find_pin [$iterm getName]]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "INF" || $hold >= $hold_margin} {
      break
    }
    if {$setup < $clamp_hold_setup_cost} {
      incr hold_short
      break
    }
    set cell [odb::dbInst_create $block $clamp_hold_cell $prefix/clamp_hold_$hold_cells]
    set delayed [odb::dbNet_create $block $prefix/clamp_delayed_$hold_cells]
    set net [$iterm getNet]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $iterm connect $delayed
    $cell setLocation {*}[[$iterm getInst] getLocation]
    $cell setPlacementStatus PLACED
    incr hold_cells
  }
}
global_connect
puts "clamp: $hold_cells delay cells on the new gates' inputs, $hold_short inputs short of hold and of setup slack"

# each lane's address stage on the estimated wires of the legal places, against its slack before the edit
proc eco_edit_report {reports} {
  global clamp_lanes clamp_slack_before
  foreach check {setup hold} {
    close [open ${reports}_clamp.$check.txt w]
  }
  dict for {lane nets} $clamp_lanes {
    lassign [dict get $clamp_slack_before $lane] setup hold
    puts [format "clamp: %s address stage, setup at SS %.1f ps and hold at FF %.1f ps before the edit, %.1f ps and\
      %.1f ps estimated after it" $lane $setup $hold [clamp_slack $nets max] [clamp_slack $nets min]]
    set sta_nets [lmap net $nets {get_nets [$net getName]}]
    report_checks -through $sta_nets -path_delay max -scenes ss -fields {slew cap fanout input_pin} -digits 1 \
      >> ${reports}_clamp.setup.txt
    report_checks -through $sta_nets -path_delay min -scenes ff -digits 1 >> ${reports}_clamp.hold.txt
  }
}
