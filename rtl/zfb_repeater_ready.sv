// Repeater register for ready signals

module zfb_repeater_ready #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_ready,
  output logic [WIDTH-1:0] out_ready
);

  // Repeat the readies, low in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= '0;
    end else begin
      out_ready <= in_ready;
    end
  end

endmodule
