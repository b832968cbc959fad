// Hsiao (72,64) check byte of one 64-bit word
module iecc_hsiao_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Column i is the i-th weight-3 byte in increasing order for i < 56, then the first
  // eight weight-5 bytes. Row j collects the data bits whose column has bit j set.
  function automatic logic [511:0] row_masks();
    logic [511:0] masks;
    int column;
    int ones;
    masks = '0;
    column = 0;
    for (int weight = 3; weight <= 5; weight = weight + 2) begin
      for (int value = 1; value < 256; value++) begin
        ones = 0;
        for (int j = 0; j < 8; j++) begin
          ones = ones + ((value >> j) & 1);
        end
        if (ones == weight && column < 64) begin
          for (int j = 0; j < 8; j++) begin
            masks[64 * j + column] = ((value >> j) & 1) == 1;
          end
          column = column + 1;
        end
      end
    end
    return masks;
  endfunction

  localparam logic [511:0] ROWS = row_masks();

  for (genvar j = 0; j < 8; j++) begin : gen_check
    assign check[j] = ^(data & ROWS[64 * j +: 64]);
  end

endmodule
