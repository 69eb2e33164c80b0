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

# Repair round on the routed layout
# The round reads sign-off's own extraction and DRC markers of the routed
# layout, so those two checks run first on the base variant. Its database,
# variant eco, is then the one that is signed off. The round mends the hold
# and slew misses of the routed layout and adds about two hours.
# SIGNOFF_ECO=0 signs off the base variant without it.
SIGNOFF_ECO=${SIGNOFF_ECO:-1}
variant=base
results=build/flow/results/asap7/nsanje_bie
eco_inputs() {
  sha256sum ${results}/base/6_final.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl \
    flow/scripts/eco_common.tcl flow/config.mk flow/flow.mk | sha256sum
}
# The GDS is left out: the flow's merge step writes it again on a resume,
# with a new time stamp, from the same database.
base_inputs() {
  sha256sum ${results}/base/6_final.odb signoff/nsanje_bie.toml signoff/nsanje_bie.limits.toml \
    | sha256sum
}
if [ "${SIGNOFF_ECO}" = 1 ] && [ -f ${results}/eco/6_final.gds ] \
   && [ "$(cat ${results}/eco/inputs.sha256 2>/dev/null)" = "$(eco_inputs)" ]; then
  echo "signoff: the repair round is up to date"
  variant=eco
elif [ "${SIGNOFF_ECO}" = 1 ]; then
  rm -f ${results}/eco/inputs.sha256 ${results}/eco/6_final.odb ${results}/eco/6_final.gds
  # A run that stopped inside the round keeps the base checks of its layout.
  if [ "$(cat build/signoff_base/inputs.sha256 2>/dev/null)" = "$(base_inputs)" ]; then
    echo "signoff: the base variant's extraction and DRC are up to date"
  else
    step base_checks bash -c "signoff run signoff/nsanje_bie.toml -D variant=base --only parasitics,drc \
      -j ${cores} --out build/signoff_base; test -s build/signoff_base/parasitics/SS.spef \
      && test -s build/signoff_base/parasitics/FF.spef"
    if [ -s build/signoff_base/parasitics/SS.spef ] && [ -s build/signoff_base/parasitics/FF.spef ] \
       && [ -f build/signoff_base/report.json ]; then
      base_inputs > build/signoff_base/inputs.sha256
    fi
  fi
  if rules=$(python3 scripts/drc_rules.py build/signoff_base/report.json); then
    step eco make --no-print-directory eco ECO_BASE=base ECO_VARIANT=eco \
      ECO_SPEF=build/signoff_base/parasitics ECO_DRC=build/signoff_base/drc/violations.txt \
      ECO_DRC_RULES="${rules}"
  else
    failed=$((failed + 1))
    failures+=("eco")
  fi
  if [ ! -f ${results}/eco/6_final.gds ]; then
    echo "signoff: the repair round wrote no GDS, so no sign-off run"
    exit 1
  fi
  eco_inputs > ${results}/eco/inputs.sha256
  variant=eco
fi

# The views and the own checks read only the final layout and the flow's
# own parasitics, so they run beside the sign-off, each in its own folder.
# Together they peak near 30 GB.
background_step() {
  local name=$1
  shift
  ( step "$@" > "build/signoff_steps/${name}.out" 2>&1
    grep -q "^=== ${name}: passed" "build/signoff_steps/${name}.out" ) &
}

# Hand-off views of the final layout
background_step views views make --no-print-directory views check-liberty-ports FLOW_VARIANT=${variant}
views_job=$!

# Own checks on the final layout
background_step floorplan floorplan make --no-print-directory check-floorplan FLOW_STAGE=6_final \
  FLOW_VARIANT=${variant}
floorplan_job=$!
background_step own own make --no-print-directory check-own FLOW_VARIANT=${variant}
own_job=$!

# The command's verdict is the last line of its output; only PASS counts.
# The whole run writes its figures to runs/signoff.csv, to be committed with
# the run's record.
step signoff bash -c "set -o pipefail; signoff run signoff/nsanje_bie.toml -D variant=${variant} --record \
  -j ${cores} 2>&1 | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'"
tail -n 1 build/signoff_steps/signoff.log

for name in views floorplan own; do
  job_var="${name}_job"
  if wait "${!job_var}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("${name}")
  fi
  cat "build/signoff_steps/${name}.out"
done

echo "signoff: ${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
