// Lowest set bit of a request vector as a one-hot grant, built on a log-depth prefix OR.
module priority_pick #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] prefix [0:LEVELS];

  // PREFIX OR OF LOWER BITS
  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_merge
        assign prefix[level + 1][bit_index] = prefix[level][bit_index] | prefix[level][bit_index - (1 << level)];
      end else begin : g_pass
        assign prefix[level + 1][bit_index] = prefix[level][bit_index];
      end
    end
  end

  // GRANT
  assign grant[0] = request[0];

  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_grant
    assign grant[bit_index] = request[bit_index] & ~prefix[LEVELS][bit_index - 1];
  end

  assign any = prefix[LEVELS][WIDTH - 1];

endmodule
