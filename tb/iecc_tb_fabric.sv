`timescale 1ns/1ps

// Fabric master and read-response checker for one channel
module iecc_tb_fabric
  import iecc_tb_pkg::*;
(
  input  int           channel,
  input  bit           sample,
  input  bit           drive,
  input  bit           mrst_n,
  output bit           fab_req_valid,
  input  logic         fab_req_ready,
  output bit [39:0]    fab_req_addr,
  output bit           fab_req_write,
  output bit [127:0]   fab_req_wdata,
  output bit [15:0]    fab_req_wstrb,
  input  logic         fab_rsp_valid,
  output bit           fab_rsp_ready,
  input  logic [127:0] fab_rsp_rdata,
  input  logic [1:0]   fab_rsp_status
);

  channel_model model;
  request_t current;
  fabric_item_t item;
  bit valid_next;
  bit ready_next;
  int idle_left;
  bit head_seen;
  longint last_ready_low;
  expected_response_t head;
  int latency;

  initial begin
    fab_req_valid = 0;
    fab_req_addr = 0;
    fab_req_write = 0;
    fab_req_wdata = 0;
    fab_req_wstrb = 0;
    fab_rsp_ready = 0;
    current = 0;
    valid_next = 0;
    ready_next = 0;
    idle_left = 0;
    head_seen = 0;
    last_ready_low = 0;
    latency = 0;
  end

  always @(sample) begin
    model = models[channel];

    // request handshake
    if (fab_req_valid && fab_req_ready === 1'b1) begin
      if (!mrst_n)
        fail($sformatf("%s: fabric request accepted during mclk reset", model.name()));
      else if (!model.enabled)
        fail($sformatf("%s: fabric request accepted while the channel is disabled", model.name()));
      model.accept(current);
      model.accept_cycle = cycle;
      if (current.write)
        model.data_beats++;
      valid_next = 0;
    end else begin
      valid_next = fab_req_valid;
    end

    // response handshake
    if (!mrst_n)
      head_seen = 0;
    if (fab_rsp_valid === 1'b1 && model.expected.size() > 0 && !head_seen) begin
      head = model.expected[0];
      head_seen = 1;
      if (!head.local_response && model.data_return_cycle.exists(head.seq)) begin
        latency = int'(cycle - model.data_return_cycle[head.seq]);
        if (model.data_return_filled[head.seq] && last_ready_low < model.data_return_cycle[head.seq] - 16) begin
          model.hit_beats++;
          if (latency > model.hit_worst)
            model.hit_worst = latency;
          if (latency > 4)
            fail($sformatf("%s: read of %h with its check bytes cached took %0d cycles from ctl_rsp to fab_rsp",
                           model.name(), head.addr, latency));
        end
      end
    end
    if (fab_rsp_valid === 1'b1 && fab_rsp_ready) begin
      if (!mrst_n)
        fail($sformatf("%s: fabric response taken during mclk reset", model.name()));
      if (model.expected.size() == 0) begin
        fail($sformatf("%s: fabric response (data %h, status %0d) with no read outstanding",
                       model.name(), fab_rsp_rdata, fab_rsp_status));
      end else begin
        head = model.expected.pop_front();
        model.responses++;
        model.data_beats++;
        if (fab_rsp_status !== head.status || fab_rsp_rdata !== head.rdata)
          fail($sformatf("%s: read of %h returned data %h status %0d, expected %h status %0d",
                         model.name(), head.addr, fab_rsp_rdata, fab_rsp_status, head.rdata, head.status));
        if (model.data_return_cycle.exists(head.seq)) begin
          model.data_return_cycle.delete(head.seq);
          model.data_return_filled.delete(head.seq);
        end
      end
      head_seen = 0;
    end
    if (!fab_rsp_ready)
      last_ready_low = cycle;

    // next request
    if (!valid_next) begin
      if (idle_left > 0) begin
        idle_left--;
      end else if (model.fabric_queue.size() > 0) begin
        if (model.fabric_queue[0].idle > 0) begin
          idle_left = model.fabric_queue[0].idle - 1;
          model.fabric_queue[0].idle = 0;
        end else if (!model.random.chance(model.request_gap)) begin
          item = model.fabric_queue.pop_front();
          current = item.request;
          valid_next = 1;
          model.request_rise_cycle = cycle;
        end
      end
    end

    // next response ready
    if (model.response_force >= 0)
      ready_next = model.response_force[0];
    else
      ready_next = model.random.chance(model.response_ready);
  end

  // The fabric waits for the first reset, because the ports are undefined before it.
  always @(drive) begin
    fab_req_valid = valid_next && models[channel].powered;
    fab_req_addr = current.addr;
    fab_req_write = current.write;
    fab_req_wdata = current.wdata;
    fab_req_wstrb = current.wstrb;
    fab_rsp_ready = ready_next && models[channel].powered;
  end

endmodule
