// Row cache with its writer

module zfb_tile_row_cache #(
  parameter int WORDS = 23,
  parameter int READERS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic [39:0]             beat_data,
  input  logic                    beat_first,
  input  logic                    beat_last,
  output logic                    beat_ready,

  input  logic [READERS-1:0]      read_request,
  input  logic [READERS-1:0]      read_bank,
  input  logic [READERS-1:0][7:0] read_address,
  output logic [READERS-1:0]      read_grant,
  output logic [119:0]            read_data,

  output logic                    row_done,
  input  logic [3:0]              release_rows
);

  localparam int SLOTS = 22;

  logic [39:0] storage [4][3];
  logic [3:0]  end_of_row;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  fill_position;
  logic [2:0]  complete;
  logic [2:0]  used;
  logic        accept;
  logic        close_word;

  logic        write_pending;
  logic [2:0]  available;
  logic [1:0]  issue_entry;
  logic        row_claimed;
  logic [4:0]  write_slot;
  logic [7:0]  write_row_base;
  logic [7:0]  write_address;
  logic [4:0]  slots_used;
  logic        write_want;
  logic        write_go;
  logic        write_bank;

  logic        read_go;
  logic        read_bank_selected;
  logic [7:0]  read_address_selected;
  logic        read_bank_stage;
  logic        read_bank_data;

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [7:0]       bank_address [2];
  logic [127:0]     bank_read_data [2];
  logic [127:0]     write_data;

  // Pack beats into 12-pixel words
  assign used = complete + {2'b00, fill_position != 2'd0};
  assign beat_ready = (used <= 3'd2);
  assign accept = beat_valid && beat_ready;
  assign close_word = beat_last || (fill_position == 2'd2);

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    for (genvar beat = 0; beat < 3; beat++) begin : g_beat
      logic        beat_clock;
      logic [39:0] beat_storage;

      zfb_clock_gate u_gate (
        .clk         (clk),
        .enable      (accept && (tail == 2'(entry)) && (fill_position == 2'(beat))),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        beat_storage <= beat_data;
      end

      assign storage[entry][beat] = beat_storage;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      end_of_row[tail] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      fill_position <= '0;
    end else if (accept) begin
      if (close_word) begin
        tail <= tail + 1'b1;
        fill_position <= '0;
      end else begin
        fill_position <= fill_position + 1'b1;
      end
    end
  end

  // Count complete words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      complete <= complete + {2'b00, accept && close_word} - {2'b00, write_pending};
    end
  end

  // Write a word when its bank is free of reads
  assign available = complete - {2'b00, write_pending};
  assign issue_entry = head + {1'b0, write_pending};
  assign write_bank = write_slot[0];
  assign write_want = (available != 3'd0) && (row_claimed || (slots_used < 5'(SLOTS)));
  assign write_go = write_want && !(read_go && (read_bank_selected == write_bank));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      head <= '0;
      row_claimed <= 1'b0;
      write_slot <= '0;
      write_row_base <= '0;
      write_address <= '0;
      row_done <= 1'b0;
    end else begin
      write_pending <= write_go;
      row_done <= write_pending && end_of_row[head];
      if (write_pending) begin
        head <= head + 1'b1;
      end
      if (write_go) begin
        if (end_of_row[issue_entry]) begin
          row_claimed <= 1'b0;
          if (write_slot == 5'(SLOTS - 1)) begin
            write_slot <= '0;
            write_row_base <= '0;
            write_address <= '0;
          end else begin
            write_slot <= write_slot + 1'b1;
            write_row_base <= write_slot[0] ? write_row_base + 8'(WORDS) : write_row_base;
            write_address <= write_slot[0] ? write_row_base + 8'(WORDS) : write_row_base;
          end
        end else begin
          row_claimed <= 1'b1;
          write_address <= write_address + 1'b1;
        end
      end
    end
  end

  // Claim a slot at a row's first word and free slots on release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= '0;
    end else begin
      slots_used <= slots_used + {4'b0000, write_go && !row_claimed} - {1'b0, release_rows};
    end
  end

  // Grant the highest-priority read
  always_comb begin
    read_grant = '0;
    read_bank_selected = 1'b0;
    read_address_selected = '0;
    for (int index = READERS - 1; index >= 0; index--) begin
      if (read_request[index]) begin
        read_grant = '0;
        read_grant[index] = 1'b1;
        read_bank_selected = read_bank[index];
        read_address_selected = read_address[index];
      end
    end
  end

  assign read_go = |read_request;

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_enable[bank] <= (read_go && (read_bank_selected == bank[0])) || (write_go && (write_bank == bank[0]));
        bank_write[bank] <= write_go && (write_bank == bank[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_address[bank] <= (read_go && (read_bank_selected == bank[0])) ? read_address_selected : write_address;
    end
  end

  // Write the head word while its write is in the macro inputs
  assign write_data = {8'h00, storage[head][2], storage[head][1], storage[head][0]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    zfb_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // Select the bank that was read
  always_ff @(posedge clk) begin
    read_bank_stage <= read_bank_selected;
    read_bank_data <= read_bank_stage;
  end

  assign read_data = read_bank_data ? bank_read_data[1][119:0] : bank_read_data[0][119:0];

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

  // Check the buffers
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(accept && (complete == 3'd4)));
      assert (!(accept && beat_first && (fill_position != 2'd0)));
      assert (int'(slots_used) <= SLOTS);
      assert (int'(slots_used) + int'(write_go && !row_claimed) >= int'(release_rows));
    end
  end
`endif

endmodule
