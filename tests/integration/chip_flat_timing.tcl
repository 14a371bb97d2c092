# Stand-in chip timing with the block's netlist

foreach variable {INTEGRATION_VIEWS INTEGRATION_OUTPUT INTEGRATION_CORNER INTEGRATION_LIBERTY INTEGRATION_TOLERANCE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set views $::env(INTEGRATION_VIEWS)
set output $::env(INTEGRATION_OUTPUT)
set corner $::env(INTEGRATION_CORNER)
set tolerance $::env(INTEGRATION_TOLERANCE)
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

# Read the routed chip with the block's netlist in place of its model
puts "Flat: reading the chip and the block's netlist at $corner"
foreach library $::env(INTEGRATION_LIBERTY) {
  read_liberty $library
}
read_verilog $views/nav_decoder.v
read_verilog $output/chip_route.v
link_design integration_top
read_sdc $here/chip.sdc
set_propagated_clock [all_clocks]

# Bound the block's own crossings between clk and hclk
# The netlist shows the block's synchronizers, which its constraints bound to one clk period. The lines are taken
# from the block's constraints as written, and the stand-in chip has no path between the two clocks of its own.
set channel [open $views/nav_decoder_func.sdc]
set exceptions 0
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks} $line]} {
    eval $line
    incr exceptions
  }
}
close $channel
result [expr {$exceptions > 0}] "$exceptions clock crossing exceptions read from the block's constraints"

# Chip wires and the block's own
# The chip's wires come from the model session at this corner, and the block's from its extraction at the corner.
read_spef $output/chip_$corner.spef
read_spef -path u_nav_decoder $views/nav_decoder_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed {}
set loaded {}
set spares 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  lappend listed $name
  if {[string match "u_nav_decoder/spare_g*" $name]} {
    incr spares
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
set text "[llength $listed] drivers without full parasitics ($spares of them spare-cell outputs),\
  [llength $loaded] of them with loads"
if {[llength $loaded]} {
  append text ": [lrange $loaded 0 9]"
}
result [expr {[string match "*Found * unannotated drivers*" $annotation] && [llength $loaded] == 0}] $text
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Model session's figures at each pin
set model {}
set model_file $output/model_slacks_$corner.tsv
if {![file readable $model_file]} {
  result 0 "no pin figures from the model session at $model_file"
  exit 1
}
set channel [open $model_file]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] pin group side with without
  dict set model $pin $side [list $group $with $without]
}
close $channel
result [expr {[dict size $model] > 0}] "[dict size $model] block pins timed in the model session"

# Worst path through each block pin
proc flat_slacks {} {
  set slacks {}
  dict for {pin sides} $::model {
    foreach side [dict keys $sides] {
      set slack ""
      foreach path [find_timing_paths -through [get_pins u_nav_decoder/$pin] -path_delay $side -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} {
          set slack $path_slack
        }
      }
      dict set slacks $pin $side $slack
    }
  }
  return $slacks
}
puts "Flat: timing the paths through [dict size $model] block pins with the chip's derates on the block"
set flat(derated) [flat_slacks]

# Time again without derates on the block's cells and wires
# A model arc that carries the block's derates follows the first timing, and one that carries none follows this one.
set_timing_derate -early 1.0 -cell_delay [get_cells u_nav_decoder/*]
set_timing_derate -late 1.0 -cell_delay [get_cells u_nav_decoder/*]
set_timing_derate -early 1.0 -net_delay [get_nets u_nav_decoder/*]
set_timing_derate -late 1.0 -net_delay [get_nets u_nav_decoder/*]
puts "Flat: timing the paths through [dict size $model] block pins without derates on the block"
set flat(bare) [flat_slacks]

# Chip slack per interface with the block's netlist
set report [open $output/flat_$corner.txt w]
set heading [format "%-15s %-5s %8s %-17s %9s %-17s" interface check netlist pin model pin]
puts $report $heading
puts "Flat: $corner $heading"
foreach group {"symbol stream" "decoded stream" "AHB-Lite" "reset" "scan"} {
  foreach side {max min} {
    set worst_pin ""
    set worst_slack ""
    set change 0.0
    set change_pin ""
    dict for {pin sides} $model {
      if {![dict exists $sides $side] || [lindex [dict get $sides $side] 0] ne $group} {
        continue
      }
      set slack [dict get $flat(derated) $pin $side]
      if {$slack eq ""} {
        result 0 "$corner $side: no path through u_nav_decoder/$pin with the block's netlist, but one with its model"
        continue
      }
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin $pin
      }
      set difference [expr {[lindex [dict get $sides $side] 1] - $slack}]
      if {abs($difference) > abs($change)} {
        set change $difference
        set change_pin $pin
      }
    }
    if {$worst_pin eq ""} {
      continue
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set line [format "%-15s %-5s %8.3f %-17s %+9.3f %-17s" $group $check $worst_slack $worst_pin $change $change_pin]
    puts $report $line
    puts "Flat: $corner $line"
    if {$worst_slack < 0} {
      result 0 "$group $check slack through the block's pin $worst_pin is $worst_slack ns with the block's netlist"
    }
  }
}

# Which model arcs carry the block's derates
# Inputs end on the model's setup and hold arcs, and outputs start on its clock tree and clock-to-output arcs. Each
# line gives the largest difference between a model session and a netlist timing over the pins of one direction.
set heading [format "%-8s %-22s %-32s %-32s" pins model "netlist with derates" "netlist without derates"]
puts $report $heading
puts "Flat: $corner $heading"
set largest 0.0
foreach direction {input output} {
  foreach variant {1 2} title {"chip's derates on it" "no derates on it"} {
    set line [format "%-8s %-22s" ${direction}s $title]
    foreach timing {derated bare} {
      set difference 0.0
      set where ""
      dict for {pin sides} $model {
        if {[get_property [get_pins u_nav_decoder/$pin] direction] ne $direction} {
          continue
        }
        dict for {side figures} $sides {
          set slack [dict get $flat($timing) $pin $side]
          set model_slack [lindex $figures $variant]
          if {$slack eq "" || $model_slack eq ""} {
            continue
          }
          if {abs($model_slack - $slack) > abs($difference)} {
            set difference [expr {$model_slack - $slack}]
            set where "$pin [expr {$side eq "max" ? "setup" : "hold"}]"
          }
        }
      }
      append line [format " %+7.3f %-24s" $difference $where]
      if {$variant == 1 && $timing eq "derated"} {
        set largest [expr {max($largest, abs($difference))}]
      }
    }
    puts $report $line
    puts "Flat: $corner $line"
  }
}
close $report

# The model as the integration notes ask must agree with the netlist
result [expr {$largest <= $tolerance}] [format \
  "%s the model with the chip's derates differs from the block's netlist by up to %.3f ns, limit %.3f ns" \
  $corner $largest $tolerance]

if {$failed} {
  puts "Flat: $failed checks failed at $corner"
  exit 1
}
puts "Flat: every check passed at $corner"
