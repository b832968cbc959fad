// Flop-array FIFO with one-hot pointers
module iecc_chan_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             full
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [DEPTH-1:0]       write_sel;
  logic [DEPTH-1:0]       read_sel;
  logic [COUNT_WIDTH-1:0] count;
  logic [WIDTH-1:0]       head_or;

  // The pointers are one-hot so that each bit selects one entry. A binary read pointer
  // decoded here fanned out to every bit of a 64-entry array and missed the clock.
  always_comb begin
    head_or = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_or = head_or | (entry[i] & {WIDTH{read_sel[i]}});
    end
  end

  assign head = head_or;
  assign not_empty = (count != '0);
  assign full = (count == COUNT_WIDTH'(DEPTH));

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_sel[i]) begin
        entry[i] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sel <= DEPTH'(1);
      read_sel <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_sel <= {write_sel[DEPTH-2:0], write_sel[DEPTH-1]};
      end
      if (pop) begin
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
