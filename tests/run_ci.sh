#!/usr/bin/env bash
# ============================================================================
# run_ci.sh
# Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "==== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "==== $name: FAIL"
  fi
}

verdict() {
  # A signoff run passes here only with PASS or PARTIAL on its last line.
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

function_checks() {
  mkdir -p build/ci
  signoff run signoff/yalu_seg.toml --only "$SIGNOFF_FUNCTION" --out build/ci/function -j "$THREADS" \
    2>&1 | tee build/ci/function.log
  verdict build/ci/function.log
}

model_checks() {
  python3 model/test_model.py && python3 model/gen_cases.py --check
}

flow_to_global_placement() {
  make THREADS="$THREADS" gpl
}

early_checks() {
  signoff run signoff/yalu_seg.toml --early build/yalu_seg/gpl.odb --out build/ci/early -j "$THREADS" \
    2>&1 | tee build/ci/early.log
  verdict build/ci/early.log
}

floorplan_checks() {
  make check-floorplan
}

four_state_checks() {
  make four-state
}

antenna_case_checks() {
  make gds-antenna-cases
}

SIGNOFF_FUNCTION=${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}

step model     model_checks
step function  function_checks
step flow      flow_to_global_placement
step early     early_checks
step floorplan floorplan_checks
step fourstate four_state_checks
step antenna   antenna_case_checks

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed steps:$failures"; exit 1; }
