set design $::env(LEVEL)
set corner $::env(CORNER)
set stage $::env(STAGE)
source flow/common/platform.tcl
source flow/$design/setup.tcl
set_thread_count $threads

# the level's own folder, or the one that LEVEL_DIR names (the clamp ECO's)
set level_dir build/$design
if {[info exists ::env(LEVEL_DIR)]} {
  set level_dir $::env(LEVEL_DIR)
}

# one corner a session, or the fast view takes the slow clock-to-output
foreach lib [concat [stdcell_libs $corner {rvt lvt slvt}] $sram_libs] {
  read_liberty $lib
}
read_db $level_dir/$stage.odb

# Routed views on extracted wires, placed ones on estimates, both ahead of the SDC, which picks the register nearest
# the mean clock arrival. Extracted in the session, every driver stayed unannotated in the timer and the views came
# out without wires, so the SPEF is read back.
if {$stage eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/$design.$corner.spef
  read_spef $level_dir/$design.$corner.spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::kfd_views 1
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$design.func.sdc
if {$stage ne "4_place"} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${design}_$corner -cell_name $design $level_dir/$design.$corner.lib

# The abstract gives each supply strap as abutting pieces of one to two top M7 pitches (10.8 um). The static drop
# analysis joins a block's supply pin at the centre of each of its rectangles, so with one rectangle a strap the
# whole block's current left the top's grid at the middle of the block. The metal is the same.
if {$corner eq "ss"} {
  set piece [ord::microns_to_dbu 10.8]
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set along [expr {$x1 - $x0 >= $y1 - $y0}]
        set length [expr {$along ? $x1 - $x0 : $y1 - $y0}]
        set count [expr {max(1, $length / $piece)}]
        for {set index 0} {$index < $count} {incr index} {
          set low [expr {$index * $length / $count}]
          set high [expr {($index + 1) * $length / $count}]
          if {$along} {
            odb::dbBox_create $bpin $layer [expr {$x0 + $low}] $y0 [expr {$x0 + $high}] $y1
          } else {
            odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $low}] $x1 [expr {$y0 + $high}]
          }
        }
      }
      $bpin setPlacementStatus $status
    }
  }
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
}
