// Block flow estimator

module zfb_tile_flow_estimator #(
  parameter int SAD_LANES = 40
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     cost_valid,
  input  logic                     cost_first,
  input  logic                     cost_last,
  input  logic [SAD_LANES*16-1:0]  costs,

  output logic                     flow_valid,
  output logic [20:0]              flow_word
);

  localparam int PASSES = 80 / SAD_LANES;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int COLUMNS = SAD_LANES / 5;
  localparam int GROUPS = 10;
  localparam int GROUP_LANES = SAD_LANES / GROUPS;
  localparam int TREE_LEVELS = $clog2(GROUP_LANES);
  localparam int FINAL_STEP = 17;

  logic [SAD_LANES*16-1:0]   store [PASSES];
  logic                      pass_last;
  logic                      pass_first;

  logic                      scan_busy;
  logic [3:0]                scan_group;
  logic [GROUP_LANES*16-1:0] pass_groups [GROUPS];
  logic [GROUP_LANES*16-1:0] scan_costs;
  logic [TREE_LEVELS:0]      scan_valid_line;
  logic [3:0]                scan_group_line [TREE_LEVELS+1];

  logic [15:0]               tree_best;
  logic [TREE_LEVELS-1:0]    tree_lane;
  logic [15:0]               tree_second;
  logic                      candidate_valid;
  logic [3:0]                candidate_group;
  logic [6:0]                candidate_index;
  logic                      candidate_start;
  logic                      candidate_wins;

  logic [15:0]               result_best;
  logic [6:0]                result_index;
  logic [15:0]               result_second;
  logic                      result_valid;

  logic                      busy;
  logic                      active;
  logic [4:0]                step;

  logic [15:0]               cost_grid [5][16];
  logic [3:0]                fetch_column;
  logic [2:0]                fetch_row;
  logic [15:0]               column_costs [5];
  logic [15:0]               fetch_cost;
  logic [15:0]               neighbor;
  logic [15:0]               rise_minus;
  logic [15:0]               rise_plus;

  logic                      edge_x;
  logic                      edge_y;
  logic [16:0]               slope_down;
  logic [15:0]               slope_up;
  logic                      slope_negative;
  logic [15:0]               slope;
  logic [17:0]               remainder;
  logic [16:0]               divisor;
  logic                      divide_zero;
  logic                      divide_negative;
  logic [18:0]               difference;
  logic                      fits;
  logic [16:0]               reduced;
  logic                      quotient_bit;
  logic [7:0]                confidence;
  logic [2:0]                axis_quotient;
  logic [3:0]                axis_refine;
  logic [3:0]                refine_x;
  logic [6:0]                flow_x;
  logic [5:0]                flow_y;

  // Shift the passes of a block into the store
  always_ff @(posedge clk) begin
    if (cost_valid) begin
      store[0] <= costs;
      for (int pass = 1; pass < PASSES; pass++) begin
        store[pass] <= store[pass - 1];
      end
    end
  end

  // Track the pass within the block
  // Read the pass registers and the newest store entry directly during the scan and the merge. They hold
  // until the next pass, 64 cycles on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_last <= 1'b0;
    end else if (cost_valid) begin
      pass_last <= cost_last;
    end
  end

  if (PASSES > 1) begin : count
    logic [PASS_BITS-1:0] pass_index;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_index <= '0;
      end else if (cost_valid) begin
        pass_index <= cost_first ? '0 : pass_index + 1'b1;
      end
    end

    assign pass_first = pass_index == '0;
    assign candidate_index = {candidate_group[3:1], pass_index, candidate_group[0], tree_lane};
  end else begin : single
    assign pass_first = 1'b1;
    assign candidate_index = {candidate_group, tree_lane};
  end

  // Scan the newest pass, half a row of offsets a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_busy <= 1'b0;
      scan_group <= '0;
    end else if (cost_valid) begin
      scan_busy <= 1'b1;
      scan_group <= '0;
    end else if (scan_busy) begin
      scan_busy <= scan_group != 4'(GROUPS - 1);
      scan_group <= (scan_group == 4'(GROUPS - 1)) ? '0 : scan_group + 1'b1;
    end
  end

  // Select the group under scan
  for (genvar group = 0; group < GROUPS; group++) begin : slice
    assign pass_groups[group] = store[0][GROUP_LANES*16*group +: GROUP_LANES*16];
  end

  always_ff @(posedge clk) begin
    scan_costs <= pass_groups[scan_group];
  end

  // Find the group's lowest two costs
  zfb_tile_flow_min_tree #(
    .LANES     (GROUP_LANES)
  ) u_min_tree (
    .clk       (clk),
    .costs     (scan_costs),
    .best      (tree_best),
    .best_lane (tree_lane),
    .second    (tree_second)
  );

  // Carry the group number alongside the tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid_line <= '0;
    end else begin
      scan_valid_line <= {scan_valid_line[TREE_LEVELS-1:0], scan_busy};
    end
  end

  always_ff @(posedge clk) begin
    scan_group_line[0] <= scan_group;
    for (int level = 1; level <= TREE_LEVELS; level++) begin
      scan_group_line[level] <= scan_group_line[level - 1];
    end
  end

  assign candidate_valid = scan_valid_line[TREE_LEVELS];
  assign candidate_group = scan_group_line[TREE_LEVELS];

  // Merge each group into the block's best and second-best
  // Compare cost and offset index as one key, because a later pass can hold a lower index than an earlier one.
  assign candidate_start = pass_first && candidate_group == '0;
  assign candidate_wins = {tree_best, candidate_index} < {result_best, result_index};

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      if (candidate_start || candidate_wins) begin
        result_best <= tree_best;
        result_index <= candidate_index;
      end
      if (candidate_start) begin
        result_second <= tree_second;
      end else if (candidate_wins) begin
        result_second <= (result_best < tree_second) ? result_best : tree_second;
      end else begin
        result_second <= (tree_best < result_second) ? tree_best : result_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= candidate_valid && pass_last && candidate_group == 4'(GROUPS - 1);
    end
  end

  // Step through fetch, refinement and confidence
  assign active = result_valid || busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (active) begin
      busy <= step != 5'(FINAL_STEP);
      step <= (step == 5'(FINAL_STEP)) ? '0 : step + 1'b1;
    end
  end

  // Map the store onto offset rows and columns
  for (genvar row = 0; row < 5; row++) begin : grid_row
    for (genvar column = 0; column < 16; column++) begin : grid_column
      localparam int PASS = column / COLUMNS;
      localparam int LANE = row * COLUMNS + column % COLUMNS;
      assign cost_grid[row][column] = store[PASSES - 1 - PASS][16*LANE +: 16];
    end
  end

  // Fetch the left, right, upper and lower neighbors of the best offset
  // Register the column and row selects a step ahead, because the column select fans out to every store
  // column. Columns bx - 1 and bx + 1 are read at steps 1 and 2, column bx from step 3 on, and the rows
  // by - 1 and by + 1 at steps 8 and 9. Rows and columns wrap at the range edges, where the refinement is
  // forced to 0.
  always_ff @(posedge clk) begin
    fetch_column <= result_index[3:0];
    if (step == 5'd0) begin
      fetch_column <= result_index[3:0] - 1'b1;
    end else if (step == 5'd1) begin
      fetch_column <= result_index[3:0] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 5; row++) begin
      column_costs[row] <= cost_grid[row][fetch_column];
    end
  end

  always_ff @(posedge clk) begin
    fetch_row <= result_index[6:4];
    if (step == 5'd7) begin
      fetch_row <= result_index[6:4] - 1'b1;
    end else if (step == 5'd8) begin
      fetch_row <= result_index[6:4] + 1'b1;
    end
  end

  always_comb begin
    case (fetch_row)
      3'd0:    fetch_cost = column_costs[0];
      3'd1:    fetch_cost = column_costs[1];
      3'd2:    fetch_cost = column_costs[2];
      3'd3:    fetch_cost = column_costs[3];
      default: fetch_cost = column_costs[4];
    endcase
  end

  always_ff @(posedge clk) begin
    neighbor <= fetch_cost;
  end

  // Subtract the best cost from each neighbor
  always_ff @(posedge clk) begin
    if (active && (step == 5'd3 || step == 5'd9)) begin
      rise_minus <= neighbor - result_best;
    end
    if (active && (step == 5'd4 || step == 5'd10)) begin
      rise_plus <= neighbor - result_best;
    end
  end

  // Form the parabola numerator and denominator
  // Build no zero test for the denominator. Away from the range edges the left or upper neighbor always
  // costs more than the best, since on a tie it would have been taken as the best for its lower index.
  assign edge_x = result_index[3:0] == 4'd0 || result_index[3:0] == 4'd15;
  assign edge_y = result_index[6:4] == 3'd0 || result_index[6:4] == 3'd4;
  assign slope_down = {1'b0, rise_minus} - {1'b0, rise_plus};
  assign slope_up = rise_plus - rise_minus;
  assign slope_negative = slope_down[16];
  assign slope = slope_negative ? slope_up : slope_down[15:0];

  // Divide one quotient bit a cycle
  // The confidence runs first (steps 1 to 8), then the refinement along the baseline (10 to 12) and across
  // it (14 to 16). A second-best of 0 and a best on the range edge force the quotient bits to 0.
  assign difference = {1'b0, remainder} - {2'b00, divisor};
  assign fits = !difference[18];
  assign reduced = fits ? difference[16:0] : remainder[16:0];
  assign quotient_bit = fits && !divide_zero;

  always_ff @(posedge clk) begin
    if (active && step == 5'd0) begin
      remainder <= {1'b0, result_second - result_best, 1'b0};
      divisor <= {1'b0, result_second};
      divide_zero <= result_second == '0;
    end else if (active && (step == 5'd9 || step == 5'd13)) begin
      remainder <= {2'b00, slope};
      divisor <= {1'b0, rise_minus} + {1'b0, rise_plus};
      divide_zero <= (step == 5'd9) ? edge_x : edge_y;
      divide_negative <= slope_negative;
    end else begin
      remainder <= {reduced, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step <= 5'd8) begin
      confidence <= {confidence[6:0], quotient_bit};
    end
    axis_quotient <= {axis_quotient[1:0], quotient_bit};
  end

  // Apply the sign of the refinement
  assign axis_refine = divide_negative ? -{1'b0, axis_quotient} : {1'b0, axis_quotient};

  always_ff @(posedge clk) begin
    if (busy && step == 5'd13) begin
      refine_x <= axis_refine;
    end
  end

  // Pack the raw flow word
  // Build no clamp. The refinement is 0 on the range edges, so dx stays in -64 to 56 and dy in -16 to 16.
  assign flow_x = {~result_index[3], result_index[2:0], 3'b000} + {{3{refine_x[3]}}, refine_x};
  assign flow_y = {result_index[6:4] + 3'b110, 3'b000} + {{2{axis_refine[3]}}, axis_refine};

  always_ff @(posedge clk) begin
    if (busy && step == 5'(FINAL_STEP)) begin
      flow_word <= {confidence, flow_y, flow_x};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_valid <= 1'b0;
    end else begin
      flow_valid <= busy && step == 5'(FINAL_STEP);
    end
  end

`ifndef SYNTHESIS
  // Simulation only: the checks below start once the reset has been seen low, because before it the registers hold
  // no defined state (a gate-level run starts them random or all ones)
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that no pass arrives while the store or the result is still in use
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && cost_valid) begin
      assert (!scan_busy && !busy);
    end
  end
`endif

endmodule
