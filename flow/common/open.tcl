set_thread_count $threads

# timing views: slow corner for setup, fast corner for hold
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [stdcell_libs $corner {rvt lvt slvt}] $sram_libs] {
    read_liberty -corner $corner $lib
  }
  foreach lib $block_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
