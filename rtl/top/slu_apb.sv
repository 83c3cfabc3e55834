// APB4 slave

module slu_apb (
  input  logic         pclk,
  input  logic         apb_reset_n,
  input  logic         core_reset_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,

  // Core register request
  output logic         request_toggle,
  output logic [2:0]   request_index,
  output logic         request_write,
  output logic [1:0]   request_clear,
  input  logic         acknowledge_toggle,
  input  logic [15:0]  response_data,

  // CONFIG copy to the core side
  output logic         config_toggle,
  output logic [6:0]   config_data,
  input  logic         config_acknowledge
);

  localparam logic [31:0] IDENTIFIER = 32'h534C_5501;

  logic         crossing_reset_n;
  logic         slave_reset_n;
  logic         running;
  logic         acknowledge_seen;
  logic         config_acknowledge_seen;

  logic         setup;
  logic         aligned;
  logic         select_id;
  logic         select_config;
  logic         select_core;
  logic         waiting;
  logic         ready;
  logic         start_request;
  logic         config_write;
  logic         config_busy;
  logic         config_send;
  logic         config_dirty;
  logic [6:0]   config_value;
  logic [6:0]   config_next;

  // Clear the crossing straight from the synchronizers, so the core side never sees a stale toggle
  assign crossing_reset_n = apb_reset_n && core_reset_n;

  // Register the slave reset, and raise the out-of-reset flag a cycle after it
  always_ff @(posedge pclk) begin
    slave_reset_n <= apb_reset_n;
    running <= apb_reset_n && slave_reset_n;
  end

  // Synchronize the acknowledge toggles
  slu_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  slu_sync u_config_acknowledge_sync (
    .clk (pclk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_seen)
  );

  // Decode a new transfer
  // A setup phase that falls in the cycles before the slave reset register rises is missed, so a transfer is
  // decoded in its first cycle with the slave running, setup or access phase, and completes with a wait state.
  assign setup = slave_reset_n && apb_psel && !ready && !waiting;
  assign aligned = (apb_paddr[1:0] == 2'd0) && (apb_paddr[11:5] == 7'd0);
  assign select_id = aligned && (apb_paddr[4:2] == 3'd0);
  assign select_config = aligned && (apb_paddr[4:2] == 3'd1);
  assign select_core = aligned && (apb_paddr[4:2] >= 3'd2) && (apb_paddr[4:2] <= 3'd6);
  assign start_request = setup && select_core && core_reset_n;

  // Complete local accesses at once and core accesses on the acknowledge
  always_ff @(posedge pclk) begin
    if (!slave_reset_n) begin
      waiting <= 1'b0;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (ready) begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (waiting) begin
      // Check the core reset before the acknowledge. The core clears its acknowledge some core cycles
      // after the reset pin falls, so this synchronizer never reports the reset later than a cleared acknowledge.
      if (!core_reset_n) begin
        waiting <= 1'b0;
        ready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (acknowledge_seen == request_toggle) begin
        waiting <= 1'b0;
        ready <= 1'b1;
        apb_prdata <= {16'd0, response_data};
      end
    end else if (setup) begin
      if (select_id) begin
        ready <= 1'b1;
        apb_prdata <= IDENTIFIER;
      end else if (select_config) begin
        ready <= 1'b1;
        apb_prdata <= {25'd0, config_value};
      end else if (start_request) begin
        waiting <= 1'b1;
      end else begin
        ready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end
    end
  end

  assign apb_pready = ready && running;

  // Send a core request with its held fields
  always_ff @(posedge pclk) begin
    if (!crossing_reset_n) begin
      request_toggle <= 1'b0;
    end else if (start_request) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (start_request) begin
      request_index <= apb_paddr[4:2];
      request_write <= apb_pwrite;
      request_clear <= apb_pwdata[1:0] & {2{apb_pstrb[0]}};
    end
  end

  // Hold CONFIG
  assign config_write = setup && select_config && apb_pwrite && apb_pstrb[0];
  assign config_next = config_write ? apb_pwdata[6:0] : config_value;

  always_ff @(posedge pclk) begin
    if (!crossing_reset_n) begin
      config_value <= 7'h03;
    end else if (config_write) begin
      config_value <= apb_pwdata[6:0];
    end
  end

  // Copy CONFIG to the core, sending a write made during a copy once that copy is acknowledged
  assign config_busy = config_toggle != config_acknowledge_seen;
  assign config_send = !config_busy && (config_write || config_dirty);

  always_ff @(posedge pclk) begin
    if (!crossing_reset_n) begin
      config_toggle <= 1'b0;
      config_dirty <= 1'b0;
    end else if (config_send) begin
      config_toggle <= !config_toggle;
      config_dirty <= 1'b0;
    end else if (config_write) begin
      config_dirty <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (config_send) begin
      config_data <= config_next;
    end
  end

  // Judge the assertions only once the reset register has read 0 for 4 edges in a row, because from a
  // random or all-ones start the stages ahead of it pass stray values first. Only the action of the first
  // assertion below writes these flags.
  bit crossing_reset_seen = 1'b0;
  int crossing_reset_low = 0;
  bit slave_reset_seen = 1'b0;
  int slave_reset_low = 0;

  crossing_reset_tracked: assert property (@(posedge pclk) 1'b1) begin
    crossing_reset_low = crossing_reset_n === 1'b0 ? crossing_reset_low + 1 : 0;
    if (crossing_reset_low >= 4) crossing_reset_seen = 1'b1;
  end

  slave_reset_tracked: assert property (@(posedge pclk) 1'b1) begin
    slave_reset_low = slave_reset_n === 1'b0 ? slave_reset_low + 1 : 0;
    if (slave_reset_low >= 4) slave_reset_seen = 1'b1;
  end

  // Check the request handshake
  one_request_at_a_time: assert property (@(posedge pclk)
    disable iff (!crossing_reset_seen || crossing_reset_n !== 1'b1)
    !start_request || (acknowledge_seen == request_toggle));

  error_only_with_ready: assert property (@(posedge pclk) disable iff (!slave_reset_seen || slave_reset_n !== 1'b1)
    !apb_pslverr || ready);

endmodule
