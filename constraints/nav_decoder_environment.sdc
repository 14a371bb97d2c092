# Port environment and derates for every mode

# Clock pins
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]

# Resets
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n hresetn}]

# Symbol stream
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tid[*] s_axis_tuser[*]}]
set_load 0.020 [get_ports s_axis_tready]

# Decoded stream
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports m_axis_tready]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# AHB-Lite slave
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_load 0.030 [get_ports {hreadyout hresp hrdata[*]}]

# Scan
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_mode scan_in[*]}]
set_load 0.020 [get_ports {scan_out[*]}]

# Library fanout limit
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
