// Reset synchronizer; the reset it gives is synchronous, because no scan flop of the kit has an asynchronous reset.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_request;
  logic reset_n_sync;

  assign reset_request = ~reset_in_n;

  sync_bit u_sync (
    .clk      (clk),
    .data_in  (~reset_request),
    .data_out (reset_n_sync)
  );

  // Held inactive in test mode so that shift does not clear the chains
  always_ff @(posedge clk) begin
    reset <= ~reset_n_sync & ~test_mode;
  end

endmodule
