# Clock tree report

# Load the layout unless a flow step has it loaded
# Standalone, the database, the Liberty files of each corner and the constraints come from the environment;
# CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST give extracted parasitics, else wires are estimated from the placement.
if {![info exists ::clock_tree_built]} {
  foreach variable {CLOCK_DATABASE CLOCK_LIBERTY_SLOW CLOCK_LIBERTY_FAST CLOCK_SDC CLOCK_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      puts "FAIL: $variable is not set"
      exit 1
    }
  }
  define_corners slow fast
  foreach liberty $::env(CLOCK_LIBERTY_SLOW) { read_liberty -corner slow $liberty }
  foreach liberty $::env(CLOCK_LIBERTY_FAST) { read_liberty -corner fast $liberty }
  puts "Clock report: reading $::env(CLOCK_DATABASE)"
  if {[file extension $::env(CLOCK_DATABASE)] eq ".def"} {
    foreach lef $::env(CLOCK_LEF) { read_lef $lef }
    read_def $::env(CLOCK_DATABASE)
  } else {
    read_db $::env(CLOCK_DATABASE)
  }
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_SPEF_SLOW)] && $::env(CLOCK_SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
    read_spef -corner fast $::env(CLOCK_SPEF_FAST)
  } else {
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
  }
}
set report_file $::env(CLOCK_REPORT)

# Rising clock arrival at a pin, midway between early and late
proc rise_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Whether a register's clock passes a clock gate on its way from the port
proc behind_gate {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { return 0 }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*lgcp_* $master]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return 0
}

# Figures of a list of arrivals
proc spread {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $mean $low $high [expr {$high - $low}]]
}

set out [open $report_file w]
set failures 0

# Register leaves of each clock, free and gated
foreach clock {clk hclk} {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend registers $pin
  }
  if {![llength $registers]} {
    puts "FAIL: no register of $clock"
    incr failures
    continue
  }
  set gated {}
  foreach pin $registers {
    dict set gated [get_full_name $pin] [expr {$clock eq "clk" ? [behind_gate $pin] : 0}]
  }
  foreach corner {slow fast} {
    set all {}
    set free {}
    set behind {}
    foreach pin $registers {
      set arrival [rise_arrival $clock $pin $corner]
      if {$arrival eq ""} continue
      lappend all $arrival
      if {[dict get $gated [get_full_name $pin]]} { lappend behind $arrival } else { lappend free $arrival }
    }
    if {[llength $all] != [llength $registers]} {
      puts "FAIL: $clock at $corner: [expr {[llength $registers] - [llength $all]}] registers without a clock arrival"
      incr failures
    }
    lassign [spread $all] count mean low high skew
    set ::clock_mean($clock,$corner) $mean
    set line [format "%s %s registers %d insertion_mean_ns %.3f insertion_min_ns %.3f insertion_max_ns %.3f skew_ns %.3f" \
      $clock $corner $count $mean $low $high $skew]
    puts $out $line
    puts "Clock report: $line"
    foreach {group values} [list free $free gated $behind] {
      if {![llength $values]} continue
      lassign [spread $values] count mean low high skew
      set line [format "%s %s %s_registers %d mean_ns %.3f min_ns %.3f max_ns %.3f" $clock $corner $group \
        $count $mean $low $high]
      puts $out $line
      puts "Clock report: $line"
    }
  }
}

# SRAM clock pins and their advance on the register mean
set sram_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -quiet "[$inst getName]/A_CLK [$inst getName]/B_CLK"] {
    incr sram_pins
    foreach corner {slow fast} {
      set arrival [rise_arrival clk $pin $corner]
      if {$arrival eq ""} {
        puts "FAIL: [get_full_name $pin] has no clk arrival at $corner"
        incr failures
        continue
      }
      set line [format "sram %s %s arrival_ns %.3f advance_ns %.3f" [get_full_name $pin] $corner $arrival \
        [expr {$::clock_mean(clk,$corner) - $arrival}]]
      puts $out $line
      puts "Clock report: $line"
    }
  }
}
if {!$sram_pins} {
  puts "FAIL: no SRAM clock pin found"
  incr failures
}
close $out

if {$failures} {
  puts "Clock report: FAIL"
  exit 1
}
puts "Clock report: written to $report_file"
