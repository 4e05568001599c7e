# instance names of one master, optionally under one hierarchy prefix, sorted
proc instances_of {master {prefix ""}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# the first hierarchy level of each instance, sorted
proc holders_of {names} {
  set holders {}
  foreach name $names {
    lappend holders [lindex [split $name /] 0]
  }
  return [lsort -dictionary -unique $holders]
}

# Place a macro at core coordinates, x snapped to the site grid and y up to the next row, and return that y,
# so that a stack of macros can be built from the snapped positions without overlap.
proc place_sram {name x y orientation} {
  global site_width row_height
  set core [[ord::get_db_block] getCoreArea]
  set origin_x [ord::dbu_to_microns [$core xMin]]
  set origin_y [ord::dbu_to_microns [$core yMin]]
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {ceil($y / $row_height - 1e-6) * $row_height}]
  place_macro -macro_name $name -location [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] -orientation $orientation
  return $y
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# port names that match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Soft blockage along the pin edge of a placed macro: the placer keeps out, and the hold buffers added after the clock tree may go in.
proc hold_room {name halo width} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set x_min [ord::dbu_to_microns [$box xMin]]
  set x_max [ord::dbu_to_microns [$box xMax]]
  set y_min [ord::dbu_to_microns [$box yMin]]
  set y_max [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] in {R0 MX}} {
    set region [list [expr {$x_min - $halo - $width}] $y_min [expr {$x_min - $halo}] $y_max]
  } else {
    set region [list [expr {$x_max + $halo}] $y_min [expr {$x_max + $halo + $width}] $y_max]
  }
  create_blockage -region $region -soft
}

# dotted hierarchy paths of the instances of a kept module, read from the uniquified module names of the netlist
proc module_paths {netlist module} {
  set paths {}
  set file [open $netlist]
  foreach line [split [read $file] \n] {
    if {[regexp "^module \\\\$module\\$\[^.\]+\\.(\\S+) " $line -> path]} {
      lappend paths $path
    }
  }
  close $file
  return [lsort -dictionary $paths]
}

# cells inside one dotted hierarchy path, whichever levels were flattened; the database escapes brackets in names
proc cells_under {path} {
  set names {}
  set prefix $path.
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length $length $prefix [string map {/ . \\ {}} [$inst getName]]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
