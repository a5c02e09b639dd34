#!/bin/bash
# Continuous integration: model, bench, coverage and mutants of every
# revision, own checks and the flow through global placement with its early
# sign-off.
# Prints one line per step.
set -uo pipefail
cd "$(dirname "$0")/.."
NUM_CORES=${NUM_CORES:-7}
log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log/$name.log:"
    tail -n 15 "$log/$name.log" | sed 's/^/    /'
  fi
}

# a check that must fail on a bad input, and for the stated reason
fails_with() {
  local reason=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "$output"
    echo "expected a failure, got a pass"
    return 1
  fi
  echo "$output"
  grep -q -- "$reason" <<< "$output"
}

# a database with one channel narrowed must fail the floorplan check
bad_floorplan() {
  BAD_ODB=build/ci/narrow_channel.odb openroad -no_init -no_splash -exit tests/cases/bad/narrow_channel.tcl &&
    fails_with "FAIL  channel width" python3 scripts/check_floorplan.py build/ci/narrow_channel.odb --netlist build/base/synth/teulon_urpf.v
}

signoff_only() {
  local out=$1
  shift
  signoff run signoff/teulon_urpf.toml --only "$1" --out "$out" -j "$NUM_CORES"
}

# reference model and test cases
step model python3 model/test_model.py
step cases python3 model/make_cases.py --check

# own checks, each seen to fail on a bad input
step xcheck_bad fails_with "XCHECK FAIL" scripts/reset_xcheck.sh tests/cases/bad/unreset_ready.v build/ci/xcheck_bad
step vt_mix_bad fails_with "vt_mix FAIL: SLVT 50.00%" python3 scripts/vt_mix.py tests/cases/bad/slvt_heavy.v

# The flow through global placement runs beside the bench, on its own half
# of the cores, and reports its steps when both are done.
flow_branch() {
  step flow make -s place-global NUM_CORES="$NUM_CORES"
  step early signoff run signoff/teulon_urpf.toml --early build/base/place/teulon_urpf_global.odb --out build/signoff/ci-early -j "$NUM_CORES"
  step floorplan python3 scripts/check_floorplan.py build/base/place/teulon_urpf_global.odb
  step floorplan_bad bad_floorplan
  step scan_shift scripts/scan_shift.sh build/base/place/teulon_urpf_global.v build/base/place/scan_chains.txt build/ci/scan_shift
  step vt_mix python3 scripts/vt_mix.py build/base/synth/teulon_urpf.v
  step xcheck scripts/reset_xcheck.sh build/base/synth/teulon_urpf.v build/ci/xcheck
  echo "$passed $failed ${failures[*]}" > "$log/flow.counts"
}
passed_before=$passed
failed_before=$failed
failures_before=("${failures[@]}")
flow_branch > "$log/flow.out" 2>&1 &
flow_pid=$!

# bench, coverage and mutants on the RTL of every revision
step signoff_function signoff_only build/signoff/ci lock,design,bench,coverage,mutants
step eco1_function make -s revision-function REV=eco1 NUM_CORES="$NUM_CORES"
step eco2_function make -s revision-function REV=eco2 NUM_CORES="$NUM_CORES"

wait "$flow_pid" || true
cat "$log/flow.out"
if [ -s "$log/flow.counts" ]; then
  read -r flow_passed flow_failed flow_failures < "$log/flow.counts"
  passed=$((passed + flow_passed - passed_before))
  failed=$((failed + flow_failed - failed_before))
  for name in $flow_failures; do
    [[ " ${failures_before[*]} " == *" $name "* ]] || failures+=("$name")
  done
else
  failed=$((failed + 1))
  failures+=("flow_branch")
fi

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
