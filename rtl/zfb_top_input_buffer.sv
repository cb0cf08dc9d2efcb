// Two-entry input register for a pixel stream

module zfb_top_input_buffer #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             seek,
  input  logic             seek_ready,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             ready;
  logic             take;
  logic             main_free;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;

  // Gate ready with the port's copy of the core reset, so that no beat transfers in the first cycle of an
  // asynchronous reset
  assign in_ready = ready && port_rst_n;

  // Drop every beat that transfers while the stream seeks a start of frame
  assign take = in_valid && in_ready && !seek;
  assign main_free = !out_valid || out_ready;
  assign skid_valid_next = !main_free && (skid_valid || take);

  // Track occupancy, and let the pairing drive ready while the stream seeks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      ready <= seek ? seek_ready : !skid_valid_next;
    end
  end

  // Load the head from the skid entry first
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Park a beat that the head cannot take
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
