set design $::env(LEVEL)
set corner $::env(CORNER)
source flow/common/platform.tcl
source flow/$design/setup.tcl
set_thread_count 8

# one corner a session, or the fast view takes the slow clock-to-output
foreach lib [concat [stdcell_libs $corner {rvt lvt slvt}] $sram_libs] {
  read_liberty $lib
}
read_db build/$design/4_place.odb
set ::kfd_views 1
read_sdc constraints/$design.func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design build/$design/$design.$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers build/$design/$design.lef
}
