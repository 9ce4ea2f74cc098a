#!/bin/bash
# Continuous integration suite
set -u
cd "$(dirname "$0")/.."
# The top is placed on the placed partition's views, since CI does not route the partition.
export LANE_VIEW_DIR=views
mkdir -p build/ci
passed=0
failed=0

# record one step's outcome
note() {
  if [ "$2" -eq 0 ]; then
    echo "ci: PASS $1"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $1 (exit $2, log build/ci/$1.log)"
    tail -n 20 "build/ci/$1.log"
    failed=$((failed + 1))
  fi
}

# run a step whose failure is a listed miss: it still runs and prints its result,
# and fails CI only when its row is missing from signoff/pending
listed() {
  local row=$1 name=$2
  shift 2
  echo "ci: start $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    note "$name" 0
  elif grep -q "^$row " signoff/pending; then
    echo "ci: MISS $name, listed as $row in signoff/pending (log build/ci/$name.log)"
    tail -n 3 "build/ci/$name.log"
    passed=$((passed + 1))
  else
    note "$name" 1
  fi
}

# run one step with its log
step() {
  local name=$1
  shift
  echo "ci: start $name"
  "$@" > "build/ci/$name.log" 2>&1
  note "$name" $?
}

# function checks of both levels, beside the flow
(
  step top-function signoff run signoff/tqm_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/top_function
  step survivor-trace make survivor-trace
  step survivor-trace-caught make survivor-trace-caught
  step lane-function signoff run signoff/tqm_lane.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/lane_function
  echo "$passed $failed" > build/ci/function.counts
) &
function_job=$!

# model self-test
PYTHON=$(command -v /usr/bin/python3 || command -v python3)
step model-selftest "$PYTHON" model/selftest.py

# partition through global placement, then the placed checks
step lane-flow make ci-flow
step lane-place make lane-place
step lane-check make lane-check
step flow-faults make flow-faults
step lane-early signoff run signoff/tqm_lane.toml --early build/pnr/tqm_lane/8_placed.odb -j 4 --out build/ci/lane_early

# own checks on the RTL and the placed partition, beside the rest
step lane-stitch make lane-stitch
(
  passed=0
  failed=0
  step four-state-top python3 scripts/four_state.py --level top
  step four-state-fault python3 scripts/four_state.py --level lane --plant tests/cases/checks/four_state_credits.json
  step scan-shift-lane python3 scripts/scan_shift.py --odb build/pnr/tqm_lane/9_stitched.odb --top tqm_lane
  step scan-shift-fault python3 scripts/scan_shift.py --odb build/pnr/tqm_lane/9_stitched.odb --top tqm_lane --plant tests/cases/checks/scan_shift_cut.json
  step scan-shift-top python3 scripts/scan_shift.py --odb build/pnr/tqm_top/9_stitched.odb \
    --odb build/pnr/tqm_lane/9_stitched.odb --top tqm_top --out build/ci/scan_shift_top
  listed idle_ratio idle-power python3 scripts/idle_power.py --odb build/pnr/tqm_lane/8_placed.odb
  step idle-power-fault python3 scripts/idle_power.py --netlist build/pnr/tqm_lane/synth.v --plant tests/cases/checks/idle_power_root_gate.json
  echo "$passed $failed" > build/ci/checks.counts
) &
checks_job=$!

# top constraints on its synthesized netlist
step top-synth make top-synth
step top-early signoff run signoff/tqm_top.toml --early build/pnr/tqm_top/synth.v -D lane_views=views -j 4 --out build/ci/top_early

# join the own checks and the function checks
wait "$checks_job"
read -r checks_passed checks_failed < build/ci/checks.counts || { checks_passed=0; checks_failed=1; }
passed=$((passed + checks_passed))
failed=$((failed + checks_failed))

wait "$function_job"
read -r function_passed function_failed < build/ci/function.counts || { function_passed=0; function_failed=1; }
passed=$((passed + function_passed))
failed=$((failed + function_failed))

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
