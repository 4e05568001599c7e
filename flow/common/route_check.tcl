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
