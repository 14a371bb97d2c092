# Trial metal-only change through spare group g32

set out $::env(TRIAL_OUTPUT)
file mkdir $out

# Read the release database
read_db $::env(TRIAL_DATABASE)
set block [ord::get_db_block]

# Set the flow's routing layers and global-route capacity
# The change takes a NAND gate and an inverter of the group beside the control unit: the NAND's inputs move from
# their tie net to two register outputs nearby, and its output drives the inverter. No function changes, since the
# inverter's output stays open.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0

set nand [$block findInst spare_g32_nand2_1_0]
set inverter [$block findInst spare_g32_inv_1_0]
set register_a [$block findNet {u_control.u_register_file.message_base_b\[7\]}]
set register_b [$block findNet {u_control.u_register_file.message_base_b\[6\]}]
foreach object [list $nand $inverter $register_a $register_b] {
  if {$object eq "NULL"} {
    puts "Trial: an instance or net of the change is missing"
    exit 1
  }
}
set tie_nand [[$nand findITerm A] getNet]
set tie_inverter [[$inverter findITerm A] getNet]
puts "Trial: nand inputs on [$tie_nand getName], inverter input on [$tie_inverter getName]"

global_route -start_incremental

# Lift dont_touch for the edit
# The spare cells and their tie nets are dont_touch, which blocks every connection change on them.
set held [list $nand $inverter $tie_nand $tie_inverter]
foreach object $held {
  $object setDoNotTouch 0
}

# Reconnect the spare inputs
[$nand findITerm A] disconnect
[$nand findITerm B] disconnect
[$inverter findITerm A] disconnect
[$nand findITerm A] connect $register_a
[$nand findITerm B] connect $register_b
set new_net [odb::dbNet_create $block eco_g32_nand_y]
$new_net setSigType SIGNAL
[$nand findITerm Y] connect $new_net
[$inverter findITerm A] connect $new_net

# Put dont_touch back on the spare cells and tie nets
foreach object $held {
  $object setDoNotTouch 1
}

# Take the wires off the touched nets
set touched [list $tie_nand $tie_inverter $register_a $register_b $new_net]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Trial: touched [$net getName], [llength [$net getITerms]] pins"
}
global_route -end_incremental

# Route what is open
set start [clock milliseconds]
detailed_route -output_drc $out/route_drc.rpt -verbose 1
puts [format "Trial: detailed_route took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Write the changed layout
write_db $out/6_final.odb
write_def $out/6_final.def
puts "Trial: wrote $out/6_final.def"
