# databases in the level's own folder, or in the one that LEVEL_DIR names (the clamp ECO's)
set level_dir build/$design
if {[info exists ::env(LEVEL_DIR)]} {
  set level_dir $::env(LEVEL_DIR)
}
# the hold round's database, or the one that FINISH_START names (the clamp ECO's, whose edits alone may change it)
set finish_start $level_dir/6_4_hold.odb
if {[info exists ::env(FINISH_START)]} {
  set finish_start $::env(FINISH_START)
}
read_db $finish_start
source $platform_dir/setRC.tcl

# Every row is filled, as the deck wants. A filler must match the threshold implant of the rows around it, so each
# fill cell is given in all three flavours.
set all_fill_cells {}
foreach cell $fill_cells {
  foreach flavour {R L SL} {
    lappend all_fill_cells [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $all_fill_cells
global_connect
check_placement -verbose

# A net whose port was handed to a corner buffer kept the port's name, and a netlist reader then takes it for the
# port's own bit, which showed as a loop and a second driver. Such nets get a name of their own.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[llength [$net getBTerms]] == 0 && [$block findBTerm $name] ne "NULL"} {
    $net rename ${name}_internal
    incr renamed
  }
}
puts "finish: $renamed nets named like a port renamed"

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells [concat $all_fill_cells $tap_cell] $level_dir/6_final.v

# reports on extracted parasitics, after the database is written because extraction drops the router's patches,
# and the SDC read after extraction, since it picks the register nearest the mean clock arrival
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_final.spef

# the timer takes the parasitics only from the SPEF, read once a corner (extracted in the session, every driver
# stayed unannotated)
foreach corner {ss ff} {
  read_spef -corner $corner $level_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set reports $level_dir/6_final
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 1 > $reports.setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
