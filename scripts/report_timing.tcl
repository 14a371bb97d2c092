# Placed timing of one mode

# Inputs from the environment: the database, the mode's constraint file and the report file
set database $::env(TIMING_DATABASE)
set sdc_file $::env(TIMING_SDC)
set report_file $::env(TIMING_REPORT)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# Slow corner libraries
puts "Timing: reading the slow corner libraries"
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Design and constraints
puts "Timing: reading $database and $sdc_file"
read_db $database
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Summary
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set out [open $report_file w]
puts $out [format "setup_wns_ns %.3f" $setup_wns]
puts $out [format "setup_tns_ns %.3f" $setup_tns]
puts $out [format "hold_wns_ns %.3f" $hold_wns]
puts $out [format "hold_tns_ns %.3f" $hold_tns]
puts [format "Timing: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
  $setup_wns $setup_tns $hold_wns $hold_tns]

# Ten worst setup endpoints over every path group, one path each
puts $out "worst setup paths: slack startpoint endpoint"
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
foreach entry [lrange $ranked 0 9] {
  set path [lindex $entry 1]
  set line [format "%8.3f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $out $line
  puts "Timing: $line"
}
close $out

# Full reports beside the summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_file.paths
check_setup -verbose > $report_file.check_setup
