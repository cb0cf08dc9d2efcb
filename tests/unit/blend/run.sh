#!/usr/bin/env bash
# Blend partition unit runs

set -uo pipefail
cd "$(dirname "$0")/../../.."

OUT=build/blend/unit
CASES=$OUT/cases
mkdir -p "$OUT"

# Generate the per-tile case files
echo "blend: generating cases into $CASES"
if ! python3 model/make_cases.py --case all --out "$CASES" --tiles > "$OUT/cases.log" 2>&1; then
  cat "$OUT/cases.log"
  echo "blend: FAIL case generation"
  exit 1
fi

# Build the bench
echo "blend: building the bench with Verilator"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module zfb_blend_tb --Mdir "$OUT/obj" -o zfb_blend_tb \
    tests/unit/blend/zfb_blend_tb.sv \
    rtl/zfb_blend.sv rtl/zfb_blend_lane.sv rtl/zfb_blend_median.sv rtl/zfb_blend_order.sv \
    rtl/zfb_blend_feather.sv rtl/zfb_blend_fifo.sv \
    rtl/zfb_skid_buffer.sv rtl/zfb_frame_settings.sv rtl/zfb_sram_64x21.sv rtl/zfb_clock_gate.sv \
    tb/models/fakeram7_64x21.v tb/models/ICGx1_ASAP7_75t_R.v > "$OUT/build.log" 2>&1; then
  grep -E "%Error" "$OUT/build.log" | head -20
  echo "blend: FAIL build"
  exit 1
fi

# Run every case plain, then with back-pressure, skew and a reset in mid-traffic
RUNS=(
  "seams"
  "seams +stall=50 +seed=3"
  "seams +stall=80 +ahead=3 +seed=7"
  "seams +skew=-2 +period=200"
  "workload"
  "workload +stall=30 +seed=11"
  "two_frames"
  "two_frames +stall=60 +seed=5"
  "occlusion"
  "flat_clip"
  "range_edges +period=64 +warp_delay=8"
  "two_frames +reset_at=6000 +stall=20 +seed=9"
  # Let the tiles run six blocks ahead, as far as a real tile's flows can, and stall either output
  "seams +stall=80 +ahead=6 +seed=13"
  "seams +stall=80 +word_stall=0 +ahead=6 +seed=17"
  "seams +stall=0 +word_stall=99 +ahead=6 +seed=19"
  "two_frames +stall=50 +ahead=6 +skew=2 +seed=23"
)

passed=0
failed=0
for run in "${RUNS[@]}"; do
  name=${run%% *}
  options=""
  if [ "$name" != "$run" ]; then
    options=${run#* }
  fi
  log="$OUT/$(echo "$run" | tr ' +=' '__-').log"
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 120 "$OUT/obj/zfb_blend_tb" +dir="$CASES/$name" $options > "$log" 2>&1
  status=$?
  summary=$(grep -E "^tb: (rflow|fused|framing)" "$log" | sed 's/^tb: //' | paste -sd ';' -)
  verdict=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE "Assertion failed|%Error|BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "blend: PASS $run ($((SECONDS - start)) s) $summary"
  else
    failed=$((failed + 1))
    echo "blend: FAIL $run ($((SECONDS - start)) s) $summary"
    grep -E "Assertion failed|%Error|^tb: " "$log" | head -12 | sed 's/^/  /'
  fi
done

# Run tiles one block further ahead than a real tile can, which must overflow the record queue
CONTROLS=(
  "seams +stall=80 +ahead=7 +seed=13"
  "seams +stall=0 +word_stall=99 +ahead=7 +seed=19"
)

for run in "${CONTROLS[@]}"; do
  name=${run%% *}
  options=${run#* }
  log="$OUT/control_$(echo "$run" | tr ' +=' '__-').log"
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 120 "$OUT/obj/zfb_blend_tb" +dir="$CASES/$name" $options > "$log" 2>&1
  if grep -qE "Assertion failed in zfb_blend_tb.dut.g_lane\[[0-3]\].u_lane.u_records" "$log"; then
    passed=$((passed + 1))
    echo "blend: PASS control $run ($((SECONDS - start)) s) overflow caught"
  else
    failed=$((failed + 1))
    echo "blend: FAIL control $run ($((SECONDS - start)) s) no record queue overflow"
    grep -E "Assertion failed|%Error|^tb: |BENCH" "$log" | head -6 | sed 's/^/  /'
  fi
done

# Run one case in four-state simulation, which also checks that no control output is unknown
echo "blend: building the four-state bench with Icarus"
if iverilog -g2012 -o "$OUT/zfb_blend_tb.vvp" -s zfb_blend_tb \
    tests/unit/blend/zfb_blend_tb.sv \
    rtl/zfb_blend.sv rtl/zfb_blend_lane.sv rtl/zfb_blend_median.sv rtl/zfb_blend_order.sv \
    rtl/zfb_blend_feather.sv rtl/zfb_blend_fifo.sv \
    rtl/zfb_skid_buffer.sv rtl/zfb_frame_settings.sv rtl/zfb_sram_64x21.sv rtl/zfb_clock_gate.sv \
    tb/models/fakeram7_64x21.v tb/models/ICGx1_ASAP7_75t_R.v > "$OUT/icarus_build.log" 2>&1; then
  run="occlusion +reset_at=3000 +stall=20"
  log="$OUT/icarus_occlusion.log"
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 300 vvp -n "$OUT/zfb_blend_tb.vvp" +dir="$CASES/occlusion" +reset_at=3000 +stall=20 > "$log" 2>&1
  status=$?
  summary=$(grep -E "^tb: (rflow|fused|framing)" "$log" | sed 's/^tb: //' | paste -sd ';' -)
  if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|ERROR" "$log"; then
    passed=$((passed + 1))
    echo "blend: PASS four-state $run ($((SECONDS - start)) s) $summary"
  else
    failed=$((failed + 1))
    echo "blend: FAIL four-state $run ($((SECONDS - start)) s) $summary"
    grep -E "^tb: |ERROR" "$log" | head -12 | sed 's/^/  /'
  fi
else
  failed=$((failed + 1))
  grep -iE "error" "$OUT/icarus_build.log" | head -20
  echo "blend: FAIL four-state build"
fi

echo "blend: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
