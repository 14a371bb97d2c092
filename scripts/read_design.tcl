# Design reading for the layout checks

# Stop the check with a failure
proc check_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read a file list from the environment, each file present
proc check_files {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    check_fail "$variable names no file"
  }
  foreach file $::env($variable) {
    if {![file readable $file]} {
      check_fail "$variable: $file cannot be read"
    }
  }
  return $::env($variable)
}

# Slow corner libraries
foreach liberty [check_files CHECK_LIBERTY] {
  puts "Reading Liberty $liberty"
  read_liberty $liberty
}

# Layout database, or a netlist with the LEF views
if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
  set database [check_files CHECK_DATABASE]
  set placed 1
  if {[file extension $database] ni {.odb .def}} {
    check_fail "$database is neither an .odb nor a .def file"
  }
} elseif {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  set netlist [check_files CHECK_NETLIST]
  if {![info exists ::env(CHECK_TOP)] || $::env(CHECK_TOP) eq ""} {
    check_fail "CHECK_TOP names no top module for $netlist"
  }
  set placed 0
} else {
  check_fail "neither CHECK_DATABASE nor CHECK_NETLIST is set"
}
if {$placed && [file extension $database] eq ".odb"} {
  puts "Reading $database"
  read_db $database
} else {
  foreach lef [check_files CHECK_LEF] {
    read_lef $lef
  }
  if {$placed} {
    puts "Reading $database"
    read_def $database
  } else {
    puts "Reading $netlist"
    read_verilog $netlist
    link_design $::env(CHECK_TOP)
  }
}
puts "Design read: [llength [get_cells *]] instances"
