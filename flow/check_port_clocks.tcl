# Port clock check

foreach variable {VIEWS_NETLIST VIEWS_LIBERTY VIEWS_SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}

# Netlist in the functional constraints, as the timing models see it
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design nav_decoder
read_sdc $::env(VIEWS_SDC)

# Clock of one end of a path, none for an unclocked end
proc clock_name {path end} {
  if {[catch {get_property $path ${end}_clock} clock] || $clock in {"" NULL}} {
    return none
  }
  return [get_name $clock]
}

# Ports are the pins without an instance
proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

# Every path from or to one port, with its launch and capture clocks
# A register's clock is the clock that launches or captures the path at it, and a port's the clock of its budget.
# Unconstrained paths are taken too, so that a path without a clock shows as none. Such a path ends at a pin that
# case analysis cuts off, such as the scan-mode side of a reset multiplexer.
proc port_paths {port} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set found {}
  foreach side {max min} {
    foreach path [find_timing_paths $direction $port -path_delay $side -unconstrained \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set key "[get_full_name $start] [get_full_name $end]"
      if {![dict exists $found $key]} {
        dict set found $key [list [clock_name $path startpoint] [clock_name $path endpoint] \
          [is_port $start] [is_port $end]]
      }
    }
  }
  return $found
}

# Clocks that each port meets
set failures 0
set feedthroughs 0
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk hclk}} continue
  set input [expr {[get_property $port direction] eq "input"}]
  set own {}
  set registers {}
  set count 0
  dict for {key clocks} [port_paths $port] {
    lassign $clocks start_clock end_clock start_is_port end_is_port
    lassign $key start end
    incr count
    if {$input} {
      lappend own $start_clock
    } else {
      lappend own $end_clock
    }
    if {$input && $end_is_port} {
      puts "Ports: $name reaches the output $end through logic alone, from $start_clock to $end_clock"
      incr feedthroughs
      if {$start_clock ne $end_clock} {
        puts "FAIL: the path from $name to $end joins $start_clock and $end_clock"
        incr failures
      }
      continue
    }
    if {!$input && $start_is_port} continue
    set register_clock [expr {$input ? $end_clock : $start_clock}]
    if {$register_clock eq "none"} {
      puts "Ports: $name [expr {$input ? "ends" : "starts"}] at [expr {$input ? $end : $start}], which no clock times"
      continue
    }
    lappend registers $register_clock
  }
  set own [lsort -unique $own]
  set registers [lsort -unique $registers]
  set kind [expr {$input ? "input" : "output"}]
  if {$count == 0} {
    dict lappend groups "$kind, no timed path" $name
  } else {
    dict lappend groups "$kind, budget on [join $own +], registers on [join $registers +]" $name
  }
  if {[llength $own] > 1 || [llength $registers] > 1 || ([llength $registers] && $registers ne $own)} {
    puts "FAIL: $name has its budget on [join $own +] and meets registers on [join $registers +]"
    incr failures
  }
}

# Summary by kind of port
dict for {kind names} $groups {
  puts "Ports: [llength $names] ports, $kind: [join [lrange $names 0 5] {, }][expr {[llength $names] > 6 ? ", ..." : ""}]"
}
puts "Ports: $feedthroughs paths from an input to an output through logic alone"
if {$failures} {
  puts "FAIL: $failures ports join clk and hclk"
  exit 1
}
puts "PASS: no port path joins clk and hclk"
