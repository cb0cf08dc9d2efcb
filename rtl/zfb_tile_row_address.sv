// Row-cache word address

module zfb_tile_row_address #(
  parameter int WORDS = 23
) (
  input  logic       clk,
  input  logic [4:0] band_slot,
  input  logic [3:0] row_offset,
  input  logic [4:0] word,
  output logic [4:0] slot,
  output logic [7:0] address
);

  logic [5:0] slot_sum;
  logic [4:0] slot_wrapped;
  logic [4:0] slot_stage;
  logic [4:0] word_stage;

  // Place the row in the ring of 22 slots
  assign slot_sum = {1'b0, band_slot} + {2'b00, row_offset};
  assign slot_wrapped = (slot_sum >= 6'd22) ? 5'(slot_sum - 6'd22) : slot_sum[4:0];

  always_ff @(posedge clk) begin
    slot_stage <= slot_wrapped;
    word_stage <= word;
  end

  // Add the slot's first word to the column word
  always_ff @(posedge clk) begin
    slot <= slot_stage;
    address <= 8'(slot_stage[4:1] * WORDS) + {3'b000, word_stage};
  end

endmodule
