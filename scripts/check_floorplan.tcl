# Floorplan and scan check

# Inputs from the environment: the placed database and the layout settings
set placed_db $::env(CHECK_PLACED)
set config_file $::env(CHECK_CONFIG)

set passed 0
set failed 0
proc result {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS: $text"
  } else {
    incr ::failed
    puts "FAIL: $text"
  }
}
proc um {value} { return [expr {double($value) / $::dbu}] }

# Settings of the layout flow
puts "Check: reading $config_file"
set settings {}
set channel [open $config_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach {name wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 OUTLINE_UTILIZATION 0.53 SCAN_CHAINS 8} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  result [expr {$value eq $wanted}] "setting $name is $value, wanted $wanted"
}

# Placed design
puts "Check: reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline: an L with a north-east notch
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set points [[$block getDieAreaPolygon] getPoints]
set notch {}
foreach point $points {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch [list $x $y]
  }
}
result [expr {[llength $points] == 6 && [llength $notch] == 2}] "outline has six corners and one inner corner"
set fixed_outline {{0 0} {0 1625400} {1040160 1625400} {1040160 812700} {2600640 812700} {2600640 0}}
set outline [lmap point $points { lrange $point 0 1 }]
result [expr {[lsort $outline] eq [lsort $fixed_outline]}] "outline corners $outline, fixed at $fixed_outline"
lassign $notch notch_x notch_y
set notch_width [expr {($width - [um $notch_x]) / $width}]
set notch_height [expr {($height - [um $notch_y]) / $height}]
result [expr {abs($width / $height - 1.6) < 0.01}] \
  [format "bounding box %.1f x %.1f um, ratio %.3f" $width $height [expr {$width / $height}]]
result [expr {abs($notch_width - 0.6) < 0.01 && abs($notch_height - 0.5) < 0.01}] \
  [format "notch %.3f of the width and %.3f of the height, %.1f%% of the box" $notch_width $notch_height \
  [expr {100 * $notch_width * $notch_height}]]

# Utilization over the L-shaped core
set core [$block getCoreArea]
set core_margin_x [expr {[$core xMin] - [$die xMin]}]
set core_margin_y [expr {[$core yMin] - [$die yMin]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $notch_x + $core_margin_x}]] \
  * [um [expr {[$core yMax] - $notch_y + $core_margin_y}]]}]
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isFiller]} continue
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] }
}
set recorded [odb::dbDoubleProperty_find $block synthesized_area]
set synth_area [expr {$recorded eq "NULL" ? 0.0 : [$recorded getValue]}]
set floorplan_utilization [expr {100 * $synth_area / $core_area}]
result [expr {abs($floorplan_utilization - 53) <= 1}] \
  [format "utilization of the synthesized netlist over the L %.1f%%" $floorplan_utilization]
puts [format "Check: placed utilization over the L %.1f%% (%.0f um2 of cells and macros in %.0f um2)" \
  [expr {100 * $placed_area / $core_area}] $placed_area $core_area]

# The notch holds no row, cell, pin or supply wire, and every routing layer is blocked there
set inside 0
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] > $notch_x && [[$row getBBox] yMax] > $notch_y} {
    incr inside
  }
}
result [expr {$inside == 0}] "$inside rows in the notch"
set inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { incr inside }
}
result [expr {$inside == 0}] "$inside cells in the notch"
set inside 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { incr inside }
    }
  }
}
result [expr {$inside == 0}] "$inside supply wire shapes in the notch"
set inside 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] > $notch_x && [$box yMin] > $notch_y} { incr inside }
    }
  }
}
result [expr {$inside == 0}] "$inside pins in the notch"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} { lappend open [$layer getName] }
}
set listed [expr {[llength $open] ? $open : "none"}]
result [expr {![llength $open]}] "routing layers open in the notch: $listed"

# Macros: eight, each by master and name, in its orientation
set roles {
  bank0 RM_IHPSG13_2P_512x16_c2_bm_bist {u_bank0[./]} R0
  bank1 RM_IHPSG13_2P_512x16_c2_bm_bist {u_bank1[./]} R0
  bank2 RM_IHPSG13_2P_512x16_c2_bm_bist {u_bank2[./]} MX
  bank3 RM_IHPSG13_2P_512x16_c2_bm_bist {u_bank3[./]} MX
  code0 RM_IHPSG13_1P_512x64_c2_bm_bist {u_code0[./]} MX
  code1 RM_IHPSG13_1P_512x64_c2_bm_bist {u_code1[./]} R0
  check RM_IHPSG13_1P_512x64_c2_bm_bist {u_check[./]} MX
  trace RM_IHPSG13_1P_512x64_c2_bm_bist {u_trace[./]} R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 8}] "[llength $macros] macros"
