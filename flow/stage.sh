#!/bin/bash
# Runs one flow stage's OpenROAD sessions in order: the stage's script; then, for a stage that repairs the
# test modes' hold in sessions of their own, one session a mode; then, for the routed repair, the last
# repair's rounds, one a session, until a round reports that it is done.
#
# Each finished session is written to the stage's progress file (STAGE.progress), headed by the stage's
# key. When make stops inside a stage (a failed session, or the end of a working session that stops all
# runs), the file stays, the key rule touches the key so that make runs the stage again, and this script
# goes on from the first session that did not finish, provided that the key and the stage's database are
# still there. Otherwise it starts the stage from its first session. A finished stage removes the file.
#
# Usage: BUILD=build/flow OPENROAD="openroad ..." flow/stage.sh LEVEL STAGE CORNERS SCRIPT \
#          [MODE_SCRIPT "MODES" [FINAL_SCRIPT]]
set -o pipefail
if [ $# -lt 4 ]; then
  echo "stage: usage: flow/stage.sh LEVEL STAGE CORNERS SCRIPT [MODE_SCRIPT MODES [FINAL_SCRIPT]]"; exit 2
fi
level=$1 stage=$2 corners=$3 script=$4 mode_script=${5:-} modes=${6:-} final_script=${7:-}
: "${BUILD:?stage: BUILD is not set}" "${OPENROAD:?stage: OPENROAD is not set}"
dir=$BUILD/$level
progress=$dir/$stage.progress
key=$(cat "$dir/$stage.key") || { echo "stage: no key $dir/$stage.key"; exit 1; }

if [ -f "$progress" ] && [ "$(head -n 1 "$progress")" = "$key" ] && [ -f "$dir/$stage.odb" ]; then
  echo "stage $level $stage: goes on; finished before: $(tail -n +2 "$progress" | tr '\n' ' ')"
else
  echo "$key" > "$progress"
fi

# session NAME LOG SCRIPT VAR=VALUE...: one OpenROAD session, unless it finished before with this key
session() {
  local name=$1 log=$2 tcl=$3
  shift 3
  if tail -n +2 "$progress" | grep -qx "$name"; then
    echo "stage $level $stage: session $name finished before, its database kept"
    return 0
  fi
  env LEVEL="$level" "$@" $OPENROAD "$tcl" 2>&1 | tee "$log" || return 1
  echo "$name" >> "$progress"
}

session "$stage" "$dir/$stage.log" "$script" CORNERS="$corners" || exit 1
if [ -n "$mode_script" ]; then
  for mode in $modes; do
    session "mode_$mode" "$dir/${stage}_$mode.log" "$mode_script" CORNERS="$corners" MODE="$mode" STAGE="$stage" \
      || exit 1
  done
fi
if [ -n "$final_script" ]; then
  for round in 1 2 3 4; do
    session "final_$round" "$dir/${stage}_final_$round.log" "$final_script" CORNERS="$corners" ROUND="$round" \
      || exit 1
    grep -q "^${stage}_final: done" "$dir/${stage}_final_$round.log" && break
  done
fi
# The database is the stage's target: newer than the key, which make touched when the stage went on
touch "$dir/$stage.odb"
rm -f "$progress"
