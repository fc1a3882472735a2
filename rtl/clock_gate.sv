// Integrated clock gate; reset opens the gate so that gated registers see it.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_enable,
  output logic gated_clk
);

  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
