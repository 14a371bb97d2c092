# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach variable {SPARE_MIX SPARE_TIE_FANOUT SPARE_PATTERN_PITCH SPARE_PATTERN_ORIGIN SPARE_PLACES SPARE_GROUP_GAP
    SPARE_KEEP_OUT SPARE_GROUPS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 941 "Spare cells: $variable is not set"
  }
}

# Every spare cell and tie cell is named spare_g<group>_<role>, each tie net after its tie cell with _low, and nothing
# else may start with spare_. A net must not take a cell's name, since netlist readers keep one name space for both.
# A second run on a database that already has spares would double them
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 942 "Spare cells: [$inst getName] exists already"
  }
}

# One group: the spare cells in the order that they are laid out, each tie cell ahead of the inputs that it serves
set group_cells {}
foreach {master count} $::env(SPARE_MIX) {
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 943 "Spare cells: no master $master"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list $master "[regsub {^sg13g2_} $master {}]_$index"]
  }
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout $::env(SPARE_TIE_FANOUT)

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Lay out the group: a tie cell whenever the current one has no room for the next cell's inputs
set layout {}
set tie_count 0
set tie_loads $tie_fanout
foreach entry $group_cells {
  lassign $entry master_name role
  set inputs [llength [input_pins [$db findMaster $master_name]]]
  if {$inputs > $tie_fanout} {
    utl::error FLW 944 "Spare cells: $master_name has more inputs than a tie cell may drive"
  }
  if {$inputs > 0 && $tie_loads + $inputs > $tie_fanout} {
    lappend layout [list sg13g2_tielo tie$tie_count tie]
    incr tie_count
    set tie_loads 0
  }
  incr tie_loads $inputs
  lappend layout [list $master_name $role spare]
}

# The group's cells fill two rows, the first up to half the cells' total width
set total_width 0
foreach entry $layout {
  incr total_width [[$db findMaster [lindex $entry 0]] getWidth]
}
set row_one_width 0
set split 0
foreach entry $layout {
  if {$row_one_width >= $total_width / 2} break
  incr row_one_width [[$db findMaster [lindex $entry 0]] getWidth]
  incr split
}
set group_width [expr {max($row_one_width, $total_width - $row_one_width)}]

# Free row space: each row's span less the areas kept free of groups, the zones that keep cells out or down (the
# notch and the notch corner's density zone are placement blockages) and any instance already placed
proc subtract {segments low high} {
  set result {}
  foreach segment $segments {
    lassign $segment a b
    if {$high <= $a || $low >= $b} {
      lappend result $segment
      continue
    }
    if {$low > $a} { lappend result [list $a $low] }
    if {$high < $b} { lappend result [list $high $b] }
  }
  return $result
}

