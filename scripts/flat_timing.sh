#!/bin/bash
# Flat timing across the top and its partitions
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
export TMPDIR=/tmp

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [options]
  --top-netlist FILE     top netlist (default build/signoff/rdet_top/layout/final.v)
  --part-netlist FILE    partition netlist, module rdet_part (default build/signoff/rdet_part/layout/final.v)
  --top-db FILE          write the top netlist from this database instead
  --part-db FILE         write the partition netlist from this database instead
  --top-spef PATTERN     top parasitics, CORNER replaced by the corner's full name (slow_1p08V_125C,
                         fast_1p32V_m40C), none, or extract (with --top-db)
  --part-spef PATTERN    partition parasitics, read once for each partition, none, or extract (with --part-db)
  --placed               both netlists from build/flow/{top,part}/place.odb, no parasitics
  --clocks KIND          ideal or propagated (default propagated with both parasitics, else ideal)
  --cells SOURCE         standard-cell Liberty: signoff (the platform's copy that sign-off reads, default)
                         or kit (the kit's own release in PDK_ROOT)
  --modes LIST           default "func shift mbist"
  --corners LIST         default "slow fast"
  --sdc FILE             read this SDC in place of each mode's own
  --paths N              boundary paths listed per check (default 10)
  --out DIR              default build/sta/flat
  --expect-fail CHECK    pass only if every session fails CHECK (setup, hold or unconstrained)
EOF
  exit 1
}

# Read the options
top_netlist=build/signoff/rdet_top/layout/final.v
part_netlist=build/signoff/rdet_part/layout/final.v
top_db=""
part_db=""
top_spef=build/signoff/rdet_top/parasitics/CORNER.spef
part_spef=build/signoff/rdet_part/parasitics/CORNER.spef
clocks=""
cells=signoff
modes="func shift mbist"
corners="slow fast"
sdc_override=""
paths=10
out=build/sta/flat
expect_fail=""
jobs=4
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || [ "$1" = --placed ] || usage
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-db) top_db=$2; shift 2 ;;
    --part-db) part_db=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --part-spef) part_spef=$2; shift 2 ;;
    --placed) top_db=build/flow/top/place.odb; part_db=build/flow/part/place.odb
              top_spef=none; part_spef=none; shift ;;
    --clocks) clocks=$2; shift 2 ;;
    --cells) cells=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --sdc) sdc_override=$2; shift 2 ;;
    --paths) paths=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --expect-fail) expect_fail=$2; shift 2 ;;
    *) usage ;;
  esac
done
case $cells in
  signoff|kit) ;;
  *) echo "flat: --cells takes signoff or kit"; exit 1 ;;
esac
case $expect_fail in
  ""|setup|hold|unconstrained) ;;
  *) echo "flat: --expect-fail takes setup, hold or unconstrained"; exit 1 ;;
esac
for tool in sta openroad; do
  command -v $tool > /dev/null || { echo "flat: $tool is not installed"; exit 1; }
done
mkdir -p "$out"

# Write netlists, and parasitics where asked, from databases, read-only
# One extraction serves both corners, as in the flow's own views.
write_netlist() {
  local database=$1 netlist=$2 spef=$3
  [ -f "$database" ] || { echo "flat: no database $database"; exit 1; }
  echo "flat: writing $netlist${spef:+ and $spef} from $database"
  if ! DATABASE=$database NETLIST=$netlist SPEF=$spef openroad -no_init -exit -threads 4 \
      "$repo/scripts/flat_timing.tcl" > "$netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
    tail -5 "$netlist.log"
    echo "flat: writing from $database failed"
    exit 1
  fi
}
if [ -n "$top_db" ]; then
  top_netlist=$out/rdet_top.v
  spef=""
  [ "$top_spef" = extract ] && top_spef=$out/rdet_top.spef && spef=$top_spef
  write_netlist "$top_db" "$top_netlist" "$spef"
fi
if [ -n "$part_db" ]; then
  part_netlist=$out/rdet_part.v
  spef=""
  [ "$part_spef" = extract ] && part_spef=$out/rdet_part.spef && spef=$part_spef
  write_netlist "$part_db" "$part_netlist" "$spef"
fi
if [ "$top_spef" = extract ] || [ "$part_spef" = extract ]; then
  echo "flat: extract needs the level's database (--top-db, --part-db)"
  exit 1
fi

# Check every input before the first session
corner_name() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    fast) echo fast_1p32V_m40C ;;
  esac
}

missing=0
need() {
  if [ ! -f "$1" ]; then
    echo "flat: missing $1"
    missing=1
  fi
}
need "$top_netlist"
need "$part_netlist"
for corner in $corners; do
  case $corner in
    slow|fast) ;;
    *) echo "flat: no corner $corner"; exit 1 ;;
  esac
  [ "$top_spef" = none ] || need "${top_spef//CORNER/$(corner_name $corner)}"
  [ "$part_spef" = none ] || need "${part_spef//CORNER/$(corner_name $corner)}"
done
for mode in $modes; do
  need "${sdc_override:-constraints/rdet_top_$mode.sdc}"
done
[ $missing -eq 0 ] || exit 1

if [ -z "$clocks" ]; then
  clocks=ideal
  [ "$top_spef" != none ] && [ "$part_spef" != none ] && clocks=propagated
