#!/usr/bin/env bash
# Checks run on every landing

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
export THREADS

# Thread shares of the three lanes that run side by side. Synthesis and most of placement use one thread, and so do
# the model and the early runs on netlists, so the flow lane takes a quarter and the small steps one thread; the
# function checks, whose bench and mutant runs spread over threads, take the rest.
flow_threads=$((THREADS / 4 > 1 ? THREADS / 4 : 1))
side_threads=1
function_threads=$((THREADS - flow_threads - side_threads > 1 ? THREADS - flow_threads - side_threads : 1))

LOGS=build/ci
STEPS=(model top-function tile-place tile-floorplan tile-early blend-early top-early)
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

# Run a step with its output in its own log, and keep its verdict and seconds for the summary
step() {
  local name="$1"
  shift
  local step_log="$LOGS/$name.log"
  local start=$SECONDS
  echo "ci: ---- $name started"
  if "$@" > "$step_log" 2>&1; then
    echo "PASS $((SECONDS - start))" > "$LOGS/$name.status"
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $((SECONDS - start))" > "$LOGS/$name.status"
    echo "ci: FAIL $name ($((SECONDS - start)) s), log $step_log"
  fi
}

# Judge a signoff run by its exit status and its verdict line, the last line of the step's log
verdict() {
  signoff run "$@" || return 1
  tail -n 1 "$step_log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Synthesize a level quietly and judge its constraints early on the netlist
early_on_netlist() {
  local level="$1"
  local netlist
  netlist="$(make -s "$level-synth-netlist" THREADS="$side_threads")" || return 1
  echo "ci: $level netlist $netlist"
  verdict "signoff/zfb_$level.toml" --early "$netlist" --out "build/signoff-ci/zfb_$level-early" -j "$side_threads"
}

# Check the lock, the design file and the bench on the RTL, with coverage and mutants
function_lane() {
  step top-function verdict signoff/zfb_top.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci/zfb_top-function -j "$function_threads"
}

# Place the tile through global placement, hold it to the floorplan and scan targets, and judge it early
flow_lane() {
  step tile-place make tile-place THREADS="$flow_threads"
  step tile-floorplan make tile-check-floorplan THREADS="$flow_threads"
  step tile-early verdict signoff/zfb_tile.toml --early "$(make -s tile-place-odb)" \
    --out build/signoff-ci/zfb_tile-early -j "$flow_threads"
}

# Check the reference model, and judge the blend and the top early on their netlists
side_lane() {
  step model python3 model/test_model.py
  step blend-early early_on_netlist blend
  step top-early early_on_netlist top
}

# Start the lanes and wait for all of them
echo "ci: $THREADS threads: function checks $function_threads, tile flow $flow_threads, small steps $side_threads"
start=$SECONDS
function_lane &
flow_lane &
side_lane &
wait

# Count the steps, and show the end of each failed step's log
passed=0
failed=0
failures=()
for name in "${STEPS[@]}"; do
  result=FAIL
  [ -f "$LOGS/$name.status" ] && read -r result seconds < "$LOGS/$name.status"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: ---- end of $LOGS/$name.log"
    tail -n 20 "$LOGS/$name.log" 2>/dev/null || echo "ci: $name did not run"
  fi
done
echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: all steps took $((SECONDS - start)) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
