// Divide-by-two clock for AXI4-Lite

module zfb_clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk,
  output logic phase
);

  logic running;
  logic toggle;

  // Start one cycle after release, so that the phase flag can lead the first rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= running && !toggle;
    end
  end

  // Flag the core cycle that ends with a rising edge of the divided clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !running || toggle;
    end
  end

  // Drive the divided clock from a cell, so that the generated clock is defined after the register
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (toggle),
    .Y (divided_clk)
  );

endmodule
