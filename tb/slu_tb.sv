// Stream load unit testbench

module slu_tb;

  import slu_tb_pkg::*;

  // Clocks, resets and scan

  logic clk_core = 0;
  logic pclk = 0;
  logic rst_core_n = 0;
  logic presetn = 0;
  logic scan_en = 0;
  logic [47:0] scan_in = 0;
  logic [47:0] scan_out;

  // Descriptor port

  logic desc_valid = 0;
  logic desc_ready;
  logic [127:0] desc_data = 0;

  // AXI read port

  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [5:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [5:0] m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  // Kernel read ports

  logic krd_req_valid [4];
  logic krd_req_ready [4];
  logic krd_req_shape [4];
  logic [9:0] krd_req_record [4];
  logic [5:0] krd_req_word [4];
  logic krd_rsp_valid [4];
  logic [255:0] krd_rsp_data [4];
  logic krd_swap_valid [4];
  logic krd_swap_ready [4];
  logic krd_half [4];

  // APB port

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;

  slu dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .krd0_req_valid  (krd_req_valid[0]),
    .krd0_req_ready  (krd_req_ready[0]),
    .krd0_req_shape  (krd_req_shape[0]),
    .krd0_req_record (krd_req_record[0]),
    .krd0_req_word   (krd_req_word[0]),
    .krd0_rsp_valid  (krd_rsp_valid[0]),
    .krd0_rsp_data   (krd_rsp_data[0]),
    .krd0_swap_valid (krd_swap_valid[0]),
    .krd0_swap_ready (krd_swap_ready[0]),
    .krd0_half       (krd_half[0]),
    .krd1_req_valid  (krd_req_valid[1]),
    .krd1_req_ready  (krd_req_ready[1]),
    .krd1_req_shape  (krd_req_shape[1]),
    .krd1_req_record (krd_req_record[1]),
    .krd1_req_word   (krd_req_word[1]),
    .krd1_rsp_valid  (krd_rsp_valid[1]),
    .krd1_rsp_data   (krd_rsp_data[1]),
    .krd1_swap_valid (krd_swap_valid[1]),
    .krd1_swap_ready (krd_swap_ready[1]),
    .krd1_half       (krd_half[1]),
    .krd2_req_valid  (krd_req_valid[2]),
    .krd2_req_ready  (krd_req_ready[2]),
    .krd2_req_shape  (krd_req_shape[2]),
    .krd2_req_record (krd_req_record[2]),
    .krd2_req_word   (krd_req_word[2]),
    .krd2_rsp_valid  (krd_rsp_valid[2]),
    .krd2_rsp_data   (krd_rsp_data[2]),
    .krd2_swap_valid (krd_swap_valid[2]),
    .krd2_swap_ready (krd_swap_ready[2]),
    .krd2_half       (krd_half[2]),
    .krd3_req_valid  (krd_req_valid[3]),
    .krd3_req_ready  (krd_req_ready[3]),
    .krd3_req_shape  (krd_req_shape[3]),
    .krd3_req_record (krd_req_record[3]),
    .krd3_req_word   (krd_req_word[3]),
    .krd3_rsp_valid  (krd_rsp_valid[3]),
    .krd3_rsp_data   (krd_rsp_data[3]),
    .krd3_swap_valid (krd_swap_valid[3]),
    .krd3_swap_ready (krd_swap_ready[3]),
    .krd3_half       (krd_half[3]),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_pready      (apb_pready),
    .apb_prdata      (apb_prdata),
    .apb_pslverr     (apb_pslverr)
  );

  // Agents

  slu_tb_axi_memory u_memory (
    .clk     (clk_core),
    .resetn  (rst_core_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  for (genvar l = 0; l < 4; l++) begin : g_kernel
    slu_tb_kernel u_kernel (
      .clk        (clk_core),
      .reset_n    (rst_core_n),
      .lane       (l),
      .req_valid  (krd_req_valid[l]),
      .req_ready  (krd_req_ready[l]),
      .req_shape  (krd_req_shape[l]),
      .req_record (krd_req_record[l]),
      .req_word   (krd_req_word[l]),
      .rsp_valid  (krd_rsp_valid[l]),
      .rsp_data   (krd_rsp_data[l]),
      .swap_valid (krd_swap_valid[l]),
      .swap_ready (krd_swap_ready[l]),
      .half       (krd_half[l])
    );
  end

  slu_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .pready  (apb_pready),
    .prdata  (apb_prdata),
    .pslverr (apb_pslverr)
  );

  // Clocks: pclk edges fall at 3.3 ns plus multiples of 5 ns

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.7407;
    core_period = period;
    forever begin
      #(period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3.3;
    forever begin
      pclk = ~pclk;
      #(apb_period / 2.0);
    end
  end

  // Edge counts seen by every monitor at the same edge

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (rst_core_n !== 1'b1) begin
      core_low_run <= core_low_run + 1;
      core_high_run <= 0;
      if (core_low_run >= 4)
        core_reset_done <= 1;
    end else begin
      core_high_run <= core_high_run + 1;
      core_low_run <= 0;
    end
    if (model != null)
      model.tick();
    if (core_quiet(rst_core_n) && desc_ready !== 1'b0)
      fail("desc_ready is high in reset");
  end

  always @(posedge pclk) begin
    apb_cycle <= apb_cycle + 1;
    if (presetn !== 1'b1) begin
      apb_low_run <= apb_low_run + 1;
      apb_high_run <= 0;
      if (apb_low_run >= 2)
        apb_reset_done <= 1;
    end else begin
      apb_high_run <= apb_high_run + 1;
      apb_low_run <= 0;
    end
  end

  always @(negedge rst_core_n) begin
    note("rst_core_n falls");
    core_reset_fall = $realtime;
    if (model != null)
      model.reset_core();
  end

  always @(posedge rst_core_n) begin
    note("rst_core_n rises");
    core_reset_rise = $realtime;
  end

  always @(negedge presetn) begin
    note("presetn falls");
    apb_reset_fall = $realtime;
    if (model != null)
      model.reset_apb();
  end

  always @(posedge presetn) begin
    note("presetn rises");
    apb_reset_rise = $realtime;
  end

  // Run control

  string test_name;
  int seed;
  int watchdog_us;

  task automatic finish_run();
    $display("summary: %0d checks, %0d kernel responses, %0d AXI reads, %0d errors", checks, kernel_responses,
             model.reads_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Stop the run, reading STATUS first when the APB port answers
  task automatic abort_run(string text);
    apb_request request;
    fail(text);
    request = new();
    request.address = 12'h008;
    apb_queue.push_back(request);
    for (int waited = 0; waited < 100 && !request.done; waited++)
      @(posedge pclk);
    if (request.done && !request.aborted)
      $display("STATUS %h (model %h), desc_ready %b, %0d reads outstanding", request.read_data,
               model.status_value(), desc_ready, model.outstanding);
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 80;
    #(1000.0 * watchdog_us);
    abort_run($sformatf("watchdog expired after %0d us", watchdog_us));
  end

  function automatic void progress(string text);
    $display("[%s %0.1f us] %s", test_name, $realtime / 1000.0, text);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Reset pulses: edges fall between clock edges so that every monitor counts the same edges

  task automatic off_edge();
    real phase;
    @(negedge clk_core);
    #0.1;
    phase = $realtime - 3.3;
    phase = phase - 5.0 * $floor(phase / 5.0);
    if (phase < 0.08 || phase > 4.92)
      #0.15;
  endtask

  task automatic reset_pulse(bit core, bit apb, real length);
    off_edge();
    if (core)
      rst_core_n = 0;
    if (apb)
      presetn = 0;
    #(length);
    if (core)
      rst_core_n = 1;
    if (apb)
      presetn = 1;
  endtask

  task automatic wait_live();
    int guard;
    guard = 0;
    while (!core_live(rst_core_n) || !apb_live(presetn)) begin
      @(posedge clk_core);
      guard++;
      if (guard > 2000)
        abort_run("unit does not leave reset");
    end
  endtask

  // Descriptor building

  function automatic bit fill_half();
    return !model.kernel_half[0];
  endfunction

  function automatic bit [39:0] random_line();
    return {1'b0, 27'(rng.next()), 6'd0, 6'd0};
  endfunction

  function automatic descriptor strided(bit [39:0] base, bit [39:0] stride, int length, int count, bit half);
    descriptor d;
    d = new();
    d.base = base;
    d.stride = stride;
    d.length = length;
    d.count = count;
    d.half = half;
    d.gather = 0;
    d.reserved = 26'(rng.next());
    return d;
  endfunction

  function automatic descriptor gathered(bit [39:0] base, bit [39:0] index_address, int length, int count, bit half);
    descriptor d;
    d = strided(base, index_address, length, count, half);
    d.gather = 1;
    return d;
  endfunction

  // Write an index stream into memory
  function automatic void write_indices(bit [39:0] address, int count, int unsigned span);
    for (int k = 0; k < count; k++) begin
      bit [31:0] value;
      case (rng.below(16))
        0: value = 32'd0;
        1: value = 32'hFFFF_FFFF;
        2: value = (k > 0) ? model.memory.read_index(40'(address + 40'(4 * (k - 1)))) : 32'd7;
        default: value = rng.below(span);
      endcase
      model.memory.write_index(40'(address + 40'(4 * k)), value);
    end
  endfunction

  // Descriptor driver: a descriptor stays on the port until it is accepted
  descriptor desc_current;

  always @(posedge clk_core) begin
    if (desc_current != null && desc_valid && desc_ready === 1'b1 && core_live(rst_core_n)) begin
      model.accept(desc_current);
      desc_current = null;
    end
    if (desc_current == null && desc_queue.size() > 0) begin
      desc_current = desc_queue.pop_front();
      desc_valid <= 1;
      desc_data <= desc_current.bits();
    end else if (desc_current == null) begin
      desc_valid <= 0;
      desc_data <= {rng.next(), rng.next()};
    end
  end

  task automatic send_within(descriptor d, int limit, output bit accepted);
    int waited;
    desc_queue.push_back(d);
    waited = 0;
    while (!d.accepted && (limit == 0 || waited < limit)) begin
      @(posedge clk_core);
      waited++;
    end
    accepted = d.accepted;
  endtask

  task automatic send(descriptor d);
    bit accepted;
    send_within(d, 8000, accepted);
    if (!accepted)
      abort_run($sformatf("descriptor %s not accepted", d.text()));
  endtask

  task automatic wait_fetched(descriptor d, int limit);
    int waited;
    waited = 0;
    while (!d.fetched) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        abort_run($sformatf("descriptor %0d has %0d of %0d lines after %0d cycles", d.serial, d.returned,
                            d.line.size(), limit));
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!model.quiet() || memory_pending != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        abort_run("memory traffic does not end");
    end
  endtask

  // Swap the given lanes and wait for every handshake
  task automatic swap_lanes(bit [3:0] lanes, int limit);
    int waited;
    for (int l = 0; l < 4; l++)
      if (lanes[l])
        swap_request[l] = 1;
    waited = 0;
    while (swap_request[0] || swap_request[1] || swap_request[2] || swap_request[3]) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        abort_run($sformatf("swap of lanes %b not granted after %0d cycles", lanes, limit));
    end
  endtask

  task automatic kernel_drain();
    int waited;
    waited = 0;
    while (kernel_plan[0].size() + kernel_plan[1].size() + kernel_plan[2].size() + kernel_plan[3].size() != 0 ||
           kernel_inflight[0] + kernel_inflight[1] + kernel_inflight[2] + kernel_inflight[3] != 0 ||
           krd_req_valid[0] || krd_req_valid[1] || krd_req_valid[2] || krd_req_valid[3]) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000)
        abort_run("kernel reads do not finish");
    end
  endtask

  task automatic kernel_all(kernel_mode_t mode);
    for (int l = 0; l < 4; l++)
      kernel_mode[l] = mode;
  endtask

  task automatic kernel_stop();
    kernel_all(KERNEL_IDLE);
    kernel_drain();
  endtask

  // Read every word of the kernel half of one lane
  function automatic void plan_lane(int l, int shape);
    bit which;
    int length;
    int records;
    int power;
    int record_bits;
    which = model.kernel_half[l];
    length = model.lane_length[l][which];
    records = model.lane_records[l][which];
    if (length == 0)
      return;
    power = round_up_power(length);
    record_bits = log2_of(1024 / power);
    if (shape == 0 && power >= 4) begin
      for (int r = 0; r < records; r++)
        for (int w = 0; w < length; w += 4)
          kernel_plan[l].push_back(plan_entry(0, 10'(r) | (10'(rng.next()) << record_bits),
                                              6'(w) | 6'(rng.below(4)) | (6'(rng.next()) << log2_of(power))));
    end else begin
      for (int r = 0; r < records; r += 4)
        for (int w = 0; w < length; w++)
          kernel_plan[l].push_back(plan_entry(1, 10'(r) | 10'(rng.below(4)) | (10'(rng.next()) << record_bits),
                                              6'(w) | (6'(rng.next()) << log2_of(power))));
    end
  endfunction

  task automatic sweep(int shape);
    for (int l = 0; l < 4; l++)
      plan_lane(l, shape);
    kernel_all(KERNEL_PLAN);
    kernel_drain();
    kernel_all(KERNEL_IDLE);
  endtask

  // Send to the fill half, swap every lane and read the new half back
  task automatic load(descriptor d, int shape);
    send(d);
    if (d.reject != 0)
      return;
    swap_lanes(4'hF, 10000);
    sweep(shape);
  endtask

  // APB accesses

  function automatic bit core_reset_at(real moment);
    return moment >= core_reset_fall && (core_reset_rise < core_reset_fall || moment <= core_reset_rise);
  endfunction

  function automatic bit core_reset_near(real started);
    return rst_core_n !== 1'b1 || core_reset_rise + 6.0 * apb_period >= started;
  endfunction

  // Check one finished transfer against the register map and the model
  task automatic apb_check(apb_request request, bit check_data);
    bit superseded;
    bit mapped;
    bit core_register;
    bit [31:0] expected;
    if (trace) begin
      string outcome;
      outcome = request.aborted ? "abandoned" : request.error ? "PSLVERR" : "done";
      note($sformatf("APB %0s %h data %h strobe %h: %0s, read %h, %0d wait states", request.write ? "write" : "read",
                     request.address, request.data, request.strobe, outcome, request.read_data, request.waits));
    end
    if (request.aborted)
      return;
    checks++;
    mapped = request.address[1:0] == 2'd0 && request.address < 12'h01C;
    core_register = mapped && request.address >= 12'h008;
    if (request.error && request.read_data !== 32'd0)
      fail($sformatf("PRDATA %h with PSLVERR at %h", request.read_data, request.address));
    if (!mapped) begin
      if (!request.error)
        fail($sformatf("access to unmapped %h completed without PSLVERR", request.address));
      if (request.waits != 0 && apb_reset_rise + 4.0 * apb_period < request.started)
        fail($sformatf("access to unmapped %h took %0d wait states", request.address, request.waits));
      return;
    end
    if (!core_register) begin
      if (request.error)
        fail($sformatf("PSLVERR on %h", request.address));
      if (request.waits != 0 && apb_reset_rise + 4.0 * apb_period < request.started)
        fail($sformatf("access to %h took %0d wait states", request.address, request.waits));
    end else if (request.error) begin
      if (!core_reset_near(request.started))
        fail($sformatf("PSLVERR on %h out of core reset", request.address));
      return;
    end else if (request.started >= core_reset_fall + 4.0 * apb_period && core_reset_at(request.completed))
      fail($sformatf("access to %h inside a core reset completed without PSLVERR", request.address));
    superseded = core_reset_fall > request.completed || apb_reset_fall > request.completed;
    if (request.write) begin
      if (request.address == 12'h004 && request.strobe[0]) begin

        // A CONFIG write inside a core reset is cleared. One just after it may be, so it is read back later.
        if (superseded || core_reset_at(request.completed)) begin
          note("CONFIG write cleared by a reset");
        end else if (request.completed < core_reset_rise + 4.5 * apb_period) begin
          apb_request readback;
          while ($realtime < core_reset_rise + 5.0 * apb_period)
            @(posedge pclk);
          readback = apb_new(0, 12'h004, 0, 0);
          apb_queue.push_back(readback);
          apb_wait(readback);
          if (readback.aborted)
            return;
          if (readback.error || (readback.read_data[6:0] != request.data[6:0] &&
                                 readback.read_data[6:0] != model.config_value))
            fail($sformatf("CONFIG reads %h after writing %h near a core reset", readback.read_data,
                           request.data));
          model.config_set(readback.read_data[6:0], request.completed);
        end else
          model.register_write(request.address, request.data, request.strobe);
      end else if (!superseded)
        model.register_write(request.address, request.data, request.strobe);
    end else if ((check_data || !core_register) && !superseded) begin
      expected = model.register_value(request.address);
      if (request.read_data !== expected)
        fail($sformatf("APB read of %h gave %h, expected %h", request.address, request.read_data, expected));
    end
  endtask

  function automatic apb_request apb_new(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    apb_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    return request;
  endfunction

  task automatic apb_wait(apb_request request);
    while (!request.done)
      @(posedge pclk);
  endtask

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit check_data,
                            output bit [31:0] read_data, output bit error, output bit aborted);
    apb_request request;
    request = apb_new(write, address, data, strobe);
    apb_queue.push_back(request);
    apb_wait(request);
    apb_check(request, check_data);
    read_data = request.read_data;
    error = request.error;
    aborted = request.aborted;
  endtask

  task automatic apb_read(bit [11:0] address, bit check_data, output bit [31:0] data);
    bit error;
    bit aborted;
    apb_access(0, address, 0, 0, check_data, data, error, aborted);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1, address, data, strobe, 0, unused, error, aborted);
  endtask

  // Transfers queued together run with no idle cycle between them
  task automatic apb_batch(apb_request requests[$], bit check_data);
    foreach (requests[n])
      apb_queue.push_back(requests[n]);
    apb_wait(requests[requests.size() - 1]);
    foreach (requests[n])
      apb_check(requests[n], check_data);
  endtask

  // Compare every register once the unit has settled
  task automatic check_registers();
    bit [31:0] data;
    wait_quiet(10000);
    cycles(120);
    for (int a = 0; a <= 12'h018; a += 4)
      apb_read(12'(a), 1, data);
  endtask

  task automatic set_config(bit [6:0] value);
    apb_write(12'h004, {25'(rng.next()), value}, 4'b0001);
    #(6.0 * apb_period + 8.0 * core_period);
  endtask

  function automatic void memory_setting(int latency_min, int latency_max, bit reorder, int arready, int rvalid);
    memory_latency_min = latency_min;
    memory_latency_max = latency_max;
    memory_reorder = reorder;
    memory_arready_percent = arready;
    memory_rvalid_percent = rvalid;
    memory_gap = 0;
  endfunction

  function automatic void clear_kernel_counters();
    for (int l = 0; l < 4; l++) begin
      kernel_offered[l] = 0;
      kernel_accepted[l] = 0;
      kernel_stalled[l] = 0;
      stall_log[l].delete();
    end
  endfunction

  // Tests

  // Random descriptors

  function automatic int smaller(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic descriptor random_strided(bit half, int word_budget);
    int length;
    int limit;
    int count;
    bit [39:0] stride;
    length = rng.percent(50) ? rng.range(1, 16) : rng.range(1, 64);
    limit = 4096 / round_up_power(length);
    count = rng.range(1, smaller(limit, word_budget / length + 4));
    case (rng.below(6))
      0: stride = 40'(8 * length + 8 * rng.range(1, 30));
      1: stride = (length > 1) ? 40'(8 * rng.range(1, length - 1)) : 40'd0;
      2: stride = 40'd0;
      3: stride = 40'(64 * rng.range(1, 200) + 8 * rng.below(8) + 8 * length);
      default: stride = 40'(8 * length);
    endcase
    return strided(random_line() + 40'(8 * rng.below(8)), stride, length, count, half);
  endfunction

  function automatic descriptor random_gather(bit half);
    int lengths[4];
    int count;
    bit [39:0] index_address;
    lengths = '{1, 2, 4, 8};
    count = rng.percent(70) ? rng.range(1, 40) : rng.range(1, 256);
    index_address = random_line();
    write_indices(index_address, count, 1 << 22);
    return gathered(random_line(), index_address, lengths[rng.below(4)], count, half);
  endfunction

  function automatic descriptor random_reject(bit half);
    descriptor d;
    d = random_strided(half, 200);
    case (rng.below(6))
      0: d.length = rng.percent(50) ? 0 : rng.range(65, 127);
      1: d.count = rng.percent(50) ? 0 : 4096 / round_up_power(d.length) + rng.range(1, 100);
      2: d.base = d.base + 40'(rng.range(1, 7));
      3: d.stride = d.stride + 40'(rng.range(1, 7));
      4: begin
        d.gather = 1;
        d.length = 3;
        d.count = rng.range(1, 256);
        d.base = {d.base[39:6], 6'd0};
        d.stride = {d.stride[39:6], 6'd0};
      end
      default: begin
        d.gather = 1;
        d.length = 8;
        d.count = rng.range(1, 256);
        d.base = {d.base[39:6], 6'(8 * rng.range(1, 7))};
      end
    endcase
    return d;
  endfunction

  function automatic void random_memory();
    case (rng.below(4))
      0: memory_setting(8, 8, 0, 100, 100);
      1: memory_setting(1, 120, 1, rng.range(40, 100), rng.range(40, 100));
      2: memory_setting(60, 300, 1, 100, 100);
      default: memory_setting(4, 30, 0, rng.range(60, 100), rng.range(60, 100));
    endcase
  endfunction

  // Workload: throughput figures and a realistic mix for power

  // Allow 32 cycles for a full lane FIFO to drain at two words a cycle and 32 for the path from the R port to
  // krdN_swap_ready, which measures 21 to 24 cycles.
  localparam int FINISH_CYCLES = 64;

  task automatic test_workload();
    descriptor d;
    real lowest;
    real rate;
    int lengths[3];
    int gather_lengths[4];
    int pace_lengths[2];
    longint stalls;
    longint offered;
    lengths = '{1, 8, 13};
    gather_lengths = '{1, 2, 4, 8};
    pace_lengths = '{2, 8};

    // Measure strided streams with a beat offered in every cycle
    progress("strided streams of 1-, 8- and 13-word records, no kernel reads");
    memory_setting(20, 20, 0, 100, 100);
    lowest = 1.0e9;
    foreach (lengths[n]) begin
      d = strided(random_line(), 40'(8 * lengths[n]), lengths[n], 4096 / round_up_power(lengths[n]), fill_half());
      send(d);
      wait_fetched(d, 10000);
      rate = real'(d.r_beats) / real'(d.last_r_cycle - d.first_r_cycle + 1);
      progress($sformatf("%0d-word records: %0d beats in %0d cycles, %0.4f beats per cycle", lengths[n], d.r_beats,
                         d.last_r_cycle - d.first_r_cycle + 1, rate));
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE strided_beats_per_cycle %0.4f", lowest);
    swap_lanes(4'hF, 10000);
    sweep(0);

    // Measure gathers with arready high
    progress("gathers of 256 records of 1, 2, 4 and 8 words");
    lowest = 1.0e9;
    foreach (gather_lengths[n]) begin
      bit [39:0] index_address;
      index_address = random_line();
      write_indices(index_address, 256, 1 << 20);
      d = gathered(random_line(), index_address, gather_lengths[n], 256, fill_half());
      send(d);
      wait_fetched(d, 10000);
      rate = real'(d.data_ars) / real'(d.last_data_ar - d.first_data_ar + 1);
      progress($sformatf("gather of %0d-word records: %0d requests in %0d cycles, %0.4f per cycle", gather_lengths[n],
                         d.data_ars, d.last_data_ar - d.first_data_ar + 1, rate));
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE gather_requests_per_cycle %0.4f", lowest);
    swap_lanes(4'hF, 10000);
    sweep(1);

    // Ask for the swap with the descriptor, so that it is granted as soon as the last lane has written its share
    progress("lanes finishing after the last beat of 2- and 8-word records");
    memory_setting(20, 20, 0, 100, 100);
    foreach (pace_lengths[n]) begin
      longint finish;
      d = strided(random_line(), 40'(8 * pace_lengths[n]), pace_lengths[n], 4096 / round_up_power(pace_lengths[n]),
                  fill_half());
      send(d);
      swap_lanes(4'hF, 10000);
      finish = 0;
      for (int l = 0; l < 4; l++)
        if (swap_cycle[l] > finish)
          finish = swap_cycle[l];
      progress($sformatf("%0d-word records: last swap %0d cycles after the last of %0d beats", pace_lengths[n],
                         finish - d.last_r_cycle, d.r_beats));
      if (finish - d.last_r_cycle > FINISH_CYCLES)
        fail($sformatf("%0d-word records: lanes finished %0d cycles after the last beat, at most %0d expected",
                       pace_lengths[n], finish - d.last_r_cycle, FINISH_CYCLES));
    end
    sweep(0);

    // Measure kernel reads with no fill running
    progress("kernel reads in every cycle, no fill");
    clear_kernel_counters();
    kernel_all(KERNEL_STREAM);
    cycles(1500);
    kernel_stop();
    lowest = 1.0e9;
    for (int l = 0; l < 4; l++) begin
      rate = real'(kernel_accepted[l]) / real'(kernel_offered[l]);
      progress($sformatf("lane %0d: %0d reads in %0d cycles with a request held", l, kernel_accepted[l],
                         kernel_offered[l]));
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE kernel_reads_per_cycle %0.4f", lowest);

    // Fill while every lane reads in every cycle
    progress("fills with colliding kernel reads");
    lowest = 1.0e9;
    stalls = 0;
    offered = 0;
    for (int round = 0; round < 4; round++) begin
      int length;
      length = lengths[(round + 1) % 3];
      clear_kernel_counters();
      kernel_all(KERNEL_STREAM);
      d = strided(random_line(), 40'(8 * length), length, 4096 / round_up_power(length), fill_half());
      send(d);
      wait_fetched(d, 10000);
      kernel_stop();
      rate = real'(d.r_beats) / real'(d.last_r_cycle - d.first_r_cycle + 1);
      if (rate < lowest)
        lowest = rate;
      progress($sformatf("%0d-word records: %0.4f beats per cycle, kernel stalls %0d %0d %0d %0d of %0d read cycles",
                         length, rate, kernel_stalled[0], kernel_stalled[1], kernel_stalled[2], kernel_stalled[3],
                         kernel_offered[0] + kernel_offered[1] + kernel_offered[2] + kernel_offered[3]));
      for (int l = 0; l < 4; l++) begin
        stalls += kernel_stalled[l];
        offered += kernel_offered[l];
      end
      swap_lanes(4'hF, 10000);
    end
    $display("FIGURE colliding_fill_beats_per_cycle %0.4f", lowest);
    $display("FIGURE colliding_kernel_stall_cycles %0d", stalls);
    progress($sformatf("kernel stalls under colliding reads: %0d of %0d read cycles (%0.2f%%)", stalls, offered,
                       100.0 * real'(stalls) / real'(offered)));
    sweep(0);
    check_registers();
  endtask

  // Overlapping records, measured apart from the sign-off runs

  // Each record's segments are separate tokens, so a record that spans two lines takes two beats. The figure is
  // record words per cycle at the R port, from the first beat to the last, where a dense stream gives 8.
  task automatic test_overlap();
    descriptor d;
    int lengths[4];
    string kinds[3];
    bit [39:0] stride;
    int count;
    int span;
    real rate;
    real lowest;
    lengths = '{2, 3, 8, 13};
    kinds = '{"one word on", "half a record on", "zero stride"};

    progress("overlapping strided records, no kernel reads");
    memory_setting(20, 20, 0, 100, 100);
    lowest = 1.0e9;
    foreach (lengths[n])
      foreach (kinds[k]) begin
        case (k)
          0: stride = 40'd8;
          1: stride = 40'(8 * ((lengths[n] + 1) / 2));
          default: stride = 40'd0;
        endcase
        count = 4096 / round_up_power(lengths[n]);
        d = strided(random_line() + 40'(8 * rng.below(8)), stride, lengths[n], count, fill_half());
        send(d);
        wait_fetched(d, 100000);
        span = int'(d.last_r_cycle - d.first_r_cycle + 1);
        rate = real'(lengths[n] * count) / real'(span);
        progress($sformatf("%0d-word records, %s: %0d records, %0d beats in %0d cycles, %0.4f words per cycle",
                           lengths[n], kinds[k], count, d.r_beats, span, rate));
        if (rate < lowest)
          lowest = rate;
        swap_lanes(4'hF, 20000);
        sweep(0);
      end
    $display("FIGURE overlap_words_per_cycle %0.4f", lowest);
  endtask

  // Strided streams

  task automatic test_strided();
    descriptor d;
    descriptor first;
    bit [39:0] buffer;
    real rate;
    int full_lengths[7];

    // Walk every record length with each kind of stride
    progress("record lengths 1 to 64 with dense, sparse, overlapping, zero and far strides");
    memory_setting(6, 40, 0, 85, 90);
    for (int length = 1; length <= 64; length++) begin
      int limit;
      int count;
      bit [39:0] stride;
      limit = 4096 / round_up_power(length);
      count = 1 + rng.below(smaller(limit, (length > 24) ? 8 : 192 / length));
      case (length % 5)
        0: stride = 40'(8 * length);
        1: stride = 40'(8 * length + 8 * rng.range(1, 24));
        2: stride = (length > 1) ? 40'(8 * rng.range(1, length - 1)) : 40'd0;
        3: stride = 40'd0;
        default: stride = 40'(64 * rng.range((length + 7) / 8 + 1, 40) + 8 * rng.below(8));
      endcase
      d = strided(random_line() + 40'(8 * rng.below(8)), stride, length, count, fill_half());
      load(d, length % 2);
      if (length % 8 == 0)
        progress($sformatf("lengths up to %0d done", length));
    end

    // Dense 13-word records from word 0, with lines that serve two records requested once
    progress("dense 13-word records from word 0");
    memory_setting(20, 20, 0, 100, 100);
    d = strided(random_line(), 40'd104, 13, 256, fill_half());
    send(d);
    wait_fetched(d, 10000);
    rate = real'(d.r_beats) / real'(d.last_r_cycle - d.first_r_cycle + 1);
    progress($sformatf("%0d lines requested, %0.4f beats per cycle", d.requested, rate));
    if (d.requested != 416)
      fail($sformatf("dense 13-word stream made %0d requests for 416 lines", d.requested));
    if (rate < 0.99)
      fail($sformatf("dense 13-word stream filled at %0.4f beats per cycle", rate));
    swap_lanes(4'hF, 10000);
    sweep(0);

    // Lines common to neighbouring records, and overlapping records
    progress("lines common to two records, overlapping records and zero stride");
    memory_setting(6, 30, 0, 90, 100);
    d = strided(random_line() + 40'd8, 40'd64, 8, 40, fill_half());
    load(d, 0);
    if (d.requested != 41)
      fail($sformatf("8-word records from word 1 made %0d requests for 41 lines", d.requested));
    load(strided(random_line(), 40'd8, 8, 30, fill_half()), 1);
    load(strided(random_line() + 40'd16, 40'd24, 13, 20, fill_half()), 0);
    load(strided(random_line() + 40'd56, 40'd0, 3, 25, fill_half()), 1);
    load(strided(random_line() + 40'd40, 40'd8, 64, 12, fill_half()), 0);

    // A changed buffer is fetched again by the next descriptor
    progress("buffer reloaded after the memory changed");
    buffer = random_line();
    first = strided(buffer, 40'd64, 8, 4, fill_half());
    load(first, 0);
    for (int k = 0; k < 4; k++)
      model.memory.change_line(34'(buffer[39:6] + 34'(k)));
    d = strided(buffer, 40'd64, 8, 4, fill_half());
    load(d, 1);
    if (d.requested != 4)
      fail($sformatf("reload of the changed buffer made %0d requests for 4 lines", d.requested));

    // Full halves
    progress("full halves at record lengths 1, 2, 3, 4, 8, 13 and 64");
    memory_setting(12, 12, 0, 100, 100);
    full_lengths = '{1, 2, 3, 4, 8, 13, 64};
    foreach (full_lengths[n]) begin
      int length;
      length = full_lengths[n];
      load(strided(random_line(), 40'(8 * length), length, 4096 / round_up_power(length), fill_half()),
           (length >= 4) ? n % 2 : 1);
    end

    // Records that wrap past the top of the address space
    progress("records wrapping past the top address");
    load(strided(40'hFF_FFFF_FE08, 40'd72, 9, 24, fill_half()), 0);

    // Walk dense streams from every start word, so that every entry of the walk's division tables is used
    progress("dense walks at strides of 1 to 7 words from every start word");
    memory_setting(4, 24, 1, 90, 95);
    for (int step = 1; step <= 7; step++) begin
      for (int position = 0; position < 8; position++)
        load(strided(random_line() + 40'(8 * position), 40'(8 * step), 1 + position % step,
                     (40 + step - 1) / step + position, fill_half()), (position + step) % 2);
      progress($sformatf("%0d-word stride done", step));
    end
    check_registers();
  endtask

  // Gathers and rejected descriptors

  task automatic reject_case(descriptor d, int code);
    bit [31:0] data;
    int reads_before;
    reads_before = model.ar_count;
    send(d);
    if (d.reject != code)
      fail($sformatf("descriptor %s should be rejected with code %0d, the model gives %0d", d.text(), code,
                     d.reject));
    cycles(30);
    if (model.ar_count != reads_before)
      fail($sformatf("rejected descriptor %0d read memory", d.serial));
    apb_read(12'h00C, 1, data);
    apb_read(12'h014, 1, data);
  endtask

  task automatic test_gather();
    descriptor d;
    bit [39:0] line;
    int lengths[4];
    int counts[5];
    bit index_slots[128];
    lengths = '{1, 2, 4, 8};
    counts = '{1, 3, 17, 64, 256};
    memory_setting(4, 60, 1, 80, 85);

    // Every reject code, and the unit keeps working
    progress("rejected descriptors");
    line = random_line();
    apb_write(12'h00C, 32'h3, 4'h1);
    reject_case(strided(line, 40'd8, 0, 4, fill_half()), 1);
    apb_write(12'h00C, 32'h1, 4'h1);
    reject_case(strided(line, 40'd8, 65, 4, fill_half()), 1);
    reject_case(gathered(line, line, 100, 4, fill_half()), 1);
    reject_case(strided(line + 40'd3, 40'd8, 0, 0, fill_half()), 1);
    apb_write(12'h00C, 32'h1, 4'h1);
    reject_case(strided(line, 40'd8, 4, 0, fill_half()), 2);
    load(strided(random_line(), 40'd64, 8, 20, fill_half()), 0);
    apb_write(12'h00C, 32'h1, 4'h1);
    reject_case(strided(line, 40'd64, 8, 513, fill_half()), 2);
    reject_case(strided(line, 40'd8, 1, 4097, fill_half()), 2);
    reject_case(strided(line, 40'd104, 13, 257, fill_half()), 2);
    reject_case(gathered(line, line, 4, 257, fill_half()), 2);
    reject_case(gathered(line, line, 4, 0, fill_half()), 2);
    reject_case(strided(line + 40'd4, 40'd8, 2, 0, fill_half()), 2);
    reject_case(gathered(line, line, 5, 300, fill_half()), 2);
    apb_write(12'h00C, 32'h1, 4'h1);
    reject_case(strided(line + 40'd4, 40'd8, 2, 10, fill_half()), 3);
    reject_case(strided(line, 40'd12, 2, 10, fill_half()), 3);
    reject_case(gathered(line + 40'd8, line, 2, 10, fill_half()), 3);
    reject_case(gathered(line, line + 40'd32, 2, 10, fill_half()), 3);
    reject_case(gathered(line + 40'd16, line, 3, 10, fill_half()), 3);
    load(random_gather(fill_half()), 1);
    apb_write(12'h00C, 32'h1, 4'h1);
    reject_case(gathered(line, line, 3, 10, fill_half()), 4);
    reject_case(gathered(line, line, 16, 10, fill_half()), 4);
    reject_case(gathered(line, line, 64, 1, fill_half()), 4);
    reject_case(strided(line, 40'd8, 0, 4, fill_half()), 1);
    apb_write(12'h00C, 32'h1, 4'h1);
    load(strided(random_line() + 40'd24, 40'd40, 5, 33, fill_half()), 0);
    check_registers();

    // Gathers of every allowed length
    progress("gathers of 1, 2, 4 and 8 words");
    foreach (lengths[n])
      foreach (counts[m]) begin
        bit [39:0] index_address;
        index_address = random_line();
        write_indices(index_address, counts[m], (m == 4) ? 32'hFFFF_FFFF : 1 << 16);
        d = gathered((n == 3 && m == 2) ? 40'hFF_FFFF_F000 : random_line(), index_address, lengths[n], counts[m],
                     fill_half());
        load(d, (n + m) % 2);
      end
    check_registers();

    // Index lines in every reorder buffer slot
    // Slots are taken in request order from the core reset, and a 256-record gather makes 272 requests, so each
    // round moves its 16 index lines on by 16 slots and eight rounds cover all 128.
    progress("index lines in each of the 128 reorder buffer slots");
    index_slots = '{default: 0};
    for (int round = 0; round < 8; round++) begin
      bit [39:0] index_address;
      int first_slot;
      first_slot = model.ar_count % 128;
      index_address = random_line();
      write_indices(index_address, 256, 1 << 20);
      d = gathered(random_line(), index_address, lengths[round % 4], 256, fill_half());
      load(d, round % 2);
      for (int k = 0; k < 16; k++)
        index_slots[(first_slot + k) % 128] = 1;
      progress($sformatf("index lines in slots %0d to %0d done", first_slot, (first_slot + 15) % 128));
    end
    foreach (index_slots[s])
      if (!index_slots[s])
        fail($sformatf("no index line passed through reorder buffer slot %0d", s));
    check_registers();
  endtask

  // Kernel reads

  // Macro that a kernel read uses in one bank, from the placement rules
  function automatic bit read_macro(int power, int shape, int record, int word, int bank);
    int low;
    int bank_record;
    low = (power >= 4) ? (word & 3) : (power == 2) ? (word & 1) : 0;
    bank_record = (shape == 1) ? ((record & ~3) | ((bank - low) & 3)) : record;
    return (power == 1) ? bank_record[2] : bank_record[0];
  endfunction

  task automatic collision_pass(int shape, int record, int word);
    descriptor d;
    int gap;
    int outside;
    string banks;
    gap = 48;
    memory_setting(16, 16, 0, 100, 100);
    memory_gap = gap;
    for (int l = 0; l < 4; l++) begin
      kernel_shape[l] = shape;
      kernel_pattern_record[l] = record;
      kernel_pattern_word[l] = word;
    end
    clear_kernel_counters();
    stall_logging = 1;
    kernel_all(KERNEL_PATTERN);

    // One-word records a line apart: lane record r lands alone in bank r mod 4, macro r[2]
    d = strided(random_line(), 40'd64, 1, 32, fill_half());
    send(d);
    wait_fetched(d, 5000);
    cycles(gap);
    kernel_stop();
    stall_logging = 0;
    memory_gap = 0;

    banks = "";
    outside = 0;
    for (int l = 0; l < 4; l++) begin
      int in_windows;
      int power;
      in_windows = 0;
      power = round_up_power(model.lane_length[l][model.kernel_half[l]]);
      for (int r = 0; r < 8; r++) begin
        longint beat;
        int seen;
        bit collides;
        beat = d.r_cycle[4 * r + l];
        seen = 0;
        for (int k = 0; k < stall_log[l].size(); k++)
          if (stall_log[l][k] >= beat && stall_log[l][k] < beat + gap)
            seen++;
        in_windows += seen;
        collides = read_macro(power, shape, record, word, r % 4) == r[2];
        if (collides && seen == 0)
          fail($sformatf("lane %0d: a shape %0d read met the write to bank %0d macro %0d and was not held back", l,
                         shape, r % 4, r[2]));
        if (!collides && seen != 0)
          fail($sformatf("lane %0d: %0d stall cycles with no collision at bank %0d macro %0d", l, seen, r % 4, r[2]));
        banks = {banks, $sformatf(" %0d", seen)};
      end
      outside += stall_log[l].size() - in_windows;
    end
    if (outside != 0)
      fail($sformatf("%0d stall cycles away from any write", outside));
    progress($sformatf("shape %0d record %0d word %0d: stall cycles per lane and record:%s", shape, record, word,
                       banks));
  endtask

  task automatic test_kernel();
    descriptor d;
    longint stalls;
    memory_setting(16, 16, 0, 100, 100);

    // Full half read in both shapes
    progress("full half of 8-word records read in both shapes");
    d = strided(random_line(), 40'd64, 8, 512, fill_half());
    load(d, 0);
    sweep(1);

    // Random reads, with the ignored address bits set at random
    progress("random reads");
    for (int l = 0; l < 4; l++) begin
      kernel_valid_percent[l] = 70;
      kernel_shape[l] = 2;
    end
    kernel_all(KERNEL_RANDOM);
    cycles(1200);
    kernel_stop();
    for (int shape = 0; shape < 2; shape++) begin
      for (int l = 0; l < 4; l++)
        kernel_shape[l] = shape;
      kernel_all(KERNEL_STREAM);
      cycles(300);
      kernel_stop();
    end

    // One write at a time into each bank, against reads of each shape
    progress("collisions on each bank in each shape");
    collision_pass(0, 0, 0);
    collision_pass(0, 1, 0);
    collision_pass(1, 0, 0);
    collision_pass(1, 0, 1);
    for (int l = 0; l < 4; l++)
      kernel_shape[l] = 2;

    // Dense 6-word records from word 1 against reads of the same macros
    progress("6-word records from word 1 with colliding reads");
    d = strided(random_line() + 40'd8, 40'd48, 6, 320, fill_half());
    load(d, 0);
    clear_kernel_counters();
    kernel_all(KERNEL_STREAM);
    d = strided(random_line() + 40'd8, 40'd48, 6, 320, fill_half());
    send(d);
    wait_fetched(d, 10000);
    cycles(40);
    kernel_stop();
    stalls = kernel_stalled[0] + kernel_stalled[1] + kernel_stalled[2] + kernel_stalled[3];
    progress($sformatf("%0d reads, %0d stall cycles", kernel_accepted[0] + kernel_accepted[1] + kernel_accepted[2] +
                       kernel_accepted[3], stalls));
    if (stalls == 0)
      fail("no kernel read collided with the fill of 6-word records");
    swap_lanes(4'hF, 10000);
    sweep(1);
    sweep(0);
  endtask

  // Swaps

  task automatic sweep_lane(int l);
    plan_lane(l, 0);
    kernel_mode[l] = KERNEL_PLAN;
    kernel_drain();
    kernel_mode[l] = KERNEL_IDLE;
  endtask

  task automatic test_swap();
    descriptor first;
    descriptor second;
    descriptor d;
    bit [31:0] data;
    int outcome_started;
    int outcome_held;
    memory_setting(10, 10, 0, 100, 100);

    // A swap request in each cycle around the start of a descriptor to the filled half
    progress("swap requests in each cycle around a descriptor start");
    outcome_started = 0;
    outcome_held = 0;
    for (int offset = -4; offset <= 14; offset++) begin
      int lane;
      int waited;
      lane = (offset + 8) % 4;
      reset_pulse(1, 0, 40.0);
      wait_live();
      first = strided(random_line(), 40'd64, 4, 8, 1'b1);
      send(first);
      wait_fetched(first, 2000);
      cycles(30);
      second = strided(random_line(), 40'd64, 4, 8, 1'b1);
      @(posedge clk_core);
      fork
        begin
          if (offset < 0)
            cycles(-offset);
          send(second);
        end
        begin
          if (offset > 0)
            cycles(offset);
          swap_request[lane] = 1;
        end
      join
      waited = 0;
      while (!second.fetched && waited < 300) begin
        @(posedge clk_core);
        waited++;
      end
      if (second.started) begin
        wait_fetched(second, 2000);
        swap_lanes(4'b0001 << lane, 2000);
        outcome_started++;
      end else begin
        if (swap_request[lane])
          abort_run($sformatf("neither the swap of lane %0d nor descriptor %0d went ahead", lane, second.serial));
        apb_read(12'h008, 1, data);
        if (data[2:0] != 3'b110)
          fail($sformatf("STATUS %h while a descriptor waits for the kernel half", data));
        outcome_held++;
      end
      sweep_lane(lane);
    end
    progress($sformatf("descriptor first in %0d cases, swap first in %0d", outcome_started, outcome_held));
    if (outcome_started == 0 || outcome_held == 0)
      fail("the window did not reach both orders of swap and start");

    // Descriptor naming the kernel half while the other half is empty
    progress("descriptor to the kernel half with the other half empty");
    reset_pulse(1, 0, 40.0);
    wait_live();
    first = strided(random_line(), 40'd64, 8, 8, 1'b0);
    send(first);
    swap_request[0] = 1;
    cycles(200);
    if (model.ar_count != 0)
      fail("descriptor to the kernel half read memory");
    if (!swap_request[0])
      fail("swap granted with no filled half");
    apb_read(12'h008, 1, data);
    swap_request[0] = 0;
    second = strided(random_line(), 40'd64, 8, 12, 1'b1);
    fork
      send(second);
    join_none
    cycles(100);
    if (second.accepted)
      fail("second descriptor accepted while the first waits");

    // Core reset clears the deadlock; the waiting descriptor enters in the first cycle after it
    reset_pulse(1, 0, 40.0);
    while (!second.accepted)
      @(posedge clk_core);
    wait_fetched(second, 4000);
    swap_lanes(4'hF, 4000);
    sweep(0);

    // A second descriptor to the fill half overwrites the first
    progress("second descriptor to the same fill half before a swap");
    first = strided(random_line(), 40'd64, 8, 40, fill_half());
    send(first);
    second = strided(random_line(), 40'd72, 8, 6, fill_half());
    send(second);
    wait_fetched(second, 4000);
    swap_lanes(4'hF, 4000);
    sweep(0);

    // Lanes without records still swap
    progress("descriptors with fewer records than lanes");
    for (int count = 1; count <= 3; count++)
      load(strided(random_line(), 40'd64, 5, count, fill_half()), count % 2);

    // The next descriptor waits until the last lane swaps
    progress("lanes swapping one at a time while the next descriptor waits");
    for (int round = 0; round < 3; round++) begin
      first = strided(random_line(), 40'd48, 6, 40, fill_half());
      send(first);
      wait_fetched(first, 4000);
      second = strided(random_line(), 40'd48, 6, 24, !fill_half());
      fork
        send(second);
      join_none
      for (int l = 0; l < 4; l++) begin
        cycles(rng.range(0, 12));
        swap_request[(l + round) % 4] = 1;
      end
      swap_lanes(4'h0, 4000);
      sweep(round % 2);
      while (!second.accepted)
        @(posedge clk_core);
      wait_fetched(second, 4000);
      swap_lanes(4'hF, 4000);
      sweep(0);
    end
    check_registers();
  endtask

  // APB registers

  task automatic test_apb();
    bit [31:0] data;
    bit error;
    bit aborted;
    descriptor d;
    bit [11:0] unmapped[13];
    bit [11:0] readonly[5];
    apb_request batch[$];
    memory_setting(10, 10, 0, 100, 100);

    // ID and CONFIG with byte strobes
    progress("ID and CONFIG with strobes");
    apb_read(12'h000, 1, data);
    apb_read(12'h004, 1, data);
    apb_write(12'h004, 32'hFFFF_FFFF, 4'hF);
    apb_read(12'h004, 1, data);
    apb_write(12'h004, 32'h0000_0012, 4'h0);
    apb_read(12'h004, 1, data);
    apb_write(12'h004, 32'h0000_0012, 4'hE);
    apb_read(12'h004, 1, data);
    apb_write(12'h004, 32'hFFFF_FF12, 4'h1);
    apb_read(12'h004, 1, data);

    // CONFIG reaches the read requests
    progress("CONFIG reaches the AXI attributes");
    for (int k = 0; k < 4; k++) begin
      set_config(7'(rng.next()));
      d = strided(random_line(), 40'd64, 2, 6, fill_half());
      send(d);
      wait_fetched(d, 2000);
    end
    batch.delete();
    batch.push_back(apb_new(1, 12'h004, 32'h15, 4'h1));
    batch.push_back(apb_new(1, 12'h004, 32'h2A, 4'h1));
    batch.push_back(apb_new(1, 12'h004, 32'h47, 4'h1));
    apb_batch(batch, 0);
    #(8.0 * apb_period);
    d = strided(random_line(), 40'd64, 2, 6, fill_half());
    send(d);
    wait_fetched(d, 2000);

    // Read-only registers ignore writes and unmapped offsets answer with PSLVERR
    progress("read-only registers and unmapped offsets");
    readonly = '{12'h000, 12'h008, 12'h010, 12'h014, 12'h018};
    foreach (readonly[n])
      apb_write(readonly[n], 32'(rng.next()), 4'hF);
    unmapped = '{12'h01C, 12'h020, 12'h024, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h005, 12'h006,
                 12'h00E, 12'h013};
    foreach (unmapped[n]) begin
      apb_read(unmapped[n], 1, data);
      apb_write(unmapped[n], 32'(rng.next()), 4'(rng.next()));
    end
    check_registers();

    // ERROR bits, write-one-to-clear and the counters
    progress("ERROR and the counters");
    send(strided(random_line(), 40'd64, 8, 0, fill_half()));
    d = strided(random_line(), 40'd64, 8, 30, fill_half());
    for (int k = 0; k < 3; k++)
      model.memory.error_response[34'(d.base[39:6] + 34'(5 * k + 2))] = (k == 1) ? 2'b11 : 2'b10;
    load(d, 0);
    check_registers();
    apb_write(12'h00C, 32'h3, 4'h0);
    apb_read(12'h00C, 1, data);
    apb_write(12'h00C, 32'h2, 4'h1);
    apb_read(12'h00C, 1, data);
    send(gathered(random_line(), random_line(), 3, 4, fill_half()));
    send(strided(random_line(), 40'd64, 0, 4, fill_half()));
    cycles(30);
    apb_read(12'h00C, 1, data);
    apb_write(12'h00C, 32'h1, 4'h1);
    check_registers();

    // STATUS with lanes on different halves
    progress("STATUS with lanes on different halves");
    d = strided(random_line(), 40'd64, 8, 30, fill_half());
    send(d);
    wait_fetched(d, 4000);
    swap_lanes(4'b0101, 4000);
    check_registers();
    swap_lanes(4'b1010, 4000);
    check_registers();

    // Transfers without idle cycles between them
    progress("back-to-back transfers");
    batch.delete();
    for (int k = 0; k < 24; k++) begin
      bit [11:0] address;
      bit write;
      address = rng.percent(80) ? 12'(4 * rng.below(7)) : unmapped[rng.below(13)];
      write = rng.percent(30);
      if (write && address == 12'h00C)
        address = 12'h010;
      batch.push_back(apb_new(write, address, 32'(rng.next()), 4'(rng.next())));
    end
    apb_batch(batch, 1);
    check_registers();
  endtask

  // AXI ordering, outstanding reads and error responses

  task automatic test_axi();
    descriptor d;
    bit [39:0] index_address;

    // Responses out of order, with gaps and back-pressure on AR
    progress("out-of-order responses with random latency");
    memory_setting(1, 200, 1, 60, 70);
    for (int n = 0; n < 8; n++) begin
      d = (n % 3 == 2) ? random_gather(fill_half()) : random_strided(fill_half(), 600);
      load(d, n % 2);
    end

    // Every slot in use
    progress("long latency with every slot in use");
    memory_setting(300, 400, 1, 100, 100);
    model.most_outstanding = 0;
    load(strided(random_line(), 40'd8, 1, 4096, fill_half()), 1);
    progress($sformatf("at most %0d reads outstanding", model.most_outstanding));

    // Error responses on data and index lines
    progress("error responses");
    memory_setting(4, 80, 1, 90, 90);
    apb_write(12'h00C, 32'h3, 4'h1);
    d = strided(random_line(), 40'd64, 8, 60, fill_half());
    for (int k = 0; k < 8; k++)
      model.memory.error_response[34'(d.base[39:6] + 34'(7 * k + 1))] = 2'(2 + rng.below(2));
    load(d, 0);
    index_address = random_line();
    write_indices(index_address, 40, 1 << 12);
    model.memory.error_response[index_address[39:6] + 34'd1] = 2'b10;
    load(gathered(random_line(), index_address, 4, 40, fill_half()), 1);
    check_registers();
    model.memory.error_response.delete();
    load(random_strided(fill_half(), 300), 0);
    check_registers();
  endtask

  // Resets

  task automatic traffic_then_reset(bit core, bit apb, real length, int delay);
    descriptor d;
    descriptor after;
    bit [31:0] data;
    bit [31:0] count_before;
    set_config(7'(rng.next()));
    kernel_all(KERNEL_STREAM);
    d = random_strided(fill_half(), 2000);
    send(d);
    cycles(delay);
    after = strided(random_line(), 40'd64, rng.range(1, 12), rng.range(1, 40), 1'b0);
    fork
      reset_pulse(core, apb, length);
      begin
        @(negedge rst_core_n or negedge presetn);
        after.half = fill_half();
        if (core)
          after.half = 1'b1;
        send(after);
      end
      begin
        @(negedge rst_core_n or negedge presetn);
        if (!apb)
          apb_read(12'h010, 0, data);
        wait (rst_core_n === 1'b1 && presetn === 1'b1);
        apb_read(12'h000, 1, data);
        apb_read(12'h004, 1, data);
      end
    join
    wait_fetched(after, 10000);
    if (!core && !d.fetched)
      wait_fetched(d, 10000);
    kernel_stop();
    for (int l = 0; l < 4; l++)
      swap_request[l] = 0;
    check_registers();
    swap_lanes(4'hF, 10000);
    sweep(0);
  endtask

  task automatic test_reset();
    descriptor d;
    descriptor after;
    bit [31:0] data;
    int reads_before;
    memory_setting(12, 12, 0, 100, 100);
    load(strided(random_line(), 40'd64, 8, 64, fill_half()), 0);

    // Core reset while a read waits for ARREADY
    progress("core reset while ARVALID waits for ARREADY");
    memory_setting(12, 12, 0, 0, 100);
    reads_before = model.ar_count;
    d = strided(random_line(), 40'd64, 8, 16, fill_half());
    send(d);
    for (int waited = 0; m_axi_arvalid !== 1'b1; waited++) begin
      if (waited > 200)
        abort_run("no read request 200 cycles after the descriptor");
      @(negedge clk_core);
    end
    cycles(10);

    // Drop the reset between edges with the request still on AR
    off_edge();
    if (m_axi_arvalid !== 1'b1 || m_axi_arready !== 1'b0 || model.ar_count != reads_before)
      abort_run("no read waits for ARREADY when the core reset falls");
    rst_core_n = 0;
    #40.0;
    rst_core_n = 1;
    memory_setting(12, 12, 0, 100, 100);
    wait_live();
    load(strided(random_line(), 40'd64, 8, 16, fill_half()), 1);
    check_registers();

    // Core reset alone with reads outstanding
    progress("core reset alone with reads outstanding");
    set_config(7'h5A);
    memory_setting(150, 260, 1, 100, 100);
    kernel_all(KERNEL_STREAM);
    d = strided(random_line(), 40'd64, 8, 512, fill_half());
    send(d);
    for (int waited = 0; model.outstanding < 100; waited++) begin
      if (waited > 4000)
        abort_run("fewer than 100 reads outstanding after 4000 cycles");
      @(posedge clk_core);
    end
    after = strided(random_line(), 40'd64, 8, 24, 1'b1);
    fork
      reset_pulse(1, 0, 40.0);
      begin
        @(negedge rst_core_n);
        send(after);
      end
      begin
        @(negedge rst_core_n);
        apb_read(12'h008, 0, data);
        wait (rst_core_n === 1'b1);
        apb_read(12'h010, 0, data);
      end
    join
    memory_setting(12, 40, 1, 100, 100);
    wait_fetched(after, 10000);
    kernel_stop();
    check_registers();
    swap_lanes(4'hF, 10000);
    sweep(1);

    // Accesses inside a longer core reset: core registers answer PSLVERR, ID and CONFIG stay readable
    progress("APB accesses inside a core reset");
    fork
      reset_pulse(1, 0, 200.0);
      begin
        bit error;
        bit aborted;
        #(60.0);
        apb_read(12'h000, 1, data);
        apb_access(0, 12'h008, 0, 0, 0, data, error, aborted);
        if (!error)
          fail("STATUS read inside a core reset completed without PSLVERR");
        apb_access(1, 12'h00C, 32'h3, 4'h1, 0, data, error, aborted);
        if (!error)
          fail("ERROR write inside a core reset completed without PSLVERR");
        apb_read(12'h004, 1, data);
      end
    join
    wait_live();
    check_registers();

    // APB reset alone: streams and kernel reads go on
    progress("APB reset alone in mid-traffic");
    memory_setting(10, 60, 1, 90, 100);
    traffic_then_reset(0, 1, 40.0, 150);

    // Both resets together at the minimum length
    progress("both resets together");
    memory_setting(100, 200, 1, 100, 100);
    traffic_then_reset(1, 1, 40.0, 200);

    // Overlapping resets of different lengths
    progress("overlapping resets");
    memory_setting(20, 80, 1, 100, 100);
    fork
      traffic_then_reset(1, 0, 95.0, 120);
      begin
        #(130.0 * core_period + 35.0);
        reset_pulse(0, 1, 40.0);
      end
    join

    // From random start states
    progress("resets from random start states");
    for (int n = 0; n < 6; n++) begin
      random_memory();
      traffic_then_reset(n % 3 != 1, n % 3 != 0, (n < 3) ? 40.0 : 40.0 + 10.0 * rng.below(10), rng.range(0, 900));
      progress($sformatf("random start %0d done", n));
    end
  endtask

  // Resets in each cycle of an APB access to a core register

  task automatic test_crossing();
    bit [31:0] data;
    bit error;
    bit aborted;
    int span;
    int offsets[$];
    real started;
    string kinds[3];
    kinds = '{"core reset", "APB reset", "double reset"};
    memory_setting(8, 8, 0, 100, 100);
    load(strided(random_line(), 40'd64, 4, 16, fill_half()), 0);

    // Measure one access to a core register
    started = $realtime;
    apb_access(0, 12'h010, 0, 0, 1, data, error, aborted);
    span = int'(($realtime - started) / core_period) + 30;
    progress($sformatf("core register access takes %0.1f ns, sweeping %0d core cycles", $realtime - started, span));

    // Step one core cycle where the request reaches the core and the answer leaves it, coarser elsewhere
    offsets.delete();
    for (int offset = 0; offset <= span; offset += (offset >= 8 && offset < 32) ? 1 : 7)
      offsets.push_back(offset);

    for (int kind = 0; kind < 3; kind++) begin
      foreach (offsets[n]) begin
        int offset;
        int access;
        bit released;
        bit [31:0] count_before;
        bit [6:0] value;
        descriptor first;
        descriptor second;
        offset = offsets[n];
        access = n % 3;
        value = 7'(rng.next());
        count_before = model.register_value(12'h010);
        released = 0;
        first = strided(random_line(), 40'd64, 3, 4, fill_half());
        fork
          begin
            case (access)
              0: begin
                apb_access(0, 12'h010, 0, 0, 0, data, error, aborted);
                if (!aborted && !error && data != count_before && data != model.register_value(12'h010))
                  fail($sformatf("DESC_COUNT read %h across a reset, expected %h or %h", data, count_before,
                                 model.register_value(12'h010)));
              end
              1: apb_access(1, 12'h00C, 32'h3, 4'h1, 0, data, error, aborted);
              default: apb_access(1, 12'h004, {25'd0, value}, 4'h1, 0, data, error, aborted);
            endcase

            // First APB access after the reset, retried while the core reset is still seen
            while (!released)
              #0.1;
            for (int tries = 0; tries < 8; tries++) begin
              apb_access(0, 12'h010, 0, 0, 0, data, error, aborted);
              if (!error)
                break;
            end
            if (error)
              fail("DESC_COUNT still answers PSLVERR after the core reset");
            else if (data > model.register_value(12'h010))
              fail($sformatf("DESC_COUNT reads %h after the reset, at most %h expected", data,
                             model.register_value(12'h010)));
            apb_read(12'h004, 1, data);
          end
          begin
            @(posedge pclk);
            repeat (offset) @(negedge clk_core);
            fork
              reset_pulse(kind != 1, kind != 0, 40.0);
              begin

                // Present a descriptor and kernel reads inside the reset
                #2.0;
                if (kind != 1)
                  first.half = 1'b1;
                for (int l = 0; l < 4; l++)
                  kernel_plan[l].push_back(plan_entry(rng.below(2), 10'(rng.next()), 6'(rng.next())));
                kernel_all(KERNEL_PLAN);
                send(first);
              end
              begin
                wait (rst_core_n === 1'b0 || presetn === 1'b0);
                wait (rst_core_n === 1'b1 && presetn === 1'b1);
                released = 1;
              end
            join
          end
        join
        wait_fetched(first, 4000);
        kernel_drain();
        kernel_all(KERNEL_IDLE);

        // After a CONFIG write across the reset, a new CONFIG must reach the core
        if (access == 2) begin
          set_config(7'(rng.next()));
          second = strided(random_line(), 40'd64, 1, 1, fill_half());
          send(second);
          wait_fetched(second, 4000);
        end
      end
      progress($sformatf("%0s swept", kinds[kind]));
    end
    check_registers();
  endtask

  // Random mix

  task automatic test_random();
    descriptor d;
    bit [31:0] data;
    bit error;
    bit aborted;
    int steps;
    if (!$value$plusargs("steps=%d", steps))
      steps = 40;
    for (int step = 0; step < steps; step++) begin
      int action;
      random_memory();
      for (int l = 0; l < 4; l++) begin
        kernel_valid_percent[l] = rng.range(10, 100);
        kernel_shape[l] = rng.percent(60) ? 2 : rng.below(2);
      end
      kernel_all(KERNEL_RANDOM);
      action = rng.below(12);
      if (action < 6) begin
        d = random_strided(fill_half(), 1200);
        send(d);
        swap_lanes(4'hF, 10000);
      end else if (action < 8) begin
        d = random_gather(fill_half());
        send(d);
        swap_lanes(4'hF, 10000);
      end else if (action == 8) begin
        send(random_reject(fill_half()));
      end else if (action == 9) begin
        for (int k = 0; k < 6; k++)
          apb_access(rng.percent(30), 12'(4 * rng.below(9)), 32'(rng.next()), 4'(rng.next()), 0, data, error,
                     aborted);
      end else if (action == 10) begin
        d = random_strided(fill_half(), 800);
        send(d);
        cycles(rng.range(0, 300));
        reset_pulse(0, 1, 40.0 + 10.0 * rng.below(4));
        swap_lanes(4'hF, 10000);
      end else begin
        kernel_stop();
        sweep(rng.below(2));
      end
      if (step % 10 == 9)
        progress($sformatf("%0d steps done", step + 1));
    end
    kernel_stop();
    check_registers();
    sweep(0);
  endtask
  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    rng = new(64'(seed));
    model = new(64'(seed) * 64'd7919 + 64'd17);
    desc_data = {rng.next(), rng.next()};
    progress($sformatf("seed %0d", seed));

    // Hold both resets from time zero
    #100.0;
    off_edge();
    rst_core_n = 1;
    presetn = 1;
    wait_live();

    case (test_name)
      "workload": test_workload();
      "strided": test_strided();
      "gather": test_gather();
      "kernel": test_kernel();
      "swap": test_swap();
      "apb": test_apb();
      "axi": test_axi();
      "reset": test_reset();
      "crossing": test_crossing();
      "random": test_random();
      "overlap": test_overlap();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    kernel_stop();
    cycles(20);
    finish_run();
  end

endmodule
