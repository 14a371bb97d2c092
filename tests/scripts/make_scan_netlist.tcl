# Small stitched scan netlist

if {[llength $argv] != 2} {
  puts "usage: tclsh make_scan_netlist.tcl DIR none|length|inversion|gate|reset"
  exit 2
}
lassign $argv directory fault
if {$fault ni {none length inversion gate reset}} {
  puts "unknown fault $fault"
  exit 2
}
file mkdir $directory

set cells {}
set wires {}
set instance_count 0

# Add one cell instance
proc cell {master pins} {
  set name "u_cell_$::instance_count"
  incr ::instance_count
  set connections {}
  dict for {pin net} $pins {
    lappend connections ".${pin}($net)"
  }
  lappend ::cells "  $master $name ([join $connections {, }]);"
  return $name
}

# Declare a new wire
proc wire {name} {
  lappend ::wires "  wire $name;"
  return $name
}

# Constants
wire logic_one
wire logic_zero
cell sg13g2_tiehi {L_HI logic_one}
cell sg13g2_tielo {L_LO logic_zero}

# Reset synchronizer, off the chains, bypassed in scan mode
# The reset fault leaves out the bypass, so the synchronizer shifts in a 0 and resets the clk flops.
wire sync_first
wire sync_second
wire clk_reset_n
cell sg13g2_sdfrbpq_1 {CLK clk D logic_one RESET_B rst_n SCD logic_zero SCE scan_en Q sync_first}
cell sg13g2_sdfrbpq_1 {CLK clk D sync_first RESET_B rst_n SCD sync_first SCE scan_en Q sync_second}
if {$fault eq "reset"} {
  cell sg13g2_buf_1 {A sync_second X clk_reset_n}
} else {
  cell sg13g2_mux2_1 {A0 sync_second A1 rst_n S scan_mode X clk_reset_n}
}

# Clock gate of chain 1, functionally off
# The gate fault ties off its test enable.
wire gated_clk
set test_enable [expr {$fault eq "gate" ? "logic_zero" : "scan_en"}]
cell sg13g2_slgcp_1 [list CLK clk GATE logic_zero SCE $test_enable GCLK gated_clk]

# Chain members: clock net, reset net and flop cell of each; a lockup latch where the clock changes
set chain_members {
  0 {clk clk hclk hclk hclk clk clk}
  1 {gated_clk gated_clk gated_clk gated_clk gated_clk gated_clk}
  2 {clk clk clk clk clk clk clk clk}
  3 {clk clk clk clk clk clk clk clk clk}
  4 {clk clk clk clk clk}
  5 {clk clk clk clk clk clk clk clk clk clk clk}
  6 {hclk hclk hclk hclk}
  7 {clk clk clk clk clk clk clk clk clk clk}
}

set report {}
dict for {chain clocks} $chain_members {
  if {$chain == 7} {
    set net scan_in_7_tail
    wire $net
    cell sg13g2_buf_1 [list A "scan_in\[7\]" X $net]
  } else {
    set net "scan_in\[$chain\]"
  }
  set previous_clock ""
  set latches 0
  set flops 0
  set members {}
  foreach clock $clocks {
    # Hold the bit for half a cycle where the chain passes between clocks
    if {$previous_clock ne "" && $previous_clock ne $clock} {
      set latched [wire "chain${chain}_lockup_$latches"]
      cell sg13g2_dllrq_1 [list D $net GATE_N $previous_clock RESET_B logic_one Q $latched]
      set net $latched
      incr latches
    }

    # Link through a buffer in chain 2 and through an inverter pair in chain 3, one inverter for the inversion fault
    if {$chain == 2 && $flops == 3} {
      set buffered [wire "chain${chain}_link"]
      cell sg13g2_buf_2 [list A $net X $buffered]
      set net $buffered
    }
    if {$chain == 3 && $flops == 4} {
      set inverted [wire "chain${chain}_link_n"]
      cell sg13g2_inv_1 [list A $net Y $inverted]
      if {$fault eq "inversion"} {
        set net $inverted
      } else {
        set restored [wire "chain${chain}_link"]
        cell sg13g2_inv_1 [list A $inverted Y $restored]
        set net $restored
      }
    }

    # Flop whose functional input toggles it, so that a missing scan enable shows
    set output [wire "chain${chain}_q$flops"]
    set toggle [wire "chain${chain}_d$flops"]
    cell sg13g2_inv_1 [list A $output Y $toggle]
    set reset [expr {$clock eq "hclk" ? "hresetn" : "clk_reset_n"}]
    set master [expr {$chain == 4 ? "sg13g2_sdfrbp_1" : "sg13g2_sdfrbpq_1"}]
    lappend members [cell $master [list CLK $clock D $toggle RESET_B $reset SCD $net SCE scan_en Q $output]]
    set net $output
    set previous_clock $clock
    incr flops
  }
  cell sg13g2_buf_1 [list A $net X "scan_out\[$chain\]"]

  # Report the length, one flop too many for the length fault
  set reported [expr {$fault eq "length" && $chain == 5 ? $flops + 1 : $flops}]
  lappend report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $reported latches $latches"
  foreach member $members {
    lappend report "  $member clk"
  }
  if {$reported > $flops} {
    lappend report "  u_missing_flop clk"
  }
}

# Functional outputs held at 0
foreach output {s_axis_tready m_axis_tvalid m_axis_tlast hreadyout hresp} {
  cell sg13g2_buf_1 [list A logic_zero X $output]
}
for {set bit 0} {$bit < 32} {incr bit} {
  cell sg13g2_buf_1 [list A logic_zero X "m_axis_tdata\[$bit\]"]
  cell sg13g2_buf_1 [list A logic_zero X "hrdata\[$bit\]"]
}

# Netlist
set out [open [file join $directory nav_decoder.v] w]
puts $out "module nav_decoder (clk, rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tready, s_axis_tlast, s_axis_tid,"
puts $out "  s_axis_tuser, m_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tlast, hclk, hresetn, hsel, haddr, htrans,"
puts $out "  hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata, scan_en, scan_mode, scan_in, scan_out);"
puts $out "  input clk, rst_n, s_axis_tvalid, s_axis_tlast, m_axis_tready, hclk, hresetn, hsel, hwrite, hready;"
puts $out "  input scan_en, scan_mode;"
puts $out "  input \[31:0\] s_axis_tdata, hwdata;"
puts $out "  input \[5:0\] s_axis_tid;"
puts $out "  input \[3:0\] s_axis_tuser;"
puts $out "  input \[11:0\] haddr;"
puts $out "  input \[1:0\] htrans;"
puts $out "  input \[2:0\] hsize;"
puts $out "  input \[7:0\] scan_in;"
puts $out "  output s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp;"
puts $out "  output \[31:0\] m_axis_tdata, hrdata;"
puts $out "  output \[7:0\] scan_out;"
puts $out [join $wires "\n"]
puts $out [join $cells "\n"]
puts $out "endmodule"
close $out

set out [open [file join $directory scan_chains.txt] w]
puts $out [join $report "\n"]
close $out
puts "Scan netlist: $instance_count cells in $directory, fault $fault"
