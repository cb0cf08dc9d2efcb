// Flow estimator unit bench

`timescale 1ns/1ps

module zfb_tile_flow_estimator_tb #(
  parameter int SAD_LANES = 40
);

  localparam int PASSES = 80 / SAD_LANES;
  localparam int COLUMNS = SAD_LANES / 5;
  localparam int MAX_BLOCKS = 8192;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    cost_valid = 1'b0;
  logic                    cost_first = 1'b0;
  logic                    cost_last = 1'b0;
  logic [SAD_LANES*16-1:0] costs = '0;
  logic                    flow_valid;
  logic [20:0]             flow_word;

  logic [15:0] block_costs [MAX_BLOCKS*80+1];
  logic [23:0] expected [MAX_BLOCKS+1];
  logic [15:0] gaps [MAX_BLOCKS+1];
  longint      last_pass_cycle [MAX_BLOCKS];

  string  costs_file;
  string  expected_file;
  string  gaps_file;
  int     blocks;
  int     latency_limit = 40;
  int     drop_block = -1;
  int     pass_period = 64;
  longint cycle = 0;
  int     words = 0;
  int     mismatches = 0;
  int     late = 0;
  int     unexpected = 0;
  int     unstable = 0;
  int     latency_min = 1 << 30;
  int     latency_max = 0;
  bit     driving_done = 1'b0;
  logic [20:0] held_word;
  bit     word_seen = 1'b0;

  zfb_tile_flow_estimator #(
    .SAD_LANES  (SAD_LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cost_valid (cost_valid),
    .cost_first (cost_first),
    .cost_last  (cost_last),
    .costs      (costs),
    .flow_valid (flow_valid),
    .flow_word  (flow_word)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Load the cases
  initial begin
    if (!$value$plusargs("costs=%s", costs_file) || !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("gaps=%s", gaps_file) || !$value$plusargs("blocks=%d", blocks)) begin
      $display("BENCH FAIL: missing +costs, +expected, +gaps or +blocks");
      $finish;
    end
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("drop=%d", drop_block));
    void'($value$plusargs("pass_period=%d", pass_period));
    if (blocks < 1 || blocks > MAX_BLOCKS) begin
      $display("BENCH FAIL: block count %0d out of range", blocks);
      $finish;
    end
    // Expect an end marker after the last block in each file, a value no cost, word or gap takes
    $readmemh(costs_file, block_costs, 0, 80*blocks);
    $readmemh(expected_file, expected, 0, blocks);
    $readmemh(gaps_file, gaps, 0, blocks);
    if (block_costs[80*blocks] !== 16'hffff || expected[blocks] !== 24'hffffff || gaps[blocks] !== 16'hffff) begin
      $display("BENCH FAIL: case files do not end after %0d blocks", blocks);
      $finish;
    end
    $display("loaded %0d blocks, SAD_LANES %0d, %0d passes a block", blocks, SAD_LANES, PASSES);
  end

  // Drive each block's passes 64 cycles apart, with noise on the costs between passes
  initial begin
    #0.1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int block = 0; block < blocks; block++) begin
      repeat (gaps[block]) @(negedge clk);
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int lane = 0; lane < SAD_LANES; lane++) begin
          int row;
          int column;
          row = lane / COLUMNS;
          column = pass * COLUMNS + lane % COLUMNS;
          costs[16*lane +: 16] = block_costs[80*block + 16*row + column];
        end
        cost_valid = !(block == drop_block && pass == PASSES - 1);
        cost_first = (pass == 0);
        cost_last = (pass == PASSES - 1);
        if (pass == PASSES - 1) begin
          last_pass_cycle[block] = cycle;
        end
        @(negedge clk);
        cost_valid = 1'b0;
        cost_first = 1'($urandom);
        cost_last = 1'($urandom);
        for (int lane = 0; lane < SAD_LANES; lane++) begin
          costs[16*lane +: 16] = 16'($urandom);
        end
        repeat (pass_period - 1) @(negedge clk);
      end
      if ((block + 1) % 500 == 0) begin
        $display("driven %0d blocks, %0d words checked, %0d mismatches", block + 1, words, mismatches);
      end
    end
    driving_done = 1'b1;
  end

  // Check each word against the expected one, its latency and its hold between words
  always @(posedge clk) begin
    if (rst_n && flow_valid) begin
      if (words >= blocks) begin
        unexpected++;
        $display("ERROR: flow word %06x at cycle %0d with no block pending", flow_word, cycle);
      end else begin
        int latency;
        latency = int'(cycle - last_pass_cycle[words]);
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        if (latency > latency_limit) begin
          late++;
          $display("ERROR: block %0d word after %0d cycles, limit %0d", words, latency, latency_limit);
        end
        if (flow_word !== expected[words][20:0]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("ERROR: block %0d got %06x (dx %0d dy %0d conf %0d) expected %06x (dx %0d dy %0d conf %0d)",
                     words, flow_word, $signed(flow_word[6:0]), $signed(flow_word[12:7]), flow_word[20:13],
                     expected[words][20:0], $signed(expected[words][6:0]), $signed(expected[words][12:7]),
                     expected[words][20:13]);
          end
        end
      end
      words++;
      held_word <= flow_word;
      word_seen <= 1'b1;
    end else if (rst_n && word_seen && flow_word !== held_word) begin
      unstable++;
      $display("ERROR: flow word changed to %06x at cycle %0d without flow_valid", flow_word, cycle);
    end
  end

  // Report once every block has had time to finish
  initial begin
    wait (driving_done);
    repeat (pass_period * PASSES + 100) @(posedge clk);
    $display("words %0d of %0d, mismatches %0d, late %0d, unexpected %0d, unstable %0d, latency %0d to %0d",
             words, blocks, mismatches, late, unexpected, unstable, latency_min, latency_max);
    if (words == blocks && mismatches == 0 && late == 0 && unexpected == 0 && unstable == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    longint budget;
    #1;
    budget = 1000;
    for (int block = 0; block < blocks; block++) begin
      budget += gaps[block] + pass_period * PASSES;
    end
    repeat (2 * budget) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles", 2 * budget);
    $finish;
  end

endmodule
