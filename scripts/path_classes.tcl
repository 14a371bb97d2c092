# Setup paths of the functional mode by path class, at one corner

source [file join [file dirname [file normalize [info script]]] read_design.tcl]

set spef [check_files CHECK_SPEF]
puts "Parasitics: reading $spef"
read_spef $spef
set ::clock_tree_built 1
set sdc_file [check_files CHECK_SDC]
puts "Reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set failing [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0.0}]
set clk_period [get_property [get_clocks clk] period]
puts [format "Clock clk: %.3f ns" $clk_period]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Memories by role
set memory_role {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  switch -glob -- $name {
    u_llr_banks.* { dict set memory_role $name bank }
    u_ldpc_core.u_code* { dict set memory_role $name code }
    u_check_store.* { dict set memory_role $name message }
    u_viterbi_core.u_trace.* { dict set memory_role $name trace }
    default { check_fail "memory $name has no role" }
  }
}
if {[dict size $memory_role] != 8} {
  check_fail "[dict size $memory_role] memories found, 8 expected"
}

# Name of the instance of a pin, or the port's own name
proc owner {pin_name} {
  set cut [string last / $pin_name]
  return [expr {$cut < 0 ? $pin_name : [string range $pin_name 0 [expr {$cut - 1}]]}]
}
proc terminal {pin_name} {
  set cut [string last / $pin_name]
  return [expr {$cut < 0 ? "" : [string range $pin_name [expr {$cut + 1}] end]}]
}

# Sort paths into classes
# A path goes into every class whose rule it meets, so classes overlap: a stall path that ends at a stage register
# counts in both. A path that meets no rule goes into 'other', which the report lists in full.
set classes {
  stage0 stage1 stage2 stage3 stage4 stage5 stage6
  lane_other sram_read sram_input stall scheduler edge_fetch branch_metric acs_update traceback
  output_stream intake control crossing other
}
array set class_title {
  stage0 "lane stage 0: address crossbar to bank port A"
  stage1 "lane stage 1: bank read to the read-data registers"
  stage2 "lane stage 2: read crossbar, Q = P - R_old"
  stage3 "lane stage 3: minimum, second minimum, index, sign"
  stage4 "lane stage 4: row result, offset, clip"
  stage5 "lane stage 5: R_new, P_new"
  stage6 "lane stage 6: write crossbar to bank port B"
  sram_read "SRAM read: DOUT to the read-data registers"
  sram_input "SRAM inputs: address, data, mask and enables of all eight memories"
  lane_other "other lane registers: read queue, trackers, iteration status"
  stall "bank-conflict stall: scheduler into the lanes"
  scheduler "bank scheduler registers"
  edge_fetch "edge fetch and LDPC core control"
  branch_metric "branch metrics: into the branch registers and on into the ACS units"
  acs_update "ACS update"
  traceback "traceback"
  output_stream "output stream and m_axis ports"
  intake "intake and s_axis ports"
  control "control: registers, counters, settings"
  crossing "clk-hclk crossings"
  other "none of the above"
}

proc path_classes {start end end_pin launch capture} {
  set found {}
  set end_role [expr {[dict exists $::memory_role $end] ? [dict get $::memory_role $end] : ""}]
  set start_role [expr {[dict exists $::memory_role $start] ? [dict get $::memory_role $start] : ""}]
  if {$end_role eq "bank" && [string match A_* $end_pin]} { lappend found stage0 }
  if {$end_role eq "bank" && [string match B_* $end_pin]} { lappend found stage6 }
  if {$start_role eq "bank" && [string match u_llr_banks.* $end]} { lappend found stage1 }
  foreach stage {2 3 4 5} {
    if {[string match "u_ldpc_core.u_lane*.stage${stage}_*" $end] \
        || ($stage == 3 && [string match u_ldpc_core.u_lane*.u_stage3_* $end]) \
        || ($stage == 4 && [string match u_ldpc_core.u_lane*.u_stage4_* $end])} {
      lappend found stage$stage
    }
  }
  if {[string match u_ldpc_core.u_lane* $end] && ![llength $found]} { lappend found lane_other }
  if {$start_role ne ""} { lappend found sram_read }
  if {$end_role ne ""} { lappend found sram_input }
  if {[string match u_ldpc_core.u_scheduler.* $start] && [string match u_ldpc_core.u_lane* $end]} {
    lappend found stall
  }
  if {[string match u_ldpc_core.u_scheduler.* $end]} { lappend found scheduler }
  if {[string match u_ldpc_core.u_fetch.* $end] || [string match {u_ldpc_core.[a-z]*} $end] \
      && ![string match u_ldpc_core.u_* $end]} {
    lappend found edge_fetch
  }
  if {[string match u_viterbi_core.u_branch_metric.* $end] || [string match u_viterbi_core.u_branch_metric.* $start] \
      && [string match u_viterbi_core.u_path_metric_store.* $end]} {
    lappend found branch_metric
  }
  if {[string match u_viterbi_core.u_path_metric_store.* $start] \
      && [string match u_viterbi_core.u_path_metric_store.* $end]} {
    lappend found acs_update
  }
  if {[string match u_viterbi_core.u_trace* $end]} { lappend found traceback }
  if {[string match u_output_stream.* $end] || [string match m_axis_* $end] || [string match m_axis_* $start]} {
    lappend found output_stream
  }
  if {[string match u_intake.* $end] || [string match s_axis_* $end] || [string match s_axis_* $start]} {
    lappend found intake
  }
  if {[string match u_control.* $end]} { lappend found control }
  if {$launch ne $capture && $launch ne "" && $capture ne ""} { lappend found crossing }
  if {![llength $found]} { lappend found other }
  return $found
}

