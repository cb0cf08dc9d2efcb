#!/usr/bin/env bash
# Top-level synthesis count

set -u
cd "$(dirname "$0")/../../.."

out=build/top/synth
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

# Stand in for the macros and the kit cells that the RTL instantiates
cat >$out/kit_boxes.v <<'BOXES'
(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram7_64x21 (output [20:0] rd_out, input [5:0] addr_in, input we_in, input [20:0] wd_in,
                       input clk, input ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
BOXES

# Stand in for the partitions with their ports alone
awk '/^module zfb_tile[ #(]/,/^\);/' rtl/zfb_tile.sv >$out/partition_boxes.v
awk '/^module zfb_blend[ #(]/,/^\);/' rtl/zfb_blend.sv >>$out/partition_boxes.v
sed -i 's/^module /(* blackbox *)\nmodule /; s/^);/);\nendmodule/' $out/partition_boxes.v
grep -q "module zfb_tile" $out/partition_boxes.v && grep -q "module zfb_blend" $out/partition_boxes.v \
  || { echo "FAIL could not take the partitions' ports"; exit 1; }

top_sources="rtl/zfb_top.sv rtl/zfb_reset_sync.sv rtl/zfb_clock_divider.sv rtl/zfb_top_input_buffer.sv
  rtl/zfb_top_config.sv rtl/zfb_axil_slave.sv rtl/zfb_splitter.sv rtl/zfb_splitter_wide.sv rtl/zfb_splitter_tele.sv
  rtl/zfb_repeater.sv rtl/zfb_repeater_ready.sv rtl/zfb_output_stage.sv rtl/zfb_skid_buffer.sv"

# Synthesize the whole design, partitions included
echo "synthesizing the whole design, generic cells"
yosys -l $out/whole.log -q -p "
  read_liberty -lib $library/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
  read_slang $(ls rtl/*.sv | tr '\n' ' ') $out/kit_boxes.v --top zfb_top
  synth -top zfb_top
  tee -o $out/whole.txt stat" >/dev/null 2>&1
whole=$(awk '/ cells$/ {total=$1} END {print total}' $out/whole.txt 2>/dev/null)
if [ -z "$whole" ]; then
  echo "FAIL whole design did not synthesize, see $out/whole.log"
  exit 1
fi
echo "whole design: $whole generic cells in the hierarchy"

# Synthesize the top alone, generic first and then mapped to ASAP7 cells
echo "synthesizing zfb_top with the partitions as black boxes"
yosys -l $out/top.log -q -p "
  read_liberty -lib $library/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
  read_slang $(echo $top_sources) $out/partition_boxes.v --top zfb_top
  hierarchy -top zfb_top
  synth -top zfb_top -flatten
  tee -o $out/generic.txt stat
  chformal -remove
  dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01
  dfflibmap -liberty $library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $dont_use
  abc -D 1000 $liberties $dont_use
  opt_clean
  tee -o $out/mapped.txt stat $liberties
  tee -o $out/depth.txt ltp -noff
  write_verilog -noattr $out/zfb_top_mapped.v" >/dev/null 2>&1
status=$?
generic=$(awk '/ cells$/ {print $1; exit}' $out/generic.txt 2>/dev/null)
mapped=$(awk '/ cells$/ {print $1; exit}' $out/mapped.txt 2>/dev/null)
area=$(awk '/Chip area/ {print $NF; exit}' $out/mapped.txt 2>/dev/null)
if [ $status -ne 0 ] || [ -z "$generic" ] || [ -z "$mapped" ]; then
  echo "FAIL top did not synthesize, see $out/top.log"
  exit 1
fi
flops=$(grep -E "DFF[A-Z0-9]*x[0-9]_ASAP7" $out/mapped.txt | awk '{sum += $1} END {print sum}')
partitions=$(grep -E " (zfb_tile|zfb_blend)$" $out/mapped.txt | awk '{sum += $1} END {print sum}')
if [ "$partitions" != "5" ]; then
  echo "FAIL expected 5 partition instances in the top, found ${partitions:-none}"
  exit 1
fi
printf "zfb_top: %d ASAP7 cells of its own (%d generic), %.1f um2, %d flip-flops, beside 5 partition instances\n" \
  $((mapped - partitions)) $((generic - partitions)) $area $flops
