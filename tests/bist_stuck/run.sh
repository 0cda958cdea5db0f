#!/bin/bash
# Run the BIST engine against clean and stuck-cell macro models
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$repo/build/tests/bist_stuck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl="$repo/rtl/rdet_pkg.sv $repo/rtl/rdet_ram_1p.sv $repo/rtl/rdet_ram_2p.sv $repo/rtl/rdet_mbist.sv"
failures=0

# Build and run one case: name, expected fail bits, extra defines, macro model files
run_case() {
  local name=$1 expect=$2 defines=$3
  shift 3
  local dir=$build/$name
  echo "== $name: expecting fail $expect"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      -DEXPECT_FAIL="2'b$expect" $defines --top-module tb_bist_stuck --Mdir "$dir" \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$@" $rtl "$here/tb_bist_stuck.sv" > "$dir/build.log" 2>&1; then
    echo "   build failed, see $dir/build.log"
    failures=$((failures + 1))
    return
  fi
  if "$dir/Vtb_bist_stuck" > "$dir/run.log" 2>&1 && grep -q '^PASS' "$dir/run.log"; then
    sed 's/^/   /' "$dir/run.log"
  else
    sed 's/^/   /' "$dir/run.log"
    echo "   case failed"
    failures=$((failures + 1))
  fi
}

run_case part_clean 00 "" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
run_case part_descriptor_stuck 01 "" \
  "$here/stuck_cell_1p.v" "$here/stuck_1p_512x64.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
run_case part_histogram_stuck 10 "-DSTUCK_ADDR=200 -DSTUCK_BIT=30 -DSTUCK_VALUE=1'b0" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$here/stuck_cell_2p.v" "$here/stuck_2p_256x32.v"
run_case top_clean 00 "-DTOP_CONFIG" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
run_case top_queue_stuck 10 "-DTOP_CONFIG -DSTUCK_ADDR=255 -DSTUCK_BIT=0" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$here/stuck_cell_1p.v" "$here/stuck_1p_256x32.v"

if [ "$failures" -ne 0 ]; then
  echo "$failures case(s) failed"
  exit 1
fi
echo "all cases passed"
