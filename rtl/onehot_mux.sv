// AND-OR multiplexer with a one-hot select; each output bit is one reduction OR.
module onehot_mux #(
  parameter int WIDTH = 8,
  parameter int DATA_BITS = 8
) (
  input  logic [WIDTH-1:0]                 select,
  input  logic [WIDTH-1:0][DATA_BITS-1:0]  data,
  output logic [DATA_BITS-1:0]             result
);

  for (genvar bit_index = 0; bit_index < DATA_BITS; bit_index++) begin : g_bit
    logic [WIDTH-1:0] column;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      assign column[position] = select[position] & data[position][bit_index];
    end

    assign result[bit_index] = |column;
  end

endmodule
