// Output stage for a stream from the blend partition

module zfb_output_stage #(
  parameter int WIDTH = 42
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

  logic             buffer_valid;
  logic [WIDTH-1:0] buffer_data;
  logic             buffer_ready;
  logic             valid;

  // Receive with ready latency; seven entries cover the six beats in flight and keep the full rate
  zfb_skid_buffer #(
    .WIDTH (WIDTH),
    .DEPTH (7),
    .SLACK (6)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (buffer_valid),
    .out_data  (buffer_data),
    .out_ready (buffer_ready)
  );

  // Drive the port from registers
  assign buffer_ready = !valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (buffer_ready) begin
      valid <= buffer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_ready && buffer_valid) begin
      out_data <= buffer_data;
    end
  end

  // Gate valid with the reset, so that no beat transfers in the first cycle of an asynchronous reset
  assign out_valid = valid && rst_n;

endmodule
