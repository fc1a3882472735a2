// Shifts a random stream through every scan chain of the netlist and compares each scan output with it.
`timescale 1ns / 1ps
module scan_shift_tb;

  // Chain lengths and polarities traced in the database
  `include "chains.svh"

  localparam int CYCLES = 2 * LONGEST + 64;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  bit           stream [16][CYCLES];
  bit           history [16][CYCLES];

  always #5 clk_core = ~clk_core;
  always #5 clk_fabric = ~clk_fabric;

  // Functional inputs idle, shift mode
  alshain_xhci dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ahb_hsel     (1'b0),
    .ahb_haddr    ('0),
    .ahb_htrans   ('0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    ('0),
    .ahb_hwdata   ('0),
    .ahb_hready   (1'b1),
    .axi_awready  (1'b0),
    .axi_wready   (1'b0),
    .axi_bid      ('0),
    .axi_bresp    ('0),
    .axi_bvalid   (1'b0),
    .axi_arready  (1'b0),
    .axi_rid      ('0),
    .axi_rdata    ('0),
    .axi_rresp    ('0),
    .axi_rlast    (1'b0),
    .axi_rvalid   (1'b0),
    .desc_ready   (1'b0),
    .cpl_valid    (1'b0),
    .cpl_data     ('0)
  );

  // Delay at which scan_out repeats scan_in, with either polarity, or -1
  function automatic int measured_length(int chain);
    for (int delay = 0; delay < CYCLES - 64; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int agreeing = 0;
        for (int cycle = delay; cycle < CYCLES; cycle++)
          agreeing += int'(history[chain][cycle] == (stream[chain][cycle - delay] ^ polarity[0]));
        if (agreeing == CYCLES - delay)
          return delay;
      end
    end
    return -1;
  endfunction

  // SHIFT
  // Both clocks fall together: every output is sampled and every input changed there.
  initial begin
    int failed = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < 16; chain++) begin
        history[chain][cycle] = scan_out[chain];
        stream[chain][cycle] = 1'($urandom);
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // COMPARE
    // The counts are set by statement, because an initializer in a static block runs only once
    for (int chain = 0; chain < 16; chain++) begin
      int errors;
      int first;
      errors = 0;
      first = -1;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if (history[chain][cycle] != (stream[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          errors++;
          if (first < 0) first = cycle;
        end
      end
      if (errors == 0) begin
        $display("pass scan chain %0d: %0d registers, %0d bits back %0s", chain, LENGTH[chain],
                 CYCLES - LENGTH[chain], INVERTED[chain] ? "inverted" : "true");
      end else begin
        failed++;
        $display("FAIL scan chain %0d: %0d of %0d bits differ, first in cycle %0d; traced %0d registers, shifts as %0d",
                 chain, errors, CYCLES - LENGTH[chain], first, LENGTH[chain], measured_length(chain));
      end
    end
    $display("scan shift: %0d of 16 chains pass after %0d shift cycles", 16 - failed, CYCLES);
    $finish;
  end

endmodule
