#!/usr/bin/env bash
# ==============================================================================
# ci.sh    Runs every CI step and counts the results
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  if "$@" > "build/ci/${name}.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== ${name}: passed"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED, last lines of build/ci/${name}.log:"
    tail -n 40 "build/ci/${name}.log"
  fi
}

# A signoff run passes here when it exits 0 and its verdict line is PASS,
# PARTIAL or OPEN (every failure on the pending list).
signoff_step() {
  local name=$1
  shift
  step "${name}" bash -c 'set -o pipefail; "$@" 2>&1 | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

# Function
signoff_step function signoff run signoff/nsanje_bie.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_function
step model python3 -m pytest -q tests

# RTL equivalence with the frozen RTL, and on a changed RTL
step equivalence make --no-print-directory rtl-equivalence
step equivalence_bad make --no-print-directory rtl-equivalence-bad

# Floorplan check on a bad input
step floorplan_bad make --no-print-directory check-floorplan-bad

# View checks and congestion report on bad inputs
step views_bad make --no-print-directory check-views-bad
step liberty_ports_bad make --no-print-directory check-liberty-ports-bad
step liberty_outputs_bad make --no-print-directory check-liberty-outputs-bad
step congestion_bad make --no-print-directory congestion-bad
step own_bad make --no-print-directory check-own-bad

# Flow through global placement, with its own checks
step place make --no-print-directory ci-place

# Constraints and taps on the placed database
signoff_step early signoff run signoff/nsanje_bie.toml --early build/flow/results/asap7/nsanje_bie/base/3_3_place_gp.odb -j 8 --out build/signoff_early

echo "ci: ${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
