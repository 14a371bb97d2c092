# Router check of a routed layout

foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Count the markers without routing
detailed_route -check_only -output_drc $::env(CHECK_REPORT)
