# The router's violation report after a route: the number of violations it lists. A report that is missing or
# that holds a line this reader does not know stops the caller, so that no route passes unread.
proc route_violations {report} {
  if {![file exists $report]} {
    error "route check: no violation report $report"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox =)} $line]} {
      close $file
      error "route check: unread line in $report: $line"
    }
  }
  close $file
  return $count
}

# The sources (nets and instances) of each violation in a report, one list a violation, read as route_violations
# reads the report.
proc route_violation_sources {report} {
  route_violations $report
  set sources {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+srcs:\s*(.*)$} $line -> names]} {
      lappend sources [lsort [split [string trim $names]]]
    }
  }
  close $file
  return $sources
}
