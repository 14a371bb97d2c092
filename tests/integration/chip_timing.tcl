# Stand-in chip timing at one corner

foreach variable {PLATFORM_DIR INTEGRATION_VIEWS INTEGRATION_OUTPUT INTEGRATION_CORNER INTEGRATION_SIGNOFF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)
set views $::env(INTEGRATION_VIEWS)
set output $::env(INTEGRATION_OUTPUT)
set corner $::env(INTEGRATION_CORNER)
set here [file dirname [file normalize [info script]]]

set failed 0
proc result {ok text} {
  if {$ok} {
    puts "PASS: $text"
  } else {
    incr ::failed
    puts "FAIL: $text"
  }
}

# Read the routed chip with this corner's libraries alone
puts "Timing: reading the chip at $corner"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/nav_decoder.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $views/nav_decoder_$corner.lib
read_db $output/chip_route.odb
read_sdc $here/chip.sdc
set_propagated_clock [all_clocks]

# Extract the chip's wires
# The kit has one set of extraction rules, so both corners see the same wires. The block's own wires are inside its
# timing model.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/chip_$corner.spef
read_spef $output/chip_$corner.spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Interfaces of the block's pins
proc interface {pin} {
  switch -glob -- $pin {
    s_axis_* { return "symbol stream" }
    m_axis_* { return "decoded stream" }
    rst_n - hresetn { return "reset" }
    scan_* { return "scan" }
    h* { return "AHB-Lite" }
  }
  return ""
}
set interfaces {"symbol stream" "decoded stream" "AHB-Lite" "reset" "scan"}

# Slack at the block's ports in its own sign-off
# The sign-off's timing facts hold each endpoint's worst path. A port's figure is the worst of the paths that start
# there (inputs) or end there (outputs).
set facts $::env(INTEGRATION_SIGNOFF)/timing/func/$corner/sta.tsv
if {![file readable $facts]} {
  result 0 "no sign-off timing facts at $facts"
  exit 1
}
set own {}
set references {}
set slack_lines 0
set channel [open $facts]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    dict set references [lindex $fields 1] [lindex $fields 3]
  }
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  incr slack_lines
  lassign $fields - side check - slack endpoint startpoint
  set port [expr {[string match "output *" $check] ? $endpoint : $startpoint}]
  set group [interface [regsub {\[\d+\]$} $port ""]]
  if {$group ne "" && [string first / $port] < 0} {
    if {![dict exists $own "$group $side" $port] || $slack < [dict get $own "$group $side" $port]} {
      dict set own "$group $side" $port $slack
    }
  }
}
close $channel
result [expr {$slack_lines > 0 && [dict size $own] > 0 && [dict size $references] == 2}] \
  "$slack_lines endpoint slacks and [dict size $references] clock references read from $facts"

