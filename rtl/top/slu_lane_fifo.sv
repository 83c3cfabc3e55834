// Lane FIFO and channel register

module slu_lane_fifo (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              scan_en,

  // Entering beat, this lane's share
  input  logic [7:0]        entry_match,
  input  logic [7:0][2:0]   entry_rank,
  input  logic [3:0]        entry_count,
  input  logic [7:0]        entry_last,

  // Beat words one cycle later, with last flag in bit 64
  input  logic [7:0][64:0]  write_words,

  // Bit n is set when n words now arriving and a full beat after them fit
  output logic [8:0]        room_for_words,

  input  logic              dist_ready,
  output logic [1:0]        dist_valid,
  output logic [127:0]      dist_data,
  output logic [1:0]        dist_last
);

  logic [5:0]       tail;
  logic [7:0][2:0]  word_bank;
  logic [7:0][7:0]  slot_select;
  logic [7:0][2:0]  bank_offset;
  logic [7:0]       bank_hit;
  logic [7:0][2:0]  bank_row;
  logic [7:0][7:0]  row_select;
  logic             newest_last;

  logic [7:0][7:0]  write_select;
  logic [7:0][7:0]  row_enable;
  logic [3:0]       write_count;
  logic             write_last;
  logic [7:0][64:0] bank_write_data;
  logic [7:0][7:0][64:0] stored_words;

  logic [6:0]       occupancy;
  logic [6:0]       credits;
  logic [6:0]       pending_words;
  logic             tail_last;
  logic [7:0]       head_bank;
  logic [7:0][7:0]  read_row;
  logic             offer_two;
  logic             offer_one;
  logic             send_two;
  logic             send_one;
  logic             send_any;
  logic [1:0]       sent_count;
  logic [7:0]       bank_read;
  logic [7:0][64:0] bank_out;
  logic [64:0]      first_word;
  logic [64:0]      second_word;
  logic             channel_clock;

  // Place entering words at consecutive slots from the tail
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      word_bank[j] = tail[2:0] + entry_rank[j];
    end
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 8; j++) begin
        slot_select[b][j] = entry_match[j] && (word_bank[j] == 3'(b));
      end
    end
  end

  // Find the row each bank writes, where a bank below the tail bank wraps into the next row
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_offset[b] = 3'(b) - tail[2:0];
      bank_hit[b] = {1'b0, bank_offset[b]} < entry_count;
      bank_row[b] = tail[5:3] + 3'(3'(b) < tail[2:0]);
      for (int r = 0; r < 8; r++) begin
        row_select[b][r] = bank_hit[b] && (bank_row[b] == 3'(r));
      end
    end
  end

  // Take the last flag of the newest word
  always_comb begin
    newest_last = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (entry_match[j]) begin
        newest_last = entry_last[j];
      end
    end
  end

  // Register the placement
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      tail <= '0;
      row_enable <= '0;
      write_count <= '0;
    end else begin
      tail <= tail + 6'(entry_count);
      row_enable <= row_select;
      write_count <= entry_count;
    end
  end

  always_ff @(posedge clk_core) begin
    write_select <= slot_select;
    write_last <= newest_last;
  end

  // Route beat words to their banks
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write_data[b] = '0;
      for (int j = 0; j < 8; j++) begin
        bank_write_data[b] = bank_write_data[b] | ({65{write_select[b][j]}} & write_words[j]);
      end
    end
  end

  // Store each row behind its own clock gate
  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic        row_clock;
      logic [64:0] row_word;

      slu_clock_gate u_row_gate (
        .clk         (clk_core),
        .enable      (row_enable[b][r]),
        .scan_en     (scan_en),
        .gated_clock (row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_word <= bank_write_data[b];
      end

      assign stored_words[b][r] = row_word;
    end
  end

  // Decide what to send. A lone word leaves only as the last of its record.
  assign offer_two = |occupancy[6:1];
  assign offer_one = (occupancy == 7'd1) && tail_last;
  assign send_two = dist_ready && offer_two;
  assign send_one = dist_ready && offer_one;
  assign send_any = send_two || send_one;
  assign sent_count = {send_two, send_one};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = (send_any && head_bank[b]) || (send_two && head_bank[(b + 7) % 8]);
    end
  end

  // Advance the read side
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      head_bank <= 8'b0000_0001;
      for (int b = 0; b < 8; b++) begin
        read_row[b] <= 8'b0000_0001;
      end
      occupancy <= '0;
      credits <= '0;
      tail_last <= 1'b0;
    end else begin
      if (send_two) begin
        head_bank <= {head_bank[5:0], head_bank[7:6]};
      end else if (send_one) begin
        head_bank <= {head_bank[6:0], head_bank[7]};
      end
      for (int b = 0; b < 8; b++) begin
        if (bank_read[b]) begin
          read_row[b] <= {read_row[b][6:0], read_row[b][7]};
        end
      end
      occupancy <= occupancy + 7'(write_count) - 7'(sent_count);
      credits <= credits + 7'(entry_count) - 7'(sent_count);
      if (write_count != 4'd0) begin
        tail_last <= write_last;
      end
    end
  end

  // Select the head word and the one after it
  always_comb begin
    first_word = '0;
    second_word = '0;
    for (int b = 0; b < 8; b++) begin
      bank_out[b] = '0;
      for (int r = 0; r < 8; r++) begin
        bank_out[b] = bank_out[b] | ({65{read_row[b][r]}} & stored_words[b][r]);
      end
      first_word = first_word | ({65{head_bank[b]}} & bank_out[b]);
      second_word = second_word | ({65{head_bank[(b + 7) % 8]}} & bank_out[b]);
    end
  end

  // Register the words in the channel above the lane
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      dist_valid <= 2'b00;
    end else begin
      dist_valid <= {send_two, send_any};
    end
  end

  slu_clock_gate u_channel_gate (
    .clk         (clk_core),
    .enable      (send_any),
    .scan_en     (scan_en),
    .gated_clock (channel_clock)
  );

  always_ff @(posedge channel_clock) begin
    dist_data <= {second_word[63:0], first_word[63:0]};
    dist_last <= {second_word[64], first_word[64]};
  end

  // Count room against every word already on its way
  assign pending_words = credits + 7'(entry_count);

  always_comb begin
    for (int n = 0; n < 9; n++) begin
      room_for_words[n] = pending_words <= 7'(56 - n);
    end
  end

  // Judge the assertions only once the reset register has read 0 for 8 edges in a row, because from a
  // random or all-ones start the stages ahead of it pass stray values first. Only the action of the first
  // assertion below writes these flags.
  bit reset_seen = 1'b0;
  int reset_low = 0;

  reset_tracked: assert property (@(posedge clk_core) 1'b1) begin
    reset_low = reset_n === 1'b0 ? reset_low + 1 : 0;
    if (reset_low >= 8) reset_seen = 1'b1;
  end

  // Check the depth and the pairing rule
  credits_within_depth: assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
    credits <= 7'd64);

  occupancy_within_credits: assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
    occupancy <= credits);

  lone_word_is_last: assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
    dist_valid != 2'b01 || dist_last[0]);

  second_word_paired: assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
    dist_valid != 2'b10);

  send_only_when_ready: assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
    dist_valid == 2'b00 || $past(dist_ready));

endmodule
