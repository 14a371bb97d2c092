# Timing model check

foreach variable {VIEWS_NETLIST VIEWS_LIBERTY_SLOW VIEWS_LIBERTY_FAST VIEWS_WORK} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}

# Check each model in a session of its own
# Read together, the models share one cell, and the second corner's clock tree arcs are taken from the first.
if {![info exists ::env(VIEWS_CHECK_CORNER)]} {
  set failures 0
  foreach corner {slow fast} {
    set ::env(VIEWS_CHECK_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_init -exit [info script] 2>@1} text]} {
      puts $text
      puts "FAIL: the $corner model check stopped"
      exit 1
    }
    foreach line [split $text "\n"] {
      if {[regexp {^(Views|FAIL|PASS):} $line]} {
        puts $line
      }
      regexp {^Views: clock to m_axis_tdata, worst of 32 ports ([0-9.]+) ns} $line -> clock_to_output($corner)
    }
    if {![info exists clock_to_output($corner)]} {
      puts "FAIL: no clock-to-output figure from the $corner model"
      exit 1
    }
  }

  # The fast model must be clearly faster
  set ratio [expr {$clock_to_output(fast) / $clock_to_output(slow)}]
  puts [format "Views: fast over slow clock to m_axis_tdata %.2f" $ratio]
  if {$ratio > 0.8} {
    puts "FAIL: the fast model's clock to output is not clearly below the slow one's"
    exit 1
  }
  puts "PASS: timing models"
  exit 0
}

# Read one model
set corner $::env(VIEWS_CHECK_CORNER)
set liberty $::env(VIEWS_LIBERTY_[string toupper $corner])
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
puts "Views: $corner model [get_full_name $cell], $sets arc sets, $arcs arcs ($counts)"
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
puts "Views: $corner model linked in a top of [llength $names] netlist ports"

# Measure clock to output of the decoded data
# The clock is propagated, so the arrival includes the block's insertion delay. With an output delay of 0 on a
# 100 ns clock, the arrival at each port is the period less its slack.
create_clock -name clk -period 100 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 0.020 [get_ports {m_axis_tdata[*]}]
set_output_delay 0 -clock clk [get_ports {m_axis_tdata[*]}]
set worst 0.0
set count 0
foreach path [find_timing_paths -path_delay max -to [get_ports {m_axis_tdata[*]}] -group_path_count 64 -endpoint_path_count 1] {
  set worst [expr {max($worst, 100.0 - [get_property $path slack])}]
  incr count
}
if {$count != 32} {
  puts "FAIL: $count of the 32 m_axis_tdata ports have a clock-to-output arc in the $corner model"
  exit 1
}
puts [format "Views: clock to m_axis_tdata, worst of 32 ports %.3f ns at %s, 20 fF" $worst $corner]
