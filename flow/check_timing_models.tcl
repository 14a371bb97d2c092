# Timing model check

foreach variable {VIEWS_NETLIST VIEWS_WORK VIEWS_CORNERS VIEWS_BLOCK_SDC VIEWS_MODEL_TOLERANCE VIEWS_CONSTRAINT_TOLERANCE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}

# Worst setup and hold slack of every port's paths, INF where it has none
proc worst_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst INF
  foreach path [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc print_port_slacks {} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk hclk}} continue
    puts "Slack: $name [worst_slack $port max] [worst_slack $port min]"
  }
}

# Start one session in the background
# Each model is read in a session of its own, since models read together share one cell and the second corner's
# clock tree arcs are then taken from the first.
proc start_session {session corner} {
  set ::env(VIEWS_CHECK_SESSION) $session
  set ::env(VIEWS_CHECK_CORNER) $corner
  return [open "|[list [info nameofexecutable] -no_init -exit [info script]] 2>@1" r]
}

# Collect a session's port slacks
proc port_slacks {channel session corner} {
  set text [read $channel]
  if {[catch {close $channel}]} {
    puts [join [lrange [split $text "\n"] end-20 end] "\n"]
    puts "FAIL: the $session session at $corner stopped"
    exit 1
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Views|FAIL):} $line]} {
      puts $line
    }
    if {[regexp {^Slack: (\S+) (\S+) (\S+)$} $line -> port setup hold]} {
      dict set slacks $port [list $setup $hold]
    }
  }
  if {[dict size $slacks] == 0} {
    puts "FAIL: the $session session at $corner timed no port"
    exit 1
  }
  return $slacks
}

# Compare two sessions port by port
proc compare {corner first second first_slacks second_slacks tolerance {skipped {}}} {
  if {[lsort [dict keys $first_slacks]] ne [lsort [dict keys $second_slacks]]} {
    puts "FAIL: $corner: the $first and $second sessions time different ports"
    return 1
  }
  set failures 0
  foreach check {setup hold} index {0 1} {
    set worst_difference 0.0
    set worst_port ""
    set worst(first) INF
    set worst(second) INF
    dict for {port values} $second_slacks {
      set slack(second) [lindex $values $index]
      set slack(first) [lindex [dict get $first_slacks $port] $index]
      if {$port in $skipped} {
        if {$slack(first) ne "INF" || $slack(second) ne "INF"} {
          puts "Views: $corner $check, $port not compared: $slack(first) ns on the $first and $slack(second) ns on the $second"
        }
        continue
      }
      if {$slack(first) eq "INF" || $slack(second) eq "INF"} {
        if {$slack(first) ne $slack(second)} {
          puts "FAIL: $corner $check, $port is timed on only one of the $first ($slack(first)) and the $second ($slack(second))"
          incr failures
        }
        continue
      }
      set difference [expr {abs($slack(first) - $slack(second))}]
      if {$difference > $worst_difference} {
        set worst_difference $difference
        set worst_port $port
      }
      foreach side {first second} {
        if {$worst($side) eq "INF" || $slack($side) < $worst($side)} {
          set worst($side) $slack($side)
        }
      }
    }
    puts [format "Views: %s %s, worst port slack %.3f ns on the %s and %.3f ns on the %s, largest difference %.3f ns at %s" \
      $corner $check $worst(first) $first $worst(second) $second $worst_difference $worst_port]
    if {$worst_difference > $tolerance} {
      puts "FAIL: $corner $check, the $first and the $second differ by more than $tolerance ns"
      incr failures
    }
  }
  return $failures
}

# Model, chip constraints and block constraints, corner by corner
# The model is timed in the chip constraints of its corner, and the flat block, from its netlist and extracted wires,
# in the same chip constraints and in its own. The model must agree with the block in the chip constraints, and the
# chip constraints with the block's own. A bound that ignores clock latency is not compared on the model, which
# folds that latency into its arcs.
if {![info exists ::env(VIEWS_CHECK_SESSION)]} {
  set failures 0
  foreach corner $::env(VIEWS_CORNERS) {
    set file [open $::env(VIEWS_SDC_$corner)]
    set skipped {}
    foreach line [split [read $file] "\n"] {
      if {[regexp {^set_max_delay -ignore_clock_latency -from \[get_ports \{([^\}]*)\}\]} $line -> names]} {
        lappend skipped {*}$names
      }
    }
    close $file
    foreach session {model chip block} {
      set channel($session) [start_session $session $corner]
    }
    foreach session {model chip block} {
      set slacks($session) [port_slacks $channel($session) $session $corner]
    }
    incr failures [compare $corner model "block in chip constraints" $slacks(model) $slacks(chip) \
      $::env(VIEWS_MODEL_TOLERANCE) $skipped]
    incr failures [compare $corner "block in chip constraints" "block in its own" $slacks(chip) $slacks(block) \
      $::env(VIEWS_CONSTRAINT_TOLERANCE)]
  }
  if {$failures} {
    puts "FAIL: $failures timing model checks failed"
    exit 1
  }
  puts "PASS: timing models"
  exit 0
}

set session $::env(VIEWS_CHECK_SESSION)
set corner $::env(VIEWS_CHECK_CORNER)

# Flat block in its own constraints or in the chip constraints
if {$session in {block chip}} {
  foreach library $::env(VIEWS_LIBERTY_$corner) {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design nav_decoder
  read_spef $::env(VIEWS_SPEF_$corner)
  if {$session eq "block"} {
    read_sdc $::env(VIEWS_BLOCK_SDC)
  } else {
    read_sdc $::env(VIEWS_SDC_$corner)
  }
  print_port_slacks
  exit 0
}

# Read one model, with the cells that the chip constraints name
foreach library $::env(VIEWS_LIBERTY_$corner) {
  read_liberty $library
}
set liberty $::env(VIEWS_MODEL_$corner)
read_liberty $liberty
set cell [lindex [get_lib_cells -quiet */nav_decoder] 0]
if {$cell eq ""} {
  puts "FAIL: no cell nav_decoder in $liberty"
  exit 1
}

# Count its arcs
set sets 0
set arcs 0
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  incr sets
  incr arcs [llength [$arc_set timing_arcs]]
  dict incr roles [$arc_set role]
}
set counts [join [lmap {role count} $roles {string cat "$role $count"}] {, }]
puts "Views: $corner model, $sets arc sets, $arcs arcs ($counts)"
if {![dict exists $roles "Reg Clk to Q"] || ![dict exists $roles setup] || ![dict exists $roles hold]} {
  puts "FAIL: the $corner model lacks clock-to-output, setup or hold arcs"
  exit 1
}

# Wrap the block in a top with the netlist's ports
set file [open $::env(VIEWS_NETLIST)]
set declarations {}
set names {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
    break
  }
}
close $file
set wrapper $::env(VIEWS_WORK)/check_top_$corner.v
set file [open $wrapper w]
puts $file "module check_top ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  nav_decoder u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design check_top

# Time it in the chip constraints of its corner
read_sdc $::env(VIEWS_SDC_$corner)
print_port_slacks
