#!/bin/bash
# Teulon-URPF ECO route: detailed route of the changed nets only
#
# The router routes every net that has a guide and takes the wires of the
# others as unguided, so on the edited layout it rerouted the whole block
# (run 33's first attempts). Here the routed nets outside the changed set
# become special nets in a scratch copy, which the router takes as fixed; it
# routes the changed nets there. A held net that the router's violations
# name (a new cell's pin under its wire) is routed again in the next round,
# up to three rounds. The routes are then spliced into the full layout's DEF,
# which is read back into a database.
# The held nets keep the wires of START.odb, the routed layout before the
# edits, since a session that extracts parasitics before writing its
# database drops the router's patches.
# Usage: eco_route.sh IN.odb CHANGED_NETS OUT.odb WORK_DIR START.odb
set -euo pipefail
in=$1 changed=$2 out=$3 work=$4 start=$5
mkdir -p "$work"
OPENROAD=${OPENROAD_EXE:-openroad}
threads=${NUM_CORES:-8}
ECO_IN=$in ECO_FULL_DEF=$work/full.def \
  $OPENROAD -no_init -no_splash -threads "$threads" -exit -log "$work/write.log" flow/scripts/eco_route_write.tcl
ECO_IN=$start ECO_FULL_DEF=$work/start.def \
  $OPENROAD -no_init -no_splash -threads "$threads" -exit -log "$work/write_start.log" flow/scripts/eco_route_write.tcl
cp "$changed" "$work/changed_0.txt"
round=0
while true; do
  round=$((round + 1))
  python3 scripts/eco_route_def.py hold --wires "$work/start.def" "$work/full.def" "$work/changed_$((round - 1)).txt" \
    "$work/held.def" \
    | tee "$work/hold_$round.log"
  ECO_HELD_DEF=$work/held.def ECO_ROUTED_DEF=$work/routed.def ECO_WORK=$work \
    $OPENROAD -no_init -no_splash -threads "$threads" -exit -log "$work/scratch_$round.log" flow/scripts/eco_route_scratch.tcl
  status=0
  python3 scripts/eco_route_def.py blame --full "$work/full.def" "$work/route_drc.rpt" "$work/changed_$((round - 1)).txt" \
    "$work/changed_$round.txt" | tee "$work/blame_$round.log" || status=$?
  if [ "$status" -eq 0 ]; then
    break
  fi
  if [ "$status" -ne 3 ] || [ "$round" -ge 3 ]; then
    echo "eco route: the router left violations after round $round (see $work/route_drc.rpt)"
    exit 1
  fi
done
python3 scripts/eco_route_def.py splice --wires "$work/start.def" "$work/full.def" "$work/routed.def" \
  "$work/changed_$round.txt" "$work/spliced.def" | tee "$work/splice.log"
ECO_SPLICED_DEF=$work/spliced.def ECO_OUT=$out ECO_WORK=$work \
  $OPENROAD -no_init -no_splash -threads "$threads" -exit -log "$work/read.log" flow/scripts/eco_route_read.tcl
