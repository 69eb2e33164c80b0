#!/usr/bin/env bash
# ==============================================================================
# signoff.sh    Full build to GDS and every sign-off check
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
mkdir -p build/signoff_steps
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ${name}: $*  ($(date -u +%H:%M:%S))"
  if "$@" > "build/signoff_steps/${name}.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== ${name}: passed"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED, last lines of build/signoff_steps/${name}.log:"
    tail -n 20 "build/signoff_steps/${name}.log"
  fi
}

# Layout
step flow make --no-print-directory layout
if [ ! -f build/flow/results/asap7/nsanje_bie/base/6_final.gds ]; then
  echo "signoff: no GDS, so no sign-off run"
  exit 1
fi

# Hand-off views of the final layout
step views make --no-print-directory views check-liberty-ports

# The command's verdict is the last line of its output; only PASS counts.
# The whole run writes its figures to runs/signoff.csv, to be committed with
# the run's record.
step signoff bash -c "set -o pipefail; signoff run signoff/nsanje_bie.toml --record -j ${cores} 2>&1 | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'"
tail -n 1 build/signoff_steps/signoff.log

# Own checks on the final layout
step floorplan make --no-print-directory check-floorplan FLOW_STAGE=6_final
step own make --no-print-directory check-own

echo "signoff: ${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