foreach {role master_name pattern orientation} $roles {
  set found [lsearch -all -inline -regexp [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $master_name ? [$inst getName] : ""}
  }] $pattern]
  if {[llength $found] != 1} {
    result 0 "$role: [llength $found] instances of $master_name match $pattern"
    continue
  }
  set macro($role) [$block findInst [lindex $found 0]]
  set actual [$macro($role) getOrient]
  set status [$macro($role) getPlacementStatus]
  result [expr {$actual eq $orientation && $status in {FIRM LOCKED}}] \
    "$role [lindex $found 0] is $actual $status, wanted $orientation"
}

# Macros lie inside the core, on the manufacturing grid, and overlap nothing
set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] off the grid"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend illegal "[$inst getName] in the notch"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && \
        [$box yMin] < [$second yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
set listed [expr {[llength $illegal] ? $illegal : "none"}]
result [expr {![llength $illegal]}] "illegal macro places: $listed"

# Macro keep-outs: 20 um halos free of cells, and 40 um in front of pins that face another macro
set halo [expr {round(20.0 * $dbu)}]
set keep_outs {}
foreach macro_inst $macros {
  set box [$macro_inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr crowded
      break
    }
  }
}
result [expr {$crowded == 0}] "$crowded cells inside a macro halo"
set close_pairs {}
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} continue
    set lower [$a getBBox]
    set upper [$b getBBox]
    if {[$lower yMax] > [$upper yMin] || [$lower xMax] <= [$upper xMin] || [$upper xMax] <= [$lower xMin]} continue
    set facing [expr {[$a getOrient] eq "MX" || [$b getOrient] eq "R0"}]
    set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
    if {($facing && $gap < 40) || $gap < 2 * 20.0} {
      lappend close_pairs "[$a getName]/[$b getName] [format %.1f $gap] um"
    }
  }
}
set listed [expr {[llength $close_pairs] ? $close_pairs : "none"}]
result [expr {![llength $close_pairs]}] "macros closer than their keep-out: $listed"

# Placed density of the channels between the macros, for the record
proc channel_density {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$width > 0 && $height > 0} { set row_area [expr {$row_area + double($width) * $height}] }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
    }
  }
  return [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]
}
if {[info exists macro(bank1)] && [info exists macro(code1)] && [info exists macro(trace)]} {
  set lane [channel_density [$core xMin] [[$macro(bank3) getBBox] yMax] [[$macro(bank1) getBBox] xMax] \
    [[$macro(bank1) getBBox] yMin]]
  set fetch [channel_density [$core xMin] [[$macro(code0) getBBox] yMax] [[$macro(code0) getBBox] xMax] \
    [[$macro(code1) getBBox] yMin]]
  set viterbi [channel_density [[$macro(check) getBBox] xMin] [[$macro(check) getBBox] yMax] \
    [[$macro(check) getBBox] xMax] [[$macro(trace) getBBox] yMin]]
  puts [format "Check: placed density of the lane channel %.1f%%, edge-fetch channel %.1f%%, Viterbi channel %.1f%%" \
    $lane $fetch $viterbi]
}

# Pins: symbol stream on the notch's east-facing edge near its lower end, the rest on the south edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  return [[lindex $pins 0] getBBox]
}
set edge_length [expr {[$die yMax] - $notch_y}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {[string match s_axis_* $name]} {
    set ok [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y && [$box yMax] <= $notch_y + $edge_length / 3}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin]}]
    if {$ok && [regexp {^(clk|rst_n|scan_)} $name]} {
      set ok [expr {[$box xMin] >= [[$macro(bank3) getBBox] xMax] && [$box xMax] <= [[$macro(check) getBBox] xMin]}]
    }
  }
  if {!$ok} { lappend misplaced $name }
}
set listed [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "none"}]
result [expr {![llength $misplaced]}] "pins off their edge: $listed"

