`timescale 1ns/1ps

// Shared state of the top-level testbench, with its own SEC-DED code and one model per channel
package iecc_tb_pkg;

  localparam int CHANNELS = 8;

  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_CORRECTED = 2'd1;
  localparam bit [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam bit [1:0] STATUS_ADDRESS = 2'd3;

  localparam int REG_CTRL = 'h00;
  localparam int REG_CARVE_BASE = 'h04;
  localparam int REG_STATUS = 'h08;
  localparam int REG_CORR_COUNT = 'h0C;
  localparam int REG_UNCORR_COUNT = 'h10;
  localparam int REG_ADDR_ERR_COUNT = 'h14;
  localparam int REG_FAIL_ADDR = 'h18;
  localparam int REG_FAIL_INFO = 'h1C;

  localparam bit [27:0] MAX_BASE = 28'h1C71C71;

  typedef bit [35:0] beat_t;

  // Run bookkeeping
  longint cycle = 0;
  int edges_after_release = 0;
  real period_ns = 1.176;
  int errors = 0;
  int error_limit = 30;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // Hsiao (72,64) code
  bit [7:0] columns [64];
  bit [63:0] check_masks [8];
  int syndrome_bit [256];
  int unit_triples [$];

  function automatic void build_code();
    int count;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3 && count < 56) begin
        columns[count] = value[7:0];
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 5 && count < 64) begin
        columns[count] = value[7:0];
        count++;
      end
    end

    for (int j = 0; j < 8; j++) begin
      check_masks[j] = 0;
      for (int i = 0; i < 64; i++)
        check_masks[j][i] = columns[i][j];
    end

    for (int s = 0; s < 256; s++)
      syndrome_bit[s] = -1;
    for (int i = 0; i < 64; i++)
      syndrome_bit[columns[i]] = i;

    // Three data bits whose columns add up to a unit vector look like a flipped check bit
    unit_triples.delete();
    for (int i = 0; i < 56 && unit_triples.size() < 48; i++)
      for (int j = i + 1; j < 56; j++)
        for (int k = j + 1; k < 56; k++)
          if ($countones(columns[i] ^ columns[j] ^ columns[k]) == 1 && unit_triples.size() < 48)
            unit_triples.push_back(i | (j << 8) | (k << 16));
  endfunction

  function automatic bit [7:0] encode(bit [63:0] data);
    bit [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & check_masks[j]);
    return check;
  endfunction

  function automatic bit [15:0] encode_beat(bit [127:0] data);
    return {encode(data[127:64]), encode(data[63:0])};
  endfunction

  typedef struct packed {
    bit [1:0] status;
    bit [63:0] data;
  } word_result_t;

  typedef struct packed {
    bit [1:0] status;
    bit [127:0] data;
  } beat_result_t;

  function automatic word_result_t decode(bit [63:0] data, bit [7:0] check);
    word_result_t result;
    bit [7:0] syndrome;
    syndrome = check ^ encode(data);
    result.data = data;
    if (syndrome == 0) begin
      result.status = STATUS_OK;
    end else if (syndrome_bit[syndrome] >= 0) begin
      result.data[syndrome_bit[syndrome]] = ~data[syndrome_bit[syndrome]];
      result.status = STATUS_CORRECTED;
    end else if ($countones(syndrome) == 1) begin
      result.status = STATUS_CORRECTED;
    end else begin
      result.status = STATUS_UNCORRECTABLE;
    end
    return result;
  endfunction

  function automatic bit [1:0] worse(bit [1:0] a, bit [1:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic beat_result_t decode_beat(bit [127:0] data, bit [15:0] check);
    word_result_t low;
    word_result_t high;
    beat_result_t result;
    low = decode(data[63:0], check[7:0]);
    high = decode(data[127:64], check[15:8]);
    result.data = {high.data, low.data};
    result.status = worse(low.status, high.status);
    return result;
  endfunction

  function automatic bit [127:0] strobe_mask(bit [15:0] strobes);
    bit [127:0] mask;
    for (int k = 0; k < 16; k++)
      mask[8*k +: 8] = {8{strobes[k]}};
    return mask;
  endfunction

  function automatic bit is_full_write(bit [15:0] strobes);
    return (strobes[7:0] == 8'h00 || strobes[7:0] == 8'hFF) && (strobes[15:8] == 8'h00 || strobes[15:8] == 8'hFF);
  endfunction

  // Pseudo-random source, independent of $urandom so that a run repeats exactly
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed ^ 64'h9E3779B97F4A7C15);
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  typedef struct packed {
    bit [39:0] addr;
    bit write;
    bit [127:0] wdata;
    bit [15:0] wstrb;
  } request_t;

  typedef struct packed {
    int idle;
    request_t request;
  } fabric_item_t;

  typedef struct packed {
    int seq;
    bit local_response;
    bit [39:0] addr;
    bit [127:0] rdata;
    bit [1:0] status;
  } expected_response_t;

  localparam bit [1:0] ACCESS_READ = 2'd0;
  localparam bit [1:0] ACCESS_WRITE = 2'd1;
  localparam bit [1:0] ACCESS_RMW_READ = 2'd2;

  typedef struct packed {
    bit [1:0] kind;
    beat_t beat;
    bit [127:0] data;
    bit [15:0] strobes;
    int seq;
  } expected_access_t;

  typedef struct packed {
    beat_t beat;
    bit [127:0] data;
  } pending_rmw_t;

  localparam bit [1:0] RETURN_DATA = 2'd0;
  localparam bit [1:0] RETURN_RMW = 2'd1;
  localparam bit [1:0] RETURN_FILL = 2'd2;
  localparam bit [1:0] RETURN_SPURIOUS = 2'd3;

  // Stray controller beat, offered once the reads before it have all been answered
  localparam int STRAY_OFF = 0;
  localparam int STRAY_COUNTING = 1;
  localparam int STRAY_HOLDING = 2;
  localparam int STRAY_OFFERED = 3;
  localparam int STRAY_TAKEN = 4;

  typedef struct packed {
    bit [1:0] kind;
    int seq;
    beat_t beat;
    longint due;
    bit [127:0] data;
  } dram_return_t;

  typedef struct packed {
    bit [39:0] addr;
    bit [1:0] kind;
  } fail_event_t;

  // Model of one channel. The fabric side updates data, check bytes and read faults at every
  // fabric handshake, in the order the design must keep, and queues what each port should show.
  // The controller side holds what the scheduler stores, so after an mclk reset we can rebuild
  // the fabric's view from it, and after a flush we can compare the carve-out with it.
  class channel_model;
    int index;
    rng random;

    bit [27:0] cfg_base;
    beat_t carve_beat;
    beat_t carve_end_beat;
    int epoch;
    bit enabled;
    // set once the first reset is applied, since no port is judged before reset has acted
    bit powered;
    bit expect_closed;
    bit asleep_known;

    // faults in the initial image, per mille of beats
    int rate_single;
    int rate_double;
    int rate_check;
    int rate_triple;
    int rate_mixed;

    // controller memory and its read faults
    bit [127:0] dram_mem [beat_t];
    bit [127:0] dram_fault [beat_t];

    // memory as the fabric must see it
    bit [127:0] model_data [beat_t];
    bit [15:0] model_check [beat_t];
    bit [127:0] model_fault [beat_t];

    // fabric port
    fabric_item_t fabric_queue [$];
    expected_response_t expected [$];
    int read_seq;
    longint data_return_cycle [int];
    bit data_return_filled [int];
    int request_gap;
    int response_ready;
    int response_force;
    longint request_rise_cycle;
    bit wake_armed;
    longint wake_seen_cycle;
    longint write_touch_cycle [beat_t];

    // controller port
    expected_access_t expected_access [$];
    pending_rmw_t pending_rmw [$];
    dram_return_t returns [$];
    int latency_min;
    int latency_max;
    int request_ready;
    int response_gap;
    bit refresh_enable;
    int refresh_idle;
    int refresh_exit;
    bit refresh_enter_now;
    bit refresh_leave_now;
    bit refresh_active;
    longint wake_rise_cycle;
    bit spurious_now;
    bit stale_response;
    bit stale_waiting;
    int stale_taken_edge;
    bit wake_low_in_reset;
    bit hold_returns;
    longint last_due;
    int fill_inflight [beat_t];
    bit filled [beat_t];
    int fill_beats [beat_t];
    int writeback_beats [beat_t];
    bit check_writebacks;
    int line_writes [beat_t];
    int line_writebacks [beat_t];
    bit refresh_enter_busy;
    bit ready_hold_armed;
    beat_t ready_hold_beat;
    int ready_hold_cycles;
    longint request_cycle [beat_t];
    int wake_dip;
    int stray_state;
    int stray_reads;
    bit stray_same_edge;
    bit stray_saw_low;
    longint stray_taken_cycle;
    longint stray_request_cycle;
    bit [39:0] stray_request_addr;
    longint accept_cycle;

    // expected registers
    int corr_count;
    int uncorr_count;
    int addr_err_count;
    fail_event_t fail_events [$];

    // statistics
    int data_beats;
    int hit_worst;
    int hit_beats;
    int fill_lines_now;
    int fill_lines_max;
    int count_reads;
    int count_full_writes;
    int count_partial_writes;
    int count_address_errors;
    int count_fills;
    int count_writebacks;
    int count_spurious;
    int count_poison;
    int count_status [4];
    int responses;

    function new(int channel, bit [63:0] seed);
      index = channel;
      random = new(seed ^ (64'(channel) << 40));
      cfg_base = 0;
      carve_beat = 0;
      carve_end_beat = 0;
      epoch = 0;
      enabled = 0;
      expect_closed = 0;
      asleep_known = 0;
      rate_single = 0;
      rate_double = 0;
      rate_check = 0;
      rate_triple = 0;
      rate_mixed = 0;
      read_seq = 0;
      request_gap = 0;
      response_ready = 100;
      response_force = -1;
      request_rise_cycle = 0;
      wake_armed = 0;
      wake_seen_cycle = 0;
      latency_min = 20;
      latency_max = 20;
      request_ready = 100;
      response_gap = 0;
      refresh_enable = 0;
      refresh_idle = 40;
      refresh_exit = 4;
      refresh_enter_now = 0;
      refresh_leave_now = 0;
      refresh_active = 0;
      wake_rise_cycle = 0;
      spurious_now = 0;
      stale_response = 0;
      stale_waiting = 0;
      stale_taken_edge = 0;
      wake_low_in_reset = 0;
      hold_returns = 0;
      refresh_enter_busy = 0;
      ready_hold_armed = 0;
      ready_hold_beat = 0;
      ready_hold_cycles = 0;
      last_due = 0;
      check_writebacks = 0;
      wake_dip = 0;
      stray_state = STRAY_OFF;
      stray_reads = 0;
      stray_same_edge = 0;
      stray_saw_low = 0;
      stray_taken_cycle = -1;
      stray_request_cycle = -1;
      stray_request_addr = 0;
      accept_cycle = -1;
      corr_count = 0;
      uncorr_count = 0;
      addr_err_count = 0;
      data_beats = 0;
      hit_worst = 0;
      hit_beats = 0;
      fill_lines_now = 0;
      fill_lines_max = 0;
      count_reads = 0;
      count_full_writes = 0;
      count_partial_writes = 0;
      count_address_errors = 0;
      count_fills = 0;
      count_writebacks = 0;
      count_spurious = 0;
      count_poison = 0;
      responses = 0;
      for (int k = 0; k < 4; k++)
        count_status[k] = 0;
    endfunction

    function string name();
      return $sformatf("channel %0d", index);
    endfunction

    function void set_base(bit [27:0] base);
      cfg_base = base;
      carve_beat = {base, 8'h00};
      carve_end_beat = carve_beat + (carve_beat >> 3);
    endfunction

    function bit [39:0] carve_base();
      return {cfg_base, 12'h000};
    endfunction

    function bit [39:0] carve_end();
      return {carve_end_beat, 4'h0};
    endfunction

    function bit in_data(beat_t beat);
      return beat < carve_beat;
    endfunction

    function bit in_carve(beat_t beat);
      return beat >= carve_beat && beat < carve_end_beat;
    endfunction

    function beat_t check_word(beat_t beat);
      return carve_beat + (beat >> 3);
    endfunction

    function beat_t ecc_line(beat_t beat);
      return check_word(beat) >> 2;
    endfunction

    // Initial image
    function bit [127:0] init_data(beat_t beat);
      bit [63:0] key;
      key = {beat, index[3:0], epoch[23:0]};
      return {mix64(key ^ 64'h5DEECE66D1234567), mix64(key)};
    endfunction

    function int fault_kind(beat_t beat, output bit [63:0] hash);
      int total;
      int pick;
      hash = mix64({beat, index[3:0], epoch[23:0]} ^ 64'hC2B2AE3D27D4EB4F);
      pick = int'(hash[63:40] % 1000);
      total = rate_single;
      if (pick < total)
        return 1;
      total += rate_double;
      if (pick < total)
        return 2;
      total += rate_check;
      if (pick < total)
        return 3;
      total += rate_triple;
      if (pick < total)
        return 4;
      total += rate_mixed;
      if (pick < total)
        return 5;
      return 0;
    endfunction

    function bit [127:0] init_fault(beat_t beat);
      bit [63:0] hash;
      bit [127:0] mask;
      int kind;
      int word;
      int first;
      int second;
      int triple;
      mask = 0;
      if (!in_data(beat))
        return mask;
      kind = fault_kind(beat, hash);
      word = hash[0];
      first = hash[12:7] % 64;
      second = (first + 1 + (hash[18:13] % 63)) % 64;
      case (kind)
        1: mask[64*word + first] = 1;
        2: begin
          mask[64*word + first] = 1;
          mask[64*word + second] = 1;
        end
        4: begin
          triple = unit_triples[hash[30:20] % unit_triples.size()];
          mask[64*word + (triple & 255)] = 1;
          mask[64*word + ((triple >> 8) & 255)] = 1;
          mask[64*word + ((triple >> 16) & 255)] = 1;
        end
        5: begin
          mask[first] = 1;
          mask[64 + first] = 1;
          mask[64 + second] = 1;
        end
        default: ;
      endcase
      return mask;
    endfunction

    function bit [15:0] init_check_flip(beat_t beat);
      bit [63:0] hash;
      bit [15:0] flip;
      flip = 0;
      if (fault_kind(beat, hash) == 3)
        flip[8*hash[0] + hash[3:1]] = 1;
      return flip;
    endfunction

    function bit [15:0] init_check(beat_t beat);
      return encode_beat(init_data(beat)) ^ init_check_flip(beat);
    endfunction

    function bit [127:0] dram_initial(beat_t beat);
      bit [127:0] word;
      beat_t first;
      if (in_data(beat))
        return init_data(beat);
      word = 0;
      if (in_carve(beat)) begin
        first = (beat - carve_beat) << 3;
        for (int p = 0; p < 8; p++)
          word[16*p +: 16] = init_check(first + beat_t'(p));
      end
      return word;
    endfunction

    // Controller memory
    function bit [127:0] dram_word(beat_t beat);
      if (dram_mem.exists(beat))
        return dram_mem[beat];
      return dram_initial(beat);
    endfunction

    function bit [127:0] dram_fault_of(beat_t beat);
      if (dram_fault.exists(beat))
        return dram_fault[beat];
      return init_fault(beat);
    endfunction

    function bit [127:0] dram_read(beat_t beat);
      if (in_data(beat))
        return dram_word(beat) ^ dram_fault_of(beat);
      return dram_word(beat);
    endfunction

    // A written byte no longer shows its read fault
    function void dram_write(beat_t beat, bit [127:0] data, bit [15:0] strobes);
      bit [127:0] mask;
      mask = strobe_mask(strobes);
      dram_mem[beat] = (dram_word(beat) & ~mask) | (data & mask);
      if (in_data(beat))
        dram_fault[beat] = dram_fault_of(beat) & ~mask;
    endfunction

    function bit [15:0] dram_check_of(beat_t beat);
      bit [127:0] word;
      word = dram_word(check_word(beat));
      return word[16*beat[2:0] +: 16];
    endfunction

    // Memory as the fabric sees it
    function bit [127:0] data_of(beat_t beat);
      if (model_data.exists(beat))
        return model_data[beat];
      return init_data(beat);
    endfunction

    function bit [15:0] check_of(beat_t beat);
      if (model_check.exists(beat))
        return model_check[beat];
      return init_check(beat);
    endfunction

    function bit [127:0] fault_of(beat_t beat);
      if (model_fault.exists(beat))
        return model_fault[beat];
      return init_fault(beat);
    endfunction

    function beat_result_t read_result(beat_t beat);
      return decode_beat(data_of(beat) ^ fault_of(beat), check_of(beat));
    endfunction

    function void count_event(bit [1:0] status, bit [39:0] addr);
      fail_event_t entry;
      count_status[status]++;
      if (status == STATUS_OK)
        return;
      entry.addr = addr;
      entry.kind = status;
      fail_events.push_back(entry);
      case (status)
        STATUS_CORRECTED: if (corr_count < 'hFFFF) corr_count++;
        STATUS_UNCORRECTABLE: if (uncorr_count < 'hFFFF) uncorr_count++;
        default: if (addr_err_count < 'hFFFF) addr_err_count++;
      endcase
    endfunction

    // A fabric request at its handshake, in request order
    function void accept(request_t request);
      beat_t beat;
      expected_response_t response;
      expected_access_t access;
      beat_result_t result;
      word_result_t old_word;
      bit [127:0] data;
      bit [127:0] fault;
      bit [15:0] check;
      bit [7:0] half_strobes;

      beat = request.addr[39:4];
      response.seq = read_seq;
      response.addr = request.addr;
      response.local_response = 0;
      access.beat = beat;
      access.seq = read_seq;
      access.data = request.wdata;
      access.strobes = request.wstrb;

      if (!in_data(beat)) begin
        count_address_errors++;
        count_event(STATUS_ADDRESS, request.addr);
        if (!request.write) begin
          response.local_response = 1;
          response.rdata = 0;
          response.status = STATUS_ADDRESS;
          expected.push_back(response);
          read_seq++;
        end
        return;
      end

      if (!request.write) begin
        count_reads++;
        result = read_result(beat);
        count_event(result.status, request.addr);
        response.rdata = result.data;
        response.status = result.status;
        expected.push_back(response);
        access.kind = ACCESS_READ;
        expected_access.push_back(access);
        read_seq++;
        return;
      end

      data = data_of(beat);
      check = check_of(beat);
      fault = fault_of(beat);
      write_touch_cycle[beat] = cycle;
      count_line_write(ecc_line(beat));

      if (is_full_write(request.wstrb)) begin
        count_full_writes++;
        for (int h = 0; h < 2; h++) begin
          if (request.wstrb[8*h +: 8] == 8'hFF) begin
            data[64*h +: 64] = request.wdata[64*h +: 64];
            check[8*h +: 8] = encode(request.wdata[64*h +: 64]);
            fault[64*h +: 64] = 0;
          end
        end
        access.kind = ACCESS_WRITE;
        expected_access.push_back(access);
      end else begin
        count_partial_writes++;
        result.status = STATUS_OK;
        for (int h = 0; h < 2; h++) begin
          old_word = decode(data[64*h +: 64] ^ fault[64*h +: 64], check[8*h +: 8]);
          result.status = worse(result.status, old_word.status);
          half_strobes = request.wstrb[8*h +: 8];
          for (int k = 0; k < 8; k++)
            if (half_strobes[k])
              old_word.data[8*k +: 8] = request.wdata[64*h + 8*k +: 8];
          data[64*h +: 64] = old_word.data;
          check[8*h +: 8] = encode(old_word.data);
          if (old_word.status == STATUS_UNCORRECTABLE && half_strobes != 8'hFF) begin
            check[8*h +: 8] = check[8*h +: 8] ^ 8'h03;
            count_poison++;
          end
        end
        fault = 0;
        count_event(result.status, request.addr);
        access.kind = ACCESS_RMW_READ;
        access.data = data;
        access.strobes = 16'hFFFF;
        expected_access.push_back(access);
      end

      model_data[beat] = data;
      model_check[beat] = check;
      model_fault[beat] = fault;
    endfunction

    function void count_line_write(beat_t line);
      if (!line_writes.exists(line))
        line_writes[line] = 0;
      line_writes[line]++;
    endfunction

    // Every write merges into one copy of its ECC line, and a copy is written back at most once,
    // so no line may be written back more often than it was written. We count from the start of
    // the run and through resets, because a merge may land in a copy filled after a writeback
    // that the write itself preceded.
    function void count_line_writeback(beat_t line, bit [39:0] addr);
      int writes;
      if (!line_writebacks.exists(line))
        line_writebacks[line] = 0;
      line_writebacks[line]++;
      writes = line_writes.exists(line) ? line_writes[line] : 0;
      if (line_writebacks[line] > writes)
        fail($sformatf("%s: writeback %0d of the ECC line at %h, which has had %0d writes, so a clean line was written back",
                       name(), line_writebacks[line], addr, writes));
    endfunction

    function int pending_rmw_index(beat_t beat);
      foreach (pending_rmw[i])
        if (pending_rmw[i].beat == beat)
          return i;
      return -1;
    endfunction

    // A controller request at its handshake. A read returns 1 with its return entry.
    function bit controller_request(bit [39:0] addr, bit write, bit [127:0] wdata, bit [15:0] wstrb,
                                    int latency, output dram_return_t entry);
      beat_t beat;
      expected_access_t head;
      int slot;
      bit [127:0] mask;
      bit [15:0] written;
      beat_t first;

      beat = addr[39:4];
      request_cycle[beat] = cycle;
      if (addr[3:0] != 0)
        fail($sformatf("%s: controller address %h has bits 3:0 set", name(), addr));
      if (!write && wstrb != 0)
        fail($sformatf("%s: controller read of %h carries strobes %h", name(), addr, wstrb));
      entry.beat = beat;
      entry.seq = -1;
      entry.due = cycle + latency;
      if (entry.due <= last_due)
        entry.due = last_due + 1;
      entry.data = 0;

      if (in_carve(beat)) begin
        if (write) begin
          count_writebacks++;
          if (!writeback_beats.exists(beat >> 2))
            writeback_beats[beat >> 2] = 0;
          if (beat[1:0] != 2'(writeback_beats[beat >> 2]))
            fail($sformatf("%s: writeback beat %h out of word order", name(), addr));
          writeback_beats[beat >> 2]++;
          if (beat[1:0] == 2'd0)
            count_line_writeback(beat >> 2, addr);
          if (wstrb != 16'hFFFF)
            fail($sformatf("%s: check-byte writeback to %h with strobes %h", name(), addr, wstrb));
          if (check_writebacks) begin
            first = (beat - carve_beat) << 3;
            for (int p = 0; p < 8; p++) begin
              written = wdata[16*p +: 16];
              if (written != check_of(first + beat_t'(p)))
                fail($sformatf("%s: writeback to %h carries check bytes %h for beat %h, expected %h",
                               name(), addr, written, {first + beat_t'(p), 4'h0}, check_of(first + beat_t'(p))));
            end
          end
          dram_write(beat, wdata, wstrb);
          return 0;
        end
        count_fills++;
        if (!fill_beats.exists(beat >> 2))
          fill_beats[beat >> 2] = 0;
        if (beat[1:0] != 2'(fill_beats[beat >> 2]))
          fail($sformatf("%s: fill read %h out of word order", name(), addr));
        fill_beats[beat >> 2]++;
        if (!fill_inflight.exists(beat >> 2) || fill_inflight[beat >> 2] == 0) begin
          fill_lines_now++;
          if (fill_lines_now > fill_lines_max)
            fill_lines_max = fill_lines_now;
          fill_inflight[beat >> 2] = 0;
        end
        fill_inflight[beat >> 2]++;
        entry.kind = RETURN_FILL;
        entry.data = dram_read(beat);
        last_due = entry.due;
        return 1;
      end

      if (!in_data(beat)) begin
        fail($sformatf("%s: controller %s at %h, outside the data region and the carve-out",
                       name(), write ? "write" : "read", addr));
        entry.kind = RETURN_SPURIOUS;
        last_due = entry.due;
        return !write;
      end

      if (write) begin
        slot = pending_rmw_index(beat);
        if (slot >= 0) begin
          if (wstrb != 16'hFFFF || wdata != pending_rmw[slot].data)
            fail($sformatf("%s: merged write of %h has data %h strobes %h, expected %h strobes ffff",
                           name(), addr, wdata, wstrb, pending_rmw[slot].data));
          pending_rmw.delete(slot);
          dram_write(beat, wdata, wstrb);
          return 0;
        end
        if (expected_access.size() == 0) begin
          fail($sformatf("%s: controller write to %h with no fabric write waiting", name(), addr));
          dram_write(beat, wdata, wstrb);
          return 0;
        end
        head = expected_access.pop_front();
        mask = strobe_mask(head.strobes);
        if (head.kind != ACCESS_WRITE || head.beat != beat)
          fail($sformatf("%s: controller write to %h out of request order (next is a %s of %h)",
                         name(), addr, head.kind == ACCESS_WRITE ? "write" : "read", {head.beat, 4'h0}));
        else if (wstrb != head.strobes || (wdata & mask) != (head.data & mask))
          fail($sformatf("%s: controller write to %h has data %h strobes %h, expected %h strobes %h",
                         name(), addr, wdata, wstrb, head.data, head.strobes));
        dram_write(beat, wdata, wstrb);
        return 0;
      end

      if (pending_rmw_index(beat) >= 0)
        fail($sformatf("%s: read of %h issued before the merged write of an older partial write", name(), addr));
      entry.data = dram_read(beat);
      last_due = entry.due;
      if (expected_access.size() == 0) begin
        fail($sformatf("%s: controller read of %h with no fabric access waiting", name(), addr));
        entry.kind = RETURN_SPURIOUS;
        return 1;
      end
      head = expected_access.pop_front();
      if (head.beat != beat || head.kind == ACCESS_WRITE) begin
        fail($sformatf("%s: controller read of %h out of request order (next is a %s of %h)",
                       name(), addr, head.kind == ACCESS_WRITE ? "write" : "read", {head.beat, 4'h0}));
        entry.kind = RETURN_SPURIOUS;
        return 1;
      end
      if (head.kind == ACCESS_RMW_READ) begin
        pending_rmw.push_back('{beat: beat, data: head.data});
        entry.kind = RETURN_RMW;
      end else begin
        entry.kind = RETURN_DATA;
        entry.seq = head.seq;
      end
      return 1;
    endfunction

    // A controller response at its handshake
    function void controller_response(dram_return_t entry);
      beat_t line;
      case (entry.kind)
        RETURN_DATA: begin
          data_return_cycle[entry.seq] = cycle;
          data_return_filled[entry.seq] = filled.exists(ecc_line(entry.beat));
        end
        RETURN_FILL: begin
          line = entry.beat >> 2;
          if (fill_inflight.exists(line) && fill_inflight[line] > 0) begin
            fill_inflight[line]--;
            if (fill_inflight[line] == 0)
              fill_lines_now--;
          end
          if (entry.beat[1:0] == 2'd3)
            filled[line] = 1;
        end
        RETURN_SPURIOUS: count_spurious++;
        default: ;
      endcase
    endfunction

    function bit idle();
      return fabric_queue.size() == 0 && expected.size() == 0 && expected_access.size() == 0 &&
             pending_rmw.size() == 0 && returns.size() == 0;
    endfunction

    // The design and the scheduler drop everything in flight at mrst_n
    function void mclk_reset();
      expected.delete();
      expected_access.delete();
      pending_rmw.delete();
      returns.delete();
      data_return_cycle.delete();
      data_return_filled.delete();
      fill_inflight.delete();
      filled.delete();
      fill_beats.delete();
      writeback_beats.delete();
      fill_lines_now = 0;
      corr_count = 0;
      uncorr_count = 0;
      addr_err_count = 0;
      fail_events.delete();
      enabled = 0;
      expect_closed = 1;
      asleep_known = 0;
      spurious_now = 0;
      stale_waiting = 0;
      refresh_active = 0;
      refresh_enter_busy = 0;
      ready_hold_armed = 0;
      last_due = 0;
      wake_dip = 0;
      stray_state = STRAY_OFF;
    endfunction

    // Memory is written again from scratch, as after a power-up initialization
    function void reinitialize();
      dram_mem.delete();
      dram_fault.delete();
      model_data.delete();
      model_check.delete();
      model_fault.delete();
      write_touch_cycle.delete();
      epoch++;
    endfunction

    // The fabric's view becomes whatever the controller memory now holds
    function void adopt_memory();
      beat_t first;
      bit [127:0] word;
      model_data.delete();
      model_check.delete();
      model_fault.delete();
      foreach (dram_mem[beat]) begin
        if (in_data(beat)) begin
          model_data[beat] = dram_mem[beat];
        end else if (in_carve(beat)) begin
          first = (beat - carve_beat) << 3;
          word = dram_mem[beat];
          for (int p = 0; p < 8; p++)
            model_check[first + beat_t'(p)] = word[16*p +: 16];
        end
      end
      foreach (dram_fault[beat])
        model_fault[beat] = dram_fault[beat];
    endfunction

    // After a flush every check byte in the carve-out must be the fabric's
    function int check_carve(longint before_cycle);
      int mismatches;
      beat_t first;
      mismatches = 0;
      foreach (model_check[beat]) begin
        if (write_touch_cycle.exists(beat) && write_touch_cycle[beat] >= before_cycle)
          continue;
        if (dram_check_of(beat) != model_check[beat]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: carve-out holds check bytes %h for beat %h, expected %h",
                           name(), dram_check_of(beat), {beat, 4'h0}, model_check[beat]));
        end
      end
      foreach (dram_mem[word]) begin
        if (!in_carve(word))
          continue;
        first = (word - carve_beat) << 3;
        for (int p = 0; p < 8; p++) begin
          if (model_check.exists(first + beat_t'(p)))
            continue;
          if (dram_check_of(first + beat_t'(p)) != init_check(first + beat_t'(p))) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("%s: carve-out changed the check bytes of unwritten beat %h", name(),
                             {first + beat_t'(p), 4'h0}));
          end
        end
      end
      return mismatches;
    endfunction
  endclass

  channel_model models [CHANNELS];

endpackage
