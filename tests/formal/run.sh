#!/usr/bin/env bash
# Formal runs of the sign-off mutants that no bench run can show

set -uo pipefail
cd "$(dirname "$0")/../.."
ROOT=$(pwd)

OUT=${FORMAL_OUT:-build/formal}
HERE=tests/formal
mkdir -p "$OUT"

# Sources of each harness
SAD_CONTROL="rtl/zfb_tile_sad_control.sv rtl/zfb_tile_row_address.sv $HERE/sad_control_miter.sv"
BLEND_LANE="rtl/zfb_blend_lane.sv rtl/zfb_blend_median.sv rtl/zfb_blend_fifo.sv rtl/zfb_clock_gate.sv
  rtl/zfb_sram_64x21.sv tb/models/fakeram7_64x21.v $HERE/icg_blackbox.v $HERE/blend_lane_miter.sv"
BLEND_FIFO="rtl/zfb_blend_fifo.sv rtl/zfb_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v $HERE/blend_fifo_miter.sv"
TILE="rtl/zfb_tile.sv rtl/zfb_frame_settings.sv rtl/zfb_tile_sad_control.sv rtl/zfb_tile_row_address.sv
  rtl/zfb_tile_row_cache.sv rtl/zfb_tile_line_window.sv rtl/zfb_tile_sad_lanes.sv rtl/zfb_tile_flow_estimator.sv
  rtl/zfb_tile_flow_min_tree.sv rtl/zfb_tile_warp_control.sv rtl/zfb_tile_warp_buffer.sv rtl/zfb_skid_buffer.sv
  rtl/zfb_clock_gate.sv rtl/zfb_sram_256x128.sv tb/models/fakeram_256x128.v $HERE/icg_blackbox.v $HERE/tile_miter.sv"
SIZING="rtl/zfb_tile.sv rtl/zfb_frame_settings.sv rtl/zfb_tile_sad_control.sv rtl/zfb_tile_row_address.sv
  rtl/zfb_tile_row_cache.sv rtl/zfb_tile_line_window.sv rtl/zfb_tile_sad_lanes.sv rtl/zfb_tile_flow_estimator.sv
  rtl/zfb_tile_flow_min_tree.sv rtl/zfb_tile_warp_control.sv rtl/zfb_tile_warp_buffer.sv rtl/zfb_blend.sv
  rtl/zfb_blend_lane.sv rtl/zfb_blend_median.sv rtl/zfb_blend_fifo.sv rtl/zfb_blend_order.sv rtl/zfb_blend_feather.sv
  rtl/zfb_skid_buffer.sv rtl/zfb_clock_gate.sv rtl/zfb_sram_256x128.sv rtl/zfb_sram_64x21.sv
  tb/models/fakeram_256x128.v tb/models/fakeram7_64x21.v $HERE/icg_blackbox.v $HERE/tile_sizing.sv
  $HERE/blend_sizing.sv"

# Runs: name, sby file, task, expected verdict, patch, mutated file, sources. A run without a mutant gives - for the
# patch and the mutated file. The prove task of blend103 takes about two hours, so its time limit is 7,200 s where
# every other task has 1,800 s.
RUNS=(
  "tile15 tile15 bmc PASS mutants/tile15.patch rtl/zfb_tile_sad_control.sv SAD_CONTROL"
  "tile15 tile15 prove PASS mutants/tile15.patch rtl/zfb_tile_sad_control.sv SAD_CONTROL"
  "tile93 tile93 bmc PASS mutants/tile93.patch rtl/zfb_tile_sad_control.sv SAD_CONTROL"
  "tile93 tile93 prove PASS mutants/tile93.patch rtl/zfb_tile_sad_control.sv SAD_CONTROL"
  "top107 top107 bmc PASS mutants/top107.patch rtl/zfb_tile_sad_control.sv SAD_CONTROL"
  "top107 top107 prove PASS mutants/top107.patch rtl/zfb_tile_sad_control.sv SAD_CONTROL"
  "blend102 blend102 bmc PASS mutants/blend102.patch rtl/zfb_blend_lane.sv BLEND_LANE"
  "blend102 blend102 prove PASS mutants/blend102.patch rtl/zfb_blend_lane.sv BLEND_LANE"
  "blend103 blend103 bmc PASS mutants/blend103.patch rtl/zfb_blend_lane.sv BLEND_LANE"
  "blend103 blend103 prove PASS mutants/blend103.patch rtl/zfb_blend_lane.sv BLEND_LANE"
  "top7 top7 prove PASS mutants/top7.patch rtl/zfb_blend_fifo.sv BLEND_FIFO"
  "top7 top7 full_push FAIL mutants/top7.patch rtl/zfb_blend_fifo.sv BLEND_FIFO"
  "top7_sizing top7_sizing tile_array PASS - - SIZING"
  "top7_sizing top7_sizing tile_warp PASS - - SIZING"
  "top7_sizing top7_sizing blend PASS - - SIZING"
  "tile98 tile98 bmc PASS mutants/tile98.patch rtl/zfb_tile_sad_control.sv TILE"
  "control_sad_control tile15 bmc FAIL controls/sad_control.patch rtl/zfb_tile_sad_control.sv SAD_CONTROL"
  "control_frame_flag tile93 bmc FAIL controls/frame_flag.patch rtl/zfb_tile_sad_control.sv SAD_CONTROL"
  "control_blend_lane blend102 bmc FAIL controls/blend_lane.patch rtl/zfb_blend_lane.sv BLEND_LANE"
  "control_blend_fifo top7 control FAIL controls/blend_fifo.patch rtl/zfb_blend_fifo.sv BLEND_FIFO"
  "control_tile_sizing top7_sizing tile_control FAIL - - SIZING"
  "control_blend_sizing top7_sizing blend_control FAIL - - SIZING"
  "control_tile_reset tile98 bmc FAIL controls/tile_reset.patch rtl/zfb_tile_sad_control.sv TILE"
)

