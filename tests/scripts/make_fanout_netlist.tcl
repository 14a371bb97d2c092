# Small netlist of datapath registers and their loads

if {[llength $argv] != 2} {
  puts "usage: tclsh make_fanout_netlist.tcl DIR limit|over|renamed"
  exit 2
}
lassign $argv directory variant
if {$variant ni {limit over renamed}} {
  puts "unknown variant $variant"
  exit 2
}
file mkdir $directory

set cells {}
set wires {}
set instance_count 0

# Add one cell instance, named or numbered
proc cell {master pins {name ""}} {
  if {$name eq ""} {
    set name "u_cell_$::instance_count"
  }
  incr ::instance_count
  set connections {}
  dict for {pin net} $pins {
    lappend connections ".${pin}($net)"
  }
  lappend ::cells "  $master $name ([join $connections {, }]);"
}

# Declare a new wire
proc wire {name} {
  lappend ::wires "  wire $name;"
  return $name
}

# Give a net some gate loads
proc loads {net count} {
  for {set index 0} {$index < $count} {incr index} {
    cell sg13g2_nand2_1 [list A $net B logic_one]
  }
}

# Add a register and return its output net
proc register {name} {
  set output [wire "q_$::instance_count"]
  cell sg13g2_dfrbpq_1 [list CLK clk D logic_zero RESET_B logic_one Q $output] "\\$name "
  return $output
}

wire logic_one
wire logic_zero
cell sg13g2_tiehi {L_HI logic_one}
cell sg13g2_tielo {L_LO logic_zero}

# Lane register with loads behind a buffer, an inverter, two buffers in series and an AND gate
# The over variant passes the limit of 24 by six loads; the AND gate's 30 loads count as one.
set direct [expr {$variant eq "over" ? 15 : 9}]
set lane [register {u_ldpc_core.u_lane0.stage5_p_new[0]$_DFF_P_}]
set buffered [wire lane_buffered]
set inverted [wire lane_inverted]
set first [wire lane_first]
set second [wire lane_second]
set gated [wire lane_gated]
cell sg13g2_buf_2 [list A $lane X $buffered]
cell sg13g2_inv_1 [list A $lane Y $inverted]
cell sg13g2_buf_1 [list A $lane X $first]
cell sg13g2_buf_1 [list A $first X $second]
cell sg13g2_and2_1 [list A $lane B logic_one X $gated]
loads $buffered 10
loads $inverted $direct
loads $second 2
loads $gated 30
loads $lane 2

# One register in each of the other datapath groups, with a few loads
set scheduler [expr {$variant eq "renamed" ? "u_ldpc_core.u_arbiter" : "u_ldpc_core.u_scheduler"}]
foreach name [list "$scheduler.read_grant\[0\]\$_DFF_P_" {u_llr_banks.u_bank0.read_data[0]$_DFFE_PP_} \
    {u_viterbi_core.u_path_metric_store.metric[0]$_DFF_P_} {u_viterbi_core.u_branch_metric.branch[0]$_DFF_P_}] {
  loads [register $name] 3
}

# Register outside the datapaths, whose 40 loads are not judged
set control [register {u_control.counter[0]$_DFF_P_}]
set control_buffered [wire control_buffered]
cell sg13g2_buf_4 [list A $control X $control_buffered]
loads $control_buffered 40

# Netlist
set out [open [file join $directory nav_decoder.v] w]
puts $out "module nav_decoder (clk);"
puts $out "  input clk;"
puts $out [join $wires "\n"]
puts $out [join $cells "\n"]
puts $out "endmodule"
close $out
puts "Fanout netlist: $instance_count cells in $directory, $variant"
