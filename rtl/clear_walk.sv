// Clear walk after a core reset: 256 cycles in which every unit writes its SRAM rows to their empty value.
module clear_walk
  import xhci_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  output logic       walk_active,
  output logic [7:0] walk_index
);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_index <= '0;
    end else if (walk_active) begin
      walk_index <= walk_index + 8'd1;
      if (walk_index == 8'(WALK_CYCLES - 1))
        walk_active <= 1'b0;
    end
  end

endmodule
