// Realigner

module slu_gather_realign (
  input  logic         clk,
  input  logic         reset_n,

  // Data slots from the reorder buffer
  input  logic         slot_valid,
  output logic         slot_ready,
  input  logic [511:0] slot_data,
  input  logic [7:0]   slot_served,
  input  logic [7:0]   slot_last,
  input  logic [15:0]  slot_lane,

  // Beats
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic [7:0]   beat_word_valid,
  output logic [15:0]  beat_lane,
  output logic [7:0]   beat_last
);

  // Count gaps and served words
  logic [2:0] gaps [8];
  logic [3:0] served_count;

  always_comb begin
    logic [2:0] gaps_below;
    gaps_below = 3'd0;
    served_count = 4'd0;
    for (int position = 0; position < 8; position++) begin
      gaps[position] = gaps_below;
      gaps_below = gaps_below + 3'(!slot_served[position]);
      served_count = served_count + 4'(slot_served[position]);
    end
  end

  // Plan the compaction
  // Each served word moves down by the number of gaps below it, one bit of that count per stage from the lowest.
  // In that order no two words ever land on one position.
  logic [7:0] take [3];

  always_comb begin
    logic [7:0] held;
    logic [2:0] shift [8];
    logic [7:0] held_next;
    logic [2:0] shift_next [8];
    held = slot_served;
    shift = gaps;
    for (int stage = 0; stage < 3; stage++) begin
      for (int position = 0; position < 8; position++) begin
        logic [2:0] source;
        logic from_above;
        logic stays;
        source = 3'((position + (1 << stage)) % 8);
        from_above = position + (1 << stage) < 8 && held[source] && shift[source][stage];
        stays = held[position] && !shift[position][stage];
        take[stage][position] = from_above;
        held_next[position] = from_above || stays;
        shift_next[position] = from_above ? shift[source] : shift[position];
      end
      held = held_next;
      shift = shift_next;
    end
  end

  // Move the words with their flags
  logic [66:0] element [4][8];

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      element[0][position] = {slot_last[position], slot_lane[2*position +: 2], slot_data[64*position +: 64]};
    end
    for (int stage = 0; stage < 3; stage++) begin
      for (int position = 0; position < 8; position++) begin
        if (take[stage][position]) begin
          element[stage + 1][position] = element[stage][(position + (1 << stage)) % 8];
        end else begin
          element[stage + 1][position] = element[stage][position];
        end
      end
    end
  end

  // Mark the packed words
  // Lane and last flags above the packed words keep whatever the stages left there.
  logic [7:0] packed_valid;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      packed_valid[position] = served_count > 4'(position);
    end
  end

  // Load the beat register
  logic load;

  assign slot_ready = !beat_valid || beat_ready;
  assign load = slot_valid && slot_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_word_valid <= 8'd0;
      beat_last <= 8'd0;
      beat_lane <= 16'd0;
    end else begin
      if (slot_ready) begin
        beat_valid <= slot_valid;
      end
      if (load) begin
        beat_word_valid <= packed_valid;
        for (int position = 0; position < 8; position++) begin
          beat_last[position] <= element[3][position][66];
          beat_lane[2*position +: 2] <= element[3][position][65:64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int position = 0; position < 8; position++) begin
        beat_data[64*position +: 64] <= element[3][position][63:0];
      end
    end
  end

  // Judge the assertions only once the reset register has read 0 for 8 edges in a row, because from a
  // random or all-ones start the stages ahead of it pass stray values first. Only the action of the first
  // assertion below writes these flags.
  bit reset_seen = 1'b0;
  int reset_low = 0;

  reset_tracked: assert property (@(posedge clk) 1'b1) begin
    reset_low = reset_n === 1'b0 ? reset_low + 1 : 0;
    if (reset_low >= 8) reset_seen = 1'b1;
  end

  // Check the slots and beats
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) slot_valid |-> slot_served != 8'd0)
    else $error("data slot serves no word");

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
      beat_valid |-> beat_word_valid[0] && ((beat_word_valid + 8'd1) & beat_word_valid) == 8'd0)
    else $error("beat words not contiguous from word 0");

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
      beat_valid && !beat_ready |=> beat_valid && $stable(beat_data) && $stable(beat_word_valid)
        && $stable(beat_lane) && $stable(beat_last))
    else $error("beat changed while stalled");

endmodule
