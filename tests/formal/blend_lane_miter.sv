// Blend median lane against one of its mutants, on the flow that a tile sends

module blend_lane_miter #(
  parameter int STRIPE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] flow_tdata,
  input  logic        flow_tvalid,
  input  logic        flow_tuser,
  input  logic [6:0]  occ_step,
  input  logic [7:0]  conf_offset,
  input  logic [7:0]  conf_gain,
  input  logic [12:0] next_up_flow,
  input  logic [6:0]  next_rdx,
  input  logic        next_parity,
  input  logic        record_pop,
  input  logic [20:0] store_read,
  input  logic [20:0] store_read_other
);

  localparam int WIDTH = 13 + 1 + 13 + 7 + 1 + 1 + 36;

  logic [WIDTH-1:0] gold;
  logic [WIDTH-1:0] gate;
  logic             started;
  logic [4:0]       block_count;
  logic [2:0]       block_gap;

  zfb_blend_lane #(.STRIPE(STRIPE)) u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .flow_tdata   (flow_tdata),
    .flow_tvalid  (flow_tvalid),
    .flow_tuser   (flow_tuser),
    .rflow_tdata  (gold[12:0]),
    .rflow_tvalid (gold[13]),
    .occ_step     (occ_step),
    .conf_offset  (conf_offset),
    .conf_gain    (conf_gain),
    .next_up_flow (next_up_flow),
    .next_rdx     (next_rdx),
    .next_parity  (next_parity),
    .seam_up_flow (gold[26:14]),
    .seam_rdx     (gold[33:27]),
    .seam_parity  (gold[34]),
    .record_valid (gold[35]),
    .record_data  (gold[71:36]),
    .record_pop   (record_pop)
  );

  zfb_blend_lane_mutant #(.STRIPE(STRIPE)) u_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .flow_tdata   (flow_tdata),
    .flow_tvalid  (flow_tvalid),
    .flow_tuser   (flow_tuser),
    .rflow_tdata  (gate[12:0]),
    .rflow_tvalid (gate[13]),
    .occ_step     (occ_step),
    .conf_offset  (conf_offset),
    .conf_gain    (conf_gain),
    .next_up_flow (next_up_flow),
    .next_rdx     (next_rdx),
    .next_parity  (next_parity),
    .seam_up_flow (gate[26:14]),
    .seam_rdx     (gate[33:27]),
    .seam_parity  (gate[34]),
    .record_valid (gate[35]),
    .record_data  (gate[71:36]),
    .record_pop   (record_pop)
  );

  // Start in reset; the reset is free after the first edge
  initial started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  // Count the stripe's blocks since the reset and the edges since the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
      block_gap <= 3'd7;
    end else if (flow_tvalid) begin
      block_count <= block_count + 5'd1;
      block_gap <= '0;
    end else if (block_gap != 3'd7) begin
      block_gap <= block_gap + 3'd1;
    end
  end

  // Take the flow as a tile sends it: at most one word in six edges (a tile sends one per 128), and a frame
  // starts only on a band's first block, which follows the stripe's column 31
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (flow_tvalid) begin
      assume (block_gap >= 3'd5);
    end
    if (flow_tvalid && flow_tuser) begin
      assume (block_count == '0);
    end
  end

  // Compare every port at every step
  always_comb begin
    assert (gold == gate);
  end

  // Read the row stores from free data, the same for both lanes, since the setup cuts out both macros. A word
  // that the two lanes wrote differently reads from other free data in the mutant, in the bits that differed.
  // One such word at a time is followed.
  logic [20:0] write_difference;
  logic [5:0]  split_address;
  logic [20:0] split_bits;
  logic [20:0] read_split_bits;
  (* keep *) logic [20:0] gold_store_read;
  (* keep *) logic [20:0] gate_store_read;

  assign write_difference = u_gold.u_store.write_data ^ u_gate.u_store.write_data;

  always_ff @(posedge clk) begin
    if (!started) begin
      split_address <= '0;
      split_bits <= '0;
      read_split_bits <= '0;
    end else if (u_gold.u_store.enable) begin
      read_split_bits <= (u_gold.u_store.address == split_address) ? split_bits : '0;
      if (u_gold.u_store.write && (write_difference != '0 || u_gold.u_store.address == split_address)) begin
        split_address <= u_gold.u_store.address;
        split_bits <= write_difference;
      end
    end
  end

  assign gold_store_read = store_read;
  assign gate_store_read = (store_read & ~read_split_bits) | (store_read_other & read_split_bits);

  // Check the row store's pins, and that a second word is not written differently while one is followed
  always_comb begin
    assert (u_gold.u_store.enable == u_gate.u_store.enable);
    if (u_gold.u_store.enable) begin
      assert (u_gold.u_store.write == u_gate.u_store.write);
      assert (u_gold.u_store.address == u_gate.u_store.address);
      if (u_gold.u_store.write && write_difference != '0 && split_bits != '0) begin
        assert (u_gold.u_store.address == split_address);
      end
    end
  end

endmodule
