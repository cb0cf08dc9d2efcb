// Per-frame settings queue

module zfb_frame_settings #(
  parameter int WIDTH = 9,
  parameter int READERS = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          take,
  input  logic [WIDTH-1:0]              settings,

  input  logic [READERS-1:0]            advance,
  output logic [READERS-1:0][WIDTH-1:0] current
);

  logic [WIDTH-1:0]           entries [4];
  logic [1:0]                 write_pointer;
  logic [READERS-1:0][1:0]    read_pointer;

  // Keep each taken frame's settings until every stage has started that frame
  always_ff @(posedge clk) begin
    if (take) begin
      entries[write_pointer] <= settings;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
    end else if (take) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  // Step each stage to the next frame's entry at its own first block of a frame
  for (genvar r = 0; r < READERS; r++) begin : g_reader
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[r] <= 2'd0;
      end else if (advance[r]) begin
        read_pointer[r] <= read_pointer[r] + 2'd1;
      end
    end

    assign current[r] = entries[read_pointer[r]];
  end

`ifndef SYNTHESIS
  // Simulation only: no take into a full queue, and no stage starting a frame that has not been taken
  logic checks_armed;
  logic [READERS-1:0][2:0] held;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar r = 0; r < READERS; r++) begin : g_check
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[r] <= 3'd0;
      end else begin
        held[r] <= held[r] + {2'b00, take} - {2'b00, advance[r]};
      end
      if (checks_armed && rst_n) begin
        assert (!(take && !advance[r] && held[r] == 3'd4)) else $error("frame settings: take into a full queue");
        assert (!(advance[r] && held[r] == 3'd0)) else $error("frame settings: a stage starts a frame not yet taken");
      end
    end
  end
`endif

endmodule
