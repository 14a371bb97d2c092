# Overflow check after global routing

# Detailed routing starts only from a global route without overflow. The flow's last incremental route writes the
# first report, one entry for each gcell edge that is short of tracks. When the incremental routes after repair leave
# overflow, the nets around it are rerouted in a few more rounds before the check.
# The router writes a report only when overflow is left, so a route of this run that wrote none left no overflow.
proc overflow_in {report} {
  if {![file exists $report] || [file mtime $report] < [file mtime $::env(RESULTS_DIR)/4_cts.odb]} {
    puts "Global route check: the route wrote no congestion report at $report"
    return {0 0}
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set edges 0
  set tracks 0
  foreach {match congestion} [regexp -all -inline {congestion:(\d+)} $text] {
    incr edges
    incr tracks $congestion
  }
  if {[regexp -all {violation type} $text] != $edges} {
    utl::error FLW 931 "Global route check: $report holds entries without a congestion figure"
  }
  return [list $tracks $edges]
}

lassign [overflow_in $::env(REPORTS_DIR)/congestion_post_recover_power.rpt] tracks edges
puts "Global route check: $tracks tracks of overflow on $edges gcell edges after the incremental routes"
for {set round 1} {$edges > 0 && $round <= 5} {incr round} {
  set report $::env(REPORTS_DIR)/congestion_final_$round.rpt
  file delete -force $report
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report
  lassign [overflow_in $report] tracks edges
  puts "Global route check: $tracks tracks of overflow on $edges gcell edges after rerouting round $round"
}
if {$edges > 0} {
  utl::error FLW 932 "Global route check: $tracks tracks of overflow left on $edges gcell edges; detailed routing is not started"
}
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
