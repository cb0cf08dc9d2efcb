// Output stage for a stream from the blend partition

module zfb_output_stage #(
  parameter int WIDTH = 42,
  parameter int FLAGS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic                   buffer_valid;
  logic [WIDTH-1:0]       buffer_data;
  logic                   buffer_ready;
  logic                   take;
  logic                   load;
  logic                   valid;
  logic [FLAGS-1:0]       flags;
  logic [WIDTH-FLAGS-1:0] data;
  logic                   skid_valid;
  logic [WIDTH-1:0]       skid_data;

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

  // Pop the buffer whenever the skid entry is free. The port's tready then reaches only the output register and
  // the skid entry, not the buffer's pointers and count, whose registers sit far from the south edge.
  assign buffer_ready = !skid_valid;
  assign take = buffer_valid && !skid_valid;
  assign load = !valid || out_ready;

  // Track the output register and the skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        valid <= skid_valid || take;
      end
      skid_valid <= !load && (skid_valid || take);
    end
  end

  // Clear the flags in reset, so that tuser and tlast are never unknown at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (load && (skid_valid || take)) begin
      flags <= skid_valid ? skid_data[WIDTH-1 -: FLAGS] : buffer_data[WIDTH-1 -: FLAGS];
    end
  end

  // Load the port from the skid entry first
  always_ff @(posedge clk) begin
    if (load && (skid_valid || take)) begin
      data <= skid_valid ? skid_data[WIDTH-FLAGS-1:0] : buffer_data[WIDTH-FLAGS-1:0];
    end
  end

  // Park a beat that the port cannot take
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= buffer_data;
    end
  end

  assign out_data = {flags, data};

  // Gate valid with the port's copy of the core reset, so that no beat transfers in the first cycle of an
  // asynchronous reset
  assign out_valid = valid && port_rst_n;

endmodule
