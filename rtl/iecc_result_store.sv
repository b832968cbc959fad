// Lookup results by slot, taken in slot order at issue
module iecc_result_store #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cb_res_valid,
  input  logic [4:0]  cb_res_id,
  input  logic [63:0] cb_res_check,

  input  logic        take,
  output logic        head_valid,
  output logic [63:0] head_check
);

  localparam int PTR_WIDTH = $clog2(QUEUE_DEPTH);
  localparam logic [PTR_WIDTH-1:0] LAST = PTR_WIDTH'(QUEUE_DEPTH - 1);

  logic [63:0]            check [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] valid;
  logic [PTR_WIDTH-1:0]   read_ptr;

  assign head_valid = valid[read_ptr];
  assign head_check = check[read_ptr];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (cb_res_valid && (cb_res_id == 5'(i))) begin
        check[i] <= cb_res_check;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (cb_res_valid && (cb_res_id == 5'(i))) begin
        valid[i] <= 1'b1;
      end else if (take && (read_ptr == PTR_WIDTH'(i))) begin
        valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (take) begin
      read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
    end
  end

endmodule
