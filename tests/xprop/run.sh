#!/bin/bash
# Four-state reset check in Icarus
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$repo/build/xprop}
frames=${FRAMES:-4400}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Read the options and any netlist files
patch_file=""
expect_fail=0
design=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    -*) echo "usage: $0 [--patch FILE] [--expect-fail] [NETLIST_FILE...]"; exit 1 ;;
    *) design+=("$(realpath "$1")"); shift ;;
  esac
done

if [ -n "$patch_file" ] && [ ${#design[@]} -ne 0 ]; then
  echo "a patch applies to rtl/ only, not to netlist files"
  exit 1
fi

# Pick the run directory and the design files
name=rtl
[ ${#design[@]} -ne 0 ] && name=netlist
[ -n "$patch_file" ] && name=$(basename "$patch_file" .patch)
dir=$build/$name
rm -rf "$dir"
mkdir -p "$dir"

if [ ${#design[@]} -eq 0 ]; then
  source_dir=$repo
  if [ -n "$patch_file" ]; then
    echo "== applying $(basename "$patch_file") to a copy of rtl/"
    mkdir -p "$dir/src"
    cp -r "$repo/rtl" "$dir/src/"
    patch -s -d "$dir/src" -p1 < "$patch_file"
    source_dir=$dir/src
  fi
  design=("$source_dir/rtl/rdet_pkg.sv")
  for file in "$source_dir"/rtl/*.sv; do
    [ "$(basename "$file")" = rdet_pkg.sv ] || design+=("$file")
  done
fi

# Give netlists register models with an output delay
# With zero-delay clock buffers, a register behind a longer branch of the tree would capture its
# driver's new value in the same time step.
cell_models=$cells/sg13g2_stdcell.v
if [ "$name" = netlist ]; then
  cell_models=$dir/cells_delayed.v
  if ! python3 "$repo/tests/scan_shift/scan_chains.py" models --kit "$cells/sg13g2_stdcell.v" --delay 1 \
      --out "$cell_models"; then
    echo "== failed to write the delayed register models"
    exit 1
  fi
fi

kit=(
  "$cells/sg13g2_udp.v" "$cell_models"
  "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$macros/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$macros/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)

# Compile
echo "== compiling ${#design[@]} design files ($name) into $dir"
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -s xprop_tb -o "$dir/sim.vvp" \
    "${kit[@]}" "${design[@]}" "$here/xprop_tb.sv" > "$dir/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$dir/compile.log" | head -40
  echo "== compile failed, see $dir/compile.log"
  exit 1
fi

# Simulate
echo "== simulating $frames frames"
start=$SECONDS
status=0
vvp -n "$dir/sim.vvp" "+frames=$frames" 2>&1 | tee "$dir/sim.log" || status=$?
echo "== simulation took $((SECONDS - start)) s"

passed=0
if [ $status -eq 0 ] && grep -q '^xprop: PASS' "$dir/sim.log"; then
  passed=1
fi

if [ $expect_fail -eq 1 ]; then
  if [ $passed -eq 0 ] && grep -q 'ERROR unknown' "$dir/sim.log"; then
    echo "== check failed as expected"
    exit 0
  fi
  echo "== check did not report the unknown values it was expected to"
  exit 1
fi

if [ $passed -eq 1 ]; then
  echo "== passed"
  exit 0
fi
echo "== failed, see $dir/sim.log"
exit 1
