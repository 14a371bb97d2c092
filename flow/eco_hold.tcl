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

# Input pins of a path where a delay cell can go, from the endpoint back towards the start
proc padding_pins {path} {
  set block [ord::get_db_block]
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    if {[[$block findInst [get_full_name [get_property $pin instance]]] isDoNotTouch]} continue
    set pins [linsert $pins 0 $pin]
  }
  return $pins
}

# Hold margin, and the setup slack that padding must leave on every path that it joins, at the slow corner, in ns
# Each clock's worst setup path in release 1.0 had 0.5 to 0.9 ns, so 1 ns keeps padding off every path near them.
set margin $::env(ECO_HOLD_MARGIN)
set setup_reserve 1.0

# Hold margin at the output ports, in ns
# A chip that derates the block's instance times its clock tree and clock to output early. In the integration trial
# of run r30 that took 0.067 ns of hold from hrdata[3] at the fast corner, where the block had 0.051 ns.
# The ports' budgets count from a register at the mean clock arrival. With both corners loaded, as here, the constraints
# pick another register than sign-off does when it times the fast corner alone. On release 1.1's layout the fabric
# clock's outputs then read up to 0.0085 ns less hold in sign-off than here, so the ECO pads outputs 0.01 ns further.
set output_margin 0.15
set reference_allowance 0.01
set output_margin [expr {$output_margin + $reference_allowance}]

# Take padding off the paths that it does not serve
# The repair after the tree pads where one cell serves the most endpoints. At the AHB-Lite address and control ports
# that put delay cells ahead of the read decode, for the hold checks of short branches such as transfer_index, and
# on transfer_index's outputs, for its scan path, ahead of a crossing. A delay cell on a setup path under 2 ns is
# taken out when that path's endpoint meets the hold margin without it. On the release 1.0 layout such cells sat on
# the fabric clock's reads and on crossings at 1.1 to 1.9 ns, and the next one at 2.3 ns. Only the functional
# constraints show these setup paths, so only this pass moves cells.
set moved {}
set moved_loads {}
if {$::env(ECO_MODE) eq "func"} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([string match hold* $name] || [string match sg13g2_dlygate* [[$inst getMaster] getName]])} continue
    if {[$inst isDoNotTouch] || [llength [[[$inst findITerm X] getNet] getBTerms]]} continue
    set output [get_pins $name/X]
    if {[get_property $output slack_max] >= 2.0} continue
    set setup_path [lindex [find_timing_paths -path_delay max -through $output] 0]
    if {$setup_path eq ""} continue
    set endpoint [get_property $setup_path endpoint]
    set hold_path [lindex [find_timing_paths -path_delay min -through $output -to $endpoint] 0]
    if {$hold_path ne ""} {
      set arrivals {}
      foreach point [get_property $hold_path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set delay [expr {[dict get $arrivals $name/X] - [dict get $arrivals $name/A]}]
      if {[get_property $hold_path slack] - $delay < $margin} continue
    }
    lappend moved $name
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend moved_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $moved]} {
    remove_buffers {*}$moved
  }
  puts "ECO: [llength $moved] delay cells taken off setup paths that they do not serve"
}

# Pad each endpoint that misses hold on its own branch
# Each cell goes at the pin nearest to the endpoint where every path keeps the setup reserve after it. The cells'
# least hold gain at the fast corner and most setup cost at the slow corner, in ns, are their median delays on the
# release 1.0 layout, rounded outwards.
set padding_cells {sg13g2_buf_1 0.04 0.12 sg13g2_dlygate4sd1_1 0.12 0.37 sg13g2_dlygate4sd3_1 0.24 0.65}
set branch_cells 0
set unpadded {}
for {set round 1} {$round <= 3} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {max($margin, $output_margin)}] -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    set endpoint_margin [expr {[$endpoint is_top_level_port] ? $output_margin : $margin}]
    if {[get_property $path slack] < $endpoint_margin} {
      lappend misses [list $endpoint $endpoint_margin]
    }
  }
  puts "ECO: round $round, [llength $misses] endpoints under their hold margin ($margin ns, $output_margin ns at outputs)"
  if {![llength $misses]} break
  foreach miss $misses {
    lassign $miss endpoint endpoint_margin
    for {set step 0} {$step < 12} {incr step} {
      set path [lindex [find_timing_paths -path_delay min -to $endpoint -slack_max $endpoint_margin] 0]
      if {$path eq ""} break
      set need [expr {$endpoint_margin - [get_property $path slack]}]
      foreach {cell gain cost} $padding_cells {
        if {$gain >= $need} break
      }
      set chosen ""
      foreach pin [padding_pins $path] {
        if {[get_property $pin slack_max] - $cost >= $setup_reserve} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq ""} {
        dict set unpadded [get_full_name $endpoint] 1
        break
      }
      insert_buffer -buffer_cell $cell -load_pins $chosen -buffer_name hold_delay -net_name hold_delay_net
      incr branch_cells
    }
  }
}
puts "ECO: $branch_cells delay cells on endpoint branches, [dict size $unpadded] endpoints without a branch to take them"

# Repair what is left with the resizer
# It keeps the same setup reserve on the paths that it pads. It also pads endpoints that already meet the margin, so
# it runs only while one misses.
if {[worst_slack -min] < $margin} {
  puts [format "ECO: hold WNS %.3f ns left to the resizer" [worst_slack -min]]
  repair_timing -hold -hold_margin $margin -setup_margin $setup_reserve -skip_cell_moves
}
detailed_placement
check_placement
foreach corner {slow fast} {
  puts [format "ECO: repaired, %s, %s: hold WNS %.3f ns, before the new wires are routed and extracted" \
    $::env(ECO_MODE) $corner [worst_slack -min -corner $corner]]
}

# Take the wires off every net that touches a new cell or lost one, so that the router connects them again
set touched {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach load $moved_loads {
  lassign $load inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL"} {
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

# Count the decap cells
set decap_counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $master]} {
    dict incr decap_counts $master
  }
}
dict for {master count} $decap_counts {
  puts "ECO: $count $master"
}

# Results for the extraction, the next pass and the flow's final step
write_db $::env(ECO_OUTPUT)/$::env(ECO_NAME).odb
write_def $::env(ECO_OUTPUT)/$::env(ECO_NAME).def
write_sdc -no_timestamp $::env(ECO_OUTPUT)/$::env(ECO_NAME).sdc
puts "ECO: wrote $::env(ECO_OUTPUT)/$::env(ECO_NAME).odb"
