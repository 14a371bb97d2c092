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

# Read the layout
foreach lef [files CHECK_LEF] {
  puts "Spare report: reading $lef"
  if {[catch {read_lef $lef} message]} {
    stop "$lef cannot be read as LEF: $message"
  }
}
set def [files CHECK_DATABASE]
puts "Spare report: reading $def"
if {[catch {read_def $def} message]} {
  stop "$def cannot be read as DEF: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$def holds no design"
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
say "Spare cells of [$block getName] in $def"
say [format "Plan: %d groups, tie fanout %d, bound %g um" $groups_planned $tie_fanout $bound]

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
  stop "no spare cells in $def"
}
if {[llength $registers] == 0} {
  stop "no functional registers (sg13g2_sdf*) in $def"
}

# Count spares by type against the plan
say ""
say "Spare cells by type"
say [format "  %-18s %6s %6s" master found plan]
set found {}
foreach entry $spares {
  dict incr found [[[lindex $entry 0] getMaster] getName]
}
set count_faults {}
foreach {master count} $mix {
  set planned [expr {$groups_planned * $count}]
  set present [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  set mark [expr {$present == $planned ? "" : "  MISMATCH"}]
  say [format "  %-18s %6d %6d%s" $master $present $planned $mark]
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

# Tie nets of each group
set tie_nets {}
foreach net [$block getNets] {
  if {[regexp {^spare_g([0-9]+)_tie[0-9]+_low$} [$net getName] -> number]} {
    dict set tie_nets [$net getName] [scan $number %d]
  }
}

# Connections of the spare pins
set not_fixed {}
set unconnected {}
set foreign_inputs {}
set loaded_outputs {}
set clock_tree {}
set scan_chain {}
foreach entry [concat $spares $ties] {
  lassign $entry inst group
  if {![$inst isFixed]} {
    lappend not_fixed "[$inst getName]: [$inst getPlacementStatus]"
  }
}
foreach entry $spares {
  lassign $entry inst group
  set flip_flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend unconnected $pin
        continue
      }
      set net_name [$net getName]
      if {[dict exists $tie_nets $net_name] && [dict get $tie_nets $net_name] == $group} continue
      if {$flip_flop && [$mterm getName] eq "CLK" && ![dict exists $tie_nets $net_name]} {
        lappend clock_tree "$pin on $net_name"
      } elseif {$flip_flop && [$mterm getName] in {SCD SCE} && ![dict exists $tie_nets $net_name]} {
        lappend scan_chain "$pin on $net_name"
      } else {
        lappend foreign_inputs "$pin on $net_name"
      }
      continue
    }
    if {$net eq "NULL"} continue
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    foreach port [$net getBTerms] {
      lappend loads "port [$port getName]"
    }
    if {[llength $loads] == 0} continue
    set entry "$pin drives [$net getName]: [join [lrange $loads 0 3] {, }]"
    if {[llength $loads] > 4} {
      append entry " and [expr {[llength $loads] - 4}] more"
    }
    if {$flip_flop} {
      lappend scan_chain $entry
    } else {
      lappend loaded_outputs $entry
    }
  }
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
say "Farthest register from the nearest spare of each type ([llength $registers] registers, Manhattan, centre to centre)"
say [format "  %-18s %9s %9s  %-24s %s" master "distance" "bound" "nearest spare" "register"]
set distance_faults {}
foreach {master count} $mix {
  set spare_points {}
  set spare_insts {}
  foreach entry $spares {
    set inst [lindex $entry 0]
    if {[[$inst getMaster] getName] eq $master && [$inst isPlaced]} {
      lappend spare_points {*}[centre $inst]
      lappend spare_insts $inst
    }
  }
  if {[llength $spare_insts] == 0} {
    say [format "  %-18s %9s %9.1f  no placed spare" $master - $bound]
    lappend distance_faults "$master: no placed spare"
    continue
  }
  lassign [farthest $register_points $spare_points] worst register_index spare_index
  set distance [expr {$worst / $dbu}]
  set register [string map {\\ {}} [[lindex $registers $register_index] getName]]
  set spare [[lindex $spare_insts $spare_index] getName]
  set mark [expr {$distance <= $bound ? "" : "OVER "}]
  say [format "  %-18s %9.1f %9.1f  %-24s %s%s" $master $distance $bound $spare $mark $register]
  if {$distance > $bound} {
    lappend distance_faults [format "%s: %s is %.1f um from %s" $master $register $distance $spare]
  }
}

# Problem lists
set sections [subst {
  count_faults "Counts against the plan"
  group_faults "Groups whose spares differ from the mix"
  strays "Instances named spare_ outside the scheme"
  not_fixed "Spare and tie cells not fixed"
  unconnected "Spare inputs without a net"
  foreign_inputs "Spare inputs on a net other than their own group's tie nets"
  loaded_outputs "Spare outputs with a load"
  over_fanout "Tie nets over the fanout limit of $tie_fanout"
  clock_tree "Spare flip-flops with the clock on a functional net"
  scan_chain "Spare flip-flops on a scan path"
  strangers "Other instances and ports on spare tie nets"
  distance_faults "Registers beyond the bound of $bound um"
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
finish
