#!/usr/bin/env bash
# Streams the final DEF with the kit's cell and SRAM layouts into one GDS; with FILL=1 the
# density fill of flow/fill.py is added in the top cell, and the GDS without it is kept beside
set -euo pipefail

build=${FLOW_BUILD:-build/flow}
final=${FINISH_OUTPUT:-6_final}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
python=${PYTHON_EXE:-python3}
fill=${FILL:-0}
fill_workers=${FILL_WORKERS:-8}
streamed="$build/$final.gds"
if [[ "$fill" == 1 ]]; then
  streamed="$build/${final}_nofill.gds"
fi

# The technology's LEF paths count from the DEF's folder, so the copy lives beside the DEF
cp "$platform/lef/sg13g2_tech.lef" "$build/klayout_tech.lef"
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$build/klayout_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
    "$sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" "$sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef" \
  --reference-dir "$build" --map-files "$platform/sg13g2.map"

GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=notchback_ddt -rd in_def="$build/$final.def" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds" \
  -rd seal_file="" -rd out_file="$streamed" -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"

if [[ "$fill" == 1 ]]; then
  rm -f "$build/$final.gds" "$build/${final}_fill.txt"
  klayout -b -r flow/fill.py -rd in_gds="$streamed" -rd out_gds="$build/$final.gds" \
    -rd top=notchback_ddt -rd fill_report="$build/${final}_fill.txt" -rd workers="$fill_workers"
  test -s "$build/$final.gds" || { echo "fill wrote no $build/$final.gds"; exit 1; }
  cat "$build/${final}_fill.txt"
fi
