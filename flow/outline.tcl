# Outline queries

# Corners of the die outline in microns, as a flat list x0 y0 x1 y1 ...
proc outline_points {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set points {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend points [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }
  return $points
}

# The notch's inner corner {x y}: the one outline corner inside the bounding box
proc outline_notch_corner {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach {x y} [outline_points] {
    if {$x > [$die xMin] / $dbu && $x < [$die xMax] / $dbu && $y > [$die yMin] / $dbu && $y < [$die yMax] / $dbu} {
      return [list $x $y]
    }
  }
  utl::error FLW 900 "The die outline has no notch"
}

# Centroid {x y} of the outline
proc outline_centroid {} {
  set points [outline_points]
  set count [expr {[llength $points] / 2}]
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
    lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] x1 y1
    set cross [expr {$x0 * $y1 - $x1 * $y0}]
    set area [expr {$area + $cross / 2}]
    set sum_x [expr {$sum_x + ($x0 + $x1) * $cross / 6}]
    set sum_y [expr {$sum_y + ($y0 + $y1) * $cross / 6}]
  }
  return [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
}

# A macro found by its master and a pattern on its instance name
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "[llength $found] instances of $master_name match $pattern, expected one"
  }
  return [lindex $found 0]
}
