// Distribution input and fill cursor

module slu_lane_distribution (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             running,
  input  logic             scan_en,
  input  logic [1:0]       dist_valid,
  input  logic [127:0]     dist_data,
  input  logic [1:0]       dist_last,
  output logic             dist_ready,
  input  logic [3:0]       bank_ready,
  output logic [3:0]       port_word,
  input  logic             stream_start,
  input  logic             stream_half,
  input  logic [6:0]       stream_size,
  output logic [10:0]      records_done,
  output logic             input_empty,
  output logic [1:0]       place_valid,
  output logic [3:0][1:0]  place_select,
  output logic [1:0]       place_macro,
  output logic [1:0][7:0]  place_address,
  output logic [1:0][63:0] place_data
);

  logic [1:0]       input_valid_q;
  logic [1:0]       input_last_q;
  logic [127:0]     input_data_q;
  logic             input_clock;
  logic             ready_q;
  logic [10:0]      record_q;
  logic [5:0]       word_q;
  logic [1:0][9:0]  word_record;
  logic [1:0][5:0]  word_index;
  logic [10:0]      second_record;
  logic [10:0]      end_record;
  logic [5:0]       end_word;
  logic             end_last;
  logic [1:0][1:0]  word_bank;
  logic [1:0]       word_macro;
  logic [1:0][6:0]  word_row;
  logic [1:0]       place_valid_q;

  // Register the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= '0;
      input_last_q <= '0;
    end else begin
      input_valid_q <= dist_valid;
      input_last_q <= dist_last;
    end
  end

  slu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (dist_valid[0]),
    .scan_en     (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data_q <= dist_data;
  end

  // Drive ready from the banks' credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= running & (&bank_ready);
    end
  end

  assign dist_ready = ready_q;

  // Place word 0 at the cursor
  assign word_record[0] = record_q[9:0];
  assign word_index[0] = word_q;

  // Place word 1 behind it, at the start of the next record when word 0 is a last word
  assign second_record = input_last_q[0] ? record_q + 11'd1 : record_q;
  assign word_record[1] = second_record[9:0];
  assign word_index[1] = input_last_q[0] ? 6'd0 : word_q + 6'd1;

  // Find each word's bank, macro and row
  for (genvar position = 0; position < 2; position++) begin : g_word
    assign word_bank[position] = word_record[position][1:0] + word_index[position][1:0];

    slu_lane_placement u_placement (
      .size       (stream_size),
      .record     (word_record[position]),
      .word_group (word_index[position][5:2]),
      .macro      (word_macro[position]),
      .row        (word_row[position])
    );
  end

  // Tell each bank whether the port register holds a word for it
  for (genvar bank = 0; bank < 4; bank++) begin : g_port_word
    assign port_word[bank] = (input_valid_q[0] & (word_bank[0] == 2'(bank)))
                           | (input_valid_q[1] & (word_bank[1] == 2'(bank)));
  end

  // Advance the cursor past the last valid word
  assign end_record = input_valid_q[1] ? second_record : record_q;
  assign end_word = input_valid_q[1] ? word_index[1] : word_q;
  assign end_last = input_valid_q[1] ? input_last_q[1] : input_last_q[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_q <= '0;
      word_q <= '0;
    end else if (stream_start) begin
      record_q <= '0;
      word_q <= '0;
    end else if (input_valid_q[0]) begin
      record_q <= end_last ? end_record + 11'd1 : end_record;
      word_q <= end_last ? 6'd0 : end_word + 6'd1;
    end
  end

  assign records_done = record_q;

  // Hold the placed words for one cycle, so that the banks see them two cycles before they can be written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      place_valid_q <= '0;
    end else begin
      place_valid_q <= input_valid_q;
    end
  end

  for (genvar position = 0; position < 2; position++) begin : g_place
    logic        place_clock;
    logic [3:0]  select_q;
    logic        macro_q;
    logic [7:0]  address_q;
    logic [63:0] data_q;

    slu_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (input_valid_q[position]),
      .scan_en     (scan_en),
      .gated_clock (place_clock)
    );

    always_ff @(posedge place_clock) begin
      for (int bank = 0; bank < 4; bank++) begin
        select_q[bank] <= (word_bank[position] == 2'(bank));
      end
      macro_q <= word_macro[position];
      address_q <= {stream_half, word_row[position]};
      data_q <= input_data_q[64 * position +: 64];
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_select
      assign place_select[bank][position] = select_q[bank];
    end
    assign place_macro[position] = macro_q;
    assign place_address[position] = address_q;
    assign place_data[position] = data_q;
  end

  assign place_valid = place_valid_q;

  assign input_empty = ~input_valid_q[0] & ~place_valid_q[0] & ~place_valid_q[1];

endmodule
