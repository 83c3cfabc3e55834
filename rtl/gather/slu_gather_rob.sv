// Gather reorder buffer

module slu_gather_rob (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         allocate,
  input  logic [32:0]  allocate_tag,
  output logic [5:0]   allocate_id,
  output logic         slot_available,

  input  logic         write_valid,
  input  logic [6:0]   write_slot,
  input  logic [511:0] write_data,

  output logic         rob_valid,
  input  logic         rob_ready,
  output logic [511:0] rob_data,
  output logic [32:0]  rob_tag,
  output logic         rob_empty
);

  localparam int SLOTS = 128;
  localparam int WORDS = 8;

  // Slot pointers carry a wrap bit, so equal slots tell full from empty
  logic [7:0] head;
  logic [7:0] tail;
  logic [6:0] head_slot;
  logic [SLOTS-1:0] slot_valid;
  logic [32:0] tag_store [SLOTS];

  logic read_enable;
  logic [32:0] read_tag;
  logic [511:0] macro_data;

  logic macro_valid;
  logic [32:0] macro_tag;
  logic skid_valid;
  logic [511:0] skid_data;
  logic [32:0] skid_tag;
  logic output_valid;
  logic [511:0] output_data;
  logic [32:0] output_tag;

  logic pop;
  logic output_free;
  logic macro_leaves;
  logic output_load;
  logic skid_load;
  logic output_clock;
  logic skid_clock;

  assign head_slot = head[6:0];
  assign allocate_id = tail[5:0];
  assign slot_available = (head ^ tail) != 8'h80;

  // Allocate at the tail
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      tail <= '0;
    else if (allocate)
      tail <= tail + 8'd1;
  end

  // Store each slot's tag behind its own clock gate
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_tag
    logic tag_clock;
    logic [32:0] entry;

    slu_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (allocate & (tail[6:0] == 7'(slot))),
      .scan_en     (scan_en),
      .gated_clock (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      entry <= allocate_tag;
    end

    assign tag_store[slot] = entry;
  end

  // Release the head slot once its beat is written, unless the read path is full
  assign read_enable = slot_valid[head_slot] & ~(skid_valid & macro_valid);
  assign read_tag = tag_store[head_slot];

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      head <= '0;
    else if (read_enable)
      head <= head + 8'd1;
  end

  // Set a slot on its beat and clear it when read
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      if (read_enable)
        slot_valid[head_slot] <= 1'b0;
      if (write_valid)
        slot_valid[write_slot] <= 1'b1;
    end
  end

  // Keep word k of every slot in macro k
  for (genvar word = 0; word < WORDS; word++) begin : g_macro
    slu_sram_2p_128x64 u_ram (
      .clk           (clk_core),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (head_slot),
      .read_data     (macro_data[64*word +: 64]),
      .write_enable  (write_valid),
      .write_address (write_slot),
      .write_data    (write_data[64*word +: 64])
    );
  end

  // Move the read path: macro output, skid register, output register.
  // The macro output holds its word while no read is started, so it serves
  // as the first stage and the read enable never waits for rob_ready.
  assign pop = output_valid & rob_ready;
  assign output_free = ~output_valid | pop;
  assign macro_leaves = macro_valid & (output_free | ~skid_valid);
  assign output_load = output_free & (skid_valid | macro_valid);
  assign skid_load = macro_valid & (output_free ? skid_valid : ~skid_valid);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      macro_valid <= 1'b0;
      skid_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      macro_valid <= read_enable | (macro_valid & ~macro_leaves);
      skid_valid <= output_free ? (skid_valid & macro_valid) : (skid_valid | macro_valid);
      output_valid <= output_free ? (skid_valid | macro_valid) : 1'b1;
    end
  end

  // Follow the macro read with its tag
  always_ff @(posedge clk_core) begin
    if (read_enable)
      macro_tag <= read_tag;
  end

  // Load the skid and output registers through clock gates
  slu_clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (skid_load),
    .scan_en     (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= macro_data;
    skid_tag <= macro_tag;
  end

  slu_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (output_load),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_data <= skid_valid ? skid_data : macro_data;
    output_tag <= skid_valid ? skid_tag : macro_tag;
  end

  assign rob_valid = output_valid;
  assign rob_data = output_data;
  assign rob_tag = output_tag;
  assign rob_empty = (head == tail) & ~macro_valid & ~skid_valid & ~output_valid;

  // Judge the assertions only once the reset register has read 0 for 8 edges in a row, because from a
  // random or all-ones start the stages ahead of it pass stray values first. Only the action of the first
  // assertion below writes these flags.
  bit reset_seen = 1'b0;
  int reset_low = 0;

  reset_tracked: assert property (@(posedge clk_core) 1'b1) begin
    reset_low = reset_n === 1'b0 ? reset_low + 1 : 0;
    if (reset_low >= 8) reset_seen = 1'b1;
  end

  // Check slot ownership and the read path
  property beat_into_waiting_slot;
    @(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
      write_valid |-> !slot_valid[write_slot] && ({1'b0, 7'(write_slot - head_slot)} < 8'(tail - head));
  endproperty
  assert property (beat_into_waiting_slot)
    else $error("R beat for a slot that is free or already written");

  property allocate_into_free_slot;
    @(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
      allocate |-> slot_available && !slot_valid[tail[6:0]];
  endproperty
  assert property (allocate_into_free_slot)
    else $error("slot allocated while in use");

  property read_after_write;
    @(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
      read_enable && write_valid |-> write_slot != head_slot;
  endproperty
  assert property (read_after_write)
    else $error("slot read in the cycle of its write");

  property macro_output_kept;
    @(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
      read_enable && macro_valid |-> macro_leaves;
  endproperty
  assert property (macro_output_kept)
    else $error("macro output overwritten before it moved");

  property output_held_while_stalled;
    @(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
      rob_valid && !rob_ready |=> rob_valid && $stable(rob_data) && $stable(rob_tag);
  endproperty
  assert property (output_held_while_stalled)
    else $error("reorder buffer output changed while stalled");

endmodule
