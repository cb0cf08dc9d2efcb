// Behavioural flow estimator for the tile's unit bench

module zfb_tile_flow_estimator #(
  parameter int SAD_LANES = 40
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cost_valid,
  input  logic                    cost_first,
  input  logic                    cost_last,
  input  logic [SAD_LANES*16-1:0] costs,
  output logic                    flow_valid,
  output logic [20:0]             flow_word
);

  localparam int PIXELS = SAD_LANES / 5;
  localparam int LATENCY = 40;

  int cost [80];
  int pass;
  int countdown;
  logic [20:0] result;

  function automatic int parabola(input int minus, input int plus, input int best);
    int numerator;
    int denominator;
    numerator = 4 * (minus - plus);
    denominator = minus + plus - 2 * best;
    if (denominator == 0) begin
      return 0;
    end
    if (numerator < 0) begin
      return -((-numerator) / denominator);
    end
    return numerator / denominator;
  endfunction

  function automatic logic [20:0] estimate();
    int best_index;
    int best;
    int second;
    int conf;
    int bx;
    int by;
    int fx;
    int fy;
    int dx;
    int dy;
    best_index = 0;
    for (int n = 1; n < 80; n++) begin
      if (cost[n] < cost[best_index]) begin
        best_index = n;
      end
    end
    best = cost[best_index];
    second = 1 << 30;
    for (int n = 0; n < 80; n++) begin
      if ((n != best_index) && (cost[n] < second)) begin
        second = cost[n];
      end
    end
    conf = (second == 0) ? 0 : ((256 * (second - best)) / second);
    if (conf > 255) begin
      conf = 255;
    end
    bx = best_index % 16 - 8;
    by = best_index / 16 - 2;
    fx = ((bx == -8) || (bx == 7)) ? 0 : parabola(cost[best_index - 1], cost[best_index + 1], best);
    fy = ((by == -2) || (by == 2)) ? 0 : parabola(cost[best_index - 16], cost[best_index + 16], best);
    dx = 8 * bx + fx;
    dy = 8 * by + fy;
    dx = (dx < -64) ? -64 : ((dx > 63) ? 63 : dx);
    dy = (dy < -16) ? -16 : ((dy > 16) ? 16 : dy);
    return {8'(conf), 6'(dy), 7'(dx)};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= 0;
      countdown <= 0;
      flow_valid <= 1'b0;
    end else begin
      flow_valid <= 1'b0;
      if (cost_valid) begin
        for (int lane = 0; lane < SAD_LANES; lane++) begin
          cost[16 * (lane / PIXELS) + (cost_first ? 0 : pass) * PIXELS + lane % PIXELS] = int'(costs[16*lane +: 16]);
        end
        pass <= cost_first ? 1 : pass + 1;
        if (cost_last) begin
          result <= estimate();
          countdown <= LATENCY;
        end
      end
      if (countdown != 0) begin
        countdown <= countdown - 1;
        if (countdown == 1) begin
          flow_valid <= 1'b1;
          flow_word <= result;
        end
      end
    end
  end

endmodule
