# SRAM clock tree, clock delays and timing repair after the tree

set block [ord::get_db_block]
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

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 951 "Clock delays: no clk arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# Point 5 um inside the core from a clock pin on the south edge, in microns
proc beside_port {name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 5.0}]]
}

# Build the SRAM clock tree from its own root beside the clk pin
# The register tree waits for its farthest leaves in the corners of the L, so its nets near the code memories carry
# the clock later than these need. A small tree of their own, balanced by the tree builder, reaches all eight
# memories by the shortest way, and the register tree is then delayed at its root to give them their advance.
proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set sram_net [clock_net sram_clock]
lassign [beside_port clk] root_x root_y
set sram_root [clock_buffer sram_clock_root sg13g2_buf_16 $root_x $root_y [[$block findBTerm clk] getNet] $sram_net]

# Find the upper bank row and the memories beyond it
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    lappend banks [list [[$inst getBBox] yMin] $inst]
  }
}
set upper_y [tcl::mathfunc::max {*}[lmap bank $banks { lindex $bank 0 }]]
set upper_banks [lsort -integer -index 0 [lmap bank $banks {
  expr {[lindex $bank 0] == $upper_y ? [list [[[lindex $bank 1] getBBox] xMin] [lindex $bank 1]] : [continue]} }]]
set row_top [[[lindex $upper_banks 0 1] getBBox] yMax]
set north_pins {}
set south_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry macro pin
  set iterm [[$block findInst $macro] findITerm $pin]
  if {[[$iterm getBBox] yMin] > $row_top} { lappend north_pins $iterm } else { lappend south_pins $iterm }
}

# Lead the branch to the memories beyond the upper bank row through the gaps with room to spare
# The gap between the last bank and the notch carries the symbol stream, the edge fetch's wires and most of the
# register tree's branches north, and the symbol stream's pins beside it are where global routing runs short first.
# The memories beyond the row face a channel that opens only at its two ends, the east one beside those pins. A chain
# of buffers therefore leads the branch north through the banks' middle gap, west along the back gap and into the
# channel from its west end, and the tree builder reaches the first one, just below the gap.
foreach iterm $south_pins { $iterm connect $sram_net }
if {[llength $north_pins] && [llength $upper_banks] > 1} {
  set west_bank [[lindex $upper_banks 0 1] getBBox]
  set east_bank [[lindex $upper_banks 1 1] getBBox]
  set north_boxes [lmap iterm $north_pins { [$iterm getInst] getBBox }]
  set north_left [tcl::mathfunc::min {*}[lmap box $north_boxes { $box xMin }]]
  set north_bottom [tcl::mathfunc::min {*}[lmap box $north_boxes { $box yMin }]]
  set gap_x [expr {([$west_bank xMax] + [$east_bank xMin]) / 2.0 / $dbu}]
  set below_y [expr {[$west_bank yMin] / double($dbu) - 15.0}]
  set gap_y [expr {($row_top + $north_bottom) / 2.0 / $dbu}]
  set channel_x [expr {([[$block getCoreArea] xMin] + $north_left) / 2.0 / $dbu}]
  set pin_heights [lmap iterm $north_pins { [$iterm getBBox] yCenter }]
  set channel_y [expr {[tcl::mathop::+ {*}$pin_heights] / [llength $pin_heights] / double($dbu)}]
  set below_net [clock_net sram_clock_below]
  set gap_net [clock_net sram_clock_gap]
  set channel_net [clock_net sram_clock_channel]
  clock_buffer sram_clock_below_relay sg13g2_buf_16 $gap_x $below_y $sram_net $below_net
  clock_buffer sram_clock_gap_relay sg13g2_buf_16 $gap_x $gap_y $below_net $gap_net
  clock_buffer sram_clock_channel_relay sg13g2_buf_16 $channel_x $channel_y $gap_net $channel_net
  foreach iterm $north_pins { $iterm connect $channel_net }
  set_dont_touch [get_cells {sram_clock_below_relay sram_clock_gap_relay sram_clock_channel_relay}]
} else {
  foreach iterm $north_pins { $iterm connect $sram_net }
}
global_connect
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew 0.2 \
  -may_skew 0 -no_tree_balance
set_dont_touch [get_cells sram_clock_root]
estimate_parasitics -placement

