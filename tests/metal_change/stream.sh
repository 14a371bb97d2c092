#!/bin/sh
# Trial change's GDS
# The cells' GDS is merged under the changed DEF as the flow's last step does. KLayout finds the LEFs relative to
# the DEF's folder, so the technology file is written for that folder.
set -eu
layout=$(cd "${1:?folder of the changed 6_final.def expected}" && pwd)
flow=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"

# Write the technology file
cp "$platform/lef/sg13g2_tech.lef" "$layout/klayout_tech.lef"
python3 "$flow/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" --output "$layout/klayout.lyt" \
  --lef-files "$layout/klayout_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
    $(for macro in $macros; do echo "$sram/lef/$macro.lef"; done) \
  --reference-dir "$layout" --map-files "$platform/sg13g2.map"

# Merge the cells' GDS
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
cd "$layout"
klayout -zz -rd design_name=nav_decoder -rd in_def="$layout/6_final.def" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $(for macro in $macros; do printf '%s ' "$sram/gds/$macro.gds"; done)" \
  -rd seal_file="" -rd out_file="$layout/6_final.gds" -rd tech_file="$layout/klayout.lyt" -rd layer_map= \
  -r "$flow/util/def2stream.py" > "$layout/stream.log" 2>&1 || { tail -20 "$layout/stream.log"; exit 1; }
echo "Trial: wrote $layout/6_final.gds"