# Slack at the block's pins in the chip
# Each figure is the worst path through the pin, as the timing with the block's netlist finds it at the same pin.
proc chip_slacks {} {
  set slacks {}
  foreach pin [get_pins u_nav_decoder/*] {
    set name [get_property $pin lib_pin_name]
    set group [interface $name]
    if {$group eq "" || $name in {clk hclk scan_en scan_mode}} {
      continue
    }
    foreach side {max min} {
      set slack ""
      foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} {
          set slack $path_slack
        }
      }
      if {$slack ne "" && $slack < 1e29} {
        dict set slacks "$group $side" $name $slack
      }
    }
  }
  return $slacks
}

# Compare interface by interface
# Besides each side's worst pin, the least change from the block's own figure at one pin shows where the chip takes
# more of a budget than the block's sign-off left it.
proc worst {slacks} {
  set order [lsort -real -stride 2 -index 1 $slacks]
  return [lrange $order 0 1]
}
proc figure {value {form %.3f}} {
  if {$value eq ""} {
    return none
  }
  return [format $form $value]
}
proc compare {title chip own file} {
  set heading [format "%-15s %-5s %8s %-17s %8s %-17s %8s %-17s" interface check chip pin block port change pin]
  puts $file "$title\n$heading"
  puts "Timing: $::corner $title\nTiming: $::corner $heading"
  foreach group $::interfaces {
    foreach side {max min} {
      set key "$group $side"
      lassign {"" "" "" "" "" ""} chip_pin chip_slack own_port own_slack change_pin change
      if {[dict exists $chip $key]} {
        lassign [worst [dict get $chip $key]] chip_pin chip_slack
      }
      if {[dict exists $own $key]} {
        lassign [worst [dict get $own $key]] own_port own_slack
      }
      set changes {}
      if {[dict exists $chip $key] && [dict exists $own $key]} {
        dict for {pin slack} [dict get $chip $key] {
          if {[dict exists $own $key $pin]} {
            lappend changes $pin [expr {$slack - [dict get $own $key $pin]}]
          }
        }
      }
      if {[llength $changes]} {
        lassign [worst $changes] change_pin change
      }
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set line [format "%-15s %-5s %8s %-17s %8s %-17s %8s %-17s" $group $check [figure $chip_slack] $chip_pin \
        [figure $own_slack] $own_port [figure $change %+.3f] $change_pin]
      puts $file $line
      puts "Timing: $::corner $line"
      if {$chip_slack ne "" && $chip_slack < 0} {
        result 0 "$group $check slack at the block's pin $chip_pin is $chip_slack ns"
      }
    }
  }
}
set report [open $output/timing_$corner.txt w]
set chip [chip_slacks]
result [expr {[dict size $chip] > 0}] "[dict size $chip] interface figures at the block's pins in the chip"
compare "Chip constraints as they stand" $chip $own $report

# Clock arrival at the stand-in registers against the block's registers
# The block's budgets count from the mean clock arrival at its registers, which its sign-off gives after the clock
# pin. The stand-in registers should see their clock then too.
foreach clock {clk hclk} {
  set late {}
  set early {}
  foreach register [get_cells -filter "ref_name == sg13g2_dfrbpq_1" {launch_* capture_*}] {
    set fabric [regexp {^(launch|capture)_h} [get_full_name $register]]
    if {$fabric == ($clock eq "hclk")} {
      set pin [get_pins [get_full_name $register]/CLK]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  if {![dict exists $references $clock] || [llength $late] == 0} {
    result 0 "no clock arrivals for $clock"
    continue
  }
  set pin_arrival [get_property [get_pins u_nav_decoder/$clock] arrival_max_rise]
  set reference [expr {$pin_arrival + [dict get $references $clock]}]
  set mean_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set mean_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  puts [format "Timing: %s %s at the stand-in registers %.3f to %.3f ns, mean %.3f late and %.3f early" \
    $corner $clock [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean_late $mean_early]
  puts [format "Timing: %s %s at the block's pin %.3f ns, at its registers %.3f ns, stand-in registers %+.3f ns off" \
    $corner $clock $pin_arrival $reference [expr {$mean_late - $reference}]]
}

# Worst path of each interface
foreach group $interfaces {
  foreach side {max min} {
    if {[dict exists $chip "$group $side"]} {
      lassign [worst [dict get $chip "$group $side"]] pin
      puts "Timing: worst $side path of the $group at u_nav_decoder/$pin"
      report_checks -path_delay $side -through [get_pins u_nav_decoder/$pin] -format full_clock_expanded \
        -fields {slew cap}
    }
  }
}

# Compare again without derates on the block's own arcs
# The integration notes ask for the chip's derates on the block's instance, which scale the model's delay arcs (clock
# tree and clock to output) and leave its setup and hold arcs as written. The timing with the block's netlist decides
# which of the two sessions is right.
set_timing_derate -early 1.0 -cell_delay [get_cells u_nav_decoder]
set_timing_derate -late 1.0 -cell_delay [get_cells u_nav_decoder]
set without_derates [chip_slacks]
compare "Block's arcs without the chip's derates" $without_derates $own $report
close $report

# Write both sessions' figures pin by pin for the timing with the block's netlist
set table [open $output/model_slacks_$corner.tsv w]
dict for {key pins} $chip {
  set group [join [lrange $key 0 end-1]]
  set side [lindex $key end]
  dict for {pin slack} $pins {
    set without ""
    if {[dict exists $without_derates $key $pin]} {
      set without [dict get $without_derates $key $pin]
    }
    puts $table [join [list $pin $group $side $slack $without] \t]
  }
}
close $table

if {$failed} {
  puts "Timing: $failed checks failed at $corner"
  exit 1
}
puts "Timing: every check passed at $corner"
