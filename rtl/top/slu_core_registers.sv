// Core registers and the core side of the APB crossing

module slu_core_registers (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         crossing_reset_n,

  // Core register request from the APB side, held while its toggle is pending
  input  logic         request_toggle,
  input  logic [2:0]   request_index,
  input  logic         request_write,
  input  logic [1:0]   request_clear,
  output logic         acknowledge_toggle,
  output logic [15:0]  response_data,

  // CONFIG copy from the APB side
  input  logic         config_toggle,
  input  logic [6:0]   config_data,
  output logic         config_acknowledge,
  output logic [3:0]   axi_cache,
  output logic [2:0]   axi_prot,

  // Sequencer and gather events
  input  logic [11:0]  status,
  input  logic         reject_event,
  input  logic [2:0]   reject_code,
  input  logic         stream_done,
  input  logic         axi_error
);

  logic         request_seen;
  logic         config_seen;
  logic         armed;
  logic         request_pending;
  logic         clear_reject;
  logic         clear_axi;
  logic [15:0]  read_value;

  logic         axi_error_seen;
  logic         reject_sticky;
  logic         axi_sticky;
  logic [2:0]   first_code;
  logic [15:0]  descriptor_count;
  logic [15:0]  reject_count;
  logic [15:0]  axi_error_count;

  // Synchronize the request and CONFIG toggles
  slu_sync u_request_sync (
    .clk (clk_core),
    .d   (request_toggle),
    .q   (request_seen)
  );

  slu_sync u_config_sync (
    .clk (clk_core),
    .d   (config_toggle),
    .q   (config_seen)
  );

  // Wait after a reset until both toggles read zero, so a toggle the APB side has not yet cleared is never served
  always_ff @(posedge clk_core) begin
    if (!crossing_reset_n) begin
      armed <= 1'b0;
    end else if (!request_seen && !config_seen) begin
      armed <= 1'b1;
    end
  end

  // Serve one request per toggle
  assign request_pending = armed && (request_seen != acknowledge_toggle);
  assign clear_reject = request_pending && request_write && (request_index == 3'd3) && request_clear[0];
  assign clear_axi = request_pending && request_write && (request_index == 3'd3) && request_clear[1];

  always_comb begin
    case (request_index)
      3'd2: read_value = {4'd0, status};
      3'd3: read_value = {9'd0, first_code, 2'b00, axi_sticky, reject_sticky};
      3'd4: read_value = descriptor_count;
      3'd5: read_value = reject_count;
      3'd6: read_value = axi_error_count;
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!crossing_reset_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (request_pending) begin
      acknowledge_toggle <= request_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_pending) begin
      response_data <= request_write ? 16'd0 : read_value;
    end
  end

  // Copy CONFIG when its toggle moves
  always_ff @(posedge clk_core) begin
    if (!crossing_reset_n) begin
      config_acknowledge <= 1'b0;
      axi_cache <= 4'h3;
      axi_prot <= 3'h0;
    end else if (armed && (config_seen != config_acknowledge)) begin
      config_acknowledge <= config_seen;
      axi_cache <= config_data[3:0];
      axi_prot <= config_data[6:4];
    end
  end

  // Keep ERROR and the counters, letting an event win over a clear in the same cycle
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      axi_error_seen <= 1'b0;
      reject_sticky <= 1'b0;
      axi_sticky <= 1'b0;
      first_code <= 3'd0;
      descriptor_count <= 16'd0;
      reject_count <= 16'd0;
      axi_error_count <= 16'd0;
    end else begin
      axi_error_seen <= axi_error;
      if (reject_event) begin
        reject_sticky <= 1'b1;
      end else if (clear_reject) begin
        reject_sticky <= 1'b0;
      end
      if (reject_event && (!reject_sticky || clear_reject)) begin
        first_code <= reject_code;
      end else if (clear_reject) begin
        first_code <= 3'd0;
      end
      if (axi_error_seen) begin
        axi_sticky <= 1'b1;
      end else if (clear_axi) begin
        axi_sticky <= 1'b0;
      end
      if (stream_done) begin
        descriptor_count <= descriptor_count + 16'd1;
      end
      if (reject_event) begin
        reject_count <= reject_count + 16'd1;
      end
      if (axi_error_seen) begin
        axi_error_count <= axi_error_count + 16'd1;
      end
    end
  end

endmodule
