// Outstanding controller reads in issue order
module iecc_read_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [1:0]  push_kind,
  input  logic [15:0] push_check,
  input  logic        push_slot,
  input  logic [36:4] push_addr,

  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [15:0] head_check,
  output logic        head_slot,
  output logic [36:4] head_addr,
  output logic        next_local,
  output logic        after_local,

  input  logic        read_sent,
  input  logic        read_answered,
  output logic        none_sent,

  output logic        full,
  output logic        empty
);

  localparam logic [1:0] KIND_LOCAL = 2'd3;
  localparam int ENTRY_WIDTH = 2 + 16 + 1 + 33;

  logic [ENTRY_WIDTH-1:0] entry [64];
  logic [5:0]             write_ptr;
  logic [5:0]             read_ptr;
  logic [5:0]             next_ptr;
  logic [5:0]             after_ptr;
  logic [6:0]             count;
  logic [6:0]             sent_count;

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= {push_kind, push_check, push_slot, push_addr};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      count <= 7'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 6'd1;
      end
      if (push && !pop) begin
        count <= count + 7'd1;
      end else if (pop && !push) begin
        count <= count - 7'd1;
      end
    end
  end

  assign {head_kind, head_check, head_slot, head_addr} = entry[read_ptr];
  assign head_valid = (count != 7'd0);
  assign full = (count == 7'd64);
  assign empty = !head_valid;

  // The two entries behind the head, for holding responses back ahead of LOCAL beats
  assign next_ptr = read_ptr + 6'd1;
  assign after_ptr = read_ptr + 6'd2;
  assign next_local = (count >= 7'd2) && (entry[next_ptr][ENTRY_WIDTH-1 -: 2] == KIND_LOCAL);
  assign after_local = (count >= 7'd3) && (entry[after_ptr][ENTRY_WIDTH-1 -: 2] == KIND_LOCAL);

  // Reads on the controller port that are still unanswered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= 7'd0;
    end else if (read_sent && !read_answered) begin
      sent_count <= sent_count + 7'd1;
    end else if (read_answered && !read_sent) begin
      sent_count <= sent_count - 7'd1;
    end
  end

  assign none_sent = (sent_count == 7'd0);

endmodule
