// Testbench package and reference model

package slu_tb_pkg;

  // Run state

  int unsigned errors = 0;
  longint unsigned checks = 0;
  longint unsigned core_cycle = 0;
  longint unsigned apb_cycle = 0;
  int unsigned core_low_run = 0;
  int unsigned core_high_run = 0;
  bit core_reset_done = 0;
  int unsigned apb_low_run = 0;
  int unsigned apb_high_run = 0;
  bit apb_reset_done = 0;
  real core_period = 0.7407;
  real apb_period = 10.0;
  real core_reset_fall = -1.0e9;
  real core_reset_rise = -1.0e9;
  real apb_reset_fall = -1.0e9;
  real apb_reset_rise = -1.0e9;

  function automatic string stamp();
    return $sformatf("%0.3f ns (core cycle %0d)", $realtime, core_cycle);
  endfunction

  bit trace = 0;

  function automatic void note(string text);
    if (trace)
      $display("trace %s: %s", stamp(), text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %s: %s", stamp(), text);
    if (errors == 40)
      $display("BENCH ERROR no further messages are printed");
  endfunction

  // Handshakes count from the fourth core edge after the reset ends
  function automatic bit core_live(logic reset_n);
    return core_reset_done && reset_n === 1'b1 && core_high_run >= 3;
  endfunction

  // The partitions register their reset once more, so a port may need a few edges after the unit's own flag
  function automatic bit core_settled(logic reset_n);
    return core_reset_done && reset_n === 1'b1 && core_high_run >= 8;
  endfunction

  // Ready and valid outputs must be low from the sixth edge in reset to the third edge after it
  function automatic bit core_quiet(logic reset_n);
    if (reset_n === 1'b0)
      return core_low_run >= 5;
    return core_reset_done && core_high_run <= 2;
  endfunction

  function automatic bit apb_live(logic reset_n);
    return apb_reset_done && reset_n === 1'b1 && apb_high_run >= 3;
  endfunction

  // A minimum-length APB reset holds only four pclk edges
  function automatic bit apb_quiet(logic reset_n);
    if (reset_n === 1'b0)
      return apb_low_run >= 3;
    return apb_reset_done && apb_high_run <= 2;
  endfunction

  // Number functions

  function automatic int round_up_power(int value);
    int power = 1;
    while (power < value)
      power = power * 2;
    return power;
  endfunction

  function automatic int log2_of(int value);
    int bits = 0;
    while ((1 << bits) < value)
      bits++;
    return bits;
  endfunction

  function automatic bit [63:0] scramble(bit [63:0] value);
    bit [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Random source, the same in every simulator

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = scramble(seed + 64'h9E37_79B9_7F4A_7C15);
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction
  endclass

  // Memory image

  class memory_image;
    bit [63:0] salt;
    int unsigned version[bit [33:0]];
    bit [63:0] word_override[bit [36:0]];
    bit [1:0] error_response[bit [33:0]];

    function new(bit [63:0] seed);
      salt = scramble(seed ^ 64'h5A5A_0F0F_3C3C_9696);
    endfunction

    function bit [63:0] stored_word(bit [39:0] address);
      bit [36:0] word_address;
      bit [33:0] line;
      bit [63:0] generation;
      word_address = address[39:3];
      line = address[39:6];
      if (word_override.exists(word_address))
        return word_override[word_address];
      generation = version.exists(line) ? 64'(version[line]) : 64'd0;
      return scramble({27'd0, word_address} ^ salt ^ (generation << 40));
    endfunction

    function bit [1:0] response(bit [33:0] line);
      if (error_response.exists(line))
        return error_response[line];
      return 2'b00;
    endfunction

    // Lines answered with an error carry inverted data, so checks see what was returned
    function bit [63:0] returned_word(bit [39:0] address);
      bit [63:0] value;
      value = stored_word(address);
      if (response(address[39:6]) != 2'b00)
        value = ~value;
      return value;
    endfunction

    function bit [511:0] returned_line(bit [33:0] line);
      bit [511:0] data;
      for (int k = 0; k < 8; k++)
        data[64*k +: 64] = returned_word({line, 3'(k), 3'b000});
      return data;
    endfunction

    function void change_line(bit [33:0] line);
      if (version.exists(line))
        version[line] = version[line] + 1;
      else
        version[line] = 1;
    endfunction

    function void write_index(bit [39:0] address, bit [31:0] value);
      bit [63:0] word;
      word = stored_word({address[39:3], 3'b000});
      if (address[2])
        word[63:32] = value;
      else
        word[31:0] = value;
      word_override[address[39:3]] = word;
    endfunction

    function bit [31:0] read_index(bit [39:0] address);
      bit [63:0] word;
      word = returned_word({address[39:3], 3'b000});
      return address[2] ? word[63:32] : word[31:0];
    endfunction
  endclass

  // Descriptor with its expected line requests

  class descriptor;
    bit [39:0] base;
    bit [39:0] stride;
    int length;
    int count;
    bit half;
    bit gather;
    bit [25:0] reserved;
    int reject;
    int serial;
    bit accepted;
    bit [33:0] line[$];
    bit index_line[$];
    bit [31:0] index[$];
    int requested;
    int returned;
    bit started;
    bit fetched;
    longint start_cycle;
    longint fetch_cycle;
    longint first_r_cycle;
    longint last_r_cycle;
    int r_beats;
    longint first_data_ar;
    longint last_data_ar;
    int data_ars;
    longint r_cycle[int];
    bit [3:0] cache;
    bit [2:0] prot;

    function bit [127:0] bits();
      return {reserved, gather, half, count[12:0], length[6:0], stride, base};
    endfunction

    function string text();
      return $sformatf("%0d (%s base %h stride %h length %0d count %0d half %0d)", serial,
                       gather ? "gather" : "strided", base, stride, length, count, half);
    endfunction
  endclass

  // One kernel read in flight

  class kernel_read;
    longint due;
    bit half;
    bit shape;
    bit [9:0] record;
    bit [5:0] word;
    bit [63:0] data[4];
    bit check[4];
  endclass

  // Reference model of the unit as seen at its ports

  class slu_model;
    memory_image memory;
    descriptor waiting[$];
    descriptor current;
    descriptor pending_check;
    descriptor deferred[4];
    int serial;
    int ar_count;
    longint reads_total;
    int outstanding;
    int most_outstanding;
    bit kernel_half[4];
    bit filled[4];
    bit filled_at_start[4];
    bit [63:0] lane_word[4][2][1024];
    bit lane_valid[4][2][1024];
    int lane_length[4][2];
    int lane_records[4][2];
    int desc_count;
    int reject_count;
    int axi_error_count;
    bit error_reject;
    bit error_axi;
    int error_code;
    bit [6:0] config_value;
    real config_time[$];
    bit [6:0] config_history[$];
    real config_clear_time;
    int start_window = 12;

    function new(bit [63:0] seed);
      memory = new(seed);
      serial = 0;
      reset_core();
    endfunction

    // Core reset: every core state returns to reset and the macros become undefined
    function void reset_core();
      waiting.delete();
      current = null;
      pending_check = null;
      ar_count = 0;
      outstanding = 0;
      for (int l = 0; l < 4; l++) begin
        kernel_half[l] = 0;
        filled[l] = 0;
        filled_at_start[l] = 0;
        deferred[l] = null;
        for (int h = 0; h < 2; h++) begin
          lane_length[l][h] = 0;
          lane_records[l][h] = 0;
          for (int k = 0; k < 1024; k++)
            lane_valid[l][h][k] = 0;
        end
      end
      desc_count = 0;
      reject_count = 0;
      axi_error_count = 0;
      error_reject = 0;
      error_axi = 0;
      error_code = 0;
      config_time.delete();
      config_history.delete();
      config_clear_time = $realtime;
      config_set(7'h03, $realtime);
    endfunction

    // APB reset: CONFIG returns to reset on both sides, a few core cycles later on the core side
    function void reset_apb();
      config_set(7'h03, $realtime);
      config_clear_time = $realtime + 30.0 * core_period;
    endfunction

    function void config_set(bit [6:0] value, real at);
      note($sformatf("CONFIG %h", value));
      config_value = value;
      config_time.push_back(at);
      config_history.push_back(value);
      if (config_time.size() > 64) begin
        void'(config_time.pop_front());
        void'(config_history.pop_front());
      end
    endfunction

    // A descriptor uses a value that was current within the copy delay before its start
    function bit config_allowed(bit [6:0] value, real at);
      real window_start;
      window_start = at - (4.5 * apb_period + 34.0 * core_period);
      if (at >= config_clear_time && window_start < config_clear_time)
        window_start = config_clear_time;
      for (int k = config_time.size() - 1; k >= 0; k--) begin
        if (config_history[k] == value)
          return 1;
        if (config_time[k] <= window_start)
          return 0;
      end
      return 0;
    endfunction

    // Descriptor checks in the order of their codes
    function int reject_code(descriptor d);
      int power;
      if (d.length < 1 || d.length > 64)
        return 1;
      power = round_up_power(d.length);
      if (d.count < 1 || d.count > (d.gather ? 256 : 4096 / power))
        return 2;
      if (d.gather ? (d.base[5:0] != 0 || d.stride[5:0] != 0) : (d.base[2:0] != 0 || d.stride[2:0] != 0))
        return 3;
      if (d.gather && !(d.length == 1 || d.length == 2 || d.length == 4 || d.length == 8))
        return 4;
      return 0;
    endfunction

    function bit [39:0] record_start(descriptor d, int i);
      if (d.gather)
        return 40'(64'(d.base) + 64'(d.index[i]) * 64'(d.length) * 64'd8);
      return 40'(64'(d.base) + 64'(i) * 64'(d.stride));
    endfunction

    // Walk the records into line requests
    function void build_tokens(descriptor d);
      bit separate;
      d.line.delete();
      d.index_line.delete();
      d.index.delete();
      if (d.gather) begin
        for (int k = 0; k < (d.count + 15) / 16; k++) begin
          d.line.push_back(34'(d.stride[39:6] + 34'(k)));
          d.index_line.push_back(1);
        end
        for (int i = 0; i < d.count; i++)
          d.index.push_back(memory.read_index(40'(d.stride + 40'(4 * i))));
        for (int i = 0; i < d.count; i++) begin
          bit [39:0] start;
          start = record_start(d, i);
          d.line.push_back(start[39:6]);
          d.index_line.push_back(0);
        end
        return;
      end
      separate = 64'(d.stride) >= 64'(8 * d.length);
      for (int i = 0; i < d.count; i++) begin
        bit [39:0] start;
        start = record_start(d, i);
        for (int w = 0; w < d.length; w++) begin
          bit [39:0] address;
          address = 40'(start + 40'(8 * w));
          if (w == 0 || address[5:3] == 3'd0) begin
            if (!(separate && d.line.size() > 0 && d.line[d.line.size() - 1] == address[39:6])) begin
              d.line.push_back(address[39:6]);
              d.index_line.push_back(0);
            end
          end
        end
      end
    endfunction

    // Lane contents written by a stream (one lane, or all with -1)
    function void fill_lanes(descriptor d, int only_lane);
      int power;
      power = round_up_power(d.length);
      for (int l = 0; l < 4; l++) begin
        if (only_lane >= 0 && l != only_lane)
          continue;
        lane_length[l][d.half] = d.length;
        lane_records[l][d.half] = (d.count > l) ? (d.count - l + 3) / 4 : 0;
        for (int k = 0; k < 1024; k++)
          lane_valid[l][d.half][k] = 0;
      end
      for (int i = 0; i < d.count; i++) begin
        int l;
        int r;
        bit [39:0] start;
        l = i % 4;
        r = i / 4;
        if (only_lane >= 0 && l != only_lane)
          continue;
        start = record_start(d, i);
        for (int w = 0; w < d.length; w++) begin
          lane_word[l][d.half][r * power + w] = memory.returned_word(40'(start + 40'(8 * w)));
          lane_valid[l][d.half][r * power + w] = 1;
        end
      end
    endfunction

    // Descriptor accepted on the port
    function void accept(descriptor d);
      d.serial = serial++;
      d.accepted = 1;
      d.reject = reject_code(d);
      if (d.reject != 0) begin
        note($sformatf("descriptor %s rejected with code %0d", d.text(), d.reject));
        reject_count++;
        if (!error_reject)
          error_code = d.reject;
        error_reject = 1;
        return;
      end
      build_tokens(d);
      waiting.push_back(d);
      note($sformatf("descriptor %s accepted, %0d line requests", d.text(), d.line.size()));
    endfunction

    function void start(descriptor d, bit [3:0] cache, bit [2:0] prot);
      d.started = 1;
      d.start_cycle = core_cycle;
      d.cache = cache;
      d.prot = prot;
      note($sformatf("descriptor %0d starts with ARCACHE %h ARPROT %h", d.serial, cache, prot));
      if (!config_allowed({prot, cache}, $realtime))
        fail($sformatf("descriptor %0d reads with ARCACHE %h ARPROT %h, CONFIG holds %h", d.serial, cache, prot,
                       config_value));
      current = d;
      for (int l = 0; l < 4; l++) begin
        filled_at_start[l] = filled[l];
        filled[l] = 0;
        if (kernel_half[l] == d.half)
          deferred[l] = d;
        else
          fill_lanes(d, l);
      end
      pending_check = d;
    endfunction

    // Read request on AR: returns the descriptor and token it serves
    function descriptor accept_ar(bit [5:0] id, bit [39:0] address, bit [7:0] len, bit [2:0] size,
                                  bit [1:0] burst, bit [3:0] cache, bit [2:0] prot, output int token);
      descriptor d;
      token = -1;
      checks++;
      if (len != 8'd0 || size != 3'b110 || burst != 2'b01 || address[5:0] != 6'd0)
        fail($sformatf("read %h is not a single 64-byte beat (ARLEN %0d ARSIZE %0d ARBURST %0d)", address, len, size,
                       burst));
      if (id != 6'(ar_count))
        fail($sformatf("ARID %0d for request %0d since reset, expected %0d", id, ar_count, ar_count % 64));
      ar_count++;
      reads_total++;
      outstanding++;
      if (outstanding > most_outstanding)
        most_outstanding = outstanding;
      if (outstanding > 128)
        fail($sformatf("%0d reads outstanding", outstanding));
      if (current != null && current.requested < current.line.size()) begin
        d = current;
      end else begin
        if (waiting.size() == 0) begin
          fail($sformatf("read of line %h that no descriptor asks for", address[39:6]));
          return null;
        end
        if (current != null && !current.fetched)
          fail($sformatf("descriptor %0d started before descriptor %0d had all its data", waiting[0].serial,
                         current.serial));
        d = waiting.pop_front();
        start(d, cache, prot);
      end
      if (cache != d.cache || prot != d.prot)
        fail($sformatf("descriptor %0d changed ARCACHE/ARPROT to %h/%h within its stream", d.serial, cache, prot));
      if (address[39:6] != d.line[d.requested])
        fail($sformatf("read of line %h, expected line %h (descriptor %0d, request %0d of %0d)", address[39:6],
                       d.line[d.requested], d.serial, d.requested, d.line.size()));
      if (!d.index_line[d.requested]) begin
        if (d.data_ars == 0)
          d.first_data_ar = core_cycle;
        d.last_data_ar = core_cycle;
        d.data_ars++;
      end
      token = d.requested;
      d.requested++;
      return d;
    endfunction

    // Read data beat accepted on R
    function void accept_r(descriptor d, int token, bit [1:0] response);
      outstanding--;
      if (response != 2'b00) begin
        axi_error_count++;
        error_axi = 1;
      end
      if (d == null)
        return;
      if (d.r_beats == 0)
        d.first_r_cycle = core_cycle;
      d.last_r_cycle = core_cycle;
      d.r_beats++;
      d.r_cycle[token] = core_cycle;
      d.returned++;
      if (d.returned == d.line.size()) begin
        d.fetched = 1;
        d.fetch_cycle = core_cycle;
        note($sformatf("descriptor %0d has all its data", d.serial));
        for (int l = 0; l < 4; l++)
          filled[l] = 1;
        desc_count++;
      end
    endfunction

    // Swap seen on krdN_swap_ready
    function void swap(int l);
      bit filling;
      bit in_window;
      filling = current != null && !current.fetched;
      in_window = filling && core_cycle <= current.start_cycle + start_window;
      if (filling && !in_window)
        fail($sformatf("lane %0d swapped while descriptor %0d was filling", l, current.serial));
      else if (in_window) begin
        if (!filled_at_start[l])
          fail($sformatf("lane %0d swapped to a half that was not filled", l));
        if ((!kernel_half[l]) == current.half)
          fail($sformatf("lane %0d swapped to half %0d while descriptor %0d fills it", l, current.half,
                         current.serial));
        filled_at_start[l] = 0;
      end else if (!filled[l])
        fail($sformatf("lane %0d swapped to half %0d, which no finished descriptor filled", l, !kernel_half[l]));
      kernel_half[l] = !kernel_half[l];
      filled[l] = 0;
      note($sformatf("lane %0d swaps to half %0d", l, kernel_half[l]));
      if (deferred[l] != null) begin
        fill_lanes(deferred[l], l);
        deferred[l] = null;
      end
    endfunction

    // Checks that wait for swaps granted in the start cycle
    function void tick();
      if (pending_check != null && core_cycle >= pending_check.start_cycle + start_window) begin
        for (int l = 0; l < 4; l++)
          if (deferred[l] == pending_check) begin
            fail($sformatf("descriptor %0d started into half %0d, which lane %0d reads", pending_check.serial,
                           pending_check.half, l));
            fill_lanes(pending_check, l);
            deferred[l] = null;
          end
        pending_check = null;
      end
    endfunction

    // Expected kernel read data
    function void expect_read(int l, kernel_read read);
      int length;
      int power;
      int records_mask;
      int r;
      int w;
      length = lane_length[l][read.half];
      for (int j = 0; j < 4; j++)
        read.check[j] = 0;
      if (length == 0)
        return;
      power = round_up_power(length);
      records_mask = 1024 / power - 1;
      r = int'(read.record) & records_mask;
      w = int'(read.word) & (power - 1);
      for (int j = 0; j < 4; j++) begin
        int record;
        int word;
        if (read.shape == 1'b0) begin
          if (power < 4)
            continue;
          record = r;
          word = (w & ~3) + j;
        end else begin
          record = (r & ~3) + j;
          word = w;
        end
        if (word < length && lane_valid[l][read.half][record * power + word]) begin
          read.check[j] = 1;
          read.data[j] = lane_word[l][read.half][record * power + word];
        end
      end
    endfunction

    // Register values at a quiet moment
    function bit [31:0] status_value();
      bit [31:0] value;
      value = 0;
      value[0] = current != null && !current.fetched;
      value[1] = waiting.size() > 0;
      if (waiting.size() > 0)
        for (int l = 0; l < 4; l++)
          if (kernel_half[l] == waiting[0].half)
            value[2] = 1;
      for (int l = 0; l < 4; l++) begin
        value[4 + l] = filled[l];
        value[8 + l] = kernel_half[l];
      end
      return value;
    endfunction

    function bit [31:0] error_value();
      return {25'd0, 3'(error_code), 2'b00, error_axi, error_reject};
    endfunction

    function bit [31:0] register_value(bit [11:0] address);
      case (address)
        12'h000: return 32'h534C_5501;
        12'h004: return {25'd0, config_value};
        12'h008: return status_value();
        12'h00C: return error_value();
        12'h010: return {16'd0, 16'(desc_count)};
        12'h014: return {16'd0, 16'(reject_count)};
        12'h018: return {16'd0, 16'(axi_error_count)};
        default: return 32'd0;
      endcase
    endfunction

    function void register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      if (!strobe[0])
        return;
      if (address == 12'h004)
        config_set(data[6:0], $realtime);
      if (address == 12'h00C) begin
        if (data[0]) begin
          error_reject = 0;
          error_code = 0;
        end
        if (data[1])
          error_axi = 0;
      end
    endfunction

    function bit quiet();
      return waiting.size() == 0 && (current == null || current.fetched) && outstanding == 0;
    endfunction
  endclass

  // One APB transfer and its outcome

  class apb_request;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit done;
    bit aborted;
    bit error;
    bit [31:0] read_data;
    int waits;
    real started;
    real completed;
  endclass

  // Model and random source

  random_source rng;
  slu_model model;

  // Memory fabric settings

  int memory_latency_min = 12;
  int memory_latency_max = 12;
  int memory_gap = 0;
  bit memory_reorder = 0;
  int memory_arready_percent = 100;
  int memory_rvalid_percent = 100;
  int memory_pending = 0;

  // Requests for the descriptor and APB drivers

  descriptor desc_queue[$];
  apb_request apb_queue[$];

  // Kernel agent settings and counters

  typedef enum int {
    KERNEL_IDLE,
    KERNEL_PLAN,
    KERNEL_RANDOM,
    KERNEL_STREAM,
    KERNEL_PATTERN
  } kernel_mode_t;

  kernel_mode_t kernel_mode[4] = '{KERNEL_IDLE, KERNEL_IDLE, KERNEL_IDLE, KERNEL_IDLE};
  int kernel_valid_percent[4] = '{50, 50, 50, 50};
  int kernel_shape[4] = '{2, 2, 2, 2};
  int kernel_pattern_record[4] = '{0, 0, 0, 0};
  int kernel_pattern_word[4] = '{0, 0, 0, 0};
  int unsigned kernel_plan[4][$];
  int kernel_inflight[4] = '{0, 0, 0, 0};
  bit swap_request[4] = '{0, 0, 0, 0};
  longint swap_cycle[4] = '{0, 0, 0, 0};
  longint kernel_offered[4] = '{0, 0, 0, 0};
  longint kernel_accepted[4] = '{0, 0, 0, 0};
  longint kernel_stalled[4] = '{0, 0, 0, 0};
  longint kernel_responses = 0;
  bit stall_logging = 0;
  longint stall_log[4][$];

  function automatic int unsigned plan_entry(bit shape, bit [9:0] record, bit [5:0] word);
    return {15'd0, shape, record, word};
  endfunction

endpackage
