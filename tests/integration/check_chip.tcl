# Stand-in chip checks

foreach variable {PLATFORM_DIR INTEGRATION_VIEWS INTEGRATION_OUTPUT INTEGRATION_FEEDS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)
set views $::env(INTEGRATION_VIEWS)
set output $::env(INTEGRATION_OUTPUT)

set failed 0
proc result {ok text} {
  if {$ok} {
    puts "PASS: $text"
  } else {
    incr ::failed
    puts "FAIL: $text"
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {min($ax2, $bx2)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$x2 - $x1 <= 0.001 || $y2 - $y1 <= 0.001} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}
proc inside {a b {tolerance 0.0}} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 >= $bx1 - $tolerance && $ay1 >= $by1 - $tolerance && $ax2 <= $bx2 + $tolerance \
    && $ay2 <= $by2 + $tolerance}
}
proc box {shape} {
  list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]
}

# Read the routed chip
puts "Check: reading $output/chip_route.odb"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/nav_decoder.lef
read_db $output/chip_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decoder [$block findInst u_nav_decoder]
set master [$decoder getMaster]
lassign [$decoder getLocation] origin_x origin_y
set origin_x [um $origin_x]
set origin_y [um $origin_y]

# Block in its slot, on the chip's site and row grid
set core [$block getCoreArea]
set sites_off [expr {([lindex [$decoder getLocation] 0] - [$core xMin]) % 480}]
set rows_off [expr {([lindex [$decoder getLocation] 1] - [$core yMin]) % 3780}]
result [expr {[$decoder getOrient] eq "R0" && [$decoder isFixed] && $sites_off == 0 && $rows_off == 0}] \
  [format "block placed %s, %s, origin (%.2f, %.2f), %.3f um off the site grid and %.3f um off the row grid" \
    [$decoder getOrient] [$decoder getPlacementStatus] $origin_x $origin_y [um $sites_off] [um $rows_off]]
result [expr {[$master getType] eq "BLOCK" && [$master getName] eq "nav_decoder"}] \
  [format "block master %s, class %s, %.2f x %.2f um" [$master getName] [$master getType] [um [$master getWidth]] \
    [um [$master getHeight]]]

# Every block pin connected
set open_pins {}
foreach iterm [$decoder getITerms] {
  set net [$iterm getNet]
  set name [[$iterm getMTerm] getName]
  if {$net eq "NULL"} {
    lappend open_pins $name
  } elseif {$name in {VDD VSS} && [$net getName] ne $name} {
    lappend open_pins "$name on [$net getName]"
  }
}
result [expr {[llength $open_pins] == 0}] \
  "[llength [$decoder getITerms]] block pins connected[expr {[llength $open_pins] ? ", open: $open_pins" : ""}]"

# Rectangles of the L, and the block's pin shapes, in chip coordinates
# The shapes are moved by the block's origin alone, as for R0, which the first check requires.
proc placed {shape} {
  lassign [box $shape] x1 y1 x2 y2
  list [expr {$x1 + $::origin_x}] [expr {$y1 + $::origin_y}] [expr {$x2 + $::origin_x}] [expr {$y2 + $::origin_y}]
}
set outline {}
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "OVERLAP"} {
    lappend outline [placed $obstruction]
  }
}
result [expr {[llength $outline] > 0}] \
  "L outline of [llength $outline] rectangles: [lmap shape $outline {lmap value $shape {format %.2f $value}}]"
set pin_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      dict lappend pin_shapes [[$geometry getTechLayer] getName] [list [$mterm getName] {*}[placed $geometry]]
    }
  }
}

# Cells outside the L
set in_outline {}
set in_notch 0
lassign [box [$decoder getBBox]] block_x1 block_y1 block_x2 block_y2
foreach instance [$block getInsts] {
  if {$instance eq $decoder} {
    continue
  }
  set cell [box [$instance getBBox]]
  set placed_in_outline 0
  foreach shape $outline {
    if {[llength [overlap $cell $shape]]} {
      set placed_in_outline 1
    }
  }
  if {$placed_in_outline} {
    lappend in_outline [$instance getName]
  } elseif {[llength [overlap $cell [list $block_x1 $block_y1 $block_x2 $block_y2]]]} {
    incr in_notch
  }
}
result [expr {[llength $in_outline] == 0}] \
  "[expr {[llength [$block getInsts]] - 1}] chip cells, [llength $in_outline] in the L, $in_notch in the notch"

