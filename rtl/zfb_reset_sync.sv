// Reset synchronizer

module zfb_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage;

  // Assert at once and release on the second rising edge. Keep both flops, or synthesis merges synchronizers of
  // one reset into a single one and undoes the copies placed beside the ports.
  (* keep *)
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      sync_rst_n <= stage;
    end
  end

endmodule
