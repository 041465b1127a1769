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
threads=${THREADS:-4}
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

step synthesis   make BUILD="$build" THREADS="$threads" synth
step floorplan   make BUILD="$build" THREADS="$threads" floorplan
step placement   make BUILD="$build" THREADS="$threads" place
step equivalence make BUILD="$build" THREADS="$threads" equiv
step targets     make BUILD="$build" THREADS="$threads" "$build/checks/targets.rpt"
step constrained make BUILD="$build" THREADS="$threads" "$build/checks/constrained.rpt"
step early       make BUILD="$build" THREADS="$threads" early

[ ${#failed[@]} -gt 0 ] && echo "failed steps: ${failed[*]}"
echo "flow: $passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
