#!/bin/bash
# Sign-off of both levels and the project's own checks on the final databases
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build/pnr}
out=$build/signoff
lane=$build/tqm_lane
top=$build/tqm_top
mkdir -p "$out"
rm -f "$out"/*.result

# Run one step with its log, and write its outcome to NAME.result.
step() {
  local name=$1
  shift
  local began=$SECONDS
  echo "signoff: start $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo PASS > "$out/$name.result"
    echo "signoff: PASS $name ($((SECONDS - began)) s)"
  else
    echo FAIL > "$out/$name.result"
    echo "signoff: FAIL $name ($((SECONDS - began)) s, log $out/$name.log)"
    tail -n 5 "$out/$name.log"
  fi
}

# The steps run in three lines side by side, each line in order: the sign-off
# command on both levels (on SIGNOFF_JOBS cores, 8 unless set), the four-state
# simulation of the final netlists (one core, about an hour), and the other own
# checks. SIGNOFF_RECORD=1 writes the sign-off figures to runs/signoff.csv.
jobs=${SIGNOFF_JOBS:-8}
record=""
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then record=--record; fi

signoff_line() {
  step lane-signoff signoff run signoff/tqm_lane.toml -D pnr="$build" -j "$jobs" $record --out "$out/tqm_lane"
  # The top's sign-off reads the partition's report of the step before.
  step top-signoff signoff run signoff/tqm_top.toml -D pnr="$build" -D lane_report="$out/tqm_lane/report.json" \
    -j "$jobs" $record --out "$out/tqm_top"
}

netlist_line() {
  step four-state-final python3 scripts/four_state.py --level top --netlist "$build/handoff/tqm_top/tqm_top.v" \
    --netlist "$build/handoff/tqm_lane/tqm_lane.v" --timeout 7200 --out "$out/four_state_final"
}

checks_line() {
  step four-state-rtl python3 scripts/four_state.py --level top --out "$out/four_state_rtl"
  step scan-shift-lane python3 scripts/scan_shift.py --odb "$lane/final.odb" --chains "$lane/reports/scan_chains.rpt" \
    --top tqm_lane --out "$out/scan_shift_lane"
  step scan-shift-top python3 scripts/scan_shift.py --odb "$top/final.odb" --odb "$lane/final.odb" \
    --chains "$top/reports/chains.rpt" --chains "$lane/reports/scan_chains.rpt" --top tqm_top --out "$out/scan_shift_top"
  step idle-power python3 scripts/idle_power.py --odb "$lane/final.odb" --out "$out/idle_power"
  step flat-timing python3 scripts/flat_timing.py --lane "$lane/final.odb" --top "$top/final.odb" \
    --views "$lane/views_final" --out "$out/flat_timing"
  step clock-report python3 scripts/clock_report.py --lane "$lane/final.odb" --top "$top/final.odb" \
    --views "$lane/views_final" --out "$out/clock_report"
  step ir-split python3 scripts/ir_split.py --lane "$lane/final.odb" --top "$top/final.odb" \
    --views "$lane/views_final" --out "$out/ir_split"
  # slew, capacitance and fanout against Liberty's and the SDC's limits, clock paths included
  step sdc-limits python3 scripts/sdc_limits.py --lane "$lane/final.odb" --top "$top/final.odb" \
    --out "$out/sdc_limits"
  # trunk, chain and floorplan checks of the flow
  for target in lane-trunks lane-chains lane-check top-trunks top-final-chains top-check; do
    step "$target" make "$target" BUILD="$build"
  done
}

signoff_line &
netlist_line &
checks_line &
wait

steps="lane-signoff top-signoff four-state-final four-state-rtl scan-shift-lane scan-shift-top idle-power flat-timing
  clock-report ir-split sdc-limits lane-trunks lane-chains lane-check top-trunks top-final-chains top-check"
passed=0
failed=0
for name in $steps; do
  result=$(cat "$out/$name.result" 2>/dev/null)
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    echo "signoff: $name ${result:-gave no result}"
    failed=$((failed + 1))
  fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
