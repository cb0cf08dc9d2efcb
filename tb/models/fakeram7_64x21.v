// Behavioural model of the 64x21 flow row-store macro for local simulation

module fakeram7_64x21 (
  output reg  [20:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [20:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [20:0] mem [0:63];

  // Write replaces the word, and a write cycle also reads the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {21{1'bx}};
    end
  end

endmodule
