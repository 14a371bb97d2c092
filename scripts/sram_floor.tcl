# SRAM timing facts of the functional mode at one corner, for the clock advance table

source [file join [file dirname [file normalize [info script]]] read_design.tcl]

set spef [check_files CHECK_SPEF]
read_spef $spef
set ::clock_tree_built 1
read_sdc [check_files CHECK_SDC]
set_propagated_clock [all_clocks]

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    check_fail "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Worst slack of the paths through or to some pins, or nan where none is timed
proc worst_slack_of {delay option pins} {
  if {![llength $pins]} {
    return nan
  }
  set paths [find_timing_paths -path_delay $delay $option $pins]
  if {![llength $paths]} {
    return nan
  }
  return [get_property [lindex $paths 0] slack]
}

set mean [mean_clock_arrival clk]
set out [open $::env(CHECK_REPORT) w]
puts $out [format "period %.3f mean_arrival %.4f" [get_property [get_clocks clk] period] $mean]
puts $out "memory role clock_pin advance read_setup input_setup input_hold"
set memories [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $memories] != 8} {
  check_fail "[llength $memories] memories found, 8 expected"
}
foreach memory $memories {
  set name [get_full_name $memory]
  switch -glob -- $name {
    u_llr_banks.* { set role bank }
    u_ldpc_core.u_code* { set role code }
    u_check_store.* { set role message }
    u_viterbi_core.u_trace.* { set role trace }
    default { check_fail "memory $name has no role" }
  }
  set clock_pins [get_pins $name/?_CLK]
  if {![llength $clock_pins]} {
    check_fail "$name has no clock pin"
  }
  set outputs [get_pins -of_objects $memory -filter "direction == output"]
  set inputs [get_pins -of_objects $memory -filter "direction == input"]
  set inputs [lmap pin $inputs { expr {[string match *_CLK [get_full_name $pin]] ? [continue] : $pin} }]
  foreach clock_pin $clock_pins {
    set advance [expr {$mean - [clock_arrival $clock_pin]}]
    set port [string index [lindex [split [get_full_name $clock_pin] /] end] 0]
    set port_outputs [lmap pin $outputs { expr {[string match "*/${port}_*" [get_full_name $pin]] ? $pin : [continue]} }]
    set port_inputs [lmap pin $inputs { expr {[string match "*/${port}_*" [get_full_name $pin]] ? $pin : [continue]} }]
    set read [worst_slack_of max -through $port_outputs]
    set setup [worst_slack_of max -to $port_inputs]
    set hold [worst_slack_of min -to $port_inputs]
    if {[string equal $setup nan] || [string equal $hold nan]} {
      check_fail "$name port $port: no timed path to its inputs"
    }
    set read_text nan
    if {![string equal $read nan]} {
      set read_text [format %.4f $read]
    }
    puts $out [format "%s %s %s %.4f %s %.4f %.4f" $name $role [get_full_name $clock_pin] $advance $read_text \
      $setup $hold]
    flush $out
  }
}
close $out
puts "Facts: $::env(CHECK_REPORT)"
