# tclsh scripts/port_budgets.tcl LEVEL NETLIST OUT
lassign $argv level netlist out
set modes {func shift}

# ports of the level, from its netlist
set ports {}
set direction [dict create]
set stream [open $netlist]
set inside 0
while {[gets $stream line] >= 0} {
  if {[regexp "^module \\\\?$level\[ (\]" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*endmodule} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> dir msb lsb name]} {
    if {$msb eq ""} {
      lappend ports [list $name $name ""]
      dict set direction $name $dir
    } else {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend ports [list $name "$name\[$bit\]" $bit]
        dict set direction "$name\[$bit\]" $dir
      }
    }
  }
}
close $stream
if {[llength $ports] == 0} {
  puts stderr "port_budgets: no ports of module $level in $netlist"
  exit 1
}

# get_ports as the timer reads it: a pattern matches a whole bus by its name or one bit literally
proc match_ports {patterns filter} {
  global ports direction
  set found {}
  foreach pattern $patterns {
    set literal [string map {\[ \\\[ \] \\\]} $pattern]
    set matched 0
    foreach port $ports {
      lassign $port bus bit
      if {[string match $pattern $bus] || [string match $literal $bit]} {
        incr matched
        if {$filter eq "" || [dict get $direction $bit] eq $filter} {
          lappend found port:$bit
        }
      }
    }
    if {$matched == 0} {
      error "get_ports $pattern matches no port"
    }
  }
  return [lsort -unique $found]
}

proc bits {objects} {
  set names {}
  foreach object $objects {
    if {[string match port:* $object]} {
      lappend names [string range $object 5 end]
    }
  }
  return $names
}

proc note {mode bit text} {
  global notes
  dict lappend notes [list $mode $bit] $text
}

proc number {value} {
  set text [format %.2f $value]
  regsub {\.00$|(\.\d)0$} $text {\1} text
  return [expr {$text eq "-0" ? "0" : $text}]
}

# the constraint commands, recorded per mode and bit
proc sdc_get_ports {args} {
  set filter ""
  if {[lindex $args 0] eq "-filter"} {
    if {![regexp {direction\s*==\s*(\w+)} [lindex $args 1] -> filter]} {
      error "get_ports filter [lindex $args 1] not understood"
    }
    set args [lrange $args 2 end]
  }
  return [match_ports [concat {*}$args] $filter]
}

proc sdc_all_ports {dir} {
  global ports direction
  set found {}
  foreach port $ports {
    set bit [lindex $port 1]
    if {[dict get $direction $bit] eq $dir} {
      lappend found port:$bit
    }
  }
  return $found
}

proc sdc_create_clock {mode args} {
  global clocks clock_ports
  set name ""
  set targets {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -name {set name [lindex $args [incr i]]}
      -period {set period [lindex $args [incr i]]}
      -waveform {incr i}
      default {lappend targets {*}[lindex $args $i]}
    }
  }
  foreach bit [bits $targets] {
    if {$name eq ""} {
      set name $bit
    }
    dict set clocks $mode $name $period
    dict set clock_ports [list $mode $bit] $name
    note $mode $bit "clock source"
  }
}

proc sdc_port_delay {kind mode args} {
  global delays
  set clock ""
  set reference ""
  set corners {}
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock {set clock [lindex $args [incr i]]}
      -reference_pin {set reference [lindex $args [incr i]]}
      -min - -max {lappend corners [string range $word 1 end]}
      -add_delay {}
      -clock_fall - -rise - -fall {error "set_${kind}_delay $word is not read by this table"}
      default {lappend values $word}
    }
  }
  set clock [string map {clock: ""} $clock]
  if {[llength $corners] == 0} {
    set corners {min max}
  }
  set value [lindex $values 0]
  foreach bit [bits [concat {*}[lrange $values 1 end]]] {
    foreach corner $corners {
      dict set delays $mode $bit $corner $value
    }
    dict set delays $mode $bit kind $kind
    dict set delays $mode $bit clock $clock
    dict set delays $mode $bit reference $reference
  }
}

proc sdc_false_path {mode args} {
  set checks {setup hold}
  set objects {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -setup {set checks setup}
      -hold {set checks hold}
      -from - -to - -through {lappend objects {*}[lindex $args [incr i]]}
      default {error "set_false_path [lindex $args $i] is not read by this table"}
    }
  }
  foreach bit [bits $objects] {
    foreach check $checks {
      note $mode $bit "$check not timed"
    }
  }
}

