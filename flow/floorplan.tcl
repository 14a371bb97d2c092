# L-shaped outline

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Measure the synthesized cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Record the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block synthesized_area [expr {$cell_area + $macro_area}]

# Core area at the planned utilization
set utilization $::env(OUTLINE_UTILIZATION)
set target_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, L-shaped core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $target_area [expr {100 * $utilization}]]

# Size the box so that the L-shaped core, inset by the margin, holds the target area
# The box is aspect:1 wide; the north-east notch takes notch_width of its width and notch_height of its height.
set aspect $::env(OUTLINE_ASPECT_RATIO)
set notch_width $::env(OUTLINE_NOTCH_WIDTH)
set notch_height $::env(OUTLINE_NOTCH_HEIGHT)
set margin $::env(OUTLINE_CORE_MARGIN)
proc core_l_area {height aspect notch_width notch_height margin} {
  set width [expr {$aspect * $height}]
  set box [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  set notch [expr {$notch_width * $width * $notch_height * $height}]
  return [expr {$box - $notch}]
}
set low 100.0
set high 10000.0
while {$high - $low > 0.01} {
  set middle [expr {($low + $high) / 2}]
  if {[core_l_area $middle $aspect $notch_width $notch_height $margin] < $target_area} {
    set low $middle
  } else {
    set high $middle
  }
}

# Snap the outline to the placement grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc snap {value step} { return [expr {round($value / $step) * $step}] }
set die_height [expr {ceil($high / (2 * $row_height)) * 2 * $row_height}]
set die_width [snap [expr {$aspect * $die_height}] $site_width]
set notch_x [snap [expr {(1 - $notch_width) * $die_width}] $site_width]
set notch_y [snap [expr {(1 - $notch_height) * $die_height}] $row_height]
set core_margin_x [snap $margin $site_width]
set core_margin_y [snap $margin $row_height]

# Outline polygons, counter-clockwise from the origin
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
set ::env(DIE_AREA) [lmap value $die_polygon { format %.3f $value }]
set ::env(CORE_AREA) [lmap value $core_polygon { format %.3f $value }]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
  - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
puts [format "Outline: box %.2f x %.2f um, notch from (%.2f, %.2f), core %.0f um2, utilization %.1f%%" \
  $die_width $die_height $notch_x $notch_y $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts "Outline: die $::env(DIE_AREA)"
puts "Outline: core $::env(CORE_AREA)"

# Keep the notch free of wires on every layer
# The chip puts the tracking engine's correlator memories there, so the block's abstract must show the notch as
# used on every layer.
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$notch_box
}

# Keep the notch free of cells
odb::dbBlockage_create $block {*}$notch_box