set keep_out {}
foreach {x0 y0 x1 y1} $::env(SPARE_KEEP_OUT) {
  lappend keep_out [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows that the macros cut stand as several rows at one height: each height is taken as one row of free segments
set heights {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set segments [list [list [$box xMin] [$box xMax]]]
  foreach area $keep_out {
    lassign $area x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    set segments [subtract $segments $x0 $x1]
  }
  set key [$box yMin]
  if {[dict exists $heights $key]} {
    lassign [dict get $heights $key] y0 y1 first_row earlier
    set segments [concat $earlier $segments]
    set row $first_row
  }
  dict set heights $key [list [$box yMin] [$box yMax] $row $segments]
}
set rows [lsort -integer -index 0 [dict values $heights]]
set row_count [llength $rows]

# Best place for a group near a target point: two rows, one above the other, both free over the group's width, with
# the least Manhattan distance from the target to the group's centre. The flow sources this script inside a procedure,
# so the procedures take the shared variables from their caller.
proc best_place {target_x target_y} {
  upvar 1 rows rows row_count row_count group_width group_width
  set best {}
  set best_cost {}
  for {set index 0} {$index + 1 < $row_count} {incr index} {
    lassign [lindex $rows $index] y0 y1 row_a segments_a
    lassign [lindex $rows [expr {$index + 1}]] y2 y3 row_b segments_b
    if {$y2 != $y1} continue
    set site [[$row_a getSite] getWidth]
    set origin [lindex [$row_a getOrigin] 0]
    foreach segment_a $segments_a {
      foreach segment_b $segments_b {
        set low [expr {max([lindex $segment_a 0], [lindex $segment_b 0])}]
        set high [expr {min([lindex $segment_a 1], [lindex $segment_b 1])}]
        # Snap the span to the site grid
        set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
        set high [expr {$origin + (($high - $origin) / $site) * $site}]
        if {$high - $low < $group_width} continue
        set x [expr {round($target_x - $group_width / 2.0)}]
        set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
        set x [expr {min(max($x, $low), $high - $group_width)}]
        set cost [expr {abs($x + $group_width / 2.0 - $target_x) + abs($y1 - $target_y)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $index $x]
        }
      }
    }
  }
  return $best
}

# Take a placed group's box, with the gap between groups, out of the free space
proc take {index x} {
  upvar 1 rows rows group_width group_width
  set gap [expr {round($::env(SPARE_GROUP_GAP) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  for {set row $index} {$row <= $index + 1} {incr row} {
    set entry [lindex $rows $row]
    lset rows $row 3 [subtract [lindex $entry 3] [expr {$x - $gap}] [expr {$x + $group_width + $gap}]]
  }
}

# Targets: the staggered pattern over the core's bounding box, kept where the point lies in the core, then the units
lassign $::env(SPARE_PATTERN_PITCH) pitch_x pitch_y
lassign $::env(SPARE_PATTERN_ORIGIN) origin_x origin_y
set core [$block getCoreArea]
set targets {}
set pattern_row 0
for {set y $origin_y} {$y * $dbu < [$core yMax]} {set y [expr {$y + $pitch_y}]} {
  set shift [expr {($pattern_row + 1) % 2 * $pitch_x / 2.0}]
  for {set x [expr {$origin_x + $shift}]} {$x * $dbu < [$core xMax]} {set x [expr {$x + $pitch_x}]} {
    # A point counts when it lies in the core and outside the notch, a blockage without a density
    set inside [expr {$x * $dbu >= [$core xMin] && $y * $dbu >= [$core yMin]}]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu
          && [$box yMin] <= $y * $dbu && [$box yMax] >= $y * $dbu} {
        set inside 0
      }
    }
    if {$inside} { lappend targets [list pattern $x $y] }
  }
  incr pattern_row
}
foreach {unit x y} $::env(SPARE_PLACES) {
  lappend targets [list $unit $x $y]
}

# Place each group and tie its inputs
set group 0
set placed_cells 0
foreach target $targets {
  lassign $target kind target_x target_y
  incr group
  set name [format "spare_g%02d" $group]
  set place [best_place [expr {$target_x * $dbu}] [expr {$target_y * $dbu}]]
  if {$place eq ""} {
    utl::error FLW 945 "Spare cells: no room for $name near ($target_x, $target_y)"
  }
  lassign $place index x
  take $index $x
  set tie_net NULL
  set untouchable {}
  set position 0
  foreach entry $layout {
    lassign $entry master_name role kind_of_cell
    set master [$db findMaster $master_name]
    set row_index [expr {$position < $split ? $index : $index + 1}]
    if {$position == $split} { set x [lindex $place 1] }
    set row [lindex [lindex $rows $row_index] 2]
    set inst [odb::dbInst_create $block $master "${name}_$role"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth]}]
    incr position
    incr placed_cells
    if {$kind_of_cell eq "tie"} {
      set tie_net [odb::dbNet_create $block "${name}_${role}_low"]
      [$inst findITerm L_LO] connect $tie_net
      lappend untouchable $tie_net $inst
      continue
    }
    foreach pin [input_pins $master] {
      [$inst findITerm $pin] connect $tie_net
    }
    # The flip-flops stay free of the flag: a flip-flop marked so stops the clock tree builder
    if {![string match sg13g2_sdf* $master_name]} {
      lappend untouchable $inst
    }
  }
  # Repair and buffer removal leave the group's cells and tie nets alone; connections are made first, since a net or
  # cell so marked takes none
  foreach object $untouchable {
    $object setDoNotTouch 1
  }
  set box_x [lindex $place 1]
  set box_y [lindex [lindex $rows $index] 0]
  puts [format "Spare cells: %s %-13s target (%7.2f, %7.2f) placed (%7.2f, %7.2f) to (%7.2f, %7.2f)" $name $kind \
    $target_x $target_y [expr {$box_x / double($dbu)}] [expr {$box_y / double($dbu)}] \
    [expr {($box_x + $group_width) / double($dbu)}] [expr {[lindex [lindex $rows [expr {$index + 1}]] 1] / double($dbu)}]]
}
if {$group != $::env(SPARE_GROUPS)} {
  utl::error FLW 946 "Spare cells: $group groups placed, the plan has $::env(SPARE_GROUPS)"
}
puts "Spare cells: $group groups of [llength $layout] cells ([expr {[llength $layout] - $tie_count}] spares,\
  $tie_count tie cells), $placed_cells cells, group width [expr {$group_width / double($dbu)}] um on two rows"

# Supply pins of the new cells
global_connect
