// Applies both resets to a netlist that starts unknown and checks that no control output stays unknown.
`timescale 1ns / 1ps
module reset_check_tb;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 256 + 128;

  reg clk_core = 1'b0;
  reg clk_fabric = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_fabric_n = 1'b0;

  always #0.588 clk_core = ~clk_core;
  always #1.25 clk_fabric = ~clk_fabric;

  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [5:0]   axi_awid;
  wire [63:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire         axi_awvalid;
  wire [127:0] axi_wdata;
  wire [15:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_wvalid;
  wire         axi_bready;
  wire [5:0]   axi_arid;
  wire [63:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire         axi_arvalid;
  wire         axi_rready;
  wire         desc_valid;
  wire [159:0] desc_data;
  wire         cpl_ready;
  wire [15:0]  scan_out;

  // Functional mode, every input idle and known
  alshain_xhci dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (15'h0000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_bid       (6'h00),
    .axi_bresp     (2'b00),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_rid       (6'h00),
    .axi_rdata     (128'h0),
    .axi_rresp     (2'b00),
    .axi_rlast     (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b1),
    .desc_data     (desc_data),
    .cpl_valid     (1'b0),
    .cpl_ready     (cpl_ready),
    .cpl_data      (96'h0)
  );

  // CONTROL OUTPUTS
  // WLAST belongs with the W payload, which AXI reads only while WVALID is high.
  localparam int OUTPUTS = 9;
  localparam int DATA_BITS = 577;
  wire [OUTPUTS-1:0] control = {ahb_hreadyout, ahb_hresp, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid,
                                axi_rready, desc_valid, cpl_ready};
  string names [OUTPUTS] = '{"ahb_hreadyout", "ahb_hresp", "axi_awvalid", "axi_wvalid", "axi_bready",
                             "axi_arvalid", "axi_rready", "desc_valid", "cpl_ready"};
  wire [DATA_BITS-1:0] data = {ahb_hrdata, axi_awid, axi_awaddr, axi_awlen, axi_wdata, axi_wstrb, axi_wlast,
                               axi_arid, axi_araddr, axi_arlen, desc_data};

  integer unknown_at [OUTPUTS];
  integer samples = 0;
  integer failed = 0;
  integer unknown_data = 0;
  bit checking = 1'b0;

  // Sampled on both clocks' falling edges, away from every register update
  task automatic sample();
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++)
        if ((control[OUTPUTS-1-index] !== 1'b0) && (control[OUTPUTS-1-index] !== 1'b1) && unknown_at[index] < 0)
          unknown_at[index] = $stime;
    end
  endtask

  always @(negedge clk_core) sample();
  always @(negedge clk_fabric) sample();

  // RESET, CLEAR WALK, CHECK
  // Both resets are held while both clocks run and are released together. Outputs are checked from the
  // release through the clear walk and 128 core cycles beyond it.
  initial begin
    for (int index = 0; index < OUTPUTS; index++) unknown_at[index] = -1;
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_at[index] < 0) begin
        $display("pass reset %s: known from release", names[index]);
      end else begin
        failed++;
        $display("FAIL reset %s: unknown at %0d ns", names[index], unknown_at[index]);
      end
    end
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++)
      unknown_data += int'(data[bit_index] !== 1'b0 && data[bit_index] !== 1'b1);
    $display("reset check: %0d of %0d control outputs known over %0d samples; %0d of %0d data output bits unknown at the end",
             OUTPUTS - failed, OUTPUTS, samples, unknown_data, DATA_BITS);
    $finish;
  end

endmodule
