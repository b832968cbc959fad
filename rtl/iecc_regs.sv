// Register file on the ungated mclk and the mclk half of the APB crossing. A request from
// pclk is taken once it has been synchronized and its address and data are copied into
// local flops. The next cycle decodes the address into one select flop per register, and
// the cycle after performs the write and the read selection from those flops, with ack
// raised at the same edge and held until req falls. Each channel has its enable,
// carve-out base, error counters, first-failure log, sticky spurious flag and the flush
// sequence that drives the bank's walk.
module iecc_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              req,
  input  logic [5:0]        req_addr,
  input  logic              req_write,
  input  logic [31:0]       req_wdata,
  output logic              ack,
  output logic [31:0]       ack_rdata,
  output logic              ack_error,
  output logic [7:0]        chan_enable,
  output logic [7:0][27:0]  chan_base,
  input  logic [7:0]        err_corr,
  input  logic [7:0]        err_uncorr,
  input  logic [7:0]        err_addr,
  input  logic [7:0]        err_fail_valid,
  input  logic [7:0][1:0]   err_fail_kind,
  input  logic [7:0][39:0]  err_fail_addr,
  input  logic [7:0]        err_spurious,
  input  logic [7:0]        asleep,
  input  logic [7:0]        any_valid,
  input  logic [7:0]        mem_busy,
  input  logic [7:0]        pm_drained,
  input  logic [7:0]        flush_busy,
  output logic [7:0]        flush_pending,
  output logic [7:0]        flush_start
);

  localparam logic [27:0] BASE_MAX = 28'h1C7_1C71;

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_CARVE_BASE = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_CORR_COUNT = 3'd3;
  localparam logic [2:0] REG_UNCORR_COUNT = 3'd4;
  localparam logic [2:0] REG_ADDR_ERR_COUNT = 3'd5;
  localparam logic [2:0] REG_FAIL_ADDR = 3'd6;
  localparam logic [2:0] REG_FAIL_INFO = 3'd7;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WALK,
    FLUSH_SETTLE
  } flush_state_t;

  logic             req_sync;
  logic             access_q;
  logic             perform_q;
  logic             ack_q;
  logic             start;
  logic [5:0]       cmd_addr_q;
  logic             cmd_write_q;
  logic [31:0]      cmd_wdata_q;
  logic             base_illegal_q;
  logic [7:0][7:0]  select_q;
  logic [31:0]      rdata_q;
  logic             error_q;
  logic [7:0]       base_locked;
  logic [7:0]       enable_refused;
  logic [7:0]       refused;
  logic [7:0][7:0]  write_ok;
  logic [7:0][31:0] chan_read;
  logic [31:0]      read_value;

  logic [7:0]       enable_q;
  logic [7:0][27:0] base_q;
  logic [7:0][15:0] corr_count_q;
  logic [7:0][15:0] uncorr_count_q;
  logic [7:0][15:0] addr_err_count_q;
  logic [7:0]       fail_valid_q;
  logic [7:0][1:0]  fail_kind_q;
  logic [7:0][39:0] fail_addr_q;
  logic [7:0]       spurious_q;
  flush_state_t [7:0] flush_state_q;
  logic [7:0][1:0]  flush_delay_q;
  logic [7:0]       flush_pending_q;
  logic [7:0]       flush_start_q;

  // Request crossing
  iecc_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign start = req_sync & ~access_q & ~perform_q & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      perform_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      access_q <= start;
      perform_q <= access_q;
      ack_q <= req_sync & (ack_q | perform_q);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cmd_addr_q <= req_addr;
      cmd_write_q <= req_write;
      cmd_wdata_q <= req_wdata;
    end
  end

  // Address decode
  // One select flop per register, high for the single perform cycle. The writes and the
  // read selection use nothing else of the address, so no decode reaches across the die
  // to the channels' registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        for (int r = 0; r < 8; r++) begin
          select_q[c][r] <= access_q & (cmd_addr_q == 6'(8 * c + r));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_q) begin
      base_illegal_q <= cmd_wdata_q[27:0] == 28'h0 || cmd_wdata_q[27:0] > BASE_MAX;
    end
  end

  // Write checks
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      base_locked[c] = enable_q[c] | any_valid[c] | mem_busy[c] | flush_pending_q[c];
      enable_refused[c] = cmd_wdata_q[0] & (base_q[c] == 28'h0);
      refused[c] = cmd_write_q & ((select_q[c][REG_CTRL] & enable_refused[c]) | (select_q[c][REG_CARVE_BASE] & (base_illegal_q | base_locked[c])));
      write_ok[c] = select_q[c] & {8{cmd_write_q}};
      write_ok[c][REG_CTRL] = select_q[c][REG_CTRL] & cmd_write_q & ~enable_refused[c];
      write_ok[c][REG_CARVE_BASE] = select_q[c][REG_CARVE_BASE] & cmd_write_q & ~base_illegal_q & ~base_locked[c];
    end
  end

  // Read data
  // Each channel's word is zero unless one of its selects is up, so the channels merge with an OR.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      chan_read[c] = {30'h0, flush_pending_q[c], enable_q[c]} & {32{select_q[c][REG_CTRL]}};
      chan_read[c] |= {4'h0, base_q[c]} & {32{select_q[c][REG_CARVE_BASE]}};
      chan_read[c] |= {27'h0, any_valid[c], spurious_q[c], flush_pending_q[c], asleep[c], enable_q[c]} & {32{select_q[c][REG_STATUS]}};
      chan_read[c] |= {16'h0, corr_count_q[c]} & {32{select_q[c][REG_CORR_COUNT]}};
      chan_read[c] |= {16'h0, uncorr_count_q[c]} & {32{select_q[c][REG_UNCORR_COUNT]}};
      chan_read[c] |= {16'h0, addr_err_count_q[c]} & {32{select_q[c][REG_ADDR_ERR_COUNT]}};
      chan_read[c] |= fail_addr_q[c][31:0] & {32{select_q[c][REG_FAIL_ADDR] & fail_valid_q[c]}};
      chan_read[c] |= {1'b1, 21'h0, fail_kind_q[c], fail_addr_q[c][39:32]} & {32{select_q[c][REG_FAIL_INFO] & fail_valid_q[c]}};
    end
  end

  always_comb begin
    read_value = '0;
    for (int c = 0; c < 8; c++) begin
      read_value |= chan_read[c];
    end
  end

  always_ff @(posedge clk) begin
    if (perform_q) begin
      rdata_q <= read_value & {32{~cmd_write_q}};
      error_q <= |refused;
    end
  end

  // Enable and base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      base_q <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (write_ok[c][REG_CTRL]) begin
          enable_q[c] <= cmd_wdata_q[0];
        end
        if (write_ok[c][REG_CARVE_BASE]) begin
          base_q[c] <= cmd_wdata_q[27:0];
        end
      end
    end
  end

  // Error counters
  // A write clears a counter, and an event in the same cycle still counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_count_q <= '0;
      uncorr_count_q <= '0;
      addr_err_count_q <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (write_ok[c][REG_CORR_COUNT]) begin
          corr_count_q[c] <= {15'h0, err_corr[c]};
        end else if (err_corr[c] && corr_count_q[c] != 16'hFFFF) begin
          corr_count_q[c] <= corr_count_q[c] + 16'd1;
        end

        if (write_ok[c][REG_UNCORR_COUNT]) begin
          uncorr_count_q[c] <= {15'h0, err_uncorr[c]};
        end else if (err_uncorr[c] && uncorr_count_q[c] != 16'hFFFF) begin
          uncorr_count_q[c] <= uncorr_count_q[c] + 16'd1;
        end

        if (write_ok[c][REG_ADDR_ERR_COUNT]) begin
          addr_err_count_q[c] <= {15'h0, err_addr[c]};
        end else if (err_addr[c] && addr_err_count_q[c] != 16'hFFFF) begin
          addr_err_count_q[c] <= addr_err_count_q[c] + 16'd1;
        end
      end
    end
  end

  // First failure log and spurious flag
  // Clearing the valid bit in the cycle of a new failure logs the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_valid_q <= '0;
      spurious_q <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (err_fail_valid[c]) begin
          fail_valid_q[c] <= 1'b1;
        end else if (write_ok[c][REG_FAIL_INFO] && cmd_wdata_q[31]) begin
          fail_valid_q[c] <= 1'b0;
        end

        if (err_spurious[c]) begin
          spurious_q[c] <= 1'b1;
        end else if (write_ok[c][REG_STATUS] && cmd_wdata_q[3]) begin
          spurious_q[c] <= 1'b0;
        end
      end
    end
  end

  // Address and kind read as zero while the log is empty, so they need no reset
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (err_fail_valid[c] && (!fail_valid_q[c] || (write_ok[c][REG_FAIL_INFO] && cmd_wdata_q[31]))) begin
        fail_kind_q[c] <= err_fail_kind[c];
        fail_addr_q[c] <= err_fail_addr[c];
      end
    end
  end

  // Flush sequence
  // The delays skip pm_drained for the two cycles (two register stages) that it takes
  // to reflect pm_flush_req, and skip flush_busy in the cycle the bank is still taking
  // flush_start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state_q <= {8{FLUSH_IDLE}};
      flush_delay_q <= '0;
      flush_pending_q <= '0;
      flush_start_q <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        flush_start_q[c] <= 1'b0;
        if (flush_delay_q[c] != 2'd0) begin
          flush_delay_q[c] <= flush_delay_q[c] - 2'd1;
        end

        case (flush_state_q[c])
          FLUSH_IDLE: begin
            if (write_ok[c][REG_CTRL] && cmd_wdata_q[1]) begin
              flush_state_q[c] <= FLUSH_DRAIN;
              flush_delay_q[c] <= 2'd2;
              flush_pending_q[c] <= 1'b1;
            end
          end
          FLUSH_DRAIN: begin
            if (flush_delay_q[c] == 2'd0 && pm_drained[c]) begin
              flush_state_q[c] <= FLUSH_WALK;
              flush_delay_q[c] <= 2'd1;
              flush_start_q[c] <= 1'b1;
            end
          end
          FLUSH_WALK: begin
            if (flush_delay_q[c] == 2'd0 && !flush_busy[c]) begin
              flush_state_q[c] <= FLUSH_SETTLE;
              flush_delay_q[c] <= 2'd2;
            end
          end
          default: begin
            if (flush_delay_q[c] == 2'd0 && pm_drained[c]) begin
              flush_state_q[c] <= FLUSH_IDLE;
              flush_pending_q[c] <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  assign ack = ack_q;
  assign ack_rdata = rdata_q;
  assign ack_error = error_q;
  assign chan_enable = enable_q;
  assign chan_base = base_q;
  assign flush_pending = flush_pending_q;
  assign flush_start = flush_start_q;

endmodule