# Chip wires outside the block's obstructions
# A wire may enter the L only on a pin shape of the block's own on that layer, where it meets the pin.
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
proc pin_covers {layer net_pins area} {
  if {![dict exists $::pin_shapes $layer]} {
    return 0
  }
  foreach pin [dict get $::pin_shapes $layer] {
    if {[lindex $pin 0] in $net_pins && [inside $area [lrange $pin 1 4] 0.005]} {
      return 1
    }
  }
  return 0
}
proc shape_layers {shape} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set intrusions {}
set signal_shapes 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set net_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $decoder} {
      lappend net_pins [[$iterm getMTerm] getName]
    }
  }
  set pieces {}
  if {[$net getWire] ne "NULL"} {
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        incr signal_shapes
        foreach layer [shape_layers $shape] {
          lappend pieces $layer [box $shape]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      foreach layer [shape_layers $shape] {
        lappend pieces $layer [box $shape]
      }
    }
  }
  foreach {layer piece} $pieces {
    if {$layer ni $blocked_layers} {
      continue
    }
    foreach shape $outline {
      set area [overlap $piece $shape]
      if {[llength $area] && ![pin_covers $layer $net_pins $area]} {
        lappend intrusions "[$net getName] $layer $piece"
      }
    }
  }
}
result [expr {[llength $intrusions] == 0}] \
  "$signal_shapes signal wire shapes and the grid: [llength $intrusions] inside the block's obstructions"
foreach intrusion [lrange $intrusions 0 19] {
  puts "Check:   $intrusion"
}

# Chip straps on TopMetal2 and the block's TopMetal1 supply pins
set straps {}
set top_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal2"} {
          dict lappend top_vias $net_name [box $shape]
        }
      } elseif {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        dict lappend straps $net_name [box $shape]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set positions [lmap strap [dict get $straps $net_name] {
    format %.2f [expr {([lindex $strap 1] + [lindex $strap 3]) / 2 - $origin_y}]
  }]
  puts "Check: $net_name straps on TopMetal2 centred at y = [lsort -real $positions] um from the block's origin"
}

# Crossings of like nets, each with its TopVia2 cuts
set crossings {}
set columns {}
foreach pin [dict get $pin_shapes TopMetal1] {
  lassign $pin net_name x1 y1 x2 y2
  set column [format %.2f [expr {($x1 + $x2) / 2 - $origin_x}]]
  dict lappend columns "$net_name $column" [list $y1 $y2]
  foreach strap [dict get $straps $net_name] {
    set area [overlap [list $x1 $y1 $x2 $y2] $strap]
    if {![llength $area]} {
      continue
    }
    set cuts 0
    foreach via [dict get $top_vias $net_name] {
      if {[llength [overlap $via $area]]} {
        incr cuts
      }
    }
    set centre [expr {([lindex $strap 1] + [lindex $strap 3]) / 2 - $origin_y}]
    lappend crossings [list $net_name $column $centre $area $cuts]
  }
}
set joined [llength [lsearch -all -index 4 -not -exact $crossings 0]]
result [expr {$joined == [llength $crossings] && $joined > 0}] \
  "[llength $crossings] crossings of like nets, $joined with TopVia2 cuts"

