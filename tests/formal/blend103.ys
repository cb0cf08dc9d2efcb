# Blend lane miter for mutant 103, with both row store macros cut out and read from free data
read_slang -DSYNTHESIS -G STRIPE=0 --top blend_lane_miter zfb_blend_lane.sv zfb_blend_lane_mutant.sv zfb_blend_median.sv zfb_blend_fifo.sv zfb_clock_gate.sv zfb_sram_64x21.sv fakeram7_64x21.v icg_blackbox.v blend_lane_miter.sv
hierarchy -top blend_lane_miter
proc
flatten
opt_clean
cd blend_lane_miter
select -assert-count 2 w:u_gold.u_store.u_ram.rd_out w:u_gate.u_store.u_ram.rd_out %u %ci1 t:* %i
delete w:u_gold.u_store.u_ram.rd_out w:u_gate.u_store.u_ram.rd_out %u %ci1 t:* %i
select -assert-count 2 u_gold.u_store.u_ram.mem u_gate.u_store.u_ram.mem %u
delete u_gold.u_store.u_ram.mem u_gate.u_store.u_ram.mem
connect -set u_gold.u_store.u_ram.rd_out gold_store_read
connect -set u_gate.u_store.u_ram.rd_out gate_store_read
cd ..
opt_clean
check -assert
memory_map
opt_clean
write_json design_gated.json
