// Kernel read agent for one lane

module slu_tb_kernel (
  input  logic         clk,
  input  logic         reset_n,
  input  int           lane,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_shape,
  output logic [9:0]   req_record,
  output logic [5:0]   req_word,
  input  logic         rsp_valid,
  input  logic [255:0] rsp_data,
  output logic         swap_valid,
  input  logic         swap_ready,
  input  logic         half
);

  import slu_tb_pkg::*;

  kernel_read inflight[$];
  bit accepted_before;

  initial begin
    accepted_before = 0;
    req_valid = 0;
    req_shape = 0;
    req_record = 0;
    req_word = 0;
    swap_valid = 0;
  end

  // Random read mostly within the records of the kernel half
  task automatic drive_random();
    bit which;
    int length;
    int records;
    int power;
    bit shape;
    bit [9:0] record;
    bit [5:0] word;
    which = model.kernel_half[lane];
    length = model.lane_length[lane][which];
    records = model.lane_records[lane][which];
    power = round_up_power(length > 0 ? length : 1);
    shape = (kernel_shape[lane] == 2) ? rng.below(2) : kernel_shape[lane];
    if (kernel_shape[lane] == 2 && power < 4 && rng.percent(80))
      shape = 1;
    record = (records > 0 && rng.percent(90)) ? 10'(rng.below(records)) : 10'(rng.below(1024));
    word = (length > 0 && rng.percent(90)) ? 6'(rng.below(length)) : 6'(rng.below(64));
    record = record | (10'(rng.next()) << log2_of(1024 / power));
    word = word | (6'(rng.next()) << log2_of(power));
    req_valid <= 1;
    req_shape <= shape;
    req_record <= record;
    req_word <= word;
  endtask

  task automatic drive_idle();
    req_valid <= 0;
    req_shape <= rng.below(2);
    req_record <= 10'(rng.next());
    req_word <= 6'(rng.next());
  endtask

  task automatic drive_next();
    int unsigned entry;
    case (kernel_mode[lane])
      KERNEL_PLAN: begin
        if (kernel_plan[lane].size() > 0) begin
          entry = kernel_plan[lane].pop_front();
          req_valid <= 1;
          req_shape <= entry[16];
          req_record <= entry[15:6];
          req_word <= entry[5:0];
        end else
          drive_idle();
      end
      KERNEL_RANDOM: begin
        if (rng.percent(kernel_valid_percent[lane]))
          drive_random();
        else
          drive_idle();
      end
      KERNEL_STREAM: drive_random();
      KERNEL_PATTERN: begin
        req_valid <= 1;
        req_shape <= kernel_shape[lane][0];
        req_record <= 10'(kernel_pattern_record[lane]);
        req_word <= 6'(kernel_pattern_word[lane]);
      end
      default: drive_idle();
    endcase
  endtask

  always @(posedge clk) begin
    bit live;
    live = core_live(reset_n);

    if (core_quiet(reset_n)) begin
      if (req_ready !== 1'b0)
        fail($sformatf("krd%0d_req_ready is high in reset", lane));
      if (rsp_valid !== 1'b0)
        fail($sformatf("krd%0d_rsp_valid is high in reset", lane));
      if (swap_ready !== 1'b0)
        fail($sformatf("krd%0d_swap_ready is high in reset", lane));
    end

    if (!live) begin
      inflight.delete();
      accepted_before = 0;
    end else begin

      // Ready is low only in the grant cycle of a read that lost at some bank
      if (core_settled(reset_n) && req_ready !== 1'b1 && !accepted_before)
        fail($sformatf("krd%0d_req_ready is low with no read accepted in the cycle before", lane));

      // Swap takes effect in the cycle that ready pulses
      if (swap_ready === 1'b1) begin
        if (!swap_valid)
          fail($sformatf("krd%0d_swap_ready pulsed without a request", lane));
        model.swap(lane);
        swap_request[lane] = 0;
        swap_cycle[lane] = longint'(core_cycle);
      end
      if (half !== model.kernel_half[lane])
        fail($sformatf("krd%0d_half is %b, expected %0d", lane, half, model.kernel_half[lane]));

      // Response exactly four cycles after acceptance
      if (inflight.size() > 0 && inflight[0].due == longint'(core_cycle)) begin
        kernel_read read;
        read = inflight.pop_front();
        checks++;
        kernel_responses++;
        if (rsp_valid !== 1'b1)
          fail($sformatf("krd%0d: no response 4 cycles after the read of shape %0d record %0d word %0d", lane,
                         read.shape, read.record, read.word));
        else
          for (int j = 0; j < 4; j++)
            if (read.check[j] && rsp_data[64*j +: 64] !== read.data[j])
              fail($sformatf("krd%0d: shape %0d record %0d word %0d half %0d: word %0d is %h, expected %h", lane,
                             read.shape, read.record, read.word, read.half, j, rsp_data[64*j +: 64],
                             read.data[j]));
      end else if (rsp_valid !== 1'b0)
        fail($sformatf("krd%0d_rsp_valid without a read accepted 4 cycles before", lane));

      // Request handshake
      accepted_before = req_valid && req_ready === 1'b1;
      if (req_valid) begin
        kernel_offered[lane]++;
        if (req_ready === 1'b1) begin
          kernel_read read;
          read = new();
          read.due = longint'(core_cycle) + 4;
          read.half = model.kernel_half[lane];
          read.shape = req_shape;
          read.record = req_record;
          read.word = req_word;
          model.expect_read(lane, read);
          inflight.push_back(read);
          kernel_accepted[lane]++;
        end else begin
          kernel_stalled[lane]++;
          if (stall_logging)
            stall_log[lane].push_back(longint'(core_cycle));
        end
      end
    end
    kernel_inflight[lane] = inflight.size();

    // Next request: a request is held until it is accepted
    if (!req_valid || (live && req_ready === 1'b1))
      drive_next();
    swap_valid <= swap_request[lane];
  end

endmodule
