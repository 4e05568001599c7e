# Each lane gets a cluster of spare gates at the centre of its address stage cells, inputs tied low.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set clusters {}
foreach path [module_paths build/$design/1_synth.v $eco_module] {
  dict lappend clusters [lindex [split $path .] 0] {*}[cells_under $path]
}

set cluster 0
dict for {holder cells} $clusters {
  set x 0
  set y 0
  foreach name $cells {
    lassign [[$block findInst $name] getLocation] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  set x [expr {$x / [llength $cells]}]
  set y [expr {$y / [llength $cells]}]

  set tie [odb::dbInst_create $block $tie_master eco_spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block eco_spare_${cluster}_low]
  [$tie findITerm [lindex $tie_low 1]] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  set count 0
  foreach {master copies} $spare_cells {
    for {set copy 0} {$copy < $copies} {incr copy} {
      set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_spare_${cluster}_$count]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      incr count
    }
  }
  puts "spares: $count gates beside the address stage of $holder"
  incr cluster
}

# supplies first, since global_connect skips cells marked dont_touch
global_connect
set_dont_touch [get_cells eco_spare_*]
