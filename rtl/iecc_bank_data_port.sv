// Data macro port of one cache bank.
// A fill beat is written in the cycle it arrives on cb_fill, with the overlay laid over it,
// and every other access waits for a cycle without one. The others go in the order merge
// write, writeback read, the op's own read, then replay reads. A merge writes the word it
// read in the cycle before, straight from the macro's output with its new bytes laid over,
// and when a fill beat takes that write slot the merge reads its word again.
module iecc_bank_data_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  input  logic [7:0]   fill_address,
  input  logic [127:0] fill_data,
  input  logic         overlay_apply,
  input  logic         overlay_half,
  input  logic [63:0]  overlay_check,
  input  logic [7:0]   overlay_mask,

  input  logic         access_valid,
  input  logic         access_merge,
  input  logic [7:0]   access_address,
  input  logic [4:0]   access_id,
  input  logic         access_half,
  output logic         access_grant,

  input  logic         merge_write,
  input  logic [63:0]  merge_check,
  input  logic [7:0]   merge_mask,
  output logic         merge_write_grant,

  input  logic         writeback_read_request,
  input  logic [7:0]   writeback_read_address,
  output logic         writeback_read_grant,

  input  logic         replay_request,
  input  logic [7:0]   replay_address,
  input  logic [4:0]   replay_id,
  input  logic         replay_half,
  output logic         replay_grant,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  output logic         cb_res_valid,
  output logic [4:0]   cb_res_id,
  output logic         cb_res_hit,
  output logic [63:0]  cb_res_check,

  output logic         busy
);

  logic         port_open;
  logic [15:0]  overlay_enable;
  logic [15:0]  merge_enable;
  logic [15:0]  new_enable;
  logic [63:0]  new_bytes;
  logic [127:0] old_bytes;
  logic         stage_valid;
  logic         stage_hit;
  logic [4:0]   stage_id;
  logic         stage_half;

  // arbitration
  assign port_open            = ~fill_valid & ~merge_write;
  assign merge_write_grant    = merge_write & ~fill_valid;
  assign writeback_read_grant = port_open & writeback_read_request;
  assign access_grant         = port_open & ~writeback_read_request & access_valid;
  assign replay_grant         = port_open & ~writeback_read_request & ~access_valid & replay_request;

  assign ram_ce = fill_valid | merge_write | writeback_read_request | access_valid | replay_request;
  assign ram_we = fill_valid | merge_write;

  always_comb begin
    if (fill_valid) begin
      ram_addr = fill_address;
    end else if (merge_write || (access_valid && !writeback_read_request)) begin
      ram_addr = access_address;
    end else if (writeback_read_request) begin
      ram_addr = writeback_read_address;
    end else begin
      ram_addr = replay_address;
    end
  end

  // write data: the fill beat under the overlay, or the old word under the merge
  assign overlay_enable = {16{overlay_apply}} & (overlay_half ? {overlay_mask, 8'h00} : {8'h00, overlay_mask});
  assign merge_enable   = access_half ? {merge_mask, 8'h00} : {8'h00, merge_mask};
  assign new_enable     = fill_valid ? overlay_enable : merge_enable;
  assign new_bytes      = fill_valid ? overlay_check : merge_check;
  assign old_bytes      = fill_valid ? fill_data : ram_rdata;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      ram_wdata[8*k +: 8] = new_enable[k] ? new_bytes[8*(k%8) +: 8] : old_bytes[8*k +: 8];
    end
  end

  // read stage of lookups and replays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= (access_grant & ~access_merge) | replay_grant;
    end
  end

  always_ff @(posedge clk) begin
    stage_hit  <= access_grant;
    stage_id   <= access_grant ? access_id : replay_id;
    stage_half <= access_grant ? access_half : replay_half;
  end

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_res_valid <= 1'b0;
    end else begin
      cb_res_valid <= stage_valid;
    end
  end

  // the payload is taken every cycle and means something only with cb_res_valid
  always_ff @(posedge clk) begin
    cb_res_id    <= stage_id;
    cb_res_hit   <= stage_hit;
    cb_res_check <= stage_half ? ram_rdata[127:64] : ram_rdata[63:0];
  end

  assign busy = stage_valid | cb_res_valid;

endmodule