fi
case $clocks in
  ideal) propagated=0 ;;
  propagated) propagated=1 ;;
  *) echo "flat: --clocks takes ideal or propagated"; exit 1 ;;
esac
echo "flat: top $top_netlist, partition $part_netlist"
echo "flat: top parasitics $top_spef, partition parasitics $part_spef, clocks $clocks, cells from $cells"

# Run one session for each mode and corner, four at a time
# A session takes a few minutes, so one that runs for half an hour has gone wrong.
session_limit=1800
start=$SECONDS
sessions=()
for mode in $modes; do
  for corner in $corners; do
    session=${mode}_$corner
    sessions+=("$session")
    top_file=""
    part_file=""
    [ "$top_spef" = none ] || top_file=${top_spef//CORNER/$(corner_name $corner)}
    [ "$part_spef" = none ] || part_file=${part_spef//CORNER/$(corner_name $corner)}
    echo "flat: starting $mode at $corner"
    rm -f "$out/$session.log" "$out/$session.status"
    (
      code=0
      begun=$SECONDS
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist \
        FLAT_TOP_SPEF=$top_file FLAT_PART_SPEF=$part_file FLAT_PROPAGATED=$propagated FLAT_PATHS=$paths \
        FLAT_CELLS=$cells FLAT_SDC=${sdc_override:-constraints/rdet_top_$mode.sdc} FLAT_LOG=$out/$session.log \
        timeout $session_limit sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
        > "$out/$session.log" 2>&1 || code=$?
      echo $code > "$out/$session.status"
      if [ $code -eq 124 ]; then
        echo "flat: $mode at $corner timed out after $session_limit s"
      else
        echo "flat: $mode at $corner finished in $((SECONDS - begun)) s (exit $code)"
      fi
    ) &
    while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
      sleep 2
    done
  done
done
wait
echo "flat: sessions took $((SECONDS - start)) s"

# Collect each session's figures
failures=0
printf '\n%-6s %-5s %9s %10s %9s %10s %14s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unconstrained verdict
for session in "${sessions[@]}"; do
  log=$out/$session.log
  if [ ! -s "$log" ] || [ ! -s "$out/$session.status" ]; then
    printf '%-6s %-5s %s\n' "${session%_*}" "${session#*_}" "FAIL, no log or exit status in $out"
    failures=$((failures + 1))
    continue
  fi
  code=$(cat "$out/$session.status")
  result=$(grep '^flat: RESULT ' "$log" || true)
  if [ -z "$result" ]; then
    why="exit $code"
    [ "$code" -eq 124 ] && why="timed out"
    printf '%-6s %-5s %s\n' "${session%_*}" "${session#*_}" "FAIL, no result ($why), see $log"
    grep -E '^flat: ERROR|^Error' "$log" | head -3 | sed 's/^/    /'
    failures=$((failures + 1))
    continue
  fi
  read -r _ _ mode corner _ setup_wns setup_tns _ hold_wns hold_tns _ unconstrained <<< "$result"
  verdict=pass
  if [ "$code" -ne 0 ] || grep -q -E '^Error|^flat: ERROR|^flat: FAIL' "$log"; then
    verdict=FAIL
    failures=$((failures + 1))
  fi

  # Count STA errors, constraints that match nothing and missing path reports
  # Each session reports the worst setup and hold path of the design and of the partition pins.
  errors=$(grep -c -E '^Error|^\[ERROR' "$log" || true)
  unmatched=$(grep -c -E '^Warning.*(not found|matches nothing|not connected)' "$log" || true)
  reports=$(grep -c '^Startpoint: ' "$log" || true)
  boundary=$(grep -c -E '^flat: worst (setup|hold) slack at the partition pins' "$log" || true)
  if [ "$errors" -ne 0 ] || [ "$unmatched" -ne 0 ]; then
    [ "$verdict" = FAIL ] || failures=$((failures + 1))
    verdict="FAIL ($errors errors, $unmatched unmatched objects)"
  elif [ "$reports" -lt 4 ] || [ "$boundary" -ne 2 ]; then
    [ "$verdict" = FAIL ] || failures=$((failures + 1))
    verdict="FAIL ($reports of 4 path reports, $boundary of 2 boundary lists)"
  fi
  printf '%-6s %-5s %9.3f %10.3f %9.3f %10.3f %14d  %s\n' "$mode" "$corner" "$setup_wns" "$setup_tns" \
    "$hold_wns" "$hold_tns" "$unconstrained" "$verdict"
done
echo
echo "flat: logs and path reports in $out"

# Show the check failing on a bad input
if [ -n "$expect_fail" ]; then
  for session in "${sessions[@]}"; do
    case $expect_fail in
      setup|hold) pattern="^flat: FAIL $expect_fail WNS" ;;
      unconstrained) pattern="^flat: FAIL [0-9]+ unconstrained" ;;
    esac
    if ! grep -q -E "$pattern" "$out/$session.log"; then
      echo "flat: $session did not fail $expect_fail on the bad input"
      exit 1
    fi
  done
  echo "flat: every session failed $expect_fail on the bad input, as it must"
  exit 0
fi

if [ $failures -ne 0 ]; then
  echo "flat: FAIL, $failures of ${#sessions[@]} sessions"
  exit 1
fi
echo "flat: PASS, ${#sessions[@]} sessions"
