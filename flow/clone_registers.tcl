# Register cloning

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fanout_limit $::env(CLONE_FANOUT_LIMIT)
set group_size $::env(CLONE_GROUP_SIZE)
set patterns $::env(CLONE_REGISTER_PATTERNS)

# Centre of an instance in database units
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net, counted through buffers and inverters as the fanout check counts them
proc net_load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [net_load_count [$output getNet]]
        }
      }
    } elseif {[llength [lmap term [[$iterm getInst] getITerms] {
        expr {[$term isOutputSignal] ? $term : [continue]}}]]} {
      incr count
    }
  }
  return $count
}

# Split a list of loads {iterm weight x y} into groups of at most the given weight
# The loads are cut across the longer side of their box, in proportion to the group count on each side.
proc split_loads {loads limit} {
  set total 0
  foreach load $loads { incr total [lindex $load 1] }
  set groups [expr {max(1, int(ceil(double($total) / $limit)))}]
  if {$groups == 1 || [llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 2 }]
  set ys [lmap load $loads { lindex $load 3 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 2 : 3}] $loads]
  set first_groups [expr {($groups + 1) / 2}]
  set first_weight [expr {double($total) * $first_groups / $groups}]
  set running 0
  set cut 0
  foreach load $sorted {
    if {$running + [lindex $load 1] > $first_weight && $cut > 0} break
    incr running [lindex $load 1]
    incr cut
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_loads [lrange $sorted $cut end] $limit]]
}

# Connect a group of leaf loads to a register output, the inverted ones through one new inverter
proc connect_group {group net name x y} {
  set inverted {}
  foreach load $group {
    if {[lindex $load 4]} {
      lappend inverted [lindex $load 0]
    } else {
      [lindex $load 0] connect $net
    }
  }
  if {![llength $inverted]} return
  set block [ord::get_db_block]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] "${name}_inverter"]
  [$inverter findITerm A] connect $net
  set out_net [odb::dbNet_create $block "${name}_inverted"]
  [$inverter findITerm Y] connect $out_net
  foreach iterm $inverted { $iterm connect $out_net }
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
}

# The copies join the chains when they are stitched, so the chains must not exist yet. The spare flip-flops' scan
# inputs are tied and stay off the chains.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 940 "Register cloning: [$inst getName] is on a scan chain already; clone before stitching"
  }
}

# Registers over the limit
set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} { set matched 1; break }
  }
  if {!$matched} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set loads [net_load_count $net]
  # Count the scan chain's connection too, which is made after cloning
  if {$loads + 1 > $fanout_limit} {
    lappend candidates [list $inst $loads]
  }
}
puts "Register cloning: [llength $candidates] datapath registers drive more than $fanout_limit loads with the scan chain"

# Leaf loads of a net through buffers and inverters, each as {iterm polarity}, and the buffers and inverters passed
proc fanout_leaves {net polarity leaves_name repeaters_name} {
  upvar 1 $leaves_name leaves
  upvar 1 $repeaters_name repeaters
  if {[llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]} }]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set flip -1
    if {[string match sg13g2_buf_* $master]} { set flip 0 }
    if {[string match sg13g2_inv_* $master]} { set flip 1 }
    if {$flip < 0} {
      lappend leaves [list $iterm $polarity]
      continue
    }
    lappend repeaters $inst
    set out_net [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
    if {$out_net eq "NULL"} continue
    if {![fanout_leaves $out_net [expr {$polarity ^ $flip}] leaves repeaters]} {
      return 0
    }
  }
  return 1
}

# Clone each register and share its loads out by place
# Each copy takes the original's inputs and drives its share of the leaf loads, and copies are named after the
# original, so that the equivalence check can pair them.
set record [open $::env(REPORTS_DIR)/register_clones.tsv w]
puts $record "register\tloads_before\tcopy\tloads_after\tx_um\ty_um"
set clone_total 0
set copies {}
foreach entry [lsort -integer -decreasing -index 1 $candidates] {
  lassign $entry inst loads_before
  set name [$inst getName]
  set q_net [[$inst findITerm Q] getNet]

  # Leaf loads through the buffers and inverters that placement left, which are taken out
  set leaves {}
  set repeaters {}
  if {![fanout_leaves $q_net 0 leaves repeaters]} {
    puts "Register cloning: $name drives a port through its buffers and is left as it is"
    dict set copies $name {}
    continue
  }
  set functional {}
  foreach leaf $leaves {
    lassign $leaf iterm polarity
    $iterm disconnect
    lassign [instance_centre [$iterm getInst]] x y
    lappend functional [list $iterm 1 $x $y $polarity]
  }
  foreach repeater $repeaters {
    foreach term [$repeater getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set out_net [$term getNet]
        $term disconnect
        if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
          odb::dbNet_destroy $out_net
        }
      }
    }
    odb::dbInst_destroy $repeater
  }

  # Groups of loads, the one nearest the original staying with it
  set groups [split_loads $functional $group_size]
  lassign [instance_centre $inst] home_x home_y
  set nearest 0
  set nearest_distance inf
  set centres {}
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 2]}]
      set sum_y [expr {$sum_y + [lindex $load 3]}]
    }
    set count [expr {max(1, [llength $group])}]
    lappend centres [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    set distance [expr {abs($sum_x / $count - $home_x) + abs($sum_y / $count - $home_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [expr {[llength $centres] - 1}]
    }
  }

  # Copies, each with the original's inputs and a new output net for its group
  set copy 0
  set own_weight 0
  set names {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set weight 0
    foreach load $group { incr weight [lindex $load 1] }
    if {$index == $nearest} {
      set own_weight $weight
      lassign [lindex $centres $index] x y
      connect_group $group $q_net $name $x $y
      continue
    }
    incr copy
    set clone_name "${name}_clone$copy"
    set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$iterm isOutputSignal]} continue
      [$clone findITerm $pin] connect $net
    }
    set out_net [odb::dbNet_create $block "${clone_name}_q"]
    [$clone findITerm Q] connect $out_net
    lassign [lindex $centres $index] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    connect_group $group $out_net $clone_name $x $y
    lappend names $clone_name
    puts $record [format "%s\t%d\t%s\t%d\t%.1f\t%.1f" $name $loads_before $clone_name $weight \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  dict set copies $name $names
  incr clone_total $copy
  puts $record [format "%s\t%d\t%s\t%d\t%.1f\t%.1f" $name $loads_before $name $own_weight \
    [expr {double($home_x) / $dbu}] [expr {double($home_y) / $dbu}]]
  puts [format "Register cloning: %s, %d loads, %d buffers and inverters taken out, %d copies, %d loads kept" \
    $name $loads_before [llength $repeaters] $copy $own_weight]
}
close $record

# Check the result
set over 0
foreach entry $candidates {
  set inst [lindex $entry 0]
  foreach candidate [concat [list [$inst getName]] [dict get $copies [$inst getName]]] {
    set loads [net_load_count [[[$block findInst $candidate] findITerm Q] getNet]]
    if {$loads + 1 > $fanout_limit} {
      puts "Register cloning: $candidate still drives $loads loads"
      incr over
    }
  }
}
puts "Register cloning: $clone_total copies of [llength $candidates] registers, $over still over $fanout_limit loads"
if {$over} {
  utl::error FLW 942 "Register cloning: $over registers still drive more than $fanout_limit loads"
}

# Join the new cells to the supply nets
global_connect
