# Small change through spare cells in a copy of a layout

foreach variable {CHECK_LEF CHECK_DATABASE CHANGED_OUTPUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set out $::env(CHANGED_OUTPUT)
file mkdir $out
if {[file extension $::env(CHECK_DATABASE)] eq ".odb"} {
  read_db $::env(CHECK_DATABASE)
} else {
  foreach lef $::env(CHECK_LEF) {
    read_lef $lef
  }
  read_def $::env(CHECK_DATABASE)
}
set block [ord::get_db_block]

# Find the spares and a register load to move
# The change delays one load of a register by a cycle through an inverter, a spare flip-flop and a second inverter,
# as a real change rewires a load through new gates.
set names {spare_g01_inv_1_0 spare_g01_inv_1_1 spare_g01_sdfrbpq_1_0 spare_g02_nand2_1_0}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL: no instance $name"
    exit 1
  }
  lappend spares $inst
}
lassign $spares first second flip_flop unused
set load NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match spare_* [$other getName]] \
        && ![string match sg13g2_sdf* [[$other getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      set load $iterm
      set register $inst
      break
    }
  }
  if {$load ne "NULL"} break
}
if {$load eq "NULL"} {
  puts "FAIL: no register drives a gate input"
  exit 1
}
set source [$load getNet]
set clock [[$register findITerm CLK] getNet]
set reset [[$register findITerm RESET_B] getNet]
puts "Changed layout: [$source getName] reaches [[$load getInst] getName]/[[$load getMTerm] getName] a cycle later\
  through spare_g01_inv_1_0, spare_g01_sdfrbpq_1_0 and spare_g01_inv_1_1"

# Move a spare input from its tie net to a net
# A database keeps the dont_touch marks of the spares and tie nets, which block the edit, so they are lifted first.
proc move_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL" || ![string match spare_g*_tie*_low [[$iterm getNet] getName]]} {
    puts "FAIL: [$inst getName]/$pin is not on a tie net"
    exit 1
  }
  $inst setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}

# Rewire the load through the spares
set inverted [odb::dbNet_create $block change_inverted]
set registered [odb::dbNet_create $block change_registered]
set restored [odb::dbNet_create $block change_restored]
move_input $first A $source
[$first findITerm Y] connect $inverted
move_input $flip_flop D $inverted
move_input $flip_flop CLK $clock
if {$reset ne "NULL"} {
  move_input $flip_flop RESET_B $reset
}
[$flip_flop findITerm Q] connect $registered
move_input $second A $registered
[$second findITerm Y] connect $restored
$load disconnect
$load connect $restored
$first setDoNotTouch 1
$second setDoNotTouch 1

# Write the record and a line for a free spare
proc record_line {inst gate role} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  regexp {^spare_g([0-9]+)_} [$inst getName] -> group
  return [format "test\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $gate $role [$inst getName] [[$inst getMaster] getName] $group \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set channel [open $out/used.tsv w]
puts $channel "counter\tgate\trole\tinstance\tcell\tgroup\tx_um\ty_um"
puts $channel [record_line $first inverted inv]
puts $channel [record_line $second restored inv]
puts $channel [record_line $flip_flop registered flop]
close $channel
set channel [open $out/unused.tsv w]
puts $channel [record_line $unused unused nand]
close $channel
write_def $out/changed.def
write_db $out/changed.odb

# Lift the first inverter's dont_touch in a second copy
$first setDoNotTouch 0
write_db $out/unmarked.odb

# Put the spares on the clock tree and a scan path in a third copy
[$first findITerm A] disconnect
[$first findITerm A] connect $clock
set scan_input [$register findITerm SCD]
$scan_input disconnect
$scan_input connect $restored
move_input $flip_flop SCD $inverted
$first setDoNotTouch 1
write_db $out/misused.odb
puts "Changed layout: written to $out (changed.def, changed.odb, unmarked.odb, misused.odb, used.tsv, unused.tsv)"
