// Controller request arbiter.
// One beat per cycle goes to the controller port: bank memory requests first (with the
// carve-out address formed here), then RMW merged writes, then the queue head. The head
// waits for its lookup result, for room in the read tracker, and while an RMW that has
// read the same beat has not finished both its merged write and its merge.
module iecc_issue (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [27:0]         cfg_base,
  input  logic                drain_done,

  input  logic                head_valid,
  input  logic [39:4]         head_addr,
  input  logic                head_write,
  input  logic                head_partial,
  input  logic                head_addr_error,
  input  logic                head_shares,
  input  logic                head_rmw_slot,
  input  logic [127:0]        head_data,
  input  logic [15:0]         head_strb,
  output logic                head_pop,

  input  logic                result_valid,
  input  logic [63:0]         result_check,
  output logic                result_take,

  input  logic [1:0]          rmw_busy,
  input  logic [1:0]          rmw_read_issued,
  input  logic [1:0]          rmw_merged,
  input  logic [1:0]          rmw_write_issued,
  input  logic [1:0][36:4]    rmw_addr,
  input  logic [1:0][127:0]   rmw_data,
  output logic [1:0]          read_issue_pulse,
  output logic [1:0]          write_issue_pulse,

  input  logic                tracker_full,
  output logic                track_push,
  output logic [1:0]          track_kind,
  output logic [15:0]         track_check,
  output logic                track_slot,
  output logic [36:4]         track_addr,
  output logic                read_sent,

  output logic                addr_error_event,
  output logic [39:0]         addr_error_addr,

  input  logic                cb_mem_valid,
  output logic                cb_mem_ready,
  input  logic                cb_mem_write,
  input  logic [4:0]          cb_mem_set,
  input  logic [22:0]         cb_mem_tag,
  input  logic [1:0]          cb_mem_word,
  input  logic [127:0]        cb_mem_wdata,

  output logic                ctl_req_valid,
  input  logic                ctl_req_ready,
  output logic [39:0]         ctl_req_addr,
  output logic                ctl_req_write,
  output logic [127:0]        ctl_req_wdata,
  output logic [15:0]         ctl_req_wstrb,

  output logic                mem_empty,
  output logic                request_empty
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_RMW = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;
  localparam logic [1:0] KIND_LOCAL = 2'd3;

  localparam int MEM_WIDTH = 1 + 5 + 23 + 2 + 128;
  localparam int REQUEST_WIDTH = 40 + 1 + 128 + 16;

  logic                     ring_valid;
  logic                     ring_take;
  logic                     ring_empty;
  logic [MEM_WIDTH-1:0]     ring_data;
  logic                     ring_write;
  logic [4:0]               ring_set;
  logic [22:0]              ring_tag;
  logic [1:0]               ring_word;
  logic [127:0]             ring_wdata;

  logic                     mem_valid;
  logic                     mem_write;
  logic [39:0]              mem_addr;
  logic [127:0]             mem_wdata;

  logic                     send_ready;
  logic                     mem_go;
  logic [1:0]               write_pending;
  logic                     write_slot;
  logic                     rmw_go;

  logic [1:0]               head_beat;
  logic                     head_read;
  logic                     head_rmw;
  logic                     head_full_write;
  logic                     needs_result;
  logic                     records;
  logic [1:0]               hazard;
  logic                     head_go;
  logic [63:0]              last_result;
  logic [15:0]              beat_check;

  logic                     send_valid;
  logic [REQUEST_WIDTH-1:0] send_data;

  // Bank memory requests
  iecc_input_ring #(
    .WIDTH(MEM_WIDTH)
  ) u_mem_ring (
    .clk      (clk),
    .rst_n    (rst_n),
    .open     (!drain_done),
    .in_valid (cb_mem_valid),
    .in_ready (cb_mem_ready),
    .in_data  ({cb_mem_write, cb_mem_set, cb_mem_tag, cb_mem_word, cb_mem_wdata}),
    .out_valid(ring_valid),
    .out_data (ring_data),
    .out_take (ring_take),
    .empty    (ring_empty),
    .full     ()
  );

  assign {ring_write, ring_set, ring_tag, ring_word, ring_wdata} = ring_data;

  // Carve-out address register: carve_base + ({tag, set} << 6) + (word << 4)
  assign ring_take = ring_valid && (!mem_valid || mem_go);

  always_ff @(posedge clk) begin
    if (ring_take) begin
      mem_write <= ring_write;
      mem_addr[39:12] <= cfg_base + {6'd0, ring_tag[22:1]};
      mem_addr[11:0] <= {ring_tag[0], ring_set, ring_word, 4'h0};
      mem_wdata <= ring_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
    end else if (ring_take) begin
      mem_valid <= 1'b1;
    end else if (mem_go) begin
      mem_valid <= 1'b0;
    end
  end

  assign mem_empty = ring_empty && !mem_valid;

  // Arbitration
  assign mem_go = send_ready && mem_valid && (mem_write || !tracker_full);

  assign write_pending = rmw_merged & ~rmw_write_issued;
  assign write_slot = !write_pending[0];
  assign rmw_go = send_ready && !mem_go && (write_pending != 2'b00);

  assign head_beat = head_addr[5:4];
  assign head_read = !head_write && !head_addr_error;
  assign head_rmw = head_partial && !head_addr_error;
  assign head_full_write = head_write && !head_partial && !head_addr_error;
  assign needs_result = (head_read && !head_shares) || head_rmw;
  assign records = !head_write || head_rmw;

  for (genvar s = 0; s < 2; s++) begin : gen_hazard
    assign hazard[s] = rmw_busy[s] && rmw_read_issued[s] && (rmw_addr[s] == head_addr[36:4]);
  end

  assign head_go = head_valid && !mem_go && !rmw_go
                   && (head_addr_error || (hazard == 2'b00))
                   && (!needs_result || result_valid)
                   && (!records || !tracker_full)
                   && (head_addr_error || send_ready);

  assign head_pop = head_go;
  assign result_take = head_go && needs_result;

  for (genvar s = 0; s < 2; s++) begin : gen_pulse
    assign read_issue_pulse[s] = head_go && head_rmw && (head_rmw_slot == s);
    assign write_issue_pulse[s] = rmw_go && (write_slot == s);
  end

  // Check bytes of the beat: bytes 2b and 2b+1 of the line's eight
  always_ff @(posedge clk) begin
    if (head_go && head_read && !head_shares) begin
      last_result <= result_check;
    end
  end

  assign beat_check = head_shares ? last_result[16 * head_beat +: 16] : result_check[16 * head_beat +: 16];

  // Read tracker entry
  always_comb begin
    track_push = 1'b0;
    track_kind = KIND_DATA;
    if (mem_go && !mem_write) begin
      track_push = 1'b1;
      track_kind = KIND_FILL;
    end else if (head_go && records) begin
      track_push = 1'b1;
      if (head_addr_error) begin
        track_kind = KIND_LOCAL;
      end else if (head_rmw) begin
        track_kind = KIND_RMW;
      end else begin
        track_kind = KIND_DATA;
      end
    end
  end

  assign track_check = beat_check;
  assign track_slot = head_rmw_slot;
  assign track_addr = head_addr[36:4];

  // Address errors
  assign addr_error_event = head_go && head_addr_error;
  assign addr_error_addr = {head_addr, 4'h0};

  // Controller request
  assign send_valid = mem_go || rmw_go || (head_go && !head_addr_error);

  always_comb begin
    if (mem_go) begin
      send_data = {mem_addr, mem_write, mem_wdata, {16{mem_write}}};
    end else if (rmw_go) begin
      send_data = {3'b000, rmw_addr[write_slot], 4'h0, 1'b1, rmw_data[write_slot], 16'hFFFF};
    end else begin
      send_data = {head_addr, 4'h0, head_full_write, head_data, head_full_write ? head_strb : 16'h0000};
    end
  end

  iecc_output_stage #(
    .WIDTH     (REQUEST_WIDTH),
    .RESET_MASK(REQUEST_WIDTH'(1) << (128 + 16))
  ) u_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (send_valid),
    .in_ready (send_ready),
    .in_data  (send_data),
    .out_valid(ctl_req_valid),
    .out_ready(ctl_req_ready),
    .out_data ({ctl_req_addr, ctl_req_write, ctl_req_wdata, ctl_req_wstrb}),
    .empty    (request_empty)
  );

  // Reads handed to the controller, for spurious response detection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
    end else begin
      read_sent <= ctl_req_valid && ctl_req_ready && !ctl_req_write;
    end
  end

endmodule
