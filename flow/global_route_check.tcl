# Overflow check after global routing

# Detailed routing starts only from a global route without overflow. The flow's last incremental route writes the
# first report, one entry for each gcell edge that is short of tracks. When overflow is left, the cells under and
# beside each short edge get wider padding and are placed again, and the nets that moved are routed again, in a few
# rounds before the check. An incremental route with nothing moved would route nothing again.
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

# Boxes of the short gcell edges in a report, in database units
proc short_boxes {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    lappend boxes [list [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
      [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
  }
  return $boxes
}

# Movable standard cells that overlap a box widened by one gcell on each side
proc cells_near {box} {
  lassign $box x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMax] > $x1 - $width && [$bbox xMin] < $x2 + $width &&
        [$bbox yMax] > $y1 - $height && [$bbox yMin] < $y2 + $height} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
lassign [overflow_in $report] tracks edges
puts "Global route check: $tracks tracks of overflow on $edges gcell edges after the incremental routes"
set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
for {set round 1} {$edges > 0 && $round <= 5} {incr round} {
  # Pad the cells around each short edge one site more on each side, and place them again
  incr padding
  set cells {}
  foreach box [short_boxes $report] {
    lappend cells {*}[cells_near $box]
  }
  set cells [lsort -unique $cells]
  puts "Global route check: round $round pads [llength $cells] cells by $padding sites"
  global_route -start_incremental
  set_placement_padding -instances [get_cells $cells] -left $padding -right $padding
  detailed_placement

  # Drop the earlier route's markers, which a route that stores none would write again (GRT-1279)
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  set report $::env(REPORTS_DIR)/congestion_final_$round.rpt
  file delete -force $report
  global_route -end_incremental -congestion_report_file $report
  lassign [overflow_in $report] tracks edges
  puts "Global route check: $tracks tracks of overflow on $edges gcell edges after rerouting round $round"
}
if {$edges > 0} {
  utl::error FLW 932 "Global route check: $tracks tracks of overflow left on $edges gcell edges; detailed routing is not started"
}
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
