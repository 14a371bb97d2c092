# Hold ECO on the routed layout

# Check the inputs
foreach variable {ECO_OUTPUT ECO_NAME ECO_HOLD_MARGIN FILL_CELLS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ECO: $variable is not set"
    exit 1
  }
}

# Time the layout as it stands
source [file join [file dirname [info script]] eco_timing.tcl]

# Record the instances, to find what the repair adds
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}

# Estimate the new cells' wires with the platform's values until they are extracted
source $platform_dir/setRC.tcl

# Repair hold with the fill taken out, inside an incremental global route
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
detailed_placement
check_placement
foreach corner {slow fast} {
  puts [format "ECO: repaired, %s, %s: hold WNS %.3f ns, before the new wires are routed and extracted" \
    $::env(ECO_MODE) $corner [worst_slack -min -corner $corner]]
}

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
detailed_route -output_drc $::env(ECO_OUTPUT)/$::env(ECO_NAME)_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Results for the extraction, the next pass and the flow's final step
write_db $::env(ECO_OUTPUT)/$::env(ECO_NAME).odb
write_def $::env(ECO_OUTPUT)/$::env(ECO_NAME).def
write_sdc -no_timestamp $::env(ECO_OUTPUT)/$::env(ECO_NAME).sdc
puts "ECO: wrote $::env(ECO_OUTPUT)/$::env(ECO_NAME).odb"
