`timescale 1ns/1ps

// DRAM and scheduler model of one channel
module iecc_tb_dram
  import iecc_tb_pkg::*;
(
  input  int           channel,
  input  bit           sample,
  input  bit           drive,
  input  bit           mrst_n,
  input  logic         ctl_req_valid,
  output bit           ctl_req_ready,
  input  logic [39:0]  ctl_req_addr,
  input  logic         ctl_req_write,
  input  logic [127:0] ctl_req_wdata,
  input  logic [15:0]  ctl_req_wstrb,
  output bit           ctl_rsp_valid,
  input  logic         ctl_rsp_ready,
  output bit [127:0]   ctl_rsp_rdata,
  output bit           ctl_wake
);

  channel_model model;
  dram_return_t entry;
  dram_return_t taken;
  dram_return_t stale;
  bit ready_next;
  bit valid_next;
  bit [127:0] data_next;
  bit wake_next;
  int idle_cycles;
  int exit_left;
  int hold_left;
  bit busy;

  initial begin
    ctl_req_ready = 0;
    ctl_rsp_valid = 0;
    ctl_rsp_rdata = 0;
    ctl_wake = 1;
    ready_next = 0;
    valid_next = 0;
    data_next = 0;
    wake_next = 1;
    idle_cycles = 0;
    exit_left = 0;
    hold_left = 0;
    busy = 0;
  end

  always @(sample) begin
    model = models[channel];

    if (!mrst_n) begin
      // the scheduler shares mrst_n and forgets its outstanding reads
      if (ctl_req_valid === 1'b1 && ctl_req_ready)
        fail($sformatf("%s: controller request offered during mclk reset", model.name()));
      if (ctl_rsp_valid && ctl_rsp_ready === 1'b1)
        fail($sformatf("%s: controller response taken during mclk reset", model.name()));
      model.returns.delete();
      model.refresh_active = 0;
      ready_next = 0;
      valid_next = 0;
      wake_next = !model.wake_low_in_reset;
      idle_cycles = 0;
      exit_left = 0;
      hold_left = 0;

      // a response left from before the reset, offered with ctl_req_ready until it is taken
      if (model.stale_response) begin
        if (!model.stale_waiting) begin
          stale = 0;
          stale.kind = RETURN_SPURIOUS;
          stale.data = model.random.wide();
          stale.due = cycle;
          model.stale_waiting = 1;
        end
        model.returns.push_back(stale);
        valid_next = 1;
        ready_next = 1;
        data_next = stale.data;
      end
    end else begin

      // request handshake
      if (ctl_req_valid === 1'b1 && ctl_req_ready) begin
        if (model.controller_request(ctl_req_addr, ctl_req_write, ctl_req_wdata, ctl_req_wstrb,
                                     model.random.range(model.latency_min, model.latency_max), entry))
          model.returns.push_back(entry);
        if (model.ready_hold_armed && !ctl_req_write && ctl_req_addr[39:4] == model.ready_hold_beat) begin
          hold_left = model.ready_hold_cycles;
          model.ready_hold_armed = 0;
        end
        if (model.stray_state >= STRAY_OFFERED && model.stray_request_cycle < 0) begin
          model.stray_request_cycle = cycle;
          model.stray_request_addr = ctl_req_addr;
        end
        if (model.stray_state == STRAY_COUNTING && !ctl_req_write && model.in_data(ctl_req_addr[39:4])) begin
          model.stray_reads--;
          if (model.stray_reads == 0)
            model.stray_state = STRAY_HOLDING;
        end
      end

      // response handshake
      if (ctl_rsp_valid && ctl_rsp_ready === 1'b1) begin
        if (model.returns.size() > 0) begin
          taken = model.returns.pop_front();
          model.controller_response(taken);
          if (model.stale_waiting && taken.kind == RETURN_SPURIOUS) begin
            model.stale_waiting = 0;
            model.stale_taken_edge = edges_after_release;
          end
          if (model.stray_state == STRAY_OFFERED && taken.kind == RETURN_SPURIOUS) begin
            model.stray_state = STRAY_TAKEN;
            model.stray_taken_cycle = cycle;
          end
        end
        valid_next = 0;
      end else begin
        valid_next = ctl_rsp_valid;
      end

      // injected response with nothing outstanding
      if (!valid_next && model.spurious_now && model.returns.size() == 0 && ctl_req_valid !== 1'b1) begin
        entry = 0;
        entry.kind = RETURN_SPURIOUS;
        entry.data = model.random.wide();
        entry.due = cycle;
        model.returns.push_back(entry);
        model.spurious_now = 0;
      end

      // Stray beat, once every read has been answered, while the next request waits at ctl_req.
      // For the same-edge case we offer it only after ctl_rsp_ready has gone low and high again,
      // so that it meets ready low once, and then raise ctl_req_ready for the edge that takes it.
      if (model.stray_state == STRAY_HOLDING && !valid_next && model.returns.size() == 0) begin
        if (!model.stray_same_edge || (model.stray_saw_low && ctl_rsp_ready === 1'b1)) begin
          entry = 0;
          entry.kind = RETURN_SPURIOUS;
          entry.data = model.random.wide();
          entry.due = cycle;
          model.returns.push_back(entry);
          model.stray_state = STRAY_OFFERED;
        end else if (ctl_rsp_ready === 1'b0) begin
          model.stray_saw_low = 1;
        end
      end

      if (!valid_next && model.returns.size() > 0 && model.returns[0].due <= cycle + 1 && !model.hold_returns &&
          !model.random.chance(model.response_gap))
        valid_next = 1;
      if (valid_next)
        data_next = model.returns[0].data;

      // Self-refresh is entered after some idle cycles or on request, and left on a request
      busy = ctl_req_valid === 1'b1 || model.returns.size() > 0 || valid_next;
      if (model.refresh_active) begin
        if (ctl_req_valid === 1'b1 || model.refresh_leave_now) begin
          model.refresh_active = 0;
          model.refresh_leave_now = 0;
          exit_left = model.refresh_exit;
          model.wake_rise_cycle = cycle;
        end
      end else begin
        idle_cycles = busy ? 0 : idle_cycles + 1;
        if ((model.refresh_enter_now && model.returns.size() == 0 && !valid_next) || model.refresh_enter_busy ||
            (model.refresh_enable && idle_cycles >= model.refresh_idle)) begin
          model.refresh_active = 1;
          model.refresh_enter_now = 0;
          model.refresh_enter_busy = 0;
          idle_cycles = 0;
        end
      end
      wake_next = !model.refresh_active;

      if (model.refresh_active || exit_left > 0) begin
        ready_next = 0;
        if (exit_left > 0)
          exit_left--;
      end else if (hold_left > 0) begin
        ready_next = 0;
        hold_left--;
      end else if (model.stray_state == STRAY_HOLDING ||
                   (model.stray_state == STRAY_OFFERED &&
                    !(model.stray_same_edge && ctl_rsp_valid && ctl_rsp_ready === 1'b0))) begin
        ready_next = 0;
      end else begin
        ready_next = model.random.chance(model.request_ready);
      end

      // a self-refresh of a few cycles, with the scheduler otherwise busy
      if (model.wake_dip > 0) begin
        wake_next = 0;
        ready_next = 0;
        model.wake_dip--;
      end
    end
  end

  // The scheduler waits for the first reset, because the ports are undefined before it.
  always @(drive) begin
    ctl_req_ready = ready_next && models[channel].powered;
    ctl_rsp_valid = valid_next && models[channel].powered;
    ctl_rsp_rdata = data_next;
    ctl_wake = wake_next;
  end

endmodule
