# Stand-alone functional constraints of one corner

foreach variable {VIEWS_DATABASE VIEWS_SDC VIEWS_ENVIRONMENT VIEWS_LIBERTY VIEWS_SPEF VIEWS_CORNER VIEWS_OUTPUT
    VIEWS_MODEL_OUTPUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "Views: $variable is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)

# Routed layout at one corner with its extracted wires
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# Measure the mean clock arrival at the registers
foreach clock {clk hclk} {
  set arrival($clock) [mean_clock_arrival $clock]
  set period($clock) [get_property [get_clocks $clock] period]
  puts [format "Views: %s mean arrival %.4f ns at %s" $clock $arrival($clock) $corner]
}

# Environment lines, with or without the drivers
set file [open $::env(VIEWS_ENVIRONMENT)]
set text [string trim [read $file]]
close $file

# Join continued lines
regsub -all {\\\n\s*} $text {} text
set environment [lrange [split $text "\n"] 2 end]

proc input_delays {file clock budget ports} {
  upvar #0 arrival arrival
  puts $file [format "set_input_delay -clock %s -max %.4f \[get_ports {%s}\]" $clock [expr {$budget + $arrival($clock)}] $ports]
  puts $file [format "set_input_delay -clock %s -min %.4f \[get_ports {%s}\]" $clock $arrival($clock) $ports]
}
proc output_delays {file clock budget ports} {
  upvar #0 arrival arrival
  puts $file [format "set_output_delay -clock %s -max %.4f \[get_ports {%s}\]" $clock [expr {$budget - $arrival($clock)}] $ports]
  puts $file [format "set_output_delay -clock %s -min %.4f \[get_ports {%s}\]" $clock [expr {-$arrival($clock)}] $ports]
}

# Write the chip's file and the timing model's file, which leaves out the drivers
foreach {name with_drivers} [list $output/nav_decoder_$corner.sdc 1 $::env(VIEWS_MODEL_OUTPUT)/timing_model_$corner.sdc 0] {
  set file [open $name w]
  puts $file "# nav_decoder functional constraints at $corner"
  puts $file ""
  puts $file "# Clocks"
  puts $file [format "create_clock -name clk -period %.3f \[get_ports clk\]" $period(clk)]
  puts $file "set_clock_uncertainty -setup 0.26 \[get_clocks clk\]"
  puts $file "set_clock_uncertainty -hold 0.05 \[get_clocks clk\]"
  puts $file [format "create_clock -name hclk -period %.3f \[get_ports hclk\]" $period(hclk)]
  puts $file "set_clock_uncertainty -setup 0.5 \[get_clocks hclk\]"
  puts $file "set_clock_uncertainty -hold 0.5 \[get_clocks hclk\]"
  puts $file "set_propagated_clock \[all_clocks\]"
  puts $file ""
  puts $file "# Scan controls held off"
  puts $file "set_case_analysis 0 \[get_ports scan_en\]"
  puts $file "set_case_analysis 0 \[get_ports scan_mode\]"
  puts $file ""
  foreach line $environment {
    if {!$with_drivers && [string match "set_driving_cell*" $line]} continue
    puts $file $line
  }
  puts $file ""
  puts $file "# Port delays"
  puts $file [format "# Each budget counts from the mean clock arrival at the registers of the release layout at %s, which" $corner]
  puts $file [format "# was %.4f ns for clk and %.4f ns for hclk. That arrival is added to input delays and taken from" \
    $arrival(clk) $arrival(hclk)]
  puts $file "# output delays, so that the ports are timed against the ideal clock at the block's clock pins."
  puts $file ""
  puts $file "# Symbol stream"
  input_delays $file clk 3.5 {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tid[*] s_axis_tuser[*]}
  output_delays $file clk 3.5 {s_axis_tready}
  puts $file ""
  puts $file "# Decoded stream"
  input_delays $file clk 3.9 {m_axis_tready}
  output_delays $file clk 3.9 {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
  puts $file ""
  puts $file "# AHB-Lite slave"
  input_delays $file hclk 8.3 {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
  output_delays $file hclk 8.3 {hreadyout hresp hrdata[*]}
  puts $file ""
  puts $file "# Resets"
  input_delays $file clk [expr {0.25 * $period(clk)}] {rst_n}
  input_delays $file hclk [expr {0.25 * $period(hclk)}] {hresetn}
  puts $file ""
  puts $file "# Scan ports"
  input_delays $file clk [expr {0.25 * $period(clk)}] {scan_en scan_mode scan_in[*]}
  output_delays $file clk [expr {0.25 * $period(clk)}] {scan_out[*]}
  puts $file ""
  puts $file "# Crossings between clk and hclk"
  puts $file "# The two clocks are asynchronous and every crossing enters a two-stage synchronizer or a handshake whose data"
  puts $file "# are held until acknowledged, so the path is bounded to one compute clock period and has no hold check."
  puts $file [format "set_max_delay %.3f -ignore_clock_latency -from \[get_clocks clk\] -to \[get_clocks hclk\]" $period(clk)]
  puts $file "set_false_path -hold -from \[get_clocks clk\] -to \[get_clocks hclk\]"
  puts $file "# The same bound holds from the fabric side into the compute side."
  puts $file [format "set_max_delay %.3f -ignore_clock_latency -from \[get_clocks hclk\] -to \[get_clocks clk\]" $period(clk)]
  puts $file "set_false_path -hold -from \[get_clocks hclk\] -to \[get_clocks clk\]"
  puts $file ""
  puts $file "# Reset inputs"
  puts $file "# rst_n is asserted asynchronously and released through its reset synchronizer, so its paths are bounded to one"
  puts $file "# compute clock period and have no hold check."
  puts $file [format "set_max_delay %.3f -ignore_clock_latency -from \[get_ports rst_n\]" $period(clk)]
  puts $file "set_false_path -hold -from \[get_ports rst_n\]"
  close $file
  puts "Views: wrote $name"
}
