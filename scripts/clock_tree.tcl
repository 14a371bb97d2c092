# Clock tree make-up at one corner

foreach variable {CLOCK_DEF CLOCK_LEF CLOCK_LIBERTY CLOCK_SDC CLOCK_SPEF CLOCK_CORNER CLOCK_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
foreach file [concat $::env(CLOCK_DEF) $::env(CLOCK_LEF) $::env(CLOCK_LIBERTY) $::env(CLOCK_SDC) $::env(CLOCK_SPEF)] {
  if {![file readable $file]} {
    puts "FAIL: $file cannot be read"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
set out_prefix $::env(CLOCK_OUT)

# Read the layout, one corner's libraries and its extracted parasitics
foreach lef $::env(CLOCK_LEF) { read_lef $lef }
foreach liberty $::env(CLOCK_LIBERTY) { read_liberty $liberty }
puts "Clock tree: reading $::env(CLOCK_DEF) at the $corner corner"
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]
set failures 0

# Output pin of a cell, supply pins aside
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} { return $term }
  }
  return ""
}

# Kind of a clock load, by its cell
proc load_kind {master} {
  if {[$master isBlock]} { return sram }
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate\w+)_\d+$} $name]} { return buffer }
  if {[regexp {^sg13g2_s?lgcp_\d+$} $name]} { return gate }
  if {[regexp {^sg13g2_s?df\w+$} $name]} { return register }
  if {[regexp {^sg13g2_dl[hl]\w*_\d+$} $name]} { return latch }
  if {$name eq "sg13g2_antennanp"} { return diode }
  return other
}

# Rising arrival at a pin, midway between early and late
proc rise_arrival {clock pin_name} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin_name]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Pin and wire capacitance of a net in pF, the larger of the early and late figures
proc net_caps {net_name} {
  with_output_to_variable text [list report_net -digits 5 $net_name]
  set caps {}
  foreach kind {Pin Wire} {
    if {![regexp "$kind capacitance: (\[0-9.\]+)(-(\[0-9.\]+))?" $text -> low - high]} {
      return ""
    }
    lappend caps [expr {$high eq "" ? $low : max($low, $high)}]
  }
  return $caps
}

proc spread {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $mean $low $high [expr {$high - $low}]]
}

# Walk each tree from its port, one net a level
# A level counts the buffers, inverters and clock gates between the port and a pin.
set cells {}
set sinks {}
foreach clock {clk hclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL: no net on port $clock"
    incr failures
    continue
  }
  set frontier [list [list [$port getNet] 0 $clock - -]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net level driver driver_master gate
      set counts [dict create register 0 sram 0 latch 0 gate 0 buffer 0]
      foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        set kind [load_kind $master]
        set pin_name "[$inst getName]/[[$term getMTerm] getName]"
        if {$kind eq "diode"} continue
        if {$kind eq "other"} {
          puts "FAIL: clock net [$net getName] reaches $pin_name of [$master getName]"
          incr failures
          continue
        }
        dict incr counts $kind
        if {$kind in {buffer gate}} {
          set output [output_term $inst]
          if {$output eq "" || [$output getNet] eq "NULL"} {
            puts "FAIL: clock cell [$inst getName] drives no net"
            incr failures
            continue
          }
          set child_gate [expr {$kind eq "gate" ? [$inst getName] : $gate}]
          lappend next [list [$output getNet] [expr {$level + 1}] [$inst getName] [$master getName] $child_gate]
        } else {
          lappend sinks [list $clock $pin_name $kind $level $driver $gate]
        }
      }
      if {$driver ne $clock} {
        set caps [net_caps [$net getName]]
        if {$caps eq ""} {
          puts "FAIL: no capacitance reported for [$net getName]"
          incr failures
          set caps {nan nan}
        }
        lappend cells [concat [list $clock $driver $driver_master $level $gate [dict get $counts register] \
          [dict get $counts sram] [dict get $counts latch] [dict get $counts gate] [dict get $counts buffer]] $caps]
      }
    }
    set frontier $next
  }
}
puts "Clock tree: [llength $cells] clock cells and [llength $sinks] clock pins"

