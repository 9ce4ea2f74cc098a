#!/bin/bash
# Planted faults that the partition flow and its floorplan check must stop on
#
# Runs after 'make lane-place', with the argument 'final' after 'make lane-fill'
# on the routed database's checks, or with 'top-final' after 'make top-fill' on
# the routed top's. Each fault must fail its stage with the expected message; a
# fault that passes, or fails for another reason, counts as failed.
set -u
group=${1:-placed}

lane=${BUILD:-build/pnr}/tqm_lane
top=${BUILD:-build/pnr}/tqm_top
out=${BUILD:-build/pnr}/faults
mkdir -p "$out"
cases=tests/cases/flow
openroad="openroad -exit -no_init -threads 4"
export LEVEL=tqm_lane BUILD=$lane SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow

passed=0
failed=0

# expect NAME MESSAGE COMMAND...: the command must fail and print MESSAGE
expect() {
  local name=$1 message=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: the stage passed"
    failed=$((failed + 1))
  elif grep -q -- "$message" "$out/$name.log"; then
    echo "PASS  $name: stopped with '$message'"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: stopped without '$message', see $out/$name.log"
    failed=$((failed + 1))
  fi
}

if [ "$group" = final ]; then
  if [ ! -e "$lane/final.odb" ]; then
    echo "missing $lane/final.odb: run 'make lane-fill' first"
    exit 1
  fi
  echo "planted faults in the routed lane"
  env INPUT=$lane/final.odb OUTPUT=$out/broken_chain.odb $openroad $cases/break_chain.tcl > "$out/break_chain.log" 2>&1
  expect broken_chain "scan flops are on no chain" \
    env INPUT=$out/broken_chain.odb OUTPUT=$out/broken_chain.rpt $openroad scripts/check_scan.tcl
  env INPUT=$lane/11_groute.odb OUTPUT=$out/trunk_guide.odb $openroad $cases/trunk_guide.tcl > "$out/trunk_guide.log" 2>&1
  expect trunk_guide "um of guide off the trunk layers" \
    env INPUT=$out/trunk_guide.odb OUTPUT=$out/trunk_guide.rpt $openroad scripts/check_trunk_guides.tcl
  env INPUT=$lane/final.odb OUTPUT=$out/trunk_rule.odb $openroad $cases/trunk_rule.tcl > "$out/trunk_rule.log" 2>&1
  expect trunk_rule "has no non-default rule" \
    env INPUT=$out/trunk_rule.odb OUTPUT=$out/trunk_rule.rpt $openroad scripts/check_trunks.tcl
  # A diode on a trunk leaves it a trunk: expect the planted net by name.
  env INPUT=$lane/final.odb OUTPUT=$out/trunk_diode.odb $openroad $cases/trunk_diode.tcl > "$out/trunk_diode.log" 2>&1
  planted=$(sed -n 's/ given a diode and rerouted on Metal3$//p' "$out/trunk_diode.log")
  expect trunk_diode "${planted:-no planted net}: 20.00 um on Metal3" \
    env INPUT=$out/trunk_diode.odb OUTPUT=$out/trunk_diode.rpt $openroad scripts/check_trunks.tcl
  # Expect the planted net by name, since the routed trunks may hold Metal3 pieces of their own.
  env INPUT=$lane/final.odb OUTPUT=$out/trunk_layer.odb $openroad $cases/trunk_layer.tcl > "$out/trunk_layer.log" 2>&1
  planted=$(sed -n 's/ rerouted on Metal3$//p' "$out/trunk_layer.log")
  expect trunk_layer "${planted:-no planted net}: 20.00 um on Metal3" \
    env INPUT=$out/trunk_layer.odb OUTPUT=$out/trunk_layer.rpt $openroad scripts/check_trunks.tcl
  # A weak leaf buffer of the clock tree: its clock pins go over the SDC's
  # clock-path limit, which the timer's own report does not apply.
  env INPUT=$lane/final.odb OUTPUT=$out/weak_clock.odb $openroad $cases/weak_clock_buffer.tcl > "$out/weak_clock.log" 2>&1
  expect weak_clock "over the SDC's limit on clock paths" \
    python3 scripts/sdc_limits.py --lane $out/weak_clock.odb --parasitics $lane/views_final --modes func \
    --corners slow --out $out/weak_clock_limits
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

if [ "$group" = top-final ]; then
  if [ ! -e "$top/final.odb" ]; then
    echo "missing $top/final.odb: run 'make top-fill' first"
    exit 1
  fi
  echo "planted faults in the routed top"
  # Metal4 is a trunk layer of the partition only. Expect the planted net by name.
  env LEVEL=tqm_top BUILD=$top INPUT=$top/final.odb OUTPUT=$out/trunk_metal4.odb \
    $openroad $cases/trunk_metal4.tcl > "$out/trunk_metal4.log" 2>&1
  planted=$(sed -n 's/ rerouted on Metal4$//p' "$out/trunk_metal4.log")
  expect top_trunk_metal4 "${planted:-no planted net}: 20.00 um on Metal4" \
    env LEVEL=tqm_top BUILD=$top INPUT=$out/trunk_metal4.odb OUTPUT=$out/trunk_metal4.rpt \
    $openroad scripts/check_trunks.tcl
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

