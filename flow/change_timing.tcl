# Timing of the counter change at three corners

foreach variable {CHANGE_DATABASE CHANGE_SDC CHANGE_MODE CHANGE_PARASITICS CHANGE_STEP CHANGE_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "Change timing: $variable is not set"
    exit 1
  }
}
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Libraries of each corner
define_corners slow typ fast
foreach {corner cells memories} {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform_dir/lib/$cells.lib
  foreach macro $macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$memories.lib
  }
}

# Layout and the wires of each corner
# The slow and fast files carry 1.12 and 0.88 times the nominal capacitance, and the typical corner takes the
# nominal file, as sign-off does.
read_db $::env(CHANGE_DATABASE)
foreach {corner suffix} {slow slow typ nominal fast fast} {
  read_spef -corner $corner $::env(CHANGE_PARASITICS)_$suffix.spef
}
set ::clock_tree_built 1
read_sdc $::env(CHANGE_SDC)
set_propagated_clock [all_clocks]

# Summarize each corner
set out [open $::env(CHANGE_REPORT) w]
puts $out "step\tmode\tcorner\tsetup_wns_ns\thold_wns_ns\tcounter_setup_ns\tcounter_hold_ns\tcounter_setup_endpoint"
set endpoints [get_pins -hierarchical {u_control.u_event_counters.frames_dropped*/D u_control.u_event_counters.crc_failures*/D}]
if {[llength $endpoints] != 32} {
  puts "Change timing: [llength $endpoints] counter register data pins found, 32 expected"
  exit 1
}
foreach corner {slow typ fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set path [lindex [find_timing_paths -to $endpoints -path_delay max -corner $corner -group_path_count 1] 0]
  set counter_setup [get_property $path slack]
  set counter_endpoint [get_full_name [get_property $path endpoint]]
  set path [lindex [find_timing_paths -to $endpoints -path_delay min -corner $corner -group_path_count 1] 0]
  set counter_hold [get_property $path slack]
  puts [format "Change timing: %s, %s, %s: setup WNS %.3f ns, hold WNS %.3f ns; counters: setup %.3f ns (%s), hold %.3f ns" \
    $::env(CHANGE_STEP) $::env(CHANGE_MODE) $corner $setup $hold $counter_setup $counter_endpoint $counter_hold]
  puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $::env(CHANGE_STEP) $::env(CHANGE_MODE) $corner \
    $setup $hold $counter_setup $counter_hold $counter_endpoint]
}
close $out

# Keep the worst counter paths at the slow corner
report_checks -to $endpoints -path_delay max -corner slow -group_path_count 2 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(CHANGE_REPORT).paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(CHANGE_REPORT).electrical
puts "Change timing: wrote $::env(CHANGE_REPORT)"
