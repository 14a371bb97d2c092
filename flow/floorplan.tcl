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

# Fixed outline
# The chip reserves a slot of exactly this shape, so the outline no longer follows the netlist. These are the numbers
# that 53% utilization gave for the netlist synthesized at RTL freeze. The core is inset by 21 sites at the sides and
# three rows at the top and bottom.
set die_polygon {0 0 2600.64 0 2600.64 812.70 1040.16 812.70 1040.16 1625.40 0 1625.40}
set core_polygon {10.08 11.34 2590.56 11.34 2590.56 801.36 1030.08 801.36 1030.08 1614.06 10.08 1614.06}
lassign $die_polygon - - die_width - - notch_y notch_x - - die_height
set ::env(DIE_AREA) [lmap value $die_polygon { format %.3f $value }]
set ::env(CORE_AREA) [lmap value $core_polygon { format %.3f $value }]

# Report the utilization that this netlist gives over the L
lassign $core_polygon core_left core_bottom core_right - - core_notch_y core_notch_x - - core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
  - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%% (planned %.0f%%)" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * $::env(OUTLINE_UTILIZATION)}]]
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
