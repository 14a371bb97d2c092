# Hold ECO parasitics

# Check the inputs
foreach variable {ECO_DEF ECO_PARASITICS PLATFORM_DIR SRAM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ECO: $variable is not set"
    exit 1
  }
}
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# Technology, cells and memories
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}

# Routed layout
puts "ECO: extracting $::env(ECO_DEF)"
read_def $::env(ECO_DEF)

# Extract at nominal with the kit's rules
set nominal $::env(ECO_PARASITICS)_nominal.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $nominal

# Write each corner's copy
# Sign-off times the slow corner with 1.12 times the nominal capacitance and the fast corner with 0.88 times. The
# copies differ from the nominal file only in the capacitance unit, as sign-off's own do.
set in [open $nominal r]
set text [read $in]
close $in
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    puts "ECO: $nominal has no capacitance unit line of 1 PF"
    exit 1
  }
  set out [open $::env(ECO_PARASITICS)_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
  puts "ECO: wrote $::env(ECO_PARASITICS)_$corner.spef"
}
