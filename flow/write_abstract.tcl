# Block abstract and netlist

foreach variable {VIEWS_DATABASE VIEWS_OUTPUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "Views: $variable is not set"
    exit 1
  }
}
set output $::env(VIEWS_OUTPUT)
set design nav_decoder

puts "Views: reading $::env(VIEWS_DATABASE)"
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline in microns
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend outline [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]
}
puts "Views: outline $outline"

# Drop the notch obstructions
# The floorplan obstructs the notch on every layer to keep the router out of it. In the abstract they would forbid
# the chip the very area that it needs for its own memories.
proc inside_outline {outline x y} {
  set inside 0
  set count [expr {[llength $outline] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
    lassign [lrange $outline [expr {2 * $j}] [expr {2 * $j + 1}]] x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {![inside_outline $outline $center_x $center_y]} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "Views: $dropped notch obstructions dropped, [llength [$block getObstructions]] kept"

# Write the abstract with pins and antenna figures
set raw_lef $output/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# Cut the outline into rectangles, one row of them between each pair of adjacent corner heights
# Rectangles are written rather than one polygon, since every LEF reader takes them.
set heights [lsort -real -unique [lmap {x y} $outline {set y}]]
set rectangles {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set middle [expr {($bottom + $top) / 2}]
  set crossings {}
  foreach {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
    if {$x0 == $x1 && ($y0 > $middle) != ($y1 > $middle)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -real $crossings] {
    lappend rectangles "RECT  $left $bottom $right $top ;"
  }
}
puts "Views: outline cut into [llength $rectangles] rectangles"

# Replace its obstructions by the L outline
# The writer obstructs each layer over the whole bounding box, notch included. The OVERLAP shape gives the outline
# to the chip's placer, and Metal1 to TopMetal1 are obstructed over the L alone. TopMetal2 is left to the chip.
set obstructed {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set shapes "  OBS\n"
foreach layer $obstructed {
  append shapes "    LAYER $layer ;\n"
  foreach rectangle $rectangles {
    append shapes "      $rectangle\n"
  }
}
append shapes "  END\nEND $design\n"

# Antenna areas of each signal pin's net inside the block
# The gate area sums every cell input on the net and the diffusion area every driver and diode, each from its cell's
# LEF. Both are given on every signal pin, zero included, so that the chip's router sees what each pin reaches.
set antenna {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diffusion 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm hasDefaultAntennaModel]} {
      foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
        set gate [expr {$gate + [lindex $entry 0]}]
      }
    }
    foreach entry [$mterm getDiffArea] {
      set diffusion [expr {$diffusion + [lindex $entry 0]}]
    }
  }
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set antenna [$bterm getName] [list $gate $diffusion $pin_layer]
}
puts "Views: antenna areas of [dict size $antenna] signal pins"

# Routing levels, to find the top layer of each pin's net
set level {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set level [$layer getName] [$layer getRoutingLevel]
  }
}

# Rewrite the pins' antenna lines
# Each pin's gate and diffusion areas are given on the top layer that the net's wires inside the block reach, as the
# writer's partial metal areas show, because only from that layer on are the gates and drivers joined to the pin.
set file [open $raw_lef]
set lines [split [read $file] "\n"]
close $file
set text ""
set pin ""
set written 0
foreach line $lines {
  if {[regexp {^# generated-by:} $line]} continue
  if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $antenna $name]} {
    set pin $name
    lassign [dict get $antenna $pin] gate diffusion top_layer
  } elseif {$pin ne ""} {
    if {[regexp {^\s+ANTENNAPARTIALMETALAREA \S+ LAYER (\S+) ;} $line -> layer]} {
      if {[dict get $level $layer] > [dict get $level $top_layer]} {
        set top_layer $layer
      }
    }
    if {[regexp {^\s+ANTENNA(MODEL|GATEAREA|DIFFAREA) } $line]} continue
    if {[regexp {^\s+(ANTENNAMAX|PORT)} $line]} {
      append text [format "    ANTENNADIFFAREA %.4f LAYER %s ;\n" $diffusion $top_layer]
      append text "    ANTENNAMODEL OXIDE1 ;\n"
      append text [format "    ANTENNAGATEAREA %.4f LAYER %s ;\n" $gate $top_layer]
      set pin ""
      incr written
    }
  }
  append text "$line\n"
}
set text [string trimright $text "\n"]
append text "\n"
if {$written != [dict size $antenna]} {
  puts "Views: antenna areas written on $written of [dict size $antenna] signal pins"
  exit 1
}

# Replace the obstructions
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $design\n" $text]
if {$start < 0 || $end < $start} {
  puts "Views: the written abstract has no obstruction section"
  exit 1
}
set file [open $output/$design.lef w]
puts $file "# Generated by flow/write_abstract.tcl from the routed layout"
puts -nonewline $file "[string range $text 0 $start]$shapes[string range $text [expr {$end + [string length "\nEND $design\n"]}] end]"
close $file
file delete $raw_lef
puts "Views: wrote $output/$design.lef"

# Netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/$design.v
puts "Views: wrote $output/$design.v without [join $physical {, }]"
