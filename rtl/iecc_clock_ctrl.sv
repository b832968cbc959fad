// Clock control on the ungated clock. Each regional gate has one enable flop here with
// nothing after it, woken by ctl_wake, fab_req_valid or a pending flush of its channel,
// and cleared only once the partition answers pm_sleep_req with pm_idle. The cache gate
// follows the registered partition enables, so it opens one cycle after the first of them
// and closes one cycle after the last, provided no bank is busy.
module iecc_clock_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] ctl_wake,
  input  logic [7:0] fab_req_valid,
  input  logic [7:0] flush_pending,
  input  logic [7:0] pm_idle,
  input  logic [7:0] mem_busy,
  output logic [7:0] chan_enable,
  output logic       cache_enable,
  output logic [7:0] pm_sleep_req,
  output logic [7:0] pm_flush_req,
  output logic [7:0] asleep
);

  logic [7:0] wake;
  logic [7:0] en_chan_d;
  logic       en_cache_d;
  logic [7:0] en_chan_q;
  logic       en_cache_q;
  logic [7:0] asleep_q;
  logic [7:0] pm_sleep_req_q;
  logic [7:0] pm_flush_req_q;

  // Wake events
  assign wake = ctl_wake | fab_req_valid | flush_pending;

  // Enable next state
  assign en_chan_d = wake | {8{~rst_n}} | (en_chan_q & ~(pm_sleep_req_q & pm_idle));

  // We take the cache enable from the partition enable flops to keep the wake ports off
  // this path. Opening one cycle after a partition is safe because a woken partition needs
  // several edges before cb_op_valid can rise, and a sleeping one has no cb_ transfer open.
  assign en_cache_d = ~rst_n | (|en_chan_q) | (|mem_busy);

  // Reset is a term of en_chan_d, so these flops need no reset of their own. The status
  // copy is a separate flop because the enable net must load nothing but its gate.
  always_ff @(posedge clk) begin
    en_chan_q <= en_chan_d;
    en_cache_q <= en_cache_d;
    asleep_q <= ~en_chan_d;
  end

  // Sleep and flush requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pm_sleep_req_q <= '0;
      pm_flush_req_q <= '0;
    end else begin
      pm_sleep_req_q <= ~wake;
      pm_flush_req_q <= flush_pending;
    end
  end

  assign chan_enable = en_chan_q;
  assign cache_enable = en_cache_q;
  assign pm_sleep_req = pm_sleep_req_q;
  assign pm_flush_req = pm_flush_req_q;
  assign asleep = asleep_q;

endmodule
