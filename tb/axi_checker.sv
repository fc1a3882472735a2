module axi_checker (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         bus_reset,
  input  logic [5:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [5:0]   bid,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [5:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [5:0]   rid,
  input  logic         rlast,
  input  logic         rvalid,
  input  logic         rready
);

  import xhci_tb_pkg::*;

  typedef struct {
    int  beats;
    bit  before_reset;
  } burst_t;

  logic [77:0]  ar_held = '0;
  logic [77:0]  aw_held = '0;
  logic [144:0] w_held = '0;
  bit           ar_waiting = 0;
  bit           aw_waiting = 0;
  bit           w_waiting = 0;
  longint       w_since = 0;
  bit           read_open [64];
  burst_t       bursts [$];
  int           w_beat = 0;
  longint       reset_edge = -1;
  logic         last_core_reset_n = 1;
  bit           armed = 0;

  initial
    foreach (read_open[i])
      read_open[i] = 0;

  function automatic bit crosses_page(logic [63:0] address, logic [7:0] length);
    return ({52'b0, address[11:0]} + 16 * (64'(length) + 1)) > 64'h1000;
  endfunction

  always @(posedge clk) begin
    automatic longint stamp = core_edges_at(now_ps());

    if (bus_reset) begin
      armed <= 0;
      ar_waiting <= 0;
      aw_waiting <= 0;
      w_waiting <= 0;
      bursts.delete();
      w_beat <= 0;
      checker_reads_open <= 0;
      checker_writes_open <= 0;
      foreach (read_open[i])
        read_open[i] = 0;
    end else begin
      armed <= 1;
      if (!core_reset_n && last_core_reset_n) begin
        reset_edge = stamp;
        foreach (bursts[i])
          bursts[i].before_reset = 1;
      end

      if (armed) begin
        // VALID HELD WITH STABLE PAYLOAD UNTIL READY
        if (ar_waiting && (!arvalid || {arid, araddr, arlen} != ar_held))
          fail($sformatf("AR changed or dropped before ARREADY (held %h)", ar_held));
        if (aw_waiting && (!awvalid || {awid, awaddr, awlen} != aw_held))
          fail($sformatf("AW changed or dropped before AWREADY (held %h)", aw_held));
        if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_held))
          fail("W changed or dropped before WREADY");

        // READ ADDRESS
        if (arvalid && arready) begin
          if (arlen > 1)
            fail($sformatf("read burst of %0d beats at %h", arlen + 1, araddr));
          if (araddr[3:0] != 0)
            fail($sformatf("read address %h is not 16-byte aligned", araddr));
          if (crosses_page(araddr, arlen))
            fail($sformatf("read at %h of %0d beats crosses a 4 KB boundary", araddr, arlen + 1));
          if (read_open[arid])
            fail($sformatf("ARID %0d reused while its read is outstanding", arid));
          read_open[arid] = 1;
          checker_reads_open++;
          if (checker_reads_open > MAX_READS)
            fail($sformatf("%0d reads outstanding", checker_reads_open));
          if (checker_reads_open > checker_most_reads)
            checker_most_reads = checker_reads_open;
        end
        if (rvalid && rready && rlast && read_open[rid]) begin
          read_open[rid] = 0;
          checker_reads_open--;
        end

        // WRITE ADDRESS
        if (awvalid && awready) begin
          automatic burst_t burst;
          if (awlen > 1)
            fail($sformatf("write burst of %0d beats at %h", awlen + 1, awaddr));
          if (awaddr[1:0] != 0 || (awlen != 0 && awaddr[3:0] != 0))
            fail($sformatf("write address %h is not aligned", awaddr));
          if (crosses_page(awaddr & ~64'hf, awlen))
            fail($sformatf("write at %h crosses a 4 KB boundary", awaddr));
          checker_writes_open++;
          burst.beats = int'(awlen) + 1;
          burst.before_reset = !core_reset_n;
          bursts.push_back(burst);
        end

        if (bvalid && bready)
          checker_writes_open--;

        // WRITE DATA: beats in AW order, WLAST on the last, owed beats empty after a core reset
        if (wvalid && !w_waiting)
          w_since = stamp - 1;
        if (wvalid && wready) begin
          if (bursts.size() == 0)
            fail("W beat with no write address to carry it");
          else begin
            if (wlast != (w_beat + 1 == bursts[0].beats))
              fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", wlast, w_beat + 1, bursts[0].beats));
            if (bursts[0].before_reset && reset_edge >= 0 && w_since > reset_edge + 8 && wstrb != '0)
              fail($sformatf("beat owed across a core reset (edge %0d) first driven at edge %0d with strobes %h",
                             reset_edge, w_since, wstrb));
            if (w_beat + 1 >= bursts[0].beats) begin
              void'(bursts.pop_front());
              w_beat <= 0;
            end else
              w_beat <= w_beat + 1;
          end
        end

        // PORTS CLOSED AROUND A CORE RESET
        if (stamp > knobs.ports_closed_from && stamp <= knobs.ports_closed_until) begin
          if (arvalid && !ar_waiting)
            fail("new read address while the core ports must be closed");
          if (awvalid && !aw_waiting)
            fail("new write address while the core ports must be closed");
        end
      end

      ar_waiting <= arvalid && !arready;
      aw_waiting <= awvalid && !awready;
      w_waiting <= wvalid && !wready;
      ar_held <= {arid, araddr, arlen};
      aw_held <= {awid, awaddr, awlen};
      w_held <= {wdata, wstrb, wlast};
    end
    last_core_reset_n <= core_reset_n;
  end

endmodule
