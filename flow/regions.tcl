# Placement regions

# The banks block Metal2 and Metal4, so every wire between the part north of the upper bank row and the rest of the
# block runs through the three gaps beside and between the banks. Left free, the placer fills the empty north part
# with logic of every unit, whose wires then crowd those gaps. The north part is therefore kept for the code memories'
# own registers, and the edge fetch, which reads the memories and feeds the lanes, is kept where the regions say.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round($halo_y * $dbu)}]
set halo_side [expr {round($halo_x * $dbu)}]
set core [$block getCoreArea]
lassign [outline_notch_corner] notch_x notch_y
set notch_core_x [expr {round($notch_x * $dbu) - ([[$block getDieArea] xMax] - [$core xMax])}]
set code0_box [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_code0[./]}] getBBox]
set code1_box [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_code1[./]}] getBBox]
set bank0_box [[find_macro RM_IHPSG13_2P_512x16_c2_bm_bist {u_bank0[./]}] getBBox]
set bank2_box [[find_macro RM_IHPSG13_2P_512x16_c2_bm_bist {u_bank2[./]}] getBBox]

# Areas by name
set beside_x [expr {[$code0_box xMax] + $halo_side}]
set area(north) [list [$core xMin] [expr {[$bank0_box yMax] + $halo}] $notch_core_x [$core yMax]]
set area(channel) [list [$core xMin] [expr {[$code0_box yMax] + $halo}] $notch_core_x [expr {[$code1_box yMin] - $halo}]]
set area(beside) [list $beside_x [expr {[$code0_box yMin] - $halo}] $notch_core_x [expr {[$code1_box yMax] + $halo}]]
set area(lanes_west) [list [$core xMin] [expr {[$bank2_box yMax] + $halo}] [expr {[$bank0_box xMax] + $halo_side}] \
  [expr {[$bank0_box yMin] - $halo}]]

# Build one region and its group from unit names
# A unit's registers keep their names, but synthesis flattened its gates, so a gate joins the group when every load
# that it drives is already in the group or is one of the listed macros.
proc make_region {name type units areas} {
  upvar area area
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    foreach pattern $units {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  set registers [dict size $members]
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set inside [$inst getName] 1 }
  }
  dict for {inst_name inst} $members { dict set inside $inst_name 1 }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
    if {![dict exists $inside [$inst getName]]} { lappend candidates $inst }
  }
  set added 1
  while {$added} {
    set added 0
    set remaining {}
    foreach inst $candidates {
      set exclusive 1
      set loads 0
      set register_loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { set exclusive 0; break }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          incr loads
          set load_name [[$load getInst] getName]
          if {![dict exists $inside $load_name]} { set exclusive 0; break }
          if {[dict exists $members $load_name]} { incr register_loads }
        }
        if {!$exclusive} break
      }
      if {$exclusive && $register_loads > 0} {
        dict set members [$inst getName] $inst
        dict set inside [$inst getName] 1
        set added 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  set region_area 0.0
  foreach part $areas {
    lassign $area($part) x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set region_area [expr {$region_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
  set group [odb::dbGroup_create $region $name]
  set cell_area 0.0
  dict for {inst_name inst} $members {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "Regions: %s (%s, %s): %d registers and %d gates, %.0f um2 in %.0f um2 (%.1f%%)" $name \
    [string tolower $type] $areas $registers [expr {[dict size $members] - $registers}] $cell_area $region_area \
    [expr {100 * $cell_area / $region_area}]]
}

# Code memories' registers alone in the north part, the edge fetch where its areas say
if {[llength $::env(CODE_REGION_UNITS)]} {
  make_region code_region EXCLUSIVE $::env(CODE_REGION_UNITS) north
}
if {[llength $::env(FETCH_REGION_UNITS)]} {
  make_region fetch_region INCLUSIVE $::env(FETCH_REGION_UNITS) $::env(FETCH_REGION_AREAS)
}
