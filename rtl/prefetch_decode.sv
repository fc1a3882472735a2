// Ring number to one-hot vector through two predecoded groups.
module prefetch_decode (
  input  logic         valid,
  input  logic [6:0]   index,
  output logic [127:0] onehot
);

  logic [7:0]  low;
  logic [15:0] high;

  for (genvar value = 0; value < 8; value++) begin : g_low
    assign low[value] = valid & (index[2:0] == 3'(value));
  end

  for (genvar value = 0; value < 16; value++) begin : g_high
    assign high[value] = index[6:3] == 4'(value);
  end

  for (genvar ring = 0; ring < 128; ring++) begin : g_ring
    assign onehot[ring] = high[ring / 8] & low[ring % 8];
  end

endmodule
