# Stand-in chip layout

foreach variable {PLATFORM_DIR INTEGRATION_VIEWS INTEGRATION_OUTPUT INTEGRATION_TRACKS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "Trial: $variable is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)
set views $::env(INTEGRATION_VIEWS)
set output $::env(INTEGRATION_OUTPUT)
set here [file dirname [file normalize [info script]]]
set start [clock seconds]
proc progress {text} {
  puts [format "Trial: %5d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the kit, the block's abstract and its slow timing model
progress "reading the views in $views"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/nav_decoder.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/nav_decoder_slow_1p08V_125C.lib
read_verilog $here/integration_top.v
link_design integration_top
read_sdc $here/chip.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Die around the block's bounding box
# The margins leave room for the stand-in registers and keep the block's origin on a multiple of the site width and
# of the row height, counted from the core's origin, so that the block's rows and tracks continue the chip's.
set decoder [$block findInst u_nav_decoder]
set master [$decoder getMaster]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set block_x 201.6
set block_y 302.4
set core_x 10.08
set core_y 11.34
set die_width [expr {$block_width + 2 * $block_x}]
set die_height [expr {$block_height + 2 * $block_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source $::env(INTEGRATION_TRACKS)
progress [format "die %.2f x %.2f um, block %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $block_width $block_height $block_x $block_y]

# Place the block as it comes
place_macro -macro_name u_nav_decoder -location [list $block_x $block_y] -orientation R0 -exact
$decoder setPlacementStatus FIRM

# Rectangles of the L, from the abstract's OVERLAP shapes
set outline_shapes {}
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "OVERLAP"} {
    lappend outline_shapes [list \
      [expr {$block_x + double([$obstruction xMin]) / $dbu}] [expr {$block_y + double([$obstruction yMin]) / $dbu}] \
      [expr {$block_x + double([$obstruction xMax]) / $dbu}] [expr {$block_y + double([$obstruction yMax]) / $dbu}]]
  }
}
progress "L outline: [lmap shape $outline_shapes {lmap value $shape {format %.2f $value}}]"

# Notch, between the L and its bounding box
set notch_x [expr {$block_x + $block_width}]
set notch_y [expr {$block_y + $block_height}]
foreach shape $outline_shapes {
  lassign $shape x1 y1 x2 y2
  if {$y2 >= $block_y + $block_height - 0.01 && $x2 < $notch_x} {
    set notch_x $x2
  }
  if {$x2 >= $block_x + $block_width - 0.01 && $y2 < $notch_y} {
    set notch_y $y2
  }
}
progress [format "notch from (%.2f, %.2f)" $notch_x $notch_y]

# Count the cells standing in the notch
proc cells_in_notch {} {
  set x1 [expr {round($::notch_x * $::dbu)}]
  set y1 [expr {round($::notch_y * $::dbu)}]
  set x2 [expr {round(($::block_x + $::block_width) * $::dbu)}]
  set y2 [expr {round(($::block_y + $::block_height) * $::dbu)}]
  set count 0
  foreach instance [$::block getInsts] {
    lassign [$instance getLocation] x y
    if {$instance ne $::decoder && $x >= $x1 && $y >= $y1 && $x < $x2 && $y < $y2} {
      incr count
    }
  }
  return $count
}

# Rows outside the L
# The block's outline is an L, so rows are cut around each of its rectangles rather than around its bounding box,
# which leaves the notch's rows to the chip. A halo of one row and ten sites keeps the rails off the block's Metal1.
set site_width 0.48
set halo_x 4.8
set halo_y 3.78
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x1 [expr {double([$box xMin]) / $dbu}]
  set row_x2 [expr {double([$box xMax]) / $dbu}]
  set row_y1 [expr {double([$box yMin]) / $dbu}]
  set row_y2 [expr {double([$box yMax]) / $dbu}]
  set pieces [list [list $row_x1 $row_x2]]
  foreach shape $outline_shapes {
    lassign $shape x1 y1 x2 y2
    set x1 [expr {$x1 - $halo_x}]
    set y1 [expr {$y1 - $halo_y}]
    set x2 [expr {$x2 + $halo_x}]
    set y2 [expr {$y2 + $halo_y}]
    if {$row_y2 <= $y1 || $row_y1 >= $y2} {
      continue
    }
    set remaining {}
    foreach piece $pieces {
      lassign $piece left right
      if {$right <= $x1 || $left >= $x2} {
        lappend remaining $piece
        continue
      }
      if {$left < $x1} {
        lappend remaining [list $left $x1]
      }
      if {$right > $x2} {
        lappend remaining [list $x2 $right]
      }
    }
    set pieces $remaining
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $row_x1 $row_x2]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set count 0
  foreach piece $pieces {
    lassign $piece left right
    set sites [expr {int(round(($right - $left) / $site_width))}]
    if {$sites < 1} {
      continue
    }
    odb::dbRow_create $block ${name}_[incr count] $site [expr {int(round($left * $dbu))}] \
      [expr {int(round($row_y1 * $dbu))}] $orient HORIZONTAL $sites [expr {int(round($site_width * $dbu))}]
  }
}
progress "[llength [$block getRows]] rows after cutting the L"

# Correlator memories in the notch
# They take the notch on Metal1 to Metal4, as the kit's SRAMs do, and leave a channel beside the block's symbol
# stream pins on the notch's east-facing edge.
set channel_width 60.0
set memory_x1 [expr {$notch_x + $channel_width}]
set memory_y1 $notch_y
set memory_x2 [expr {$block_x + $block_width}]
set memory_y2 [expr {$block_y + $block_height}]
create_blockage -region [list $memory_x1 $memory_y1 $memory_x2 $memory_y2]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {int(round($memory_x1 * $dbu))}] [expr {int(round($memory_y1 * $dbu))}] \
    [expr {int(round($memory_x2 * $dbu))}] [expr {int(round($memory_y2 * $dbu))}]
}
progress [format "correlator memories from (%.2f, %.2f) to (%.2f, %.2f)" $memory_x1 $memory_y1 $memory_x2 $memory_y2]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Chip grid
# Rails and vertical TopMetal1 straps serve the stand-in cells. The horizontal TopMetal2 straps lie every 400 um
# for each net, VSS centred 300 um and VDD 100 um above the block's origin, where the block's IR analysis feeds
# its straps. The pattern starts with a VSS strap, so each VDD strap stands 200 um above one.
set strap_width 10.0
set strap_pitch 400.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set first_strap [expr {$block_y + 300.0 - $strap_pitch * floor(($block_y + 300.0 - $core_y) / $strap_pitch)}]
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid chip -layer TopMetal1 -width 4.4 -pitch 75.6 -offset 20.0
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$first_strap - $core_y}] -starts_with GROUND
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# Block grid: only the vias from the chip's straps to the block's TopMetal1 pins
define_pdn_grid -name block -macro -instances u_nav_decoder -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
progress "grid built"

