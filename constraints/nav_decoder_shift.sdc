# Scan shift mode constraints

set constraints_dir [file dirname [file normalize [info script]]]

# Compute clock pin, driven by the tester
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock pin, driven by the tester in phase with clk
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.5 [get_clocks hclk]

# Scan controls
# Flops take their scan data and clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]
# The tester drives every asynchronous reset directly, past the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Drivers, loads and derates
source [file join $constraints_dir nav_decoder_environment.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]
set port_budget [expr {0.25 * $shift_period}]

# Scan ports
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$clk_reference -max $port_budget $scan_inputs
set_input_delay {*}$clk_reference -min 0.0 $scan_inputs
set_output_delay {*}$clk_reference -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0.0 [get_ports {scan_out[*]}]

# Streams
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tid[*] s_axis_tuser[*] m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$clk_reference -max $port_budget $stream_inputs
set_input_delay {*}$clk_reference -min 0.0 $stream_inputs
set_output_delay {*}$clk_reference -max $port_budget $stream_outputs
set_output_delay {*}$clk_reference -min 0.0 $stream_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$hclk_reference -max $port_budget $ahb_inputs
set_input_delay {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max $port_budget $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# Resets
set_input_delay {*}$clk_reference -max $port_budget [get_ports rst_n]
set_input_delay {*}$clk_reference -min 0.0 [get_ports rst_n]
set_input_delay {*}$hclk_reference -max $port_budget [get_ports hresetn]
set_input_delay {*}$hclk_reference -min 0.0 [get_ports hresetn]

# Reset inputs
# The tester holds rst_n inactive while it shifts, and in test mode the pin reaches every compute register's
# asynchronous reset directly, so its paths are bounded to one shift period and have no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# hresetn goes straight to the fabric registers and is timed by its input delay, as in the functional mode.
