#!/bin/bash
# ============================================================================
# ci_flow.sh : flow through placement with its checks, for CI
# ============================================================================
# Synthesis, floorplan with the scan swap, placement with the scan stitch,
# then equivalence of the placed netlist, the target check, the timing
# coverage of both modes and the early sign-off run on the placed DEF.

set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
failed=()
passed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed+=("$name")
  fi
}

step synthesis   make BUILD="$build" synth
step floorplan   make BUILD="$build" floorplan
step placement   make BUILD="$build" place
step equivalence make BUILD="$build" equiv
step targets     make BUILD="$build" "$build/checks/targets.rpt"
step constrained make BUILD="$build" "$build/checks/constrained.rpt"
step early       make BUILD="$build" early

[ ${#failed[@]} -gt 0 ] && echo "failed steps: ${failed[*]}"
echo "flow: $passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
