// AXI4-Lite slave and register file

module zfb_axil_slave (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [11:0]     s_axil_awaddr,
  input  logic            s_axil_awvalid,
  output logic            s_axil_awready,
  input  logic [31:0]     s_axil_wdata,
  input  logic [3:0]      s_axil_wstrb,
  input  logic            s_axil_wvalid,
  output logic            s_axil_wready,
  output logic [1:0]      s_axil_bresp,
  output logic            s_axil_bvalid,
  input  logic            s_axil_bready,
  input  logic [11:0]     s_axil_araddr,
  input  logic            s_axil_arvalid,
  output logic            s_axil_arready,
  output logic [31:0]     s_axil_rdata,
  output logic [1:0]      s_axil_rresp,
  output logic            s_axil_rvalid,
  input  logic            s_axil_rready,

  output logic            commit_pending,
  output logic            commit_written,
  input  logic            commit_clear,
  output logic [8:0]      frame_bands,
  output logic [6:0]      occ_step,
  output logic [7:0]      conf_offset,
  output logic [7:0]      conf_gain,
  input  logic            pairing,
  input  logic [15:0]     frames,
  input  logic [3:0][8:0] tile_band
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_COMMIT = 10'h001;
  localparam logic [9:0] WORD_FRAME_BANDS = 10'h002;
  localparam logic [9:0] WORD_OCC_STEP = 10'h003;
  localparam logic [9:0] WORD_CONF_OFFSET = 10'h004;
  localparam logic [9:0] WORD_CONF_GAIN = 10'h005;
  localparam logic [9:0] WORD_STATUS = 10'h006;
  localparam logic [9:0] WORD_TILE_BAND01 = 10'h007;
  localparam logic [9:0] WORD_TILE_BAND23 = 10'h008;
  localparam logic [31:0] IDENTIFICATION = 32'h5A46_4201;

  logic        bvalid;
  logic        rvalid;
  logic        write_take;
  logic        read_take;
  logic [9:0]  write_word;
  logic        commit_write;
  logic [31:0] read_value;

  // Take a write when address and data are both present and no response waits
  assign write_take = s_axil_awvalid && s_axil_wvalid && !bvalid;
  assign write_word = s_axil_awaddr[11:2];

  // Write the settings byte by byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_bands <= 9'd135;
      occ_step <= 7'd16;
      conf_offset <= 8'd32;
      conf_gain <= 8'd32;
    end else if (write_take) begin
      case (write_word)
        WORD_FRAME_BANDS: begin
          if (s_axil_wstrb[0]) begin
            frame_bands[7:0] <= s_axil_wdata[7:0];
          end
          if (s_axil_wstrb[1]) begin
            frame_bands[8] <= s_axil_wdata[8];
          end
        end
        WORD_OCC_STEP: begin
          if (s_axil_wstrb[0]) begin
            occ_step <= s_axil_wdata[6:0];
          end
        end
        WORD_CONF_OFFSET: begin
          if (s_axil_wstrb[0]) begin
            conf_offset <= s_axil_wdata[7:0];
          end
        end
        WORD_CONF_GAIN: begin
          if (s_axil_wstrb[0]) begin
            conf_gain <= s_axil_wdata[7:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Set the commit request, which wins over a clear at the same edge
  assign commit_write = write_take && write_word == WORD_COMMIT && s_axil_wstrb[0] && s_axil_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
    end else if (commit_clear) begin
      commit_pending <= 1'b0;
    end
  end

  // Tell the core that a commit was written at the last edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_written <= 1'b0;
    end else begin
      commit_written <= commit_write;
    end
  end

  // Hold the write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
    end else if (write_take) begin
      bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      bvalid <= 1'b0;
    end
  end

  // Select the read data
  always_comb begin
    case (s_axil_araddr[11:2])
      WORD_ID: read_value = IDENTIFICATION;
      WORD_COMMIT: read_value = {31'd0, commit_pending};
      WORD_FRAME_BANDS: read_value = {23'd0, frame_bands};
      WORD_OCC_STEP: read_value = {25'd0, occ_step};
      WORD_CONF_OFFSET: read_value = {24'd0, conf_offset};
      WORD_CONF_GAIN: read_value = {24'd0, conf_gain};
      WORD_STATUS: read_value = {15'd0, pairing, frames};
      WORD_TILE_BAND01: read_value = {7'd0, tile_band[1], 7'd0, tile_band[0]};
      WORD_TILE_BAND23: read_value = {7'd0, tile_band[3], 7'd0, tile_band[2]};
      default: read_value = 32'd0;
    endcase
  end

  // Take a read when no read response waits
  assign read_take = s_axil_arvalid && !rvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else if (read_take) begin
      rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      s_axil_rdata <= read_value;
    end
  end

  // Gate the handshakes with the reset, because the clock stops while the reset is asserted
  assign s_axil_awready = write_take && rst_n;
  assign s_axil_wready = write_take && rst_n;
  assign s_axil_bvalid = bvalid && rst_n;
  assign s_axil_arready = !rvalid && rst_n;
  assign s_axil_rvalid = rvalid && rst_n;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

endmodule
