// Record queue of a blend lane against one of its mutants

module blend_fifo_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_next,
  input  logic [35:0] push_data_next,
  input  logic        pop_next
);

  logic        push;
  logic [35:0] push_data;
  logic        pop;

  logic        gold_space;
  logic        gold_valid;
  logic [35:0] gold_data;
  logic        gate_space;
  logic        gate_valid;
  logic [35:0] gate_data;
  logic        started;
  logic [2:0]  count;

  zfb_blend_fifo #(.WIDTH(36), .DEPTH(6)) u_gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .space     (gold_space),
    .pop       (pop),
    .valid     (gold_valid),
    .data      (gold_data)
  );

  zfb_blend_fifo_mutant #(.WIDTH(36), .DEPTH(6)) u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .space     (gate_space),
    .pop       (pop),
    .valid     (gate_valid),
    .data      (gate_data)
  );

  // Change the queue's inputs only at rising edges, since the lane and the block order drive them from registers
  always_ff @(posedge clk) begin
    push <= push_next;
    push_data <= push_data_next;
    pop <= pop_next;
  end

  // Start in reset; the reset is free after the first edge
  initial started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  // Count the records held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Pop only a record that is there, as the block order does. With FULL_PUSH_NEVER, also push no record into a
  // full queue, as the lane's sizing argues.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (pop) begin
      assume (count != 3'd0);
    end
`ifdef FULL_PUSH_NEVER
    if (push) begin
      assume (count != 3'd6);
    end
`else
    if (push && !pop) begin
      assume (count != 3'd6);
    end
`endif
  end

  // Compare the handshake at every step, and the record whenever one is there
  always_comb begin
    assert (gold_space == gate_space);
    assert (gold_valid == gate_valid);
    if (gold_valid) begin
      assert (gold_data == gate_data);
    end
  end

endmodule
