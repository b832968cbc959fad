// Flush walk of one cache bank.
// Once no operation, miss-buffer entry or memory request is left, the walk visits the 64
// lines in order and hands each dirty one to the memory request port as a writeback job.
// After the last line every valid bit is cleared, and the walk ends when the last writeback
// has left on cb_mem.
module iecc_bank_flush (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       flush_start,
  output logic       flush_busy,

  input  logic       quiet,
  input  logic       line_dirty,
  output logic [5:0] line,

  output logic       request,
  input  logic       taken,
  input  logic       writeback_done,
  input  logic       memory_busy,
  output logic       invalidate
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] QUIET = 3'd1;
  localparam logic [2:0] SCAN  = 3'd2;
  localparam logic [2:0] WRITE = 3'd3;
  localparam logic [2:0] CLEAR = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;

  logic [2:0] state;
  logic [2:0] state_next;
  logic       last_line;
  logic       step;
  logic       written;

  assign last_line  = line == 6'd63;
  assign request    = state == SCAN && line_dirty;
  assign written    = state == WRITE && writeback_done;
  assign invalidate = state == CLEAR;
  assign step       = (state == SCAN && !line_dirty) || written;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (flush_start) begin
          state_next = QUIET;
        end
      end
      QUIET: begin
        if (quiet) begin
          state_next = SCAN;
        end
      end
      SCAN: begin
        if (taken) begin
          state_next = WRITE;
        end else if (step && last_line) begin
          state_next = CLEAR;
        end
      end
      WRITE: begin
        if (written) begin
          state_next = last_line ? CLEAR : SCAN;
        end
      end
      CLEAR: begin
        state_next = DRAIN;
      end
      default: begin
        if (!memory_busy) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      flush_busy <= 1'b0;
      line       <= '0;
    end else begin
      state      <= state_next;
      flush_busy <= state_next != IDLE;
      if (state == QUIET) begin
        line <= '0;
      end else if (step) begin
        line <= line + 6'd1;
      end
    end
  end

endmodule
