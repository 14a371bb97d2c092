# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Plain flops and their scan twins
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 921 "Scan replacement: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Collect the flops first, since the loop below edits the instance list
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Swap each flop for its scan twin under the same name
# The scan data pins stay open until the chains are stitched after the first placement.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set twin [odb::dbInst_create $block $master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$twin findITerm SCE] connect $scan_en_net
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "Scan replacement: $swapped flops swapped for scan flops"

# Every remaining flop must have a scan twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master_name]} {
    utl::error FLW 922 "Scan replacement: [$inst getName] is a $master_name, which has no scan twin"
  }
}
