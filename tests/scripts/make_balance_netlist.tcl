# Small netlist of lane stages

if {[llength $argv] != 2} {
  puts "usage: tclsh make_balance_netlist.tcl DIR balanced|unbalanced|untimed"
  exit 2
}
lassign $argv directory variant
if {$variant ni {balanced unbalanced untimed}} {
  puts "unknown variant $variant"
  exit 2
}
file mkdir $directory

# The compute clock's period, from the design description
set design_description [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] design.json]
set design_handle [open $design_description]
set design_text [read $design_handle]
close $design_handle
if {![regexp {"port":\s*"clk",\s*"period_ns":\s*([0-9.]+)} $design_text -> clk_period]} {
  puts "$design_description gives no period for the clock port clk"
  exit 2
}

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

# Constants and the launching register
wire logic_one
wire logic_zero
wire launch
wire launch_n
cell sg13g2_tiehi {L_HI logic_one}
cell sg13g2_tielo {L_LO logic_zero}
cell sg13g2_inv_1 {A launch Y launch_n}
cell sg13g2_dfrbpq_1 {CLK clk D launch_n RESET_B logic_one Q launch}

# Logic depth of each stage, as buffers between the launching register and the endpoints
# The unbalanced variant gives stage 3 a long path, as an unpipelined minimum search would have.
set depth {0 6 2 8 3 8 4 8 5 8 6 6}
if {$variant eq "unbalanced"} {
  dict set depth 3 60
}
dict for {stage buffers} $depth {
  set net launch
  for {set index 0} {$index < $buffers} {incr index} {
    set next [wire "stage${stage}_path_$index"]
    cell sg13g2_buf_1 [list A $net X $next]
    set net $next
  }
  set stage_net($stage) $net
}

# Stage registers of lane 0
# The untimed variant ties stage 5 to a constant, so that it has no arrival to measure.
if {$variant eq "untimed"} {
  set stage_net(5) logic_zero
}
foreach stage {2 3 4 5} {
  for {set bit 0} {$bit < 2} {incr bit} {
    cell sg13g2_dfrbpq_1 [list CLK clk D $stage_net($stage) RESET_B logic_one] \
      "\\u_ldpc_core.u_lane0.stage${stage}_data\[$bit\]\$_DFF_P_ "
  }
}

# Banks: port A pins from stage 0, port B pins from stage 6, every other pin tied
for {set bank 0} {$bank < 4} {incr bank} {
  set port_a [wire "bank${bank}_port_a"]
  set port_b [wire "bank${bank}_port_b"]
  cell sg13g2_buf_4 [list A $stage_net(0) X $port_a]
  cell sg13g2_buf_4 [list A $stage_net(6) X $port_b]
  set pins [list A_CLK clk B_CLK clk A_DLY logic_one B_DLY logic_one A_MEN $port_a A_REN $port_a A_WEN logic_zero \
    B_MEN $port_b B_WEN $port_b B_REN logic_zero A_BIST_CLK logic_zero B_BIST_CLK logic_zero \
    A_BIST_EN logic_zero B_BIST_EN logic_zero A_BIST_MEN logic_zero B_BIST_MEN logic_zero \
    A_BIST_WEN logic_zero B_BIST_WEN logic_zero A_BIST_REN logic_zero B_BIST_REN logic_zero]
  lappend pins A_ADDR "{[join [lrepeat 9 $port_a] {, }]}" B_ADDR "{[join [lrepeat 9 $port_b] {, }]}"
  lappend pins B_DIN "{[join [lrepeat 16 $port_b] {, }]}" B_BM "{[join [lrepeat 16 $port_b] {, }]}"
  lappend pins A_DIN "{[join [lrepeat 16 logic_zero] {, }]}" A_BM "{[join [lrepeat 16 logic_zero] {, }]}"
  lappend pins A_BIST_ADDR "{[join [lrepeat 9 logic_zero] {, }]}" B_BIST_ADDR "{[join [lrepeat 9 logic_zero] {, }]}"
  foreach bus {A_BIST_DIN A_BIST_BM B_BIST_DIN B_BIST_BM} {
    lappend pins $bus "{[join [lrepeat 16 logic_zero] {, }]}"
  }
  cell RM_IHPSG13_2P_512x16_c2_bm_bist $pins "\\u_llr_banks.u_bank${bank}.u_macro "
}

# Netlist and clock
set out [open [file join $directory nav_decoder.v] w]
puts $out "module nav_decoder (clk);"
puts $out "  input clk;"
puts $out [join $wires "\n"]
puts $out [join $cells "\n"]
puts $out "endmodule"
close $out

set out [open [file join $directory nav_decoder.sdc] w]
puts $out "create_clock -name clk -period $clk_period \[get_ports clk\]"
close $out
puts "Balance netlist: $instance_count cells in $directory, $variant"
