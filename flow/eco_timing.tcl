# Hold ECO timing view

# Check the inputs
foreach variable {ECO_DATABASE ECO_SDC ECO_MODE ECO_SPEF_SLOW ECO_SPEF_FAST ECO_STEP ECO_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ECO: $variable is not set"
    exit 1
  }
}
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Libraries of both corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# Routed layout and the wires of each corner
puts "ECO: reading $::env(ECO_DATABASE)"
read_db $::env(ECO_DATABASE)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Constraints with the built tree
# Read them after the wires, because the port delays count from a register chosen by its extracted clock arrival.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Summarize each corner
foreach corner {slow fast} {
  puts [format "ECO: %s, %s, %s: hold WNS %.3f ns, TNS %.3f ns; setup WNS %.3f ns" \
    $::env(ECO_STEP) $::env(ECO_MODE) $corner [worst_slack -min -corner $corner] \
    [total_negative_slack -min -corner $corner] [worst_slack -max -corner $corner]]
}

# List the worst hold paths at the fast corner
set out [open $::env(ECO_REPORT) w]
puts $out "# $::env(ECO_STEP), $::env(ECO_MODE), fast corner: hold slack, startpoint, endpoint"
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
foreach entry [lrange $ranked 0 19] {
  set path [lindex $entry 1]
  puts $out [format "%7.3f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {slew cap} \
  -digits 4 > $::env(ECO_REPORT).paths
puts "ECO: wrote $::env(ECO_REPORT)"
