# Check-node stage balance

source [file join [file dirname [file normalize [info script]]] read_design.tcl]

# Parasitics: extracted, estimated from the placement, or none for a bare netlist
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [check_files CHECK_SPEF]
  puts "Parasitics: reading $spef"
  read_spef $spef
} elseif {$placed} {
  set rc_script [check_files CHECK_RC]
  puts "Parasitics: estimated from the placement with $rc_script"
  source $rc_script
  estimate_parasitics -placement
} else {
  puts "Parasitics: none, the netlist's wires have no delay"
}

# Functional constraints, with the clocks through the built tree after clock tree synthesis
set propagated [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED) eq "1"}]
set sdc_file [check_files CHECK_SDC]
puts "Reading $sdc_file"
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$propagated} {
  puts "Clocks: propagated"
  set_propagated_clock [all_clocks]
} else {
  puts "Clocks: ideal"
}

# Limit from the compute clock
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
  check_fail "the constraints define no clock clk"
}
set period [get_property $clock period]
set limit [expr {0.3 * $period}]
puts [format "Limit: 30%% of the %.3f ns clk period, %.3f ns" $period $limit]

# Register names of the lane stages
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}
set lane_pattern {u_ldpc_core.u_lane*.stage%d_*}

# Bank pins of the SRAM-pin stages
set banks [get_cells -hierarchical * -filter "ref_name == RM_IHPSG13_2P_512x16_c2_bm_bist"]
if {[llength $banks] != 4} {
  check_fail "[llength $banks] bank macros found, 4 expected"
}
set bank_pins(0) {A_ADDR* A_MEN A_REN}
set bank_pins(6) {B_ADDR* B_DIN* B_BM* B_MEN B_WEN}

# Endpoints of each measured stage
foreach stage {0 2 3 4 5 6} {
  set endpoints($stage) {}
  if {[info exists bank_pins($stage)]} {
    foreach bank $banks {
      foreach pin_pattern $bank_pins($stage) {
        lappend endpoints($stage) {*}[get_pins "[get_full_name $bank]/$pin_pattern"]
      }
    }
  } else {
    foreach cell [get_cells [format $lane_pattern $stage]] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend endpoints($stage) {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
      }
    }
  }
  puts "Stage $stage: [llength $endpoints($stage)] endpoints"
  if {![llength $endpoints($stage)]} {
    check_fail "stage $stage has no endpoints"
  }
}

# Worst arrival and slack of each stage
# An endpoint without an arrival is not timed, so the stage's worst arrival would be unknown.
set failures 0
foreach stage {0 2 3 4 5 6} {
  set worst($stage) -1e9
  set worst_slack($stage) 1e9
  set untimed {}
  foreach pin $endpoints($stage) {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      check_fail "stage $stage: arrival at [get_full_name $pin] reads '$rise' '$fall'"
    }
    set arrival [expr {max($rise, $fall)}]
    if {$arrival < -1e20} {
      lappend untimed [get_full_name $pin]
      continue
    }
    if {$arrival > $worst($stage)} {
      set worst($stage) $arrival
      set worst_pin($stage) [get_full_name $pin]
    }
    set worst_slack($stage) [expr {min($worst_slack($stage), [get_property $pin slack_max])}]
  }
  if {[llength $untimed]} {
    puts "FAIL: stage $stage has [llength $untimed] endpoints without an arrival, first [lindex $untimed 0]"
    incr failures
  }
  if {![info exists worst_pin($stage)]} {
    check_fail "stage $stage has no timed endpoint"
  }
}

# Stage table
puts ""
puts [format "%-6s %9s %12s %10s  %s" Stage Endpoints "Arrival/ns" "Slack/ns" "Worst endpoint"]
foreach stage {0 2 3 4 5 6} {
  puts [format "%-6s %9d %12.3f %10.3f  %s" $stage [llength $endpoints($stage)] $worst($stage) \
    $worst_slack($stage) $worst_pin($stage)]
}
puts ""

# Spread against the limit
set early [lindex [lsort -real -stride 2 -index 1 [array get worst]] 0]
set late [lindex [lsort -real -decreasing -stride 2 -index 1 [array get worst]] 0]
set spread [expr {$worst($late) - $worst($early)}]
puts [format "Spread: %.3f ns, from stage %d (%.3f ns) to stage %d (%.3f ns), limit %.3f ns" \
  $spread $early $worst($early) $late $worst($late) $limit]
if {$spread > $limit} {
  puts "FAIL: the stage spread exceeds the limit by [format %.3f [expr {$spread - $limit}]] ns"
  incr failures
}

# Optional copy of the table for the run record
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  set out [open $::env(CHECK_REPORT) w]
  foreach stage {0 2 3 4 5 6} {
    puts $out [format "stage %d endpoints %d arrival_ns %.3f slack_ns %.3f" $stage \
      [llength $endpoints($stage)] $worst($stage) $worst_slack($stage)]
  }
  puts $out [format "spread_ns %.3f limit_ns %.3f" $spread $limit]
  close $out
}

if {$failures} {
  puts "Stage balance: FAIL"
  exit 1
}
puts "Stage balance: PASS"
