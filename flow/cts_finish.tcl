# SRAM clock taps and timing repair after the tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1

# Constraints again, now with the tree
source $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement

# Even out the tree by skew alone
# The tree builder once left the clk registers 0.49 ns apart at the slow corner, most of the late ones beside the
# notch corner's density screen, while the SRAM advance and the port budgets count from their mean arrival.
repair_clock_tree -no_timing -max_skew 0.15
estimate_parasitics -placement

# Bring the hclk tree to the delay of the clk tree
# In shift the tester drives both clock pins in phase, and the crossings' capture flops are still timed on their data
# inputs, although they take their scan inputs then. A tree far shorter than the clk tree fails their hold by the
# difference, so delay cells at the hclk pin make up most of it.
set hclk_port [[ord::get_db_block] findBTerm hclk]
set hclk_box [[lindex [$hclk_port getBPins] 0] getBBox]
set hclk_x [expr {([$hclk_box xMin] + [$hclk_box xMax]) / 2.0 / $dbu}]
set hclk_y [expr {[$hclk_box yMax] / double($dbu) + 5.0}]
set delay_count 0
while {[set hclk_lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival hclk slow]}]] > 0.25} {
  set delay_cell [insert_buffer -net [get_nets -of_objects [get_ports hclk]] -buffer_cell sg13g2_dlygate4sd3_1 \
    -location [list $hclk_x $hclk_y] -buffer_name hclk_delay -net_name hclk_delay]
  set_dont_touch $delay_cell
  estimate_parasitics -placement
  incr delay_count
  if {$delay_count >= 12} break
}
puts [format "Clock taps: %d delay cells on hclk, hclk %.3f ns behind clk at slow" $delay_count $hclk_lag]

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 951 "Clock taps: no clk arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# Centre of an instance terminal in microns
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nets of the clk tree ahead of any clock gate, with even inversion, as {net driver_iterm x y loads}
proc tree_taps {} {
  set block [ord::get_db_block]
  set taps {}
  set queue [list [list [[$block findBTerm clk] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set out [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        if {[$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
        }
      }
    }
    if {$driver ne "" && !$inverted} {
      lassign [iterm_centre $driver] x y
      lappend taps [list $net $driver $x $y $loads]
    }
  }
  return $taps
}

# Join each memory's clock pins to a new buffer on the tap that lands nearest its aim
# A tap's predicted arrival at the memory is its driver's arrival plus a fixed delay for the new buffer and a delay
# for the wire; the fixed part is corrected for each memory from what the previous attempt measured.
set ::tap_master [$db findMaster sg13g2_buf_8]
proc connect_taps {aims offsets {forced {}}} {
  set block [ord::get_db_block]
  set chosen {}

  # Take the memories off their earlier taps
  foreach {macro aim} $aims {
    set old_buffer [$block findInst "sram_clock_tap_$macro"]
    if {$old_buffer ne "NULL"} {
      set old_net [[$old_buffer findITerm X] getNet]
      foreach iterm [$old_net getITerms] { $iterm disconnect }
      odb::dbInst_destroy $old_buffer
      odb::dbNet_destroy $old_net
    }
  }

  set taps [tree_taps]
  foreach {macro aim} $aims {
    set inst [$block findInst $macro]
    set pins [lmap entry $::sram_clock_pins { expr {[lindex $entry 0] eq $macro ? [lindex $entry 1] : [continue]} }]
    set iterms [lmap pin $pins { $inst findITerm $pin }]

    # Pick the tap, or take the one given
    lassign [iterm_centre [lindex $iterms 0]] pin_x pin_y
    set best {}
    set best_error inf
    foreach tap $taps {
      lassign $tap net driver x y loads
      if {[dict exists $forced $macro]} {
        if {[$net getName] eq [dict get $forced $macro]} { set best [list $net $x $y] }
        continue
      }
      if {$loads >= 8 || [string match sram_clock_tap_* [[$driver getInst] getName]]} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > 800} continue
      set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow]
      set predicted [expr {$arrival + [dict get $offsets $macro] + 0.0002 * $distance}]
      set error [expr {abs($predicted - $aim)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $net $x $y]
      }
    }
    if {![llength $best]} {
      utl::error FLW 952 "Clock taps: no tap of the clk tree within 800 um of $macro"
    }

    # Buffer on the tap, beside its driver, driving the memory's clock pins
    lassign $best net x y
    dict set chosen $macro [$net getName]
    set buffer [odb::dbInst_create $block $::tap_master "sram_clock_tap_$macro"]
    [$buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block "sram_clock_$macro"]
    [$buffer findITerm X] connect $out_net
    foreach iterm $iterms { $iterm connect $out_net }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  estimate_parasitics -placement
  return $chosen
}

# Advance of each memory's clock against the mean register arrival, at one corner
proc macro_advance {macro corner} {
  set entry [lsearch -inline -index 0 $::sram_clock_pins $macro]
  set arrival [clock_arrival [get_pins "$macro/[lindex $entry 1]"] $corner]
  return [expr {[mean_clock_arrival clk $corner] - $arrival}]
}

# Memories and their first aim
set macros [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 0 }]]
set advance $::env(SRAM_CLOCK_ADVANCE)
set mean_slow [mean_clock_arrival clk slow]
set aims {}
set offsets {}
foreach macro $macros {
  dict set aims $macro [expr {$mean_slow - $advance}]
  dict set offsets $macro 0.12
}
puts [format "Clock taps: mean register arrival %.3f ns at slow, first aim %.3f ns ahead" $mean_slow $advance]