# Location of an instance or port, in microns, or nothing for a port without a pin
proc place_of {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of a bus register's name escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return {}
}

# Cells, cell and wire delay, the largest fanout and the distances of one path
proc path_detail {path} {
  set cells {}
  set cell_delay 0.0
  set wire_delay 0.0
  set fanout 0
  set length 0.0
  set previous_pin ""
  set previous_time 0.0
  set previous_place {}
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set time [get_property $point arrival]
    set inst [owner $name]
    set place [place_of $inst]
    if {!$first} {
      if {[owner $previous_pin] eq $inst} {
        set cell_delay [expr {$cell_delay + $time - $previous_time}]
      } else {
        set wire_delay [expr {$wire_delay + $time - $previous_time}]
        if {[llength $place] && [llength $previous_place]} {
          set length [expr {$length + abs([lindex $place 0] - [lindex $previous_place 0]) \
            + abs([lindex $place 1] - [lindex $previous_place 1])}]
        }
      }
    }
    if {[get_property $pin direction] eq "output" && [string first / $name] >= 0} {
      set net [get_nets -of_objects $pin]
      if {[llength $net]} {
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        set fanout [expr {max($fanout, $loads)}]
      }
      lappend cells [get_property [get_cells $inst] ref_name]
    }
    set previous_pin $name
    set previous_time $time
    set previous_place $place
    set first 0
  }
  return [list $cells $cell_delay $wire_delay $fanout $length]
}

# Totals first: a later search frees the paths that find_timing_paths returns
set worst_setup [worst_slack -max]
set total_setup [total_negative_slack -max]

# Worst path of every endpoint below the threshold
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $failing -sort_by_slack]
puts "Endpoints read: [llength $paths] below [format %.3f $failing] ns"

foreach class $classes {
  set count($class) 0
  set negative($class) 0
  set total($class) 0.0
  set worst($class) ""
}
set others {}
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_full_name [get_property $path startpoint]]
  set end_pin [get_full_name [get_property $path endpoint]]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr {$launch eq "" || $launch eq "NULL" ? "" : [get_name $launch]}]
  set capture [expr {$capture eq "" || $capture eq "NULL" ? "" : [get_name $capture]}]
  set start [owner $start_pin]
  set end [owner $end_pin]
  foreach class [path_classes $start $end [terminal $end_pin] $launch $capture] {
    incr count($class)
    if {$slack < 0} {
      incr negative($class)
      set total($class) [expr {$total($class) + $slack}]
    }
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
      set worst($class) [list $slack $path $start_pin $end_pin $launch $capture]
    }
    if {$class eq "other"} { lappend others [format "%.3f %s %s" $slack $start_pin $end_pin] }
  }
}

# Report
set out [open $::env(CHECK_REPORT) w]
puts $out [format "clock clk %.3f ns, endpoints read below %.3f ns: %d" $clk_period $failing [llength $paths]]
puts $out [format "worst %.3f ns, total %.3f ns" $worst_setup $total_setup]
foreach class $classes {
  puts $out ""
  puts $out "class $class: $class_title($class)"
  puts $out [format "  endpoints below %.3f ns %d, failing %d, worst %s ns, total negative %.3f ns" $failing \
    $count($class) $negative($class) \
    [expr {$count($class) ? [format %.3f [lindex $worst($class) 0]] : "-"}] $total($class)]
  if {!$count($class)} continue
  lassign $worst($class) slack path start_pin end_pin launch capture
  lassign [path_detail $path] cells cell_delay wire_delay fanout length
  set from [place_of [owner $start_pin]]
  set to [place_of [owner $end_pin]]
  set span [expr {[llength $from] && [llength $to] ? \
    abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) : -1}]
  puts $out "  worst path: $start_pin ($launch) -> $end_pin ($capture)"
  puts $out [format "  %d cells, cell delay %.3f ns, wire delay %.3f ns, largest fanout %d, start to end %.0f um, along the path %.0f um" \
    [llength $cells] $cell_delay $wire_delay $fanout $span $length]
  puts $out "  cells: [join $cells { }]"
}
if {[llength $others]} {
  puts $out ""
  puts $out "endpoints in no class:"
  foreach line $others { puts $out "  $line" }
}
close $out
puts "Report: $::env(CHECK_REPORT)"
