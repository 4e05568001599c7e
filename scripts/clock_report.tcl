set level $::env(LEVEL)
set database $::env(DB)
set corner $::env(CORNER)
set out_dir $::env(OUT)
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)}]
source flow/common/platform.tcl
source flow/$level/setup.tcl
set_thread_count 4

set partitions {kfd_screen kfd_refine}
set link_limit 30.0
set port_share 0.05
set test_ports {clk lite_clk scan_in* scan_out* scan_en test_mode}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "clock-report: FAIL $message"
}

# one line of the summary table: target, limit, figure, result
proc row {target limit figure result} {
  global corner
  puts "clock-report: row [join [list "$target $corner" $limit $figure $result] |]"
}

proc finish {} {
  global failures level corner
  if {[llength $failures]} {
    puts "clock-report: $level $corner FAILED, [llength $failures] faults"
    exit 1
  }
  puts "clock-report: $level $corner passed"
  exit 0
}

# one corner a session, with the partitions' timing views of that corner at the top
foreach lib [concat [stdcell_libs $corner {rvt lvt slvt}] $sram_libs] {
  read_liberty $lib
}
if {$level ni $partitions} {
  foreach partition $partitions {
    read_liberty build/$partition/$partition.$corner.lib
  }
}
read_db $database
set block [ord::get_db_block]

# The port delays are not needed for clock arrivals, so the constraints are read as before the tree and the clocks
# propagated afterwards.
set clock_tree_built 0
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

proc sink_kind {inst} {
  global sram_masters
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
    return partition
  }
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
    return register
  }
  if {$master in $sram_masters} {
    return memory
  }
  if {[string match {ICG*} $master]} {
    return gate
  }
  return ""
}

proc pin_inst {name} {
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# midway between the early and late arrival of the rising edge
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# port bits that carry data between the levels or to the outside
proc data_ports {} {
  global test_ports
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set skip 0
    foreach pattern $test_ports {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend names $name
    }
  }
  return $names
}

# flops on the paths of a pin, downstream of an input and upstream of an output
proc port_flops {pin direction} {
  global sink_of
  if {$direction eq "in"} {
    set found [get_fanout -from $pin -endpoints_only -flat]
  } else {
    set found [get_fanin -to $pin -startpoints_only -flat]
  }
  set flops {}
  foreach end $found {
    set name [pin_inst [get_full_name $end]]
    if {[info exists sink_of($name)] && $sink_of($name) eq "register"} {
      lappend flops $name
    }
  }
  return [lsort -unique $flops]
}

foreach cell [get_cells *] {
  set sink_of([get_full_name $cell]) [sink_kind [sta::sta_to_db_inst $cell]]
}

# The self-test hangs one register on a link straight on the clock port, as if the tree had missed it, and
# the report must find both the missing tree and, at the top, the link out of balance.
if {$self_test} {
  set victim ""
  if {$level in $partitions} {
    foreach name [data_ports] {
      set port [get_ports $name]
      set flops [port_flops $port [expr {[get_property $port direction] eq "input" ? "in" : "out"}]]
      if {[llength $flops]} {
        set victim [lindex $flops 0]
        break
      }
    }
  } else {
    foreach inst [$block getInsts] {
      if {[sink_kind $inst] ne "partition"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk rst_n}} {
          set pin [[$iterm getMTerm] getName]
          set flops [port_flops [get_pins [$inst getName]/$pin] out]
          if {[llength $flops]} {
            set victim [lindex $flops 0]
            regsub {\[\d+\]$} $pin {} group
            puts "clock-report: self-test link [$inst getName] $group"
            break
          }
        }
      }
      if {$victim ne ""} {
        break
      }
    }
  }
  set clock_pin [[sta::sta_to_db_inst [get_cells $victim]] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$block findBTerm clk] getNet]
  puts "clock-report: self-test moved the clock pin of $victim onto the clk port"
}

# a routed database is extracted, a placed one estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} else {
  # clock wires as the clock tree step estimates them, since the tree is routed mostly on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock-report: $level at $corner, $database, parasitics $parasitics"

# A built tree has buffers below each clock port and no sink left on the port net. The delay cells that balance
# lite_clk against clk stand first below its port, so the walk passes through them.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set root [[$block findBTerm $name] getNet]
  set on_root 0
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [sink_kind [$iterm getInst]] ne ""} {
      incr on_root
    }
  }
  set buffers 0
  set levels 0
  set nets [list $root]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master] ||
            [string match {ICG*} $master]} {
          dict set seen [$inst getName] 1
          if {![string match {ICG*} $master]} {
            incr buffers
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $next]} {
      incr levels
    }
    set nets $next
  }
  puts "clock-report: $name tree of $buffers buffers and inverters in $levels levels, $on_root sinks on the port net"
  set result pass
  if {$buffers == 0} {
    fail "$name has no clock tree"
    set result fail
  } elseif {$on_root} {
    fail "$name has $on_root sinks straight on its port, outside the tree"
    set result fail
  }
  row "$name tree" built "$buffers buffers, $levels levels" $result
}

