# Abstract check

foreach variable {VIEWS_LEF VIEWS_DEF PLATFORM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set failures 0

# Outline of the final layout, from its DEF
set file [open $::env(VIEWS_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA (.*);} $line -> points]} break
}
close $file
set outline {}
foreach {x y} [regsub -all {[()]} $points { }] {
  lappend outline [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]
}
puts "Views: outline of the final layout $outline"

# Read the abstract
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster nav_decoder]
if {$master eq "NULL"} {
  puts "FAIL: no macro nav_decoder in $::env(VIEWS_LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "Views: macro %s, class %s, size %.2f x %.2f um" [$master getName] [$master getType] $width $height]
set box_width [tcl::mathfunc::max {*}[lmap {x y} $outline {set x}]]
set box_height [tcl::mathfunc::max {*}[lmap {x y} $outline {set y}]]
if {abs($width - $box_width) > 0.001 || abs($height - $box_height) > 0.001} {
  puts "FAIL: size differs from the layout's bounding box $box_width x $box_height"
  incr failures
}

# Notch and L from the outline
# The notch is the part of the bounding box outside the outline, found from the one outline corner inside the box.
foreach {x y} $outline {
  if {$x > 0 && $x < $box_width && $y > 0 && $y < $box_height} {
    set notch [list $x $y $box_width $box_height]
  }
}
if {![info exists notch]} {
  puts "FAIL: the layout's outline has no notch"
  exit 1
}
lassign $notch notch_x notch_y
set l_area [expr {$box_width * $box_height - ($box_width - $notch_x) * ($box_height - $notch_y)}]
puts [format "Views: notch from (%.2f, %.2f), L area %.0f um2" $notch_x $notch_y $l_area]

proc overlaps_notch {box} {
  upvar #0 notch notch dbu dbu
  lassign $notch x0 y0 x1 y1
  expr {[$box xMax] > $x0 * $dbu && [$box yMax] > $y0 * $dbu && [$box xMin] < $x1 * $dbu && [$box yMin] < $y1 * $dbu}
}

# Obstructions: the OVERLAP shape is the L, and nothing lies over the notch
set area {}
set notch_shapes {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {![dict exists $area $layer]} {
    dict set area $layer 0.0
  }
  dict set area $layer [expr {[dict get $area $layer] + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[overlaps_notch $box]} {
    dict lappend notch_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {layer value} $area {
  puts [format "Views: obstruction %s %.0f um2" $layer $value]
}
if {![dict exists $area OVERLAP] || abs([dict get $area OVERLAP] - $l_area) > 1.0} {
  puts "FAIL: the OVERLAP shape does not cover exactly the L"
  incr failures
}
dict for {layer shapes} $notch_shapes {
  puts "FAIL: [llength $shapes] $layer obstructions over the notch"
  incr failures
}
if {[dict exists $area TopMetal2]} {
  puts "FAIL: TopMetal2 is obstructed"
  incr failures
}

# Pins: signals on an outline edge, supplies on TopMetal1
set signal_count 0
set edges {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers {}
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[overlaps_notch $box]} {
        puts "FAIL: pin $name reaches into the notch"
        incr failures
      }
      set x0 [expr {double([$box xMin]) / $dbu}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set x1 [expr {double([$box xMax]) / $dbu}]
      if {$y0 == 0} {
        set on_edge south
      } elseif {$x1 == $notch_x && $y0 >= $notch_y} {
        set on_edge notch
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$type eq "POWER" || $type eq "GROUND"} {
    puts "Views: supply pin $name ($type) on $layers"
    if {$layers ne "TopMetal1"} {
      puts "FAIL: supply pin $name is not on TopMetal1 alone"
      incr failures
    }
    continue
  }
  incr signal_count
  if {$on_edge eq 0} {
    puts "FAIL: pin $name lies on no edge"
    incr failures
  } else {
    dict incr edges "$on_edge [join $layers +]"
  }
}
puts "Views: [llength [$master getMTerms]] pins, $signal_count signal pins"
dict for {edge count} $edges {
  puts "Views: $count signal pins on the [lindex $edge 0] edge, [lindex $edge 1]"
}

if {$failures} {
  puts "FAIL: $failures abstract checks failed"
  exit 1
}
puts "PASS: abstract"
