module host_memory (
  input  logic         clk,
  input  logic         core_reset_n,     // pin of the core reset; marks transactions that it cuts
  input  logic         bus_reset,        // interconnect reset at power-up
  input  logic [5:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [5:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [5:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import xhci_tb_pkg::*;
  import xhci_model_pkg::*;

  typedef struct {
    int              id;
    longint unsigned address;
    int              beats;
    longint          due_edge;
    logic [127:0]    data [2];
    logic [1:0]      response [2];
    bit              injected [2];
    bit              stale;
    bit              trb;
  } read_t;

  typedef struct {
    write_record     write;
    int              id;
    longint          due_edge;
    logic [1:0]      response;
  } response_t;

  read_t       reads [$];
  read_t       current;
  bit          current_busy = 0;
  int          beat = 0;
  write_record writes [$];
  response_t   responses [$];
  response_t   presented;
  bit          presented_busy = 0;
  logic [127:0] beat_data [2];
  logic [15:0] beat_strobe [2];
  int          beat_count = 0;
  logic [1:0]  write_response_code = 2'b00;
  int          stall_left = 0;
  int          serial = 0;
  bit          aw_waiting = 0;
  longint      aw_since = 0;
  logic        last_core_reset_n = 1;


  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  function automatic int pick_ready(longint stamp);
    int choices [$];
    foreach (reads[i])
      if (reads[i].due_edge <= stamp)
        choices.push_back(i);
    if (choices.size() == 0)
      return -1;
    if (!knobs.read_reorder)
      return choices[0];
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic int latency_for(longint unsigned address);
    region_t region = region_of(address);
    int latency = knobs.read_latency + (knobs.read_jitter > 0 ? $urandom_range(knobs.read_jitter) : 0);
    if (region.kind == REGION_CONTEXT)
      latency += knobs.context_read_extra;
    if (region.kind == REGION_RING)
      latency += knobs.trb_read_extra;
    if (read_extra_at.exists(address)) begin
      latency += read_extra_at[address];
      read_extra_at.delete(address);
    end
    return latency;
  endfunction

  always @(posedge clk) begin
    automatic longint stamp = core_edges_at(now_ps());

    if (bus_reset) begin
      reads.delete();
      writes.delete();
      responses.delete();
      presented_busy = 0;
      current_busy = 0;
      beat_count = 0;
      stall_left <= 0;
      aw_waiting <= 0;
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin
      // transactions that a core reset cuts are no longer the model's
      if (!core_reset_n && last_core_reset_n) begin
        foreach (reads[i])
          reads[i].stale = 1;
        foreach (writes[i])
          writes[i].stale = 1;
        foreach (responses[i])
          responses[i].write.stale = 1;
        if (presented_busy)
          presented.write.stale = 1;
        if (current_busy)
          current.stale = 1;
      end

      // READ ADDRESS
      if (arvalid && arready) begin
        automatic read_t read;
        read.id = arid;
        read.address = araddr;
        read.beats = int'(arlen) + 1;
        read.stale = !core_reset_n;
        read.trb = region_of(araddr).kind == REGION_RING;
        read.due_edge = stamp + latency_for(araddr) - 1;
        for (int b = 0; b < 2; b++) begin
          automatic longint unsigned address = araddr + 16 * b;
          read.data[b] = memory_read(address);
          read.response[b] = 2'b00;
          read.injected[b] = 0;
          if (decerr_page.exists(address >> 12)) begin
            read.response[b] = 2'b11;
            if (b < read.beats)
              decerr_reads++;
          end
          if (read_error_at.exists(address)) begin
            read.response[b] = read_error_at[address];
            read.injected[b] = 1;
            read_error_at.delete(address);
          end
        end
        trace($sformatf("AR id %0d %h beats %0d", arid, araddr, read.beats));
        model.read_issued(araddr, read.beats, stamp, read.stale);
        reads.push_back(read);
      end
      arready <= ($urandom_range(99) < knobs.arready_percent);

      // READ DATA
      if (knobs.memory_count_on) begin
        memory_counted_cycles++;
        if (rvalid && current.trb)
          memory_offered_trb_cycles++;
        if (rvalid && rready) begin
          memory_accepted_beats++;
          if (current.trb)
            memory_accepted_trb_beats++;
        end
      end
      if (rvalid && rready) begin
        model.read_beat(current.address + 16 * beat, rdata, rresp, stamp, current.stale);
        if (current.injected[beat] && !current.stale
            && model.function_of_address(current.address) >= 0)
          model.fence(model.function_of_address(current.address), 1, stamp + 3);
        if (beat + 1 == current.beats) begin
          current_busy = 0;
          rvalid <= 0;
          rlast <= 0;
        end else begin
          beat = beat + 1;
          rdata <= current.data[beat];
          rresp <= current.response[beat];
          rlast <= (beat + 1 == current.beats);
        end
      end
      if (!current_busy && !(knobs.r_gap_percent > 0 && $urandom_range(99) < knobs.r_gap_percent)) begin
        automatic int index = pick_ready(stamp);
        if (index >= 0) begin
          current = reads[index];
          reads.delete(index);
          current_busy = 1;
          beat = 0;
          rvalid <= 1;
          rid <= 6'(current.id);
          rdata <= current.data[0];
          rresp <= current.response[0];
          rlast <= (current.beats == 1);
        end
      end

      // WRITE ADDRESS
      if (awvalid && !aw_waiting)
        aw_since = stamp - 1;
      aw_waiting <= awvalid && !awready;
      if (awvalid && awready) begin
        automatic write_record write = new();
        write.serial = serial++;
        write.id = int'(awid);
        write.address = awaddr;
        write.beats = int'(awlen) + 1;
        write.first_edge = aw_waiting ? aw_since : stamp - 1;
        write.stale = !core_reset_n;
        trace($sformatf("AW id %0d %h beats %0d", awid, awaddr, write.beats));
        model.write_started(write);
        writes.push_back(write);
      end
      awready <= ($urandom_range(99) < knobs.awready_percent);

      // WRITE DATA
      if (wvalid && wready && writes.size() != 0) begin
        automatic write_record write = writes[0];
        beat_data[beat_count] = wdata;
        beat_strobe[beat_count] = wstrb;
        if (decerr_page.exists((write.address + 16 * beat_count) >> 12))
          write_response_code = 2'b11;
        else if (beat_count == 0 && write_error_at.exists(write.address) && !write.stale) begin
          write_response_code = write_error_at[write.address];
          write_error_at.delete(write.address);
        end else if (write_response_code == 2'b00)
          memory_write_strobed((write.address & ~64'hf) + 16 * beat_count, wdata, wstrb);
        if (knobs.stall_context_second_beat && write.is_writeback && beat_count == 0 && write.beats == 2
            && !write.stale) begin
          knobs.stall_context_second_beat = 0;
          knobs.context_beat_stalled = 1;
          stall_left = knobs.context_beat_stall;
        end
        if (beat_count + 1 >= write.beats) begin
          automatic response_t response;
          if (write.beats == 1) begin
            beat_data[1] = '0;
            beat_strobe[1] = '0;
          end
          trace($sformatf("W %h: %h/%h %h/%h", write.address, beat_data[1], beat_strobe[1], beat_data[0],
                          beat_strobe[0]));
          model.write_done(write, beat_data, beat_strobe);
          response.write = write;
          response.id = write.id;
          response.response = write_response_code;
          response.due_edge = stamp + knobs.b_delay + (knobs.b_jitter > 0 ? $urandom_range(knobs.b_jitter) : 0)
                              + (write.is_event ? knobs.event_b_extra : 0) + (write.is_writeback ? knobs.writeback_b_extra : 0);
          responses.push_back(response);
          void'(writes.pop_front());
          beat_count = 0;
          write_response_code = 2'b00;
        end else
          beat_count = beat_count + 1;
      end
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        wready <= 0;
      end else
        wready <= (writes.size() != 0 || (awvalid && awready)) && ($urandom_range(99) < knobs.wready_percent);

      // WRITE RESPONSE
      if (bvalid && bready) begin
        model.write_response(presented.write, bresp, stamp);
        presented_busy = 0;
        bvalid <= 0;
      end
      // B responses of one ID leave in the order of their writes, as AXI requires, so a response whose delay has
      // run out still waits for the older ones of its ID
      if (!presented_busy) begin
        automatic int choices [$];
        foreach (responses[i])
          if (responses[i].due_edge <= stamp && oldest_of_id(i))
            choices.push_back(i);
        if (choices.size() != 0) begin
          automatic int index = choices[$urandom_range(choices.size() - 1)];
          presented = responses[index];
          responses.delete(index);
          presented_busy = 1;
          bvalid <= 1;
          bid <= 6'(presented.id);
          bresp <= presented.response;
        end
      end
    end
    last_core_reset_n <= core_reset_n;
    memory_idle = idle();
    foreach (memory_open_reads[f])
      memory_open_reads[f] = 0;
    foreach (reads[i])
      if (model.function_of_address(reads[i].address) >= 0)
        memory_open_reads[model.function_of_address(reads[i].address)]++;
  end

  function automatic bit oldest_of_id(int index);
    for (int i = 0; i < index; i++)
      if (responses[i].id == responses[index].id)
        return 0;
    return 1;
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && !current_busy && writes.size() == 0 && responses.size() == 0 && !presented_busy;
  endfunction

endmodule
