# Register fanout in the check-node and ACS datapaths

source [file join [file dirname [file normalize [info script]]] read_design.tcl]

set fanout_limit 24

# Datapath registers by instance name
# The crossbars are combinational, so their loads are counted at the lane and scheduler registers that drive them.
# The bank read-data registers are the lanes' stage 1.
set datapath_patterns {
  u_ldpc_core.u_lane*
  u_ldpc_core.u_scheduler.*
  u_llr_banks.u_bank*.read_data*
  u_viterbi_core.u_path_metric_store.*
  u_viterbi_core.u_branch_metric.*
}

# Loads of a net, counted through buffers and inverters
# A cell without outputs, such as an antenna diode, is no load.
proc net_loads {net} {
  set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
      check_fail "[get_full_name $cell] has no Liberty cell"
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      foreach output $outputs {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          incr loads [net_loads $next]
        }
      }
    } elseif {[llength $outputs]} {
      incr loads
    }
  }
  return $loads
}

# Registers of each group
set counts {}
foreach pattern $datapath_patterns {
  dict set matched $pattern 0
}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  foreach pattern $datapath_patterns {
    if {[string match $pattern $name]} {
      dict incr matched $pattern
      set loads 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net ne ""} {
          incr loads [net_loads $net]
        }
      }
      lappend counts [list $name $loads [get_property $cell ref_name]]
      break
    }
  }
}

# A group without registers means that the names have moved
set failures 0
dict for {pattern count} $matched {
  puts [format "Group %-36s %5d registers" $pattern $count]
  if {!$count} {
    puts "FAIL: no register matches $pattern"
    incr failures
  }
}

# Worst ten
set counts [lsort -integer -decreasing -index 1 $counts]
puts ""
puts [format "%6s  %-20s %s" Loads Cell Register]
foreach entry [lrange $counts 0 9] {
  lassign $entry name loads ref
  puts [format "%6d  %-20s %s" $loads $ref $name]
}
puts ""

# Registers over the limit
set over 0
foreach entry $counts {
  if {[lindex $entry 1] > $fanout_limit} {
    incr over
  }
}
puts "Register fanout: [llength $counts] registers, worst [lindex $counts 0 1] loads, $over over the limit of $fanout_limit"
if {$over} {
  puts "FAIL: datapath registers with more than $fanout_limit loads: $over"
  incr failures
}

# Optional copy of the counts for the run record
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  set out [open $::env(CHECK_REPORT) w]
  foreach entry $counts {
    puts $out [join $entry "\t"]
  }
  close $out
}

if {$failures} {
  puts "Register fanout: FAIL"
  exit 1
}
puts "Register fanout: PASS"
