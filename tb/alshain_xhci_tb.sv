module alshain_xhci_tb;

  import xhci_tb_pkg::*;
  import xhci_model_pkg::*;
  import xhci_runs_pkg::*;

  // CLOCKS
  logic clk_core = 0;
  logic clk_fabric = 0;
  real  period_ns = 1.176;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = longint'(period_ns * 1000.0 + 0.5);
    #(core_phase_ps * 1ps);
    forever begin
      clk_core = 1;
      #((core_period_ps / 2) * 1ps);
      clk_core = 0;
      #((core_period_ps - core_period_ps / 2) * 1ps);
    end
  end

  initial begin
    #(fabric_phase_ps * 1ps);
    forever begin
      clk_fabric = 1;
      #((fabric_period_ps / 2) * 1ps);
      clk_fabric = 0;
      #((fabric_period_ps - fabric_period_ps / 2) * 1ps);
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_fabric)
    fabric_cycle <= fabric_cycle + 1;

  // The runs act in the middle of each cycle, so the block samples what they drive at the next edge.
  always @(negedge clk_core)
    -> core_tick;

  always @(negedge clk_fabric)
    -> fabric_tick;

  // DEVICE PORTS
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         bus_reset;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         ahb_hsel;
  logic [14:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [5:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_arid;
  logic [63:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         desc_valid;
  logic         desc_ready;
  logic [159:0] desc_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [95:0]  cpl_data;

  alshain_xhci dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data)
  );

  // BENCH COMPONENTS
  ahb_master u_ahb (
    .clk       (clk_fabric),
    .reset_n   (rst_fabric_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  host_memory u_memory (
    .clk          (clk_core),
    .core_reset_n (rst_core_n),
    .bus_reset    (bus_reset),
    .awid         (axi_awid),
    .awaddr       (axi_awaddr),
    .awlen        (axi_awlen),
    .awvalid      (axi_awvalid),
    .awready      (axi_awready),
    .wdata        (axi_wdata),
    .wstrb        (axi_wstrb),
    .wlast        (axi_wlast),
    .wvalid       (axi_wvalid),
    .wready       (axi_wready),
    .bid          (axi_bid),
    .bresp        (axi_bresp),
    .bvalid       (axi_bvalid),
    .bready       (axi_bready),
    .arid         (axi_arid),
    .araddr       (axi_araddr),
    .arlen        (axi_arlen),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .rid          (axi_rid),
    .rdata        (axi_rdata),
    .rresp        (axi_rresp),
    .rlast        (axi_rlast),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready)
  );

  axi_checker u_checker (
    .clk          (clk_core),
    .core_reset_n (rst_core_n),
    .bus_reset    (bus_reset),
    .awid         (axi_awid),
    .awaddr       (axi_awaddr),
    .awlen        (axi_awlen),
    .awvalid      (axi_awvalid),
    .awready      (axi_awready),
    .wdata        (axi_wdata),
    .wstrb        (axi_wstrb),
    .wlast        (axi_wlast),
    .wvalid       (axi_wvalid),
    .wready       (axi_wready),
    .bid          (axi_bid),
    .bvalid       (axi_bvalid),
    .bready       (axi_bready),
    .arid         (axi_arid),
    .araddr       (axi_araddr),
    .arlen        (axi_arlen),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .rid          (axi_rid),
    .rlast        (axi_rlast),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready)
  );

  protocol_engine u_engine (
    .clk        (clk_core),
    .reset_n    (rst_core_n && !bus_reset),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data)
  );

  // PINS AND OBSERVED OUTPUTS
  // The reset pins follow the runs at the next falling clock edge; they are asynchronous to both clocks.
  initial begin
    rst_core_n = 0;
    rst_fabric_n = 0;
    bus_reset = 1;
  end

  always @(negedge clk_core or negedge clk_fabric) begin
    rst_core_n <= knobs.core_reset_pin;
    rst_fabric_n <= knobs.fabric_reset_pin;
    bus_reset <= knobs.bus_reset_pin;
  end

  always @* begin
    observed_closed_ports = axi_arvalid || axi_awvalid || axi_wvalid || desc_valid || cpl_ready;
    observed_hreadyout = ahb_hreadyout;
    observed_hresp = ahb_hresp;
  end

  always @(rst_core_n)
    observed_core_reset_n = rst_core_n;

  // ACTIVITY AND WATCHDOG
  always @(posedge clk_core)
    if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rvalid || axi_bvalid || desc_valid || cpl_valid)
      last_activity <= core_edges_at(now_ps());

  initial begin
    forever begin
      #(1000 * 1ns);
      if (now_ns() > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // RUN SELECTION
  initial begin
    automatic string name = "basic";
    automatic int seed = 1;
    xhci_runs runs;
    void'($value$plusargs("test=%s", name));
    trace_on = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    runs = new();
    runs.run(name);
  end

endmodule
