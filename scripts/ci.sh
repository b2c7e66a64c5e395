#!/usr/bin/env bash
# Each step runs to the end even when an earlier one failed, so one landing shows every miss.
# The function checks, the 1.0 GHz flows, the 1.05 GHz grade's flows and the other checks run as four lanes side
# by side; steps within a lane run in order, and a flow lane's range steps need its base's floorplan from the same lane.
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

# release 1.5's levels: the repaired model and sources, and sign-off's function checks of the
# two 1.0 GHz levels with coverage and mutants
function_lane() {
  step function model-tests make repair-model-test
  step function repair-signoff-function signoff run signoff/pfu_repair.toml --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff_repair_ci
  step function range-repair-signoff-function signoff run signoff/pfu_range_repair.toml --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff_range_repair_ci
}

# the range takes the base's floorplan and the spares of its global placement, which are
# fixed there and stay where the final layout has them
range_inputs="RANGE_FROM_DEF=build/repair/flow/results/asap7/pfu/repair/2_floorplan.def
              RANGE_SPARES_FROM=build/repair/flow/results/asap7/pfu/repair/3_3_place_gp.def"

flow_lane() {
  step flow flow-to-global-place make repair-ci-flow
  step flow equivalence make repair-equivalence
  step flow early-signoff make repair-early
  step flow floorplan-targets make repair-check-floorplan-ci
  step flow floorplan-bad-case make test-check-floorplan
  step flow range-global-place make range-repair-global $range_inputs
  step flow range-early-signoff make range-repair-early $range_inputs
  step flow range-macros-bad-case make range-repair-own-checks-bad $range_inputs
}

# the 1.05 GHz grade of release 1.5: its base flow through global placement with the CI
# flow's checks, the early runs of both of its levels (the range on the grade's floorplan and
# the spares of its global placement), and sign-off's lock, design and bench checks of both at
# the grade's clock. Its RTL is the 1.0 GHz levels', whose coverage and mutants the function
# lane runs.
fast_range_inputs="RANGE_FROM_DEF=build/fast-repair/flow/results/asap7/pfu/fast-repair/2_floorplan.def
                   RANGE_SPARES_FROM=build/fast-repair/flow/results/asap7/pfu/fast-repair/3_3_place_gp.def"

fast_lane() {
  step fast fast-flow-to-global-place make fast-repair-ci-flow
  step fast fast-early-signoff make fast-repair-early
  step fast range-fast-global-place make range-fast-repair-global $fast_range_inputs
  step fast range-fast-early-signoff make range-fast-repair-early $fast_range_inputs
}

# the reset checks of both revisions with their failing cases, the repair's new bench runs on
# release 1.3's RTL (each must fail), the proof of the waiter banks' gate enable with its
# failing case, and the grade's function checks
checks_lane() {
  step checks reset-checks make repair-check-reset repair-check-reset-bad range-repair-check-reset range-repair-check-reset-bad
  step checks repair-tests-unrepaired make repair-unrepaired range-repair-unrepaired
  step checks waiter-enable-proof make prove-waiter-enable
  step checks waiter-enable-bad-case make prove-waiter-enable-bad
  step checks fast-signoff-function signoff run signoff/pfu_fast_repair.toml --only lock,design,bench --out build/signoff_fast_repair_ci
  step checks range-fast-signoff-function signoff run signoff/pfu_range_fast_repair.toml --only lock,design,bench --out build/signoff_range_fast_repair_ci
}

lanes="build/ci/function.txt build/ci/flow.txt build/ci/checks.txt build/ci/fast.txt"
rm -f $lanes
start=$SECONDS
# the patched sources, which every lane reads, come first
step function sources make repair-src range-repair-src
function_lane &
flow_lane &
checks_lane &
fast_lane &
wait
cat $lanes
passed=$(cat $lanes | grep -c '^pass')
failed=$(cat $lanes | grep -c '^FAIL')
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
test "$failed" -eq 0
