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
  input  logic        read_arrived,
  output logic        none_sent,

  output logic        full,
  output logic        empty
);

  localparam logic [1:0] KIND_LOCAL = 2'd3;
  localparam int ENTRY_WIDTH = 2 + 16 + 1 + 33;

  logic [ENTRY_WIDTH-1:0] entry [64];
  logic [63:0]            write_sel;
  logic [63:0]            read_sel;
  logic [63:0]            next_sel;
  logic [63:0]            after_sel;
  logic [63:0]            local_entry;
  logic [ENTRY_WIDTH-1:0] head_or;
  logic [6:0]             count;
  logic [6:0]             sent_count;

  // Entries
  // The pointers are one-hot, so each entry is written and read by its own select bit; a binary
  // pointer fanned out to the whole 64 x 52 array and missed the clock at placement.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (push && write_sel[i]) begin
        entry[i] <= {push_kind, push_check, push_slot, push_addr};
        local_entry[i] <= (push_kind == KIND_LOCAL);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sel <= 64'd1;
      read_sel <= 64'd1;
      count <= 7'd0;
    end else begin
      if (push) begin
        write_sel <= {write_sel[62:0], write_sel[63]};
      end
      if (pop) begin
        read_sel <= {read_sel[62:0], read_sel[63]};
      end
      if (push && !pop) begin
        count <= count + 7'd1;
      end else if (pop && !push) begin
        count <= count - 7'd1;
      end
    end
  end

  always_comb begin
    head_or = '0;
    for (int i = 0; i < 64; i++) begin
      head_or = head_or | (entry[i] & {ENTRY_WIDTH{read_sel[i]}});
    end
  end

  assign {head_kind, head_check, head_slot, head_addr} = head_or;
  assign head_valid = (count != 7'd0);
  assign full = (count == 7'd64);
  assign empty = !head_valid;

  // The two entries behind the head, for holding responses back ahead of LOCAL beats
  assign next_sel = {read_sel[62:0], read_sel[63]};
  assign after_sel = {read_sel[61:0], read_sel[63:62]};
  assign next_local = (count >= 7'd2) && |(local_entry & next_sel);
  assign after_local = (count >= 7'd3) && |(local_entry & after_sel);

  // Reads on the controller port whose beat has not arrived
  // read_sent is the registered ctl_req handshake of a read, so a read is outstanding from the
  // edge after its handshake. none_sent is judged at each ctl_rsp handshake (read_arrived is
  // a handshake that found a read outstanding), so a beat that arrives while no read is
  // outstanding is spurious however many answered beats still wait inside the channel.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= 7'd0;
    end else if (read_sent && !read_arrived) begin
      sent_count <= sent_count + 7'd1;
    end else if (read_arrived && !read_sent) begin
      sent_count <= sent_count - 7'd1;
    end
  end

  assign none_sent = (sent_count == 7'd0) && !read_sent;

endmodule
