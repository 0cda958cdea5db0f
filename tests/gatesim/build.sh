#!/bin/bash
# Verilator build of the bench on the flat gate-level design
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
usage="usage: $0 --out DIR (--rtl | --top NETLIST --part NETLIST) [--jobs N] [--threads N]"

# Read the options
out=""
top=""
part=""
rtl=0
jobs=4
threads=1
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --part) part=$2; shift 2 ;;
    --rtl) rtl=1; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "$usage"; exit 1 ;;
  esac
done
if [ -z "$out" ] || { [ $rtl -eq 0 ] && { [ -z "$top" ] || [ -z "$part" ]; }; }; then
  echo "$usage"
  exit 1
fi
for tool in verilator yosys python3; do
  command -v $tool > /dev/null || { echo "gatesim: $tool is not installed"; exit 1; }
done
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Make the cell models
"$here/cells.sh" "$out/cells.v"

# List the design: the RTL, or the renamed netlists with the partition as module rdet_part
if [ $rtl -eq 1 ]; then
  mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$repo/design.json")
  design=("${design[@]/#/$repo/}")
  macros=$(sed -n 's/^ *\(RM_IHPSG13_[A-Za-z0-9_]*\) .*/\1/p' "${design[@]}" | sort -u)
else
  for file in "$top" "$part"; do
    [ -f "$file" ] || { echo "gatesim: netlist $file not found"; exit 1; }
  done
  python3 "$here/netlist.py" --out "$out/netlist" "$top" "$part"
  design=("$out/netlist/rdet_part.v" "$out/netlist/rdet_top.v")
  for module in rdet_top rdet_part; do
    [ "$(grep -c "^module $module " "$out/netlist/$module.v")" -eq 1 ] \
      || { echo "gatesim: $out/netlist/$module.v does not hold module $module"; exit 1; }
  done
  macros=$(awk '$1 ~ /^RM_IHPSG13_/ {print $1}' "${design[@]}" | sort -u)
fi
[ -n "$macros" ] || { echo "gatesim: no SRAM macro found in the design"; exit 1; }
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in $macros; do
  models+=("$sram/$macro.v")
done
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "gatesim: $file not found"; exit 1; }
done

# List the bench
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$repo/design.json")
bench=("${bench[@]/#/$repo/}")
# The bench reads constants from the design's package, which the netlists do not carry
[ $rtl -eq 1 ] || bench=("$repo/rtl/rdet_pkg.sv" "${bench[@]}")
printf '%s\n' "$out/cells.v" "${models[@]}" "${design[@]}" "${bench[@]}" > "$out/files.txt"
echo "gatesim: $(wc -l < "$out/files.txt") source files, macros $(echo $macros)"

# Build, unless the same sources and options made the simulator already
flags=(--cc --exe --build --timing --trace-saif -O3 --x-assign fast --x-initial fast
  -j "$jobs" --threads "$threads" -CFLAGS -DNDEBUG -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL
  --prefix Vsim --top-module rdet_tb)
key=$({ verilator --version; echo "${flags[@]}"; xargs sha256sum < "$out/files.txt" | cut -d' ' -f1
  sha256sum "$here/main.cpp" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
if [ -x "$out/obj/Vsim" ] && [ "$(cat "$out/key" 2>/dev/null)" = "$key" ]; then
  echo "gatesim: $out/obj/Vsim is up to date"
  exit 0
fi
rm -f "$out/key"
echo "gatesim: building $out/obj/Vsim with $jobs jobs and $threads model threads"
start=$SECONDS
if ! verilator "${flags[@]}" --Mdir "$out/obj" -f "$out/files.txt" "$here/main.cpp" > "$out/build.log" 2>&1; then
  grep -E '%Error|error:' "$out/build.log" | head -20
  echo "gatesim: build failed, see $out/build.log"
  exit 1
fi
[ -x "$out/obj/Vsim" ] || { echo "gatesim: no simulator in $out/obj"; exit 1; }
echo "$key" > "$out/key"
echo "gatesim: built in $((SECONDS - start)) s"
