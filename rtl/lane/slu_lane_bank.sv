// Lane bank with staging and grant

module slu_lane_bank #(
  parameter int STAGE_DEPTH = 28
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       place_valid,
  input  logic [1:0]       place_select,
  input  logic [1:0]       place_macro,
  input  logic [1:0][7:0]  place_address,
  input  logic [1:0][63:0] place_data,
  input  logic             read_valid,
  input  logic             read_retry,
  input  logic             read_macro,
  input  logic [7:0]       read_address,
  input  logic             retry_next,
  input  logic             port_word,
  input  logic             port_open,
  output logic             claim_valid,
  output logic             claim_macro,
  output logic             ready,
  output logic             empty,
  output logic [63:0]      macro0_data,
  output logic [63:0]      macro1_data
);

  // Lay out an entry as {address, macro, data}, with the address {half, row}
  localparam int ENTRY_WIDTH = 73;
  localparam int MACRO_BIT = 64;
  localparam int BUFFER_DEPTH = STAGE_DEPTH - 1;
  localparam logic [4:0] FULL_COUNT = 5'(BUFFER_DEPTH);
  localparam logic [5:0] READY_ROOM = 6'(STAGE_DEPTH - 1);

  logic [1:0]             hit;
  logic                   place_hit;
  logic [ENTRY_WIDTH-1:0] place_entry;
  logic                   input_valid_q;
  logic [ENTRY_WIDTH-1:0] input_entry_q;
  logic                   input_clock;
  logic [ENTRY_WIDTH-1:0] buffer [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] write_slot_q;
  logic [BUFFER_DEPTH-1:0] read_slot_q;
  logic [BUFFER_DEPTH-1:0] second_slot;
  logic [4:0]             count_q;
  logic                   buffer_empty_q;
  logic                   buffer_pop;
  logic                   buffer_push;
  logic [ENTRY_WIDTH-1:0] buffer_head;
  logic                   buffer_second_macro;
  logic                   head_valid_q;
  logic [ENTRY_WIDTH-1:0] head_entry_q;
  logic                   head_clock;
  logic                   head_macro;
  logic                   head_blocked;
  logic                   write;
  logic                   head_free;
  logic                   head_from_buffer;
  logic                   head_from_input;
  logic                   head_load;
  logic                   head_valid_next;
  logic                   head_macro_next;
  logic [4:0]             credit_q;
  logic                   next_write;
  logic [1:0]             advance;
  logic [1:0]             front;
  logic [2:0]             input_slot;
  logic [2:0]             place_slot;
  logic                   from_front;
  logic                   from_input;
  logic                   from_place;
  logic                   front_macro;
  logic                   claim_valid_q;
  logic                   claim_macro_q;
  logic [1:0]             read_here;
  logic [1:0]             write_here;
  logic [1:0][7:0]        macro_address;

  // Pick this bank's word from the placement register
  assign hit[0] = place_valid[0] & place_select[0];
  assign hit[1] = place_valid[1] & place_select[1];
  assign place_hit = |hit;
  assign place_entry = hit[0] ? {place_address[0], place_macro[0], place_data[0]}
                              : {place_address[1], place_macro[1], place_data[1]};

  // Register the incoming word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= place_hit;
    end
  end

  slu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (place_hit),
    .scan_en     (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_entry_q <= place_entry;
  end

  // Grant the macro to a read on the head's macro, else write the head
  assign head_macro = head_entry_q[MACRO_BIT];
  assign head_blocked = read_valid & (read_macro == head_macro);
  assign write = head_valid_q & ~head_blocked;

  // Refill the head from the buffer, or from the input register when the buffer is empty
  assign head_free = ~head_valid_q | write;
  assign head_from_buffer = head_free & ~buffer_empty_q;
  assign head_from_input = head_free & buffer_empty_q & input_valid_q;
  assign head_load = head_from_buffer | head_from_input;
  assign buffer_push = input_valid_q & ~head_from_input;
  assign buffer_pop = head_from_buffer;
  assign head_valid_next = head_load | (head_valid_q & ~write);
  assign head_macro_next = head_load ? (buffer_empty_q ? input_entry_q[MACRO_BIT] : buffer_head[MACRO_BIT]) : head_macro;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
    end
  end

  slu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .scan_en     (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry_q <= buffer_empty_q ? input_entry_q : buffer_head;
  end

  // Store words behind the head
  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_slot
    logic                   slot_clock;
    logic [ENTRY_WIDTH-1:0] entry_q;

    slu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (buffer_push & write_slot_q[slot]),
      .scan_en     (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      entry_q <= input_entry_q;
    end

    assign buffer[slot] = entry_q;
  end

  // Read through one-hot pointers, so that the slot mux needs no decoder
  assign second_slot = {read_slot_q[BUFFER_DEPTH-2:0], read_slot_q[BUFFER_DEPTH-1]};

  always_comb begin
    buffer_head = '0;
    buffer_second_macro = 1'b0;
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      buffer_head = buffer_head | ({ENTRY_WIDTH{read_slot_q[slot]}} & buffer[slot]);
      buffer_second_macro = buffer_second_macro | (second_slot[slot] & buffer[slot][MACRO_BIT]);
    end
  end

  // Move the pointers and count the buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot_q <= BUFFER_DEPTH'(1);
      read_slot_q <= BUFFER_DEPTH'(1);
      count_q <= '0;
      buffer_empty_q <= 1'b1;
    end else begin
      if (buffer_push) begin
        write_slot_q <= {write_slot_q[BUFFER_DEPTH-2:0], write_slot_q[BUFFER_DEPTH-1]};
      end
      if (buffer_pop) begin
        read_slot_q <= second_slot;
      end
      if (buffer_push & ~buffer_pop) begin
        count_q <= count_q + 5'd1;
        buffer_empty_q <= 1'b0;
      end else if (buffer_pop & ~buffer_push) begin
        count_q <= count_q - 5'd1;
        buffer_empty_q <= (count_q == 5'd1);
      end
    end
  end

  // Admit a word next cycle only if it fits with the words on their way
  // Beside the credit, the placement register may bring a word, the port register one for this bank, and the port
  // one that it took while ready was high. The word that the port took a cycle earlier is not counted, because the
  // grant writes a valid head in at least one of any two cycles. Only a write that the claim makes sure is counted out.
  assign ready = ({1'b0, credit_q} + 6'(place_hit) + 6'(port_word) + 6'(port_open))
                 <= (READY_ROOM + 6'(write) + 6'(next_write));

  assign empty = (credit_q == 5'd0);

  // Count credit for the words staged and in flight from the placement register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= '0;
    end else if (place_hit & ~write) begin
      credit_q <= credit_q + 5'd1;
    end else if (write & ~place_hit) begin
      credit_q <= credit_q - 5'd1;
    end
  end

  // Predict the head two cycles ahead for the claim
  // The claimed head of the next cycle is written then unless a retry takes its macro. The read granted in that
  // cycle never targets it, because that read would have lost.
  assign next_write = claim_valid_q & ~(retry_next & (read_macro == claim_macro_q));
  assign advance = 2'(write) + 2'(next_write);
  assign front = 2'(head_valid_q) + 2'(!buffer_empty_q) + 2'(count_q > 5'd1);
  assign input_slot = {1'b0, front};
  assign place_slot = input_slot + 3'(input_valid_q);
  assign from_front = (advance < front);
  assign from_input = ~from_front & input_valid_q & ({1'b0, advance} == input_slot);
  assign from_place = ~from_front & place_hit & ({1'b0, advance} == place_slot);

  always_comb begin
    case (advance)
      2'd0: front_macro = head_macro;
      2'd1: front_macro = buffer_head[MACRO_BIT];
      default: front_macro = buffer_second_macro;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_valid_q <= 1'b0;
      claim_macro_q <= 1'b0;
    end else begin
      claim_valid_q <= from_front | from_input | from_place;
      claim_macro_q <= from_front ? front_macro : (from_input ? input_entry_q[MACRO_BIT] : place_entry[MACRO_BIT]);
    end
  end

  assign claim_valid = claim_valid_q;
  assign claim_macro = claim_macro_q;

  // Drive the two macros
  assign read_here[0] = read_valid & ~read_macro;
  assign read_here[1] = read_valid & read_macro;
  assign write_here[0] = write & ~head_macro;
  assign write_here[1] = write & head_macro;
  assign macro_address[0] = read_here[0] ? read_address : head_entry_q[72:65];
  assign macro_address[1] = read_here[1] ? read_address : head_entry_q[72:65];

  slu_sram_1p_256x64 u_macro0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (read_here[0] | write_here[0]),
    .write_enable (write_here[0]),
    .address      (macro_address[0]),
    .write_data   (head_entry_q[63:0]),
    .read_data    (macro0_data)
  );

  slu_sram_1p_256x64 u_macro1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (read_here[1] | write_here[1]),
    .write_enable (write_here[1]),
    .address      (macro_address[1]),
    .write_data   (head_entry_q[63:0]),
    .read_data    (macro1_data)
  );

  // Judge the assertions only once the reset register has read 0 for 8 edges in a row, because from a
  // random or all-ones start the stages ahead of it pass stray values first. Only the action of the first
  // assertion below writes these flags.
  bit reset_seen = 1'b0;
  int reset_low = 0;

  reset_tracked: assert property (@(posedge clk) 1'b1) begin
    reset_low = reset_n === 1'b0 ? reset_low + 1 : 0;
    if (reset_low >= 8) reset_seen = 1'b1;
  end

  // Check the staging rules
  retry_meets_write: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(read_valid && read_retry && head_valid_q && (read_macro == head_macro)));

  two_words_in_cycle: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(hit[0] && hit[1]));

  claim_matches_head: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    (claim_valid_q == head_valid_next) && (!head_valid_next || (claim_macro_q == head_macro_next)));

  head_waits_once: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(head_valid_q && !write && $past(head_valid_q && !write)));

  sure_write_taken: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    $past(next_write) |-> write);

  staging_overflow: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(buffer_push && !buffer_pop && (count_q == FULL_COUNT)));

endmodule