# Insert a delay cell on a net ahead of some of its loads, or take it out again
proc insert_delay {net loads master location name} {
  set cell [insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $loads] -buffer_cell $master \
    -location $location -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

proc remove_delay {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output_net getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
}

# Add delay cells ahead of loads until the shortfall that a script measures is gone
# Each round tries every delay cell. Two-sided, it keeps the one that ends closest to no shortfall. One-sided, a
# surplus is allowed: the round keeps the cell that ends the shortfall with under 0.05 ns to spare, else the largest
# that leaves some shortfall for the next round, else the one that ends it with the least to spare.
set ::delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
proc settle_delay {net_name load_names location name measure one_sided} {
  set block [ord::get_db_block]
  set added {}
  set shortfall [uplevel #0 $measure]
  for {set round 1} {$round <= 8 && $shortfall > 0.005} {incr round} {
    set net [$block findNet $net_name]
    set trials {}
    foreach master $::delay_masters {
      set inst [insert_delay $net $load_names $master $location $name]
      lappend trials [list [uplevel #0 $measure] $master]
      remove_delay $inst
    }
    if {$one_sided} {
      set ending {}
      set short {}
      foreach trial $trials {
        if {[lindex $trial 0] <= 0} { lappend ending $trial } else { lappend short $trial }
      }
      set ending [lsort -real -decreasing -index 0 $ending]
      set short [lsort -real -index 0 $short]
      if {[llength $ending] && [lindex $ending 0 0] > -0.05 || ![llength $short]} {
        set best [lindex $ending 0]
      } else {
        set best [lindex $short 0]
      }
    } else {
      set ranked [lmap trial $trials { linsert $trial end [expr {abs([lindex $trial 0])}] }]
      set best [lindex [lsort -real -index 2 $ranked] 0]
      if {abs([lindex $best 0]) >= abs($shortfall)} break
    }
    set master [lindex $best 1]
    set inst [insert_delay $net $load_names $master $location $name]
    set_dont_touch [get_cells [$inst getName]]
    lappend added $master
    set net_name [[[$inst findITerm X] getNet] getName]
    set shortfall [uplevel #0 $measure]
  }
  return [list $added $shortfall]
}

# Shortfall of the SRAM advance over all memories at the slow corner
# Each memory needs the advance that the configuration asks for, and more where its input hold falls short of the
# hold margin at either corner. The fast corner's advance follows the slow one's by the ratio that the memory shows.
proc advance_shortfall {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set worst -1.0
  set ::sram_advance_rows {}
  set mean_slow [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  foreach macro [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 0 }]] {
    set entry [lsearch -inline -index 0 $::sram_clock_pins $macro]
    set clock_pin [get_pins "$macro/[lindex $entry 1]"]
    set slow [expr {$mean_slow - [clock_arrival $clock_pin slow]}]
    set fast [expr {$mean_fast - [clock_arrival $clock_pin fast]}]
    set ratio [expr {max(0.2, $fast / max(0.1, $slow))}]
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set hold_slow [get_property [find_timing_paths -to $inputs -path_delay min -corner slow] slack]
    set hold_fast [get_property [find_timing_paths -to $inputs -path_delay min -corner fast] slack]
    set need [expr {max($::env(SRAM_CLOCK_ADVANCE) - $slow, $margin - $hold_slow, ($margin - $hold_fast) / $ratio)}]
    set worst [expr {max($worst, $need)}]
    lappend ::sram_advance_rows [list $macro $slow $fast $hold_slow $hold_fast]
  }
  return $worst
}

# Delay the register tree at its root until every memory has its advance
set clk_net [[$block findBTerm clk] getNet]
set root_loads {}
set root_boxes {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm getInst] eq $sram_root} continue
  lappend root_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lappend root_boxes [[$iterm getInst] getBBox]
}
set root_box [lindex $root_boxes 0]
set root_location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
lassign [settle_delay [$clk_net getName] $root_loads $root_location clk_root_delay advance_shortfall 1] added shortfall
puts [format "Clock delays: %s at the register tree's root" [expr {[llength $added] ? [join $added {, }] : "none"}]]
if {$shortfall > 0.005} {
  utl::warn FLW 953 [format "Clock delays: the SRAM advance is still short by %.3f ns" $shortfall]
}
set report [open $::env(REPORTS_DIR)/sram_clock_advance.txt w]
puts $report "macro advance_slow advance_fast input_hold_slow input_hold_fast"
foreach row $::sram_advance_rows {
  puts $report [format "%s %.3f %.3f %.3f %.3f" {*}$row]
  puts [format "Clock delays: %s advance %.3f ns slow, %.3f fast, input hold %.3f slow, %.3f fast" {*}$row]
}
close $report

# Bring the hclk tree to the delay of the clk tree
# In shift the tester drives both clock pins in phase, and the crossings' capture flops are still timed on their data
# inputs, although they take their scan inputs then. A tree far shorter than the clk tree fails their hold by the
# difference, so delay cells at the hclk pin make up most of it.
proc hclk_lag {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival hclk slow]}]
}
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_loads [lmap iterm [$hclk_net getITerms] {
  format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]
lassign [settle_delay [$hclk_net getName] $hclk_loads [beside_port hclk] hclk_delay hclk_lag 0] added lag
puts [format "Clock delays: %s on hclk, clk arriving %.3f ns after hclk at slow" \
  [expr {[llength $added] ? [join $added {, }] : "none"}] $lag]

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
