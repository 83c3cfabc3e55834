// Address generator

module slu_gather_addrgen (
  input  logic        clk,
  input  logic        reset_n,

  // Command, held for the whole stream
  input  logic        start,
  input  logic        gather,
  input  logic [39:3] base,
  input  logic [39:3] stride,
  input  logic [6:0]  length,
  input  logic [12:0] count,
  output logic        idle,

  // Index buffer
  input  logic [4:0]  index_lines_written,
  output logic        index_read,
  output logic [6:0]  index_row,
  input  logic [63:0] index_data,

  // Tokens
  output logic        tok_valid,
  input  logic        tok_ready,
  output logic [39:6] tok_line,
  output logic [32:0] tok_tag
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PRIME,
    WALK,
    INDEX,
    INDEX_WAIT,
    FETCH
  } state_t;

  // Divide a short offset by a small stride
  // Return {quotient, remainder} for an offset of up to 15 words and a stride of one to seven words. The loop over
  // every value gives synthesis a lookup table, so no divider is built.
  function automatic logic [6:0] divide_offset(logic [3:0] offset, logic [2:0] step);
    logic [6:0] result;
    result = '0;
    for (int value = 0; value < 16; value++) begin
      for (int divisor = 1; divisor < 8; divisor++) begin
        if (offset == 4'(value) && step == 3'(divisor)) begin
          result = {4'(value / divisor), 3'(value % divisor)};
        end
      end
    end
    return result;
  endfunction

  // Place the first line of a dense stream
  // Return {record periods from the line start to record 0, offset of the line start within its period}.
  function automatic logic [5:0] dense_start(logic [2:0] position, logic [2:0] step);
    logic [5:0] result;
    result = '0;
    for (int word = 0; word < 8; word++) begin
      for (int divisor = 1; divisor < 8; divisor++) begin
        if (position == 3'(word) && step == 3'(divisor)) begin
          result = {3'((word + divisor - 1) / divisor), 3'((word + divisor - 1) / divisor * divisor - word)};
        end
      end
    end
    return result;
  endfunction

  state_t state;

  // Stream constants
  logic        dense;
  logic        overlap;
  logic [6:0]  stride_words;
  logic [5:0]  length_last;
  logic [1:0]  gather_shift;
  logic [3:0]  index_last;
  logic [5:0]  dense_origin;

  // Walk state
  logic [33:0] line;
  logic [36:0] next_start;
  logic [12:0] records_left;
  logic [1:0]  lane;
  logic [2:0]  record_position;
  logic [2:0]  record_end;
  logic [3:0]  segments_left;
  logic        first_segment;
  logic        merge_next;
  logic [2:0]  period_offset;
  logic [3:0]  periods_crossed;
  logic [7:0]  fetch_record;
  logic [2:0]  credits;

  // Derive the constants
  logic        stride_large;
  logic [12:0] count_less;
  logic        setup_overlap;
  logic        setup_dense;

  assign stride_large = |stride[39:10];
  assign count_less = count - 13'd1;
  assign setup_overlap = !stride_large && (stride[9:3] < length);
  assign setup_dense = !gather && !stride_large && stride[9:6] == 4'd0 && !setup_overlap;

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      dense <= setup_dense;
      overlap <= setup_overlap;
      stride_words <= stride_large ? 7'd127 : stride[9:3];
      length_last <= 6'(length - 7'd1);
      gather_shift <= {length[3] | length[2], length[3] | length[1]};
      index_last <= count_less[7:4];
      dense_origin <= dense_start(base[5:3], stride[5:3]);
    end
  end

  // Choose what leaves this cycle
  logic can_emit;
  logic segment_last;
  logic final_record;
  logic dense_more;
  logic emit_segment;
  logic emit_line;
  logic emit_index;
  logic emit_fetch;
  logic emit;
  logic advance;
  logic index_done;

  assign can_emit = credits != 3'd0;
  assign segment_last = segments_left == 4'd0;
  assign final_record = records_left == 13'd0;
  assign dense_more = (|records_left[12:1]) || (records_left[0] && {4'd0, period_offset} < length);
  assign emit_segment = state == WALK && !dense && can_emit;
  assign emit_line = state == WALK && dense && can_emit && dense_more;
  assign emit_index = state == INDEX && can_emit;
  assign emit_fetch = state == FETCH && can_emit;
  assign emit = emit_segment || emit_line || emit_index || emit_fetch;
  assign advance = (state == PRIME && !dense && !gather) || (emit_segment && segment_last && !final_record);
  assign index_done = index_lines_written == 5'({1'b0, index_last} + 5'd1);

  // Look ahead at the next record
  logic [6:0]  next_end_sum;
  logic [7:0]  next_join_sum;
  logic [3:0]  next_span;
  logic        next_joins;

  assign next_end_sum = {4'd0, next_start[2:0]} + {1'b0, length_last};
  assign next_join_sum = {5'd0, next_start[2:0]} + {1'b0, stride_words};
  assign next_span = next_end_sum[6:3];
  assign next_joins = !overlap && records_left != 13'd1 && next_join_sum[7:3] == {1'b0, next_span};

  // Step the dense walk by one line
  logic [6:0]  offset_step;
  logic [6:0]  offset_step_after;
  logic [13:0] dense_remaining;
  logic [6:0]  start_step;

  assign offset_step = divide_offset({1'b0, period_offset} + 4'd8, stride[5:3]);
  assign offset_step_after = divide_offset({1'b0, offset_step[2:0]} + 4'd8, stride[5:3]);
  assign dense_remaining = {1'b0, records_left} - {10'd0, periods_crossed};
  assign start_step = divide_offset({1'b0, dense_origin[2:0]} + 4'd8, stride[5:3]);

  // Sequence the stream
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= PRIME;
        end
        PRIME: begin
          state <= gather ? INDEX : WALK;
        end
        WALK: begin
          if (dense ? !dense_more : emit_segment && segment_last && final_record) begin
            state <= IDLE;
          end
        end
        INDEX: begin
          if (emit_index && final_record) begin
            state <= INDEX_WAIT;
          end
        end
        INDEX_WAIT: begin
          if (index_done) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (emit_fetch && final_record) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load the walk
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      next_start <= gather ? {stride[39:6], 3'd0} : base[39:3];
      records_left <= gather ? {9'd0, count_less[7:4]} : count;
      lane <= 2'd3;
      first_segment <= 1'b1;
      merge_next <= 1'b0;
      fetch_record <= 8'd0;
    end else if (state == PRIME) begin
      line <= next_start[36:3];
      if (dense) begin
        records_left <= count + {10'd0, dense_origin[5:3]};
        lane <= 2'd0 - dense_origin[4:3];
        period_offset <= dense_origin[2:0];
        periods_crossed <= start_step[6:3];
      end
    end else if (state == INDEX_WAIT) begin
      records_left <= count_less;
    end

    // Move to the next record
    // A record whose first line is the last line of the one before starts at its second segment.
    if (advance) begin
      record_position <= next_start[2:0];
      record_end <= next_end_sum[2:0];
      next_start <= next_start + stride[39:3];
      records_left <= records_left - 13'd1;
      lane <= lane + 2'd1;
      merge_next <= next_joins;
      first_segment <= !merge_next;
      if (merge_next) begin
        segments_left <= next_span - 4'd1;
        line <= line + 34'd1;
      end else begin
        segments_left <= next_span;
        line <= next_start[36:3];
      end
    end

    // Move to the next segment of the record
    if (emit_segment && !segment_last) begin
      segments_left <= segments_left - 4'd1;
      first_segment <= 1'b0;
      line <= line + 34'd1;
    end

    // Move the dense walk to the next line
    if (emit_line) begin
      line <= line + 34'd1;
      records_left <= dense_remaining[13] ? 13'd0 : dense_remaining[12:0];
      lane <= lane + periods_crossed[1:0];
      period_offset <= offset_step[2:0];
      periods_crossed <= offset_step_after[6:3];
      first_segment <= 1'b0;
    end

    // Count index lines and gathered records
    if (emit_index) begin
      line <= line + 34'd1;
      records_left <= records_left - 13'd1;
    end
    if (emit_fetch) begin
      records_left <= records_left - 13'd1;
      fetch_record <= fetch_record + 8'd1;
    end
  end

  // Read one index row every second record
  assign index_read = emit_fetch && !fetch_record[0];
  assign index_row = fetch_record[7:1];

  // Register the emitted token
  logic        token_valid;
  logic        token_fetch;
  logic        token_kind;
  logic [33:0] token_line;
  logic [2:0]  token_start;
  logic [2:0]  token_end;
  logic        token_last;
  logic        token_join;
  logic [2:0]  token_join_start;
  logic [1:0]  token_lane;
  logic [2:0]  token_offset;
  logic [3:0]  token_remaining;
  logic        token_first_line;
  logic        token_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_valid <= 1'b0;
      token_fetch <= 1'b0;
    end else begin
      token_valid <= emit_segment || emit_line || emit_index;
      token_fetch <= emit_fetch;
    end
  end

  always_ff @(posedge clk) begin
    token_kind <= state == INDEX;
    token_line <= line;
    token_start <= first_segment && emit_segment ? record_position : 3'd0;
    token_end <= segment_last && emit_segment ? record_end : 3'd7;
    token_last <= segment_last && emit_segment;
    token_join <= segment_last && emit_segment && merge_next;
    token_join_start <= next_start[2:0];
    token_lane <= state == FETCH ? fetch_record[1:0] : lane;
    token_offset <= period_offset;
    token_remaining <= |records_left[12:4] ? 4'd15 : records_left[3:0];
    token_first_line <= first_segment;
    token_half <= fetch_record[0];
  end

  // Scale the gathered index to a word offset
  logic [31:0] index_value;
  logic [34:0] index_offset;
  logic        gathered_valid;
  logic [31:0] gathered_line_offset;
  logic [2:0]  gathered_start;
  logic [2:0]  gathered_end;
  logic [1:0]  gathered_lane;

  assign index_value = token_half ? index_data[63:32] : index_data[31:0];
  assign index_offset = {3'd0, index_value} << gather_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gathered_valid <= 1'b0;
    end else begin
      gathered_valid <= token_fetch;
    end
  end

  always_ff @(posedge clk) begin
    gathered_line_offset <= index_offset[34:3];
    gathered_start <= index_offset[2:0];
    gathered_end <= index_offset[2:0] + length_last[2:0];
    gathered_lane <= token_lane;
  end

  // Mask a segment token or a gathered record
  logic [2:0]  range_start;
  logic [2:0]  range_end;
  logic        range_last;
  logic        range_join;
  logic [1:0]  range_lane;
  logic [7:0]  range_served;
  logic [7:0]  range_last_mask;
  logic [15:0] range_lanes;

  assign range_start = gathered_valid ? gathered_start : token_start;
  assign range_end = gathered_valid ? gathered_end : token_end;
  assign range_last = gathered_valid || token_last;
  assign range_join = !gathered_valid && token_join;
  assign range_lane = gathered_valid ? gathered_lane : token_lane;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic in_record;
      logic in_join;
      in_record = 3'(position) >= range_start && 3'(position) <= range_end;
      in_join = range_join && 3'(position) >= token_join_start;
      range_served[position] = in_record || in_join;
      range_last_mask[position] = range_last && 3'(position) == range_end;
      range_lanes[2*position +: 2] = in_join ? range_lane + 2'd1 : range_lane;
    end
  end

  // Mask a dense line
  logic [7:0]  dense_served;
  logic [7:0]  dense_last_mask;
  logic [15:0] dense_lanes;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [6:0] split;
      logic       in_stream;
      split = divide_offset({1'b0, token_offset} + 4'(position), stride[5:3]);
      in_stream = split[6:3] < token_remaining && !(token_first_line && 3'(position) < base[5:3]);
      dense_served[position] = in_stream && {4'd0, split[2:0]} < length;
      dense_last_mask[position] = in_stream && split[2:0] == length_last[2:0];
      dense_lanes[2*position +: 2] = token_lane + split[4:3];
    end
  end

  // Queue the finished token
  logic        push;
  logic        pop;
  logic [33:0] push_line;
  logic [32:0] push_tag;
  logic [33:0] queue_line [QUEUE_DEPTH];
  logic [32:0] queue_tag [QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  assign push = token_valid || gathered_valid;
  assign push_line = gathered_valid ? base[39:6] + {2'd0, gathered_line_offset} : token_line;
  assign push_tag[32] = token_valid && token_kind;
  assign push_tag[31:24] = dense ? dense_served : range_served;
  assign push_tag[23:16] = dense ? dense_last_mask : range_last_mask;
  assign push_tag[15:0] = dense ? dense_lanes : range_lanes;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_line[write_pointer[1:0]] <= push_line;
      queue_tag[write_pointer[1:0]] <= push_tag;
    end
  end

  assign tok_valid = write_pointer != read_pointer;
  assign pop = tok_valid && tok_ready;
  assign tok_line = queue_line[read_pointer[1:0]];
  assign tok_tag = queue_tag[read_pointer[1:0]];

  // Count credits
  // A token is emitted only against a credit, so the pipeline behind the walk never stalls and tok_ready reaches
  // no more than the pointers and the credit count.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      credits <= 3'(QUEUE_DEPTH);
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      credits <= credits - 3'(emit) + 3'(pop);
    end
  end

  assign idle = state == IDLE && credits == 3'(QUEUE_DEPTH);

  // Follow the record order of the leaving tokens
  logic [1:0]  order_lane;
  logic [5:0]  order_word;
  logic [1:0]  order_lane_next;
  logic [5:0]  order_word_next;
  logic        order_error;

  always_comb begin
    order_lane_next = order_lane;
    order_word_next = order_word;
    order_error = 1'b0;
    for (int position = 0; position < 8; position++) begin
      logic served;
      logic last;
      served = tok_tag[24 + position];
      last = tok_tag[16 + position];
      order_error = order_error || (served && tok_tag[2*position +: 2] != order_lane_next);
      order_error = order_error || (served && last != (order_word_next == length_last));
      order_error = order_error || (!served && last);
      order_lane_next = served && last ? order_lane_next + 2'd1 : order_lane_next;
      order_word_next = served ? (last ? 6'd0 : order_word_next + 6'd1) : order_word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      order_lane <= 2'd0;
      order_word <= 6'd0;
    end else if (pop && !tok_tag[32]) begin
      order_lane <= order_lane_next;
      order_word <= order_word_next;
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

  // Check the tokens
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) tok_valid && !tok_tag[32] |-> tok_tag[31:24] != 8'd0)
    else $error("data token serves no word");

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) pop && !tok_tag[32] |-> !order_error)
    else $error("token out of record order");

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) push |-> 3'(write_pointer - read_pointer) != 3'(QUEUE_DEPTH))
    else $error("token queue overflow");

endmodule
