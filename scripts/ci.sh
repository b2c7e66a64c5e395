#!/usr/bin/env bash
# Each step runs to the end even when an earlier one failed, so one landing shows every miss.
# The function checks, the flows, the metal revisions and the 1.05 GHz grade run as four lanes side by side; steps within a lane run in
# order, and the flow lane's range steps need the base's floorplan from the same lane.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

step() {
  local lane=$1 name=$2
  shift 2
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    printf 'pass  %-26s %5d s\n' "$name" $((SECONDS - start)) >> "build/ci/$lane.txt"
  else
    printf 'FAIL  %-26s %5d s\n' "$name" $((SECONDS - start)) >> "build/ci/$lane.txt"
    tail -n 25 "build/ci/$name.log" | sed 's/^/      /' >> "build/ci/$lane.txt"
  fi
}

function_lane() {
  step function model-tests python3 -m pytest -q model
  step function signoff-function signoff run signoff/pfu.toml --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff_ci
  step function range-sources make range-src
  step function range-signoff-function signoff run signoff/pfu_range.toml --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff_range_ci
}

# the range takes the base's floorplan and the spares of its global placement, which are
# fixed there and stay where the final layout has them
range_inputs="RANGE_FROM_DEF=build/flow/results/asap7/pfu/base/2_floorplan.def
              RANGE_SPARES_FROM=build/flow/results/asap7/pfu/base/3_3_place_gp.def"

flow_lane() {
  step flow flow-to-global-place make ci-flow
  step flow equivalence make equivalence
  step flow early-signoff make early-ci
  step flow floorplan-targets make check-floorplan-ci
  step flow floorplan-bad-case make test-check-floorplan
  step flow range-global-place make range-global $range_inputs
  step flow range-early-signoff make range-early $range_inputs
  step flow range-macros-bad-case make range-own-checks-bad $range_inputs
}

# the metal revisions of release 1.3: their patched sources, model and bench, the constraints
# on the patched RTL's netlist, and the proof of the waiter banks' gate enable
metal_lane() {
  step metal metal-sources make metal1-src range-metal1-src
  step metal metal-model-tests make metal1-model-test
  step metal metal1-signoff-function signoff run signoff/pfu_metal1.toml --only lock,design,bench --out build/signoff_metal1_ci
  step metal range-metal1-signoff-function signoff run signoff/pfu_range_metal1.toml --only lock,design,bench --out build/signoff_range_metal1_ci
  step metal metal1-early-signoff make metal1-early
  step metal range-metal1-early-signoff make range-metal1-early
  step metal waiter-enable-proof make prove-waiter-enable
  step metal waiter-enable-bad-case make prove-waiter-enable-bad
  # the grade's function checks run here, where the lane has room; the grade's lane has made
  # its sources by then
  step metal fast-signoff-function signoff run signoff/pfu_fast.toml --only lock,design,bench --out build/signoff_fast_ci
  step metal range-fast-signoff-function signoff run signoff/pfu_range_fast.toml --only lock,design,bench --out build/signoff_range_fast_ci
}

# release 1.4's 1.05 GHz grade: its base flow through global placement with the CI flow's
# checks, the early runs of both of its levels (the range on the grade's floorplan and the
# spares of its global placement), the reset check of both with its failing case, and
# sign-off's lock, design and bench checks of both levels at the grade's clock (in the metal
# lane, which is the shortest). The grade has
# no RTL change of its own, so its coverage and mutants are those of the metal levels' RTL.
fast_range_inputs="RANGE_FROM_DEF=build/fast/flow/results/asap7/pfu/fast/2_floorplan.def
                   RANGE_SPARES_FROM=build/fast/flow/results/asap7/pfu/fast/3_3_place_gp.def"

fast_lane() {
  step fast fast-sources make fast-src range-fast-src
  step fast fast-flow-to-global-place make fast-ci-flow
  step fast fast-early-signoff make fast-early
  step fast range-fast-global-place make range-fast-global $fast_range_inputs
  step fast range-fast-early-signoff make range-fast-early $fast_range_inputs
  step fast fast-reset-checks make fast-check-reset range-fast-check-reset fast-check-reset-bad range-fast-check-reset-bad
}

lanes="build/ci/function.txt build/ci/flow.txt build/ci/metal.txt build/ci/fast.txt"
rm -f $lanes
start=$SECONDS
function_lane &
flow_lane &
metal_lane &
fast_lane &
wait
cat $lanes
passed=$(cat $lanes | grep -c '^pass')
failed=$(cat $lanes | grep -c '^FAIL')
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
test "$failed" -eq 0
