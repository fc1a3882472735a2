module ahb_master (
  input  logic        clk,
  input  logic        reset_n,
  output logic        hsel,
  output logic [14:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import xhci_tb_pkg::*;
  import xhci_model_pkg::*;


  ahb_request_t address_phase;
  bit          address_busy = 0;
  ahb_request_t data_phase;
  bit          data_busy = 0;
  int          data_waits = 0;
  int          other_left = 0;
  bit          other_phase = 0;
  logic        last_hresp = 0;
  logic        last_hreadyout = 1;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Ready on the bus comes from the slave that owns the data phase.
  assign hready = other_phase ? (other_left == 0) : hreadyout;

  // RESPONSE CHECK AND MIRROR UPDATE
  function automatic void complete(ahb_request_t request, bit error, logic [31:0] data, int waits);
    longint stamp = core_edges_at(now_ps());
    bit expected_error;
    logic [31:0] value;
    logic [31:0] mask;
    model.predict(request.address, request.write, request.size, expected_error, value, mask);
    trace($sformatf("AHB %s %h data %h size %0d %s", request.write ? "write" : "read", request.address,
                    request.write ? request.data : data, request.size, error ? "ERROR" : "OKAY"));
    if (error != expected_error && !(knobs.ahb_lenient && error))
      fail($sformatf("AHB %s of %h size %0d: %s response, expected %s", request.write ? "write" : "read",
                     request.address, request.size, error ? "ERROR" : "OKAY", expected_error ? "ERROR" : "OKAY"));
    if (!error && request.write)
      model.write_applied(request.address, request.data, stamp);
    if (!error && !request.write && request.check && ((data ^ value) & mask) != '0)
      fail($sformatf("AHB read of %h returned %h, expected %h (bits %h)", request.address, data, value, mask));
    if (request.write && !error) begin
      if (waits != 0)
        ahb_write_waits++;
      if (knobs.ahb_count_on && !request.address[16] && request.address[11:0] >= DOORBELL)
        ahb_counted_doorbells++;
    end
    if (request.keep)
      ahb_results[request.serial] = '{done: 1, error: error, aborted: 0, data: data, stamp: stamp, waits: waits};
  endfunction

  function automatic void abort(ahb_request_t request);
    if (request.write && request.select)
      model.unknown_register[request.address] = 1;
    if (request.keep)
      ahb_results[request.serial] = '{done: 1, error: 1, aborted: 1, data: '0, stamp: 0, waits: 0};
  endfunction

  // BUS PROTOCOL
  always @*
    ahb_busy = address_busy || data_busy;

  always @(posedge clk) begin
    if (knobs.ahb_count_on)
      ahb_counted_cycles++;

    if (!reset_n) begin
      if (data_busy && !other_phase)
        abort(data_phase);
      if (address_busy)
        abort(address_phase);
      foreach (ahb_queue[i])
        if (ahb_queue[i].keep)
          ahb_results[ahb_queue[i].serial] = '{done: 1, error: 1, aborted: 1, data: '0, stamp: 0, waits: 0};
      ahb_queue.delete();
      data_busy <= 0;
      address_busy <= 0;
      other_phase <= 0;
      other_left <= 0;
      hsel <= 0;
      htrans <= 2'b00;
      last_hresp <= 0;
      last_hreadyout <= 1;
    end else begin
      // two-cycle ERROR response, and idle OKAY when the slave owns no data phase
      if (!other_phase) begin
        if (hresp && hreadyout && !(last_hresp && !last_hreadyout))
          fail("AHB ERROR response without its first cycle");
        if (last_hresp && !last_hreadyout && !(hresp && hreadyout))
          fail("AHB ERROR response not completed in its second cycle");
        if (!data_busy && (!hreadyout || hresp))
          fail("AHB slave not ready or not OKAY with no transfer in its data phase");
      end
      last_hresp <= other_phase ? 1'b0 : hresp;
      last_hreadyout <= other_phase ? 1'b1 : hreadyout;

      if (other_phase && other_left != 0)
        other_left <= other_left - 1;

      if (hready) begin
        if (data_busy && !other_phase)
          complete(data_phase, hresp, hrdata, data_waits);
        data_busy <= 0;
        other_phase <= 0;
        data_waits <= 0;
        if (address_busy && address_phase.trans[1]) begin
          data_phase <= address_phase;
          data_busy <= address_phase.select;
          other_phase <= !address_phase.select;
          other_left <= address_phase.other_waits;
          hwdata <= address_phase.write ? address_phase.data : 32'hdead_beef;
        end
        if (ahb_queue.size() != 0) begin
          automatic ahb_request_t next = ahb_queue.pop_front();
          address_phase <= next;
          address_busy <= 1;
          hsel <= next.select;
          haddr <= 15'(next.address >> 2);
          htrans <= next.trans;
          hwrite <= next.write;
          hsize <= 3'(next.size);
        end else begin
          address_busy <= 0;
          hsel <= 0;
          htrans <= 2'b00;
        end
      end else if (data_busy) begin
        data_waits <= data_waits + 1;
        if (data_waits > 400)
          fail($sformatf("AHB transfer to %h held for 400 wait states", data_phase.address));
      end
    end
  end

endmodule
