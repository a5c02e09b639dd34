#!/bin/bash
# Whole sign-off of the three revisions: every stage of the base to GDS and
# the hand-off views, the ECOs eco1 (on the routed base) and eco2 (on the
# routed eco1) with their views, the sign-off command on each, and the
# project's own checks. Takes hours. A stage whose inputs' content is
# unchanged is not redone (scripts/content_stamps.py), so a stopped run goes
# on from its last finished stage. REVISIONS limits the revisions run.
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

REVISIONS=${REVISIONS:-base eco1 eco2}
verdict=0

make final views NUM_CORES="$NUM_CORES" || { echo "signoff: the flow did not reach GDS"; exit 1; }

# The ECO route needs over 30 GB alone, so each revision's layout is made
# before any sign-off run starts, and the sign-off runs follow one another.
for rev in $REVISIONS; do
  [ "$rev" = base ] && continue
  make REV="$rev" eco-final views NUM_CORES="$NUM_CORES" || { echo "signoff: revision $rev did not reach GDS"; exit 1; }
  python3 scripts/frozen_except.py "$rev" || { echo "signoff: no frozen list for $rev"; exit 1; }
done
for rev in $REVISIONS; do
  if [ "$rev" = base ]; then
    signoff run signoff/teulon_urpf.toml --record -j "$NUM_CORES" || verdict=1
  else
    signoff run signoff/teulon_urpf.toml -D rev="$rev" --record -j "$NUM_CORES" || verdict=1
  fi
  own "scan_shift_$rev" make -s scan-shift REV="$rev" NUM_CORES="$NUM_CORES"
  own "rtl_synth_$rev" make -s rtl-synth REV="$rev" NUM_CORES="$NUM_CORES"
done

own floorplan python3 scripts/check_floorplan.py build/base/place/teulon_urpf.odb
own vt_mix python3 scripts/vt_mix.py build/base/final/teulon_urpf.v
own xcheck scripts/reset_xcheck.sh build/base/final/teulon_urpf.v "$log/xcheck"
own clock_report make -s clock-report NUM_CORES="$NUM_CORES"
own ir_tile make -s ir-tile NUM_CORES="$NUM_CORES"

echo "own checks: $failed failed"
[ "$verdict" -eq 0 ] && [ "$failed" -eq 0 ]
