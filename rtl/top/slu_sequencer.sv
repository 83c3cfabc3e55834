// Descriptor intake and sequencer

module slu_sequencer (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              running,
  input  logic              scan_en,

  // Descriptor port
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [101:0]      desc_data,

  // Command to the gather partition
  output logic              cmd_valid,
  input  logic              cmd_ready,
  output logic              cmd_gather,
  output logic [39:0]       cmd_base,
  output logic [39:0]       cmd_stride,
  output logic [6:0]        cmd_length,
  output logic [12:0]       cmd_count,

  // Fill control of the lanes
  output logic              fill_start,
  output logic [6:0]        fill_length,
  output logic              fill_half,
  output logic [3:0][10:0]  fill_count,
  input  logic [3:0]        fill_done,
  input  logic [3:0]        fill_idle,
  input  logic [3:0]        fill_swap_request,
  output logic [3:0]        fill_swap_grant,
  output logic [3:0]        fill_kernel_half,

  // Status and events for the registers
  output logic [11:0]       status,
  output logic              reject_event,
  output logic [2:0]        reject_code,
  output logic              stream_done
);

  logic              accept;
  logic              descriptor_clock;
  logic [39:0]       base;
  logic [39:0]       stride;
  logic [6:0]        length;
  logic [12:0]       count;
  logic              half;
  logic              gather;

  logic              held;
  logic              checked;
  logic              check_clock;
  logic              length_bad;
  logic              count_over;
  logic              count_bad;
  logic              misaligned;
  logic              gather_length_bad;
  logic [2:0]        check_code;
  logic [3:0][10:0]  lane_records;

  logic [3:0]        done_seen;
  logic [3:0]        idle_seen;
  logic [3:0]        request_seen;
  logic [3:0]        lane_done;
  logic [3:0]        filled;
  logic [3:0]        kernel_half;
  logic              active;

  logic [3:0]        swap_grant;
  logic              startable;
  logic              halves_free;
  logic              start;
  logic              drop;

  // Hold the accepted descriptor
  assign desc_ready = running && !held;
  assign accept = desc_valid && desc_ready;

  slu_clock_gate u_descriptor_gate (
    .clk         (clk_core),
    .enable      (accept),
    .scan_en     (scan_en),
    .gated_clock (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    base <= desc_data[39:0];
    stride <= desc_data[79:40];
    length <= desc_data[86:80];
    count <= desc_data[99:87];
    half <= desc_data[100];
    gather <= desc_data[101];
  end

  // Check the fields in the cycle after acceptance
  assign length_bad = (length == 7'd0) || (length > 7'd64);

  always_comb begin
    if (gather) begin
      count_over = count > 13'd256;
    end else if (length <= 7'd1) begin
      count_over = count > 13'd4096;
    end else if (length <= 7'd2) begin
      count_over = count > 13'd2048;
    end else if (length <= 7'd4) begin
      count_over = count > 13'd1024;
    end else if (length <= 7'd8) begin
      count_over = count > 13'd512;
    end else if (length <= 7'd16) begin
      count_over = count > 13'd256;
    end else if (length <= 7'd32) begin
      count_over = count > 13'd128;
    end else begin
      count_over = count > 13'd64;
    end
  end

  assign count_bad = (count == 13'd0) || count_over;
  assign misaligned = gather ? ((base[5:0] != 6'd0) || (stride[5:0] != 6'd0)) : ((base[2:0] != 3'd0) || (stride[2:0] != 3'd0));
  assign gather_length_bad = gather && (length != 7'd1) && (length != 7'd2) && (length != 7'd4) && (length != 7'd8);

  always_comb begin
    if (length_bad) begin
      check_code = 3'd1;
    end else if (count_bad) begin
      check_code = 3'd2;
    end else if (misaligned) begin
      check_code = 3'd3;
    end else if (gather_length_bad) begin
      check_code = 3'd4;
    end else begin
      check_code = 3'd0;
    end
  end

  // Count the records of each lane (lane l takes records l, l + 4 and so on)
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_records[l] = count[12:2] + 11'(count[1:0] > 2'(l));
    end
  end

  slu_clock_gate u_check_gate (
    .clk         (clk_core),
    .enable      (held && !checked),
    .scan_en     (scan_en),
    .gated_clock (check_clock)
  );

  always_ff @(posedge check_clock) begin
    reject_code <= check_code;
    fill_count <= lane_records;
  end

  // Register the lane reports
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      done_seen <= '0;
      idle_seen <= '0;
      request_seen <= '0;
    end else begin
      done_seen <= fill_done;
      idle_seen <= fill_idle;
      request_seen <= fill_swap_request;
    end
  end

  // Grant swaps first. A start waits for a cycle without grants and then sees the new halves.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      swap_grant[l] = request_seen[l] && filled[l] && idle_seen[l] && !active;
    end
  end

  assign startable = held && checked && (reject_code == 3'd0);
  assign halves_free = kernel_half == {4{!half}};
  assign start = startable && halves_free && !active && (swap_grant == 4'd0) && cmd_ready;
  assign drop = held && checked && (reject_code != 3'd0);
  assign stream_done = active && (&lane_done) && cmd_ready && !cmd_valid;

  // Track the stream, the filled flags and the kernel halves
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      held <= 1'b0;
      checked <= 1'b0;
      active <= 1'b0;
      lane_done <= '0;
      filled <= '0;
      kernel_half <= '0;
      cmd_valid <= 1'b0;
      fill_start <= 1'b0;
      fill_swap_grant <= '0;
    end else begin
      held <= accept || (held && !start && !drop);
      checked <= held && !start && !drop;
      if (start) begin
        active <= 1'b1;
      end else if (stream_done) begin
        active <= 1'b0;
      end
      if (start) begin
        lane_done <= '0;
      end else begin
        lane_done <= lane_done | done_seen;
      end
      if (start) begin
        filled <= '0;
      end else if (stream_done) begin
        filled <= 4'b1111;
      end else begin
        filled <= filled & ~swap_grant;
      end
      kernel_half <= kernel_half ^ swap_grant;
      cmd_valid <= start;
      fill_start <= start;
      fill_swap_grant <= swap_grant;
    end
  end

  // Drive the command and fill ports
  assign cmd_gather = gather;
  assign cmd_base = base;
  assign cmd_stride = stride;
  assign cmd_length = length;
  assign cmd_count = count;
  assign fill_length = length;
  assign fill_half = half;
  assign fill_kernel_half = kernel_half;
  assign reject_event = drop;
  assign status = {kernel_half, filled, 1'b0, startable && !halves_free, held, active};

  // Judge the assertions only once the reset register has read 0 for 8 edges in a row, because from a
  // random or all-ones start the stages ahead of it pass stray values first. Only the action of the first
  // assertion below writes these flags.
  bit reset_seen = 1'b0;
  int reset_low = 0;

  reset_tracked: assert property (@(posedge clk_core) 1'b1) begin
    reset_low = reset_n === 1'b0 ? reset_low + 1 : 0;
    if (reset_low >= 8) reset_seen = 1'b1;
  end

  // Check half ownership
  start_without_swap: assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
    !(fill_start && (fill_swap_grant != 4'd0)));

  start_into_fill_half: assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
    !fill_start || (fill_kernel_half == {4{!fill_half}}));

  no_swap_while_active: assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
    !active || (swap_grant == 4'd0));

  command_taken_at_once: assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
    !cmd_valid || cmd_ready);

  fill_done_while_active: assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
    (done_seen == 4'd0) || active);

endmodule
