`timescale 1ns/1ps

// Self-checking top-level testbench of iecc. Every channel has its own fabric master and DRAM
// model, and both check each transfer against that channel's model in iecc_tb_pkg, which we keep
// in request order. The run itself is a task below that sets the traffic and reads the registers.
module iecc_tb;
  import iecc_tb_pkg::*;

  // Clocks, resets, scan
  bit mclk;
  bit pclk;
  bit scan_clk;
  bit mrst_n;
  bit presetn;
  bit scan_en;
  bit [35:0] scan_in;
  wire [35:0] scan_out;

  bit mclk_sample;
  bit mclk_drive;
  bit pclk_sample;
  bit pclk_drive;

  // APB
  wire [11:0] paddr;
  wire psel;
  wire penable;
  wire pwrite;
  wire [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  // Fabric and controller ports
  wire [7:0] fab_req_valid;
  wire [7:0] fab_req_ready;
  wire [319:0] fab_req_addr;
  wire [7:0] fab_req_write;
  wire [1023:0] fab_req_wdata;
  wire [127:0] fab_req_wstrb;
  wire [7:0] fab_rsp_valid;
  wire [7:0] fab_rsp_ready;
  wire [1023:0] fab_rsp_rdata;
  wire [15:0] fab_rsp_status;
  wire [7:0] ctl_req_valid;
  wire [7:0] ctl_req_ready;
  wire [319:0] ctl_req_addr;
  wire [7:0] ctl_req_write;
  wire [1023:0] ctl_req_wdata;
  wire [127:0] ctl_req_wstrb;
  wire [7:0] ctl_rsp_valid;
  wire [7:0] ctl_rsp_ready;
  wire [1023:0] ctl_rsp_rdata;
  wire [7:0] ctl_wake;

  iecc dut (
    .mclk(mclk),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .mrst_n(mrst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_addr(fab_req_addr),
    .fab_req_write(fab_req_write),
    .fab_req_wdata(fab_req_wdata),
    .fab_req_wstrb(fab_req_wstrb),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_rdata(fab_rsp_rdata),
    .fab_rsp_status(fab_rsp_status),
    .ctl_req_valid(ctl_req_valid),
    .ctl_req_ready(ctl_req_ready),
    .ctl_req_addr(ctl_req_addr),
    .ctl_req_write(ctl_req_write),
    .ctl_req_wdata(ctl_req_wdata),
    .ctl_req_wstrb(ctl_req_wstrb),
    .ctl_rsp_valid(ctl_rsp_valid),
    .ctl_rsp_ready(ctl_rsp_ready),
    .ctl_rsp_rdata(ctl_rsp_rdata),
    .ctl_wake(ctl_wake)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : lane
    iecc_tb_fabric u_fabric (
      .channel(c),
      .sample(mclk_sample),
      .drive(mclk_drive),
      .mrst_n(mrst_n),
      .fab_req_valid(fab_req_valid[c]),
      .fab_req_ready(fab_req_ready[c]),
      .fab_req_addr(fab_req_addr[40*c +: 40]),
      .fab_req_write(fab_req_write[c]),
      .fab_req_wdata(fab_req_wdata[128*c +: 128]),
      .fab_req_wstrb(fab_req_wstrb[16*c +: 16]),
      .fab_rsp_valid(fab_rsp_valid[c]),
      .fab_rsp_ready(fab_rsp_ready[c]),
      .fab_rsp_rdata(fab_rsp_rdata[128*c +: 128]),
      .fab_rsp_status(fab_rsp_status[2*c +: 2])
    );

    iecc_tb_dram u_dram (
      .channel(c),
      .sample(mclk_sample),
      .drive(mclk_drive),
      .mrst_n(mrst_n),
      .ctl_req_valid(ctl_req_valid[c]),
      .ctl_req_ready(ctl_req_ready[c]),
      .ctl_req_addr(ctl_req_addr[40*c +: 40]),
      .ctl_req_write(ctl_req_write[c]),
      .ctl_req_wdata(ctl_req_wdata[128*c +: 128]),
      .ctl_req_wstrb(ctl_req_wstrb[16*c +: 16]),
      .ctl_rsp_valid(ctl_rsp_valid[c]),
      .ctl_rsp_ready(ctl_rsp_ready[c]),
      .ctl_rsp_rdata(ctl_rsp_rdata[128*c +: 128]),
      .ctl_wake(ctl_wake[c])
    );
  end

  iecc_tb_apb u_apb (
    .sample(pclk_sample),
    .drive(pclk_drive),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  // Run settings
  string test_name;
  string then_name;
  string run_names [$];
  int seed;
  real watchdog_ns;
  bit reset_check_on;
  longint mrst_release_pclk;
  real mrst_release_time;
  real mclk_rise_time;
  int stale_first_edge;
  int preset_fabric_beats;
  int preset_controller_beats;
  int wake_worst;
  int wake_count;
  real throughput;
  bit throughput_measured;
  bit finishing;
  rng random;

  // Scan shift stops both functional clocks
  bit clocks_stopped;
  bit mclk_parked;
  bit pclk_parked;

  // Sleep signalled on ctl_rsp_ready with no wake event since
  bit sleep_watch [CHANNELS];
  bit sleep_claimed [CHANNELS];
  int wake_quiet [CHANNELS];

  // Open cycles of one fabric port around a flush that races a beat
  bit race_watch;
  int race_channel;
  longint race_open [$];

  // Port samples while a flush is watched
  bit flush_watch [CHANNELS];
  real flush_ready_times [CHANNELS][$];
  real flush_offer_times [CHANNELS][$];

  // Traffic profile for push_random
  bit [39:0] traffic_base [CHANNELS];
  int traffic_windows;
  int traffic_stride;
  int traffic_sets;
  int mix_read_line;
  int mix_read_beat;
  int mix_write_line;
  int mix_write_beat;
  int mix_partial;
  int long_idle_pct;
  bit low_bits;

  // mclk: sample points just before each rising edge, drive points just after it
  initial begin
    real half;
    real edge_gap;
    mclk = 0;
    mclk_sample = 0;
    mclk_drive = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    half = period_ns / 2.0;
    edge_gap = period_ns / 10.0;
    forever begin
      if (clocks_stopped) begin
        mclk_parked = 1;
        wait (!clocks_stopped);
        mclk_parked = 0;
      end
      #(half - edge_gap);
      cycle++;
      mclk_sample = ~mclk_sample;
      #(edge_gap);
      mclk = 1;
      edges_after_release++;
      mclk_rise_time = $realtime;
      #(edge_gap);
      mclk_drive = ~mclk_drive;
      #(half - edge_gap);
      mclk = 0;
    end
  end

  // pclk: 10 ns with an odd phase, so the two clocks drift against each other
  initial begin
    pclk = 0;
    pclk_sample = 0;
    pclk_drive = 0;
    #3.3;
    forever begin
      if (clocks_stopped) begin
        pclk_parked = 1;
        wait (!clocks_stopped);
        pclk_parked = 0;
      end
      #4.0;
      pclk_sample = ~pclk_sample;
      #1.0;
      pclk = 1;
      #1.0;
      pclk_drive = ~pclk_drive;
      #4.0;
      pclk = 0;
    end
  end

  // Watchdog
  initial begin
    watchdog_ns = 200000.0;
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Outbound valids and readies are sampled low at this many mclk edges after mrst_n rises
  localparam int RELEASE_EDGES = 4;

  // Port checks every cycle
  always @(mclk_sample) begin
    if (reset_check_on && !mrst_n) begin
      for (int c = 0; c < CHANNELS; c++)
        if (fab_req_ready[c] !== 1'b0 || fab_rsp_valid[c] !== 1'b0 || ctl_req_valid[c] !== 1'b0 || ctl_rsp_ready[c] !== 1'b0)
          fail($sformatf("channel %0d: outbound valid or ready high during mclk reset (fab_req_ready %b fab_rsp_valid %b ctl_req_valid %b ctl_rsp_ready %b)",
                         c, fab_req_ready[c], fab_rsp_valid[c], ctl_req_valid[c], ctl_rsp_ready[c]));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (models[c] == null)
        continue;
      if (models[c].asleep_known && (fab_req_ready[c] !== 1'b0 || fab_rsp_valid[c] !== 1'b0 || ctl_req_valid[c] !== 1'b0 || ctl_rsp_ready[c] !== 1'b0))
        fail($sformatf("channel %0d: sleeping channel shows fab_req_ready %b fab_rsp_valid %b ctl_req_valid %b ctl_rsp_ready %b",
                       c, fab_req_ready[c], fab_rsp_valid[c], ctl_req_valid[c], ctl_rsp_ready[c]));
      if (mrst_n && models[c].expect_closed && fab_req_ready[c] === 1'b1)
        fail($sformatf("channel %0d: fabric port open before the channel was enabled", c));
    end
    if (mrst_n && edges_after_release < RELEASE_EDGES)
      for (int c = 0; c < CHANNELS; c++)
        if (fab_req_ready[c] !== 1'b0 || fab_rsp_valid[c] !== 1'b0 || ctl_req_valid[c] !== 1'b0 || ctl_rsp_ready[c] !== 1'b0)
          fail($sformatf("channel %0d: a port opened at mclk edge %0d after mrst_n rose", c, edges_after_release + 1));
    if (!presetn)
      for (int c = 0; c < CHANNELS; c++) begin
        if (fab_req_valid[c] && fab_req_ready[c] === 1'b1)
          preset_fabric_beats++;
        if (ctl_req_valid[c] === 1'b1 && ctl_req_ready[c])
          preset_controller_beats++;
      end
    for (int c = 0; c < CHANNELS; c++)
      if (flush_watch[c] && mrst_n) begin
        if (fab_req_ready[c] === 1'b1)
          flush_ready_times[c].push_back($realtime);
        else if (fab_req_valid[c])
          flush_offer_times[c].push_back($realtime);
      end
    if (race_watch && mrst_n && fab_req_ready[race_channel] === 1'b1)
      race_open.push_back(cycle);
    // Only armed with fab_rsp_ready held high and no address-error read in flight, so a low
    // ctl_rsp_ready two samples after the last wake event means the channel is about to sleep or
    // sleeps. Nothing accepted is then left, so no request may follow until the next wake event.
    for (int c = 0; c < CHANNELS; c++)
      if (sleep_watch[c] && mrst_n) begin
        if (ctl_wake[c] || fab_req_valid[c]) begin
          wake_quiet[c] = 0;
          sleep_claimed[c] = 0;
        end else begin
          if (sleep_claimed[c] && ctl_req_valid[c] === 1'b1)
            fail($sformatf("channel %0d: ctl_req_valid rose after ctl_rsp_ready fell for sleep, with no wake event between", c));
          wake_quiet[c]++;
          if (wake_quiet[c] >= 2 && ctl_rsp_ready[c] === 1'b0) begin
            if (models[c].expected.size() > 0)
              fail($sformatf("channel %0d: ctl_rsp_ready fell for sleep with %0d reads not yet answered on fab_rsp",
                             c, models[c].expected.size()));
            sleep_claimed[c] = 1;
          end
        end
      end
    for (int c = 0; c < CHANNELS; c++)
      if (models[c] != null && models[c].wake_armed && (fab_req_ready[c] === 1'b1 || ctl_rsp_ready[c] === 1'b1)) begin
        models[c].wake_seen_cycle = cycle;
        models[c].wake_armed = 0;
      end
    if (errors >= error_limit && !finishing) begin
      note("too many errors, stopping");
      finish_run();
    end
  end

  // Waiting
  task automatic mclk_cycles(int count);
    repeat (count) @(mclk_sample);
  endtask

  task automatic mid_mclk();
    @(mclk_drive);
    #(period_ns * 0.3);
  endtask

  task automatic mid_pclk();
    @(pclk_drive);
    #3.0;
  endtask

  function automatic bit channel_quiet(int c);
    return models[c].idle() && !fab_req_valid[c] && ctl_req_valid[c] !== 1'b1 && !ctl_rsp_valid[c];
  endfunction

  task automatic wait_idle(int limit = 30000, bit [7:0] mask = 8'hFF);
    int quiet;
    longint start;
    bit busy;
    quiet = 0;
    start = cycle;
    forever begin
      @(mclk_sample);
      busy = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && !channel_quiet(c))
          busy = 1;
      quiet = busy ? 0 : quiet + 1;
      if (quiet >= 40)
        break;
      if (cycle - start > limit) begin
        for (int c = 0; c < CHANNELS; c++)
          if (mask[c] && !channel_quiet(c))
            fail($sformatf("channel %0d stuck: %0d queued, %0d reads outstanding, %0d controller accesses expected, %0d merged writes pending, %0d returns, fab_req_ready %b ctl_req_valid %b",
                           c, models[c].fabric_queue.size(), models[c].expected.size(), models[c].expected_access.size(),
                           models[c].pending_rmw.size(), models[c].returns.size(), fab_req_ready[c], ctl_req_valid[c]));
        break;
      end
    end
  endtask

  // APB access
  task automatic apb_access(bit write, int addr, bit [31:0] wdata, output bit [31:0] rdata, output bit slverr);
    bit aborted;
    u_apb.transfer(write, addr[11:0], wdata, rdata, slverr, aborted);
    if (aborted)
      fail($sformatf("APB %s of %h cut short", write ? "write" : "read", addr));
    else if (addr < 'h100 && u_apb.quiet_since(mrst_release_pclk) && (u_apb.last_waits < 2 || u_apb.last_waits > 8))
      fail($sformatf("APB %s of %h took %0d wait states", write ? "write" : "read", addr, u_apb.last_waits));
    if (slverr && !write && rdata != 0)
      fail($sformatf("APB read of %h with pslverr returned %h", addr, rdata));
  endtask

  task automatic reg_write(int c, int offset, bit [31:0] value, bit expect_error = 0);
    bit [31:0] rdata;
    bit slverr;
    apb_access(1, 32*c + offset, value, rdata, slverr);
    if (slverr !== expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", value, 32*c + offset, slverr, expect_error));
  endtask

  task automatic reg_read(int c, int offset, output bit [31:0] value);
    bit slverr;
    apb_access(0, 32*c + offset, 0, value, slverr);
    if (slverr)
      fail($sformatf("APB read of %h: unexpected pslverr", 32*c + offset));
  endtask

  task automatic reg_check(int c, int offset, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    reg_read(c, offset, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("channel %0d: %s reads %h, expected %h (mask %h)", c, what, value, expected, mask));
  endtask

  // An access set up within two pclk periods after mrst_n rose may still end in PSLVERR
  function automatic bit apb_near_release();
    return u_apb.setup_time < mrst_release_time + 20.0;
  endfunction

  // Configuration
  task automatic configure(int c, bit after_reset = 0);
    bit [31:0] rdata;
    bit slverr;
    bit near;
    do begin
      apb_access(1, 32*c + REG_CARVE_BASE, 32'(models[c].cfg_base), rdata, slverr);
      near = after_reset && apb_near_release();
      if (slverr && !near)
        fail($sformatf("channel %0d: CARVE_BASE write of %h refused %0.1f ns after mrst_n rose", c, models[c].cfg_base,
                       u_apb.setup_time - mrst_release_time));
    end while (slverr && near);
    models[c].enabled = 1;
    models[c].expect_closed = 0;
    reg_write(c, REG_CTRL, 1);
  endtask

  task automatic configure_all(bit after_reset = 0);
    for (int c = 0; c < CHANNELS; c++)
      configure(c, after_reset);
  endtask

  task automatic set_default_bases();
    for (int c = 0; c < CHANNELS; c++) begin
      models[c].set_base(28'h100 + 28'(c) * 28'h10);
      models[c].reinitialize();
    end
  endtask

  // Resets
  function automatic void mrst_released();
    mrst_release_pclk = u_apb.pclk_cycle;
    mrst_release_time = $realtime;
    // an edge at the very instant of the release may already have seen mrst_n high
    edges_after_release = mclk_rise_time == $realtime ? 1 : 0;
  endfunction

  task automatic mclk_reset(bit reinitialize_memory, real length_ns = 40.0);
    mrst_n = 0;
    #0.001;
    for (int c = 0; c < CHANNELS; c++)
      if (fab_req_ready[c] !== 1'b0 || fab_rsp_valid[c] !== 1'b0 || ctl_req_valid[c] !== 1'b0 || ctl_rsp_ready[c] !== 1'b0)
        fail($sformatf("channel %0d: outbound valid or ready not gated as soon as mrst_n falls", c));
    for (int c = 0; c < CHANNELS; c++)
      models[c].mclk_reset();
    #(length_ns - 0.001);
    mrst_n = 1;
    mrst_released();
    for (int c = 0; c < CHANNELS; c++) begin
      if (reinitialize_memory)
        models[c].reinitialize();
      else
        models[c].adopt_memory();
    end
  endtask

  // The reset and random runs hold both resets for exactly their minimum length
  task automatic power_on(bit minimum = 0);
    #0.2;
    mrst_n = 0;
    presetn = 0;
    for (int c = 0; c < CHANNELS; c++)
      models[c].powered = 1;
    if (minimum) begin
      #40.0;
      presetn = 1;
      mrst_n = 1;
    end else begin
      #45.0;
      presetn = 1;
      mid_mclk();
      mrst_n = 1;
    end
    mrst_released();
    repeat (3) @(pclk_drive);
    u_apb.checking = 1;
    for (int c = 0; c < CHANNELS; c++)
      models[c].expect_closed = 1;
  endtask

  // Traffic
  function automatic void push(int c, bit [39:0] addr, bit write, bit [127:0] wdata, bit [15:0] wstrb, int idle = 0);
    fabric_item_t item;
    item.idle = idle;
    item.request.addr = addr;
    item.request.write = write;
    item.request.wdata = wdata;
    item.request.wstrb = wstrb;
    models[c].fabric_queue.push_back(item);
  endfunction

  function automatic void push_read(int c, bit [39:0] addr, int idle = 0);
    push(c, addr, 0, models[c].random.wide(), 16'h0000, idle);
  endfunction

  function automatic void push_write(int c, bit [39:0] addr, bit [15:0] wstrb, int idle = 0);
    push(c, addr, 1, models[c].random.wide(), wstrb, idle);
  endfunction

  function automatic void push_line(int c, bit [39:0] addr, bit write, int idle = 0);
    for (int b = 0; b < 4; b++) begin
      if (write)
        push_write(c, {addr[39:6], 6'h0} + 40'(16*b), 16'hFFFF, b == 0 ? idle : 0);
      else
        push_read(c, {addr[39:6], 6'h0} + 40'(16*b), b == 0 ? idle : 0);
    end
  endfunction

  function automatic bit [15:0] partial_strobes(rng source);
    bit [15:0] strobes;
    do
      strobes = 16'(source.next());
    while (is_full_write(strobes));
    return strobes;
  endfunction

  function automatic bit [15:0] full_strobes(rng source);
    int pick;
    pick = source.below(100);
    if (pick < 70)
      return 16'hFFFF;
    if (pick < 82)
      return 16'h00FF;
    if (pick < 94)
      return 16'hFF00;
    return 16'h0000;
  endfunction

  // Address of the window, set and beat inside the 512-byte group of one check-byte line
  function automatic bit [39:0] group_address(int c, int window, int set, int beat_in_group);
    return traffic_base[c] + 40'(window) * 40'(traffic_stride) + 40'(set) * 40'd512 + 40'(beat_in_group) * 40'd16;
  endfunction

  function automatic bit [39:0] error_address(int c);
    channel_model m;
    bit [63:0] offset;
    m = models[c];
    case (m.random.below(5))
      0: return m.carve_base();
      1: begin
        offset = m.random.next() % 64'(m.carve_end() - m.carve_base());
        return m.carve_base() + offset[39:0];
      end
      2: return m.carve_end() - 40'd16;
      3: return m.carve_end() + 40'(m.random.below(1 << 20)) * 40'd16;
      default: return 40'hFF_FFFF_FFF0;
    endcase
  endfunction

  function automatic void push_random(int c, int count);
    channel_model m;
    bit [39:0] addr;
    int pick;
    int idle;
    m = models[c];
    for (int n = 0; n < count; n++) begin
      addr = group_address(c, m.random.below(traffic_windows), m.random.below(traffic_sets), m.random.below(32));
      if (low_bits)
        addr[3:0] = 4'(m.random.below(16));
      idle = m.random.chance(long_idle_pct) ? m.random.range(60, 220) : 0;
      pick = m.random.below(100);
      if (pick < mix_read_line)
        push_line(c, addr, 0, idle);
      else if (pick < mix_read_line + mix_read_beat)
        push_read(c, addr, idle);
      else if (pick < mix_read_line + mix_read_beat + mix_write_line)
        push_line(c, addr, 1, idle);
      else if (pick < mix_read_line + mix_read_beat + mix_write_line + mix_write_beat)
        push_write(c, addr, full_strobes(m.random), idle);
      else if (pick < mix_read_line + mix_read_beat + mix_write_line + mix_write_beat + mix_partial)
        push_write(c, addr, partial_strobes(m.random), idle);
      else if (m.random.chance(50))
        push_read(c, error_address(c), idle);
      else
        push_write(c, error_address(c), m.random.chance(50) ? 16'hFFFF : partial_strobes(m.random), idle);
    end
  endfunction

  task automatic default_profile();
    for (int c = 0; c < CHANNELS; c++)
      traffic_base[c] = 0;
    traffic_windows = 4;
    traffic_stride = 16384;
    traffic_sets = 8;
    mix_read_line = 25;
    mix_read_beat = 20;
    mix_write_line = 15;
    mix_write_beat = 12;
    mix_partial = 24;
    long_idle_pct = 0;
    low_bits = 0;
  endtask

  function automatic void set_backpressure(int c, int request_gap, int response_ready, int request_ready, int response_gap,
                                           int latency_min, int latency_max);
    models[c].request_gap = request_gap;
    models[c].response_ready = response_ready;
    models[c].request_ready = request_ready;
    models[c].response_gap = response_gap;
    models[c].latency_min = latency_min;
    models[c].latency_max = latency_max;
  endfunction

  function automatic void set_faults(int c, int single, int double_bit, int check, int triple, int mixed);
    models[c].rate_single = single;
    models[c].rate_double = double_bit;
    models[c].rate_check = check;
    models[c].rate_triple = triple;
    models[c].rate_mixed = mixed;
  endfunction

  // A read fault on one beat, set while nothing is in flight
  function automatic void inject_fault(int c, bit [39:0] addr, bit [127:0] mask);
    models[c].dram_fault[addr[39:4]] = mask;
    models[c].model_fault[addr[39:4]] = mask;
  endfunction

  // A flipped check bit in the carve-out, only for a line that is not cached
  function automatic void inject_check_flip(int c, bit [39:0] addr, bit [15:0] flip);
    beat_t beat;
    beat_t word;
    bit [127:0] value;
    beat = addr[39:4];
    word = models[c].check_word(beat);
    value = models[c].dram_word(word);
    value[16*beat[2:0] +: 16] = value[16*beat[2:0] +: 16] ^ flip;
    models[c].dram_mem[word] = value;
    models[c].model_check[beat] = models[c].check_of(beat) ^ flip;
  endfunction

  // Register checks
  task automatic check_counters(int c);
    reg_check(c, REG_CORR_COUNT, models[c].corr_count, 32'hFFFF_FFFF, "CORR_COUNT");
    reg_check(c, REG_UNCORR_COUNT, models[c].uncorr_count, 32'hFFFF_FFFF, "UNCORR_COUNT");
    reg_check(c, REG_ADDR_ERR_COUNT, models[c].addr_err_count, 32'hFFFF_FFFF, "ADDR_ERR_COUNT");
  endtask

  task automatic clear_counters(int c);
    reg_write(c, REG_CORR_COUNT, 0);
    reg_write(c, REG_UNCORR_COUNT, 0);
    reg_write(c, REG_ADDR_ERR_COUNT, 0);
    models[c].corr_count = 0;
    models[c].uncorr_count = 0;
    models[c].addr_err_count = 0;
  endtask

  task automatic clear_fail_log(int c);
    reg_write(c, REG_FAIL_INFO, 32'h8000_0000);
    models[c].fail_events.delete();
  endtask

  // The first failing access is exact when first_only is set, else one of those seen since the clear
  task automatic check_fail_log(int c, bit first_only);
    bit [31:0] low;
    bit [31:0] info;
    bit [39:0] logged;
    bit found;
    reg_read(c, REG_FAIL_ADDR, low);
    reg_read(c, REG_FAIL_INFO, info);
    logged = {info[7:0], low};
    if (low[3:0] != 0)
      fail($sformatf("channel %0d: FAIL_ADDR bits 3:0 read %h", c, low[3:0]));
    if (info[31] !== (models[c].fail_events.size() > 0)) begin
      fail($sformatf("channel %0d: FAIL_INFO valid is %b after %0d failing accesses", c, info[31], models[c].fail_events.size()));
      return;
    end
    if (!info[31])
      return;
    found = 0;
    foreach (models[c].fail_events[i]) begin
      if (first_only && i > 0)
        break;
      if (models[c].fail_events[i].addr[39:4] == logged[39:4] && models[c].fail_events[i].kind == info[9:8])
        found = 1;
    end
    if (!found)
      fail($sformatf("channel %0d: FAIL_ADDR/FAIL_INFO log %h kind %0d, expected %s %h kind %0d", c, logged, info[9:8],
                     first_only ? "exactly" : "one of the failing accesses such as", models[c].fail_events[0].addr,
                     models[c].fail_events[0].kind));
  endtask

  task automatic check_status(int c, bit [4:0] expected, bit [4:0] mask, string when);
    reg_check(c, REG_STATUS, 32'(expected), 32'(mask), $sformatf("STATUS %s", when));
  endtask

  // Start watching fab_req_ready before the FLUSH write
  function automatic void flush_watch_begin(int c);
    flush_ready_times[c].delete();
    flush_offer_times[c].delete();
    flush_watch[c] = 1;
  endfunction

  // The port is closed from the pclk edge that completes the FLUSH write until the start of the
  // last read that still saw FLUSH at 1, which is the part of the flush that the reads prove.
  function automatic void flush_watch_end(int c, real closed_from, real busy_until, bit need_offer);
    int opened;
    int offered;
    flush_watch[c] = 0;
    opened = 0;
    offered = 0;
    foreach (flush_ready_times[c][i])
      if (flush_ready_times[c][i] > closed_from && flush_ready_times[c][i] < busy_until)
        opened++;
    foreach (flush_offer_times[c][i])
      if (flush_offer_times[c][i] > closed_from && flush_offer_times[c][i] < busy_until)
        offered++;
    if (opened > 0)
      fail($sformatf("channel %0d: fab_req_ready high in %0d cycles while FLUSH still read 1", c, opened));
    if (need_offer && offered == 0)
      fail($sformatf("channel %0d: no fabric request waited at the port while the flush was seen busy", c));
    flush_ready_times[c].delete();
    flush_offer_times[c].delete();
  endfunction

  // Poll FLUSH until it reads 0 and return when the last busy read started
  task automatic flush_poll(int c, real closed_from, output real busy_until);
    bit [31:0] value;
    real started;
    int polls;
    busy_until = closed_from;
    polls = 0;
    do begin
      started = $realtime;
      reg_read(c, REG_CTRL, value);
      if (value[1])
        busy_until = started;
      polls++;
    end while (value[1] && polls < 200);
    if (value[1])
      fail($sformatf("channel %0d: flush still busy after %0d polls", c, polls));
  endtask

  // Flush and compare the carve-out with the fabric's check bytes. The APB master's done_time
  // is its sample point, 1 ns before the pclk edge that completes the write. With
  // writeback_beats given, exactly that many writeback beats must have been taken on ctl_req
  // when FLUSH reads 0.
  task automatic flush(bit [7:0] mask, longint written_before = -1, int writeback_beats = -1);
    real closed_from [CHANNELS];
    real busy_until;
    int writebacks_before [CHANNELS];
    int taken;
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        flush_watch_begin(c);
        writebacks_before[c] = models[c].count_writebacks;
        reg_write(c, REG_CTRL, models[c].enabled ? 32'h3 : 32'h2);
        closed_from[c] = u_apb.done_time + 1.0;
      end
    if (written_before < 0)
      written_before = cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c])
        continue;
      flush_poll(c, closed_from[c], busy_until);
      taken = models[c].count_writebacks - writebacks_before[c];
      if (writeback_beats >= 0 && taken != writeback_beats)
        fail($sformatf("channel %0d: FLUSH read 0 after %0d writeback beats on ctl_req, expected %0d",
                       c, taken, writeback_beats));
      flush_watch_end(c, closed_from[c], busy_until, 0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c])
        continue;
      check_status(c, 5'b00000, 5'b10100, "after flush");
      void'(models[c].check_carve(written_before));
    end
  endtask

  // Idle channels sleep between bursts, which also keeps the runs short
  function automatic void allow_refresh(int idle);
    for (int c = 0; c < CHANNELS; c++) begin
      models[c].refresh_enable = 1;
      models[c].refresh_idle = idle;
      models[c].refresh_exit = 3;
    end
  endfunction

  task automatic wake_all();
    for (int c = 0; c < CHANNELS; c++) begin
      models[c].refresh_enable = 0;
      models[c].asleep_known = 0;
      if (models[c].refresh_active)
        models[c].refresh_leave_now = 1;
    end
    mclk_cycles(20);
  endtask

  task automatic wait_asleep(int c, int polls_max = 60);
    bit [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(c, REG_STATUS, value);
      polls++;
    end while (!value[1] && polls < polls_max);
    if (!value[1])
      fail($sformatf("channel %0d: never went to sleep (STATUS %h)", c, value));
    else
      models[c].asleep_known = 1;
  endtask

  task automatic sleep_all();
    wait_idle();
    for (int c = 0; c < CHANNELS; c++)
      if (!models[c].refresh_active)
        models[c].refresh_enter_now = 1;
    mclk_cycles(10);
    for (int c = 0; c < CHANNELS; c++)
      wait_asleep(c);
  endtask

  // Checks that close every run
  task automatic final_checks(bit exact_fail_log = 0);
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      if (models[c].expected.size() != 0 || models[c].expected_access.size() != 0 || models[c].pending_rmw.size() != 0)
        fail($sformatf("channel %0d: %0d reads never answered", c, models[c].expected.size()));
      if (!models[c].enabled)
        continue;
      check_counters(c);
      check_fail_log(c, exact_fail_log);
    end
  endtask

  task automatic finish_run();
    int hit_worst;
    int hit_beats;
    finishing = 1;
    hit_worst = 0;
    hit_beats = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (models[c] == null)
        continue;
      $display("channel %0d: reads %0d full writes %0d partial writes %0d address errors %0d responses %0d fills %0d writebacks %0d poisoned %0d spurious %0d status ok/corr/uncorr/addr %0d/%0d/%0d/%0d",
               c, models[c].count_reads, models[c].count_full_writes, models[c].count_partial_writes,
               models[c].count_address_errors, models[c].responses, models[c].count_fills, models[c].count_writebacks,
               models[c].count_poison, models[c].count_spurious, models[c].count_status[0], models[c].count_status[1], models[c].count_status[2],
               models[c].count_status[3]);
      hit_beats += models[c].hit_beats;
      if (models[c].hit_worst > hit_worst)
        hit_worst = models[c].hit_worst;
    end
    $display("run %s: %0d mclk cycles, %0d errors", test_name, cycle, errors);
    if (throughput_measured)
      $display("FIGURE throughput_gbps %0.3f", throughput);
    if (hit_beats > 0)
      $display("FIGURE hit_read_cycles %0d", hit_worst);
    if (wake_count > 0)
      $display("FIGURE wake_cycles %0d", wake_worst);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed in run %s", errors, test_name);
    end
  endtask

  // Own code against itself and against the generated vectors
  task automatic check_own_code();
    bit [7:0] column_file [64];
    bit [71:0] vectors [256];
    bit [139:0] decodes [1024];
    word_result_t result;
    bit [63:0] data;
    int mismatches;
    mismatches = 0;

    $readmemh("tests/cases/columns.hex", column_file);
    for (int i = 0; i < 64; i++)
      if (column_file[i] != columns[i])
        mismatches++;

    $readmemh("tests/cases/hsiao_vectors.hex", vectors);
    for (int i = 0; i < 256; i++)
      if (encode(vectors[i][63:0]) != vectors[i][71:64])
        mismatches++;

    $readmemh("tests/cases/hsiao_decode.hex", decodes);
    for (int i = 0; i < 1024; i++) begin
      result = decode(decodes[i][63:0], decodes[i][71:64]);
      if (result.data != decodes[i][135:72] || result.status != decodes[i][137:136])
        mismatches++;
    end

    for (int n = 0; n < 16; n++) begin
      data = random.next();
      for (int i = 0; i < 64; i++) begin
        result = decode(data ^ (64'd1 << i), encode(data));
        if (result.data != data || result.status != STATUS_CORRECTED)
          mismatches++;
        result = decode(data ^ (64'd1 << i) ^ (64'd1 << ((i + 1 + n) % 64)), encode(data));
        if (result.status != STATUS_UNCORRECTABLE)
          mismatches++;
      end
      for (int j = 0; j < 8; j++) begin
        result = decode(data, encode(data) ^ (8'd1 << j));
        if (result.data != data || result.status != STATUS_CORRECTED)
          mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("the bench's Hsiao code disagrees with itself or with tests/cases in %0d cases", mismatches));
  endtask

  function automatic longint total_data_beats();
    longint total;
    total = 0;
    for (int c = 0; c < CHANNELS; c++)
      total += models[c].data_beats;
    return total;
  endfunction

  function automatic void top_up(int low_mark, int count);
    for (int c = 0; c < CHANNELS; c++)
      if (models[c].fabric_queue.size() < low_mark)
        push_random(c, count);
  endfunction

  // Sustained full-line hits (workload)
  task automatic test_workload();
    longint beats_start;
    longint beats_end;
    longint channel_start [CHANNELS];
    int window;
    bit [39:0] addr;
    for (int c = 0; c < CHANNELS; c++)
      set_backpressure(c, 0, 100, 100, 0, 56, 56);
    power_on();
    configure_all();

    // warm-up: one read per check-byte line
    for (int c = 0; c < CHANNELS; c++)
      for (int set = 0; set < 32; set++)
        push_read(c, group_address(c, 0, set, 0));
    wait_idle();

    // Three line reads and one line write repeat every 16 beats, and the window spans whole
    // repeats, so the reads in flight are the same at both of its ends.
    for (int c = 0; c < CHANNELS; c++)
      for (int n = 0; n < 800; n++) begin
        addr = group_address(c, 0, models[c].random.below(32), 4 * models[c].random.below(8));
        push_line(c, addr, n % 4 == 3);
      end
    mclk_cycles(400);
    window = 2000;
    beats_start = total_data_beats();
    for (int c = 0; c < CHANNELS; c++)
      channel_start[c] = models[c].data_beats;
    mclk_cycles(window);
    beats_end = total_data_beats();
    throughput = real'(beats_end - beats_start) * 16.0 / (real'(window) * period_ns);
    throughput_measured = 1;
    $display("steady state: %0d beats in %0d cycles on %0d channels", beats_end - beats_start, window, CHANNELS);

    // one beat per cycle on every channel
    for (int c = 0; c < CHANNELS; c++)
      if (models[c].data_beats - channel_start[c] < window - 8)
        fail($sformatf("channel %0d: %0d beats in %0d cycles of full-line hits, expected one per cycle",
                       c, models[c].data_beats - channel_start[c], window));
    final_checks();
  endtask

  // Mixed random traffic (random)
  task automatic test_random();
    bit [39:0] top;
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 20, 75, 75, 20, 4, 60);
      set_faults(c, 30, 15, 10, 5, 5);
      models[c].refresh_enable = 1;
      models[c].refresh_idle = models[c].random.range(25, 60);
      models[c].refresh_exit = models[c].random.range(2, 8);
    end
    long_idle_pct = 3;
    if (seed == 2) begin
      traffic_windows = 6;
      traffic_stride = 16384 * 37;
      traffic_sets = 32;
      low_bits = 1;
      mix_read_line = 30;
      mix_read_beat = 15;
      mix_write_line = 20;
      mix_write_beat = 8;
      mix_partial = 24;
      for (int c = 0; c < CHANNELS; c++) begin
        models[c].set_base(MAX_BASE - 28'(c) * 28'h1235);
        models[c].reinitialize();
        top = models[c].carve_base();
        traffic_base[c] = (top - 40'(traffic_windows) * 40'(traffic_stride) - 40'h4000) & ~40'h3FFF;
      end
    end
    power_on(1);
    configure_all();

    for (int c = 0; c < CHANNELS; c++) begin
      push_random(c, 450);
      if (seed == 2) begin
        top = models[c].carve_base();
        push_line(c, top - 40'd64, 1);
        push_write(c, top - 40'd16, partial_strobes(models[c].random));
        push_line(c, top - 40'd64, 0);
        push_read(c, top);
      end
      push_random(c, 250);
    end
    resets_in_traffic();
    final_checks();
    flush(8'hFF);
  endtask

  // Each reset alone and both together, at their minimum length, at points of the traffic that
  // the seed picks
  task automatic resets_in_traffic();
    for (int step = 0; step < 3; step++) begin
      mclk_cycles(random.range(150, 1500));
      mid_mclk();
      case ((step + seed) % 3)
        0: begin
          preset_fabric_beats = 0;
          preset_controller_beats = 0;
          presetn = 0;
          #40.0;
          presetn = 1;
          if (preset_fabric_beats == 0 || preset_controller_beats == 0)
            fail($sformatf("%0d fabric and %0d controller requests taken while presetn was low", preset_fabric_beats,
                           preset_controller_beats));
        end
        1: begin
          mclk_reset(1);
          configure_all(1);
        end
        default: begin
          pulse_resets(0);
          configure_all(1);
        end
      endcase
    end
  endtask

  // Misses and the miss buffer (miss)
  task automatic test_miss();
    bit [39:0] addr;
    bit [39:0] other;
    beat_t line;
    int writebacks [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 0, 100, 100, 0, 40, 60);
      set_faults(c, 10, 5, 0, 0, 0);
    end
    power_on();
    configure_all();
    allow_refresh(16);

    // coalescing: all 32 beats that share one check-byte line
    for (int c = 0; c < CHANNELS; c++)
      for (int b = 0; b < 32; b++)
        push_read(c, group_address(c, 1, 3, b));
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      addr = group_address(c, 1, 3, 0);
      line = models[c].ecc_line(addr[39:4]);
      if (!models[c].fill_beats.exists(line) || models[c].fill_beats[line] != 4)
        fail($sformatf("channel %0d: 32 reads of one check-byte line fetched %0d beats of it, expected one fill of 4",
                       c, models[c].fill_beats.exists(line) ? models[c].fill_beats[line] : 0));
    end

    // full miss buffer: sixteen lines missing at once
    for (int c = 0; c < CHANNELS; c++) begin
      models[c].fill_lines_max = 0;
      for (int set = 0; set < 16; set++)
        push_read(c, group_address(c, 2, set, 4 * (set % 8)));
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      if (models[c].fill_lines_max < 8)
        fail($sformatf("channel %0d: at most %0d fills were in flight, the miss buffer never filled", c, models[c].fill_lines_max));
      if (c == 0)
        note($sformatf("fills in flight at most %0d", models[c].fill_lines_max));
    end

    // two misses in one set whose ways both hold dirty lines
    for (int c = 0; c < CHANNELS; c++) begin
      push_line(c, group_address(c, 3, 20, 0), 1);
      push_line(c, group_address(c, 4, 20, 4), 1);
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      models[c].check_writebacks = 1;
      writebacks[c] = models[c].count_writebacks;
      push_read(c, group_address(c, 5, 20, 8));
      push_read(c, group_address(c, 6, 20, 12));
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      models[c].check_writebacks = 0;
      if (models[c].count_writebacks - writebacks[c] != 8)
        fail($sformatf("channel %0d: two dirty victims gave %0d writeback beats, expected 8", c, models[c].count_writebacks - writebacks[c]));
      for (int w = 3; w <= 6; w++) begin
        push_line(c, group_address(c, w, 20, 0), 0);
        push_line(c, group_address(c, w, 20, 4), 0);
      end
    end
    wait_idle();

    // read miss behind a dirty victim, then a write of the same beat
    for (int c = 0; c < CHANNELS; c++) begin
      push_line(c, group_address(c, 3, 24, 0), 1);
      push_line(c, group_address(c, 4, 24, 4), 1);
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      addr = group_address(c, 7, 24, 8);
      push_read(c, addr);
      push_write(c, addr, 16'hFFFF);
      push_read(c, addr);
      other = group_address(c, 8, 24, 13);
      push_read(c, other);
      push_write(c, other, 16'hFF00);
      push_write(c, other, partial_strobes(models[c].random));
      push_read(c, other);
    end
    wait_idle();

    // write, then a read miss of the same beat
    for (int c = 0; c < CHANNELS; c++) begin
      addr = group_address(c, 9, 5, 6);
      push_write(c, addr, 16'hFFFF);
      push_read(c, addr);
      addr = group_address(c, 9, 6, 9);
      push_write(c, addr, partial_strobes(models[c].random));
      push_read(c, addr);
      addr = group_address(c, 10, 7, 0);
      push_write(c, addr, 16'hFFFF);
      push_line(c, addr, 0);
      addr = group_address(c, 11, 8, 20);
      push_line(c, addr, 1);
      push_line(c, addr, 0);
    end
    wait_idle();

    // miss-heavy random traffic with backpressure
    traffic_windows = 12;
    traffic_sets = 4;
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 15, 70, 70, 20, 10, 60);
      push_random(c, 220);
    end
    final_checks();
    flush(8'hFF);
  endtask

  // Partial writes and poison (partial)
  task automatic test_partial();
    bit [39:0] addr;
    bit [39:0] line;
    bit [39:0] beats [2];
    longint gap;
    for (int c = 0; c < CHANNELS; c++)
      set_backpressure(c, 0, 100, 100, 0, 20, 40);
    power_on();
    configure_all();
    allow_refresh(16);

    for (int c = 0; c < CHANNELS; c++)
      for (int set = 0; set < 8; set++)
        push_read(c, group_address(c, 0, set, 0));
    wait_idle();

    // partial writes and reads on cached lines
    for (int c = 0; c < CHANNELS; c++)
      for (int n = 0; n < 60; n++) begin
        addr = group_address(c, 0, models[c].random.below(8), models[c].random.below(32));
        if (models[c].random.chance(60))
          push_write(c, addr, partial_strobes(models[c].random));
        else
          push_read(c, addr);
      end
    wait_idle();

    // back-to-back partial writes and reads of one beat, cached and missing
    for (int c = 0; c < CHANNELS; c++) begin
      beats[0] = group_address(c, 0, 1, 5);
      beats[1] = group_address(c, 12, 2, 0);
      foreach (beats[k]) begin
        push_write(c, beats[k], 16'h0001);
        push_write(c, beats[k], 16'h0100);
        push_read(c, beats[k]);
        push_write(c, beats[k], 16'h00F0);
        push_read(c, beats[k]);
        push_read(c, beats[k]);
        push_write(c, beats[k], 16'hFFFF);
        push_write(c, beats[k], 16'h8001);
        push_read(c, beats[k]);
        push_write(c, beats[k] + 40'd16, partial_strobes(models[c].random));
        push_write(c, beats[k], partial_strobes(models[c].random));
        push_read(c, beats[k] + 40'd16);
        push_read(c, beats[k]);
      end
    end
    wait_idle();

    // full-line read behind a partial write, cached and missing
    for (int c = 0; c < CHANNELS; c++) begin
      line = group_address(c, 0, 2, 12);
      push_write(c, line + 40'd16, partial_strobes(models[c].random));
      push_line(c, line, 0);
      push_write(c, line, partial_strobes(models[c].random));
      push_write(c, line + 40'd48, partial_strobes(models[c].random));
      push_line(c, line, 0);
      line = group_address(c, 13, 3, 4);
      push_write(c, line + 40'd32, partial_strobes(models[c].random));
      push_line(c, line, 0);
    end
    wait_idle();

    // reads behind partial writes of their lines, one in each RMW slot
    for (int c = 0; c < CHANNELS; c++) begin
      beats[0] = group_address(c, 0, 5, 8);
      beats[1] = group_address(c, 0, 5, 12);
      models[c].ready_hold_beat = beats[1][39:4];
      models[c].ready_hold_cycles = 80;
      models[c].ready_hold_armed = 1;
      push_write(c, beats[0], 16'h0F0F);
      push_write(c, beats[1], 16'hF0F0);
      push_write(c, group_address(c, 0, 6, 8), 16'hFFFF);
      push_write(c, group_address(c, 0, 6, 9), 16'hFFFF);
      push_read(c, beats[0] + 40'd16);
      push_read(c, beats[1] + 40'd16);
    end
    wait_idle();

    // The scheduler holds ctl_req_ready low from the second old-beat read until long after both
    // merges have gone to the bank, so the two merged writes wait behind two full writes. A read's
    // lookup waits only for the merge of its line, so both reads must follow the merged writes in
    // the next two cycles.
    for (int c = 0; c < CHANNELS; c++) begin
      beats[0] = group_address(c, 0, 5, 8);
      beats[1] = group_address(c, 0, 5, 12);
      for (int k = 0; k < 2; k++) begin
        gap = models[c].request_cycle[beats[k][39:4] + 1] - models[c].request_cycle[beats[1][39:4]];
        if (gap != k + 1)
          fail($sformatf("channel %0d: read of %h reached ctl_req %0d cycles after the second merged write, expected %0d",
                         c, beats[k] + 40'd16, gap, k + 1));
      end
    end

    // poison from an uncorrectable old beat
    for (int c = 0; c < CHANNELS; c++) begin
      addr = group_address(c, 0, 4, 0);
      inject_fault(c, addr, 128'h0000_0000_0000_0000_0000_0000_0002_0008);
      push_write(c, addr, 16'h000F);
      push_read(c, addr);
      addr = group_address(c, 0, 4, 1);
      inject_fault(c, addr, 128'h0000_1000_0000_0400_0000_0000_0000_0000);
      push_write(c, addr, 16'hFF0F);
      push_read(c, addr);
      addr = group_address(c, 0, 4, 2);
      inject_fault(c, addr, 128'h0000_0000_0000_0000_8000_0000_0000_0001);
      push_write(c, addr, 16'h0F00);
      push_read(c, addr);
      push_write(c, addr, 16'h00FF);
      push_read(c, addr);
      addr = group_address(c, 0, 4, 3);
      inject_fault(c, addr, 128'h0000_0000_0080_0000_0000_0000_0000_0000);
      push_write(c, addr, 16'h0300);
      push_read(c, addr);
      addr = group_address(c, 14, 9, 0);
      inject_fault(c, addr, 128'h0100_0000_0000_0001_0000_0000_0000_0000);
      push_write(c, addr, 16'h3000);
      push_read(c, addr);
      push_read(c, addr);
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++)
      if (models[c].count_poison < 3)
        fail($sformatf("channel %0d: only %0d poisoned words were written", c, models[c].count_poison));

    // partial-heavy random traffic with backpressure
    mix_read_line = 15;
    mix_read_beat = 20;
    mix_write_line = 10;
    mix_write_beat = 5;
    mix_partial = 48;
    traffic_windows = 6;
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 15, 70, 70, 20, 4, 50);
      set_faults(c, 20, 10, 0, 5, 5);
      push_random(c, 240);
    end
    final_checks();
    flush(8'hFF);
  endtask

  // Error paths and counters (errors)
  task automatic test_errors();
    bit [39:0] addr;
    bit [39:0] top;
    bit [127:0] mask;
    int triple;
    int saturation;
    for (int c = 0; c < CHANNELS; c++)
      set_backpressure(c, 0, 100, 100, 0, 10, 20);
    power_on();
    configure_all();
    allow_refresh(16);

    // a corrected read is the first failing access
    for (int c = 0; c < CHANNELS; c++) begin
      addr = group_address(c, 0, 0, 0);
      inject_fault(c, addr, 128'd1 << (7 * c));
      push_read(c, addr);
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      check_fail_log(c, 1);
      check_counters(c);
    end

    // double data, single and double check, check-looking triple, mixed words
    for (int c = 0; c < CHANNELS; c++) begin
      addr = group_address(c, 0, 1, 1);
      inject_fault(c, addr, (128'd1 << (64 + c)) | (128'd1 << (100 + c)));
      push_read(c, addr);
      addr = group_address(c, 15, 2, 0);
      inject_check_flip(c, addr, 16'h0001 << c);
      push_read(c, addr);
      addr = group_address(c, 15, 3, 0);
      inject_check_flip(c, addr, 16'h0300);
      push_read(c, addr);
      addr = group_address(c, 0, 5, 0);
      triple = unit_triples[c];
      mask = (128'd1 << (triple & 255)) | (128'd1 << ((triple >> 8) & 255)) | (128'd1 << ((triple >> 16) & 255));
      inject_fault(c, addr, mask);
      push_read(c, addr);
      addr = group_address(c, 0, 6, 0);
      inject_fault(c, addr, (128'd1 << c) | (128'd1 << (70 + c)) | (128'd1 << (90 + c)));
      push_read(c, addr);
      addr = group_address(c, 0, 7, 0);
      inject_fault(c, addr, (128'd1 << (20 + c)) | (128'd1 << (80 + c)));
      push_read(c, addr);
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      check_fail_log(c, 1);
      check_counters(c);
      clear_fail_log(c);
      reg_check(c, REG_FAIL_INFO, 0, 32'h8000_0000, "FAIL_INFO valid after clear");
    end

    // address errors at and above the carve-out, and the top of the data region
    for (int c = 0; c < CHANNELS; c++) begin
      top = models[c].carve_base();
      push_read(c, top);
      push_write(c, top + 40'h40, 16'hFFFF);
      push_read(c, models[c].carve_end() - 40'd16);
      push_write(c, models[c].carve_end(), partial_strobes(models[c].random));
      push_read(c, 40'hFF_FFFF_FFF0);
      push_read(c, top - 40'd16);
      push_write(c, top - 40'd16, 16'hFFFF);
      push_read(c, top - 40'd16);
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      check_fail_log(c, 1);
      check_counters(c);
    end

    // An address-error read between two cached reads whose data the scheduler holds back and
    // returns back to back. The status-3 response needs an output slot between the two, and the
    // second read must still leave within 4 cycles of its ctl_rsp handshake.
    for (int c = 0; c < CHANNELS; c++) begin
      push_read(c, group_address(c, 21, 10, 0));
      push_read(c, group_address(c, 21, 11, 0));
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      models[c].hold_returns = 1;
      push_read(c, group_address(c, 21, 10, 1));
      push_read(c, models[c].carve_base() + 40'h100);
      push_read(c, group_address(c, 21, 11, 1));
    end
    mclk_cycles(60);
    for (int c = 0; c < CHANNELS; c++)
      models[c].hold_returns = 0;
    wait_idle();

    // the same around misses, with and without a corrected first read
    for (int variant = 0; variant < 4; variant++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        addr = group_address(c, 22 + variant, c, 0);
        if (variant[0])
          inject_fault(c, addr, 128'd1 << (11 * c + variant));
        push_read(c, addr);
        push_read(c, models[c].carve_base() + 40'h140);
        push_read(c, variant[1] ? group_address(c, 22 + variant, c + 8, 4) : addr + 40'h20);
      end
      wait_idle();
    end

    // an address-error write is logged first too
    for (int c = 0; c < CHANNELS; c++) begin
      clear_fail_log(c);
      push_write(c, models[c].carve_base() + 40'h1000, 16'h00FF);
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      check_fail_log(c, 1);
      clear_counters(c);
      check_counters(c);
    end

    // Saturation: corrected beats on channel 0, uncorrectable on 1, address errors on 2. The other
    // channels sleep meanwhile, which keeps the 65,536 cycles affordable.
    saturation = 16400;
    for (int c = 0; c < 2; c++) begin
      addr = group_address(c, 0, 9, 0);
      for (int b = 0; b < 4; b++)
        inject_fault(c, addr + 40'(16 * b), c == 0 ? 128'd1 << (3 + 30 * b) : 128'd3 << (5 + 30 * b));
    end
    for (int n = 0; n < saturation; n++) begin
      push_line(0, group_address(0, 0, 9, 0), 0);
      push_line(1, group_address(1, 0, 9, 0), 0);
      for (int b = 0; b < 4; b++)
        push_read(2, models[2].carve_base() + 40'(16 * b));
    end
    wait_idle(400000);
    for (int c = 0; c < CHANNELS; c++)
      check_counters(c);
    for (int c = 0; c < CHANNELS; c++) begin
      clear_counters(c);
      push_read(c, group_address(c, 0, 9, 0));
      push_read(c, models[c].carve_base());
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++)
      check_counters(c);

    // illegal bases and base writes that the state forbids
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(c, REG_CARVE_BASE, 32'(models[c].cfg_base) + 32'h1000, 1);
      reg_write(c, REG_CTRL, 0);
      models[c].enabled = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      check_status(c, 5'b10000, 5'b10001, "disabled with a valid line");
      reg_write(c, REG_CARVE_BASE, 32'(models[c].cfg_base) + 32'h1000, 1);
    end
    flush(8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(c, REG_CARVE_BASE, 32'(MAX_BASE) + 1, 1);
      reg_write(c, REG_CARVE_BASE, 32'h0FFF_FFFF, 1);
      reg_write(c, REG_CARVE_BASE, 0, 1);
      reg_check(c, REG_CARVE_BASE, 32'(models[c].cfg_base), 32'hFFFF_FFFF, "CARVE_BASE after refused writes");
      models[c].set_base(MAX_BASE - 28'(c) * 28'h40);
      models[c].reinitialize();
      reg_write(c, REG_CARVE_BASE, 32'(models[c].cfg_base));
      models[c].enabled = 1;
      reg_write(c, REG_CTRL, 1);
    end

    // traffic at the top of the largest data region
    for (int c = 0; c < CHANNELS; c++) begin
      top = models[c].carve_base();
      push_line(c, top - 40'd64, 1);
      push_write(c, top - 40'd32, partial_strobes(models[c].random));
      push_line(c, top - 40'd64, 0);
      push_read(c, top);
      push_write(c, top, 16'hFFFF);
      push_line(c, top - 40'h4000, 1);
      push_line(c, 40'h0, 1);
      push_line(c, 40'h0, 0);
    end
    wait_idle();
    flush(8'hFF);
    for (int c = 0; c < CHANNELS; c++)
      for (int b = 0; b < 4; b++)
        push_read(c, models[c].carve_base() - 40'd64 + 40'(16 * b));
    wait_idle();

    // a controller response with nothing outstanding
    wake_all();
    for (int c = 0; c < CHANNELS; c++)
      models[c].spurious_now = 1;
    mclk_cycles(40);
    for (int c = 0; c < CHANNELS; c++) begin
      if (models[c].spurious_now)
        fail($sformatf("channel %0d: the injected controller response was never taken", c));
      check_status(c, 5'b01001, 5'b01001, "after a spurious response");
      push_random(c, 20);
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(c, REG_STATUS, 32'h0000_0008);
      check_status(c, 5'b00001, 5'b01001, "after clearing the spurious flag");
    end
    final_checks();
  endtask

  function automatic void arm_wake(int c);
    models[c].asleep_known = 0;
    models[c].wake_armed = 1;
  endfunction

  task automatic collect_wake(bit [7:0] mask, bit [7:0] by_request);
    longint start;
    longint event_cycle;
    int cycles;
    start = cycle;
    while (cycle - start < 200) begin
      @(mclk_sample);
      if (((models[0].wake_armed << 0) | (models[1].wake_armed << 1) | (models[2].wake_armed << 2) | (models[3].wake_armed << 3) |
           (models[4].wake_armed << 4) | (models[5].wake_armed << 5) | (models[6].wake_armed << 6) | (models[7].wake_armed << 7)) == 0)
        break;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c])
        continue;
      if (models[c].wake_armed) begin
        fail($sformatf("channel %0d: neither fab_req_ready nor ctl_rsp_ready rose after a wake event", c));
        models[c].wake_armed = 0;
        continue;
      end
      event_cycle = (by_request[c] ? models[c].request_rise_cycle : models[c].wake_rise_cycle) + 1;
      cycles = int'(models[c].wake_seen_cycle - event_cycle);
      wake_count++;
      if (cycles > wake_worst)
        wake_worst = cycles;
      if (cycles > 3)
        fail($sformatf("channel %0d: %0d cycles from %s to the first ready", c, cycles, by_request[c] ? "fab_req_valid" : "ctl_wake"));
    end
  endtask

  // Sleep and wake (sleep)
  task automatic test_sleep();
    longint start;
    bit [7:0] waiting;
    bit outstanding;
    longint refresh_due [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 10, 80, 80, 10, 10, 30);
      models[c].refresh_exit = 3;
    end
    traffic_windows = 3;
    power_on();
    configure_all();

    // traffic, then every scheduler enters self-refresh and its channel sleeps
    for (int c = 0; c < CHANNELS; c++)
      push_random(c, 40);
    sleep_all();
    mclk_cycles(60);

    // wake by ctl_wake on channels 0-3, by a fabric request on 4-7
    mid_mclk();
    for (int c = 0; c < 4; c++) begin
      arm_wake(c);
      models[c].refresh_leave_now = 1;
    end
    for (int c = 4; c < CHANNELS; c++) begin
      arm_wake(c);
      push_read(c, group_address(c, 0, 0, 0));
    end
    collect_wake(8'hFF, 8'hF0);
    wait_idle();
    for (int c = 0; c < CHANNELS; c++)
      check_status(c, 5'b00001, 5'b00011, "after wake");

    // sleep again, then wake every channel by a request while its scheduler stays in self-refresh
    sleep_all();
    mid_mclk();
    for (int c = 0; c < CHANNELS; c++) begin
      arm_wake(c);
      push_line(c, group_address(c, 1, c, 0), c % 2);
      push_read(c, group_address(c, 1, c, 0));
    end
    collect_wake(8'hFF, 8'hFF);
    wait_idle();

    // a request a few cycles into sleep entry
    for (int c = 0; c < CHANNELS; c++)
      models[c].refresh_enter_now = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      mclk_cycles(2);
      push_read(c, group_address(c, 0, 2, c));
      push_write(c, group_address(c, 0, 2, c + 8), partial_strobes(models[c].random));
    end
    sleep_all();

    // Sleep entry with a read response held back by fab_rsp_ready and backpressure on the other
    // ports. One cached read always fits in the response path, so the scheduler has returned
    // everything and enters self-refresh while the response still waits.
    for (int c = 0; c < CHANNELS; c++) begin
      models[c].asleep_known = 0;
      models[c].response_force = 0;
      set_backpressure(c, 30, 0, 30, 50, 10, 30);
      push_read(c, group_address(c, 0, 3, 5));
    end
    mclk_cycles(150);
    for (int c = 0; c < CHANNELS; c++) begin
      if (models[c].expected.size() == 0 || fab_rsp_valid[c] !== 1'b1 || models[c].returns.size() != 0)
        fail($sformatf("channel %0d: no response waiting at fab_rsp while its ready is held low", c));
      models[c].refresh_enter_now = 1;
    end
    mclk_cycles(80);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!models[c].refresh_active)
        fail($sformatf("channel %0d: the scheduler never entered self-refresh", c));
      check_status(c, 5'b00000, 5'b00010, "with a response still waiting");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      models[c].response_force = -1;
      models[c].response_ready = 40;
    end
    sleep_all();
    mclk_cycles(40);

    // wake through ctl_wake once more and finish with random traffic
    mid_mclk();
    for (int c = 0; c < CHANNELS; c++) begin
      arm_wake(c);
      models[c].refresh_leave_now = 1;
    end
    collect_wake(8'hFF, 8'h00);

    // The scheduler enters self-refresh while reads are outstanding and still returns them. The
    // channel must answer them before it stops its clock, with no wake event to help. The second
    // read comes some cycles after the first, so its beat passes the decode stages alone.
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 0, 100, 100, 0, 60, 60);
      sleep_watch[c] = 1;
      push_read(c, group_address(c, 0, 0, 2));
      push_read(c, group_address(c, 0, 0, 3), 8);
    end
    waiting = 8'hFF;
    start = cycle;
    while (waiting != 0 && cycle - start < 400) begin
      @(mclk_sample);
      for (int c = 0; c < CHANNELS; c++)
        if (waiting[c] && models[c].fabric_queue.size() == 0 && !fab_req_valid[c] &&
            models[c].expected_access.size() == 0 && models[c].returns.size() > 0) begin
          models[c].refresh_enter_busy = 1;
          waiting[c] = 0;
        end
    end
    if (waiting != 0)
      fail($sformatf("channels %b: the reads never reached the scheduler", waiting));
    start = cycle;
    do begin
      @(mclk_sample);
      outstanding = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (models[c].expected.size() > 0)
          outstanding = 1;
    end while (outstanding && cycle - start < 300);
    for (int c = 0; c < CHANNELS; c++)
      if (models[c].expected.size() > 0)
        fail($sformatf("channel %0d: %0d reads still unanswered %0d cycles after ctl_wake fell with them outstanding",
                       c, models[c].expected.size(), cycle - start));
    for (int c = 0; c < CHANNELS; c++)
      wait_asleep(c);
    for (int c = 0; c < CHANNELS; c++)
      models[c].asleep_known = 0;

    // A full write to an empty set, with the scheduler entering self-refresh a few cycles after
    // it takes the write. The channel is then empty but for the bank, which still has to fetch
    // the ECC line and merge the check bytes, so it must not signal sleep before that fetch.
    // We sweep the delay because the bank allocates its entry a few cycles after the merge leaves.
    for (int c = 0; c < CHANNELS; c++)
      set_backpressure(c, 0, 100, 100, 0, 20, 20);
    for (int delay = 0; delay < 8; delay++) begin
      mid_mclk();
      for (int c = 0; c < CHANNELS; c++) begin
        models[c].asleep_known = 0;
        if (models[c].refresh_active)
          models[c].refresh_leave_now = 1;
      end
      mclk_cycles(20);

      for (int c = 0; c < CHANNELS; c++) begin
        push_write(c, group_address(c, 8 + delay, 16 + delay, c % 4), 16'hFFFF);
        refresh_due[c] = -1;
      end
      waiting = 8'hFF;
      start = cycle;
      while (waiting != 0 && cycle - start < 200) begin
        @(mclk_sample);
        for (int c = 0; c < CHANNELS; c++) begin
          if (refresh_due[c] < 0 && ctl_req_valid[c] === 1'b1 && ctl_req_ready[c] && ctl_req_write[c] === 1'b1)
            refresh_due[c] = cycle + delay;
          if (waiting[c] && refresh_due[c] >= 0 && cycle >= refresh_due[c]) begin
            models[c].refresh_enter_busy = 1;
            waiting[c] = 0;
          end
        end
      end
      if (waiting != 0)
        fail($sformatf("channels %b: the write never reached the scheduler", waiting));
      sleep_all();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      sleep_watch[c] = 0;
      models[c].asleep_known = 0;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 10, 80, 80, 10, 10, 30);
      models[c].refresh_enable = 1;
      models[c].refresh_idle = 30;
      long_idle_pct = 5;
      push_random(c, 60);
    end
    final_checks();
  endtask

  // Flush cases (flush)
  task automatic test_flush();
    bit [31:0] value;
    longint written_before [CHANNELS];
    int polls;
    int writebacks [CHANNELS];
    bit [39:0] addr;
    beat_t line;
    real closed_from;
    real busy_until;
    int predicted_bad [CHANNELS];
    int total_bad;
    beat_t beat;
    beat_t written [$];
    beat_result_t result;
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 10, 80, 80, 10, 10, 40);
      set_faults(c, 10, 5, 0, 0, 0);
    end
    mix_read_line = 15;
    mix_read_beat = 10;
    mix_write_line = 30;
    mix_write_beat = 15;
    mix_partial = 27;
    traffic_windows = 6;
    power_on();
    configure_all();
    allow_refresh(16);

    // flush after traffic
    for (int c = 0; c < CHANNELS; c++)
      push_random(c, 160);
    wait_idle();
    flush(8'hFF);

    // A posted line write that misses leaves its fill in the bank after the partition has
    // drained, so the walk must wait for the bank to go quiet. The long latency keeps the fill
    // out until channel 0's FLUSH has arrived.
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 0, 100, 100, 0, 150, 160);
      push_line(c, group_address(c, 30, 5, 0), 1);
    end
    mclk_cycles(12);
    flush(8'hFF);
    for (int c = 0; c < CHANNELS; c++)
      set_backpressure(c, 10, 80, 80, 10, 10, 40);

    // Reads of two new tags in every set fill all 64 lines of the empty bank, and none of them
    // is written, so the flush that follows must write nothing back.
    for (int c = 0; c < CHANNELS; c++)
      for (int way = 0; way < 2; way++)
        for (int set = 0; set < 32; set++)
          push_read(c, group_address(c, 26 + way, set, models[c].random.below(32)));
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int way = 0; way < 2; way++)
        for (int set = 0; set < 32; set++) begin
          addr = group_address(c, 26 + way, set, 0);
          line = models[c].ecc_line(addr[39:4]);
          if (!models[c].fill_beats.exists(line))
            fail($sformatf("channel %0d: the read of %h fetched no check bytes", c, addr));
        end
      writebacks[c] = models[c].count_writebacks;
    end
    flush(8'hFF);
    for (int c = 0; c < CHANNELS; c++)
      if (models[c].count_writebacks != writebacks[c])
        fail($sformatf("channel %0d: the flush of 64 clean lines wrote back %0d beats", c,
                       models[c].count_writebacks - writebacks[c]));

    // We make both ways of set 31 dirty, so the walk ends on a dirty line, and let the scheduler
    // take one request in twenty, so the last writeback beat is still waiting when the walk ends.
    // One channel is flushed at a time, because only polls that start right after the write can
    // see FLUSH clear too early.
    for (int c = 0; c < CHANNELS; c++) begin
      push_line(c, group_address(c, 28, 31, 0), 1);
      push_line(c, group_address(c, 29, 31, 0), 1);
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 0, 100, 5, 0, 30, 40);
      flush(8'd1 << c, -1, 8);
    end

    // requests offered during a flush wait at the closed port until FLUSH reads 0
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 0, 100, 60, 0, 30, 40);
      push_random(c, 100);
      mclk_cycles(8);
      flush_watch_begin(c);
      written_before[c] = cycle;
      reg_write(c, REG_CTRL, 32'h3);
      closed_from = u_apb.done_time + 1.0;
      flush_poll(c, closed_from, busy_until);
      flush_watch_end(c, closed_from, busy_until, 1);
      void'(models[c].check_carve(written_before[c]));
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++)
      set_backpressure(c, 10, 80, 80, 10, 10, 40);

    // flush of sleeping channels
    for (int c = 0; c < CHANNELS; c++)
      push_random(c, 30);
    sleep_all();
    for (int c = 0; c < CHANNELS; c++)
      models[c].asleep_known = 0;
    flush(8'hFF);
    sleep_all();
    for (int c = 0; c < CHANNELS; c++)
      models[c].asleep_known = 0;

    // flush right behind posted partial writes to missing lines
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 0, 100, 100, 0, 30, 40);
      for (int n = 0; n < 12; n++)
        push_write(c, group_address(c, 16 + n % 4, n, models[c].random.below(32)), partial_strobes(models[c].random));
      reg_write(c, REG_CTRL, 32'h3);
      written_before[c] = cycle;
      reg_write(c, REG_CTRL, 32'h3);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      polls = 0;
      do begin
        reg_read(c, REG_CTRL, value);
        polls++;
      end while (value[1] && polls < 200);
      if (value[1])
        fail($sformatf("channel %0d: flush behind partial writes never completed", c));
      void'(models[c].check_carve(written_before[c]));
    end
    wait_idle();

    // flush, mclk reset, and every written beat read back
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 10, 80, 80, 10, 10, 40);
      push_random(c, 100);
    end
    wait_idle();
    flush(8'hFF);
    mid_mclk();
    mrst_n = 0;
    for (int c = 0; c < CHANNELS; c++)
      models[c].mclk_reset();
    #40.0;
    mrst_n = 1;
    mrst_released();
    configure_all(1);
    for (int c = 0; c < CHANNELS; c++) begin
      written.delete();
      foreach (models[c].model_check[b])
        written.push_back(b);
      foreach (written[i])
        if (i < 240)
          push_read(c, {written[i], 4'h0});
    end
    wait_idle();

    // mclk reset without flush loses the dirty check bytes, and reads decode against the old ones
    for (int c = 0; c < CHANNELS; c++)
      for (int n = 0; n < 8; n++)
        push_line(c, group_address(c, 20, 4 * n, 4 * n), 1);
    wait_idle();
    mid_mclk();
    mclk_reset(0);
    configure_all(1);
    total_bad = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      predicted_bad[c] = 0;
      for (int n = 0; n < 8; n++)
        for (int b = 0; b < 4; b++) begin
          beat = group_address(c, 20, 4 * n, 4 * n + b) >> 4;
          result = models[c].read_result(beat);
          if (result.status != STATUS_OK)
            predicted_bad[c]++;
          push_read(c, {beat, 4'h0});
        end
      total_bad += predicted_bad[c];
      if (predicted_bad[c] == 0)
        fail($sformatf("channel %0d: the reset without flush left no stale check byte to observe", c));
    end
    note($sformatf("after the reset without flush %0d of %0d beats read back decode as errors, as predicted", total_bad, 32 * CHANNELS));
    final_checks();
  endtask

  // Port phases seen when mrst_n falls, by port and {valid, ready}
  bit phase_seen [4][4];

  function automatic int port_phase(int c, int port);
    case (port)
      0: return {fab_req_valid[c], fab_req_ready[c] === 1'b1};
      1: return {fab_rsp_valid[c] === 1'b1, fab_rsp_ready[c]};
      2: return {ctl_req_valid[c] === 1'b1, ctl_req_ready[c]};
      default: return {ctl_rsp_valid[c], ctl_rsp_ready[c] === 1'b1};
    endcase
  endfunction

  function automatic bit new_phase();
    for (int c = 0; c < CHANNELS; c++)
      for (int port = 0; port < 4; port++)
        if (!phase_seen[port][port_phase(c, port)])
          return 1;
    return 0;
  endfunction

  function automatic int record_phases();
    int fresh;
    fresh = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int port = 0; port < 4; port++)
        if (!phase_seen[port][port_phase(c, port)]) begin
          phase_seen[port][port_phase(c, port)] = 1;
          fresh++;
        end
    return fresh;
  endfunction

  function automatic int phases_missing();
    int missing;
    missing = 0;
    for (int port = 0; port < 4; port++)
      for (int phase = 0; phase < 4; phase++)
        if (!phase_seen[port][phase])
          missing++;
    return missing;
  endfunction

  task automatic check_first_access();
    @(mclk_sample);
    for (int c = 0; c < CHANNELS; c++)
      if (!fab_req_valid[c])
        fail($sformatf("channel %0d: no fabric access waiting in the first cycle after mclk reset", c));
  endtask

  function automatic void offer_stale_responses();
    for (int c = 0; c < CHANNELS; c++)
      models[c].stale_response = 1;
  endfunction

  // The response that the scheduler held through the reset is taken once the port opens,
  // dropped and flagged as spurious
  task automatic check_stale_responses();
    int edge_taken;
    for (int c = 0; c < CHANNELS; c++) begin
      models[c].stale_response = 0;
      if (models[c].stale_waiting) begin
        fail($sformatf("channel %0d: the controller response held through mrst_n was never taken", c));
        continue;
      end
      edge_taken = models[c].stale_taken_edge + 1;
      if (stale_first_edge == 0 || edge_taken < stale_first_edge)
        stale_first_edge = edge_taken;
      check_status(c, 5'b01000, 5'b01000, "after a controller response held through mrst_n");
      reg_write(c, REG_STATUS, 32'h8);
    end
  endtask

  // mrst_n in every handshake phase (mreset)
  task automatic test_mreset();
    int iteration;
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 20, 60, 60, 30, 4, 40);
      set_faults(c, 10, 5, 0, 2, 2);
    end
    for (int port = 0; port < 4; port++)
      for (int phase = 0; phase < 4; phase++)
        phase_seen[port][phase] = 0;
    power_on(1);
    configure_all();
    allow_refresh(16);

    iteration = 0;
    while (iteration < 12 && (iteration < 5 || phases_missing() > 0)) begin
      top_up(60, 40);
      mclk_cycles(random.range(60, 200));
      for (int tries = 0; tries < 64; tries++) begin
        mid_mclk();
        if (new_phase())
          break;
      end
      void'(record_phases());
      top_up(60, 40);
      offer_stale_responses();
      mclk_reset(1);
      fork
        check_first_access();
      join_none
      configure_all(1);
      check_stale_responses();
      iteration++;
    end
    note($sformatf("%0d resets, %0d of 16 port phases not met", iteration, phases_missing()));
    if (phases_missing() > 0)
      fail($sformatf("mrst_n never fell in %0d of the 16 handshake phases", phases_missing()));

    // Every channel asleep when mrst_n falls. The schedulers keep ctl_wake low until the reset
    // ends, so only the reset itself can open the gates and clear the cache's valid lines.
    sleep_all();
    for (int c = 0; c < CHANNELS; c++)
      models[c].wake_low_in_reset = 1;
    mid_mclk();
    offer_stale_responses();
    mclk_reset(1);
    for (int c = 0; c < CHANNELS; c++)
      models[c].wake_low_in_reset = 0;
    configure_all(1);
    check_stale_responses();
    note($sformatf("controller responses held through mrst_n were taken from mclk edge %0d", stale_first_edge));
    for (int c = 0; c < CHANNELS; c++)
      push_random(c, 40);
    final_checks();
    flush(8'hFF);
  endtask

  // One APB access with a reset falling in a chosen cycle of it
  bit [31:0] cut_rdata;
  bit cut_slverr;
  bit cut_aborted;
  real cut_done_time;
  real cut_assert_time;
  bit cut_pready;

  task automatic cut_transfer(bit write, int addr, bit [31:0] wdata);
    u_apb.transfer(write, addr[11:0], wdata, cut_rdata, cut_slverr, cut_aborted);
    cut_done_time = u_apb.done_time;
  endtask

  // Resets during APB transfers (preset)
  task automatic test_preset();
    bit [31:0] value;
    bit slverr;
    bit aborted;
    bit [31:0] ctrl;
    bit [31:0] written;
    int length;
    int span_cycles;
    longint start;
    for (int c = 0; c < CHANNELS; c++)
      set_backpressure(c, 10, 80, 80, 10, 4, 30);
    power_on(1);
    configure_all();
    allow_refresh(16);
    u_apb.checking = 1;
    for (int c = 0; c < CHANNELS; c++)
      push_random(c, 150);

    start = cycle;
    reg_read(0, REG_CTRL, value);
    length = u_apb.last_length;
    span_cycles = int'(cycle - start) + 2;
    note($sformatf("an APB read takes %0d pclk cycles", length));
    ctrl = 1;

    // presetn: the mclk side keeps its registers and its traffic
    for (int kind = 0; kind < 2; kind++)
      for (int i = 0; i <= length; i++) begin
        written = ctrl ^ 1;
        if (written[0]) begin
          models[0].enabled = 1;
          models[0].expect_closed = 0;
        end
        top_up(40, 30);
        fork
          if (kind == 0)
            cut_transfer(1, REG_CTRL, written);
          else
            cut_transfer(0, REG_CARVE_BASE, 0);
          begin
            @(pclk_drive);
            repeat (i) @(pclk_drive);
            #3.0;
            preset_fabric_beats = 0;
            preset_controller_beats = 0;
            presetn = 0;
            #40.0;
            presetn = 1;
            if (preset_fabric_beats == 0 || preset_controller_beats == 0)
              fail($sformatf("%0d fabric and %0d controller requests taken while presetn was low", preset_fabric_beats,
                             preset_controller_beats));
          end
        join
        u_apb.transfer(0, REG_CTRL, 0, value, slverr, aborted);
        if (aborted || slverr)
          fail($sformatf("first APB access after presetn: aborted %b pslverr %b", aborted, slverr));
        if (kind == 0) begin
          if (!cut_aborted && (cut_slverr || value != written))
            fail($sformatf("CTRL write completed before presetn but reads %h, expected %h", value, written));
          if (cut_aborted && value != written && value != ctrl)
            fail($sformatf("CTRL reads %h after a write of %h cut by presetn, expected old %h or new", value, written, ctrl));
        end else begin
          if (!cut_aborted && (cut_slverr || cut_rdata != 32'(models[0].cfg_base)))
            fail($sformatf("CARVE_BASE read completed before presetn with %h pslverr %b", cut_rdata, cut_slverr));
          if (value != ctrl)
            fail($sformatf("CTRL reads %h after a cut read, expected %h", value, ctrl));
        end
        ctrl = value;
        models[0].enabled = value[0];
        mclk_cycles(random.range(5, 40));
      end
    if (!ctrl[0]) begin
      models[0].enabled = 1;
      models[0].expect_closed = 0;
      reg_write(0, REG_CTRL, 1);
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      check_counters(c);
      push_random(c, 40);
    end

    // mrst_n in every mclk cycle of an access: one that has crossed, or tries to, ends with PSLVERR.
    // A CARVE_BASE write performed a second time after the reset would show as a nonzero base.
    for (int kind = 0; kind < 3; kind++)
      for (int i = 0; i < span_cycles; i++) begin
        fork
          if (kind == 0)
            cut_transfer(1, 32 + REG_CTRL, 1);
          else if (kind == 1)
            cut_transfer(0, 32 + REG_CARVE_BASE, 0);
          else
            cut_transfer(1, 32 + REG_CARVE_BASE, 32'h0000_0155);
          begin
            @(pclk_drive);
            repeat (i) @(mclk_drive);
            #(period_ns * 0.3);
            cut_assert_time = $realtime;
            cut_pready = pready === 1'b1;
            mclk_reset(1);
          end
        join
        if (cut_aborted)
          fail("APB access aborted by mrst_n");
        else if (cut_done_time > cut_assert_time && !cut_pready && !cut_slverr)
          fail($sformatf("APB access caught by mrst_n in cycle %0d completed without pslverr", i));
        u_apb.transfer(0, 32 + REG_CARVE_BASE, 0, value, slverr, aborted);
        if (aborted || value != 0)
          fail($sformatf("first APB access after mrst_n in cycle %0d of access %0d: aborted %b pslverr %b CARVE_BASE %h",
                         i, kind, aborted, slverr, value));
        mclk_cycles(random.range(3, 30));
      end
    configure_all(1);
    final_checks();
  endtask

  task automatic pulse_resets(int variant);
    case (variant)
      0: begin
        presetn = 0;
        mrst_n = 0;
        for (int c = 0; c < CHANNELS; c++)
          models[c].mclk_reset();
        #40.0;
        mrst_n = 1;
        mrst_released();
        presetn = 1;
      end
      1: begin
        mrst_n = 0;
        for (int c = 0; c < CHANNELS; c++)
          models[c].mclk_reset();
        #17.0;
        presetn = 0;
        #40.0;
        mrst_n = 1;
        mrst_released();
        #3.0;
        presetn = 1;
      end
      2: begin
        presetn = 0;
        #23.0;
        mrst_n = 0;
        for (int c = 0; c < CHANNELS; c++)
          models[c].mclk_reset();
        #17.0;
        presetn = 1;
        #23.0;
        mrst_n = 1;
        mrst_released();
      end
      default: begin
        presetn = 0;
        #25.0;
        mrst_n = 0;
        for (int c = 0; c < CHANNELS; c++)
          models[c].mclk_reset();
        #40.0;
        mrst_n = 1;
        mrst_released();
        #25.0;
        presetn = 1;
      end
    endcase
    for (int c = 0; c < CHANNELS; c++)
      models[c].reinitialize();
  endtask

  // Both resets, together and overlapping (resets)
  task automatic test_resets();
    bit [31:0] value;
    bit slverr;
    bit aborted;
    longint start;
    int span;
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 15, 75, 75, 20, 4, 40);
      set_faults(c, 10, 5, 0, 3, 2);
    end
    mclk_cycles(random.range(2, 40));
    power_on(1);
    u_apb.checking = 1;
    configure_all();
    allow_refresh(16);

    // mid-traffic, with an APB access in flight
    for (int variant = 0; variant < 4; variant++) begin
      top_up(60, 50);
      mclk_cycles(random.range(80, 200));
      offer_stale_responses();
      fork
        cut_transfer(0, 32 * variant + REG_CARVE_BASE, 0);
        begin
          @(pclk_drive);
          repeat (variant % 3) @(pclk_drive);
          #3.0;
          pulse_resets(variant);
        end
      join
      u_apb.transfer(0, REG_CTRL, 0, value, slverr, aborted);
      if (aborted || (slverr && !apb_near_release()) || (!slverr && value != 0))
        fail($sformatf("first APB access after both resets (variant %0d): aborted %b pslverr %b data %h", variant, aborted,
                       slverr, value));
      configure_all(1);
      check_stale_responses();
    end

    // the span of one access in mclk cycles
    start = cycle;
    reg_read(0, REG_CARVE_BASE, value);
    span = int'(cycle - start) + 2;
    note($sformatf("an APB access spans about %0d mclk cycles", span));

    for (int i = 0; i < span; i++) begin
      fork
        cut_transfer(0, 32 * (i % 8) + REG_CARVE_BASE, 0);
        begin
          @(pclk_drive);
          repeat (i) @(mclk_drive);
          #(period_ns * 0.3);
          pulse_resets(i % 4);
        end
      join
      u_apb.transfer(0, REG_CARVE_BASE, 0, value, slverr, aborted);
      if (aborted || (slverr && !apb_near_release()) || (!slverr && value != 0))
        fail($sformatf("first APB access after both resets in cycle %0d: aborted %b pslverr %b data %h", i, aborted, slverr, value));
      mclk_cycles(random.range(2, 12));
    end
    configure_all(1);
    for (int c = 0; c < CHANNELS; c++)
      push_random(c, 60);
    final_checks();
    flush(8'hFF);
  endtask

  // Register map (registers)
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] rdata;
    bit slverr;
    int unmapped [$];
    bit [27:0] base;
    for (int c = 0; c < CHANNELS; c++)
      set_backpressure(c, 0, 100, 100, 0, 10, 20);
    power_on();
    allow_refresh(16);

    // reset values
    for (int c = 0; c < CHANNELS; c++)
      for (int offset = 0; offset < 32; offset += 4)
        reg_check(c, offset, 0, offset == REG_STATUS ? 32'hFFFF_FFFD : 32'hFFFF_FFFF, $sformatf("register %h after reset", offset));

    // unmapped addresses
    unmapped = '{'h100, 'h104, 'h1FC, 'h200, 'h7F0, 'h800, 'hABC, 'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, rdata, slverr);
      if (!slverr)
        fail($sformatf("write to unmapped %h gave no pslverr", unmapped[i]));
      apb_access(0, unmapped[i], 0, rdata, slverr);
      if (!slverr || rdata != 0)
        fail($sformatf("read of unmapped %h: pslverr %b data %h", unmapped[i], slverr, rdata));
    end

    // base legality and enable with base 0
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(c, REG_CTRL, 1, 1);
      reg_write(c, REG_CARVE_BASE, 0, 1);
      reg_write(c, REG_CARVE_BASE, 32'(MAX_BASE) + 1, 1);
      reg_write(c, REG_CARVE_BASE, 32'hFFFF_FFFF, 1);
      reg_check(c, REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after refused enable");
      reg_check(c, REG_CARVE_BASE, 0, 32'hFFFF_FFFF, "CARVE_BASE after refused writes");
      reg_write(c, REG_CARVE_BASE, 32'(MAX_BASE));
      reg_check(c, REG_CARVE_BASE, 32'(MAX_BASE), 32'hFFFF_FFFF, "CARVE_BASE at the largest legal base");
      base = 28'(random.range(1, int'(MAX_BASE)));
      reg_write(c, REG_CARVE_BASE, 32'(base));
      reg_check(c, REG_CARVE_BASE, 32'(base), 32'hFFFF_FFFF, "CARVE_BASE");
      reg_write(c, REG_CARVE_BASE, 1);
      reg_check(c, REG_CARVE_BASE, 1, 32'hFFFF_FFFF, "CARVE_BASE at the smallest base");
      reg_write(c, REG_CARVE_BASE, 32'(models[c].cfg_base));
    end
    for (int c = 0; c < CHANNELS; c++)
      reg_check(c, REG_CARVE_BASE, 32'(models[c].cfg_base), 32'hFFFF_FFFF, "CARVE_BASE of each channel");

    // the fabric port stays closed until ENABLE
    for (int c = 0; c < CHANNELS; c++) begin
      push_read(c, group_address(c, 0, c, 0));
      push_line(c, group_address(c, 0, c + 8, 0), 1);
    end
    mclk_cycles(80);
    for (int c = 0; c < CHANNELS; c++) begin
      if (models[c].fabric_queue.size() == 0 && !fab_req_valid[c])
        fail($sformatf("channel %0d: no request waiting at the closed port", c));
      models[c].enabled = 1;
      models[c].expect_closed = 0;
      reg_write(c, REG_CTRL, 1);
      reg_check(c, REG_CTRL, 1, 32'h3, "CTRL after enable");
    end
    wait_idle();

    // bits 1:0 of paddr are ignored
    for (int c = 0; c < CHANNELS; c++) begin
      for (int low = 1; low < 4; low++)
        reg_check(c, REG_CARVE_BASE + low, 32'(models[c].cfg_base), 32'hFFFF_FFFF, "CARVE_BASE read at an unaligned address");
      reg_write(c, REG_CTRL + 2, 32'hFFFF_FFF1);
      reg_check(c, REG_CTRL, 1, 32'hFFFF_FFFF, "CTRL after a write with every unused bit set");
    end

    // base write while enabled, status fields
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(c, REG_CARVE_BASE, 32'(models[c].cfg_base) + 32'h10, 1);
      reg_check(c, REG_CARVE_BASE, 32'(models[c].cfg_base), 32'hFFFF_FFFF, "CARVE_BASE after a write while enabled");
      check_status(c, 5'b10001, 5'b11101, "enabled with a valid line");
    end

    // disable closes the port, and a valid line still blocks the base
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(c, REG_CTRL, 0);
      models[c].enabled = 0;
      models[c].expect_closed = 1;
      push_read(c, group_address(c, 0, c, 4));
    end
    mclk_cycles(60);
    for (int c = 0; c < CHANNELS; c++) begin
      check_status(c, 5'b10000, 5'b10001, "disabled with a valid line");
      reg_write(c, REG_CARVE_BASE, 32'(models[c].cfg_base) + 32'h10, 1);
    end

    // a flush of a disabled channel empties the bank, and the base may then move
    flush(8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      models[c].set_base(models[c].cfg_base + 28'h10);
      models[c].reinitialize();
      reg_write(c, REG_CARVE_BASE, 32'(models[c].cfg_base));
      reg_check(c, REG_CARVE_BASE, 32'(models[c].cfg_base), 32'hFFFF_FFFF, "CARVE_BASE after flush");
      models[c].enabled = 1;
      models[c].expect_closed = 0;
      reg_write(c, REG_CTRL, 1);
      reg_write(c, REG_CTRL, 32'h1);
      reg_check(c, REG_CTRL, 1, 32'h3, "CTRL with FLUSH written 0");
    end
    wait_idle();

    // counters clear on write, the failure log clears on a written bit 31 only, STATUS bit 3 likewise
    for (int c = 0; c < CHANNELS; c++) begin
      inject_fault(c, group_address(c, 0, 12, c), 128'd1 << (9 * c));
      push_read(c, group_address(c, 0, 12, c));
    end
    wait_idle();

    // an address error is logged at issue, so it goes only after the corrected read has been answered
    for (int c = 0; c < CHANNELS; c++) begin
      push_read(c, models[c].carve_base() + 40'h80);
      push_read(c, group_address(c, 0, 13, c));
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      check_counters(c);
      check_fail_log(c, 1);
      reg_write(c, REG_FAIL_ADDR, 32'hFFFF_FFFF);
      reg_write(c, REG_FAIL_INFO, 32'h7FFF_FFFF);
      check_fail_log(c, 1);
      reg_write(c, REG_CORR_COUNT, 32'h1234);
      models[c].corr_count = 0;
      check_counters(c);
      reg_write(c, REG_ADDR_ERR_COUNT, 32'hFFFF_FFFF);
      models[c].addr_err_count = 0;
      check_counters(c);
      clear_fail_log(c);
      check_fail_log(c, 1);
      reg_write(c, REG_STATUS, 32'hFFFF_FFF7);
      check_status(c, 5'b10001, 5'b11101, "after writing its read-only bits");
    end
    wake_all();
    for (int c = 0; c < CHANNELS; c++)
      models[c].spurious_now = 1;
    mclk_cycles(30);
    for (int c = 0; c < CHANNELS; c++) begin
      check_status(c, 5'b11001, 5'b11111, "after a spurious response");
      reg_write(c, REG_STATUS, 0);
      check_status(c, 5'b01000, 5'b01000, "after writing 0 to the spurious flag");
      reg_write(c, REG_STATUS, 32'h8);
      check_status(c, 5'b00000, 5'b01000, "after clearing the spurious flag");
      push_random(c, 30);
    end
    final_checks();

    // scan shift, then both resets, and the block works as before
    scan_shift(40);
    pulse_resets(0);
    repeat (4) @(pclk_drive);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_check(c, REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after shift and reset");
      reg_check(c, REG_CARVE_BASE, 0, 32'hFFFF_FFFF, "CARVE_BASE after shift and reset");
    end
    configure_all(1);
    for (int c = 0; c < CHANNELS; c++)
      push_random(c, 30);
    final_checks();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "miss": test_miss();
      "partial": test_partial();
      "errors": test_errors();
      "sleep": test_sleep();
      "flush": test_flush();
      "mreset": test_mreset();
      "preset": test_preset();
      "resets": test_resets();
      "registers": test_registers();
      "flush_race": test_flush_race();
      "stray_beat": test_stray_beat();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // A test that follows another in the same run starts from both resets, a new memory image and
  // the bench's default settings
  task automatic fresh_start();
    if (!models[0].powered) begin
      power_on();
      return;
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      set_backpressure(c, 0, 100, 100, 0, 20, 20);
      set_faults(c, 0, 0, 0, 0, 0);
      models[c].refresh_enable = 0;
      models[c].refresh_enter_now = 0;
      models[c].refresh_leave_now = 0;
      models[c].response_force = -1;
      models[c].hold_returns = 0;
      models[c].spurious_now = 0;
      models[c].stale_response = 0;
      models[c].wake_low_in_reset = 0;
      models[c].check_writebacks = 0;
      models[c].asleep_known = 0;
      sleep_watch[c] = 0;
      flush_watch[c] = 0;
    end
    default_profile();
    set_default_bases();
    mid_mclk();
    pulse_resets(0);
    repeat (3) @(pclk_drive);
    for (int c = 0; c < CHANNELS; c++)
      models[c].expect_closed = 1;
  endtask

  task automatic wait_cycle(longint target, string what);
    if (cycle >= target)
      fail($sformatf("%s: mclk cycle %0d is already past (now %0d)", what, target, cycle));
    while (cycle < target)
      @(mclk_sample);
  endtask

  // We start each racing CTRL write at one phase of mclk against pclk, so the write reaches the
  // partition at the same number of mclk edges from the start every time.
  task automatic align_to_pclk();
    real phase;
    do begin
      @(pclk_drive);
      phase = $realtime - mclk_rise_time;
    end while (phase < 0.1 * period_ns || phase > 0.65 * period_ns);
  endtask

  // The last open edge before the flush closes the port: the open cycle followed by the long
  // closed stretch. A sleep request of two cycles closes it only briefly.
  function automatic longint race_last_open(longint from);
    foreach (race_open[i]) begin
      if (race_open[i] < from)
        continue;
      if (i + 1 >= race_open.size() || race_open[i + 1] > race_open[i] + 12)
        return race_open[i];
    end
    return -1;
  endfunction

  // Beats raced against a FLUSH write on channel 5, at the last edge at which fab_req_ready is
  // high (edge n). Every variant is built again until its beat lands exactly there.
  localparam int RACE_CHANNEL = 5;
  localparam bit [39:0] RACE_LINE = 40'h1_D200;
  localparam bit [127:0] RACE_DATA = 128'ha71d85ef5f768d08_1acd59a577cb630b;
  localparam int RACE_FLUSH_POLLS = 40;

  longint race_lead;

  task automatic race_flush_poll(int c, string what, real closed_from, output bit done, output real busy_until,
                                 output int writebacks_seen, input int writebacks_before);
    bit [31:0] value;
    int polls;
    longint start;
    real started;
    start = cycle;
    polls = 0;
    busy_until = closed_from;
    do begin
      started = $realtime;
      reg_read(c, REG_CTRL, value);
      if (value[1])
        busy_until = started;
      polls++;
    end while (value[1] && polls < RACE_FLUSH_POLLS);
    done = !value[1];
    writebacks_seen = models[c].count_writebacks - writebacks_before;
    if (!done)
      fail($sformatf("channel %0d: %s: FLUSH still reads 1 after %0d polls (%0d mclk cycles), fab_req_ready %b",
                     c, what, polls, cycle - start, fab_req_ready[c]));
  endtask

  // The beat is first offered at target. With short_sleep, ctl_wake and fab_req_valid are
  // sampled low together at target - 4 and target - 3, so the port closes for the sleep request,
  // opens again for edge n alone, and the beat, offered from target - 2, is taken there.
  task automatic race_beat(bit [39:0] addr, bit write, bit [15:0] wstrb, bit short_sleep, longint target, string what);
    int c;
    longint offer;
    c = RACE_CHANNEL;
    offer = short_sleep ? target - 2 : target;
    if (short_sleep) begin
      wait_cycle(target - 6, what);
      @(mclk_drive);
      models[c].wake_dip = 2;
    end
    wait_cycle(offer - 2, what);
    @(mclk_drive);
    push(c, addr, write, RACE_DATA, wstrb);
  endtask

  // One try: FLUSH is written from an aligned start, the beat (if any) is put on fab_req so that
  // it is first offered at start + lead, and a two-cycle sleep request may come just before.
  // Returns the edge n seen at the port and the edge the beat was taken.
  task automatic race_try(string name, bit [39:0] addr, bit write, bit [15:0] wstrb, bit short_sleep,
                          output longint start, output longint edge_n, output longint taken, output bit late);
    int c;
    longint target;
    longint apb_done;
    longint written_before;
    int writebacks_before;
    int writebacks_seen;
    int writebacks_due;
    bit done;
    real closed_from;
    real busy_until;
    string what;
    c = RACE_CHANNEL;
    what = {"flush race, ", name};
    writebacks_before = models[c].count_writebacks;
    models[c].accept_cycle = -1;
    race_open.delete();
    race_channel = c;
    race_watch = 1;
    flush_watch_begin(c);

    align_to_pclk();
    start = cycle;
    target = start + race_lead;
    fork
      begin
        reg_write(c, REG_CTRL, 32'h3);
        closed_from = u_apb.done_time + 1.0;
        apb_done = cycle;
      end
      if (addr != 0)
        race_beat(addr, write, wstrb, short_sleep, target, what);
    join
    written_before = cycle;

    race_flush_poll(c, what, closed_from, done, busy_until, writebacks_seen, writebacks_before);
    edge_n = race_last_open(start);
    taken = models[c].accept_cycle;
    late = taken > apb_done;
    writebacks_due = addr != 0 ? 4 : 0;
    if (done) begin
      flush_watch_end(c, closed_from, busy_until, 0);
      if (writebacks_seen != writebacks_due && !late)
        fail($sformatf("channel %0d: %s: FLUSH read 0 after %0d writeback beats on ctl_req, expected %0d",
                       c, what, writebacks_seen, writebacks_due));
      if (!late)
        check_status(c, 5'b00000, 5'b10100, $sformatf("after %s", what));
      // the port opens again once the flush is over
      wait_cycle(cycle + 40, what);
      if (race_open.size() == 0 || race_open[race_open.size() - 1] < cycle - 30)
        fail($sformatf("channel %0d: %s: fab_req_ready stayed low after FLUSH read 0", c, what));
    end else begin
      flush_watch[c] = 0;
    end
    if (short_sleep && edge_n > 0)
      foreach (race_open[i])
        if (race_open[i] == edge_n - 1 || race_open[i] == edge_n - 2)
          fail($sformatf("channel %0d: %s: fab_req_ready was high at edge %0d, so the sleep request did not close the port",
                         c, what, race_open[i]));
    race_watch = 0;
    wait_idle(2000, 8'd1 << c);
    if (done && models[c].idle()) begin
      void'(models[c].check_carve(written_before));
      if (write) begin
        push_read(c, addr);
        wait_idle(2000, 8'd1 << c);
      end
    end else begin
      // A hung channel would fail every later case for the same reason, so we reset it.
      note($sformatf("%s: channel %0d hangs, mclk reset before the next case", what, c));
      mid_mclk();
      mclk_reset(1);
      configure_all(1);
    end
  endtask

  // Flush against a beat at the last open edge (flush_race)
  task automatic test_flush_race();
    int c;
    longint start;
    longint edge_n;
    longint taken;
    bit late;
    bit hit;
    bit [39:0] addr [6];
    bit write [6];
    bit [15:0] wstrb [6];
    bit short_sleep [6];
    string names [6];
    c = RACE_CHANNEL;
    fresh_start();
    for (int k = 0; k < CHANNELS; k++)
      set_backpressure(k, 0, 100, 100, 0, 12, 12);
    models[c].set_base(28'h1_0000);
    models[c].reinitialize();
    configure_all();

    // calibration: the flush of an empty bank shows edge n at the port
    race_lead = 0;
    race_try("calibration", 0, 0, 0, 0, start, edge_n, taken, late);
    race_lead = edge_n - start;
    note($sformatf("flush race: the port is last open %0d mclk cycles after the aligned start", race_lead));

    names = '{"full write", "read hit", "read miss", "partial write", "short sleep, read", "short sleep, full write"};
    addr = '{RACE_LINE + 40'h10, RACE_LINE + 40'h10, RACE_LINE + 40'h200, RACE_LINE + 40'h10, RACE_LINE + 40'h30, RACE_LINE + 40'h10};
    write = '{1, 0, 0, 1, 0, 1};
    wstrb = '{16'hFFFF, 16'h0000, 16'h0000, 16'h0F3C, 16'h0000, 16'hFFFF};
    short_sleep = '{0, 0, 0, 0, 1, 1};
    for (int variant = 0; variant < 6; variant++) begin
      hit = 0;
      for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
        // the ECC line of RACE_LINE is filled, valid and dirty, and nothing else is queued
        for (int b = 0; b < 4; b++)
          push_write(c, RACE_LINE + 40'(16 * b), 16'hFFFF);
        wait_idle(2000, 8'd1 << c);
        models[c].check_writebacks = 1;
        race_try(names[variant], addr[variant], write[variant], wstrb[variant], short_sleep[variant], start, edge_n, taken, late);
        models[c].check_writebacks = 0;
        hit = taken == edge_n;
        if (edge_n > start)
          race_lead = edge_n - start;
        if (hit)
          note($sformatf("flush race, %s: beat taken at edge %0d, the last open edge", names[variant], taken));
        else
          note($sformatf("flush race, %s: beat taken at edge %0d, port last open at edge %0d, built again", names[variant],
                         taken, edge_n));
      end
      if (!hit)
        fail($sformatf("channel %0d: flush race, %s: the beat never met the last open edge", c, names[variant]));
    end
    final_checks();
  endtask

  // A controller beat with no read outstanding while a read waits at ctl_req (stray_beat). Five
  // reads of a cached line go out, the scheduler then holds ctl_req_ready low with read B
  // waiting, returns all five beats while fab_rsp_ready is low, offers one beat more and lets B
  // go on the edge after it or on the same edge. B misses in variants 2 and 3, so its first beat
  // on ctl_req is the fill of ECC word 0.
  task automatic test_stray_beat();
    bit [39:0] line [CHANNELS];
    bit [39:0] read_b [CHANNELS];
    bit [39:0] fill_word;
    bit same_edge;
    bit missed;
    bit waiting;
    longint start;
    string what;
    fresh_start();
    for (int c = 0; c < CHANNELS; c++)
      set_backpressure(c, 0, 100, 100, 0, 12, 12);
    configure_all();

    for (int c = 0; c < CHANNELS; c++) begin
      line[c] = group_address(c, 0, 2, 0);
      push_read(c, line[c]);
    end
    wait_idle();

    for (int variant = 0; variant < 4; variant++) begin
      same_edge = variant[0];
      missed = variant[1];
      if (same_edge)
        what = "stray beat on the edge of read B";
      else
        what = "stray beat one edge before read B";
      if (missed)
        what = {what, ", which misses"};
      for (int c = 0; c < CHANNELS; c++) begin
        read_b[c] = missed ? group_address(c, 1 + variant, 9, 4) : line[c] + 40'h10;
        models[c].response_force = 0;
        models[c].stray_same_edge = same_edge;
        models[c].stray_saw_low = 0;
        models[c].stray_taken_cycle = -1;
        models[c].stray_request_cycle = -1;
        models[c].stray_reads = 5;
        models[c].stray_state = STRAY_COUNTING;
        for (int b = 0; b < 4; b++)
          push_read(c, line[c] + 40'(16 * b));
        push_read(c, line[c]);
        push_read(c, read_b[c]);
      end

      // fab_rsp_ready rises a few cycles after B's request has gone
      start = cycle;
      do begin
        @(mclk_sample);
        waiting = 0;
        for (int c = 0; c < CHANNELS; c++)
          if (models[c].stray_state != STRAY_TAKEN || models[c].stray_request_cycle < 0)
            waiting = 1;
      end while (waiting && cycle - start < 400);
      mclk_cycles(5);
      for (int c = 0; c < CHANNELS; c++)
        models[c].response_force = -1;
      wait_idle(3000);

      for (int c = 0; c < CHANNELS; c++) begin
        if (models[c].stray_state != STRAY_TAKEN) begin
          fail($sformatf("channel %0d: %s: the stray beat was never taken", c, what));
        end else if (models[c].stray_request_cycle != models[c].stray_taken_cycle + (same_edge ? 0 : 1)) begin
          fail($sformatf("channel %0d: %s: stray beat taken at edge %0d and the next ctl_req at edge %0d, so the case was not built",
                         c, what, models[c].stray_taken_cycle, models[c].stray_request_cycle));
        end
        fill_word = {models[c].ecc_line(read_b[c][39:4]), 2'b00, 4'h0};
        if (missed && models[c].stray_request_addr != fill_word)
          fail($sformatf("channel %0d: %s: the first ctl_req after the stray beat was %h, not the fill of %h",
                         c, what, models[c].stray_request_addr, fill_word));
        else if (!missed && models[c].stray_request_addr != read_b[c])
          fail($sformatf("channel %0d: %s: the first ctl_req after the stray beat was %h, not read B of %h",
                         c, what, models[c].stray_request_addr, read_b[c]));
        models[c].stray_state = STRAY_OFF;
        check_status(c, 5'b01001, 5'b01001, $sformatf("after a %s", what));
        reg_write(c, REG_STATUS, 32'h8);
        check_status(c, 5'b00001, 5'b01001, $sformatf("after clearing the flag of a %s", what));
      end
      note($sformatf("%s: on channel 0 the stray beat is taken at edge %0d and ctl_req moves at edge %0d", what,
                     models[0].stray_taken_cycle, models[0].stray_request_cycle));

      // every beat whose check bytes share the filled word decodes against them
      if (missed) begin
        for (int c = 0; c < CHANNELS; c++)
          for (int b = 0; b < 8; b++)
            push_read(c, {read_b[c][39:9], 9'h0} + 40'(16 * b));
        wait_idle(3000);
      end
    end
    final_checks();
  endtask

  // The tester stops mclk and pclk while scan_en changes, and shifts at 10 ns
  task automatic scan_shift(int cycles);
    clocks_stopped = 1;
    wait (mclk_parked && pclk_parked);
    #5.0;
    scan_en = 1;
    #5.0;
    repeat (cycles) begin
      scan_in = 36'(random.next());
      #5.0;
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
    end
    #5.0;
    scan_en = 0;
    scan_in = 0;
    #5.0;
    clocks_stopped = 0;
  endtask

  initial begin
    mrst_n = 1;
    presetn = 1;
    scan_clk = 0;
    scan_en = 0;
    scan_in = 0;
    clocks_stopped = 0;
    reset_check_on = 0;
    edges_after_release = RELEASE_EDGES;
    mrst_release_pclk = 0;
    mrst_release_time = 0.0;
    mclk_rise_time = 0.0;
    stale_first_edge = 0;
    preset_fabric_beats = 0;
    preset_controller_beats = 0;
    wake_worst = 0;
    wake_count = 0;
    throughput = 0.0;
    throughput_measured = 0;
    finishing = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(64'(seed) ^ 64'h1234_5678);
    build_code();
    for (int c = 0; c < CHANNELS; c++)
      models[c] = new(c, 64'(seed) * 64'd1000003 + 64'(test_name.len()));
    default_profile();
    set_default_bases();
    check_own_code();
    fork
      begin
        #10.0;
        reset_check_on = 1;
      end
    join_none
    $display("run %s seed %0d, mclk period %0.3f ns", test_name, seed, period_ns);
    // One call site, because the simulator copies every test into each call of run_test
    run_names.push_back(test_name);
    if ($value$plusargs("then=%s", then_name))
      run_names.push_back(then_name);
    foreach (run_names[i]) begin
      if (i > 0)
        $display("run %s continues with %s", test_name, run_names[i]);
      run_test(run_names[i]);
    end
    finish_run();
  end

endmodule
