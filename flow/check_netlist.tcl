# Netlist check

foreach variable {VIEWS_NETLIST VIEWS_DEF PLATFORM_DIR SRAM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}

# Count the final layout's components by master, from its DEF
set file [open $::env(VIEWS_DEF)]
set in_components 0
set layout_count {}
set declared -1
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS (\d+)} $line -> declared]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    dict incr layout_count $master
  }
}
close $file
set layout_total [tcl::mathop::+ {*}[dict values $layout_count]]
if {$layout_total != $declared} {
  puts "FAIL: the DEF declares $declared components and lists $layout_total"
  exit 1
}

# Read and link the netlist
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design nav_decoder
set netlist_count {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr netlist_count [[$inst getMaster] getName]
}
set netlist_total [tcl::mathop::+ {*}[dict values $netlist_count]]

# Compare by master; only fill and decap cells may be left out
set failures 0
set left_out 0
dict for {master count} $layout_count {
  set listed [expr {[dict exists $netlist_count $master] ? [dict get $netlist_count $master] : 0}]
  if {$listed == $count} continue
  if {$listed == 0 && [regexp {^sg13g2_(fill|decap)} $master]} {
    incr left_out $count
    continue
  }
  puts "FAIL: $master has $count instances in the layout and $listed in the netlist"
  incr failures
}
dict for {master count} $netlist_count {
  if {![dict exists $layout_count $master]} {
    puts "FAIL: $master is in the netlist and not in the layout"
    incr failures
  }
}
puts "Views: layout $layout_total components, netlist $netlist_total instances, $left_out fill and decap cells left out"
puts "Views: netlist has [dict get $netlist_count RM_IHPSG13_2P_512x16_c2_bm_bist] RM_IHPSG13_2P_512x16_c2_bm_bist and\
  [dict get $netlist_count RM_IHPSG13_1P_512x64_c2_bm_bist] RM_IHPSG13_1P_512x64_c2_bm_bist"
if {$failures} {
  puts "FAIL: $failures netlist checks failed"
  exit 1
}
puts "PASS: netlist"
