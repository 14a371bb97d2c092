# Global route of a placed layout

# Take the flow's settings, unless the environment already sets them
# Only plain values and the project folder are understood; other make references are left out.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set channel [open $::env(CONGESTION_FLOW_CONFIG)]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] || [info exists ::env($name)]} {
    continue
  }
  set value [string map [list {$(PROJECT_DIR)} $project_dir] $value]
  if {![string match {*$(*} $value]} {
    set ::env($name) $value
  }
}
close $channel
puts "Congestion: routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Read the placed layout
foreach lef $::env(CONGESTION_LEFS) {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)
set block [ord::get_db_block]
puts "Congestion: read $::env(CONGESTION_DEF), [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Set up the flow's tracks and layer adjustments
# A DEF carries the tracks but not the adjustments, so the flow's scripts set them again. The region adjustments of
# the flow's step before global routing are left out: this router subtracts them from capacity that the layer
# adjustment has already taken to zero, and the capacity wraps round to 65,535 tracks (GRT-0114).
if {[llength [$block getTrackGrids]] == 0} {
  source $::env(MAKE_TRACKS)
}
source $::env(FASTROUTE_TCL)

# Route
file delete -force $::env(CONGESTION_REPORT) $::env(CONGESTION_HEAT_MAP)
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose

# Write the heat map's gcell values
# The heat map lives in the viewer, which runs here without a window.
gui::show "gui::dump_heatmap Routing $::env(CONGESTION_HEAT_MAP)" false
if {![file exists $::env(CONGESTION_HEAT_MAP)]} {
  utl::error FLW 912 "Congestion: the viewer wrote no heat map"
}
if {![file exists $::env(CONGESTION_REPORT)]} {
  set channel [open $::env(CONGESTION_REPORT) w]
  close $channel
}
puts "Congestion: heat map $::env(CONGESTION_HEAT_MAP), report $::env(CONGESTION_REPORT)"
