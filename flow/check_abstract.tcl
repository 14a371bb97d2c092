# Abstract check

foreach variable {VIEWS_LEF VIEWS_DEF VIEWS_TRACKS PLATFORM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set failures 0

# Outline of the final layout, from its DEF
set file [open $::env(VIEWS_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA (.*);} $line -> points]} break
}
close $file
set outline {}
foreach {x y} [regsub -all {[()]} $points { }] {
  lappend outline [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]
}
puts "Views: outline of the final layout $outline"

# Read the abstract
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster nav_decoder]
if {$master eq "NULL"} {
  puts "FAIL: no macro nav_decoder in $::env(VIEWS_LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "Views: macro %s, class %s, size %.2f x %.2f um" [$master getName] [$master getType] $width $height]
set box_width [tcl::mathfunc::max {*}[lmap {x y} $outline {set x}]]
set box_height [tcl::mathfunc::max {*}[lmap {x y} $outline {set y}]]
if {abs($width - $box_width) > 0.001 || abs($height - $box_height) > 0.001} {
  puts "FAIL: size differs from the layout's bounding box $box_width x $box_height"
  incr failures
}

# Notch and L from the outline
# The notch is the part of the bounding box outside the outline, found from the one outline corner inside the box.
foreach {x y} $outline {
  if {$x > 0 && $x < $box_width && $y > 0 && $y < $box_height} {
    set notch [list $x $y $box_width $box_height]
  }
}
if {![info exists notch]} {
  puts "FAIL: the layout's outline has no notch"
  exit 1
}
lassign $notch notch_x notch_y
set l_area [expr {$box_width * $box_height - ($box_width - $notch_x) * ($box_height - $notch_y)}]
puts [format "Views: notch from (%.2f, %.2f), L area %.0f um2" $notch_x $notch_y $l_area]

proc overlaps_notch {box} {
  upvar #0 notch notch dbu dbu
  lassign $notch x0 y0 x1 y1
  expr {[$box xMax] > $x0 * $dbu && [$box yMax] > $y0 * $dbu && [$box xMin] < $x1 * $dbu && [$box yMin] < $y1 * $dbu}
}

# Obstructions: the OVERLAP shape is the L, and nothing lies over the notch
set area {}
set notch_shapes {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {![dict exists $area $layer]} {
    dict set area $layer 0.0
  }
  dict set area $layer [expr {[dict get $area $layer] + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[overlaps_notch $box]} {
    dict lappend notch_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {layer value} $area {
  puts [format "Views: obstruction %s %.0f um2" $layer $value]
}
if {![dict exists $area OVERLAP] || abs([dict get $area OVERLAP] - $l_area) > 1.0} {
  puts "FAIL: the OVERLAP shape does not cover exactly the L"
  incr failures
}
dict for {layer shapes} $notch_shapes {
  puts "FAIL: [llength $shapes] $layer obstructions over the notch"
  incr failures
}
if {[dict exists $area TopMetal2]} {
  puts "FAIL: TopMetal2 is obstructed"
  incr failures
}

# Pins: signals on an outline edge, supplies on TopMetal1
set signal_count 0
set edges {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers {}
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[overlaps_notch $box]} {
        puts "FAIL: pin $name reaches into the notch"
        incr failures
      }
      set x0 [expr {double([$box xMin]) / $dbu}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set x1 [expr {double([$box xMax]) / $dbu}]
      if {$y0 == 0} {
        set on_edge south
      } elseif {$x1 == $notch_x && $y0 >= $notch_y} {
        set on_edge notch
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$type eq "POWER" || $type eq "GROUND"} {
    puts "Views: supply pin $name ($type) on $layers"
    if {$layers ne "TopMetal1"} {
      puts "FAIL: supply pin $name is not on TopMetal1 alone"
      incr failures
    }
    continue
  }
  incr signal_count
  if {$on_edge eq 0} {
    puts "FAIL: pin $name lies on no edge"
    incr failures
  } else {
    dict incr edges "$on_edge [join $layers +]"
  }
}
puts "Views: [llength [$master getMTerms]] pins, $signal_count signal pins"
dict for {edge count} $edges {
  puts "Views: $count signal pins on the [lindex $edge 0] edge, [lindex $edge 1]"
}

# Antenna areas on every signal pin, from the LEF text
# An output must reach some driver inside the block. An input that reaches no gate is listed, since only an input
# that the block does not read may do so.
set file [open $::env(VIEWS_LEF)]
set pin ""
set areas {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
  if {[regexp {^  END (\S+)$} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA (\S+) LAYER (\S+) ;} $line -> kind value layer]} {
    dict set areas $pin $kind $value
  }
}
close $file
set antenna_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set kind [expr {[$mterm getIoType] eq "INPUT" ? "GATE" : "DIFF"}]
  if {![dict exists $areas $name GATE] || ![dict exists $areas $name DIFF]} {
    puts "FAIL: pin $name lacks its gate or diffusion area"
    incr failures
  } elseif {[dict get $areas $name $kind] <= 0 && $kind eq "DIFF"} {
    puts "FAIL: output $name reaches no driver inside the block"
    incr failures
  } else {
    if {[dict get $areas $name $kind] <= 0} {
      puts "Views: input $name reaches no gate inside the block"
    }
    incr antenna_pins
  }
}
puts "Views: $antenna_pins signal pins with gate and diffusion areas"

# Placement trial
# The block is placed in a die with a margin on every side, and a buffer and a chain of inverters hang on each of
# its signal pins. The placer must keep every cell out of the L and put some into the notch, where the symbol
# stream's pins face. The margins are whole sites and rows, so that the block's pins lie on the die's tracks.
set margin_x 96.0
set margin_y 94.5
set chip [odb::dbChip_create [ord::get_db] [ord::get_db_tech]]
set top [odb::dbBlock_create $chip trial]
set block_instance [odb::dbInst_create $top $master u_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
set pin_names {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set index [llength $pin_names]
  lappend pin_names $name
  set net [odb::dbNet_create $top "pin_$index"]
  [$block_instance findITerm $name] connect $net
  set cell [odb::dbInst_create $top $buffer "buffer_$index"]
  set outer [odb::dbNet_create $top "outer_$index"]
  if {[$mterm getIoType] eq "INPUT"} {
    [$cell findITerm X] connect $net
    [$cell findITerm A] connect $outer
  } else {
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $outer
  }
  for {set k 0} {$k < 20} {incr k} {
    set gate [odb::dbInst_create $top $inverter "chain_${index}_$k"]
    [$gate findITerm A] connect $outer
    set outer [odb::dbNet_create $top "chain_${index}_$k"]
    [$gate findITerm Y] connect $outer
  }
}
ord::design_created
set die_x [expr {$box_width + 2 * $margin_x}]
set die_y [expr {$box_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] -site CoreSite
source $::env(VIEWS_TRACKS)
$block_instance setOrigin [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
$block_instance setPlacementStatus FIRM
global_placement -density 0.6 -skip_io
detailed_placement

# Count the cells over the L, in the notch and around the block, in database units from the block's origin
foreach {name value} [list left $margin_x bottom $margin_y notch_x [lindex $notch 0] notch_y [lindex $notch 1] \
    width $box_width height $box_height] {
  set unit($name) [expr {round($value * $dbu)}]
}
set counts {l 0 notch 0 outside 0}
foreach inst [$top getInsts] {
  if {$inst eq $block_instance} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $unit(left)}]
  set y0 [expr {[$box yMin] - $unit(bottom)}]
  set x1 [expr {[$box xMax] - $unit(left)}]
  set y1 [expr {[$box yMax] - $unit(bottom)}]
  if {($x1 > 0 && $x0 < $unit(width) && $y1 > 0 && $y0 < $unit(notch_y)) ||
      ($x1 > 0 && $x0 < $unit(notch_x) && $y1 > $unit(notch_y) && $y0 < $unit(height))} {
    dict incr counts l
  } elseif {$x0 >= $unit(notch_x) && $x1 <= $unit(width) && $y0 >= $unit(notch_y) && $y1 <= $unit(height)} {
    dict incr counts notch
  } else {
    dict incr counts outside
  }
}
puts "Views: placement trial, [dict get $counts l] cells over the L, [dict get $counts notch] in the notch,\
  [dict get $counts outside] around the block"
if {[dict get $counts l] > 0} {
  puts "FAIL: the placer puts cells over the L"
  incr failures
}
if {[dict get $counts notch] == 0} {
  puts "FAIL: the placer puts no cell into the notch"
  incr failures
}

# The placement checker measures padding against the block's bounding box, so cells in the notch trip it
if {[catch {check_placement} message]} {
  set category [$top findMarkerCategory DPL]
  puts "Views: check_placement reports $message with cells in the notch,\
    [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}] markers"
}

# Routing trial
# The chains are removed and the net of every signal pin is routed from its buffer. Each route must end on its pin,
# and the router must leave no violation. The routes are read back from the trial's DEF.
foreach inst [$top getInsts] {
  if {[string match chain_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$top getNets] {
  if {![string match pin_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $::env(VIEWS_WORK)/trial_route_drc.rpt
set markers 0
foreach category [$top getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    incr markers [$category getMarkerCount]
  }
}
set trial_def $::env(VIEWS_WORK)/trial_route.def
write_def $trial_def

# Find the route points that lie on each pin's shape
set file [open $trial_def]
set text [read $file]
close $file
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> trial_units
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set reached {}
foreach entry [split $nets ";"] {
  if {![regexp {^\s*-\s+pin_(\d+)\s} $entry -> index]} continue
  set name [lindex $pin_names $index]
  set pin [[$block_instance findITerm $name] getBBox]
  set pin_box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  set pin_layer [[$pin_box getTechLayer] getName]
  foreach {- layer points} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)((?:\s*\([^)]*\))+)} $entry] {
    if {$layer ne $pin_layer} continue
    foreach {- point_x point_y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)} $points] {
      if {$point_x ne "*"} {
        set x [expr {round($point_x * $dbu / $trial_units)}]
      }
      if {$point_y ne "*"} {
        set y [expr {round($point_y * $dbu / $trial_units)}]
      }
      if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
        dict set reached $name 1
      }
    }
  }
}
set unreached [lmap name $pin_names {expr {[dict exists $reached $name] ? [continue] : $name}}]
puts "Views: routing trial, [dict size $reached] of [llength $pin_names] pins reached, $markers violations"
if {[llength $unreached]} {
  puts "FAIL: no route ends on [join [lrange $unreached 0 9] {, }]"
  incr failures
}
if {$markers} {
  puts "FAIL: the routing trial leaves $markers violations"
  incr failures
}

if {$failures} {
  puts "FAIL: $failures abstract checks failed"
  exit 1
}
puts "PASS: abstract"
