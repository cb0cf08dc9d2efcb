#!/usr/bin/env bash
# Blend partition synthesis count

set -u
cd "$(dirname "$0")/../../.."

out=${1:-build/blend/synth}
rtl=${2:-rtl}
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

# Stand in for the row-store macro and the clock-gate cell
cat >$out/black_boxes.v <<'EOF'
(* blackbox *)
module fakeram7_64x21 (output [20:0] rd_out, input [5:0] addr_in, input we_in, input [20:0] wd_in,
                       input clk, input ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
EOF

sources="$rtl/zfb_blend.sv $rtl/zfb_blend_lane.sv $rtl/zfb_blend_median.sv $rtl/zfb_blend_order.sv
  $rtl/zfb_blend_feather.sv $rtl/zfb_blend_fifo.sv $rtl/zfb_skid_buffer.sv $rtl/zfb_frame_settings.sv $rtl/zfb_sram_64x21.sv
  $rtl/zfb_clock_gate.sv $out/black_boxes.v"
for file in $sources; do
  [ -f "$file" ] || { echo "FAIL no source $file"; exit 1; }
done

# Synthesize generic first and then map to ASAP7 cells
echo "synthesizing zfb_blend from $rtl into $out"
rm -f $out/generic.txt $out/mapped.txt
yosys -l $out/zfb_blend.log -q -p "
  read_slang $(echo $sources) --top zfb_blend
  synth -top zfb_blend -flatten
  tee -o $out/generic.txt stat
  chformal -remove
  dfflegalize -cell \$_DFF_P_ 01
  dfflibmap -liberty $library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $dont_use
  abc -D 1000 $liberties $dont_use
  opt_clean
  tee -o $out/mapped.txt stat $liberties" >/dev/null 2>&1
status=$?
generic=$(awk '/ cells$/ {print $1; exit}' $out/generic.txt 2>/dev/null)
mapped=$(awk '/ cells$/ {print $1; exit}' $out/mapped.txt 2>/dev/null)
area=$(awk '/Chip area/ {print $NF; exit}' $out/mapped.txt 2>/dev/null)
flops=$(awk '/DFFHQx4_ASAP7/ {print $1; exit}' $out/mapped.txt 2>/dev/null)
if [ $status -ne 0 ] || [ -z "$generic" ] || [ -z "$mapped" ]; then
  echo "FAIL synthesis did not finish, see $out/zfb_blend.log"
  exit 1
fi
printf "zfb_blend: %d generic cells, %d ASAP7 cells, %.1f um2, %d flip-flops\n" \
  $generic $mapped $area ${flops:-0}