# insertion delay and skew per clock, registers and memories apart
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach kind {register memory partition} {
    set sink_times($kind) {}
  }
  foreach pin [all_registers -clock $name -clock_pins] {
    set inst [pin_inst [get_full_name $pin]]
    set kind $sink_of($inst)
    set time [arrival $pin]
    if {$kind in {register memory partition} && $time ne ""} {
      lappend sink_times($kind) $time
      set arrival_of($inst) $time
      set clock_of($inst) $name
    }
  }
  if {![llength $sink_times(register)]} {
    fail "$name reaches no register"
    continue
  }
  foreach kind {register memory} {
    if {[llength $sink_times($kind)]} {
      lassign [stats $sink_times($kind)] low mean high
      puts [format "clock-report: %s %s pins %d, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
        $name $kind [llength $sink_times($kind)] $low $mean $high [expr {$high - $low}]]
      row "$name $kind insertion" "" [format "%.1f / %.1f / %.1f ps" $low $mean $high] info
      row "$name $kind skew" "" [format "%.1f ps" [expr {$high - $low}]] info
      set insertion($name,$kind) [list $low $mean $high]
    }
  }
}

# Registers on the paths of each port bit, relative to the clock port, for the top's link check. A level
# without a proper tree leaves no such report, so that the top cannot take stale arrivals from it.
set port_name $out_dir/$level.$corner.ports
if {$self_test} {
  set port_name $out_dir/$level.$corner.self.ports
}
file delete $port_name
if {[llength $failures]} {
  set port_name /dev/null
}
set port_file [open $port_name w]
set clock_offset [arrival [sta::find_pin clk]]
puts $port_file [list database $database]
if {[info exists insertion(clk,register)]} {
  puts $port_file [list insertion {*}[lmap value $insertion(clk,register) {expr {$value - $clock_offset}}]]
}
set groups {}
set port_registers {}
foreach name [data_ports] {
  set port [get_ports $name]
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  set port_times {}
  regsub {\[\d+\]$} $name {} group
  foreach flop [port_flops $port $direction] {
    if {[info exists arrival_of($flop)]} {
      lappend port_times $arrival_of($flop)
      dict set port_registers $clock_of($flop) $flop $arrival_of($flop)
      dict set groups $group $flop $arrival_of($flop)
    }
  }
  if {[llength $port_times]} {
    lassign [stats $port_times] low mean high
    puts $port_file [list $name [expr {$low - $clock_offset}] [expr {$mean - $clock_offset}] [expr {$high - $clock_offset}]]
  }
}
close $port_file

# Port registers against their mean are reported only, because the sign-off command holds them to 5% of the period.
dict for {name members} $port_registers {
  lassign [stats [dict values $members]] low mean high
  set period [get_property [get_clocks $name] period]
  puts [format "clock-report: %s port registers %d, mean %.1f ps, spread %+.1f %+.1f ps against %.1f ps" \
    $name [dict size $members] $mean [expr {$low - $mean}] [expr {$high - $mean}] [expr {$port_share * $period}]]
  row "$name port registers" "" [format "%+.1f / %+.1f ps of mean" [expr {$low - $mean}] [expr {$high - $mean}]] info
}
dict for {group members} $groups {
  lassign [stats [dict values $members]] low group_mean high
  puts [format "clock-report: port %s, registers %d, min %.1f mean %.1f max %.1f ps" $group [dict size $members] $low $group_mean $high]
}

if {$level in $partitions} {
  finish
}

# Every partition pin at the top is one end of a link. A partition's register is taken at the arrival on the
# partition's clock pin plus its own arrival from the partition's report of the same corner.
set partition_insts {}
foreach inst [$block getInsts] {
  if {[sink_kind $inst] eq "partition"} {
    lappend partition_insts $inst
  }
}
set links_complete 1
foreach partition $partitions {
  set file_name $out_dir/$partition.$corner.ports
  if {![file exists $file_name]} {
    fail "no clock report of $partition at $corner, so its registers' arrival is unknown"
    set links_complete 0
    continue
  }
  set file [open $file_name]
  foreach line [split [string trim [read $file]] \n] {
    set inside($partition,[lindex $line 0]) [lrange $line 1 end]
  }
  close $file
  puts "clock-report: $partition arrivals from its report on $inside($partition,database)"
}

