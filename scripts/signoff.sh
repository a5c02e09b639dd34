#!/bin/bash
# Whole sign-off of the base revision: every stage to GDS and the hand-off
# views, the sign-off command, and the project's own checks. Takes hours.
set -uo pipefail
cd "$(dirname "$0")/.."
NUM_CORES=${NUM_CORES:-8}
log=build/signoff-own
mkdir -p "$log"
failed=0

own() {
  local name=$1
  shift
  if "$@" > "$log/$name.log" 2>&1; then
    echo "own: $name passed"
  else
    failed=$((failed + 1))
    echo "own: $name FAILED (see $log/$name.log)"
    tail -n 5 "$log/$name.log" | sed 's/^/    /'
  fi
}

make final views NUM_CORES="$NUM_CORES" || { echo "signoff: the flow did not reach GDS"; exit 1; }

signoff run signoff/teulon_urpf.toml --record -j "$NUM_CORES"
verdict=$?

own floorplan python3 scripts/check_floorplan.py build/base/place/teulon_urpf.odb
own vt_mix python3 scripts/vt_mix.py build/base/final/teulon_urpf.v
own xcheck scripts/reset_xcheck.sh build/base/final/teulon_urpf.v "$log/xcheck"
own scan_shift make -s scan-shift NUM_CORES="$NUM_CORES"
own clock_report make -s clock-report NUM_CORES="$NUM_CORES"
own ir_tile make -s ir-tile NUM_CORES="$NUM_CORES"
own rtl_synth make -s rtl-synth NUM_CORES="$NUM_CORES"

echo "own checks: $failed failed"
[ "$verdict" -eq 0 ] && [ "$failed" -eq 0 ]
