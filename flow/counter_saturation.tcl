# Saturating error counters through spare cells

foreach variable {CHANGE_DATABASE CHANGE_OUTPUT CHANGE_RECORD} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "Change: $variable is not set"
    exit 1
  }
}
set out $::env(CHANGE_OUTPUT)
file mkdir $out

# Read the release layout
read_db $::env(CHANGE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# Gates of one counter
# Each gate is a name, a role and its inputs: register bits q0 to q15, the event, or earlier gates. The full flag is
# taken from the register bits alone. The chain's last carry would give it in one gate, but the carry holds the event
# that the flag gates, and the chain would then drive its own input.
set plan {
  n01 nand {q0 q1}
  n23 nand {q2 q3}
  n45 nand {q4 q5}
  n67 nand {q6 q7}
  a89 and {q8 q9}
  a1011 and {q10 q11}
  i12 inv {q12}
  i13 inv {q13}
  i14 inv {q14}
  i15 inv {q15}
  r1213 nor {i12 i13}
  r1415 nor {i14 i15}
  p0_3 nor {n01 n23}
  p4_7 nor {n45 n67}
  m8_11 nand {a89 a1011}
  m12_15 nand {r1213 r1415}
  m0_7 nand {p0_3 p4_7}
  p8_15 nor {m8_11 m12_15}
  m8_15 inv {p8_15}
  event_low oai {m0_7 m8_15 event}
  event_gated inv {event_low}
}

# Spare types of each role, with the input pins in the order of the plan and the output pin
# An AOI21 with its third input left tied low is a NAND gate, an XNOR2 with its second input tied low an inverter,
# and a MUX2 with input 0 tied low an AND gate of its select and input 1.
set roles {
  nand {{sg13g2_nand2_1 {A B} Y} {sg13g2_a21oi_1 {A1 A2} Y}}
  nor {{sg13g2_nor2_1 {A B} Y}}
  and {{sg13g2_mux2_1 {S A1} X}}
  inv {{sg13g2_inv_1 {A} Y} {sg13g2_xnor2_1 {A} Y}}
  oai {{sg13g2_o21ai_1 {A1 A2 B1} Y}}
}
set counters {frames_dropped crc_failures}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc fail {message} {
  puts "Change: FAIL, $message"
  exit 1
}

# Find the counter registers and their event nets
# Bit 0's next state is XOR(q0, event). The event's loads that reach the counter's registers start the carry chain;
# any other load (a scan data input) keeps the event.
proc counter_register_pins {block counter} {
  set pins {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set net [$block findNet "u_control.u_event_counters.${counter}\\\[$bit\\\]"]
    if {$net eq "NULL"} {
      fail "no register output net for $counter bit $bit"
    }
    set register [driver $net]
    if {$register eq "NULL" || ![string match "u_control.u_event_counters.${counter}*" [$register getName]]} {
      fail "$counter bit $bit is not driven by its register"
    }
    dict set pins $bit [list $net $register]
  }
  return $pins
}

proc reaches {iterm targets depth} {
  set inst [$iterm getInst]
  if {[lsearch -exact $targets [$inst getName]] >= 0} {
    return 1
  }
  if {$depth == 0 || [[$inst getMaster] isSequential]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [reaches $load $targets [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

foreach counter $counters {
  set pins [counter_register_pins $block $counter]
  dict set registers $counter $pins
  set register_names [lmap bit [dict keys $pins] { [lindex [dict get $pins $bit] 1] getName }]
  set bit0 [lindex [dict get $pins 0] 1]
  set first [driver [[$bit0 findITerm D] getNet]]
  if {$first eq "NULL" || [[$first getMaster] getName] ni {sg13g2_xor2_1 sg13g2_xnor2_1}} {
    fail "$counter bit 0's data input does not come from an XOR gate"
  }
  set event NULL
  foreach iterm [$first getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne [lindex [dict get $pins 0] 0]} {
      set event [$iterm getNet]
    }
  }
  if {$event eq "NULL"} {
    fail "$counter has no event input at bit 0"
  }
  set chain {}
  set kept {}
  foreach iterm [$event getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential] && [reaches $iterm $register_names 20]} {
      lappend chain $iterm
    } else {
      lappend kept $iterm
    }
  }
  if {[llength $chain] != 2} {
    fail "$counter: [llength $chain] gates on [$event getName] reach its registers, 2 expected"
  }

  # Leave the scan path alone
  # A scan data input on the event net reaches the counter only through shift, and must keep the ungated event.
  foreach iterm $kept {
    if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "SCD"} {
      fail "$counter: [$event getName] also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName],\
        which is neither the chain nor a scan data input"
    }
  }
  dict set events $counter $event
  dict set chain_pins $counter $chain
  puts "Change: $counter counts [$event getName]; chain starts at\
    [join [lmap iterm $chain {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }];\
    kept: [join [lmap iterm $kept {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]"
}

# List the free spares
# A spare is free when its output drives no net.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $master $inst
  }
}
puts "Change: free spares: [join [lmap master [lsort [dict keys $free]] {format "%s %d" $master [llength [dict get $free $master]]}] {, }]"

