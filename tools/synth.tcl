# Synthesis of nav_decoder

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top nav_decoder
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
file mkdir $out_dir

# Threads
set_thread_count 8

# Libraries, slow corner; the standard cells come first since they set the units
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology, not from a wire-load model
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
flow_source $platform_dir/setRC.tcl

# Cells the layout flow forbids, plus the scan flops and latches that scan insertion places itself
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set_dont_use {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# Register rules
# Every register of the RTL keeps its cell and its polarity, so that the RTL check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Ties
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Reset inputs
set_reset_inputs {rst_n hresetn}

# Units kept apart, only for a count of cells by unit
if {[info exists ::env(SYNTH_COUNT_UNITS)]} {
  set_keep_hierarchy $::env(SYNTH_COUNT_UNITS)
}

# Design
read_rtl -top $top -ignore_assertions {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "Keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Build
synthesize -stages $out_dir/stages

# Reports
report_results
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt

# Netlist and register record
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
