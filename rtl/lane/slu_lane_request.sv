// Kernel request and loss prediction

module slu_lane_request (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            running,
  input  logic            krd_req_valid,
  output logic            krd_req_ready,
  input  logic            krd_req_shape,
  input  logic [9:0]      krd_req_record,
  input  logic [5:0]      krd_req_word,
  input  logic            kernel_half,
  input  logic [6:0]      kernel_size,
  input  logic [3:0]      claim_valid,
  input  logic [3:0]      claim_macro,
  output logic [3:0]      read_valid,
  output logic [3:0]      read_retry,
  output logic [3:0]      read_macro,
  output logic [3:0][7:0] read_address,
  output logic [3:0]      retry_next,
  output logic            request_valid,
  output logic [1:0]      request_rotation
);

  logic            accept;
  logic            address_load;
  logic [1:0]      word_low;
  logic [1:0]      rotation;
  logic [3:0]      bank_macro;
  logic [3:0][6:0] bank_row;
  logic [3:0]      loss;
  logic [3:0]      loss_q;
  logic [3:0]      read_valid_q;
  logic [3:0]      read_retry_q;
  logic [3:0]      read_macro_q;
  logic [3:0][7:0] read_address_q;
  logic            request_valid_q;
  logic [1:0]      rotation_q;

  // Accept while no bank lost the previous read
  assign krd_req_ready = running & ~(|loss_q);
  assign accept = krd_req_valid & krd_req_ready;

  // Ignore word bits beyond the padded record length
  assign word_low[0] = krd_req_word[0] & ~kernel_size[0];
  assign word_low[1] = krd_req_word[1] & ~kernel_size[0] & ~kernel_size[1];

  // Rotate by the bank of output word 0
  assign rotation = krd_req_shape ? word_low : krd_req_record[1:0];

  // Address each bank, which holds record r + j for shape 1
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] offset;
    logic [9:0] bank_record;

    assign offset = 2'(bank) - word_low;
    assign bank_record = krd_req_shape ? {krd_req_record[9:2], offset} : krd_req_record;

    slu_lane_placement u_placement (
      .size       (kernel_size),
      .record     (bank_record),
      .word_group (krd_req_word[5:2]),
      .macro      (bank_macro[bank]),
      .row        (bank_row[bank])
    );

    // Lose where the bank claimed the same macro for the grant cycle
    assign loss[bank] = accept & claim_valid[bank] & (claim_macro[bank] == bank_macro[bank]);
  end

  // Issue in the grant cycle, or one cycle later at a bank that lost
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loss_q <= '0;
      read_valid_q <= '0;
      read_retry_q <= '0;
      request_valid_q <= 1'b0;
    end else begin
      loss_q <= loss;
      read_valid_q <= loss_q | ({4{accept}} & ~loss);
      read_retry_q <= loss_q;
      request_valid_q <= accept;
    end
  end

  // Load the address in every cycle without a retry, so that only the valid bits wait for the port's valid
  // The enable is kept apart from the ready output, so that the port does not carry its load.
  assign address_load = ~(|loss_q);

  always_ff @(posedge clk) begin
    if (address_load) begin
      read_macro_q <= bank_macro;
      rotation_q <= rotation;
      for (int bank = 0; bank < 4; bank++) begin
        read_address_q[bank] <= {kernel_half, bank_row[bank]};
      end
    end
  end

  assign read_valid = read_valid_q;
  assign read_retry = read_retry_q;
  assign read_macro = read_macro_q;
  assign read_address = read_address_q;
  assign retry_next = loss_q;
  assign request_valid = request_valid_q;
  assign request_rotation = rotation_q;

endmodule
