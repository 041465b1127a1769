#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the memory and port unit tests
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/memio}
mkdir -p "$build"

rtl="$root/rtl/nulling_pkg.sv $root/rtl/clock_gate.sv $root/rtl/sram_64x256.sv $root/rtl/reset_sync.sv"
models="$root/tb/models/fakeram7_64x256.sv $root/tests/unit/memio/ICGx1_ASAP7_75t_R.sv"

passed=0
failed=0

for bench in reset_sync capture_buffer weight_history config_port; do
  top=${bench}_tb
  sources="$rtl $models $root/tests/unit/memio/$top.sv"
  case $bench in
    capture_buffer) sources="$sources $root/rtl/capture_buffer.sv" ;;
    weight_history) sources="$sources $root/rtl/weight_history.sv" ;;
    config_port)    sources="$sources $root/rtl/config_port.sv $root/rtl/weight_history.sv" ;;
  esac

  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" --Mdir "$build/$top" -o "$top" $sources > "$build/$top.build.log" 2>&1; then
    echo "FAIL $top: build, see $build/$top.build.log"
    failed=$((failed + 1))
    continue
  fi

  "$build/$top/$top" "$@" > "$build/$top.log" 2>&1
  grep -E "^(PASS|FAIL)" "$build/$top.log" | tail -n 1
  if grep -q "^PASS" "$build/$top.log" && ! grep -q "^FAIL" "$build/$top.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