proc effective {inst pin} {
  global inside
  set master [[$inst getMaster] getName]
  set key $master,$pin
  if {![info exists inside($key)]} {
    return {}
  }
  set base [arrival [get_pins [$inst getName]/clk]]
  return [lmap value $inside($key) {expr {$base + $value}}]
}

foreach inst $partition_insts {
  set instance [$inst getName]
  set master [[$inst getMaster] getName]
  set pin_arrival [arrival [get_pins $instance/clk]]
  # the insertion delay that the partition's timing view states, which the top's tree was built against
  set file [open build/$master/$master.$corner.lib]
  set view_insertion unknown
  if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} [read $file] -> view_insertion]} {
    set view_insertion [format %.1f $view_insertion]
  }
  close $file
  if {[info exists inside($master,insertion)]} {
    lassign $inside($master,insertion) low mean high
    puts [format "clock-report: %s clock pin %.1f ps, own insertion min %.1f mean %.1f max %.1f ps, registers at %.1f to %.1f ps, timing view %s ps" \
      $instance $pin_arrival $low $mean $high [expr {$pin_arrival + $low}] [expr {$pin_arrival + $high}] $view_insertion]
    row "$instance registers" "" [format "%.1f + %.1f = %.1f ps" $pin_arrival $mean [expr {$pin_arrival + $mean}]] info
  }
}

set link_worst {}
foreach inst $partition_insts {
  set instance [$inst getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} || $pin eq "clk" || [string match {scan_*} $pin]} {
      continue
    }
    set here [effective $inst $pin]
    if {![llength $here]} {
      continue
    }
    lassign $here here_low here_mean here_high

    # the far end: top registers, or the pin of another partition for a partition output
    set far {}
    if {[$iterm isInputSignal]} {
      foreach flop [port_flops [get_pins $instance/$pin] out] {
        if {[info exists arrival_of($flop)]} {
          lappend far $arrival_of($flop) $arrival_of($flop)
        }
      }
    } else {
      foreach end [get_fanout -from [get_pins $instance/$pin] -endpoints_only -flat] {
        set end_pin [get_full_name $end]
        set end_name [pin_inst $end_pin]
        if {![info exists sink_of($end_name)]} {
          continue
        }
        if {$sink_of($end_name) eq "register" && [info exists arrival_of($end_name)]} {
          lappend far $arrival_of($end_name) $arrival_of($end_name)
        } elseif {$sink_of($end_name) eq "partition"} {
          set end_inst [sta::sta_to_db_inst [get_cells $end_name]]
          lassign [effective $end_inst [string range $end_pin [expr {[string last / $end_pin] + 1}] end]] low mean high
          if {$low ne ""} {
            lappend far $low $high
          }
        }
      }
    }
    if {![llength $far]} {
      continue
    }
    set far_low [tcl::mathfunc::min {*}$far]
    set far_high [tcl::mathfunc::max {*}$far]
    set difference [expr {max($far_high - $here_low, $here_high - $far_low)}]
    regsub {\[\d+\]$} $pin {} group
    set key "$instance $group"
    if {![dict exists $link_worst $key] || [lindex [dict get $link_worst $key] 0] < $difference} {
      dict set link_worst $key [list $difference $here_mean [expr {($far_low + $far_high) / 2.0}]]
    }
  }
}

if {![dict size $link_worst]} {
  fail "no link between the top and a partition was found"
  set links_complete 0
}
set worst 0.0
dict for {key values} $link_worst {
  lassign $values difference here_mean far_mean
  lassign $key instance group
  puts [format "clock-report: link %s %s, partition registers at %.1f ps, far end at %.1f ps, worst pair %.1f ps" \
    $instance $group $here_mean $far_mean $difference]
  set worst [expr {max($worst, $difference)}]
  if {$difference > $link_limit} {
    fail [format "link %s %s has registers %.1f ps apart, more than %.0f ps" $instance $group $difference $link_limit]
  }
}
puts [format "clock-report: links %d, worst pair %.1f ps, limit %.0f ps" [dict size $link_worst] $worst $link_limit]
set figure [format "%.1f ps" $worst]
if {![dict size $link_worst]} {
  set figure "not measured"
}
row "link arrival" [format "%.0f ps" $link_limit] $figure [expr {$worst > $link_limit || !$links_complete ? "fail" : "pass"}]
finish
