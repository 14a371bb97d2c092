# Spare-cell report

set problems 0
set report_lines {}

# Record a line of the report and show it
proc say {line} {
  lappend ::report_lines $line
  puts $line
}

# Write the report file and end with the verdict
proc finish {} {
  if {$::problems == 0} {
    set verdict "Spare cells: PASS"
  } else {
    set verdict "Spare cells: FAIL ($::problems [expr {$::problems == 1 ? {problem} : {problems}}])"
  }
  lappend ::report_lines $verdict
  puts $verdict
  if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set channel [open $::env(CHECK_REPORT) w]
    puts $channel [join $::report_lines \n]
    close $channel
    puts "Spare report: written to $::env(CHECK_REPORT)"
  }
  exit [expr {$::problems == 0 ? 0 : 1}]
}

# Stop when the report cannot be made
proc stop {message} {
  say "FAIL: $message"
  incr ::problems
  finish
}

# Read a setting from the environment
proc setting {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    stop "$variable is not set"
  }
  return [string trim $::env($variable)]
}

proc files {variable} {
  set names [setting $variable]
  foreach file $names {
    if {![file readable $file]} {
      stop "$variable: $file cannot be read"
    }
  }
  return $names
}

# Check the plan figures
set report_file [setting CHECK_REPORT]
file delete $report_file
set groups_planned [setting SPARE_GROUPS]
set tie_fanout [setting SPARE_TIE_FANOUT]
set bound [setting SPARE_BOUND_UM]
set mix [setting SPARE_MIX]
if {![string is integer -strict $groups_planned] || $groups_planned < 1} {
  stop "SPARE_GROUPS is not a positive integer ($groups_planned)"
}
if {![string is integer -strict $tie_fanout] || $tie_fanout < 1} {
  stop "SPARE_TIE_FANOUT is not a positive integer ($tie_fanout)"
}
if {![string is double -strict $bound] || $bound <= 0} {
  stop "SPARE_BOUND_UM is not a positive number ($bound)"
}
if {[llength $mix] % 2 != 0} {
  stop "SPARE_MIX is not a list of master and count pairs"
}
foreach {master count} $mix {
  if {![string is integer -strict $count] || $count < 1} {
    stop "SPARE_MIX gives $master the count $count"
  }
}

# Read the record of used spares
# A changed layout comes with the change's record, one line a used spare. Without a record no spare may be used.
set record_file ""
if {[info exists ::env(SPARE_USED)]} {
  set record_file [string trim $::env(SPARE_USED)]
}
set used {}
if {$record_file ne ""} {
  if {![file isfile $record_file] || ![file readable $record_file]} {
    stop "SPARE_USED: $record_file cannot be read"
  }
  set channel [open $record_file r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set header [list counter gate role instance cell group x_um y_um]
  if {[split [lindex $lines 0] \t] ne $header} {
    stop "SPARE_USED: $record_file does not begin with the header line '[join $header { }]'"
  }
  set unparsed {}
  set line_number 1
  foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 8} {
      lappend unparsed "line $line_number: [llength $fields] fields, 8 expected"
      continue
    }
    lassign $fields counter gate role instance cell group x y
    if {![regexp {^spare_g([0-9]+)_.+$} $instance -> number]} {
      lappend unparsed "line $line_number: $instance is not a spare name"
    } elseif {![regexp {^[0-9]+$} $group] || [scan $group %d] != [scan $number %d]} {
      lappend unparsed "line $line_number: group $group, but the instance $instance is in group $number"
    } elseif {![string is double -strict $x] || ![string is double -strict $y]} {
      lappend unparsed "line $line_number: place ($x, $y) is not a pair of numbers"
    } elseif {"" in [list $counter $gate $role $cell]} {
      lappend unparsed "line $line_number: an empty field"
    } elseif {[dict exists $used $instance]} {
      lappend unparsed "line $line_number: $instance is listed twice"
    } else {
      dict set used $instance [dict create use "$counter $gate" cell $cell x $x y $y]
    }
  }
  if {[llength $lines] < 2} {
    lappend unparsed "no spare listed"
  }
  if {[llength $unparsed] > 0} {
    foreach entry $unparsed {
      say "SPARE_USED: $entry"
    }
    stop "SPARE_USED: $record_file cannot be parsed ([llength $unparsed] faults)"
  }
  puts "Spare report: [dict size $used] used spares in $record_file"
}
set changed [expr {[dict size $used] > 0}]

