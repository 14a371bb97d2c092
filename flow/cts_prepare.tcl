# Clock gates beside their registers, SRAM clock pins taken off the tree

# Find the clock sinks below a net, through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
        }
        continue
      }
      lappend sinks $inst
    }
  }
  return $sinks
}

# Move each clock gate to the centroid of its registers
# The placer puts a gate between its enable logic and its registers. At the registers' centroid the tree reaches the
# gate and the gate alone drives the leaf buffers of its group, so a stopped group stops its leaves too.
set block [ord::get_db_block]
set gate_count 0
set gate_travel 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set gated_clock [[$inst findITerm GCLK] getNet]
  if {$gated_clock eq "NULL"} continue
  set sinks [clock_sinks $gated_clock]
  if {![llength $sinks]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set box [$sink getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$inst getBBox]
  set x [expr {round($sum_x / [llength $sinks] - [$box getDX] / 2.0)}]
  set y [expr {round($sum_y / [llength $sinks] - [$box getDY] / 2.0)}]
  set gate_travel [expr {$gate_travel + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr gate_count
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Clock gates: %d moved to their registers' centroid, %.0f um on average" $gate_count \
  [expr {$gate_count ? $gate_travel / $gate_count / $dbu : 0}]]
detailed_placement
check_placement

# Take the SRAM clock pins off the tree
# The tree is built for the registers alone, since the tree builder would balance the SRAMs with them. The SRAM clock
# pins get a tree of their own after it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_CLK$} $pin] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
