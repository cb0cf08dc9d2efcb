// Five-point median of one flow component

module zfb_blend_median #(
  parameter int WIDTH = 7
) (
  input  logic                  clk,
  input  logic [4:0][WIDTH-1:0] points,
  output logic [WIDTH-1:0]      center,
  output logic [WIDTH-1:0]      median
);

  logic [4:0][WIDTH-1:0] held;
  logic                  precedes [5][5];
  logic [2:0]            rank [5];

  // Compare every pair, taking the lower index first among equal points
  always_ff @(posedge clk) begin
    held <= points;
    for (int i = 0; i < 5; i++) begin
      for (int m = i + 1; m < 5; m++) begin
        precedes[i][m] <= ($signed(points[i]) <= $signed(points[m]));
      end
    end
  end

  // Count the points ahead of each one in the sorted order
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rank[i] = 3'd0;
      for (int m = 0; m < 5; m++) begin
        if (m < i) begin
          rank[i] = rank[i] + 3'(precedes[m][i]);
        end else if (m > i) begin
          rank[i] = rank[i] + 3'(!precedes[i][m]);
        end
      end
    end
  end

  // Select the point of rank 2
  always_comb begin
    median = '0;
    for (int i = 0; i < 5; i++) begin
      if (rank[i] == 3'd2) begin
        median = median | held[i];
      end
    end
  end

  assign center = held[0];

endmodule
