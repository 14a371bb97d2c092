# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Place the cells once, so that the chains can follow the placement
log_cmd global_placement -density $::env(PLACE_DENSITY)

# Copy the datapath registers with the most loads, so that the copies are stitched too
if {[info exists ::env(CLONE_REGISTER_PATTERNS)]} {
  source [file join [file dirname [info script]] clone_registers.tcl]
}

# Driver of a net, as an instance terminal, or the port name for a net driven from outside
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell $iterm] }
  }
  return [list none {}]
}

# Clock root of a register's clock pin, through buffers, inverters and clock gates
# The result is the port name, with a trailing ~ for each inversion; anything else is named by its driver.
proc clock_root {iterm} {
  set suffix ""
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} { return "none" }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return "$driver$suffix" }
    if {$kind eq "none"} { return "none" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      append suffix "~"
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]$suffix"
    }
  }
}

# Source of a data net through buffers and inverters: a port, a register, a tie cell or logic
proc data_source {net} {
  while {1} {
    if {$net eq "NULL"} { return [list none {}] }
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} { return [list $kind $driver] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[string match sg13g2_sdf* $master]} { return [list register $inst] }
    if {[string match sg13g2_tie* $master]} { return [list tie $inst] }
    return [list logic $inst]
  }
}

# Scan flops and their clock domains
# The spare flip-flops stay off the chains: their clock and scan inputs are tied (spare_cells.tcl).
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set ::scan_domain($inst) [clock_root [$inst findITerm CLK]]
    dict incr domain_size $::scan_domain($inst)
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 931 "Scan stitching: $total scan flops for $chain_count chains"
}
dict for {name size} $domain_size {
  puts "Scan stitching: domain $name, $size flops"
}
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]

# First stages of synchronizers
# A register named as a first stage, or one that samples a port, a register of another domain or a constant, is
# taken for the first stage of a synchronizer. No chain ends on one and none feeds a lockup latch, since its output
# must reach only the next stage.
set first_stage_count 0
foreach inst $flops {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  set foreign [expr {$kind eq "register" && $::scan_domain($source) ne $::scan_domain($inst)}]
  set named [string match *first_stage* [$inst getName]]
  set ::scan_first($inst) [expr {$named || $foreign || $kind in {port tie}}]
  incr first_stage_count $::scan_first($inst)
}
puts "Scan stitching: $first_stage_count registers taken for synchronizer first stages"

# Order the flops along a serpentine through strips of seven rows, from the south-east corner
# Chains take consecutive runs of this order, so each chain covers one compact part of the die. The sort by domain
# keeps that order within each domain, since lsort is stable.
set strip [expr {7 * 3.78 * $dbu}]
set die_right [[$block getDieArea] xMax]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {int($y / $strip)}]
  set along [expr {$band % 2 ? $x : $die_right - $x}]
  lappend keyed [list $::scan_domain($inst) [expr {wide($band) * 1000000000 + $along}] $inst]
}
set main_flops {}
set other_flops {}
foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
  lassign $entry domain key inst
  if {$domain eq $main_domain} {
    lappend main_flops $inst
  } else {
    lappend other_flops $inst
  }
}

# Balance the chains and share out the other domains' flops
# Each chain begins and ends in the main domain, so the scan ports keep its clock. The other domains' flops, grouped
# by domain, sit in the middle of the first chains, which start in the south-east corner where the fabric logic lies.
set other_left [llength $other_flops]
set main_start 0
set other_start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set other [expr {min($other_left, $length - 2)}]
  set main [expr {$length - $other}]
  set head [expr {$main / 2}]
  set main_run [lrange $main_flops $main_start [expr {$main_start + $main - 1}]]
  set other_run [lrange $other_flops $other_start [expr {$other_start + $other - 1}]]
  lappend chains [concat [lrange $main_run 0 [expr {$head - 1}]] $other_run [lrange $main_run $head end]]
  incr main_start $main
  incr other_start $other
  incr other_left [expr {-$other}]
}
if {$other_left > 0 || $main_start != [llength $main_flops]} {
  utl::error FLW 932 "Scan stitching: $other_left flops of other domains left over"
}

# Keep synchronizer first stages away from chain ends and from lockup latches
# Such a flop trades places with the nearest earlier flop of its own domain that is no first stage.
proc settle_end {chain position} {
  set inst [lindex $chain $position]
  if {!$::scan_first($inst)} { return $chain }
  for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
    set candidate [lindex $chain $other]
    if {$::scan_domain($candidate) eq $::scan_domain($inst) && !$::scan_first($candidate)} {
      set chain [lreplace $chain $other $other $inst]
      return [lreplace $chain $position $position $candidate]
    }
  }
  utl::error FLW 933 "Scan stitching: no flop can take the place of [$inst getName] before a chain end or latch"
}
set settled {}
foreach chain $chains {
  for {set position 0} {$position < [llength $chain] - 1} {incr position} {
    if {$::scan_domain([lindex $chain $position]) ne $::scan_domain([lindex $chain [expr {$position + 1}]])} {
      set chain [settle_end $chain $position]
    }
  }
  lappend settled [settle_end $chain [expr {[llength $chain] - 1}]]
}
set chains $settled

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan_in port to its scan_out port
# Where a chain passes from one clock domain to another, a lockup latch on the launching flop's clock holds the bit
# for half a cycle, so the shift survives the skew between the two trees.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_count 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 934 "Scan stitching: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }

  # Scan input
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  # Flops and lockup latches
  set previous {}
  set latches 0
  foreach inst $members {
    if {$previous ne "" && $::scan_domain($previous) ne $::scan_domain($inst)} {
      set name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr latches
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    set previous $inst
  }

  # Scan output: the port leaves its tie cell and joins the last flop's output
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $scan_out disconnect
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $net

  incr latch_count $latches
  puts "Scan stitching: chain $chain, [llength $members] flops, $latches lockup latches"
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $members] latches $latches"
  foreach inst $members {
    puts $report "  [$inst getName] $::scan_domain($inst)"
  }
}
close $report
puts "Scan stitching: $total flops in $chain_count chains, $latch_count lockup latches"

# Join the new latches and ties to the supply nets by the grid's connection rules
global_connect