# Pick the runs named on the command line, or all
selected() {
  [ ${#WANTED[@]} -eq 0 ] && return 0
  for want in "${WANTED[@]}"; do
    [ "$want" = "$1" ] && return 0
  done
  return 1
}

WANTED=("$@")

for tool in sby yosys yosys-abc patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: FAIL, $tool not found"
    exit 1
  fi
done

failed=0
ran=0
for run in "${RUNS[@]}"; do
  read -r name sby task expected patch_file mutated sources <<< "$run"
  selected "$name" || continue
  if [ -n "${FORMAL_TASKS:-}" ] && [[ " $FORMAL_TASKS " != *" $task "* ]]; then
    continue
  fi
  ran=$((ran + 1))
  work="$OUT/$name"
  mkdir -p "$work/src"

  # Stage the sources and write the mutant as a renamed copy of its module
  for file in ${!sources}; do
    cp "$file" "$work/src/"
  done
  if [ "$patch_file" != - ]; then
    base=$(basename "$mutated" .sv)
    if ! patch --quiet -F 0 --no-backup-if-mismatch -r "$work/src/$base.rej" -o "$work/src/${base}_mutant.sv" \
         "$mutated" "$HERE/$patch_file"; then
      echo "formal: $name $task: FAIL, $patch_file does not apply to $mutated"
      failed=$((failed + 1))
      continue
    fi
  fi
  cp "$HERE/$sby.sby" "$work/$sby.sby"

  # Elaborate with yosys first where a setup has its own script, and turn clock gates into flop enables
  if [ -f "$HERE/$sby.ys" ]; then
    rm -f "$work/src/design.json"
    if ! (cd "$work/src" && yosys -q -l prepare.log -s "$ROOT/$HERE/$sby.ys" > /dev/null 2>&1 &&
          python3 "$ROOT/$HERE/clock_gates.py" design_gated.json design.json > clock_gates.log 2>&1); then
      echo "formal: $name $task: FAIL, preparing $sby.ys; see $work/src/prepare.log and $work/src/clock_gates.log"
      failed=$((failed + 1))
      continue
    fi
  fi

  # Run the task and read its verdict
  echo "formal: $name $task: running $sby.sby, expecting $expected"
  (cd "$work" && sby -f "$sby.sby" "$task" > "$task.log" 2>&1)
  verdict=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)' "$work/$task.log" | tail -1 | sed 's/DONE (//')
  verdict=${verdict:-ERROR}
  steps=$(grep -E "^\s*${task}: depth" "$work/$sby.sby" | awk '{print $3}')
  detail=""
  [ -n "$steps" ] && detail=" (bound $steps steps)"
  grep -qE "^\s*${task}: mode prove" "$work/$sby.sby" && detail=" (unbounded)"
  if [ "$verdict" = "$expected" ]; then
    echo "formal: $name $task: PASS, sby $verdict as expected$detail"
  else
    echo "formal: $name $task: FAIL, sby $verdict, expected $expected$detail; see $work/$task.log"
    failed=$((failed + 1))
  fi
done

if [ "$ran" -eq 0 ]; then
  echo "formal: FAIL, no run matches: $*"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "formal: FAIL, $failed of $ran runs"
  exit 1
fi
echo "formal: PASS, $ran runs"
