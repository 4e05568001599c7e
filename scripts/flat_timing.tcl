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

# setup and hold at the slow corner, hold also at the fast one
if {$corner eq "ss"} {
  set checks {setup max hold min}
} else {
  set checks {hold min}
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

# The top's port budgets count from the mean clock arrival at its own registers, as in its sign-off, where each
# partition is a timing model. Flat, the partitions' registers would pull that mean about 300 ps later, so the SDC is
# read with its reference found among the top's registers alone.
proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    return [list -clock $name]
  }
  set own {}
  set times {}
  dict for {pin corners} $pins {
    if {[regexp {^(u_screen[0-3]|u_refine)/} [get_full_name $pin]]} {
      continue
    }
    dict set own $pin $corners
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set mean [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set best ""
  set best_off 1e9
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $mean $corner]))}]
    }
    if {$off < $best_off} {
      set best_off $off
      set best $pin
    }
  }
  if {$best eq ""} {
    error "top_mean_arrival: no register of the top takes $name on a rising edge"
  }
  puts "port budgets of $name from [get_full_name $best], nearest the mean of [dict size $own] of the top's registers\
    ([join [lmap {corner time} $mean {format {%s %.1f ps} $corner [expr {$time * 1e12}]}] {, }])"
  return [list -clock $name -reference_pin $best]
}

# the top's constraints, on the built tree when there is one
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set sdc_text [read [set channel [open constraints/kfd_top.$mode.sdc]]]
close $channel
if {[regsub -all {\mat_mean_arrival\M} $sdc_text top_mean_arrival sdc_text] == 0} {
  error "constraints/kfd_top.$mode.sdc calls no at_mean_arrival"
}
set channel [open $tag.kfd_top.sdc w]
puts -nonewline $channel $sdc_text
close $channel
read_sdc $tag.kfd_top.sdc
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

  # The clock gates' SE pins then become endpoints of the scan enable, which the shift mode holds at 1 (the top's
  # sign-off sets it by case analysis, and the scan shift simulation never changes it while shifting). Its paths
  # are left untimed here as there.
  set_false_path -from [get_ports scan_en]
}

set paths [open $tag.paths.txt w]
set rows [open $tag.rows w]
set stage3 [open $tag.stage3 w]
set summary {}
foreach {check delay} $checks {
  # worst paths of every group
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
  # Loop stage 3 of each lane (the probe address logic, kfd_probe_addr) keeps 30 ps of setup slack at the slow corner
  # in every context, so that the clamp ECO fits there.
  foreach context [lsearch -all -inline $contexts u_screen*] {
    foreach lane {0 1} {
      set nets [get_nets -quiet "$context/g_lane\\\[$lane\\\].u_lane/u_probe*_addr/*"]
      if {![llength $nets]} {
        error "no net of $context lane $lane's probe address logic found"
      }
      sta::redirect_string_begin
      report_checks -path_delay $delay -through $nets -format full_clock_expanded -fields {slew cap input_pin} -digits 1
      set text [sta::redirect_string_end]
      puts $paths "$context lane $lane stage 3\n$text"
      if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "no path through $context lane $lane's probe address logic"
      }
      set floor [expr {$check eq "setup" ? 30.0 : 0.0}]
      puts $stage3 [join [list $context $lane $mode $corner $check $slack $floor [expr {$slack < $floor ? "MISSED" : "met"}]] \t]
    }
  }

  puts $rows [join [list all $mode $corner $check [format %.1f $total_wns] [format %.1f $total_tns] $total_violations \
    - - - - - - - [expr {$total_wns < 0 ? "MISSED" : "met"}]] \t]
  puts $rows "# $check: $timed of $endpoints endpoints timed"
  lappend summary "$mode $corner $check: WNS [format %.1f $total_wns] ps, TNS [format %.1f $total_tns] ps,\
      $total_violations violating endpoints, $timed of $endpoints endpoints timed"
}
close $stage3
close $rows
close $paths
puts [join $summary \n]
