#!/usr/bin/env bash
# Search tile synthesis count

set -u
cd "$(dirname "$0")/../../.."

out=build/tile/synth
library=$out/lib
mkdir -p "$out" "$library"

# Unpack the slow-corner RVT libraries
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
for group in AO INVBUF OA SIMPLE; do
  source_lib=$(ls $kit/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz | head -1)
  [ -f "$source_lib" ] || { echo "FAIL no $group library in $kit"; exit 1; }
  zcat "$source_lib" >$library/$(basename "$source_lib" .gz)
done
cp $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $library/
liberties=$(for file in $library/asap7sc7p5t_*.lib; do printf -- "-liberty %s " "$file"; done)
dont_use="-dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*"

# Stand in for the macro and the clock-gate cell
cat >$out/black_boxes.v <<'EOF'
(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
EOF

sources="rtl/zfb_tile.sv rtl/zfb_tile_row_cache.sv rtl/zfb_tile_row_address.sv rtl/zfb_tile_sad_control.sv
  rtl/zfb_tile_line_window.sv rtl/zfb_tile_sad_lanes.sv rtl/zfb_tile_warp_control.sv rtl/zfb_tile_warp_buffer.sv
  rtl/zfb_tile_flow_estimator.sv rtl/zfb_tile_flow_min_tree.sv rtl/zfb_skid_buffer.sv rtl/zfb_frame_settings.sv rtl/zfb_sram_256x128.sv
  rtl/zfb_clock_gate.sv $out/black_boxes.v"

# Synthesize at each lane count, generic first and then mapped to ASAP7 cells
synthesize() {
  local lanes=$1
  local log=$out/zfb_tile_$lanes.log
  yosys -l $log -q -p "
    read_slang $(echo $sources) --top zfb_tile -G SAD_LANES=$lanes
    synth -top zfb_tile -flatten
    tee -o $out/generic_$lanes.txt stat
    chformal -remove
    dfflegalize -cell \$_DFF_P_ 01
    dfflibmap -liberty $library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $dont_use
    abc -D 1000 $liberties $dont_use
    opt_clean
    tee -o $out/mapped_$lanes.txt stat $liberties" >/dev/null 2>&1
  local status=$?
  local generic=$(awk '/ cells$/ {print $1; exit}' $out/generic_$lanes.txt 2>/dev/null)
  local mapped=$(awk '/ cells$/ {print $1; exit}' $out/mapped_$lanes.txt 2>/dev/null)
  local area=$(awk '/Chip area/ {print $NF; exit}' $out/mapped_$lanes.txt 2>/dev/null)
  local flops=$(awk '/DFFHQx4_ASAP7/ {print $1; exit}' $out/mapped_$lanes.txt 2>/dev/null)
  if [ $status -ne 0 ] || [ -z "$generic" ] || [ -z "$mapped" ]; then
    echo "FAIL lanes $lanes: synthesis did not finish, see $log"
    return 1
  fi
  printf "lanes %2d: %6d generic cells, %6d ASAP7 cells, %7.1f um2, %5d flip-flops\n" \
    $lanes $generic $mapped $area $flops
}

echo "synthesizing zfb_tile at 20, 40 and 80 lanes"
synthesize 40 >$out/result_40.txt &
synthesize 20 >$out/result_20.txt &
synthesize 80 >$out/result_80.txt &
wait
cat $out/result_20.txt $out/result_40.txt $out/result_80.txt
! grep -q FAIL $out/result_*.txt
