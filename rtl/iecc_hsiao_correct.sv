// Single-error correction and double-error detection of one 64-bit word
module iecc_hsiao_correct (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        correctable,
  output logic        uncorrectable
);

  // Same column order as iecc_hsiao_encode
  function automatic logic [511:0] column_values();
    logic [511:0] columns;
    int column;
    int ones;
    columns = '0;
    column = 0;
    for (int weight = 3; weight <= 5; weight = weight + 2) begin
      for (int value = 1; value < 256; value++) begin
        ones = 0;
        for (int j = 0; j < 8; j++) begin
          ones = ones + ((value >> j) & 1);
        end
        if (ones == weight && column < 64) begin
          columns[8 * column +: 8] = value[7:0];
          column = column + 1;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [511:0] COLUMNS = column_values();

  logic [63:0] flip;
  logic        check_bit_error;

  for (genvar i = 0; i < 64; i++) begin : gen_flip
    assign flip[i] = (syndrome == COLUMNS[8 * i +: 8]);
  end

  // A one-hot syndrome is a flipped check bit, so the data is already right
  assign check_bit_error = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);

  assign corrected = data ^ flip;
  assign correctable = (|flip) || check_bit_error;
  assign uncorrectable = (syndrome != 8'h00) && !correctable;

endmodule
