# Tile miter for mutant 98, with the eight row-cache macros cut out and read from free data
read_slang --keep-hierarchy -DSYNTHESIS --top tile_miter --top zfb_tile_sad_control_mutant zfb_tile.sv zfb_frame_settings.sv zfb_tile_sad_control.sv zfb_tile_sad_control_mutant.sv zfb_tile_row_address.sv zfb_tile_row_cache.sv zfb_tile_line_window.sv zfb_tile_sad_lanes.sv zfb_tile_flow_estimator.sv zfb_tile_flow_min_tree.sv zfb_tile_warp_control.sv zfb_tile_warp_buffer.sv zfb_skid_buffer.sv zfb_clock_gate.sv zfb_sram_256x128.sv fakeram_256x128.v icg_blackbox.v tile_miter.sv

# Put the mutated sequencer into the second tile
select -assert-count 1 zfb_tile$tile_miter.u_gate/t:zfb_tile_sad_control$tile_miter.u_gate.u_sad_control
chtype -map zfb_tile_sad_control$tile_miter.u_gate.u_sad_control zfb_tile_sad_control_mutant zfb_tile$tile_miter.u_gate
hierarchy -top tile_miter
proc
flatten
opt_clean
cd tile_miter

# Cut the macros out and read them from free data, each tile its own
select -assert-count 8 w:*.u_ram.rd_out
select -assert-count 8 w:*.u_ram.rd_out %ci1 t:* %i
delete w:*.u_ram.rd_out %ci1 t:* %i
select -assert-count 8 *.u_ram.mem
delete *.u_ram.mem
connect -set u_gold.u_tele_cache.g_bank[0].u_sram.u_ram.rd_out gold_tele_read0
connect -set u_gold.u_tele_cache.g_bank[1].u_sram.u_ram.rd_out gold_tele_read1
connect -set u_gold.u_wide_cache.g_bank[0].u_sram.u_ram.rd_out gold_wide_read0
connect -set u_gold.u_wide_cache.g_bank[1].u_sram.u_ram.rd_out gold_wide_read1
connect -set u_gate.u_tele_cache.g_bank[0].u_sram.u_ram.rd_out gate_tele_read0
connect -set u_gate.u_tele_cache.g_bank[1].u_sram.u_ram.rd_out gate_tele_read1
connect -set u_gate.u_wide_cache.g_bank[0].u_sram.u_ram.rd_out gate_wide_read0
connect -set u_gate.u_wide_cache.g_bank[1].u_sram.u_ram.rd_out gate_wide_read1

# Cut the flow word at its register and the warped rows ahead of the beat register, and read them from free data too.
# Either tile then shows a difference on its data ports as soon as it sends a flow word or a warped beat.
select -assert-count 4 w:u_gold.u_flow_estimator.flow_word w:u_gate.u_flow_estimator.flow_word w:u_gold.u_warp_buffer.row_beat w:u_gate.u_warp_buffer.row_beat
select -assert-count 66 w:u_gold.u_flow_estimator.flow_word w:u_gate.u_flow_estimator.flow_word w:u_gold.u_warp_buffer.row_beat w:u_gate.u_warp_buffer.row_beat %u %u %u %ci1 t:* %i
delete w:u_gold.u_flow_estimator.flow_word w:u_gate.u_flow_estimator.flow_word w:u_gold.u_warp_buffer.row_beat w:u_gate.u_warp_buffer.row_beat %u %u %u %ci1 t:* %i
connect -set u_gold.u_flow_estimator.flow_word gold_flow_word
connect -set u_gate.u_flow_estimator.flow_word gate_flow_word
connect -set u_gold.u_warp_buffer.row_beat gold_warp_rows
connect -set u_gate.u_warp_buffer.row_beat gate_warp_rows

# Watch each tile's frame starts
connect -set gold_block_start u_gold.block_start
connect -set gold_block_frame_first u_gold.block_frame_first
connect -set gate_block_start u_gate.block_start
connect -set gate_block_frame_first u_gate.block_frame_first

# Start the mutant with its SAD array active, as a core reset in mid-pass leaves it
select -assert-count 1 w:u_gate.u_sad_control.pixel_active
setattr -set init 1'1 w:u_gate.u_sad_control.pixel_active
cd ..
opt_clean
check -assert
memory_map
opt_clean
write_json design_gated.json
