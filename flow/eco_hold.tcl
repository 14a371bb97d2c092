# Hold ECO on the routed layout

# Inputs from the environment: the routed database, one mode's constraints, the output and, if given, the parasitics
# of each corner; without them the wires are extracted here
foreach variable {ECO_DATABASE ECO_SDC ECO_OUTPUT ECO_NAME ECO_HOLD_MARGIN} {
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

# Routed layout, constraints with the built tree, and the extracted wires
puts "ECO: reading $::env(ECO_DATABASE)"
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
puts [format "ECO: before, hold WNS %.3f ns, TNS %.3f ns" [worst_slack -min] [total_negative_slack -min]]

# Record the instances and the nets of each, to find what the repair changes
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}

# Repair hold with the fill taken out, inside an incremental global route
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
detailed_placement
check_placement

# Take the wires off every net that touches a new cell, so that the router connects them again
set touched {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength [array names before]] cells before, [dict size $touched] nets rerouted"
global_route -end_incremental

# Route, fill and connect the supplies again
detailed_route -output_drc $::env(ECO_OUTPUT)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts [format "ECO: after, setup WNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" [worst_slack -max] [worst_slack -min] \
  [total_negative_slack -min]]

# Results for the next pass or the flow's final step
write_db $::env(ECO_OUTPUT)/$::env(ECO_NAME).odb
write_sdc -no_timestamp $::env(ECO_OUTPUT)/$::env(ECO_NAME).sdc
puts "ECO: wrote $::env(ECO_OUTPUT)/$::env(ECO_NAME).odb"
