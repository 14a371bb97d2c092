# Spare-cell faults in a copy of a layout

foreach variable {CHECK_LEF CHECK_DATABASE BROKEN_DEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
if {[file extension $::env(CHECK_DATABASE)] eq ".odb"} {
  read_db $::env(CHECK_DATABASE)
} else {
  foreach lef $::env(CHECK_LEF) {
    read_lef $lef
  }
  read_def $::env(CHECK_DATABASE)
}
set block [ord::get_db_block]

# Remove group 5 with its tie nets
# A database keeps the dont_touch marks of the spares, which block every edit, so each mark is lifted first.
set removed 0
foreach net [$block getNets] {
  if {[string match spare_g05_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_g05_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_g05_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {$removed == 0} {
  puts "FAIL: no instance spare_g05_* to remove"
  exit 1
}
puts "Broken layout: $removed instances of spare_g05 removed"

# Open one NAND input of group 1
set inst [$block findInst spare_g01_nand2_1_0]
if {$inst eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
  puts "FAIL: spare_g01_nand2_1_0/A is missing or open already"
  exit 1
}
$inst setDoNotTouch 0
[[$inst findITerm A] getNet] setDoNotTouch 0
[$inst findITerm A] disconnect
puts "Broken layout: spare_g01_nand2_1_0/A disconnected"

write_def $::env(BROKEN_DEF)
