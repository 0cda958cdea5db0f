#!/bin/bash
# Port slacks of the standalone SDC against the working SDC
# Usage: flow/views_check_sdc.sh [--sdc-dir DIR] [--expect-fail] LEVEL MODE...
set -euo pipefail

views=${VIEWS:-build/views}
openroad=${VIEWS_OPENROAD:-openroad -no_init -exit -threads 4}
corners=${CHECK_CORNERS:-slow typ fast}
tolerance_ps=1.0
expect_fail=0
while [ $# -gt 0 ]; do
  case $1 in
    --sdc-dir) sdc_dir=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) break ;;
  esac
done
level=$1
shift
design=rdet_$level
work=$views/work
sdc_dir=${sdc_dir:-$views/$design}
mkdir -p $work $views/log

# Compare two slack lists port by port; an infinite slack must stay infinite
compare() {
  awk -v tolerance=$tolerance_ps -v label="$1" '
    FNR == NR { setup[$1] = $2; hold[$1] = $3; next }
    function delta(a, b) {
      if (a == "INF" || b == "INF") return (a == b) ? 0 : 1e9
      return (a - b) * 1000.0
    }
    {
      ports++
      if (!($1 in setup)) { missing++; print "  " $1 ": not in the working SDC'"'"'s list"; next }
      ds = delta($2, setup[$1]); dh = delta($3, hold[$1])
      if (ds < 0) ds = -ds
      if (dh < 0) dh = -dh
      if (ds > worst_setup) { worst_setup = ds; setup_port = $1 }
      if (dh > worst_hold) { worst_hold = dh; hold_port = $1 }
      if (ds > tolerance || dh > tolerance) {
        failed++
        if (failed <= 10) printf "  %s: setup %s against %s, hold %s against %s\n", $1, $2, setup[$1], $3, hold[$1]
      }
    }
    END {
      printf "%s: %d ports, setup within %.3f ps (%s), hold within %.3f ps (%s)", label, ports,
        worst_setup, setup_port == "" ? "all equal" : setup_port, worst_hold, hold_port == "" ? "all equal" : hold_port
      if (failed + missing > 0) { printf ", %d ports differ by more than %.1f ps\n", failed + missing, tolerance; exit 1 }
      printf ", pass\n"
    }' "$2" "$3"
}

failed=0
for mode in "$@"; do
  for corner in $corners; do
    standalone=$sdc_dir/${design}_${mode}_$corner.sdc
    working=$work/${design}_${mode}_$corner.slacks
    if [ ! -s "$working" ]; then
      echo "check-sdc: $working is missing; run make views first"
      exit 1
    fi
    dump=$work/${design}_${mode}_${corner}_standalone
    echo "check-sdc: $design $mode $corner, timing $standalone"
    LEVEL=$level CORNER=$corner SDC=$standalone DUMP=$dump VIEWS_OUT=$views/$design \
      $openroad flow/views_mode.tcl > $views/log/check_${design}_${mode}_$corner.log 2>&1 \
      || { tail -20 $views/log/check_${design}_${mode}_$corner.log; exit 1; }
    compare "check-sdc: $design $mode $corner" $working $dump.slacks || failed=1
  done
done

if [ $expect_fail = 1 ]; then
  if [ $failed = 1 ]; then
    echo "check-sdc: the check failed on the bad SDC, as it must"
    exit 0
  fi
  echo "check-sdc: the check passed on a bad SDC"
  exit 1
fi
if [ $failed = 1 ]; then
  echo "check-sdc: the standalone SDC of $design does not reproduce the working port slacks"
  exit 1
fi
echo "check-sdc: every port slack of $design within $tolerance_ps ps"
