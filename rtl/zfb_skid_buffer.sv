// Receive buffer for a registered stream crossing

module zfb_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int SLACK = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic             arrive_valid;
  logic [WIDTH-1:0] arrive_data;
  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic push;
  logic pop;

  // Register the crossing at the sink
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_data <= in_data;
  end

  assign push = arrive_valid;
  assign pop = out_valid && out_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= arrive_data;
    end
  end

  // Lower ready while the beats in flight could overfill the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (int'(count_next) + SLACK <= DEPTH);
    end
  end

  assign out_valid = (count != '0);
  assign out_data = storage[read_pointer];

`ifndef SYNTHESIS
  // Simulation only: the checks below start once the reset has been seen low, because before it the registers hold
  // no defined state (a gate-level run starts them random or all ones)
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that no beat arrives at a full buffer
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && push && !pop) begin
      assert (int'(count) < DEPTH);
    end
  end
`endif

endmodule
