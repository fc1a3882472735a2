// Binary index of a one-hot vector, one reduction OR per index bit.
module onehot_encode #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      onehot,
  output logic [INDEX_BITS-1:0] index
);

  for (genvar bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin : g_bit
    logic [WIDTH-1:0] column;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      assign column[position] = onehot[position] & (((position >> bit_index) & 1) == 1);
    end

    assign index[bit_index] = |column;
  end

endmodule
