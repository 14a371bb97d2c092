# Floorplan with planted faults

# Inputs from the environment: a placed database that passes the floorplan check, and the file to write
set good_db $::env(GOOD_DATABASE)
set bad_db $::env(BAD_DATABASE)
puts "Faults: reading $good_db"
read_db $good_db
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Turn u_check upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_check[./]} [$inst getName]]} {
    puts "Faults: [$inst getName] turned to R180"
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}

# Move one standard cell into the notch
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set x [expr {[$die xMax] - round(50 * $dbu)}]
    set y [expr {[$die yMax] - round(50 * $dbu)}]
    $inst setLocation $x $y
    puts "Faults: [$inst getName] moved into the notch"
    break
  }
}

# Put the compute clock pin on the west edge
place_pin -pin_name clk -layer Metal3 -location [list 0 [expr {[$die yMax] / $dbu / 4}]] -force_to_die_boundary
puts "Faults: clk moved to the west edge"

# Move the last symbol stream pin one pitch up its edge, where the edge check still passes it
set pin [lindex [[$block findBTerm {s_axis_tdata[31]}] getBPins] 0]
set box [$pin getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 3.78}]
place_pin -pin_name {s_axis_tdata[31]} -layer Metal3 -location [list $pin_x $pin_y] -pin_size {0.8 0.3}
puts "Faults: s_axis_tdata\[31\] moved up by 3.78 um"

# Cut a scan chain at one flop's scan input
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} {
    [$inst findITerm SCD] disconnect
    puts "Faults: scan input of [$inst getName] cut"
    break
  }
}

write_db $bad_db
puts "Faults: wrote $bad_db"
