# Stand-in chip constraints

# Clock periods, from the block's design description, as in the block's own constraints
set design_description [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] design.json]
set design_handle [open $design_description]
set design_text [read $design_handle]
close $design_handle
foreach {clock_port period_name} {clk clk_period hclk hclk_period} {
  set pattern [format {"port":\s*"%s",\s*"period_ns":\s*([0-9.]+)} $clock_port]
  if {![regexp $pattern $design_text -> $period_name]} {
    error "$design_description gives no period for the clock port $clock_port"
  }
}

# Compute clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.5 [get_clocks hclk]

# Scan controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Clock pins
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]

# Chip ports of the stand-in registers
# These ports only feed and drain the stand-in registers and stand for the rest of the chip, so they get drivers and
# loads but no delays, and their own paths are not timed. The block's ports are timed through its timing model
# between the stand-in registers and the block.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {source_*}]
set_load 0.020 [get_ports {sink_*}]

# Library fanout limit
set_max_fanout 8 [current_design]

# On-chip variation, as in the block's sign-off
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
