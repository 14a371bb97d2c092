# Timing model of one corner

foreach variable {VIEWS_DATABASE VIEWS_MODEL_SDC VIEWS_LIBERTY VIEWS_SPEF VIEWS_CORNER VIEWS_OUTPUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "Views: $variable is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)

# Load one corner alone
# With several corners loaded, every model takes the slow corner's clock to output, so each corner has a session of
# its own.
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
set name $::env(VIEWS_OUTPUT)/nav_decoder_$corner.lib
write_timing_model -library_name nav_decoder_$corner -cell_name nav_decoder $name
puts "Views: wrote $name"
