#!/bin/bash
# What OpenROAD's check_antennas (sign-off's antenna check) reads of a hardened block's pin
# A probe, not a check: an inverter drives pin A of a 40 x 40 um block through 24 um2 of Metal2 at the
# block and 120 um2 of Metal3 (tests/antenna/block_pin.def); the block's abstract states different antenna
# figures in each case, and the check's verdict and Metal2 ratio are printed for each. The last two cases
# state 0.5 um2 of gate (a Metal2 ratio of 48), without and with an ANTENNAMAXAREACAR of 180 inside the
# block, which would put the cumulative ratio at 228 if the check added it.
# Usage: tests/antenna/block_pin.sh [OUTDIR]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=$(realpath -m "${1:-build/antenna/block_pin}")
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
declare -A cases=(
  [none]=""
  [gate]="    ANTENNAGATEAREA 0.05 ;"
  [gate_partial_metal]=$'    ANTENNAPARTIALMETALAREA 100 LAYER Metal2 ;\n    ANTENNAGATEAREA 0.05 ;'
  [gate_diff]=$'    ANTENNADIFFAREA 1.0 ;\n    ANTENNAGATEAREA 0.05 ;'
  [gate_diff_on_metal4]=$'    ANTENNADIFFAREA 1.0 LAYER Metal4 ;\n    ANTENNAGATEAREA 0.05 ;'
  [gate_on_metal4]="    ANTENNAGATEAREA 0.05 LAYER Metal4 ;"
  [gate_two_layers]=$'    ANTENNAGATEAREA 0.05 LAYER Metal2 ;\n    ANTENNAGATEAREA 0.1 LAYER Metal4 ;'
  [gate_maxcar]=$'    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA 0.5 LAYER Metal2 ;\n      ANTENNAMAXAREACAR 180 LAYER Metal2 ;'
  [gate_no_maxcar]=$'    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA 0.5 LAYER Metal2 ;'
)
for name in none gate gate_partial_metal gate_diff gate_diff_on_metal4 gate_on_metal4 gate_two_layers \
    gate_no_maxcar gate_maxcar; do
  {
    printf 'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\nMACRO tblk\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n'
    printf '  SIZE 40 BY 40 ;\n  PIN A\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n'
    [ -n "${cases[$name]}" ] && printf '%s\n' "${cases[$name]}"
    printf '    PORT\n      LAYER Metal2 ;\n        RECT 0.0 19.9 0.2 20.1 ;\n    END\n  END A\n'
    printf '  OBS\n    LAYER Metal1 ;\n      RECT 1 1 39 39 ;\n  END\nEND tblk\nEND LIBRARY\n'
  } > "$out/$name.lef"
  cat > "$out/$name.tcl" <<TCL
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_lef $out/$name.lef
read_def $here/block_pin.def
check_antennas -verbose
TCL
  openroad -no_init -exit "$out/$name.tcl" > "$out/$name.log" 2>&1 || { tail "$out/$name.log"; exit 1; }
  ratio=$(awk '/Layer: Metal2/ {m=1} m && /Cumulative area ratio/ {print $4; exit}' "$out/$name.log")
  verdict=$(grep -o 'Found [0-9]* net violations' "$out/$name.log") || { echo "block_pin: $name: no verdict"; exit 1; }
  printf '%-22s %-26s Metal2 cumulative ratio %s\n' "$name" "$verdict" "${ratio:--}"
done
