// Distribution bus

module slu_distribution (
  input  logic                 clk_core,
  input  logic                 reset_n,
  input  logic                 running,
  input  logic                 scan_en,

  // Beats from the gather partition
  input  logic                 beat_valid,
  output logic                 beat_ready,
  input  logic [511:0]         beat_data,
  input  logic [7:0]           beat_word_valid,
  input  logic [15:0]          beat_lane,
  input  logic [7:0]           beat_last,

  // Lane distribution ports
  input  logic [3:0]           dist_ready,
  output logic [3:0][1:0]      dist_valid,
  output logic [3:0][127:0]    dist_data,
  output logic [3:0][1:0]      dist_last
);

  logic                 room_seen;
  logic                 accept;
  logic [3:0][7:0]      beat_match;
  logic [7:0][2:0]      beat_rank;
  logic [3:0][3:0]      beat_count;

  logic                 entry_valid;
  logic [3:0][7:0]      entry_match;
  logic [3:0][3:0]      entry_count;
  logic [7:0][2:0]      entry_rank;
  logic [7:0][64:0]     entry_words;
  logic [7:0]           entry_last;
  logic                 entry_clock;

  logic [7:0][64:0]     write_words;
  logic                 write_clock;

  logic [3:0][8:0]      room_for_words;
  logic [3:0]           lane_room;

  assign beat_ready = room_seen && running;
  assign accept = beat_valid && beat_ready;

  // Sort the beat's words by lane tag
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      beat_count[l] = '0;
      for (int j = 0; j < 8; j++) begin
        beat_match[l][j] = beat_word_valid[j] && (beat_lane[2 * j +: 2] == 2'(l));
        beat_count[l] = beat_count[l] + 4'(beat_match[l][j]);
      end
    end
  end

  // Rank each word among the earlier words of its lane
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_rank[j] = '0;
      for (int i = 0; i < j; i++) begin
        beat_rank[j] = beat_rank[j] + 3'(beat_word_valid[i] && (beat_lane[2 * i +: 2] == beat_lane[2 * j +: 2]));
      end
    end
  end

  // Register the entering beat
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      entry_match <= '0;
      entry_count <= '0;
    end else begin
      entry_valid <= accept;
      entry_match <= accept ? beat_match : '0;
      entry_count <= accept ? beat_count : '0;
    end
  end

  slu_clock_gate u_entry_gate (
    .clk         (clk_core),
    .enable      (accept),
    .scan_en     (scan_en),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_rank <= beat_rank;
    for (int j = 0; j < 8; j++) begin
      entry_words[j] <= {beat_last[j], beat_data[64 * j +: 64]};
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      entry_last[j] = entry_words[j][64];
    end
  end

  // Register the beat words for the lane FIFOs to write
  slu_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (entry_valid),
    .scan_en     (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_words <= entry_words;
  end

  // Build a FIFO for each lane
  for (genvar l = 0; l < 4; l++) begin : g_lane
    slu_lane_fifo u_fifo (
      .clk_core           (clk_core),
      .reset_n            (reset_n),
      .scan_en            (scan_en),
      .entry_match        (entry_match[l]),
      .entry_rank         (entry_rank),
      .entry_count        (entry_count[l]),
      .entry_last         (entry_last),
      .write_words        (write_words),
      .room_for_words     (room_for_words[l]),
      .dist_ready         (dist_ready[l]),
      .dist_valid         (dist_valid[l]),
      .dist_data          (dist_data[l]),
      .dist_last          (dist_last[l])
    );
  end

  // Take a beat only when every lane has room for it after the words of the beat now arriving
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_room[l] = room_for_words[l][accept ? beat_count[l] : 4'd0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      room_seen <= 1'b0;
    end else begin
      room_seen <= &lane_room;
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

  // Check the beat format
  word_valid_contiguous: assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
    !beat_valid || (beat_word_valid != 8'd0 && ((beat_word_valid + 8'd1) & beat_word_valid) == 8'd0));

endmodule
