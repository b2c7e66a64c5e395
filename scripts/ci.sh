#!/usr/bin/env bash
# Each step runs to the end even when an earlier one failed, so one landing shows every miss.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'pass  %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-22s %5d s\n' "$name" $((SECONDS - start))
    tail -n 25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

step model-tests python3 -m pytest -q model
step signoff-function signoff run signoff/pfu.toml --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff_ci
step flow-to-global-place make ci-flow
step equivalence make equivalence
step early-signoff make early-ci
step floorplan-targets make check-floorplan-ci
step floorplan-bad-case make test-check-floorplan

echo "$passed passed, $failed failed"
test "$failed" -eq 0
