set step $::env(STEP)
set out $::env(OUT)
source flow/common/platform.tcl

# netlist and placement estimates of one placed level
if {$step eq "export"} {
  set level $::env(LEVEL)
  set_thread_count 1
  foreach lib [concat [stdcell_libs ss {rvt lvt slvt}] $sram_libs] {
    read_liberty $lib
  }
  read_db $::env(DB)
  set block [ord::get_db_block]

  # An instance named like a net makes that net's SPEF nodes (net:1) read as the instance's pins, so the
  # instance takes a new name in this copy.
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename [$inst getName]_instance
    }
  }

  write_verilog -remove_cells $tap_cell $out/$level.v
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $out/$level.spef
  exit
}

set mode $::env(MODE)
set corner $::env(CORNER)
set clocks $::env(CLOCKS)
set tag $out/$mode.$corner
sta::set_thread_count 1

# setup at the slow corner, hold at the fast one
if {$corner eq "ss"} {
  set check setup
  set delay max
} else {
  set check hold
  set delay min
}

proc spef_design {file} {
  set channel [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set design ""
  for {set line 0} {$line < 50 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)} $text -> design]} {
      break
    }
  }
  close $channel
  return $design
}

proc has_loads {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded [$edges has_next]
  $edges finish
  return $loaded
}

# inputs
set contexts {kfd_top u_screen0 u_screen1 u_screen2 u_screen3 u_refine}
array set level {
  kfd_top kfd_top u_screen0 kfd_screen u_screen1 kfd_screen u_screen2 kfd_screen u_screen3 kfd_screen
  u_refine kfd_refine
}
array set netlist $::env(NETLISTS)
array set spef $::env(SPEFS)
foreach {name file} [concat [array get netlist] [array get spef]] {
  if {![file readable $file]} {
    error "missing input for $name: $file"
  }
}
set problems {}

foreach lib [concat [stdcell_libs $corner {rvt lvt slvt}] $sram_libs] {
  read_liberty $lib
}

# both levels' netlists, so that each copy of a partition is expanded rather than read as its timing model
sta::redirect_string_begin
foreach name {kfd_screen kfd_refine kfd_top} {
  read_verilog $netlist($name)
}
link_design kfd_top
set messages [sta::redirect_string_end]
puts [join [lrange [split [string trim $messages] \n] 0 19] \n]
set count [regexp -all -line {^(Warning|Error)} $messages]
if {$count} {
  lappend problems "reading the netlists gave warnings or errors ($count)"
}
foreach context [lrange $contexts 1 end] {
  set cell [get_cells -quiet $context]
  if {![llength $cell] || [get_property $cell ref_name] ne $level($context) || ![llength [get_cells -quiet $context/*]]} {
    lappend problems "$context is not an expanded $level($context)"
  }
}

# parasitics of the top, then of each partition copy in its place
sta::redirect_string_begin
foreach context $contexts {
  set design [spef_design $spef($context)]
  if {$design ne $level($context)} {
    lappend problems "$spef($context) is of $design, not of $level($context) ($context)"
  }
  if {$context eq "kfd_top"} {
    read_spef $spef($context)
  } else {
    read_spef -path $context $spef($context)
  }
}
set messages [sta::redirect_string_end]
puts [join [lrange [split [string trim $messages] \n] 0 19] \n]
set count [regexp -all -line {^(Warning|Error)} $messages]
if {$count} {
  lappend problems "reading the parasitics gave warnings or errors ($count)"
}

# Drivers whose outputs reach nothing (spare gates, unused memory bits) have no SPEF net and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial"} {
    lappend unannotated $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      set pin [sta::get_port_pin $port]
    }
  }
  if {![llength $pin] || [has_loads $pin]} {
    lappend unannotated $name
  }
}
puts "unannotated nets: [llength $unannotated]"
foreach name [lrange $unannotated 0 19] {
  puts "  $name"
}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] unannotated nets"
}

if {[llength $problems]} {
  set channel [open $tag.rows w]
  foreach problem $problems {
    puts $channel "# not timed: $problem"
  }
  close $channel
  error "flat timing of $mode at $corner not run: [join $problems {; }]"
}

# the top's constraints, on the built tree when there is one
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/kfd_top.$mode.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The top's constraints name only its own memory master, because the partitions' masters are no cells of the
# top alone. Their typical-view derate is set here for the expanded partitions.
foreach master $sram_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so while shifting every register behind a
# clock gate would go untimed. The constant moves from the scan_en port to the scan flops' own SE pins.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# worst paths of every group
set paths [open $tag.paths.txt w]
sta::redirect_string_begin
report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pin} -digits 1
puts $paths [sta::redirect_string_end]
set total_wns [sta::worst_slack -$delay]
set total_tns [sta::total_negative_slack -$delay]
set total_violations [sta::endpoint_violation_count $delay]

# endpoints of each context
foreach context $contexts {
  set wns($context) ""
  set tns($context) 0.0
  set violations($context) 0
}
set endpoints 0
set timed 0
foreach pin [sta::endpoints] {
  incr endpoints
  set slack [get_property $pin slack_$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    continue
  }
  incr timed
  set context [lindex [split [get_full_name $pin] /] 0]
  if {$context ni $contexts} {
    set context kfd_top
  }
  if {$wns($context) eq "" || $slack < $wns($context)} {
    set wns($context) $slack
  }
  if {$slack < 0} {
    set tns($context) [expr {$tns($context) + $slack}]
    incr violations($context)
  }
}

# worst path through each link's pins of each instance; the top's own row takes its det_ and scan ports
set links {tile {tile_*} hit {hit_*} surv {surv_* surv?_*} cfg {cfg_*} det {det_*} scan {scan_in* scan_out*}
  control {rst_n idle merge_drop}}
set rows [open $tag.rows w]
foreach context $contexts {
  set row [list $context $mode $corner $check]
  set missed [expr {$wns($context) ne "" && $wns($context) < 0}]
  lappend row [expr {$wns($context) eq "" ? "none" : [format %.1f $wns($context)]}]
  lappend row [format %.1f $tns($context)] $violations($context)
  foreach {link patterns} $links {
    set through {}
    foreach pattern $patterns {
      if {$context eq "kfd_top"} {
        if {$link in {det scan}} {
          lappend through {*}[get_ports -quiet $pattern]
        }
      } else {
        lappend through {*}[get_pins -quiet $context/$pattern]
      }
    }
    if {![llength $through]} {
      lappend row -
      continue
    }
    sta::redirect_string_begin
    report_checks -path_delay $delay -through $through -format full_clock_expanded -fields {slew cap input_pin} \
      -digits 1
    set text [sta::redirect_string_end]
    puts $paths "$context $link\n$text"
    if {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
      lappend row $slack
      if {$slack < 0} {
        set missed 1
      }
    } else {
      lappend row none
    }
  }
  lappend row [expr {$missed ? "MISSED" : "met"}]
  puts $rows [join $row \t]
}
puts $rows [join [list all $mode $corner $check [format %.1f $total_wns] [format %.1f $total_tns] $total_violations \
  - - - - - - - [expr {$total_wns < 0 ? "MISSED" : "met"}]] \t]
puts $rows "# $timed of $endpoints endpoints timed"
close $rows
close $paths
puts "$mode $corner $check: WNS [format %.1f $total_wns] ps, TNS [format %.1f $total_tns] ps, $total_violations violating endpoints,\
  $timed of $endpoints endpoints timed"
