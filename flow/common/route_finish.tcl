# the router stops once its count of violations no longer falls, and a further call goes on
# from its wires; two more calls at most
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set call 0} {$call < 2 && [route_violations $report] > 0} {incr call} {
  puts "route: [route_violations $report] violations, routing again"
  detailed_route {*}$::all_args
}
