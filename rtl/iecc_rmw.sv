// Read-modify-write unit with two slots.
// A slot is taken when a partial write is accepted and holds its address, data and
// strobes. When the corrected old beat returns, the new bytes are merged in by strobe
// and both words re-encoded, with a poisoned check byte for an uncorrectable old word
// that is not wholly overwritten. The slot frees once its merged write has issued and
// its masked merge has been sent to the bank.
module iecc_rmw (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                alloc,
  input  logic                alloc_slot,
  input  logic [36:4]         alloc_addr,
  input  logic [127:0]        alloc_data,
  input  logic [15:0]         alloc_strb,

  input  logic [1:0]          lookup_sent_pulse,
  input  logic [1:0]          read_issue_pulse,
  input  logic [1:0]          write_issue_pulse,
  input  logic [1:0]          merge_sent_pulse,

  input  logic                old_valid,
  input  logic                old_slot,
  input  logic [127:0]        old_data,
  input  logic [1:0]          old_uncorrectable,

  output logic [1:0]          busy,
  output logic [1:0]          lookup_sent,
  output logic [1:0]          read_issued,
  output logic [1:0]          merged,
  output logic [1:0]          write_issued,
  output logic [1:0]          merge_sent,
  output logic [1:0][36:4]    slot_addr,
  output logic [1:0][127:0]   slot_data,
  output logic [1:0][15:0]    slot_check,

  output logic                empty
);

  logic [1:0][15:0] slot_strb;
  logic [127:0]     new_data;
  logic [15:0]      new_strb;
  logic [127:0]     merged_data;
  logic [15:0]      encoded;
  logic [15:0]      merged_check;
  logic [1:0]       poison;
  logic [1:0]       done;

  // Merge by strobe
  assign new_data = slot_data[old_slot];
  assign new_strb = slot_strb[old_slot];

  for (genvar k = 0; k < 16; k++) begin : gen_byte
    assign merged_data[8 * k +: 8] = new_strb[k] ? new_data[8 * k +: 8] : old_data[8 * k +: 8];
  end

  // Re-encode and poison
  iecc_hsiao_encode u_encode_low (
    .data (merged_data[63:0]),
    .check(encoded[7:0])
  );

  iecc_hsiao_encode u_encode_high (
    .data (merged_data[127:64]),
    .check(encoded[15:8])
  );

  // XOR with 8'h03 leaves an even-weight syndrome, which every later read reports
  // as uncorrectable
  assign poison[0] = old_uncorrectable[0] && !(&new_strb[7:0]);
  assign poison[1] = old_uncorrectable[1] && !(&new_strb[15:8]);
  assign merged_check[7:0] = encoded[7:0] ^ (poison[0] ? 8'h03 : 8'h00);
  assign merged_check[15:8] = encoded[15:8] ^ (poison[1] ? 8'h03 : 8'h00);

  // Slots
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    assign done[s] = (merge_sent[s] || merge_sent_pulse[s]) && (write_issued[s] || write_issue_pulse[s]);

    always_ff @(posedge clk) begin
      if (alloc && (alloc_slot == s)) begin
        slot_addr[s] <= alloc_addr;
        slot_strb[s] <= alloc_strb;
        slot_data[s] <= alloc_data;
      end else if (old_valid && (old_slot == s)) begin
        slot_data[s] <= merged_data;
        slot_check[s] <= merged_check;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[s] <= 1'b0;
        lookup_sent[s] <= 1'b0;
        read_issued[s] <= 1'b0;
        merged[s] <= 1'b0;
        write_issued[s] <= 1'b0;
        merge_sent[s] <= 1'b0;
      end else if (alloc && (alloc_slot == s)) begin
        busy[s] <= 1'b1;
        lookup_sent[s] <= lookup_sent_pulse[s];
        read_issued[s] <= 1'b0;
        merged[s] <= 1'b0;
        write_issued[s] <= 1'b0;
        merge_sent[s] <= 1'b0;
      end else if (busy[s]) begin
        if (done[s]) begin
          busy[s] <= 1'b0;
          merged[s] <= 1'b0;
        end else if (old_valid && (old_slot == s)) begin
          merged[s] <= 1'b1;
        end
        if (lookup_sent_pulse[s]) begin
          lookup_sent[s] <= 1'b1;
        end
        if (read_issue_pulse[s]) begin
          read_issued[s] <= 1'b1;
        end
        if (write_issue_pulse[s]) begin
          write_issued[s] <= 1'b1;
        end
        if (merge_sent_pulse[s]) begin
          merge_sent[s] <= 1'b1;
        end
      end
    end
  end

  assign empty = (busy == 2'b00);

endmodule
