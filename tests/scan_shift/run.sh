#!/bin/bash
# Scan shift simulation of the flat gate-level design
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$repo/build/scan}")
seed=${SEED:-2024}
time_limit=${TIME_LIMIT:-900}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
macros=$kit/sg13g2_sram/verilog
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export TMPDIR=${TMPDIR:-/tmp}
usage="usage: $0 [--fault FILE [--expect-fail]] [--from-db STAGE] [--seed N] [TOP_NETLIST PART_NETLIST]"

# Read the options
fault_file=""
expect_fail=0
stage=""
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault_file=$(realpath "$2"); shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    --from-db) stage=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    -*) echo "$usage"; exit 1 ;;
    *) netlists+=("$(realpath -m "$1")"); shift ;;
  esac
done
if [ ${#netlists[@]} -ne 0 ] && [ ${#netlists[@]} -ne 2 ]; then
  echo "$usage"
  exit 1
fi
if [ ${#netlists[@]} -ne 0 ] && [ -n "$stage" ]; then
  echo "--from-db and netlist files exclude each other"
  exit 1
fi
if [ $expect_fail -eq 1 ] && [ -z "$fault_file" ]; then
  echo "--expect-fail needs --fault"
  exit 1
fi

# Check the tools and the kit
for tool in iverilog vvp verilator yosys python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "== FAIL $tool is not installed"
    exit 1
  fi
done
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$liberty"; do
  if [ ! -f "$file" ]; then
    echo "== FAIL kit file $file does not exist"
    exit 1
  fi
done
sram=(
  "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$macros/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$macros/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)

# Pick the run directory
name=final
[ ${#netlists[@]} -eq 2 ] && name=given
[ -n "$stage" ] && name=$stage
[ -n "$fault_file" ] && name=$(basename "$fault_file" .txt)
dir=$build/$name
rm -rf "$dir"
mkdir -p "$dir"
echo "== run directory $dir"
start=$SECONDS

# Write the netlists from the flow's databases
if [ -n "$stage" ]; then
  if ! command -v openroad > /dev/null; then
    echo "== FAIL openroad is not installed"
    exit 1
  fi
  for level in part top; do
    if [ ! -f "$repo/build/flow/$level/$stage.odb" ]; then
      echo "== FAIL build/flow/$level/$stage.odb does not exist"
      exit 1
    fi
  done
  for level in part top; do
    echo "== writing the $level netlist from build/flow/$level/$stage.odb"
    if ! (cd "$repo" && LEVEL=$level STAGE=$stage OUT="$dir/${level}_$stage.v" \
        openroad -no_init -threads 1 -exit "$here/write_netlist.tcl") > "$dir/write_$level.log" 2>&1; then
      tail -n 20 "$dir/write_$level.log"
      echo "== FAIL writing the $level netlist, see $dir/write_$level.log"
      exit 1
    fi
  done
  netlists=("$dir/top_$stage.v" "$dir/part_$stage.v")
fi
if [ ${#netlists[@]} -eq 0 ]; then
  netlists=("$repo/build/flow/top/final.v" "$repo/build/flow/part/final.v")
fi
top_netlist=${netlists[0]}
part_netlist=${netlists[1]}
for file in "$top_netlist" "$part_netlist"; do
  if [ ! -f "$file" ]; then
    echo "== FAIL netlist $file does not exist"
    exit 1
  fi
done
echo "== top netlist $top_netlist"
echo "== partition netlist $part_netlist"

# Plant the fault in copies of the netlists
expected=""
if [ -n "$fault_file" ]; then
  echo "== planting $(basename "$fault_file")"
  if ! python3 "$here/scan_chains.py" fault --fault "$fault_file" --top "$top_netlist" --part "$part_netlist" \
      --top-out "$dir/top_fault.v" --part-out "$dir/part_fault.v" --expect-out "$dir/expect.txt"; then
    echo "== FAIL the fault could not be planted"
    exit 1
  fi
  top_netlist=$dir/top_fault.v
  part_netlist=$dir/part_fault.v
  expected=$(cat "$dir/expect.txt")
fi

# Trace the chains
trace_status=0
echo "== tracing the chains"
python3 "$here/scan_chains.py" trace --top "$top_netlist" --part "$part_netlist" --out "$dir/chains.json" \
  2>&1 | tee "$dir/trace.log" || trace_status=$?
if [ ! -f "$dir/chains.json" ]; then
  echo "== FAIL the netlists could not be read"
  exit 1
fi

# Write the patterns
python3 "$here/scan_chains.py" patterns --kind flush --chains "$dir/chains.json" --seed "$seed" \
  --out "$dir/flush.txt"
python3 "$here/scan_chains.py" patterns --kind window --chains "$dir/chains.json" --seed "$seed" \
  --out "$dir/window.txt"
flush_cycles=$(python3 -c "import json; print(json.load(open('$dir/flush.txt.json'))['cycles'])")
window_cycles=$(python3 -c "import json; print(json.load(open('$dir/window.txt.json'))['cycles'])")

# Start the four-state window on the kit's models in the background
# Every register output gets 1 ns of delay, because with zero-delay clock buffers the capture of one flop
# and the launch of the one before it would otherwise race in the same time step. Logic that only feeds
# data inputs of scan flops is cut away first, since this simulator is too slow for the whole design.
echo "== four-state window of $window_cycles cycles in Icarus, in the background (see $dir/window.log)"
python3 "$here/scan_chains.py" models --kit "$cells/sg13g2_stdcell.v" --delay 1 --out "$dir/cells_delayed.v"
python3 "$here/scan_chains.py" prune --top "$top_netlist" --part "$part_netlist" \
  --models "$cells/sg13g2_stdcell.v" "${sram[@]}" --top-out "$dir/top_pruned.v" --part-out "$dir/part_pruned.v" \
  --top-logic-out "$dir/top_logic.v" --part-logic-out "$dir/part_logic.v"
(
  set +e
  window_start=$SECONDS
  iverilog -g2012 -gno-specify -DFUNCTIONAL -s scan_shift_tb -P scan_shift_tb.CYCLES=$window_cycles \
    -o "$dir/window.vvp" "$cells/sg13g2_udp.v" "$dir/cells_delayed.v" "${sram[@]}" \
    "$dir/part_pruned.v" "$dir/top_pruned.v" "$here/scan_shift_tb.sv" > "$dir/window_compile.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    echo "window: FAIL compile, see $dir/window_compile.log"
  else
    timeout "$time_limit" vvp -n "$dir/window.vvp" "+stimulus=$dir/window.txt" "+samples=$dir/window_samples.txt"
    status=$?
    [ $status -eq 124 ] && echo "window: FAIL the simulation ran past $time_limit s"
  fi
  echo "window: finished with status $status after $((SECONDS - window_start)) s"
  exit $status
) > "$dir/window.log" 2>&1 &
window_pid=$!

# Build the two-state flush on models from the kit's Liberty
echo "== two-state flush of $flush_cycles cycles in Verilator"
if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $dir/cells_liberty.v" \
    > "$dir/cells_liberty.log" 2>&1; then
  cat "$dir/cells_liberty.log"
  echo "== FAIL writing cell models from $liberty"
  wait $window_pid || true
  exit 1
fi
build_start=$SECONDS
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-assign unique \
    --x-initial unique --top-module scan_shift_tb -GCYCLES=$flush_cycles --Mdir "$dir/flush_build" \
    "$dir/cells_liberty.v" "$here/clock_gates.v" "${sram[@]}" "$dir/part_logic.v" "$dir/top_logic.v" \
    "$here/scan_shift_tb.sv" > "$dir/flush_build.log" 2>&1; then
  grep -m 20 '%Error' "$dir/flush_build.log" || tail -n 20 "$dir/flush_build.log"
  echo "== FAIL Verilator build, see $dir/flush_build.log"
  wait $window_pid || true
  exit 1
fi
echo "== flush build took $((SECONDS - build_start)) s"

# Run the flush from a random start
flush_status=0
timeout "$time_limit" "$dir/flush_build/Vscan_shift_tb" "+verilator+seed+$seed" "+verilator+rand+reset+2" \
  "+stimulus=$dir/flush.txt" "+samples=$dir/flush_samples.txt" 2>&1 | tee "$dir/flush.log" || flush_status=$?
grep -q '^tb: done' "$dir/flush.log" || flush_status=1
check_status=0
python3 "$here/scan_chains.py" check --label flush --chains "$dir/chains.json" --stimulus "$dir/flush.txt" \
  --samples "$dir/flush_samples.txt" 2>&1 | tee "$dir/flush_check.log" || check_status=$?

# Wait for the window, then check it
echo "== waiting for the four-state window"
window_status=0
wait $window_pid || window_status=$?
grep -E '^(tb|window):' "$dir/window.log" || true
python3 "$here/scan_chains.py" check --label window --chains "$dir/chains.json" --stimulus "$dir/window.txt" \
  --samples "$dir/window_samples.txt" 2>&1 | tee "$dir/window_check.log" || check_status=$?
echo "== whole run took $((SECONDS - start)) s"

failed=0
if [ $trace_status -ne 0 ] || [ $flush_status -ne 0 ] || [ $window_status -ne 0 ] || [ $check_status -ne 0 ]; then
  failed=1
fi

# Judge a planted fault by the failure it must cause
if [ $expect_fail -eq 1 ]; then
  if [ $failed -eq 1 ] && grep -q -E -- "$expected" "$dir/trace.log" "$dir/flush_check.log" "$dir/window_check.log"; then
    echo "== the run failed on the fault as expected ($expected)"
    exit 0
  fi
  echo "== FAIL the fault did not cause the expected failure ($expected)"
  exit 1
fi

if [ $failed -eq 0 ]; then
  echo "== passed"
  exit 0
fi
echo "== failed (trace $trace_status, flush $flush_status, window $window_status, checks $check_status)"
exit 1
