// Output stage for a stream from the blend partition

module zfb_output_stage #(
  parameter int WIDTH = 42,
  parameter int FLAGS = 2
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
  logic [FLAGS-1:0] flags;
  logic [WIDTH-FLAGS-1:0] data;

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

  // Clear the flags in reset, so that tuser and tlast are never unknown at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (buffer_ready && buffer_valid) begin
      flags <= buffer_data[WIDTH-1 -: FLAGS];
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_ready && buffer_valid) begin
      data <= buffer_data[WIDTH-FLAGS-1:0];
    end
  end

  assign out_data = {flags, data};

  // Gate valid with the reset, so that no beat transfers in the first cycle of an asynchronous reset
  assign out_valid = valid && rst_n;

endmodule
