#!/bin/bash
# Power checks on bad inputs
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
usage="usage: $0 [--from RUN_DIR] [--slow]"

# Read the options
from=$repo/build/power/run
slow=0
while [ $# -gt 0 ]; do
  case $1 in
    --from) from=$2; shift 2 ;;
    --slow) slow=1; shift ;;
    *) echo "$usage"; exit 1 ;;
  esac
done

# Reuse the netlists, activity and simulators of a finished run
from=$(cd "$from" 2> /dev/null && pwd) || { echo "faults: no run folder"; exit 1; }
if [ ! -f "$from/run.log" ] || ! grep -q '^POWER PASS' "$from/run.log"; then
  echo "faults: $from holds no passing run of tests/power/run.sh"
  exit 1
fi
top=$(sed -n 's/^power: top //p' "$from/run.log" | head -1)
part=$(sed -n 's/^power: partition //p' "$from/run.log" | head -1)
for file in "$top" "$part" "$from"/activity/{workload,partial,idle}.saif "$from/rtl_runs/idle.log"; do
  [ -f "$file" ] || { echo "faults: $file not found"; exit 1; }
done
faults=$from/faults
mkdir -p "$faults"
activity=(--activity workload="$from/activity/workload.saif" --activity partial="$from/activity/partial.saif"
  --activity idle="$from/activity/idle.saif")
missed=0

# Run one command that must fail, with every given pattern in its output
expect_fail() {
  local name=$1
  shift
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "$faults/$name.log" 2>&1; then
    echo "   MISS: the check passed on a bad input, see $faults/$name.log"
    missed=$((missed + 1))
    return
  fi
  for pattern in "${patterns[@]}"; do
    if ! grep -q -E "$pattern" "$faults/$name.log"; then
      echo "   MISS: failed, but without \"$pattern\", see $faults/$name.log"
      missed=$((missed + 1))
      return
    fi
    grep -E "$pattern" "$faults/$name.log" | head -1 | sed 's/^/   /'
  done
  echo "   failed as it must ($((SECONDS - start)) s)"
}

# Inputs that are missing
expect_fail missing_netlist 'FAIL input .* not found' -- \
  "$here/run.sh" --top "$from/no_such_netlist.v" --part "$part" --out "$faults/missing_netlist" --gating-only

# Netlists with every clock gate replaced by a buffer
mkdir -p "$faults/bypass"
python3 "$repo/tests/faults/power_bypass_gates.py" "$top" "$faults/bypass/top.v" \
  && python3 "$repo/tests/faults/power_bypass_gates.py" "$part" "$faults/bypass/part.v" \
  || { echo "faults: the bypassed netlists were not written"; exit 1; }
expect_fail bypassed_gates 'FAIL flops behind a clock gate, flat' 'FAIL flops of u_part0 behind a gate' -- \
  "$here/run.sh" --top "$faults/bypass/top.v" --part "$faults/bypass/part.v" --out "$faults/bypassed_gates" \
  --gating-only

# Full-load activity given for the idle and partial-load windows
expect_fail idle_as_full 'FAIL idle power is 1\.0000 of full load' 'FAIL partial power is 1\.0000 of full load' -- \
  "$here/run.sh" --top "$top" --part "$part" --out "$faults/idle_as_full" \
  --activity workload="$from/activity/workload.saif" --activity partial="$from/activity/workload.saif" \
  --activity idle="$from/activity/workload.saif"

# Activity read under a scope that the design lacks
expect_fail wrong_scope 'FAIL workload activity annotates 0\.0000' -- \
  "$here/run.sh" --top "$top" --part "$part" --out "$faults/wrong_scope" "${activity[@]}" \
  --scope TOP/rdet_tb/no_such_instance

# An idle window 1 us later than the bench measures it
sed -n 's/^FIGURE \(idle_[a-z]*_ns\) \([0-9]*\)$/\1 \2/p' "$from/rtl_runs/idle.log" \
  | awk '{print "FIGURE " $1 " " $2 + 1000}' > "$faults/shifted_windows.txt"
expect_fail shifted_window 'FAIL gate-level idle window .* is not the recorded' -- \
  "$here/run.sh" --top "$top" --part "$part" --out "$faults/shifted_window" --builds "$from" \
  --windows "$faults/shifted_windows.txt" --activity workload="$from/activity/workload.saif" \
  --activity partial="$from/activity/partial.saif"

# Opening counts cut short
head -n 1000 "$from/gate_runs/idle.0.saif.first" > "$faults/truncated_first.saif"
expect_fail truncated_trace 'saif_window: the files differ in length' -- \
  python3 "$repo/tests/gatesim/saif_window.py" --out "$faults/truncated.saif" "$from/gate_runs/idle.0.saif" \
  "$faults/truncated_first.saif"

# A Liberty cell that gets no simulation model
expect_fail cell_without_function 'cells: no model for: fault_buf' -- \
  "$repo/tests/gatesim/cells.sh" "$faults/cells.v" "$repo/tests/faults/power_cell_without_function.lib"

# The gate-level bench on the bypassed netlists, which takes a full build
if [ $slow -eq 1 ]; then
  expect_fail bypassed_gates_bench 'FAIL gate-level bench [a-z]+ did not pass' -- \
    "$here/run.sh" --top "$faults/bypass/top.v" --part "$faults/bypass/part.v" \
    --out "$faults/bypassed_gates_bench"
fi

if [ $missed -ne 0 ]; then
  echo "faults: $missed check(s) passed on a bad input"
  exit 1
fi
echo "faults: every check failed on its bad input"