# Cells of the trees
set out [open $out_prefix.cells.tsv w]
puts $out "clock\tinstance\tmaster\tlevel\tgate\tregisters\tsram_pins\tlatches\tgates\tbuffers\tpin_cap_pf\twire_cap_pf"
foreach cell $cells {
  puts $out [join $cell "\t"]
}
close $out

# Arrivals at the register and SRAM clock pins
set out [open $out_prefix.sinks.tsv w]
puts $out "clock\tpin\tkind\tlevel\tdriver\tgate\tarrival_ns"
set arrivals [dict create]
set sram_taps {}
foreach sink $sinks {
  lassign $sink clock pin_name kind level driver gate
  set arrival [rise_arrival $clock $pin_name]
  if {$arrival eq ""} {
    puts "FAIL: $pin_name has no $clock arrival"
    incr failures
    continue
  }
  puts $out [join [concat $sink [format %.4f $arrival]] "\t"]
  if {$kind eq "register"} {
    dict lappend arrivals "$clock all" $arrival
    dict lappend arrivals "$clock [expr {$gate eq "-" ? "free" : "gated"}]" $arrival
  } elseif {$kind eq "sram"} {
    lappend sram_taps [list $pin_name $level $driver $arrival]
  }
}
close $out

# Summary: cells by level and size, sinks per leaf net, insertion delay and skew, SRAM taps
set out [open $out_prefix.summary.txt w]
proc report {out line} {
  puts $out $line
  puts "Clock tree: $line"
}
foreach clock {clk hclk} {
  set by_level [dict create]
  set leaf_sizes [dict create]
  foreach cell $cells {
    lassign $cell cell_clock name master level gate registers sram_pins latches
    if {$cell_clock ne $clock} continue
    dict update by_level $level masters {
      dict incr masters $master
    }
    set leaf [expr {$registers + $sram_pins + $latches}]
    if {$leaf} { dict incr leaf_sizes $leaf }
  }
  foreach level [lsort -integer [dict keys $by_level]] {
    set masters [dict get $by_level $level]
    set total [tcl::mathop::+ {*}[dict values $masters]]
    set parts {}
    foreach master [lsort [dict keys $masters]] {
      lappend parts "$master=[dict get $masters $master]"
    }
    report $out "$clock level $level cells $total [join $parts { }]"
  }
  set parts {}
  foreach size [lsort -integer [dict keys $leaf_sizes]] {
    lappend parts "$size:[dict get $leaf_sizes $size]"
  }
  report $out "$clock leaf_nets [tcl::mathop::+ {*}[dict values $leaf_sizes]] sinks_per_leaf [join $parts { }]"
  foreach group {all free gated} {
    if {![dict exists $arrivals "$clock $group"]} continue
    lassign [spread [dict get $arrivals "$clock $group"]] count mean low high skew
    if {$group eq "all"} { set register_mean($clock) $mean }
    report $out [format "%s %s %s_registers %d insertion_mean_ns %.3f insertion_min_ns %.3f insertion_max_ns %.3f skew_ns %.3f" \
      $clock $corner $group $count $mean $low $high $skew]
  }
}
foreach tap $sram_taps {
  lassign $tap pin_name level driver arrival
  report $out [format "sram %s %s level %d driver %s arrival_ns %.3f advance_ns %.3f" $pin_name $corner $level \
    $driver $arrival [expr {$register_mean(clk) - $arrival}]]
}
close $out
if {![llength $sram_taps]} {
  puts "FAIL: no SRAM clock pin on the tree"
  incr failures
}

if {$failures} {
  puts "Clock tree: FAIL, $failures problems"
  exit 1
}
puts "Clock tree: PASS, written to $out_prefix.summary.txt"
