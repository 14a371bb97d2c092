# Clock tree figures at one corner

# Check the inputs
foreach variable {CLOCK_DATABASE CLOCK_CORNER CLOCK_SDC CLOCK_FIGURES PLATFORM_DIR SRAM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "Clock figures: FAIL, $variable is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
  puts "Clock figures: FAIL, no corner named $corner"
  exit 1
}

# Read one corner's libraries, the layout and the functional constraints
lassign [dict get $corner_files $corner] cell_library sram_suffix
read_liberty $::env(PLATFORM_DIR)/lib/$cell_library.lib
foreach macro {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_suffix.lib
}
puts "Clock figures: reading $::env(CLOCK_DATABASE) at the $corner corner"
read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}

set out [open $::env(CLOCK_FIGURES) w]
proc figure {name value} {
  puts $::out "$name $value"
  puts "Clock figures: $name $value"
}
figure corner $corner
figure wires [string map {" " _} $wires]

# Walk the tree from a clock port
# Every buffer, inverter or delay cell on the way is a level, a clock gate is not. The walk records each cell's level
# and size, the loads of each net, and the registers below each clock gate.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc walk_tree {port} {
  set block [ord::get_db_block]
  set queue [list [list [[$block findBTerm $port] getNet] 0 ""]]
  set cells {}
  set levels {}
  set masters {}
  set fanouts {}
  set gates {}
  array set places {}
  set leaf_nets 0
  set leaf_sinks 0
  set single_load 0
  set depths {}
  set length 0.0
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level gate
    set box [$net getTermBBox]
    set length [expr {$length + ([$box dx] + [$box dy]) / 1000.0}]
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
        set next [output_of $inst]
        if {$next eq "" || [$next getNet] eq "NULL"} continue
        dict incr levels [expr {$level + 1}]
        dict incr masters $name
        lappend cells [$inst getName]
        lappend queue [list [$next getNet] [expr {$level + 1}] $gate]
      } elseif {[string match sg13g2_*lgcp_* $name]} {
        dict set gates [$inst getName] $level
        lappend queue [list [[$inst findITerm GCLK] getNet] $level [$inst getName]]
      } else {
        incr sinks
        dict incr depths $level
        if {$gate ne ""} {
          lappend places($gate) [$inst getLocation]
        }
      }
    }
    dict incr fanouts $loads
    if {$loads == 1} { incr single_load }
    if {$sinks} {
      incr leaf_nets
      incr leaf_sinks $sinks
    }
  }
  return [dict create cells $cells levels $levels masters $masters fanouts $fanouts gates $gates \
    places [array get places] depths $depths leaf_nets $leaf_nets leaf_sinks $leaf_sinks single_load $single_load \
    length $length]
}

# Counts of a dictionary as key:count pairs in key order
proc counts {table {order -integer}} {
  return [join [lmap key [lsort $order [dict keys $table]] { format %s:%d $key [dict get $table $key] }] ,]
}

foreach port {clk hclk} {
  set tree [walk_tree $port]
  set levels [dict get $tree levels]
  set leaf_nets [dict get $tree leaf_nets]
  figure ${port}_tree_cells [llength [dict get $tree cells]]
  figure ${port}_tree_levels [expr {[dict size $levels] ? [tcl::mathfunc::max {*}[dict keys $levels]] : 0}]
  figure ${port}_cells_by_level [counts $levels]
  figure ${port}_cells_by_size [string map {sg13g2_ {}} [counts [dict get $tree masters] -ascii]]
  figure ${port}_nets_by_fanout [counts [dict get $tree fanouts]]
  figure ${port}_single_load_nets [dict get $tree single_load]
  figure ${port}_register_depths [counts [dict get $tree depths]]
  figure ${port}_leaf_nets $leaf_nets
  figure ${port}_sinks_per_leaf_net [format %.2f [expr {double([dict get $tree leaf_sinks]) / max(1, $leaf_nets)}]]
  figure ${port}_net_hpwl_um [format %.0f [dict get $tree length]]
  figure ${port}_clock_gates [dict size [dict get $tree gates]]

  # Name groups of the tree's cells, which tell the step that made them
  set origins {}
  foreach name [dict get $tree cells] {
    regsub -all {[0-9]+} $name N pattern
    regsub -all {\\\[N\\\]} $pattern {} pattern
    dict incr origins $pattern
  }
  figure ${port}_cells_by_name [counts $origins -ascii]

  # Gate levels and the spread of their registers
  dict for {gate level} [dict get $tree gates] {
    if {![dict exists $tree places $gate]} continue
    set places [dict get $tree places $gate]
    set xs [lmap place $places { expr {[lindex $place 0] / 1000.0} }]
    set ys [lmap place $places { expr {[lindex $place 1] / 1000.0} }]
    puts $out [format "gate %s level %d registers %d span_um %.0f x %.0f" $gate $level [llength $places] \
      [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
      [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }
}

# Register arrivals, midway between early and late, and the SRAM clock advance
proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { return "" }
  return [expr {($early + $late) / 2.0}]
}

set missing 0
foreach clock {clk hclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [mid_arrival $pin]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    lappend arrivals $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean_arrival($clock) $mean
  figure ${clock}_registers [llength $arrivals]
  figure ${clock}_insertion_mean_ns [format %.3f $mean]
  figure ${clock}_insertion_range_ns [format %.3f:%.3f $low $high]
  figure ${clock}_skew_ns [format %.3f [expr {$high - $low}]]
}
set advances {}
foreach pin [get_pins -quiet {*/A_CLK */B_CLK}] {
  set arrival [mid_arrival $pin]
  if {$arrival eq ""} {
    incr missing
    continue
  }
  lappend advances [expr {$mean_arrival(clk) - $arrival}]
}
figure sram_clock_pins [llength $advances]
if {[llength $advances]} {
  figure sram_advance_range_ns [format %.3f:%.3f [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}

# Setup and hold over the functional mode
figure setup_wns_ns [format %.3f [worst_slack -max]]
figure setup_tns_ns [format %.3f [total_negative_slack -max]]
figure hold_wns_ns [format %.3f [worst_slack -min]]
figure hold_tns_ns [format %.3f [total_negative_slack -min]]

# Power of the clock network at a fixed input activity
# Every input toggles 0.1 times a clk period and the timer carries that through the logic to the clock gates'
# enables. A second report holds every net at that activity and so runs each gated clock as the free one, which
# prices the tree's cells and wires alone.
proc power_row {group} {
  with_output_to_variable text { report_power -digits 4 }
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
    puts "Clock figures: FAIL, no $group row in the power report"
    exit 1
  }
  return [format %.3f [expr {$total * 1000.0}]]
}
set_power_activity -input -activity 0.1
figure clock_power_mw [power_row Clock]
figure sequential_power_mw [power_row Sequential]
figure total_power_mw [power_row Total]
set_power_activity -global -activity 0.1
figure clock_power_gates_open_mw [power_row Clock]

close $out

if {$missing} {
  puts "Clock figures: FAIL, $missing clock pins without a clock arrival"
  exit 1
}
puts "Clock figures: written to $::env(CLOCK_FIGURES)"
