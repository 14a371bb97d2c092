# Register positions by unit

proc map_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the LEF views and the DEF
foreach variable {CHECK_LEF CHECK_DATABASE CHECK_REPORT} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    map_fail "$variable is not set"
  }
}
foreach lef $::env(CHECK_LEF) {
  if {![file readable $lef]} { map_fail "CHECK_LEF: $lef cannot be read" }
  read_lef $lef
}
set def_file $::env(CHECK_DATABASE)
if {[file extension $def_file] ne ".def"} { map_fail "$def_file is not a DEF file" }
if {![file readable $def_file]} { map_fail "$def_file cannot be read" }
puts "Reading $def_file"
if {[catch {read_def $def_file} message]} { map_fail "$def_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { map_fail "$def_file holds no design" }
set dbu [$block getDbUnitsPerMicron]

# Units by name prefix
set units {
  u_control.u_ahb_slave u_control u_frame_control u_output_stream u_intake u_llr_banks
  u_ldpc_core.u_fetch u_ldpc_core.u_lane0 u_ldpc_core.u_lane1 u_ldpc_core.u_lane2 u_ldpc_core.u_lane3
  u_ldpc_core.u_scheduler u_check_store u_viterbi_core u_viterbi_core.u_path_metric_store
  u_viterbi_core.u_traceback
}
foreach unit $units {
  set x_list($unit) {}
  set y_list($unit) {}
}

# Collect register centres
# Registers are the scan flops, since every flop is exchanged for one. Spare flops carry the same masters, so they
# are told apart by name.
set registers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach unit $units {
    if {[string first "$unit." $name] == 0} {
      lappend x_list($unit) $x
      lappend y_list($unit) $y
    }
  }
}
puts "Registers: $registers"

# Value at a fraction of a sorted list, between its neighbours
proc quantile {sorted fraction} {
  set position [expr {$fraction * ([llength $sorted] - 1)}]
  set below [expr {int(floor($position))}]
  set above [expr {int(ceil($position))}]
  set low [lindex $sorted $below]
  set high [lindex $sorted $above]
  return [expr {$low + ($high - $low) * ($position - $below)}]
}

# Write the table
set report [open $::env(CHECK_REPORT) w]
set header [format "%-36s %9s %9s %9s %21s %21s" Unit Registers "Median x" "Median y" "x 10% to 90%" "y 10% to 90%"]
puts $report "Register centres in um, $def_file"
puts $report $header
puts $header
set empty {}
foreach unit $units {
  set count [llength $x_list($unit)]
  if {$count == 0} {
    lappend empty $unit
    set line [format "%-36s %9d" $unit 0]
  } else {
    set xs [lsort -real $x_list($unit)]
    set ys [lsort -real $y_list($unit)]
    set line [format "%-36s %9d %9.1f %9.1f %21s %21s" $unit $count [quantile $xs 0.5] [quantile $ys 0.5] \
      [format "%.1f to %.1f" [quantile $xs 0.1] [quantile $xs 0.9]] \
      [format "%.1f to %.1f" [quantile $ys 0.1] [quantile $ys 0.9]]]
  }
  puts $report $line
  puts $line
}
close $report

if {[llength $empty]} { map_fail "no register in [join $empty {, }]" }
puts "Unit map: [llength $units] units written to $::env(CHECK_REPORT)"
