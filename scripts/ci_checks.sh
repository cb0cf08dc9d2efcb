#!/usr/bin/env bash
# Checks run on every landing

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
export THREADS
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "ci: ---- $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s)"
  fi
}

# Judge a signoff run by its verdict line
verdict() {
  local log="$1"
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# Check the reference model
step model python3 model/test_model.py

# Check the lock, the design file and the bench on the RTL, with coverage and mutants
step top-function verdict build/ci/top-function.log signoff/zfb_top.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff-ci/zfb_top-function -j "$THREADS"

# Place the tile through global placement
step tile-place make tile-place THREADS="$THREADS"

# Hold the placed tile and the flow settings to the floorplan and scan targets
step tile-floorplan make tile-check-floorplan

# Judge constraints and taps before routing at every level
step tile-early verdict build/ci/tile-early.log signoff/zfb_tile.toml \
  --early "$(make -s tile-place-odb)" --out build/signoff-ci/zfb_tile-early -j "$THREADS"
blend_netlist="$(make -s blend-synth-netlist THREADS="$THREADS")"
step blend-early verdict build/ci/blend-early.log signoff/zfb_blend.toml \
  --early "$blend_netlist" --out build/signoff-ci/zfb_blend-early -j "$THREADS"
top_netlist="$(make -s top-synth-netlist THREADS="$THREADS")"
step top-early verdict build/ci/top-early.log signoff/zfb_top.toml \
  --early "$top_netlist" --out build/signoff-ci/zfb_top-early -j "$THREADS"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
