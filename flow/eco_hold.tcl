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

# Pad the clock-domain crossings at their launch
# In shift mode clk and hclk come from one tester clock, so the paths from clk registers into hclk registers, which
# the functional mode bounds only by a maximum delay, get hold checks with hclk's 0.5 ns uncertainty. Their capture
# registers share data pins with the AHB-Lite input paths, whose functional setup a delay at the capture end would
# break, so delay cells go before the first load after the launching register, where only the crossing passes.
if {$::env(ECO_MODE) eq "shift"} {
  set delay_cell sg13g2_dlygate4sd3_1
  set cell_delay 0.2
  set inserted 0
  set padded {}
  for {set round 1} {$round <= 3} {incr round} {
    set needs {}
    foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 20 \
                   -unique_paths_to_endpoint -slack_max $::env(ECO_HOLD_MARGIN)] {
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      if {$launch eq "" || $capture eq "" || [get_full_name $launch] eq [get_full_name $capture]} continue
      set start_inst [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
      set load ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && [get_full_name [get_cells -of_objects $pin]] ne $start_inst} {
          set load [get_full_name $pin]
          break
        }
      }
      if {$load eq ""} continue
      set need [expr {$::env(ECO_HOLD_MARGIN) - [get_property $end slack]}]
      if {![dict exists $needs $load] || [dict get $needs $load] < $need} {
        dict set needs $load $need
      }
    }
    if {![dict size $needs]} break
    dict for {load need} $needs {
      set count [expr {int(ceil($need / $cell_delay))}]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $load] -buffer_name launch_delay \
          -net_name launch_delay_net
        incr inserted
      }
      dict set padded $load 1
    }
    puts "ECO: round $round, delay cells before [dict size $needs] crossing loads after their launch"
  }
  puts "ECO: $inserted delay cells before [dict size $padded] crossing loads"
}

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
