# Macro placement

source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Find the memories by master and name
set bank_master RM_IHPSG13_2P_512x16_c2_bm_bist
set word_master RM_IHPSG13_1P_512x64_c2_bm_bist
foreach role {bank0 bank1 bank2 bank3} {
  set macro($role) [find_macro $bank_master "u_${role}\[./\]"]
}
foreach role {code0 code1 check trace} {
  set macro($role) [find_macro $word_master "u_${role}\[./\]"]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != 8} {
  utl::error FLW 902 "Macro placement: the netlist holds $macro_count macros, expected eight"
}

# Macro sizes
set bank_width [expr {double([[$macro(bank0) getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[$macro(bank0) getMaster] getHeight]) / $dbu}]
set word_height [expr {double([[$macro(code0) getMaster] getHeight]) / $dbu}]

# Columns
# The bank columns start 50 um inside the core, 57.4 um apart for the halos and the crossbar wires. The Viterbi
# column leaves a corridor east of the banks for the clock, reset and scan pins, at least as wide as planned and
# reaching 60 um past the L's centroid, under which those pins enter.
set left_x [expr {$core_left + 50.0}]
set second_x [expr {$left_x + $bank_width + 57.4}]
lassign [outline_centroid] centroid_x centroid_y
set viterbi_x [expr {max($second_x + $bank_width + 137.4, $centroid_x + 60.0)}]

# Rows of the west part
# The bank rows and the code memories stand 30 um from the core edges; the height that remains is shared between
# the lane channel (between the bank rows) and the edge-fetch channel (between the code memories).
set edge_gap 30.0
set back_gap [expr {2 * $halo_y + 30.0}]
set bottom_y [expr {$core_bottom + $edge_gap}]
set fixed [expr {2 * $edge_gap + 2 * $bank_height + 2 * $word_height + $back_gap}]
set spare [expr {$core_top - $core_bottom - $fixed}]
set lane_channel [expr {$::env(LANE_CHANNEL_SHARE) * $spare}]
set fetch_channel [expr {$spare - $lane_channel}]
set upper_bank_y [expr {$bottom_y + $bank_height + $lane_channel}]
set code0_y [expr {$upper_bank_y + $bank_height + $back_gap}]
set code1_y [expr {$code0_y + $word_height + $fetch_channel}]

# Rows of the east part
# u_trace stands below the notch, TRACE_NOTCH_GAP from the core edge there.
lassign [outline_notch_corner] notch_x notch_y
set core_notch_y [expr {$notch_y - ([$core yMin] - [$die yMin]) / $dbu}]
set trace_y [expr {$core_notch_y - $::env(TRACE_NOTCH_GAP) - $word_height}]
set viterbi_channel [expr {$trace_y - $bottom_y - $word_height}]

# Place on the site and row grid
# Macros whose pins face north are mirrored about the x axis and the rest stay R0, so that every Metal4 supply pin
# stays upright.
proc place_on_grid {inst x y orientation} {
  set x [expr {floor($x / 0.48) * 0.48}]
  set y [expr {floor($y / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
place_on_grid $macro(bank2) $left_x $bottom_y MX
place_on_grid $macro(bank3) $second_x $bottom_y MX
# The upper bank row stands further west than the lower one, with its banks closer together. Every wire between the
# north-west part and the rest of the block passes beside u_bank1 or between the banks, since the banks block Metal2
# and Metal4, and most of them take the column between u_bank1 and the notch edge, which gains that width.
set upper_left_x [expr {$core_left + $::env(UPPER_BANK_WEST_MARGIN)}]
place_on_grid $macro(bank0) $upper_left_x $upper_bank_y R0
place_on_grid $macro(bank1) [expr {$upper_left_x + $bank_width + $::env(UPPER_BANK_GAP)}] $upper_bank_y R0
place_on_grid $macro(code0) $left_x $code0_y MX
place_on_grid $macro(code1) $left_x $code1_y R0
place_on_grid $macro(check) $viterbi_x $bottom_y MX
place_on_grid $macro(trace) $viterbi_x $trace_y R0

# Report
puts [format "Macros: lane channel %.1f um, edge-fetch channel %.1f um, Viterbi channel %.1f um" \
  $lane_channel $fetch_channel $viterbi_channel]
foreach role {bank0 bank1 bank2 bank3 code0 code1 check trace} {
  set box [$macro($role) getBBox]
  puts [format "Macros: %-6s %-40s %-3s (%.2f, %.2f) to (%.2f, %.2f)" $role [$macro($role) getName] \
    [$macro($role) getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set notch_edge [expr {$notch_x - ([$die xMax] - [$core xMax]) / $dbu}]
if {double([[$macro(check) getBBox] xMax]) / $dbu + $halo_x > [$core xMax] / $dbu} {
  utl::error FLW 904 "Macro placement: u_check runs past the core"
}
if {double([[$macro(code0) getBBox] xMax]) / $dbu + $halo_x > $notch_edge} {
  utl::error FLW 905 "Macro placement: the code memories reach into the notch"
}

# Keep rows clear of the halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Keep the cells sparse beside the notch edge near its inner corner
# The symbol stream pins, the intake and the wires between the two parts of the L all meet there, and at full
# density the vertical wires there overflowed the global router.
set corner_x [expr {round(($notch_x - ([$die xMax] - [$core xMax]) / $dbu) * $dbu)}]
set corner_y [expr {round($core_notch_y * $dbu)}]
set corner_blockage [odb::dbBlockage_create $block [expr {$corner_x - round($::env(NOTCH_CORNER_WIDTH) * $dbu)}] \
  [expr {$corner_y - round(60 * $dbu)}] $corner_x [expr {$corner_y + round($::env(NOTCH_CORNER_HEIGHT) * $dbu)}]]
$corner_blockage setMaxDensity $::env(NOTCH_CORNER_DENSITY)
puts [format "Macros: cell density at most %.0f%% within %.0f um of the notch edge, from 60 um below its corner to %.0f um above" \
  $::env(NOTCH_CORNER_DENSITY) $::env(NOTCH_CORNER_WIDTH) $::env(NOTCH_CORNER_HEIGHT)]

# Keep the cells sparse in the strip between u_trace and the notch, east of the corner
# The wires from the corner eastwards take the strip's horizontal tracks, which its cells' own wiring then left short.
set strip_blockage [odb::dbBlockage_create $block $corner_x [[$macro(trace) getBBox] yMax] \
  [expr {$corner_x + round($::env(TRACE_STRIP_WIDTH) * $dbu)}] $corner_y]
$strip_blockage setMaxDensity $::env(TRACE_STRIP_DENSITY)
puts [format "Macros: cell density at most %.0f%% between u_trace and the notch, %.0f um east of the notch's corner" \
  $::env(TRACE_STRIP_DENSITY) $::env(TRACE_STRIP_WIDTH)]