for database in 3_pins 4_scan 5_grid 8_placed; do
  if [ ! -e "$lane/$database.odb" ]; then
    echo "missing $lane/$database.odb: run 'make lane-place' first"
    exit 1
  fi
done

echo "planted faults in the lane flow"
expect unmatched_name "matches nothing" \
  env FLOW_SDC=$cases/unmatched_name.sdc INPUT=$lane/5_grid.odb OUTPUT=$out/unmatched.odb \
  $openroad flow/scripts/global_place.tcl
expect unconstrained "leave .* objects untimed" \
  env FLOW_SDC=$cases/clock_only.sdc INPUT=$lane/5_grid.odb OUTPUT=$out/unconstrained.odb \
  $openroad flow/scripts/global_place.tcl
env FLOW_OVERRIDES=$cases/narrow_core.tcl OUTPUT=$out/narrow.odb \
  $openroad flow/tqm_lane/floorplan.tcl > "$out/narrow_floorplan.log" 2>&1
expect illegal_macros "illegal macro placement" \
  env FLOW_OVERRIDES=$cases/narrow_core.tcl INPUT=$out/narrow.odb OUTPUT=$out/narrow_macros.odb \
  $openroad flow/tqm_lane/macros.tcl
expect unconnected_supply "supply pins are unconnected" \
  env FLOW_OVERRIDES=$cases/no_array_supply.tcl INPUT=$lane/4_scan.odb OUTPUT=$out/no_supply.odb \
  $openroad flow/tqm_lane/grid.tcl
expect check_bad_setting "FAIL  settings" \
  env FLOW_OVERRIDES=$cases/wrong_layers.tcl INPUT=$lane/8_placed.odb OUTPUT=$out/wrong_layers.rpt \
  $openroad scripts/check_floorplan.tcl
env INPUT=$lane/8_placed.odb OUTPUT=$out/flipped.odb $openroad $cases/flip_memory.tcl > "$out/flip.log" 2>&1
expect check_bad_database "FAIL  macros" \
  env INPUT=$out/flipped.odb OUTPUT=$out/flipped.rpt $openroad scripts/check_floorplan.tcl

echo "planted faults in the flat timing's parasitics"
# A capacitance that is not a number must stop the corner scaling.
expect spef_scale "unread capacitance" \
  python3 -c "import sys; sys.path.insert(0, 'scripts'); import flat_timing; \
flat_timing.scale_spef('$cases/bad_cap.spef', '$out/bad_cap.spef', 1.12)"

echo "planted faults in the hand-off constraints"
# A packed file must read in its own folder, on the netlist alone: one has no
# grade.tcl beside it, one still sources the sign-off helper, and one leaves
# its corner to the environment.
for name in handoff_no_grade handoff_helper handoff_no_corner; do
  rm -rf "$out/$name"
  mkdir -p "$out/$name/tqm_lane"
  cp $cases/$name.sdc "$out/$name/tqm_lane/tqm_lane.func.slow_1p08V_125C.sdc"
done
cp constraints/grade.tcl "$out/handoff_helper/tqm_lane/"
cp constraints/grade.tcl "$out/handoff_no_corner/tqm_lane/"
expect handoff_no_grade "grade.tcl\": no such file" \
  python3 scripts/handoff_sdc.py read --handoff "$out/handoff_no_grade" --levels tqm_lane --modes func \
  --corners slow_1p08V_125C --netlist "$lane/synth.v"
expect handoff_helper "outside the hand-off folder" \
  python3 scripts/handoff_sdc.py read --handoff "$out/handoff_helper" --levels tqm_lane --modes func \
  --corners slow_1p08V_125C --netlist "$lane/synth.v"
expect handoff_no_corner "set SIGNOFF_CORNER or SIGNOFF_ROLE" \
  python3 scripts/handoff_sdc.py read --handoff "$out/handoff_no_corner" --levels tqm_lane --modes func \
  --corners slow_1p08V_125C --netlist "$lane/synth.v"

echo "planted faults in the top's floorplan"
if [ -e "$top/8_placed.odb" ]; then
  LEVEL=tqm_top BUILD=$top INPUT=$top/8_placed.odb OUTPUT=$out/wide_channel.odb \
    $openroad $cases/widen_channel.tcl > "$out/wide_channel.log" 2>&1
  expect top_wide_channel "FAIL  channels" \
    env LEVEL=tqm_top BUILD=$top INPUT=$out/wide_channel.odb OUTPUT=$out/wide_channel.rpt \
    $openroad scripts/check_floorplan.tcl
else
  echo "FAIL  top_wide_channel: missing $top/8_placed.odb, run 'make top-place' first"
  failed=$((failed + 1))
fi

echo "planted faults in the top's scan chains"
if [ -e "$top/9_stitched.odb" ]; then
  LEVEL=tqm_top BUILD=$top INPUT=$top/9_stitched.odb OUTPUT=$out/unchained.odb \
    $openroad $cases/unchained_flop.tcl > "$out/unchained.log" 2>&1
  expect top_unchained_flop "flops are on no chain" \
    env LEVEL=tqm_top BUILD=$top INPUT=$out/unchained.odb OUTPUT=$out/unchained.rpt \
    $openroad scripts/check_top_chains.tcl
else
  echo "FAIL  top_unchained_flop: missing $top/9_stitched.odb, run 'make top-stitch' first"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
