// Two-entry receive buffer behind a registered ready
module iecc_input_ring #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0] slot_data [2];
  logic [1:0]       slot_valid;
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       bound;

  assign out_valid = slot_valid[read_ptr];
  assign out_data = slot_data[read_ptr];
  assign empty = (slot_valid == 2'b00);
  assign full = (slot_valid == 2'b11);

  // While ready is high the slot at write_ptr is free, so it captures the port every
  // cycle and only its valid bit looks at in_valid.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      slot_data[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      if (out_take) begin
        slot_valid[read_ptr] <= 1'b0;
        read_ptr <= !read_ptr;
      end
      if (in_ready && in_valid) begin
        slot_valid[write_ptr] <= 1'b1;
        write_ptr <= !write_ptr;
      end
    end
  end

  // We count a beat in every cycle ready was high, whether one came or not, so that
  // in_valid reaches only the valid bits and the write pointer.
  assign bound = 2'(slot_valid[0]) + 2'(slot_valid[1]) - 2'(out_take) + 2'(in_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open && (bound <= 2'd1);
    end
  end

endmodule