# Keep the groups nearest the counters
# Groups are ranked by the distance of their centre from the mean place of the counter registers, and taken until
# their free spares cover every role of the plan, and then two more. Nearest-spare choices outside them scatter the
# tree over the block. With only the covering groups every NOR gate among them is taken, so the tree has no choice
# of places, and the slowest counter path kept 0.08 ns of setup slack in a trial against 0.61 ns with two more groups.
set sum_x 0
set sum_y 0
set count 0
foreach counter $counters {
  dict for {bit pin} [dict get $registers $counter] {
    lassign [centre [lindex $pin 1]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set registers_x [expr {$sum_x / $count}]
set registers_y [expr {$sum_y / $count}]
set group_points {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    dict lappend group_points $group [centre $inst]
  }
}
set ranked {}
dict for {group points} $group_points {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend ranked [list [expr {abs($x - $registers_x) + abs($y - $registers_y)}] $group]
}
set needed {}
foreach {gate role inputs} $plan {
  dict incr needed $role [llength $counters]
}
proc covers {groups} {
  upvar free free roles roles needed needed
  dict for {role count} $needed {
    set available 0
    foreach option [dict get $roles $role] {
      set master [lindex $option 0]
      if {![dict exists $free $master]} {
        continue
      }
      foreach inst [dict get $free $master] {
        regexp {^spare_g([0-9]+)_} [$inst getName] -> group
        if {$group in $groups} {
          incr available
        }
      }
    }
    if {$available < $count} {
      return 0
    }
  }
  return 1
}

set groups {}
set beyond -1
foreach entry [lsort -integer -index 0 $ranked] {
  lappend groups [lindex $entry 1]
  if {$beyond >= 0} {
    incr beyond
  } elseif {[covers $groups]} {
    set beyond 0
  }
  if {$beyond == 2} {
    break
  }
}
if {$beyond < 0} {
  fail "the free spares of all groups do not cover the plan"
}
dict for {master insts} $free {
  dict set free $master [lmap inst $insts {
    regexp {^spare_g([0-9]+)_} [$inst getName] -> group
    if {$group ni $groups} continue
    set inst
  }]
}
puts "Change: spares from groups [join $groups {, }], nearest first"

# Set the flow's routing layers and global-route capacity
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
global_route -start_incremental

# Choose a spare for each gate
# Gates are taken level by level from the carry chain back to the registers, alternating between the counters, and
# each first gets the free spare of its role nearest to the mean place of the pins that it drives. The last gates,
# which every path passes, so stand nearest the chain.
proc source_point {input counter} {
  upvar registers registers events events chosen chosen
  if {[regexp {^q([0-9]+)$} $input -> bit]} {
    return [centre [lindex [dict get $registers $counter $bit] 1]]
  } elseif {$input eq "event"} {
    return [centre [driver [dict get $events $counter]]]
  }
  return [centre [dict get $chosen $counter $input instance]]
}

set chosen {}
set reversed {}
foreach {gate role inputs} $plan {
  set reversed [linsert $reversed 0 $gate $role $inputs]
}
foreach {gate role inputs} $reversed {
  foreach counter $counters {
    set points {}
    if {$gate eq "event_gated"} {
      foreach iterm [dict get $chain_pins $counter] {
        lappend points [centre [$iterm getInst]]
      }
    } else {
      foreach {load_gate load_role load_inputs} $plan {
        if {$gate in $load_inputs} {
          lappend points [centre [dict get $chosen $counter $load_gate instance]]
        }
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

    set best {}
    foreach option [dict get $roles $role] {
      lassign $option master input_pins output_pin
      if {![dict exists $free $master]} {
        continue
      }
      foreach inst [dict get $free $master] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $inst $master $input_pins $output_pin]
        }
      }
    }
    if {$best eq ""} {
      fail "no free spare for $counter $gate ($role)"
    }
    lassign $best distance inst master input_pins output_pin
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
    dict set chosen $counter $gate [dict create instance $inst inputs $input_pins output $output_pin role $role]
  }
}

# Shorten the slowest path
# The first choice fills the nearest groups with the first levels and pushes the last ones far out. Each gate in turn
# then moves to the spare of its role, free or held by another gate of the same role, that most shortens the slowest
# path from a register bit through the tree to the carry chain, until no move shortens it. A path's delay is
# estimated from its wire lengths, each weighted by how fast its driver charges a wire at the slow corner, in ns a
# millimetre, as the paths of a first trial read (a one-size inverter or NAND gate about 0.75, an XNOR2 gate used as
# an inverter 1.6), and 0.2 ns a gate. The total wire length breaks ties.
set drive {
  sg13g2_inv_1 0.75 sg13g2_nand2_1 0.75 sg13g2_mux2_1 0.8 sg13g2_nor2_1 1.0 sg13g2_a21oi_1 1.1
  sg13g2_o21ai_1 1.1 sg13g2_xnor2_1 1.6
}
set register_drive 1.0
set loads {}
foreach counter $counters {
  foreach {gate role inputs} $plan {
    foreach input $inputs {
      lappend loads [list $counter $input $gate]
    }
  }
  foreach iterm [dict get $chain_pins $counter] {
    lappend loads [list $counter event_gated [centre [$iterm getInst]]]
  }
}

proc wire_estimate {} {
  upvar loads loads registers registers events events chosen chosen counters counters drive drive \
    register_drive register_drive dbu dbu
  set total 0
  set slowest 0.0
  foreach counter $counters {
    set arrival {}
    foreach load $loads {
      lassign $load load_counter input target
      if {$load_counter ne $counter} {
        continue
      }
      lassign [source_point $input $counter] x1 y1
      if {[llength $target] == 2} {
        lassign $target x2 y2
        set name chain
      } else {
        lassign [centre [dict get $chosen $counter $target instance]] x2 y2
        set name $target
      }
      set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
      set total [expr {$total + $length}]
      if {[dict exists $chosen $counter $input]} {
        set factor [dict get $drive [[[dict get $chosen $counter $input instance] getMaster] getName]]
        set start [dict get $arrival $input]
      } else {
        set factor $register_drive
        set start 0.0
      }
      set end [expr {$start + 0.2 + $factor * $length / $dbu / 1000.0}]
      if {![dict exists $arrival $name] || [dict get $arrival $name] < $end} {
        dict set arrival $name $end
      }
    }
    set slowest [expr {max($slowest, [dict get $arrival chain])}]
  }
  return [expr {round($slowest * 1000000) + $total / $dbu}]
}

proc role_master {role master} {
  upvar roles roles
  foreach option [dict get $roles $role] {
    if {[lindex $option 0] eq $master} {
      return $option
    }
  }
  return {}
}

set estimate [wire_estimate]
puts [format "Change: first choice, slowest path %.3f ns" [expr {$estimate / 1000000.0}]]
for {set pass 1} {$pass <= 50} {incr pass} {
  set moves 0
  foreach counter $counters {
    foreach {gate role inputs} $plan {
      set current [dict get $chosen $counter $gate instance]
      set best_estimate $estimate
      set best_move {}

      # Try each free spare of the role
      foreach option [dict get $roles $role] {
        set master [lindex $option 0]
        if {![dict exists $free $master]} {
          continue
        }
        foreach inst [dict get $free $master] {
          dict set chosen $counter $gate instance $inst
          set trial [wire_estimate]
          if {$trial < $best_estimate} {
            set best_estimate $trial
            set best_move [list free $inst]
          }
        }
      }
      dict set chosen $counter $gate instance $current

      # Try each exchange with a gate of the same role
      foreach other_counter $counters {
        foreach {other_gate other_role other_inputs} $plan {
          if {$other_role ne $role || ($other_counter eq $counter && $other_gate eq $gate)} {
            continue
          }
          set other [dict get $chosen $other_counter $other_gate instance]
          dict set chosen $counter $gate instance $other
          dict set chosen $other_counter $other_gate instance $current
          set trial [wire_estimate]
          if {$trial < $best_estimate} {
            set best_estimate $trial
            set best_move [list swap $other_counter $other_gate]
          }
          dict set chosen $other_counter $other_gate instance $other
          dict set chosen $counter $gate instance $current
        }
      }

      # Apply the best move
      if {$best_move eq ""} {
        continue
      }
      if {[lindex $best_move 0] eq "free"} {
        set inst [lindex $best_move 1]
        set master [[$inst getMaster] getName]
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
        set current_master [[$current getMaster] getName]
        dict lappend free $current_master $current
        set option [role_master $role $master]
        dict set chosen $counter $gate [dict create instance $inst inputs [lindex $option 1] \
          output [lindex $option 2] role $role]
      } else {
        lassign [lrange $best_move 1 end] other_counter other_gate
        set other [dict get $chosen $other_counter $other_gate instance]
        set option [role_master $role [[$other getMaster] getName]]
        set other_option [role_master $role [[$current getMaster] getName]]
        dict set chosen $counter $gate [dict create instance $other inputs [lindex $option 1] \
          output [lindex $option 2] role $role]
        dict set chosen $other_counter $other_gate [dict create instance $current inputs [lindex $other_option 1] \
          output [lindex $other_option 2] role $role]
      }
      set estimate $best_estimate
      incr moves
    }
  }
  puts [format "Change: pass %d, %d moves, slowest path %.3f ns" $pass $moves [expr {$estimate / 1000000.0}]]
  if {$moves == 0} {
    break
  }
}
if {$moves != 0} {
  fail "the wire estimate still shrinks after 50 passes"
}

# Record the spares taken
set record [open $::env(CHANGE_RECORD) w]
puts $record "counter\tgate\trole\tinstance\tcell\tgroup\tx_um\ty_um"
foreach {gate role inputs} $plan {
  foreach counter $counters {
    set inst [dict get $chosen $counter $gate instance]
    regexp {^spare_g([0-9]+)_} [$inst getName] -> group
    lassign [centre $inst] x y
    puts $record [format "%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $counter $gate $role [$inst getName] \
      [[$inst getMaster] getName] $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $record

# Connect the gates
# The spares and their tie nets are dont_touch, which blocks every connection change on them, so the marks are lifted
# for the edit and set again after it.
set touched {}
set new_nets {}
foreach counter $counters {
  set pins [dict get $registers $counter]
  foreach {gate role inputs} $plan {
    set spec [dict get $chosen $counter $gate]
    set inst [dict get $spec instance]
    $inst setDoNotTouch 0

    set net [odb::dbNet_create $block "eco_${counter}_${gate}"]
    if {$net eq "NULL"} {
      fail "net eco_${counter}_${gate} exists already"
    }
    $net setSigType SIGNAL
    [$inst findITerm [dict get $spec output]] connect $net
    lappend new_nets $net
  }
}
foreach counter $counters {
  set pins [dict get $registers $counter]
  foreach {gate role inputs} $plan {
    set spec [dict get $chosen $counter $gate]
    set inst [dict get $spec instance]
    foreach input $inputs pin [dict get $spec inputs] {
      if {[regexp {^q([0-9]+)$} $input -> bit]} {
        set source [lindex [dict get $pins $bit] 0]
      } elseif {$input eq "event"} {
        set source [dict get $events $counter]
      } else {
        set source [$block findNet "eco_${counter}_${input}"]
      }
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      if {$tie eq "NULL" || ![string match "spare_g*_low" [$tie getName]]} {
        fail "[$inst getName]/$pin is not on a tie net"
      }
      $tie setDoNotTouch 0
      $iterm disconnect
      $iterm connect $source
      $tie setDoNotTouch 1
      lappend touched $tie $source
    }
    $inst setDoNotTouch 1
  }

  # Move the chain's start to the gated event
  set gated [$block findNet "eco_${counter}_event_gated"]
  foreach iterm [dict get $chain_pins $counter] {
    $iterm disconnect
    $iterm connect $gated
  }
  lappend touched [dict get $events $counter]
}

# Take the wires off every touched net
set touched [lsort -unique [concat $touched $new_nets]]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Change: [llength $new_nets] new nets, [llength $touched] nets to route"
global_route -end_incremental

# Route what is open
detailed_route -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

# Confirm that no cell came or went
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  fail "$cells_before cells before the change and $cells_after after"
}

# Record the new wires
set wires [open $::env(CHANGE_RECORD).wires w]
puts $wires "net\tpins\tlength_um"
foreach net $new_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "[$net getName] has no wire after routing"
  }
  puts $wires [format "%s\t%d\t%.1f" [$net getName] [llength [$net getITerms]] [expr {double([$wire getLength]) / $dbu}]]
}
close $wires

# Write the changed layout
write_db $out/6_1_fill.odb
write_def $out/6_1_fill.def
puts "Change: wrote $out/6_1_fill.odb, $cells_after cells"
