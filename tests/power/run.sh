#!/bin/bash
# Power ratios and clock gating of the flat top
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
gatesim=$repo/tests/gatesim
usage="usage: $0 [--top NETLIST] [--part NETLIST] [--top-spef SPEF] [--part-spef SPEF] [--out DIR]
       [--activity WINDOW=SAIF]... [--windows FILE] [--scope SCOPE] [--builds DIR] [--gating-only]"

# Limits
idle_limit=0.15
partial_limit=0.40
gated_limit=0.90
annotated_limit=0.99

# Simulation
segment_ns=450000
parallel=4

# Read the options
top=$repo/build/flow/top/final.v
part=$repo/build/flow/part/final.v
top_spef=""
part_spef=""
out=$repo/build/power/run
builds=""
scope=TOP/rdet_tb/dut
windows_file=""
gating_only=0
declare -A given
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --part) part=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --part-spef) part_spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --activity) given[${2%%=*}]=${2#*=}; shift 2 ;;
    --windows) windows_file=$2; shift 2 ;;
    --scope) scope=$2; shift 2 ;;
    --builds) builds=$2; shift 2 ;;
    --gating-only) gating_only=1; shift ;;
    *) echo "$usage"; exit 1 ;;
  esac
done
windows=(workload partial idle)
failures=()
fail() {
  echo "power: FAIL $*"
  failures+=("$*")
}
below() {
  python3 -c 'import sys; sys.exit(0 if float(sys.argv[1]) < float(sys.argv[2]) else 1)' "$1" "$2"
}
finish() {
  echo
  if [ ${#failures[@]} -ne 0 ]; then
    echo "POWER FAIL (${#failures[@]} failed checks)"
    printf '  %s\n' "${failures[@]}"
    exit 1
  fi
  echo "POWER PASS"
  exit 0
}

# Check the tools and inputs
for tool in sta verilator yosys python3; do
  command -v $tool > /dev/null || { fail "$tool is not installed"; finish; }
done
for file in "$top" "$part" ${top_spef:+"$top_spef"} ${part_spef:+"$part_spef"} ${given[@]+"${given[@]}"}; do
  [ -f "$file" ] || fail "input $file not found"
done
for name in ${!given[@]}; do
  [[ " ${windows[*]} " == *" $name "* ]] || fail "no window named $name"
done
[ ${#failures[@]} -eq 0 ] || finish
top=$(realpath "$top")
part=$(realpath "$part")
mkdir -p "$out"
out=$(cd "$out" && pwd)
exec > >(tee "$out/run.log") 2>&1
builds=${builds:-$out}
mkdir -p "$builds"
builds=$(cd "$builds" && pwd)
cd "$repo"
export TMPDIR=${TMPDIR:-/tmp}
echo "power: top $top"
echo "power: partition $part"
echo "power: results in $out"

macros=$(awk '$1 ~ /^RM_IHPSG13_/ {print $1}' "$top" "$part" | sort -u | tr '\n' ' ')
if [ -z "$macros" ]; then
  fail "no SRAM macro in the netlists"
  finish
fi
export TOP_NETLIST=$top PART_NETLIST=$part MACROS=$macros

# Count the flops behind clock gates
echo "== clock gating"
start=$SECONDS
sta -no_init -no_splash -threads 1 -exit "$here/gating.tcl" > "$out/gating.log" 2>&1
status=$?
grep '^gating:' "$out/gating.log"
result=$(grep '^RESULT ' "$out/gating.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$result" ] || grep -q -E '^(Error|Warning)' "$out/gating.log"; then
  grep -E '^(Error|Warning|gating:)' "$out/gating.log" | tail -5
  fail "gating count did not finish, see $out/gating.log"
else
  gating_share=$(python3 - "$result" "$gated_limit" <<'EOF'
import sys
fields = dict(item.split("=") for item in sys.argv[1].split()[1:])
limit = float(sys.argv[2])
share = int(fields["gated"]) / int(fields["total"])
print(f"{share:.4f}")
for level, count in fields.items():
    if "/" in count:
        gated, total = map(int, count.split("/"))
        if gated < limit * total:
            print(f"LOW {level} {gated}/{total}")
EOF
)
  flat_share=$(echo "$gating_share" | head -1)
  echo "power: gating took $((SECONDS - start)) s"
  if below "$flat_share" $gated_limit; then
    fail "flops behind a clock gate, flat: $flat_share, under $gated_limit"
  fi
  while read -r _ level count; do
    fail "flops of $level behind a gate of their own level: $count, under $gated_limit"
  done < <(echo "$gating_share" | grep '^LOW')
fi
[ $gating_only -eq 1 ] && finish

# Find each window in an RTL run of the bench, unless given
declare -A window_start window_end
read_figures() {
  local log=$1 name=$2
  window_start[$name]=$(sed -n "s/^FIGURE ${name}_start_ns \([0-9]*\)$/\1/p" "$log" | tail -1)
  window_end[$name]=$(sed -n "s/^FIGURE ${name}_end_ns \([0-9]*\)$/\1/p" "$log" | tail -1)
}
simulate=()
for name in "${windows[@]}"; do
  [ -n "${given[$name]:-}" ] || simulate+=("$name")
done
mkdir -p "$out/activity"
if [ ${#simulate[@]} -ne 0 ]; then
  if [ -n "$windows_file" ]; then
    echo "== windows from $windows_file"
    for name in "${simulate[@]}"; do
      read_figures "$windows_file" "$name"
    done
  else
    echo "== windows from the RTL"
    start=$SECONDS
    "$gatesim/build.sh" --rtl --out "$builds/rtl" || { fail "RTL build failed"; finish; }
    mkdir -p "$out/rtl_runs"
    jobs=()
    for name in "${simulate[@]}"; do
      "$builds/rtl/obj/Vsim" +test=$name +case_dir="$repo/tests/cases" > "$out/rtl_runs/$name.log" 2>&1 &
      jobs+=($!)
    done
    wait "${jobs[@]}"
    for name in "${simulate[@]}"; do
      grep -q '^BENCH PASS' "$out/rtl_runs/$name.log" || fail "RTL bench $name did not pass"
      read_figures "$out/rtl_runs/$name.log" "$name"
    done
    echo "power: RTL windows took $((SECONDS - start)) s"
  fi
  found=0
  for name in "${simulate[@]}"; do
    if [ -z "${window_start[$name]}" ] || [ -z "${window_end[$name]}" ]; then
      fail "no window for $name"
    else
      echo "power: $name window ${window_start[$name]} to ${window_end[$name]} ns"
      found=$((found + 1))
    fi
  done
  [ $found -eq ${#simulate[@]} ] || finish

  # Simulate each window on the flat gate-level design, recording its activity
  echo "== gate-level simulation"
  start=$SECONDS
  "$gatesim/build.sh" --top "$top" --part "$part" --out "$builds/gate" || { fail "gate-level build failed"; finish; }
  echo "power: gate-level build took $((SECONDS - start)) s"
  # Split each window into segments traced by separate runs, at most four at once, because tracing
  # takes most of a run's time. The segments' activity is summed afterwards.
  start=$SECONDS
  mkdir -p "$out/gate_runs"
  rm -f "$out"/gate_runs/*
  runs=()
  for name in "${simulate[@]}"; do
    from_ns=${window_start[$name]}
    to_ns=${window_end[$name]}
    count=$(( (to_ns - from_ns + segment_ns - 1) / segment_ns ))
    for ((k = 0; k < count; k++)); do
      runs+=("$name $k $((from_ns + (to_ns - from_ns) * k / count)) $((from_ns + (to_ns - from_ns) * (k + 1) / count))")
    done
  done
  pids=()
  for run in "${runs[@]}"; do
    read -r name k from_ns to_ns <<< "$run"
    while [ ${#pids[@]} -ge $parallel ]; do
      wait -n "${pids[@]}"
      alive=()
      for pid in "${pids[@]}"; do
        kill -0 "$pid" 2> /dev/null && alive+=("$pid")
      done
      pids=("${alive[@]}")
    done
    echo "power: simulating $name segment $k, $from_ns to $to_ns ns"
    "$builds/gate/obj/Vsim" +test=$name +case_dir="$repo/tests/cases" +saif="$out/gate_runs/$name.$k.saif" \
      +saif_start_ns=$from_ns +saif_end_ns=$to_ns > "$out/gate_runs/$name.$k.log" 2>&1 &
    pids+=($!)
  done
  wait "${pids[@]}"
  echo "power: gate-level runs took $((SECONDS - start)) s"

  # Check each run and sum its window's segments
  written=0
  for name in "${simulate[@]}"; do
    traces=()
    for log in "$out/gate_runs/$name".*.log; do
      trace=${log%.log}.saif
      grep -E '^(gatesim:|FIGURE|BENCH)' "$log" | sed "s/^/   $(basename "$log" .log): /"
      grep -q '^BENCH PASS' "$log" || { fail "gate-level bench $name did not pass, see $log"; continue; }
      grep -q '^gatesim: activity window closes' "$log" || { fail "no activity window closed in $log"; continue; }
      simulated_start=$(sed -n "s/^FIGURE ${name}_start_ns \([0-9]*\)$/\1/p" "$log" | tail -1)
      simulated_end=$(sed -n "s/^FIGURE ${name}_end_ns \([0-9]*\)$/\1/p" "$log" | tail -1)
      if [ "$simulated_start" != "${window_start[$name]}" ] || [ "$simulated_end" != "${window_end[$name]}" ]; then
        fail "gate-level $name window $simulated_start to $simulated_end ns is not the recorded ${window_start[$name]} to ${window_end[$name]} ns"
        continue
      fi
      traces+=("$trace" "$trace.first")
    done
    [ ${#traces[@]} -eq $((2 * $(ls "$out/gate_runs/$name".*.log | wc -l))) ] || continue
    if python3 "$gatesim/saif_window.py" --names "$builds/gate/netlist/instances.json" \
        --out "$out/activity/$name.saif" "${traces[@]}"; then
      written=$((written + 1))
    else
      fail "activity of $name not written"
    fi
  done
  [ $written -eq ${#simulate[@]} ] || finish
fi
for name in ${!given[@]}; do
  cp "${given[$name]}" "$out/activity/$name.saif"
  echo "power: $name activity from ${given[$name]}"
done

# Analyse each window at the typical corner
echo "== power at the typical corner"
start=$SECONDS
export SCOPE=$scope TOP_SPEF=${top_spef:+$(realpath "$top_spef")} PART_SPEF=${part_spef:+$(realpath "$part_spef")}
jobs=()
for name in "${windows[@]}"; do
  SAIF=$out/activity/$name.saif WINDOW=$name \
    sta -no_init -no_splash -threads 1 -exit "$here/power.tcl" > "$out/power_$name.log" 2>&1 &
  jobs+=($!)
done
wait "${jobs[@]}"
echo "power: analysis took $((SECONDS - start)) s"
declare -A standard annotated_share
for name in "${windows[@]}"; do
  log=$out/power_$name.log
  grep '^power:' "$log"
  result=$(grep '^RESULT ' "$log" | tail -1)
  if [ -z "$result" ] || grep -q -E '^(Error|Warning)' "$log"; then
    grep -E '^(Error|Warning)' "$log" | head -5
    fail "power of $name not reported, see $log"
    continue
  fi
  standard[$name]=$(echo "$result" | sed -n 's/.* standard_w=\([^ ]*\).*/\1/p')
  annotated=$(echo "$result" | sed -n 's/.* annotated=\([0-9]*\).*/\1/p')
  unannotated=$(echo "$result" | sed -n 's/.* unannotated=\([0-9]*\).*/\1/p')
  annotated_share[$name]=$(python3 -c "print(f'{$annotated / max(1, $annotated + $unannotated):.4f}')")
  echo "power: $name activity annotates $annotated of $((annotated + unannotated)) pins (${annotated_share[$name]})"
  if below "${annotated_share[$name]}" $annotated_limit; then
    fail "$name activity annotates ${annotated_share[$name]} of the pins, under $annotated_limit"
  fi
done
[ -n "${standard[workload]:-}" ] || finish

# Compare with full load
echo "== ratios"
for pair in "idle $idle_limit" "partial $partial_limit"; do
  read -r name limit <<< "$pair"
  [ -n "${standard[$name]:-}" ] || continue
  ratio=$(python3 -c "print(f'{${standard[$name]} / ${standard[workload]}:.4f}')")
  printf 'power: %-8s %.4f mW against full load %.4f mW, ratio %s (limit %s)\n' "$name" \
    "$(python3 -c "print(${standard[$name]} * 1e3)")" "$(python3 -c "print(${standard[workload]} * 1e3)")" \
    "$ratio" "$limit"
  if below "$limit" "$ratio"; then
    fail "$name power is $ratio of full load, over $limit"
  fi
done
finish
