// Memory request port of one cache bank.
// Requests go out on cb_mem one job at a time: for the entry at the memory pointer its
// writeback if its victim was dirty, then its four fill reads, and during a flush the
// writeback of each dirty line the walk finds. A fill or flush job first reads the line's tag
// from the tag macro in a cycle of its own, and a writeback reads its four words from the data
// macro just in time, one per beat, straight into the request register.
module iecc_bank_writeback (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         memory_pending,
  input  logic         memory_writeback,
  input  logic [4:0]   memory_set,
  input  logic         memory_way,
  input  logic [22:0]  memory_victim_tag,
  output logic         writeback_started,
  output logic         writeback_done,
  output logic         fill_started,
  output logic         fill_issued,

  input  logic         flush_request,
  input  logic [5:0]   flush_line,
  output logic         flush_taken,

  output logic         tag_request,
  output logic [4:0]   tag_address,
  input  logic         tag_grant,
  input  logic [45:0]  tag_rdata,

  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic [127:0] ram_rdata,

  output logic         cb_mem_valid,
  input  logic         cb_mem_ready,
  output logic         cb_mem_write,
  output logic [4:0]   cb_mem_set,
  output logic [22:0]  cb_mem_tag,
  output logic [1:0]   cb_mem_word,
  output logic [127:0] cb_mem_wdata,

  output logic         busy
);

  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] FILL_TAG  = 3'd1;
  localparam logic [2:0] FLUSH_TAG = 3'd2;
  localparam logic [2:0] FILL      = 3'd3;
  localparam logic [2:0] WRITEBACK = 3'd4;
  localparam logic [2:0] FILL_READ  = 3'd5;
  localparam logic [2:0] FLUSH_READ = 3'd6;

  logic [2:0] state;
  logic [1:0] count;
  logic       line_way;
  logic       read_flight;

  logic       slot_free;
  logic       beat_held;
  logic       job_pending;
  logic       job_needs_tag;
  logic [4:0] job_set;
  logic       job_way;
  logic       start;
  logic       word_load;
  logic       beat_load;
  logic [2:0] next_word;
  logic       last_beat;

  assign slot_free = ~cb_mem_valid | cb_mem_ready;
  assign beat_held = cb_mem_valid & ~cb_mem_ready;

  // next job, a flush running only with the miss buffer empty
  assign job_pending   = flush_request | memory_pending;
  assign job_needs_tag = flush_request | ~memory_writeback;
  assign job_set       = flush_request ? flush_line[5:1] : memory_set;
  assign job_way       = flush_request ? flush_line[0] : memory_way;

  // A job starts only when the request register is empty after this edge, and a job that
  // needs its tag reads it in the next cycle from flops alone, so the tag macro pins see no
  // cb_mem handshake. The grant only says that the cycle of that read writes no tag pair.
  assign tag_request = state == FILL_READ || state == FLUSH_READ;
  assign tag_address = cb_mem_set;
  assign start       = state == IDLE && job_pending && slot_free && (!job_needs_tag || tag_grant);
  assign flush_taken = start & flush_request;

  assign writeback_started = start & ~job_needs_tag;

  // The victim's words are read only now, which is safe because its line's fill reads go
  // out after these beats, so no fill beat can overwrite a word before we read it. We read
  // the next word whenever the register will be free to take it, guessing that a ready
  // partition stays ready. A word read in vain is read again.
  assign word_load    = state == WRITEBACK && read_flight && slot_free;
  assign next_word    = {1'b0, count} + {2'b00, word_load};
  assign read_request = state == WRITEBACK && !next_word[2] && !beat_held && (!word_load || cb_mem_ready);
  assign read_address = {cb_mem_set, line_way, next_word[1:0]};

  assign beat_load      = state == FILL_TAG || (state == FILL && slot_free) || word_load;
  assign last_beat      = beat_load && count == 2'd3;
  assign writeback_done = last_beat && state == WRITEBACK;
  assign fill_started   = state == FILL_TAG;
  assign fill_issued    = last_beat && state == FILL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      read_flight <= 1'b0;
    end else begin
      read_flight <= read_request & read_grant;
      case (state)
        IDLE: begin
          if (start) begin
            state <= !job_needs_tag ? WRITEBACK : flush_request ? FLUSH_READ : FILL_READ;
          end
        end
        FILL_READ: begin
          state <= FILL_TAG;
        end
        FLUSH_READ: begin
          state <= FLUSH_TAG;
        end
        FILL_TAG: begin
          state <= FILL;
        end
        FLUSH_TAG: begin
          state <= WRITEBACK;
        end
        default: begin
          if (last_beat) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // job line and beat count
  always_ff @(posedge clk) begin
    if (start) begin
      line_way <= job_way;
    end
    if (start) begin
      count <= '0;
    end else if (beat_load) begin
      count <= count + 2'd1;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_mem_valid <= 1'b0;
      cb_mem_write <= 1'b0;
    end else if (beat_load) begin
      cb_mem_valid <= 1'b1;
      cb_mem_write <= state == WRITEBACK;
    end else if (slot_free) begin
      cb_mem_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cb_mem_set <= job_set;
    end
    if (start && !job_needs_tag) begin
      cb_mem_tag <= memory_victim_tag;
    end else if (state == FILL_TAG || state == FLUSH_TAG) begin
      cb_mem_tag <= line_way ? tag_rdata[45:23] : tag_rdata[22:0];
    end
    if (beat_load) begin
      cb_mem_word <= count;
    end
    if (word_load) begin
      cb_mem_wdata <= ram_rdata;
    end
  end

  assign busy = state != IDLE || cb_mem_valid;

endmodule