# Pins at the fixed positions of the chip's slot
set table_file $::env(CHECK_PIN_TABLE)
puts "Check: reading $table_file"
set channel [open $table_file]
set listed_pins 0
set moved {}
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 6} {
    result 0 "pin table line not understood: $line"
    continue
  }
  lassign $line name layer x0 y0 x1 y1
  incr listed_pins
  set bterm [$block findBTerm $name]
  set pins [expr {$bterm eq "NULL" ? {} : [$bterm getBPins]}]
  set boxes [expr {[llength $pins] ? [[lindex $pins 0] getBoxes] : {}}]
  if {[llength $pins] != 1 || [llength $boxes] != 1} {
    lappend moved "$name has [llength $pins] pins and [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set actual [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set wanted [list $layer $x0 $y0 $x1 $y1]
  set same [expr {[lindex $actual 0] eq $layer}]
  foreach a [lrange $actual 1 end] w [lrange $wanted 1 end] {
    if {abs($a - $w) > 0.0005} { set same 0 }
  }
  if {!$same} { lappend moved "$name at $actual, fixed at $wanted" }
}
close $channel
set signal_ports [llength [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]]
result [expr {$listed_pins == $signal_ports}] "$listed_pins pins in the fixed table, $signal_ports signal ports"
set listed [expr {[llength $moved] ? [lrange $moved 0 4] : "none"}]
result [expr {![llength $moved]}] "pins away from their fixed position: [llength $moved], $listed"

# Every supply pin of every instance is on a supply net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
  }
}
result [expr {$open_supply == 0}] "$open_supply supply pins left unconnected"

# Routing and supply layers
set max_level [[$tech findLayer Metal5] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "TopMetal1"} { lappend high "[$bterm getName] on [$layer getName]" }
      } elseif {[$layer getRoutingLevel] > $max_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { lappend high "[$net getName] on TopMetal2" }
    }
  }
}
set listed [expr {[llength $high] ? [lrange [lsort -unique $high] 0 9] : "none"}]
result [expr {![llength $high]}] "signal pins above Metal5, supply pins off TopMetal1, or wires on TopMetal2: $listed"

# Scan chains: eight, traced from scan_in to scan_out through buffers, with a lockup latch at each change of clock
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}
proc chain_successors {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        lappend nets [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}
# Count the scan flops, less the spare flip-flops, which stay off the chains
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && ![string match spare_* [$inst getName]]} { incr scan_flops }
  if {[string match sg13g2_df* $master]} { incr plain_flops }
}
result [expr {$plain_flops == 0}] "$plain_flops flops without scan"
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 "chain $chain: scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set latches 0
  set errors {}
  set last {}
  set last_domain {}
  set pending_latch 0
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend errors "[llength $next] successors after [expr {$last eq {} ? "scan_in\[$chain\]" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind item inverted
    if {$inverted} { lappend errors "inverted before $item" }
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} { lappend errors "ends on $item" }
      if {$last ne "" && [string match *first_stage* [$last getName]]} { lappend errors "ends on [$last getName]" }
      break
    }
    if {$kind eq "latch"} {
      incr latches
      set pending_latch 1
      set net [[$item findITerm Q] getNet]
      continue
    }
    set domain [clock_root [$item findITerm CLK]]
    if {$last_domain ne "" && $domain ne $last_domain && !$pending_latch} {
      lappend errors "no lockup latch between [$last getName] and [$item getName]"
    }
    set pending_latch 0
    set last $item
    set last_domain $domain
    incr length
    if {$length > $scan_flops} {
      lappend errors "loops"
      break
    }
    set net [[$item findITerm Q] getNet]
  }
  lappend lengths $length
  incr chained $length
  set listed [expr {[llength $errors] ? ": [join $errors {; }]" : ""}]
  result [expr {![llength $errors]}] "chain $chain: $length flops, $latches lockup latches$listed"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result [expr {$chained == $scan_flops && $spread >= 0 && $spread <= 1}] \
  "$chained of $scan_flops scan flops on chains, lengths differ by $spread"

# Scan enable fans out through buffers, no net over eight loads
set worst 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm [expr {[string match *buf* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
    }
  }
  set worst [expr {max($worst, $loads)}]
}
result [expr {$worst <= 8}] "scan_en tree: at most $worst loads on a net"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
