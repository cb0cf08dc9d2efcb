#!/usr/bin/env bash
# Search tile unit runs

set -u
cd "$(dirname "$0")/../../.."

out=build/tile
cases=$out/cases
mkdir -p "$out"

echo "writing the cases"
for name in workload two_frames range_edges; do
  python3 model/make_cases.py --case $name --out $cases --tiles >/dev/null || { echo "FAIL make_cases $name"; exit 1; }
done

sources="rtl/zfb_tile.sv rtl/zfb_tile_row_cache.sv rtl/zfb_tile_row_address.sv rtl/zfb_tile_sad_control.sv
  rtl/zfb_tile_line_window.sv rtl/zfb_tile_sad_lanes.sv rtl/zfb_tile_warp_control.sv rtl/zfb_tile_warp_buffer.sv
  rtl/zfb_tile_flow_estimator.sv rtl/zfb_tile_flow_min_tree.sv rtl/zfb_skid_buffer.sv rtl/zfb_frame_settings.sv rtl/zfb_sram_256x128.sv
  rtl/zfb_clock_gate.sv tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tests/unit/tile/zfb_tile_tb.sv"

failures=0
lanes_list=${*:-40 20 80}

run() {
  local lanes=$1 name=$2; shift 2
  local log=$out/run_${lanes}_${name}_$(echo "$*" | tr ' +=' '__-').log
  timeout 120 $out/obj_$lanes/zfb_tile_tb +case=$cases/$name "$@" >"$log" 2>&1
  local status=$?
  local rate=$(grep "cycles per block" "$log" | sed 's/cycles per block: //')
  local checked=$(grep "^checked" "$log" | sed 's/checked //')
  if [ $status -eq 0 ] && tail -n 5 "$log" | grep -q "BENCH PASS" && ! grep -q "Assertion failed\|%Error\|BENCH FAIL" "$log"; then
    echo "PASS lanes $lanes $name $* | $rate | $checked"
  else
    echo "FAIL lanes $lanes $name $* (status $status, $log) | $rate | $checked"
    grep -m 5 "mismatch\|Assertion\|%Error\|BENCH FAIL" "$log"
    failures=$((failures + 1))
  fi
}

# Corrupt one flow word and one warp beat of a copy of the workload, which must fail
rm -rf $cases/corrupt
cp -r $cases/workload $cases/corrupt
sed -i '40s/^./f/' $cases/corrupt/tile0_flow.hex
sed -i '700s/^./f/' $cases/corrupt/tile0_warp.hex

for lanes in $lanes_list; do
  echo "building $lanes lanes"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --assert --timescale 1ns/1ps \
       -GSAD_LANES=$lanes --top-module zfb_tile_tb -Mdir $out/obj_$lanes -o zfb_tile_tb \
       $sources >$out/build_$lanes.log 2>&1; then
    echo "FAIL build for $lanes lanes, see $out/build_$lanes.log"
    failures=$((failures + 1))
    continue
  fi
  if [ "$lanes" = 40 ]; then
    log=$out/run_40_corrupt.log
    timeout 120 $out/obj_$lanes/zfb_tile_tb +case=$cases/corrupt +tile=0 >$log 2>&1
    if grep -q "BENCH FAIL 2 mismatches" $log && ! grep -q "BENCH PASS" $log; then
      echo "PASS lanes 40 corrupt +tile=0 (the bench finds both corrupted words)"
    else
      echo "FAIL lanes 40 corrupt +tile=0: the bench did not report the two corrupted words ($log)"
      failures=$((failures + 1))
    fi
  fi
  run $lanes workload +tile=0
  if [ "$lanes" = 40 ]; then
    run $lanes workload +tile=1
    run $lanes workload +tile=2
    run $lanes workload +tile=3
    run $lanes workload +tile=3 +stall=1
    run $lanes workload +tile=0 +paced=0
    run $lanes two_frames +tile=1
    run $lanes two_frames +tile=2 +stall=1
    run $lanes range_edges +tile=0
    run $lanes range_edges +tile=1
    run $lanes range_edges +tile=2
    run $lanes range_edges +tile=3
    run $lanes two_frames +tile=0 +reset_at=9000
  else
    run $lanes workload +tile=0 +paced=0
    run $lanes two_frames +tile=0
    run $lanes workload +tile=2 +stall=1
  fi
done

echo "$failures failed"
[ $failures -eq 0 ]
