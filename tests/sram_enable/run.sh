#!/bin/bash
# Idle SRAM enable check on the bench's runs
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$repo/build/sta/sram_enable}
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=${JOBS:-4}

# Ports watched: four descriptor, one dwell-record and one queue macro with one port each, and
# four histogram macros with two
expected="RM_IHPSG13_1P_512x64_c2_bm_bist:A:4 RM_IHPSG13_1P_512x32_c2_bm_bist:A:1
RM_IHPSG13_1P_256x32_c2_bm_bist:A:1 RM_IHPSG13_2P_256x32_c2_bm_bist:A:4 RM_IHPSG13_2P_256x32_c2_bm_bist:B:4"

# Read the options
patch_file=""
expect_fail=0
tests="workload partial idle mbist"
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    --tests) tests=$2; shift 2 ;;
    *) echo "usage: $0 [--patch FILE] [--expect-fail] [--tests 'workload partial idle mbist']"; exit 1 ;;
  esac
done
for tool in verilator python3 patch; do
  command -v $tool > /dev/null || { echo "sram_enable: $tool is not installed"; exit 1; }
done

name=rtl
[ -n "$patch_file" ] && name=$(basename "$patch_file" .patch)
dir=$build/$name
rm -rf "$dir"
mkdir -p "$dir"

# Take the design and bench files, and each run's plusargs, from the design file
read_design() {
  python3 - "$repo/design.json" "$1" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] == "files":
    print("\n".join(design["files"] + bench["files"]))
elif sys.argv[2] == "timescale":
    print(bench["timescale"])
elif sys.argv[2] == "period":
    print(design["clocks"][0]["period_ns"])
else:
    for plusargs in bench["plusargs"]:
        if "+test=" + sys.argv[2] in plusargs.split():
            print(plusargs)
            break
PY
}
mapfile -t files < <(read_design files)
timescale=$(read_design timescale)
period=$(read_design period)

# Apply a fault to a copy of rtl/
source_dir=$repo
if [ -n "$patch_file" ]; then
  echo "== applying $(basename "$patch_file") to a copy of rtl/"
  mkdir -p "$dir/src"
  cp -r "$repo/rtl" "$dir/src/"
  patch -s -d "$dir/src" -p1 < "$patch_file"
  source_dir=$dir/src
