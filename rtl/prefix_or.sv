// Inclusive prefix OR in log depth: result[i] is the OR of value[i:0].
module prefix_or #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] result
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] stage [0:LEVELS];

  assign stage[0] = value;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_merge
        assign stage[level + 1][bit_index] = stage[level][bit_index] | stage[level][bit_index - (1 << level)];
      end else begin : g_pass
        assign stage[level + 1][bit_index] = stage[level][bit_index];
      end
    end
  end

  assign result = stage[LEVELS];

endmodule
