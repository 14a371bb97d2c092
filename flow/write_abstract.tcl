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

set file [open $raw_lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $design\n" $text]
if {$start < 0 || $end < $start} {
  puts "Views: the written abstract has no obstruction section"
  exit 1
}
set file [open $output/$design.lef w]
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
