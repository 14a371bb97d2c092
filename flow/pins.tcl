# Pin placement

source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
lassign [outline_notch_corner] notch_x notch_y
lassign [outline_centroid] centroid_x centroid_y
set bank3 [find_macro RM_IHPSG13_2P_512x16_c2_bm_bist {u_bank3[./]}]
set check [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_check[./]}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Pin layers: horizontal pins on the vertical notch edge, vertical pins on the south edge
set horizontal_layer Metal3
set vertical_layer Metal2

# Place a group of ports in a row along an edge
# Each port's bits are expanded in order; the row starts at the given position and steps by the pitch. On the outer
# edges the pin is pushed onto the die edge. The notch edge lies inside the bounding box, so there the pin is drawn
# with a given size just inside the die.
proc place_row {ports layer x y step_x step_y {size {}}} {
  set placed 0
  foreach pattern $ports {
    set matches {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matches [$bterm getName]
      }
    }
    if {![llength $matches]} {
      utl::error FLW 913 "Pin placement: no port matches $pattern"
    }
    foreach name [lsort -dictionary $matches] {
      if {[llength $size]} {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
      } else {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
      }
      set x [expr {$x + $step_x}]
      set y [expr {$y + $step_y}]
      incr placed
    }
  }
  return $placed
}

# Fixed pin rows
# The chip team routes to these positions, so they are numbers, not derived from the macros. Each row starts at the
# position of its first pin and steps by the track pitch of its layer.
set symbol_pin {0.8 0.3}
set symbol_x 1039.76
set symbol_y 824.04
set test_x 1041.12
set east_x 1941.60
set pitch 3.84

# Symbol stream on the notch's east-facing edge, from its lower end upwards
set symbol_ports {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tid* s_axis_tuser* s_axis_tdata*}
set symbol_count [place_row $symbol_ports $horizontal_layer $symbol_x $symbol_y 0 3.78 $symbol_pin]
puts [format "Pins: %d symbol stream pins on the notch edge at x %.2f from y %.2f" $symbol_count $notch_x $symbol_y]

# Clock, reset and scan on the south edge, between u_bank3 and u_check, under the L's centroid
set test_ports {scan_in* scan_en scan_mode rst_n clk scan_out*}
set test_count [place_row $test_ports $vertical_layer $test_x 0 $pitch 0]
set test_end [expr {$test_x + ($test_count - 1) * $pitch}]
puts [format "Pins: %d clock, reset and scan pins from x %.2f to %.2f, centroid at x %.2f" \
  $test_count $test_x $test_end $centroid_x]

# Decoded stream, fabric clock and AHB-Lite in the south-east corner, east of u_check
set east_ports {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdata* hclk hresetn hsel hready htrans* hwrite hsize*
  haddr* hreadyout hresp hwdata* hrdata*}
set east_count [place_row $east_ports $vertical_layer $east_x 0 $pitch 0]
set east_end [expr {$east_x + ($east_count - 1) * $pitch}]
puts [format "Pins: %d decoded stream, fabric and AHB-Lite pins from x %.2f to %.2f" $east_count $east_x $east_end]

# Stop if a macro now stands in front of a pin row
set corridor_left [expr {double([[$bank3 getBBox] xMax]) / $dbu + $halo_x}]
set corridor_right [expr {double([[$check getBBox] xMin]) / $dbu - $halo_x}]
if {$test_x < $corridor_left || $test_end > $corridor_right} {
  utl::error FLW 914 "Pin placement: the clock, reset and scan pins leave the corridor between u_bank3 and u_check"
}
if {$east_x < double([[$check getBBox] xMax]) / $dbu + $halo_x || $east_end > $die_right - 10} {
  utl::error FLW 915 "Pin placement: the south-east pins leave the edge between u_check and the corner"
}
if {$symbol_y < $notch_y} {
  utl::error FLW 917 "Pin placement: the symbol stream pins start below the notch"
}

# Every port has a place
set total [llength [$block getBTerms]]
if {$symbol_count + $test_count + $east_count != $total} {
  utl::error FLW 916 "Pin placement: placed [expr {$symbol_count + $test_count + $east_count}] of $total ports"
}