# Chip ports
# The symbol stream comes from the tracking engine through the notch, so its ports lie on the die's north edge above
# the channel. Every other port lies on the south edge.
set symbol_ports {}
set south_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match *_s_axis_* $name]} {
    lappend symbol_ports $name
  } else {
    lappend south_ports $name
  }
}
set_io_pin_constraint -pin_names $symbol_ports -region [format "top:%.2f-%.2f" $notch_x [expr {$notch_x + 200.0}]]
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal2
progress "[llength $symbol_ports] chip ports on the north edge, [llength $south_ports] on the south edge"

# Stand-in cells
insert_tiecells sg13g2_tiehi/L_HI -prefix tie_
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
global_placement -density 0.6
progress "[cells_in_notch] cells in the notch after global placement"
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
progress "placed, [cells_in_notch] cells in the notch"

# Clock trees
# The tree builder reads the block's clock insertion delay from its timing model and balances the stand-in
# registers against it.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_size 8 -distance_between_buffers 160
set_propagated_clock [all_clocks]
detailed_placement
check_placement
progress "clock trees built"

# Global routing
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -verbose
repair_antennas sg13g2_antennanp
check_placement
progress "globally routed"

# Detailed routing
detailed_route -output_drc $output/chip_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 0
progress "routed"
check_antennas -report_file $output/chip_antennas.rpt
write_db $output/chip_route.odb
write_def $output/chip_route.def
write_verilog $output/chip_route.v
report_design_area
progress "wrote $output/chip_route.odb"
