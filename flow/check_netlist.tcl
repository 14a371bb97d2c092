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
# Sinks of a scan path: scan data pins of flops, data pins of lockup latches and scan outputs
# The search passes through buffers, delay cells and inverters, which repair may put on any net of a chain.
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([string match sg13g2_dllr* $master] && $pin eq "D")} {
        lappend sinks $iterm
      } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Trace each scan chain from scan_in to scan_out
# The spare flip-flops (spare_*) are held off the chains, so they are not counted.
set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set latches 0
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      puts "FAIL: chain $chain forks or ends after $flops flops, at [llength $sinks] scan sinks of net [$net getName]"
      incr failures
      break
    }
    set sink [lindex $sinks 0]
    if {[string match "*dbBTerm*" $sink]} {
      if {[$sink getName] ne "scan_out\[$chain\]"} {
        puts "FAIL: chain $chain ends at [$sink getName]"
        incr failures
      }
      break
    }
    set inst [$sink getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr flops
    } else {
      incr latches
    }
    set net [[$inst findITerm Q] getNet]
    if {$flops + $latches > $scan_flops} {
      puts "FAIL: chain $chain loops"
      incr failures
      break
    }
  }
  puts "Views: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $flops flops, $latches lockup latches"
  lappend lengths $flops
  incr chained $flops
}
puts "Views: [llength $lengths] scan chains of [join [lsort -integer -unique $lengths] { to }] flops hold $chained of $scan_flops scan flops"
if {$chained != $scan_flops} {
  puts "FAIL: [expr {$scan_flops - $chained}] scan flops are on no chain"
  incr failures
}

puts "Views: layout $layout_total components, netlist $netlist_total instances, $left_out fill and decap cells left out"
puts "Views: netlist has [dict get $netlist_count RM_IHPSG13_2P_512x16_c2_bm_bist] RM_IHPSG13_2P_512x16_c2_bm_bist and\
  [dict get $netlist_count RM_IHPSG13_1P_512x64_c2_bm_bist] RM_IHPSG13_1P_512x64_c2_bm_bist"
if {$failures} {
  puts "FAIL: $failures netlist checks failed"
  exit 1
}
puts "PASS: netlist"