# Read the layout
# Read a database (.odb) to check the dont_touch marks of the used spares. A DEF does not carry them.
set layout [files CHECK_DATABASE]
set from_database [string equal [file extension $layout] .odb]
if {$from_database} {
  puts "Spare report: reading $layout"
  if {[catch {read_db $layout} message]} {
    stop "$layout cannot be read as a database: $message"
  }
} else {
  foreach lef [files CHECK_LEF] {
    puts "Spare report: reading $lef"
    if {[catch {read_lef $lef} message]} {
      stop "$lef cannot be read as LEF: $message"
    }
  }
  puts "Spare report: reading $layout"
  if {[catch {read_def $layout} message]} {
    stop "$layout cannot be read as DEF: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$layout holds no design"
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
say "Spare cells of [$block getName] in $layout"
say [format "Plan: %d groups, tie fanout %d, bound %g um" $groups_planned $tie_fanout $bound]
if {$changed} {
  say "Used spares: [dict size $used], listed in $record_file"
} else {
  say "Used spares: none (no record given)"
}

# Input pins of a master, power and ground left out
proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Inputs that one group ties off
set group_inputs 0
foreach {master count} $mix {
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    stop "SPARE_MIX names $master, which no LEF holds"
  }
  incr group_inputs [expr {$count * [llength [input_pins $lib_master]]}]
}

# Sort the instances into spares, tie cells and registers
set spares {}
set ties {}
set registers {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name]} {
    if {[string match sg13g2_sdf* $master]} {
      lappend registers $inst
    }
    continue
  }
  if {![regexp {^spare_g([0-9]+)_(.+)$} $name -> number role]} {
    lappend strays "$name ($master): not named spare_gNN_<role>"
    continue
  }
  set group [scan $number %d]
  if {[regexp {^tie[0-9]+$} $role] && $master eq "sg13g2_tielo"} {
    lappend ties [list $inst $group]
  } elseif {[dict exists $mix $master]} {
    lappend spares [list $inst $group]
  } else {
    lappend strays "$name ($master): not a master of the mix"
  }
}
puts "Spare report: [llength $spares] spares, [llength $ties] tie cells, [llength $registers] registers"
if {[llength $spares] == 0} {
  stop "no spare cells in $layout"
}
if {[llength $registers] == 0} {
  stop "no functional registers (sg13g2_sdf*) in $layout"
}

# Cell centres and distances
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc farthest {register_points spare_points} {
  set worst -1
  set worst_index -1
  set worst_spare -1
  set index 0
  foreach {x y} $register_points {
    set nearest Inf
    set nearest_spare -1
    set spare 0
    foreach {sx sy} $spare_points {
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]

      # Skip the rest once the register cannot be the farthest
      if {$distance <= $worst} {
        set nearest $distance
        break
      }
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_spare $spare
      }
      incr spare
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_index $index
      set worst_spare $nearest_spare
    }
    incr index
  }
  return [list $worst $worst_index $worst_spare]
}

# Match the record against the layout
# The record gives each spare's centre before the change, to 0.01 um.
set record_faults {}
set moved {}
set listed {}
set spare_names {}
foreach entry $spares {
  dict set spare_names [[lindex $entry 0] getName] 1
}
dict for {name entry} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend record_faults "$name: not in the layout"
    continue
  }
  if {![dict exists $spare_names $name]} {
    lappend record_faults "$name: [[$inst getMaster] getName] is not a spare of the mix"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $entry cell]} {
    lappend record_faults "$name: [dict get $entry cell] in the record, $master in the layout"
  }
  lassign [centre $inst] x y
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  if {abs($x - [dict get $entry x]) > 0.01 || abs($y - [dict get $entry y]) > 0.01} {
    lappend moved [format "%s: at (%.2f, %.2f), recorded at (%.2f, %.2f)" $name $x $y \
      [dict get $entry x] [dict get $entry y]]
  }
  dict set listed $name 1
}