proc sdc_max_delay {mode args} {
  set objects {}
  set ignored ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -from - -to - -through {lappend objects {*}[lindex $args [incr i]]}
      -ignore_clock_latency {set ignored " without clock latency"}
      default {set value $word}
    }
  }
  foreach bit [bits $objects] {
    note $mode $bit "max delay [number $value] ps$ignored"
  }
}

proc sdc_case_analysis {mode value objects} {
  foreach bit [bits $objects] {
    note $mode $bit "constant $value"
  }
}

# The sign-off helper gives the mean register arrival as a reference pin once a tree is built; the table only
# names that reference, so no timing session is needed.
proc sdc_mean_arrival {clock} {
  return [list -clock $clock -reference_pin mean_arrival]
}

proc sdc_source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "constraints source $file, which this table does not read"
  }
}

set clocks [dict create]
set clock_ports [dict create]
set delays [dict create]
set notes [dict create]
foreach mode $modes {
  set file constraints/$level.$mode.sdc
  set reader [interp create]
  $reader alias get_ports sdc_get_ports
  $reader alias all_inputs sdc_all_ports input
  $reader alias all_outputs sdc_all_ports output
  $reader alias get_clocks apply {{names} {lmap name $names {string cat clock: $name}}}
  $reader alias get_lib_cells apply {{args} {return libcell}}
  $reader alias current_design apply {{} {return design}}
  $reader alias create_clock sdc_create_clock $mode
  $reader alias set_input_delay sdc_port_delay input $mode
  $reader alias set_output_delay sdc_port_delay output $mode
  $reader alias set_false_path sdc_false_path $mode
  $reader alias set_max_delay sdc_max_delay $mode
  $reader alias set_case_analysis sdc_case_analysis $mode
  $reader alias at_mean_arrival sdc_mean_arrival
  $reader alias source sdc_source
  foreach command {set_clock_uncertainty set_timing_derate set_driving_cell set_load set_max_transition} {
    $reader alias $command apply {{args} {}}
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[catch {$reader eval $text} message]} {
    puts stderr "port_budgets: $file: $message"
    exit 1
  }
  interp delete $reader
}

# one row for each run of bits with the same budget
proc row {mode bit} {
  global clocks clock_ports delays notes direction
  set fields [list [dict get $direction $bit]]
  if {[dict exists $delays $mode $bit]} {
    set delay [dict get $delays $mode $bit]
    set clock [dict get $delay clock]
    if {![dict exists $delay min] || ![dict exists $delay max]} {
      error "$bit has no [expr {[dict exists $delay min] ? "max" : "min"}] delay in $mode"
    }
    set period [dict get $clocks $mode $clock]
    set low [dict get $delay min]
    set high [dict get $delay max]
    set reference [expr {[dict get $delay reference] eq "mean_arrival" ? "mean register arrival" : "ideal clock edge"}]
    set share [expr {[dict get $delay kind] eq "input" ? $low : -$low}]
    lappend fields $clock [number $period] [number $low] [number $high] \
      [number [expr {100.0 * $low / $period}]] [number [expr {100.0 * $high / $period}]] $reference [number $share]
  } elseif {[dict exists $clock_ports [list $mode $bit]]} {
    set clock [dict get $clock_ports [list $mode $bit]]
    lappend fields $clock [number [dict get $clocks $mode $clock]] "" "" "" "" "" ""
  } else {
    lappend fields "" "" "" "" "" "" "" ""
  }
  set text ""
  if {[dict exists $notes [list $mode $bit]]} {
    set text [join [dict get $notes [list $mode $bit]] "; "]
  }
  lappend fields $text
  return $fields
}

set lines [list "# generated by scripts/port_budgets.tcl from [join [lmap mode $modes {string cat constraints/$level.$mode.sdc}] { and }]"]
lappend lines "mode,port,direction,clock,period_ps,min_ps,max_ps,min_pct,max_pct,reference,hold_share_ps,note"
foreach mode $modes {
  set runs {}
  foreach port [lsort -index 0 $ports] {
    lassign $port bus bit index
    if {[catch {row $mode $bit} fields]} {
      puts stderr "port_budgets: $fields"
      exit 1
    }
    set last [lindex $runs end]
    if {$index ne "" && [lindex $last 0] eq $bus && [lindex $last 3] eq $fields} {
      lset runs end 2 $index
    } else {
      lappend runs [list $bus $index $index $fields]
    }
  }
  foreach run $runs {
    lassign $run bus first last fields
    if {$first eq ""} {
      set name $bus
    } elseif {$first == $last} {
      set name "$bus\[$first\]"
    } else {
      set name "$bus\[$first:$last\]"
    }
    lappend lines [join [concat $mode $name $fields] ,]
  }
}

set output [open $out w]
puts $output [join $lines \n]
close $output