# Longest stretch of each net's TopMetal1 straps from a crossing
# The integration notes set no limit on it, so it is reported only. The block's IR analysis counts the drop along
# these stretches.
set stretches {}
dict for {key spans} $columns {
  lassign $key net_name column
  set bottom [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
  set top [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
  set positions [lsort -real [lmap crossing [lsearch -all -inline -index 1 -exact \
    [lsearch -all -inline -index 0 -exact $crossings $net_name] $column] {expr {[lindex $crossing 2] + $origin_y}}]]
  if {[llength $positions] == 0} {
    set stretch [expr {$top - $bottom}]
  } else {
    set stretch [expr {max([lindex $positions 0] - $bottom, $top - [lindex $positions end])}]
    foreach lower [lrange $positions 0 end-1] upper [lrange $positions 1 end] {
      set stretch [expr {max($stretch, ($upper - $lower) / 2)}]
    }
  }
  if {![dict exists $stretches $net_name] || $stretch > [lindex [dict get $stretches $net_name] 0]} {
    dict set stretches $net_name [list $stretch $column [expr {$bottom - $origin_y}] [expr {$top - $origin_y}] \
      [llength $positions]]
  }
}
dict for {net_name stretch} $stretches {
  puts [format "Check: %s straps, longest stretch %.1f um from a crossing at x=%s (%.2f to %.2f um, %d crossings)" \
    $net_name {*}$stretch]
}

# Feed points of the block's IR analysis
# Each point must lie on a crossing with cuts and on the centre line of the chip's strap, so that the chip feeds the
# strap where the analysis did.
set feeds {}
set channel [open $::env(INTEGRATION_FEEDS)]
set feed_net ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> name]} {
    set feed_net $name
  } elseif {[regexp {^\s*\]\s*$} $line]} {
    set feed_net ""
  }
  if {$feed_net ne ""} {
    foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
      lappend feeds [list $feed_net $layer $x $y]
    }
  }
}
close $channel
result [expr {[llength $feeds] > 0}] "[llength $feeds] feed points read from $::env(INTEGRATION_FEEDS)"
set missing {}
foreach feed $feeds {
  lassign $feed net_name layer x y
  set point [list [expr {$x + $origin_x}] [expr {$y + $origin_y}] [expr {$x + $origin_x}] [expr {$y + $origin_y}]]
  set nearest ""
  set on_crossing 0
  foreach crossing [lsearch -all -inline -index 0 -exact $crossings $net_name] {
    lassign $crossing - column centre area cuts
    if {$cuts == 0} {
      continue
    }
    if {[inside $point $area]} {
      set on_crossing 1
      set nearest [expr {abs($centre - $y)}]
      break
    }
    if {abs($column - $x) < 0.01} {
      set distance [expr {abs($centre - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq ""} {
    lappend missing [format "%s (%.2f, %.2f): no crossing on this strap" $net_name $x $y]
  } elseif {!$on_crossing} {
    lappend missing [format "%s (%.2f, %.2f): nearest crossing %.2f um away" $net_name $x $y $nearest]
  } elseif {$nearest > 0.005} {
    lappend missing [format "%s (%.2f, %.2f): on a crossing, %.3f um off the strap's centre line" $net_name $x $y \
      $nearest]
  }
}
result [expr {[llength $missing] == 0}] \
  "[expr {[llength $feeds] - [llength $missing]}] of [llength $feeds] feed points lie on the centre line of a crossing\
 with cuts"
foreach line $missing {
  puts "Check:   $line"
}

# Antenna figures of the block's pins
set inputs 0
set with_gate 0
set outputs 0
set with_diffusion 0
set bare {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$mterm getIoType] eq "INPUT"} {
    incr inputs
    if {[$mterm hasDefaultAntennaModel] && [llength [[$mterm getDefaultAntennaModel] getGateArea]]} {
      incr with_gate
    } else {
      lappend bare [$mterm getName]
    }
  } else {
    incr outputs
    if {[llength [$mterm getDiffArea]]} {
      incr with_diffusion
    } else {
      lappend bare [$mterm getName]
    }
  }
}
puts "Check: $with_gate of $inputs block inputs carry a gate area and $with_diffusion of $outputs outputs a diffusion\
 area; without: [expr {[llength $bare] ? $bare : "none"}]"

# Block inputs counted as gates
# The antenna checker is asked about one net whose only gate is a block input, one with antenna figures where there
# is such. It names that input only if it took the pin's gate area from the abstract.
set probes {}
foreach iterm [$decoder getITerms] {
  set mterm [$iterm getMTerm]
  set net [$iterm getNet]
  if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni {clk hclk} && $net ne "NULL" \
    && [llength [$net getITerms]] == 2} {
    lappend probes [list [expr {[$mterm getName] in $bare}] [$net getName] [$mterm getName]]
  }
}
if {[llength $probes] == 0} {
  result 0 "no net found whose only gate is a block input"
} else {
  lassign [lindex [lsort -integer -index 0 $probes] 0] - probe_net probe_pin
  check_antennas -verbose -net $probe_net -report_file $output/check_antennas_probe.rpt
  set channel [open $output/check_antennas_probe.rpt]
  set text [read $channel]
  close $channel
  result [expr {[string first "u_nav_decoder/$probe_pin (" $text] >= 0}] \
    "the antenna checker counts u_nav_decoder/$probe_pin as the gate of net $probe_net"
}

# Antenna rule on the chip's nets
check_antennas -report_file $output/check_antennas.rpt
set violations [ant::antenna_violation_count]
result [expr {$violations == 0}] "$violations antenna violations on the chip's nets"

if {$failed} {
  puts "Check: $failed checks failed"
  exit 1
}
puts "Check: every check passed"