# Tie nets of each group
set tie_nets {}
foreach net [$block getNets] {
  if {[regexp {^spare_g([0-9]+)_tie[0-9]+_low$} [$net getName] -> number]} {
    dict set tie_nets [$net getName] [scan $number %d]
  }
}

# Clock nets by use or by a clock pin
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Net names without escapes
proc net_name {net} {
  return [string map {\\ {}} [$net getName]]
}

# Connections of the spare pins
set not_fixed {}
set unconnected {}
set foreign_inputs {}
set unlisted_loads {}
set clock_tree {}
set scan_chain {}
set idle_used {}
set used_foreign_ties {}
set used_clock_tree {}
set used_scan_chain {}
set unmarked {}
set free {}
set used_rows {}
foreach entry [concat $spares $ties] {
  lassign $entry inst group
  if {![$inst isFixed]} {
    lappend not_fixed "[$inst getName]: [$inst getPlacementStatus]"
  }
}
foreach entry $spares {
  lassign $entry inst group
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set flip_flop [string match sg13g2_sdf* $master]
  set is_used [dict exists $listed $name]
  set inputs 0
  set tied 0
  set output_net ""
  set loads {}
  set scan_loads 0
  set clock_loads 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin_name [$mterm getName]
    set pin "$name/$pin_name"
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
      if {$net eq "NULL"} {
        lappend unconnected $pin
        continue
      }
      set net_name [$net getName]
      if {[dict exists $tie_nets $net_name] && [dict get $tie_nets $net_name] == $group} {
        incr tied
        continue
      }
      if {$is_used} {
        # Allow a used flip-flop's clock on a leaf net of the clock tree, where the plan connects it. Its scan data
        # input must stay tied.
        if {[dict exists $tie_nets $net_name]} {
          lappend used_foreign_ties "$pin on $net_name"
        } elseif {$flip_flop && $pin_name eq "SCD"} {
          lappend used_scan_chain "$pin on [net_name $net]"
        } elseif {[clock_net $net] && !($flip_flop && $pin_name eq "CLK")} {
          lappend used_clock_tree "$pin on [net_name $net]"
        }
      } elseif {$flip_flop && $pin_name eq "CLK" && ![dict exists $tie_nets $net_name]} {
        lappend clock_tree "$pin on [net_name $net]"
      } elseif {$flip_flop && $pin_name in {SCD SCE} && ![dict exists $tie_nets $net_name]} {
        lappend scan_chain "$pin on [net_name $net]"
      } else {
        lappend foreign_inputs "$pin on [net_name $net]"
      }
      continue
    }
    if {$net eq "NULL"} continue
    set output_net $net
    set output_pin $pin
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set load_pin [[$other getMTerm] getName]
      lappend loads "[[$other getInst] getName]/$load_pin"
      if {$load_pin in {SCD SCE}} {
        incr scan_loads
      }
      if {$load_pin eq "CLK"} {
        incr clock_loads
      }
    }
    foreach port [$net getBTerms] {
      lappend loads "port [$port getName]"
    }
  }

  # Sort the spare by its output
  set load_text ""
  if {[llength $loads] > 0} {
    set load_text "$output_pin drives [net_name $output_net]: [join [lrange $loads 0 3] {, }]"
    if {[llength $loads] > 4} {
      append load_text " and [expr {[llength $loads] - 4}] more"
    }
  }
  if {!$is_used} {
    if {[llength $loads] == 0} {
      dict lappend free $master $inst
    } elseif {$flip_flop && $scan_loads > 0} {
      lappend scan_chain $load_text
    } else {
      lappend unlisted_loads $load_text
    }
    continue
  }
  if {[llength $loads] == 0} {
    lappend idle_used "$name: its output drives nothing"
  } else {
    if {$scan_loads > 0} {
      lappend used_scan_chain $load_text
    }
    if {$clock_loads > 0 || [clock_net $output_net]} {
      lappend used_clock_tree $load_text
    }
  }
  if {$from_database && !$flip_flop && ![$inst isDoNotTouch]} {
    lappend unmarked "$name: dont_touch is not set"
  }
  set drives [expr {[llength $loads] == 0 ? "nothing" : "[net_name $output_net] ([llength $loads])"}]
  lappend used_rows [list $name $group $master [dict get $used $name use] $drives "$tied of $inputs"]
}
if {$changed && !$from_database} {
  lappend unmarked "$layout is a DEF, which does not carry dont_touch (run the report on the database, .odb)"
}

