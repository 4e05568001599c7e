# Cells of a module that the floorplan gives an area of its own are moved into that area after global placement,
# keeping their relative places, and detailed placement legalizes them there. A fence would say the same, but the
# global placer spreads a fenced group past its region and the detailed placer does not bring it back.
foreach {pattern area} $module_areas {
  lassign [$area] target_x0 target_y0 target_x1 target_y1
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![$inst isFixed]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "module area: no cell matches $pattern"
  }
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set scale_x [expr {double($target_x1 - $target_x0) / max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set scale_y [expr {double($target_y1 - $target_y0) / max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min($target_x1 - $width, $target_x0 + int(($x - $x0) * $scale_x))}]
    set y [expr {min($target_y1 - $height, $target_y0 + int(($y - $y0) * $scale_y))}]
    $inst setLocation $x $y
  }
  puts "module areas: [llength $members] cells of $pattern moved into their area"
}
