#!/bin/sh
# Build and run the top's unit bench with stand-in partitions
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/top/unit"
here="$root/tests/unit/top"
mkdir -p "$build"
cd "$root"

echo "unit/top: building with Verilator"
verilator --binary --timing -j 4 --timescale 1ns/1ps --unroll-count 1 -Wno-fatal -Wno-lint -Wno-style --top-module zfb_top_unit_tb \
  -Mdir "$build" -o zfb_top_unit_tb \
  "$here/zfb_unit_pkg.sv" \
  tb/models/BUFx4_ASAP7_75t_R.v \
  rtl/zfb_reset_sync.sv rtl/zfb_clock_divider.sv rtl/zfb_skid_buffer.sv \
  rtl/zfb_top_input_buffer.sv rtl/zfb_splitter_wide.sv rtl/zfb_splitter_tele.sv rtl/zfb_splitter.sv \
  rtl/zfb_repeater.sv rtl/zfb_repeater_ready.sv rtl/zfb_output_stage.sv \
  rtl/zfb_axil_slave.sv rtl/zfb_top_config.sv rtl/zfb_top.sv \
  "$here/zfb_tile.sv" "$here/zfb_blend.sv" "$here/zfb_top_unit_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "unit/top: build FAILED"; exit 1; }

failed=0
for test in registers traffic pairing commit resets; do
  echo "unit/top: running $test"
  if timeout 300 "$build/zfb_top_unit_tb" +test=$test > "$build/$test.log" 2>&1 \
     && grep -q "^BENCH PASS" "$build/$test.log" \
     && ! grep -q -E "ERROR|BENCH FAIL|Assertion failed|%Error" "$build/$test.log"; then
    echo "unit/top: $test PASS"
  else
    grep -E "ERROR|BENCH|Assertion|%Error" "$build/$test.log" | head -n 20
    echo "unit/top: $test FAIL"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "unit/top: $failed of 5 tests failed"
  exit 1
fi
echo "unit/top: all 5 tests passed"