# Loads and strangers on the tie nets
set over_fanout {}
set strangers {}
foreach net_name [lsort [dict keys $tie_nets]] {
  set net [$block findNet $net_name]
  set loads 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![string match spare_* $inst_name]} {
      lappend strangers "$inst_name/[[$iterm getMTerm] getName] on $net_name"
    }
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    lappend strangers "port [$port getName] on $net_name"
  }
  if {$loads > $tie_fanout} {
    lappend over_fanout "$net_name: $loads inputs"
  }
}

# Count spares by type against the plan
say ""
say "Spare cells by type"
say [format "  %-18s %6s %6s %6s %6s" master found plan used free]
set found {}
set used_count {}
foreach entry $spares {
  set inst [lindex $entry 0]
  set master [[$inst getMaster] getName]
  dict incr found $master
  if {[dict exists $listed [$inst getName]]} {
    dict incr used_count $master
  }
}
set count_faults {}
foreach {master count} $mix {
  set planned [expr {$groups_planned * $count}]
  set present [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  set taken [expr {[dict exists $used_count $master] ? [dict get $used_count $master] : 0}]
  set left [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
  set mark [expr {$present == $planned ? "" : "  MISMATCH"}]
  say [format "  %-18s %6d %6d %6d %6d%s" $master $present $planned $taken $left $mark]
  if {$present != $planned} {
    lappend count_faults "$master: $present found, $planned planned"
  }
}
set ties_needed [expr {$groups_planned * (($group_inputs + $tie_fanout - 1) / $tie_fanout)}]
set mark [expr {[llength $ties] >= $ties_needed ? "" : "  SHORT"}]
say [format "  %-18s %6d %6s%s" "sg13g2_tielo (tie)" [llength $ties] ">=$ties_needed" $mark]
if {[llength $ties] < $ties_needed} {
  lappend count_faults "sg13g2_tielo: [llength $ties] found, at least $ties_needed needed"
}

# Group boxes, and each group's spares against the mix
set members {}
foreach entry [concat $spares $ties] {
  dict lappend members [lindex $entry 1] [lindex $entry 0]
}
say ""
say "Groups"
say [format "  %-10s %5s  %-38s %s" group cells "box (um)" "centre (um)"]
set group_faults {}
foreach group [lsort -integer [dict keys $members]] {
  set x0 {}
  set group_mix {}
  foreach inst [dict get $members $group] {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_tielo"} {
      dict incr group_mix $master
    }
  }
  set name [format spare_g%02d $group]
  say [format "  %-10s %5d  (%8.2f, %8.2f) (%8.2f, %8.2f)  (%8.2f, %8.2f)" $name \
    [llength [dict get $members $group]] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  set differences {}
  foreach {master count} $mix {
    set present [expr {[dict exists $group_mix $master] ? [dict get $group_mix $master] : 0}]
    if {$present != $count} {
      lappend differences "$master $present of $count"
    }
  }
  if {[llength $differences] > 0} {
    lappend group_faults "$name: [join $differences {, }]"
  }
}

# Group numbers against the plan
set missing {}
for {set group 1} {$group <= $groups_planned} {incr group} {
  if {![dict exists $members $group]} {
    lappend missing [format spare_g%02d $group]
  }
}
set extra {}
foreach group [dict keys $members] {
  if {$group < 1 || $group > $groups_planned} {
    lappend extra [format spare_g%02d $group]
  }
}
say [format "  %d groups found, %d planned" [dict size $members] $groups_planned]
if {[llength $missing] > 0} {
  lappend count_faults "groups missing: [join $missing { }]"
}
if {[llength $extra] > 0} {
  lappend count_faults "groups beyond the plan: [join $extra { }]"
}

# List the used spares
if {$changed} {
  say ""
  say "Used spares ([llength $used_rows] of [dict size $used] in the record found in the layout)"
  say [format "  %-24s %5s  %-16s %-28s %-10s %s" instance group cell "use in the record" "tied" "drives (loads)"]
  foreach row [lsort -index 0 $used_rows] {
    lassign $row name group master use drives tied
    say [format "  %-24s %5d  %-16s %-28s %-10s %s" $name $group $master $use $tied $drives]
  }
}

# Farthest register from a free spare of each type
set register_points {}
set unplaced_registers {}
foreach inst $registers {
  if {![$inst isPlaced]} {
    lappend unplaced_registers [$inst getName]
  }
  lappend register_points {*}[centre $inst]
}
if {[llength $unplaced_registers] > 0} {
  lappend count_faults "[llength $unplaced_registers] registers not placed, first [lindex $unplaced_registers 0]"
}

say ""
say "Farthest register from the nearest free spare of each type ([llength $registers] registers, Manhattan, centre to\
  centre)"
if {$changed} {
  say "  A change may take the spares near a register, so on a changed layout a distance over the bound is reported"
  say "  (OVER) and is not counted as a problem. On a layout without used spares it is a problem."
}
say [format "  %-18s %5s %9s %9s  %-24s %-22s %s" master free distance bound "nearest free spare" \
  "register at (um)" register]
set distance_faults {}
foreach {master count} $mix {
  set spare_points {}
  set spare_insts {}
  if {[dict exists $free $master]} {
    foreach inst [dict get $free $master] {
      if {[$inst isPlaced]} {
        lappend spare_points {*}[centre $inst]
        lappend spare_insts $inst
      }
    }
  }
  if {[llength $spare_insts] == 0} {
    say [format "  %-18s %5d %9s %9.1f  no placed free spare" $master 0 - $bound]
    lappend distance_faults "$master: no placed free spare"
    continue
  }
  lassign [farthest $register_points $spare_points] worst register_index spare_index
  set distance [expr {$worst / $dbu}]
  set register_inst [lindex $registers $register_index]
  set register [string map {\\ {}} [$register_inst getName]]
  lassign [centre $register_inst] x y
  set place [format "(%.2f, %.2f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  set spare [[lindex $spare_insts $spare_index] getName]
  set mark [expr {$distance <= $bound ? "" : "OVER "}]
  say [format "  %-18s %5d %9.1f %9.1f  %-24s %-22s %s%s" $master [llength $spare_insts] $distance $bound $spare \
    $place $mark $register]
  if {$distance > $bound} {
    lappend distance_faults [format "%s: %s at %s is %.1f um from %s" $master $register $place $distance $spare]
  }
}

# Problem lists
set sections [subst {
  count_faults "Counts against the plan"
  group_faults "Groups whose spares differ from the mix"
  strays "Instances named spare_ outside the scheme"
  record_faults "Record entries that do not match the layout"
  not_fixed "Spare and tie cells not fixed"
  moved "Used spares away from their recorded place"
  unmarked "Used spares without dont_touch"
  unconnected "Spare inputs without a net"
  foreign_inputs "Free spare inputs on a net other than their own group's tie nets"
  used_foreign_ties "Used spare inputs on another group's tie net"
  unlisted_loads "Spares that drive a load but are not in the record"
  idle_used "Spares in the record that drive nothing"
  over_fanout "Tie nets over the fanout limit of $tie_fanout"
  clock_tree "Free spare flip-flops with the clock on a functional net"
  used_clock_tree "Used spares on the clock tree"
  scan_chain "Free spare flip-flops on a scan path"
  used_scan_chain "Used spares on a scan path"
  strangers "Other instances and ports on spare tie nets"
}]
say ""
say "Problems"
foreach {list title} $sections {
  set entries [set $list]
  say "  $title: [llength $entries]"
  foreach entry $entries {
    say "    $entry"
  }
  incr problems [llength $entries]
}
if {$changed} {
  say "  Registers beyond the bound of $bound um from a free spare: [llength $distance_faults],\
    reported and not counted on a changed layout"
} else {
  say "  Registers beyond the bound of $bound um: [llength $distance_faults]"
  incr problems [llength $distance_faults]
}
foreach entry $distance_faults {
  say "    $entry"
}
finish
