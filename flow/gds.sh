#!/bin/bash
# Stream a routed level to GDS: the DEF's wiring with the kit's cell and memory layouts merged in
# Usage: LEVEL=part|top flow/gds.sh
set -euo pipefail
level=$LEVEL
build=build/flow/$level
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
case $level in
  part) design=rdet_part; macros="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist" ;;
  top) design=rdet_top; macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist" ;;
esac

lefs="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
gds="$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
for macro in $macros; do
  lefs="$lefs $kit/sg13g2_sram/lef/$macro.lef"
  gds="$gds $kit/sg13g2_sram/gds/$macro.gds"
done
if [ "$level" = top ]; then
  lefs="$lefs $PWD/build/flow/part/views/rdet_part.lef"
  gds="$gds $PWD/build/flow/part/final.gds"
fi

# The technology file names its LEFs relative to the DEF's folder, so it is written there
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
  --output "$build/klayout.lyt" --lef-files $lefs --reference-dir "$build" \
  --map-files "$platform/sg13g2.map"

# The memories' layouts hold empty placeholder cells of their bit kit
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=$design -rd in_def="$build/final.def" -rd in_files="$gds" \
  -rd seal_file= -rd out_file="$build/final.tmp.gds" -rd tech_file="$build/klayout.lyt" \
  -rd layer_map= -r "$FLOW_HOME/util/def2stream.py"
mv "$build/final.tmp.gds" "$build/final.gds"
