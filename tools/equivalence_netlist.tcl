# Placed netlists for the equivalence proof

set placed_db $::env(EQUIVALENCE_PLACED_DB)
set clone_record $::env(EQUIVALENCE_CLONE_RECORD)
set inputs $::env(EQUIVALENCE_INPUTS)
set fault $::env(EQUIVALENCE_FAULT)

read_db $placed_db
set block [ord::get_db_block]

# Refuse a netlist whose scan chains are not stitched yet
set scan_flops 0
set open_scan_inputs 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open_scan_inputs
  }
}
puts "Equivalence netlist: $scan_flops scan flops, $open_scan_inputs with an open scan input"
if {$scan_flops == 0 || $open_scan_inputs > 0} {
  error "Equivalence netlist: the scan chains of $placed_db are not stitched"
}

# Netlist as placed, for the record
if {$fault eq ""} {
  write_verilog $::env(EQUIVALENCE_FULL_NETLIST)
}

# Take out the spare cells and their tie cells
# Every spare (instance name spare_*) has its inputs on its group's tie nets and its outputs open, so it takes no part
# in the function. Only instances of that name go, and none of them may drive a load.
set spares 0
set spare_insts {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![string match spare_* [[$load getInst] getName]]} {
        error "Equivalence netlist: spare [$inst getName] drives [[$load getInst] getName]"
      }
    }
  }
  lappend spare_insts $inst
  incr spares
}
set spare_nets {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { lappend spare_nets $net }
}
foreach net $spare_nets {
  $net setDoNotTouch 0
}
foreach inst $spare_insts {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $spare_nets {
  odb::dbNet_destroy $net
}
puts "Equivalence netlist: $spares spare and tie cells taken out"

# Take off the scan outputs, which the RTL ties to 0
set removed 0
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
    incr removed
  }
}
if {$removed == 0} {
  error "Equivalence netlist: $placed_db has no scan_out port"
}
puts "Equivalence netlist: $removed scan output bits taken off"

# Read the register clones that placement made, as pairs of source and clone
set clones {}
if {[file exists $clone_record]} {
  set channel [open $clone_record]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] source loads copy
    if {$copy ne $source} {
      lappend clones [list $source $copy]
    }
  }
  close $channel
} else {
  puts "Equivalence netlist: no clone record at $clone_record, so no register clones are taken"
}
puts "Equivalence netlist: [llength $clones] register clones"

# Driver of a net, as an instance terminal
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# First two-input gate that drives a memory address pin, through buffers and inverters
# A gate so close to the memory pins makes a difference that shows in the same cycle.
proc address_gate {block swap} {
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![string match *ADDR* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          set net [[$inst findITerm A] getNet]
          continue
        }
        if {[dict exists $swap $master]} {
          return $inst
        }
        break
      }
    }
  }
  return ""
}

# Plant a fault for the demonstration that the proof fails
# A gate fault swaps the function of a gate before a memory address pin (NAND2 and NOR2, AND2 and OR2). A clone
# fault feeds the first clone's output back to its data input, so that it holds its value while its source moves on.
if {$fault eq "gate"} {
  set swap {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_or2_1 sg13g2_and2_1}
  set gate [address_gate $block $swap]
  if {$gate eq ""} {
    error "Equivalence netlist: no gate before a memory address pin to plant a fault in"
  }
  set old_master [[$gate getMaster] getName]
  $gate swapMaster [[ord::get_db] findMaster [dict get $swap $old_master]]
  puts "Equivalence netlist: fault planted, [$gate getName] is now a [[$gate getMaster] getName] (was $old_master)"
} elseif {$fault eq "clone"} {
  if {![llength $clones]} {
    error "Equivalence netlist: no register clone to plant a fault in"
  }
  set clone [$block findInst [lindex $clones 0 1]]
  set data [$clone findITerm D]
  $data disconnect
  $data connect [[$clone findITerm Q] getNet]
  puts "Equivalence netlist: fault planted, [$clone getName] holds its own output"
} elseif {$fault ne ""} {
  error "Equivalence netlist: unknown fault $fault"
}

# Placed netlist with its clones
write_verilog $inputs/placed.v

# The same netlist with every clone merged back into its source
# Each clone's loads move to its source's output, and the clone goes. The proof then takes two steps: the RTL against
# this netlist, and this netlist against the placed one.
foreach pair $clones {
  lassign $pair source_name clone_name
  set source [$block findInst $source_name]
  set clone [$block findInst $clone_name]
  if {$source eq "NULL" || $clone eq "NULL"} {
    error "Equivalence netlist: clone pair $source_name, $clone_name is not in the layout"
  }
  set source_net [[$source findITerm Q] getNet]
  set clone_net [[$clone findITerm Q] getNet]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm getInst] eq $clone} continue
    $iterm disconnect
    $iterm connect $source_net
  }
  if {[llength [$clone_net getBTerms]]} {
    error "Equivalence netlist: clone $clone_name drives a port"
  }
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $clone_net
}
write_verilog $inputs/placed_merged.v
puts "Equivalence netlist: [llength $clones] clones merged into their sources"