# Close in on each aim, and keep each memory's best tap over the rounds
proc settle_taps {aims offsets_name} {
  upvar 1 $offsets_name offsets
  set best {}
  for {set round 1} {$round <= 6} {incr round} {
    set chosen [connect_taps $aims $offsets]
    set misses 0
    foreach {macro aim} $aims {
      set entry [lsearch -inline -index 0 $::sram_clock_pins $macro]
      set arrival [clock_arrival [get_pins "$macro/[lindex $entry 1]"] slow]
      set miss [expr {$arrival - $aim}]
      if {![dict exists $best $macro] || abs($miss) < [lindex [dict get $best $macro] 0]} {
        dict set best $macro [list [expr {abs($miss)}] [dict get $chosen $macro]]
      }
      if {abs($miss) > 0.06} {
        incr misses
        dict set offsets $macro [expr {[dict get $offsets $macro] + $miss}]
      }
      puts [format "Clock taps: round %d, %s arrives %.3f ns, aim %.3f ns" $round $macro $arrival $aim]
    }
    if {!$misses} return
  }
  connect_taps $aims $offsets [dict map {macro entry} $best { lindex $entry 1 }]
}
settle_taps $aims offsets

# Set each memory's advance from its own read and input paths
# The advance gains the read path what it costs the input setup paths, so it is moved to share the two slacks
# equally, but never below what input hold needs at either corner with the hold margin. The fast corner's advance
# follows the slow one's by the ratio of the tree's delays.
set margin $::env(HOLD_SLACK_MARGIN)
set ratio [expr {[mean_clock_arrival clk fast] / [mean_clock_arrival clk slow]}]
set report [open $::env(REPORTS_DIR)/sram_clock_advance.txt w]
puts $report "macro advance_before read_setup input_setup input_hold_slow input_hold_fast advance_aim"
foreach macro $macros {
  set inst_pins [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set clock_pins [get_pins [lmap entry $::sram_clock_pins { expr {[lindex $entry 0] eq $macro ? "$macro/[lindex $entry 1]" : [continue]} }]]
  set read_setup [get_property [find_timing_paths -from $clock_pins -path_delay max -corner slow] slack]
  set input_setup [get_property [find_timing_paths -to $inst_pins -path_delay max -corner slow] slack]
  set hold_slow [get_property [find_timing_paths -to $inst_pins -path_delay min -corner slow] slack]
  set hold_fast [get_property [find_timing_paths -to $inst_pins -path_delay min -corner fast] slack]
  set before [macro_advance $macro slow]
  set change [expr {($input_setup - $read_setup) / 2}]
  set change [expr {max($change, $margin - $hold_slow, ($margin - $hold_fast) / $ratio)}]
  set aim [expr {$before + $change}]
  puts $report [format "%s %.3f %.3f %.3f %.3f %.3f %.3f" $macro $before $read_setup $input_setup $hold_slow \
    $hold_fast $aim]
  puts [format "Clock taps: %s advance %.3f ns, read setup %.3f, input setup %.3f, input hold %.3f slow %.3f fast; aim %.3f ns" \
    $macro $before $read_setup $input_setup $hold_slow $hold_fast $aim]
  dict set aims $macro [expr {$mean_slow - $aim}]
}
close $report
settle_taps $aims offsets

# Advance once more where input hold at the fast corner still falls short
# A memory's own tap can scale between the corners otherwise than the tree does, so each is checked again with the
# ratio that its own advance shows.
set raised 0
foreach macro $macros {
  set inst_pins [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set hold_fast [get_property [find_timing_paths -to $inst_pins -path_delay min -corner fast] slack]
  if {$hold_fast >= $margin} continue
  set own_ratio [expr {max(0.2, [macro_advance $macro fast] / max(0.1, [macro_advance $macro slow]))}]
  set raise [expr {($margin - $hold_fast) / $own_ratio}]
  dict set aims $macro [expr {[dict get $aims $macro] - $raise}]
  puts [format "Clock taps: %s input hold %.3f ns at fast, advance raised by %.3f ns" $macro $hold_fast $raise]
  incr raised
}
if {$raised} {
  settle_taps $aims offsets
}
foreach macro $macros {
  set_dont_touch [get_cells "sram_clock_tap_$macro"]
}

# Constraints once more, then repair
source $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock figures of the tree as built
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/clock_report.txt
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts clock_report.tcl]
