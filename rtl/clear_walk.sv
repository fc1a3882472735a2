// Clear walk after a core reset: 256 cycles in which every unit writes its SRAM rows to their empty value.
module clear_walk
  import xhci_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       port_draining,
  output logic       walk_active,
  output logic [7:0] walk_index,
  output logic       walk_active_arbiter,
  output logic       walk_active_lookup,
  output logic       walk_active_remap,
  output logic       walk_active_cache,
  output logic       walk_active_event,
  output logic       walk_active_axi
);

  logic walk_last;
  logic walk_continue;

  // The walk holds its last row until the AXI port has taken its deferred reset, so
  // every port stays closed while a transfer from before the reset is outstanding.
  assign walk_last = walk_index == 8'(WALK_CYCLES - 1);
  assign walk_continue = reset || (walk_active && (!walk_last || port_draining));

  always_ff @(posedge clk) begin
    if (reset)
      walk_index <= '0;
    else if (walk_active && !walk_last)
      walk_index <= walk_index + 8'd1;
  end

  always_ff @(posedge clk) begin
    walk_active <= walk_continue;
  end

  // COPIES PER CONSUMER
  // Each unit gets its own register with the same next state, so the walk's end reaches every unit in the
  // same cycle without one net spanning the die. The copies are kept apart from each other in synthesis.
  (* keep *) always_ff @(posedge clk) walk_active_arbiter <= walk_continue;
  (* keep *) always_ff @(posedge clk) walk_active_lookup <= walk_continue;
  (* keep *) always_ff @(posedge clk) walk_active_remap <= walk_continue;
  (* keep *) always_ff @(posedge clk) walk_active_cache <= walk_continue;
  (* keep *) always_ff @(posedge clk) walk_active_event <= walk_continue;
  (* keep *) always_ff @(posedge clk) walk_active_axi <= walk_continue;

endmodule