fi
sources=()
for file in "${files[@]}"; do
  case $file in
    rtl/*) sources+=("$source_dir/$file") ;;
    *) sources+=("$repo/$file") ;;
  esac
done

kit=(
  "$here/cells.sv"
  "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$macros/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$macros/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)

# Build the bench with the monitors bound in
echo "== building the bench with the enable monitors ($name) in $dir"
start=$SECONDS
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --timescale "$timescale" --top-module sram_enable_top --Mdir "$dir/obj" \
    "${kit[@]}" "${sources[@]}" "$here/sram_enable_monitor.sv" "$here/sram_request_monitor.sv" "$here/sram_enable_top.sv" \
    > "$dir/build.log" 2>&1; then
  tail -20 "$dir/build.log"
  echo "== build failed, see $dir/build.log"
  exit 1
fi
echo "== build took $((SECONDS - start)) s"

# Run the tests side by side, from the project's root as the bench expects
cd "$repo"
pids=()
for test in $tests; do
  plusargs=$(read_design "$test")
  if [ -z "$plusargs" ]; then
    echo "== no bench run for test $test in the design file"
    exit 1
  fi
  echo "== running $plusargs"
  # shellcheck disable=SC2086
  (
    code=0
    "$dir/obj/Vsram_enable_top" $plusargs "+period_ns=$period" > "$dir/$test.log" 2>&1 || code=$?
    echo $code > "$dir/$test.status"
  ) &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
done
wait "${pids[@]}"
echo "== runs took $((SECONDS - start)) s with the build"

# Judge each run and the totals by macro port
python3 - "$dir" "$expected" $tests <<'PY' || status=$?
import re, sys
from collections import defaultdict
directory, expected, tests = sys.argv[1], sys.argv[2].split(), sys.argv[3:]
failures = 0
totals = defaultdict(lambda: [0, 0, 0, 0])
summary = re.compile(r"^sram_enable: SUMMARY (\S+) ([AB]) (\S+) cycles (\d+) enables (\d+) bist_enables (\d+) idle (\d+)$")
requests = re.compile(r"^sram_enable: REQUESTS (\S+) accesses (\d+) unrequested (\d+)$")
for test in tests:
    log = open(f"{directory}/{test}.log").read().splitlines()
    code = open(f"{directory}/{test}.status").read().strip()
    passed = any(line.strip() == "BENCH PASS" for line in log) and not any("BENCH FAIL" in line for line in log)
    if code != "0" or not passed:
        print(f"sram_enable: FAIL {test}: the bench did not pass (exit {code}), see {directory}/{test}.log")
        failures += 1
    for line in log:
        if line.startswith("sram_enable: IDLE") or line.startswith("sram_enable: UNREQUESTED"):
            print(f"sram_enable: {test}: {line[len('sram_enable: '):]}")
    # Judge the descriptor stores' accesses against their requests
    stores = 0
    for line in log:
        match = requests.match(line)
        if not match:
            continue
        stores += 1
        path = re.sub(r"^sram_enable_top\.bench\.|\.u_request$", "", match.group(1))
        if int(match.group(3)):
            print(f"sram_enable: FAIL {test}: {path} made {match.group(3)} of {match.group(2)} accesses without a request")
            failures += 1
    if stores != 4:
        print(f"sram_enable: FAIL {test}: {stores} descriptor store monitors reported, 4 expected")
        failures += 1
    seen = defaultdict(int)
    run_enables = defaultdict(int)
    run_idle = 0
    for line in log:
        match = summary.match(line)
        if not match:
            continue
        macro, port, path = match.group(1), match.group(2), match.group(3)
        counts = [int(value) for value in match.group(4, 5, 6, 7)]
        key = (macro, port, re.sub(r"^sram_enable_top\.bench\.|\.u_enable_[ab]$", "", path))
        seen[(macro, port)] += 1
        if counts[0] == 0:
            print(f"sram_enable: FAIL {test}: {key[2]} port {port} saw no clock edge")
            failures += 1
        run_enables[key] += counts[1] + counts[2]
        run_idle += counts[3]
        for index, value in enumerate(counts):
            totals[key][index] += value
    enables = sum(value for (macro, port, path), value in run_enables.items())
    print(f"sram_enable: {test}: {sum(seen.values())} ports, {enables} enable cycles, {run_idle} idle")
    for entry in expected:
        macro, port, count = entry.split(":")
        if seen[(macro, port)] != int(count):
            print(f"sram_enable: FAIL {test}: {seen[(macro, port)]} {macro} port {port} monitors reported, {count} expected")
            failures += 1

print(f"sram_enable: totals over {', '.join(tests)}")
print(f"  {'macro instance':<48} {'port':<4} {'cycles':>10} {'enables':>10} {'BIST':>10} {'idle':>6}")
for key in sorted(totals, key=lambda item: (item[2], item[1])):
    macro, port, path = key
    cycles, enables, bist_enables, idle = totals[key]
    print(f"  {path:<48} {port:<4} {cycles:>10} {enables:>10} {bist_enables:>10} {idle:>6}")
    if idle:
        print(f"sram_enable: FAIL {path} port {port}: {idle} cycles with an enable and no access")
        failures += 1
    if enables == 0:
        print(f"sram_enable: FAIL {path} port {port}: never enabled in functional operation")
        failures += 1
    if "mbist" in tests and bist_enables == 0:
        print(f"sram_enable: FAIL {path} port {port}: never enabled by its BIST engine")
        failures += 1
print(f"sram_enable: {failures} failures")
sys.exit(1 if failures else 0)
PY
status=${status:-0}

if [ $expect_fail -eq 1 ]; then
  if [ "$status" -ne 0 ] && grep -q -E 'sram_enable: (IDLE|UNREQUESTED) ' "$dir"/*.log; then
    echo "== check failed on the fault, as it must"
    exit 0
  fi
  echo "== check did not report the idle enables it was expected to"
  exit 1
fi
if [ "$status" -eq 0 ]; then
  echo "== passed"
  exit 0
fi
echo "== failed"
exit 1
