# Functional mode constraints

set constraints_dir [file dirname [file normalize [info script]]]

# Clock periods
# These two numbers are the design's clock periods; design.json states the same, and make period_check fails where
# the two differ. Every figure below that follows a period is written from these names. The constraint reader of
# synthesis runs no file commands, so the numbers cannot be read from design.json here.
set clk_period 7.142
set hclk_period 16.666

# Compute clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.5 [get_clocks hclk]

# Scan controls
# The layout flow sets SCAN_CONTROLS_FREE, so that its repair also sees the shift paths. Sign-off and every other
# timing run of this mode hold both controls at 0.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  # Flops take their functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # Resets pass through their synchronizers
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers, loads and derates
source [file join $constraints_dir nav_decoder_environment.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# Symbol stream
set symbol_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tid[*] s_axis_tuser[*]}]
set_input_delay {*}$clk_reference -max 3.5 $symbol_inputs
set_input_delay {*}$clk_reference -min 0.0 $symbol_inputs
set_output_delay {*}$clk_reference -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports s_axis_tready]

# Decoded stream
set decoded_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$clk_reference -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$clk_reference -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$clk_reference -max 3.9 $decoded_outputs
set_output_delay {*}$clk_reference -min 0.0 $decoded_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$hclk_reference -max 8.3 $ahb_inputs
set_input_delay {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 8.3 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# Resets
set_input_delay {*}$clk_reference -max [expr {0.25 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_reference -min 0.0 [get_ports rst_n]
set_input_delay {*}$hclk_reference -max [expr {0.25 * $hclk_period}] [get_ports hresetn]
set_input_delay {*}$hclk_reference -min 0.0 [get_ports hresetn]

# Scan ports
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$clk_reference -max [expr {0.25 * $clk_period}] $scan_inputs
set_input_delay {*}$clk_reference -min 0.0 $scan_inputs
set_output_delay {*}$clk_reference -max [expr {0.25 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0.0 [get_ports {scan_out[*]}]

# Crossings between clk and hclk
# The two clocks are asynchronous and every crossing enters a two-stage synchronizer or a handshake whose data are held
# until acknowledged, so the path is bounded to one compute clock period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound holds from the fabric side into the compute side.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Reset inputs
# rst_n is asserted asynchronously and released through its reset synchronizer, so its paths are bounded to one
# compute clock period and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# hresetn is released on an hclk edge, as AHB-Lite requires, and goes straight to the fabric registers, so it is timed
# by its input delay with recovery and removal checks and has no exception.
