package xhci_model_pkg;

  import xhci_tb_pkg::*;

  typedef struct {
    longint unsigned address;
    logic [127:0]    data;
    logic [127:0]    mask;
  } event_expectation_t;

  typedef struct {
    int              ring;
    int              function_number;
    int              interrupter;        // global number
    int              guest_slot;
    int              physical_slot;
    int              dci;
    longint unsigned trb_address;
  } tag_record_t;

  typedef struct {
    int              entry;
    logic [31:0]     old_value;
    longint          until_edge;
  } remap_history_t;

  // One transfer ring as the guest built it, and what the block must do with it.
  class ring_record;
    int              id;
    int              function_number;
    int              guest_slot;
    int              dci;
    int              interrupter;        // the function's own number
    longint unsigned context_line;
    logic [255:0]    context_image;
    bit              running;

    longint unsigned segment_base[$];
    int              segment_slots[$];   // the last slot of each segment holds its Link
    bit              toggle_at_end;
    bit              initial_cycle;

    longint unsigned dequeue_address;
    bit              dequeue_cycle;
    int              delivered;

    int              produced;
    int              produce_ahead;
    bit              random_types;

    bit              doorbell_after_write;
    bit              awake;
    bit              frozen;
    longint          last_descriptor_edge;
    int              context_fills;
    int              writebacks;

    // what the ports show of the ring's turns, for the let-go check
    longint          fill_edge;          // AR of the last two-beat context read
    longint          hold_start;         // the read that began the present holding of a ring
    longint          fill_return_edge;   // last beat of the last two-beat context read
    longint          writeback_edge;     // AW of the last context write-back
    bit              maybe_pooled;       // a let-go that may have put the endpoint in the restart pool
    longint          doorbell_edge;
    longint          rung_address;       // first TRB not written at the last doorbell
    bit              rung_cycle;
    bit              involved;
    int              involved_peak;      // most endpoints of the function involved since hold_start

    longint          fetched [longint unsigned];
    longint          barrier_edge;       // last R beat of the ring that held no valid TRB for the ring's lap
    logic [127:0]    received_data [longint unsigned];
    longint          received_edge [longint unsigned];
    longint          probe_edges [$];
    longint          probe_reads [$];    // AR edge of the next TRB's beat at each probed doorbell

    function new();
      delivered = 0;
      produced = 0;
      produce_ahead = 0;
      random_types = 0;
      doorbell_after_write = 0;
      awake = 0;
      frozen = 0;
      running = 1;
      toggle_at_end = 1;
      initial_cycle = 1;
      last_descriptor_edge = 0;
      context_fills = 0;
      writebacks = 0;
      barrier_edge = -1;
      fill_edge = -1;
      hold_start = -1;
      fill_return_edge = -1;
      writeback_edge = -1;
      maybe_pooled = 0;
      doorbell_edge = -1;
      rung_address = 0;
      rung_cycle = 0;
      involved = 0;
      involved_peak = 0;
    endfunction

    function int transfer_slots();
      int total = 0;
      foreach (segment_slots[s])
        total += segment_slots[s] - 1;
      return total;
    endfunction
  endclass

  // Event ring and message state of one interrupter.
  class interrupter_record;
    bit              enable;
    int              interval;
    int              size;
    longint unsigned base;
    longint unsigned dequeue_pointer;
    int              dequeue_index;
    int              enqueue;
    bit              cycle;
    int              reserved;
    int              predicted;
    int              written;
    event_expectation_t expected [$];
    longint          b_edges [$];
    int              announced;
    longint          table_reads [$];
    longint          last_message_edge;
    int              last_message_interval;    // IMODI loaded into IMODC by the last message
    int              messages;
    longint          last_event_b_edge;

    function new();
      enable = 0;
      interval = 0;
      size = 0;
      base = 0;
      dequeue_pointer = 0;
      dequeue_index = 0;
      enqueue = 0;
      cycle = 1;
      reserved = 0;
      predicted = 0;
      written = 0;
      announced = 0;
      last_message_edge = -1;
      last_message_interval = 0;
      messages = 0;
      last_event_b_edge = -1;
    endfunction

    function int unconsumed();
      if (size == 0)
        return 0;
      return (enqueue - dequeue_index + size) % size;
    endfunction
  endclass

  // Write transaction as seen on AW, W and B.
  class write_record;
    int              serial;
    int              id;
    longint unsigned address;
    int              beats;
    longint          first_edge;
    bit              stale;
    region_t         region;
    bit              is_event;
    bit              is_writeback;
    int              interrupter;
  endclass

  class xhci_model;

    ring_record        rings [int];
    int                ring_key [int];
    interrupter_record interrupters [NUM_INTERRUPTERS];

    // register mirror
    logic [31:0]       registers [int];
    bit                unknown_register [int];
    logic [31:0]       slot_map [1024];
    int                reverse_map [256];     // slot table entry, or -1
    remap_history_t    remap_history [$];

    // fence and fault state
    bit                fenced [NUM_FUNCTIONS];
    int                fault_cause [NUM_FUNCTIONS];
    longint            fence_edge [NUM_FUNCTIONS];
    int                leftover [NUM_FUNCTIONS];
    int                dropped [NUM_FUNCTIONS];

    // tags and completions
    bit                tag_busy [MAX_TAGS];
    tag_record_t       tags [MAX_TAGS];
    int                outstanding;
    int                cpl_errors;
    int                cpl_errors_fenced;

    // write-backs in flight, by context line
    int                writebacks_open [longint unsigned];

    // counts
    int                descriptors;
    int                completions;
    int                events_written;
    int                messages_written;
    int                writebacks;
    int                slot_scans;         // one-beat reads of DCI 1, each the first read of a slot scan
    int                context_fills;
    bit                producer_on;
    int                next_ring_id;

    // latency measurement
    bit                latency_on;
    longint            latency_worst;
    int                latency_samples;
    int                latency_skipped;
    int                latency_refetched;  // of the skipped, next TRB dropped and read again
    int                latency_histogram [4];
    int                latency_worst_ring;
    longint            latency_worst_doorbell;
    longint            ready_low_edge;

    // let-go check
    bit                letgo_check_on;
    int                function_rings [NUM_FUNCTIONS][$];
    int                involved_count [NUM_FUNCTIONS];
    longint            scan_edge [int];      // last slot scan read, by function and guest slot
    longint            unsettled_edge [NUM_FUNCTIONS];
    longint            fence_change_edge [NUM_FUNCTIONS];
    longint            remap_edge [NUM_FUNCTIONS];
    longint            reset_edge;
    int                letgos_checked;

    // descriptor order, for the grant spacing checks
    bit                order_on;
    int                order_functions [$];
    longint            order_edges [$];
    longint            order_ready [$];      // two bits a function: banks in which it held a TRB

    function new();
      foreach (interrupters[k])
        interrupters[k] = new();
      foreach (reverse_map[p])
        reverse_map[p] = -1;
      foreach (slot_map[e])
        slot_map[e] = '0;
      foreach (tag_busy[t])
        tag_busy[t] = 0;
      foreach (fenced[f]) begin
        fenced[f] = 0;
        fault_cause[f] = 0;
        fence_edge[f] = 0;
        leftover[f] = 0;
        dropped[f] = 0;
      end
      outstanding = 0;
      cpl_errors = 0;
      cpl_errors_fenced = 0;
      descriptors = 0;
      completions = 0;
      events_written = 0;
      messages_written = 0;
      writebacks = 0;
      slot_scans = 0;
      context_fills = 0;
      producer_on = 1;
      next_ring_id = 0;
      latency_on = 0;
      latency_worst = 0;
      latency_samples = 0;
      latency_skipped = 0;
      latency_refetched = 0;
      latency_worst_ring = -1;
      latency_worst_doorbell = 0;
      foreach (latency_histogram[b])
        latency_histogram[b] = 0;
      ready_low_edge = 0;
      order_on = 0;
      letgo_check_on = 1;
      foreach (involved_count[f]) begin
        involved_count[f] = 0;
        fence_change_edge[f] = -1;
        remap_edge[f] = -1000000;
        unsettled_edge[f] = -1000000;
      end
      reset_edge = -1;
      letgos_checked = 0;
    endfunction

    // ------------------------------------------------------------------
    // RINGS

    function int key_of(int function_number, int guest_slot, int dci);
      return (function_number << 16) | (guest_slot << 5) | dci;
    endfunction

    function int find_ring(int function_number, int guest_slot, int dci);
      int key = key_of(function_number, guest_slot, dci);
      if (ring_key.exists(key))
        return ring_key[key];
      return -1;
    endfunction

    // A ring of one or more segments inside its own 8 KB area; the context is written too.
    function int add_ring(int function_number, int guest_slot, int dci, int interrupter,
                          longint unsigned first_offset, int slots, int segments = 1,
                          longint unsigned segment_step = 'h400, bit initial_cycle = 1, int state = 1);
      ring_record ring = new();
      ring.id = next_ring_id++;
      ring.function_number = function_number;
      ring.guest_slot = guest_slot;
      ring.dci = dci;
      ring.interrupter = interrupter;
      ring.initial_cycle = initial_cycle;
      for (int s = 0; s < segments; s++) begin
        ring.segment_base.push_back(ring_area(ring.id) + first_offset + segment_step * longint'(s));
        ring.segment_slots.push_back(slots);
      end
      ring.context_line = context_address(function_number, guest_slot, dci);
      ring.context_image = make_context(ring.segment_base[0], initial_cycle, interrupter, state);
      ring.running = (state == 1);
      memory_write_line(ring.context_line, ring.context_image);
      ring.dequeue_address = ring.segment_base[0];
      ring.dequeue_cycle = initial_cycle;
      if (!initial_cycle)
        foreach (ring.segment_base[s])
          for (int n = 0; n < slots - 1; n++)
            memory_write(ring.segment_base[s] + 16 * longint'(n), 128'(1) << 96);
      for (int s = 0; s < segments; s++)
        write_link(ring, s, initial_cycle ^ 1'b1);
      rings[ring.id] = ring;
      ring_key[key_of(function_number, guest_slot, dci)] = ring.id;
      function_rings[function_number].push_back(ring.id);
      refresh_involved(ring.id);
      return ring.id;
    endfunction

    // Link at the end of segment s, written with the given cycle bit.
    function void write_link(ring_record ring, int s, bit cycle);
      longint unsigned link_address = ring.segment_base[s] + 16 * longint'(ring.segment_slots[s] - 1);
      bit last = (s == ring.segment_base.size() - 1);
      longint unsigned target = last ? ring.segment_base[0] : ring.segment_base[s + 1];
      memory_write(link_address, make_link_trb(target, cycle, last && ring.toggle_at_end));
    endfunction

    // Address and cycle bit of the n-th transfer TRB of a ring, counted from its first slot.
    function void position(int id, int n, output longint unsigned address, output bit cycle, output int s,
                           output int slot);
      ring_record ring = rings[id];
      int total = ring.transfer_slots();
      int lap = n / total;
      slot = n % total;
      s = 0;
      cycle = ring.initial_cycle ^ (ring.toggle_at_end ? lap[0] : 1'b0);
      while (slot >= ring.segment_slots[s] - 1) begin
        slot -= ring.segment_slots[s] - 1;
        s++;
      end
      address = ring.segment_base[s] + 16 * longint'(slot);
    endfunction

    function longint unsigned sequence_address(int id, int n);
      longint unsigned address;
      bit cycle;
      int s;
      int slot;
      position(id, n, address, cycle, s, slot);
      return address;
    endfunction

    // Writes the n-th TRB of a ring, and the Link that ends its segment when it is the last there.
    function void write_position(int id, int n, logic [5:0] kind);
      ring_record ring = rings[id];
      longint unsigned address;
      bit cycle;
      int s;
      int slot;
      position(id, n, address, cycle, s, slot);
      memory_write(address, make_transfer_trb(kind, cycle));
      if (slot == ring.segment_slots[s] - 2)
        write_link(ring, s, cycle);
      ring.doorbell_after_write = 0;
      refresh_involved(id);
    endfunction

    // Guest publishes the next TRBs of a ring in order, rewriting Links lap by lap.
    function void produce(int id, int count);
      ring_record ring = rings[id];
      for (int i = 0; i < count; i++) begin
        write_position(id, ring.produced, ring.random_types ? random_transfer_type() : TRB_NORMAL);
        ring.produced++;
      end
    endfunction

    function void write_trb(int id, longint unsigned address, logic [127:0] trb);
      memory_write(address, trb);
      rings[id].doorbell_after_write = 0;
      refresh_involved(id);
    endfunction

    // Restart the expectation of a ring from its context in memory (after a reset, a fence release or a context
    // that software changed while the ring was idle).
    function void sync_ring(int id);
      ring_record ring = rings[id];
      logic [255:0] line = memory_read_line(ring.context_line);
      ring.context_image = line;
      ring.running = (line[2:0] == 3'd1);
      ring.dequeue_address = {line[127:68], 4'b0};
      ring.dequeue_cycle = line[64];
      ring.awake = 0;
      ring.doorbell_after_write = 0;
      ring.frozen = 0;
      ring.received_data.delete();
      ring.received_edge.delete();
      ring.probe_edges.delete();
      ring.probe_reads.delete();
      ring.fetched.delete();
      refresh_involved(id);
    endfunction

    function void sync_function(int function_number);
      foreach (rings[id])
        if (rings[id].function_number == function_number)
          sync_ring(id);
    endfunction

    // The ring whose context line holds an address; DCBA may have moved since the ring was set up.
    function int ring_of_context(longint unsigned address);
      foreach (rings[id])
        if (rings[id].context_line == (address & ~64'h1f))
          return id;
      return -1;
    endfunction

    function int function_of_address(longint unsigned address);
      region_t region = region_of(address);
      if (region.kind == REGION_CONTEXT)
        return region.owner;
      if (region.kind == REGION_RING && rings.exists(region.owner))
        return rings[region.owner].function_number;
      if (region.kind == REGION_EVENT || region.kind == REGION_MSI_TABLE || region.kind == REGION_MESSAGE)
        return region.owner / INTERRUPTERS_PER_FUNCTION;
      return -1;
    endfunction

    // Follow valid Link TRBs from the expected dequeue pointer.
    function void normalize(ring_record ring);
      for (int step = 0; step < 8; step++) begin
        logic [127:0] trb = memory_read(ring.dequeue_address);
        if (trb_type(trb) != TRB_LINK || trb_cycle(trb) != ring.dequeue_cycle)
          return;
        ring.dequeue_address = {trb[63:4], 4'b0};
        if (trb[97])
          ring.dequeue_cycle ^= 1'b1;
      end
    endfunction

    function bit trb_pending(ring_record ring);
      logic [127:0] trb;
      normalize(ring);
      trb = memory_read(ring.dequeue_address);
      return trb_cycle(trb) == ring.dequeue_cycle && is_transfer_type(trb_type(trb));
    endfunction

    // The TRB that the ring owes next came back on R at or before the stamp, with the contents that memory holds.
    function bit next_trb_back(ring_record ring, longint stamp);
      normalize(ring);
      return ring.received_data.exists(ring.dequeue_address)
             && ring.received_data[ring.dequeue_address] == memory_read(ring.dequeue_address)
             && ring.received_edge[ring.dequeue_address] <= stamp && trb_pending(ring);
    endfunction

    // AR edge of the latest read of the TRB at the dequeue pointer
    function longint last_read(ring_record ring);
      return ring.fetched.exists(ring.dequeue_address) ? ring.fetched[ring.dequeue_address] : -1;
    endfunction

    // As next_trb_back, for the beat of the latest read of that TRB, and with no barrier beat of the ring since
    // that read was issued. A barrier drops every beat of the ring still in flight, earlier ones in ring order too.
    function bit next_trb_held(ring_record ring, longint stamp);
      longint unsigned address;
      if (!next_trb_back(ring, stamp))
        return 0;
      address = ring.dequeue_address;
      return ring.fetched.exists(address) && ring.received_edge[address] >= ring.fetched[address]
             && ring.barrier_edge < ring.fetched[address];
    endfunction

    // ------------------------------------------------------------------
    // SLOT MAPPING

    function int resolve_guest_slot(int function_number, int physical_slot, int port, int dci, longint stamp);
      for (int g = 0; g < SLOTS_PER_FUNCTION; g++) begin
        logic [31:0] value = slot_map[function_number * SLOTS_PER_FUNCTION + g];
        if (value[31] && value[7:0] == physical_slot && port_of(function_number, value) == port
            && find_ring(function_number, g, dci) >= 0)
          return g;
      end
      foreach (remap_history[h]) begin
        remap_history_t past = remap_history[h];
        int g = past.entry % SLOTS_PER_FUNCTION;
        if (stamp <= past.until_edge && past.old_value[31] && past.old_value[7:0] == physical_slot
            && past.entry / SLOTS_PER_FUNCTION == function_number
            && port_of(function_number, past.old_value) == port && find_ring(function_number, g, dci) >= 0)
          return g;
      end
      return -1;
    endfunction

    function int port_of(int function_number, logic [31:0] entry_value);
      int address = port_map_register(function_number, int'(entry_value[9:8]));
      return registers.exists(address) ? int'(registers[address][3:0]) : 0;
    endfunction

    function void slot_map_written(int entry, logic [31:0] value, longint stamp);
      remap_history_t past;
      logic [31:0] old_value = slot_map[entry];
      value &= 32'h8000_03ff;
      past.entry = entry;
      past.old_value = old_value;
      past.until_edge = stamp + REMAP_WINDOW;
      if (old_value != value)
        remap_history.push_back(past);
      if (old_value[31])
        reverse_map[old_value[7:0]] = -1;
      slot_map[entry] = value;
      if (value[31])
        reverse_map[value[7:0]] = entry;
      remap_edge[entry / SLOTS_PER_FUNCTION] = stamp;
    endfunction

    // ------------------------------------------------------------------
    // FENCE

    function void fence(int function_number, int cause, longint stamp);
      if (!fenced[function_number]) begin
        fenced[function_number] = 1;
        fault_cause[function_number] = cause;
        fence_edge[function_number] = stamp;
        leftover[function_number] = 0;
      end
      // the fence drops the function's rings and restart pool words
      fence_change_edge[function_number] = stamp;
      foreach (function_rings[function_number][i]) begin
        ring_record ring = rings[function_rings[function_number][i]];
        if (holds_ring(ring))
          ring.writeback_edge = stamp;
        ring.maybe_pooled = 0;
        refresh_involved(ring.id);
      end
      foreach (rings[id])
        if (rings[id].function_number == function_number)
          rings[id].frozen = 1;
    endfunction

    function void lift_fence(int function_number);
      fenced[function_number] = 0;
      fault_cause[function_number] = 0;
      sync_function(function_number);
    endfunction

    // ------------------------------------------------------------------
    // REGISTERS

    // Response and read value that the address map gives; mask selects the bits that are predictable.
    function void predict(int address, bit write, int size, output bit error, output logic [31:0] value,
                          output logic [31:0] mask);
      int offset;
      error = 0;
      value = '0;
      mask = '1;
      if (size != 2) begin
        error = 1;
        return;
      end
      if (unknown_register.exists(address))
        mask = '0;
      if (!address[16]) begin
        int function_number = address[15:12];
        offset = address[11:0];
        if (function_number >= NUM_FUNCTIONS)
          error = 1;
        else if (offset >= 'h400 && offset < 'h800) begin
          int interrupter = (offset - 'h400) / 'h20;
          int field = (offset - 'h400) % 'h20;
          interrupter_record state = interrupters[function_number * INTERRUPTERS_PER_FUNCTION
                                                   + (interrupter % INTERRUPTERS_PER_FUNCTION)];
          if (interrupter >= INTERRUPTERS_PER_FUNCTION)
            error = 1;
          else if (field == 'h00) begin
            value = {30'b0, state.enable, 1'b0};
            mask &= 32'h2;
          end else if (field == 'h04) begin
            value = 32'(state.interval);
            mask &= 32'hffff;
          end else if (registers.exists(address))
            value = registers[address];
        end else if (offset >= 'h800) begin
          if ((offset - 'h800) / 4 >= SLOTS_PER_FUNCTION)
            error = 1;
        end else if (offset == FN_STATUS)
          value = {28'b0, 3'(fault_cause[function_number]), fenced[function_number]};
        else if (offset == FN_DROPPED)
          value = 32'(dropped[function_number] > 65535 ? 65535 : dropped[function_number]);
        else if (registers.exists(address))
          value = registers[address];
      end else begin
        offset = address[15:0];
        if (offset < 'h1000) begin
          value = slot_map[offset / 4];
        end else if (offset >= 'h1440 && offset < 'h1440 + 4 * NUM_FUNCTIONS)
          value = {31'b0, fenced[(offset - 'h1440) / 4]};
        else if (offset == 'h1488) begin
          value = 32'(cpl_errors > 65535 ? 65535 : cpl_errors);
          if (cpl_errors_fenced != 0)
            mask = '0;
        end else if (registers.exists(address))
          value = registers[address];
      end
    endfunction

    function logic [31:0] writable_mask(int address);
      int offset = address[16] ? (address & 'hffff) : (address & 'hfff);
      if (!address[16]) begin
        if (offset == DCBA_LO)
          return 32'hffff_fc00;
        if (offset == DCBA_HI)
          return '1;
        if (offset >= 'h400 && offset < 'h400 + 'h20 * INTERRUPTERS_PER_FUNCTION) begin
          case ((offset - 'h400) % 'h20)
            'h08: return 32'h1fff;
            'h10: return 32'hffff_ffc0;
            'h14: return '1;
            'h18: return 32'hffff_fff0;
            'h1c: return '1;
            default: return '0;
          endcase
        end
        return '0;
      end
      if (offset >= 'h1000 && offset < 'h1100)
        return 32'hf;
      if (offset >= 'h1400 && offset < 'h1400 + 4 * NUM_FUNCTIONS)
        return 32'hf;
      if (offset == 'h1480)
        return 32'hffff_fff0;
      if (offset == 'h1484)
        return '1;
      return '0;
    endfunction

    function longint unsigned register64(int low_address);
      logic [31:0] low = registers.exists(low_address) ? registers[low_address] : '0;
      logic [31:0] high = registers.exists(low_address + 4) ? registers[low_address + 4] : '0;
      return {high, low};
    endfunction

    // An AHB write that got OKAY, in bus order; stamp is the last core stamp at its data phase.
    function void write_applied(int address, logic [31:0] data, longint stamp);
      logic [31:0] mask = writable_mask(address);
      unknown_register.delete(address);
      if (mask != 0)
        registers[address] = data & mask;
      if (!address[16]) begin
        int function_number = address[15:12];
        int offset = address & 'hfff;
        if (offset >= 'h800)
          doorbell(function_number, (offset - 'h800) / 4, int'(data[4:0]), stamp);
        else if (offset >= 'h400 && offset < 'h400 + 'h20 * INTERRUPTERS_PER_FUNCTION) begin
          int k = function_number * INTERRUPTERS_PER_FUNCTION + (offset - 'h400) / 'h20;
          int field = (offset - 'h400) % 'h20;
          int row = address - field;
          interrupter_record state = interrupters[k];
          case (field)
            'h00: state.enable = data[1];
            'h04: state.interval = int'(data[15:0]);
            'h08: begin
              state.size = int'(data[12:0]);
              state.enqueue = 0;
              state.cycle = 1;
              state.expected.delete();
            end
            'h10, 'h14: state.base = register64(row + 'h10);
            'h18, 'h1c: begin
              state.dequeue_pointer = register64(row + 'h18);
              if (state.size != 0)
                state.dequeue_index = int'(((state.dequeue_pointer - state.base) >> 4) % state.size);
            end
            default: ;
          endcase
        end
      end else begin
        int offset = address & 'hffff;
        if (offset < 'h1000)
          slot_map_written(offset / 4, data, stamp);
        else if (offset >= 'h1440 && offset < 'h1440 + 4 * NUM_FUNCTIONS) begin
          int function_number = (offset - 'h1440) / 4;
          if (data[0])
            fence(function_number, 4, stamp + SYNC_EDGES + 3);
          else if (fenced[function_number]) begin
            fence_change_edge[function_number] = stamp;
            lift_fence(function_number);
          end
        end
      end
    endfunction

    // A doorbell that got OKAY.
    function void doorbell(int function_number, int guest_slot, int dci, longint stamp);
      int id;
      if (dci == 0)
        return;
      if (fenced[function_number]) begin
        if (stamp > fence_edge[function_number] + 8)
          dropped[function_number]++;
        return;
      end
      // The fault may come as late as the first read of the slot table entry, so the run confirms it.
      if (!slot_map[function_number * SLOTS_PER_FUNCTION + guest_slot][31])
        return;
      id = find_ring(function_number, guest_slot, dci);
      if (id < 0)
        return;
      rings[id].awake = 1;
      rings[id].doorbell_after_write = 1;
      if (!settled(rings[id], stamp))
        unsettled_edge[function_number] = stamp;
      rings[id].doorbell_edge = stamp;
      begin
        longint unsigned address;
        bit cycle;
        int s;
        int slot;
        position(id, rings[id].produced, address, cycle, s, slot);
        rings[id].rung_address = address;
        rings[id].rung_cycle = cycle;
      end
      refresh_involved(id);
      if (latency_on && rings[id].running) begin
        ring_record ring = rings[id];
        interrupter_record state = interrupters[ring.function_number * INTERRUPTERS_PER_FUNCTION
                                                + int'(ring.context_image[159:150]) % INTERRUPTERS_PER_FUNCTION];
        // a ring whose event ring is (nearly) full may not be granted, so its doorbell is no hit
        if (state.size - 1 - state.reserved - state.unconsumed() < 4 || !next_trb_back(ring, stamp)) begin
          latency_skipped++;
        end else if (last_read(ring) > ring.received_edge[ring.dequeue_address]) begin
          latency_skipped++;
          latency_refetched++;
        end else begin
          ring.probe_edges.push_back(stamp);
          ring.probe_reads.push_back(last_read(ring));
        end
      end
    endfunction

    // Core reset: every register and table of the core is lost; host memory stays.
    function void core_reset();
      registers.delete();
      unknown_register.delete();
      foreach (slot_map[e])
        slot_map[e] = '0;
      foreach (reverse_map[p])
        reverse_map[p] = -1;
      remap_history.delete();
      foreach (interrupters[k])
        interrupters[k] = new();
      foreach (tag_busy[t])
        tag_busy[t] = 0;
      outstanding = 0;
      cpl_errors = 0;
      cpl_errors_fenced = 0;
      writebacks_open.delete();
      foreach (fenced[f]) begin
        fenced[f] = 0;
        fault_cause[f] = 0;
        dropped[f] = 0;
      end
      reset_edge = core_edges_at(now_ps());
      scan_edge.delete();
      foreach (rings[id]) begin
        rings[id].frozen = 1;
        rings[id].fill_edge = -1;
        rings[id].hold_start = -1;
        rings[id].fill_return_edge = -1;
        rings[id].writeback_edge = -1;
        rings[id].doorbell_edge = -1;
        rings[id].maybe_pooled = 0;
        refresh_involved(id);
      end
    endfunction

    // ------------------------------------------------------------------
    // DESCRIPTORS AND COMPLETIONS

    function void descriptor(logic [159:0] data, longint stamp);
      int function_number = int'(data[148:145]);
      int dci = int'(data[140:136]);
      int physical_slot = int'(data[135:128]);
      int port = int'(data[144:141]);
      int tag = int'(data[154:149]);
      int guest_slot;
      int id;
      int k;
      ring_record ring;
      logic [127:0] expected;
      interrupter_record state;

      descriptors++;
      if (order_on) begin
        longint ready = 0;
        foreach (rings[r])
          if (rings[r].running && !rings[r].frozen && next_trb_held(rings[r], stamp))
            ready |= longint'(1) << (2 * rings[r].function_number + int'(rings[r].dequeue_address[4]));
        order_ready.push_back(ready);
        order_functions.push_back(function_number);
        order_edges.push_back(core_edges_at(now_ps()));
      end
      if (stamp > knobs.ports_closed_from && stamp <= knobs.ports_closed_until)
        fail($sformatf("descriptor while the core ports must be closed (until stamp %0d)", knobs.ports_closed_until));
      if (tag_busy[tag])
        fail($sformatf("descriptor tag %0d is already outstanding", tag));
      if (outstanding >= MAX_TAGS)
        fail("descriptor sent while 64 are outstanding");
      tag_busy[tag] = 1;
      outstanding++;
      tags[tag].ring = -1;
      tags[tag].function_number = function_number;
      tags[tag].interrupter = -1;

      guest_slot = resolve_guest_slot(function_number, physical_slot, port, dci, stamp);
      if (guest_slot < 0) begin
        fail($sformatf("descriptor function %0d physical slot %0d port %0d matches no slot mapping",
                       function_number, physical_slot, port));
        return;
      end
      id = find_ring(function_number, guest_slot, dci);
      if (id < 0) begin
        fail($sformatf("descriptor for function %0d slot %0d DCI %0d, which has no ring",
                       function_number, guest_slot, dci));
        return;
      end
      ring = rings[id];
      if (!ring.running)
        fail($sformatf("descriptor for ring %0d whose endpoint is not Running", id));
      if (fenced[function_number] && stamp > fence_edge[function_number]) begin
        leftover[function_number]++;
        if (leftover[function_number] > FENCE_LEFTOVER)
          fail($sformatf("descriptor %0d of fenced function %0d", leftover[function_number], function_number));
      end

      normalize(ring);
      expected = memory_read(ring.dequeue_address);
      if (trb_cycle(expected) != ring.dequeue_cycle || !is_transfer_type(trb_type(expected)))
        fail($sformatf("ring %0d: descriptor %h where no valid transfer TRB is due (at %h: %h)",
                       id, data[127:0], ring.dequeue_address, expected));
      else if (data[127:0] != expected)
        fail($sformatf("ring %0d: descriptor TRB %h, expected %h from %h (descriptor %0d of the ring)",
                       id, data[127:0], expected, ring.dequeue_address, ring.delivered));
      if (data[156:155] != ring.context_image[34:33] || data[159:157] != ring.context_image[37:35])
        fail($sformatf("ring %0d: descriptor flags CErr %0d type %0d, context holds %0d and %0d", id,
                       data[156:155], data[159:157], ring.context_image[34:33], ring.context_image[37:35]));

      k = function_number * INTERRUPTERS_PER_FUNCTION + int'(ring.context_image[159:150]);
      tags[tag].ring = id;
      tags[tag].interrupter = k;
      tags[tag].guest_slot = guest_slot;
      tags[tag].physical_slot = physical_slot;
      tags[tag].dci = dci;
      tags[tag].trb_address = ring.dequeue_address;
      state = interrupters[k];
      state.reserved++;
      if (state.reserved + state.unconsumed() > state.size - 1)
        fail($sformatf("interrupter %0d: descriptor granted with %0d reserved and %0d unconsumed events on a ring of %0d",
                       k, state.reserved, state.unconsumed(), state.size));

      // The block dropped the beat that a doorbell found if the TRB was read again, so that doorbell is no hit
      foreach (ring.probe_edges[p]) begin
        if (ready_low_edge >= ring.probe_edges[p])
          latency_skipped++;
        else if (last_read(ring) != ring.probe_reads[p]) begin
          latency_skipped++;
          latency_refetched++;
        end else begin
          longint latency = stamp - ring.probe_edges[p] - SYNC_EDGES;
          latency_samples++;
          latency_histogram[latency <= HIT_LIMIT ? 0 : latency <= 20 ? 1 : latency <= 50 ? 2 : 3]++;
          if (latency > latency_worst) begin
            latency_worst = latency;
            latency_worst_ring = id;
            latency_worst_doorbell = ring.probe_edges[p];
          end
        end
      end
      ring.probe_edges.delete();
      ring.probe_reads.delete();
      ring.dequeue_address += 16;
      ring.delivered++;
      ring.last_descriptor_edge = stamp;
      refresh_involved(id);
      if (producer_on && ring.produce_ahead > 0 && ring.produced < ring.delivered + ring.produce_ahead)
        produce(id, ring.delivered + ring.produce_ahead - ring.produced);
    endfunction

    function bit events_dropped(int function_number, longint stamp);
      return fenced[function_number] && stamp >= fence_edge[function_number];
    endfunction

    function void completion(logic [95:0] data, longint stamp);
      int tag = int'(data[5:0]);
      int physical_slot = int'(data[13:6]);
      int dci = int'(data[18:14]);
      logic [7:0] code = data[26:19];
      logic [23:0] length = data[50:27];
      tag_record_t record;
      interrupter_record state;
      event_expectation_t expectation;
      bit error;
      int entry;

      completions++;
      if (!tag_busy[tag]) begin
        cpl_errors++;
        return;
      end
      record = tags[tag];
      tag_busy[tag] = 0;
      outstanding--;
      if (record.interrupter < 0)
        return;
      state = interrupters[record.interrupter];
      state.reserved--;
      if (events_dropped(record.function_number, stamp)) begin
        cpl_errors_fenced++;
        return;
      end

      entry = reverse_map[physical_slot];
      error = physical_slot != record.physical_slot || dci != record.dci || data[95:51] != '0
              || entry < 0 || entry / SLOTS_PER_FUNCTION != record.function_number;
      if (error) begin
        code = 8'd5;
        cpl_errors++;
      end

      expectation.address = state.base + 16 * longint'(state.enqueue);
      expectation.data = '0;
      expectation.data[63:0] = record.trb_address;
      expectation.data[87:64] = length;
      expectation.data[95:88] = code;
      expectation.data[96] = state.cycle;
      expectation.data[111:106] = TRB_EVENT;
      expectation.data[116:112] = 5'(record.dci);
      expectation.data[127:120] = 8'(entry % SLOTS_PER_FUNCTION);
      expectation.mask = '1;
      if (error) begin
        expectation.mask[116:112] = '0;
        expectation.mask[127:120] = '0;
      end
      state.expected.push_back(expectation);
      state.predicted++;
      state.enqueue++;
      if (state.enqueue == state.size) begin
        state.enqueue = 0;
        state.cycle ^= 1'b1;
      end
    endfunction

    // ------------------------------------------------------------------
    // AXI TRAFFIC

    function void read_issued(longint unsigned address, int beats, longint stamp, bit stale);
      region_t region = region_of(address);
      if (stale)
        return;
      if (region.kind == REGION_CONTEXT) begin
        longint unsigned line = address & ~64'h1f;
        int id;
        context_fills++;
        if (beats == 1 && address[9:0] == 10'h020)
          slot_scans++;

        // A slot scan reads one beat of the line for its EP state, which the write-back carries unchanged, so only a
        // two-beat fill must wait for the B.
        if (beats == 2 && writebacks_open.exists(line) && writebacks_open[line] > 0)
          fail($sformatf("context fill of %h issued before the B of its write-back", line));
        id = ring_of_context(line);
        if (id >= 0)
          rings[id].context_fills++;
        if (beats == 2 && id >= 0)
          context_read(id, stamp);
        else if (beats == 1)
          scan_read(region.owner, address, stamp);
      end else if (region.kind == REGION_MSI_TABLE)
        interrupters[region.owner].table_reads.push_back(stamp);
      if (region.kind == REGION_RING && rings.exists(region.owner))
        for (int b = 0; b < beats; b++)
          rings[region.owner].fetched[address + 16 * b] = stamp;
      if (region.kind == REGION_RING && address[11:0] == 0) begin
        longint unsigned previous = address - 16;
        region_t preceding = region_of(previous);
        if (preceding.kind == REGION_RING && preceding.owner == region.owner && rings.exists(region.owner)) begin
          ring_record ring = rings[region.owner];
          logic [127:0] trb = memory_read(previous);
          normalize(ring);

          // A ring starts at its TR dequeue pointer, so the fetch there waits for no TRB before it.
          if (trb_type(trb) == TRB_LINK)
            fail($sformatf("fetch of %h beyond the Link TRB that ends its 4 KB page", address));
          else if (is_transfer_type(trb_type(trb)) && address != ring.dequeue_address
                   && !(ring.received_data.exists(previous) && ring.received_data[previous] == trb
                        && ring.received_edge[previous] < stamp))
            fail($sformatf("fetch of %h before the TRB at %h that ends the page has returned", address, previous));
        end
      end
    endfunction

    function void read_beat(longint unsigned address, logic [127:0] data, logic [1:0] response, longint stamp,
                            bit stale);
      region_t region = region_of(address);
      if (stale || response != 2'b00)
        return;
      if (region.kind == REGION_CONTEXT && address[4]) begin
        int id = ring_of_context(address);
        if (id >= 0)
          rings[id].fill_return_edge = stamp;
      end
      if (region.kind == REGION_RING && rings.exists(region.owner)) begin
        ring_record ring = rings[region.owner];
        ring.received_data[address] = data;
        ring.received_edge[address] = stamp;
        normalize(ring);
        if (trb_cycle(data) != ring.dequeue_cycle || !(is_transfer_type(trb_type(data)) || trb_type(data) == TRB_LINK))
          ring.barrier_edge = stamp;
      end
    endfunction

    function void write_started(write_record write);
      write.region = region_of(write.address);
      write.is_event = 0;
      write.is_writeback = 0;
      if (write.stale)
        return;
      if (write.region.kind == REGION_CONTEXT) begin
        write.is_writeback = 1;
        writebacks_open[write.address & ~64'h1f]++;
        if (write.address[4:0] != 0 || write.beats != 2)
          fail($sformatf("context write at %h with %0d beats", write.address, write.beats));
      end else if (write.region.kind == REGION_EVENT) begin
        write.is_event = 1;
        write.interrupter = write.region.owner;
      end else if (write.region.kind != REGION_MESSAGE)
        fail($sformatf("write to %h, which holds no context, event ring or message target", write.address));
    endfunction

    function void write_done(write_record write, logic [127:0] data [2], logic [15:0] strobe [2]);
      if (write.stale)
        return;
      case (write.region.kind)
        REGION_CONTEXT: writeback_done(write, data, strobe);
        REGION_EVENT: event_done(write, data[0], strobe[0]);
        REGION_MESSAGE: message_done(write, data[0], strobe[0]);
        default: ;
      endcase
    endfunction

    function void writeback_done(write_record write, logic [127:0] data [2], logic [15:0] strobe [2]);
      int function_number = write.region.owner;
      int id = ring_of_context(write.address);
      logic [255:0] line = {data[1], data[0]};
      logic [255:0] keep = '1;
      longint unsigned written_dequeue;
      bit written_cycle;
      longint unsigned address;
      bit cycle;
      bit found = 0;
      ring_record ring;
      writebacks++;
      if (strobe[0] != 16'hffff || strobe[1] != 16'hffff)
        fail($sformatf("context write-back at %h with strobes %h %h", write.address, strobe[0], strobe[1]));
      if (id < 0) begin
        fail($sformatf("context write-back at %h, which is the context line of no endpoint under the present DCBA",
                       write.address));
        return;
      end
      ring = rings[id];
      ring.writebacks++;
      if (fenced[function_number] && write.first_edge > fence_edge[function_number] + 16)
        fail($sformatf("context write-back of ring %0d after its function was fenced", id));
      keep[64] = 0;
      keep[127:68] = '0;
      if (((line ^ ring.context_image) & keep) != '0)
        fail($sformatf("ring %0d: write-back changed context bits other than TR dequeue and DCS: %h, read as %h",
                       id, line, ring.context_image));
      written_dequeue = {line[127:68], 4'b0};
      written_cycle = line[64];
      // A ring let go for another endpoint can stand on a Link TRB that it has not followed. Its valid Links are
      // followed here, so the position compares with the ring's.
      for (int hop = 0; hop < 4; hop++) begin
        logic [127:0] trb = memory_read(written_dequeue);
        if (trb_type(trb) != TRB_LINK || trb_cycle(trb) != written_cycle)
          break;
        written_dequeue = {trb[63:4], 4'b0};
        if (trb[97])
          written_cycle ^= 1'b1;
      end
      normalize(ring);
      address = ring.dequeue_address;
      cycle = ring.dequeue_cycle;
      for (int step = 0; step < 12 && !found; step++) begin
        logic [127:0] trb = memory_read(address);
        if (address == written_dequeue && cycle == written_cycle)
          found = 1;
        else if (trb_type(trb) == TRB_LINK && trb_cycle(trb) == cycle) begin
          address = {trb[63:4], 4'b0};
          if (trb[97])
            cycle ^= 1'b1;
        end else
          address += 16;
      end
      if (!found)
        fail($sformatf("ring %0d: write-back TR dequeue %h DCS %0d, the ring stands at %h DCS %0d",
                       id, {line[127:68], 4'b0}, line[64], ring.dequeue_address, ring.dequeue_cycle));
      context_written(id, line, write.first_edge);
    endfunction

    function void event_done(write_record write, logic [127:0] data, logic [15:0] strobe);
      interrupter_record state = interrupters[write.interrupter];
      event_expectation_t expectation;
      events_written++;
      if (write.beats != 1 || strobe != 16'hffff)
        fail($sformatf("event write at %h with %0d beats and strobes %h", write.address, write.beats, strobe));
      if (state.expected.size() == 0) begin
        fail($sformatf("interrupter %0d: event %h written at %h with no completion to report",
                       write.interrupter, data, write.address));
        return;
      end
      expectation = state.expected.pop_front();
      state.written++;
      if (write.address != expectation.address)
        fail($sformatf("interrupter %0d: event written at %h, expected at %h", write.interrupter,
                       write.address, expectation.address));
      if (((data ^ expectation.data) & expectation.mask) != '0)
        fail($sformatf("interrupter %0d: event %h at %h, expected %h", write.interrupter, data,
                       write.address, expectation.data));
    endfunction

    function void message_done(write_record write, logic [127:0] data, logic [15:0] strobe);
      int k = write.region.owner;
      interrupter_record state = interrupters[k];
      logic [127:0] entry = memory_read(MSI_TABLE_BASE + 16 * longint'(k));
      longint unsigned target = entry[63:0];
      int lane = int'(target[3:2]);
      int completed = 0;
      longint read_edge;
      messages_written++;
      if (!state.enable)
        fail($sformatf("interrupter %0d: message while IE is 0", k));
      if (write.address != target || write.beats != 1 || strobe != (16'hf << (4 * lane))
          || data[32 * lane +: 32] != entry[95:64])
        fail($sformatf("interrupter %0d: message %h strobes %h at %h, table gives data %h at %h",
                       k, data, strobe, write.address, entry[95:64], target));
      if (state.table_reads.size() == 0) begin
        fail($sformatf("interrupter %0d: message sent without reading its table entry", k));
        read_edge = write.first_edge;
      end else
        read_edge = state.table_reads.pop_front();
      for (int e = state.announced; e < state.b_edges.size(); e++)
        if (state.b_edges[e] <= write.first_edge)
          completed++;
      if (completed == 0)
        fail($sformatf("interrupter %0d: message at stamp %0d announces no event whose B has returned",
                       k, write.first_edge));
      else
        state.announced++;
      while (state.announced < state.b_edges.size() && state.b_edges[state.announced] < read_edge - 32)
        state.announced++;
      if (state.messages > 0 && state.last_message_interval > 0
          && read_edge < state.last_message_edge + longint'(state.last_message_interval - 1) * MODERATION_STEP - 2)
        fail($sformatf("interrupter %0d: message %0d cycles after the last one, IMODI %0d", k,
                       read_edge - state.last_message_edge, state.last_message_interval));
      state.last_message_edge = write.first_edge;
      state.last_message_interval = state.interval;
      state.messages++;
    endfunction

    function void write_response(write_record write, logic [1:0] response, longint stamp);
      if (write.stale)
        return;
      if (response != 2'b00 && function_of_address(write.address) >= 0)
        fence(function_of_address(write.address), 1, stamp + 3);
      if (write.is_writeback)
        writebacks_open[write.address & ~64'h1f]--;
      if (write.is_event) begin
        interrupter_record state = interrupters[write.interrupter];
        state.last_event_b_edge = stamp;
        if (state.enable)
          state.b_edges.push_back(stamp);
      end
    endfunction

    // ------------------------------------------------------------------
    // LET-GO CHECK
    // A function lets a ring go for another endpoint only while each of its rings holds an endpoint and one more
    // waits for a ring. Neither the yield nor the restart pool shows at the ports, so an endpoint counts as involved
    // whenever something can give it a ring or a wait for one: a ring held from its context read to its write-back
    // or a fence, a doorbell since shortly before its last context read, and for a Running context also TRBs
    // written and not delivered, a scan of its slot since that read, or a let-go that may have left it in the
    // restart pool. The last stays counted until a context read that follows no doorbell of the endpoint and no
    // scan of its slot, because an endpoint started from elsewhere can still wait in the pool. A let-go with
    // written and rung TRBs left is needless when no more endpoints of the function than it has rings were
    // involved at any time from the ring's context read on.
    //
    // A doorbell that finds its endpoint's ring being allocated is queued all the same, and the queue entry asks
    // for a yield until the engine finds the ring, which waits for a free ring of the function. Such an entry and
    // the double starts of the restart pool are waits that no endpoint of ours stands for. A let-go is therefore
    // judged only when no doorbell of its function came, from UNSETTLED_WINDOW core cycles before the ring's
    // context read on, to an endpoint other than one whose ring had been active for a while.
    localparam int DOORBELL_SLACK = 16;
    localparam int SETTLE_CYCLES = 16;
    localparam int UNSETTLED_WINDOW = 2000;

    // The endpoint holds a ring whose context read returned SETTLE_CYCLES before the stamp
    function bit settled(ring_record ring, longint stamp);
      return holds_ring(ring) && ring.fill_return_edge >= ring.hold_start && ring.fill_return_edge + SETTLE_CYCLES <= stamp;
    endfunction

    function bit context_running(ring_record ring);
      logic [127:0] low = memory_read(ring.context_line);
      return low[2:0] == 3'd1;
    endfunction

    // TRB at the TR dequeue of the context in memory, for rings that the model no longer follows
    function bit context_pending(ring_record ring);
      logic [255:0] line = memory_read_line(ring.context_line);
      longint unsigned address = {line[127:68], 4'b0};
      bit cycle = line[64];
      for (int hop = 0; hop < 4; hop++) begin
        logic [127:0] trb = memory_read(address);
        if (trb_type(trb) != TRB_LINK || trb_cycle(trb) != cycle)
          return trb_cycle(trb) == cycle && is_transfer_type(trb_type(trb));
        address = {trb[63:4], 4'b0};
        if (trb[97])
          cycle ^= 1'b1;
      end
      return 0;
    endfunction

    function longint slot_scan_edge(ring_record ring);
      int key = ring.function_number * SLOTS_PER_FUNCTION + ring.guest_slot;
      return scan_edge.exists(key) ? scan_edge[key] : -1;
    endfunction

    function bit holds_ring(ring_record ring);
      return ring.fill_edge > ring.writeback_edge;
    endfunction

    function void refresh_involved(int id);
      ring_record ring = rings[id];
      int f = ring.function_number;
      bit now = holds_ring(ring) || (ring.doorbell_edge >= 0 && ring.doorbell_edge > ring.fill_edge - DOORBELL_SLACK)
                || (context_running(ring)
                    && ((ring.frozen ? context_pending(ring) : trb_pending(ring)) || ring.maybe_pooled
                        || slot_scan_edge(ring) > ring.fill_edge));
      if (now == ring.involved)
        return;
      ring.involved = now;
      involved_count[f] += now ? 1 : -1;
      if (now)
        foreach (function_rings[f][i]) begin
          ring_record other = rings[function_rings[f][i]];
          if (holds_ring(other) && other.involved_peak < involved_count[f])
            other.involved_peak = involved_count[f];
        end
    endfunction

    // Two-beat read of the ring's context line: an allocation, or a fill for a release or a lookup that missed
    function void context_read(int id, longint stamp);
      ring_record ring = rings[id];
      if (!holds_ring(ring)) begin
        ring.hold_start = stamp;
        if (ring.doorbell_edge <= ring.writeback_edge && slot_scan_edge(ring) <= ring.writeback_edge)
          ring.maybe_pooled = 0;
      end
      ring.fill_edge = stamp;
      refresh_involved(id);
      if (ring.hold_start == stamp)
        ring.involved_peak = involved_count[ring.function_number];
    endfunction

    // One-beat read of a slot scan; the slot is found by the context lines of the function's rings
    function void scan_read(int function_number, longint unsigned address, longint stamp);
      if (function_number < 0 || function_number >= NUM_FUNCTIONS)
        return;
      foreach (function_rings[function_number][i]) begin
        ring_record ring = rings[function_rings[function_number][i]];
        if ((ring.context_line >> 10) == (address >> 10)) begin
          scan_edge[function_number * SLOTS_PER_FUNCTION + ring.guest_slot] = stamp;
          refresh_involved(ring.id);
        end
      end
    endfunction

    // A read of the written TR dequeue, or of a valid Link on from it, issued since the ring was taken, that did
    // not return the TRB that memory holds now: the ring may have found no TRB there and gone idle.
    function bit may_have_gone_idle(ring_record ring, logic [255:0] line);
      longint unsigned address = {line[127:68], 4'b0};
      bit cycle = line[64];
      for (int hop = 0; hop < 5; hop++) begin
        logic [127:0] trb = memory_read(address);
        if (ring.fetched.exists(address) && ring.fetched[address] >= ring.hold_start
            && !(ring.received_edge.exists(address) && ring.received_edge[address] >= ring.fetched[address]
                 && ring.received_data[address] == trb && trb_cycle(trb) == cycle))
          return 1;
        if (trb_type(trb) != TRB_LINK || trb_cycle(trb) != cycle)
          return 0;
        address = {trb[63:4], 4'b0};
        if (trb[97])
          cycle ^= 1'b1;
      end
      return 0;
    endfunction

    // Transfer TRBs from the written TR dequeue up to the first TRB not written at the last doorbell, or 0 when
    // that point is not reached over valid TRBs
    function int rung_left(ring_record ring, logic [255:0] line);
      longint unsigned address = {line[127:68], 4'b0};
      bit cycle = line[64];
      int left = 0;
      for (int step = 0; step < ring.transfer_slots() + ring.segment_slots.size(); step++) begin
        logic [127:0] trb = memory_read(address);
        if (address == ring.rung_address && cycle == ring.rung_cycle)
          return left;
        if (trb_cycle(trb) != cycle)
          return 0;
        if (trb_type(trb) == TRB_LINK) begin
          address = {trb[63:4], 4'b0};
          if (trb[97])
            cycle ^= 1'b1;
        end else begin
          left++;
          address += 16;
        end
      end
      return 0;
    endfunction

    // Context write-back of a ring that the model follows
    function void context_written(int id, logic [255:0] line, longint stamp);
      ring_record ring = rings[id];
      int f = ring.function_number;
      bit idle = may_have_gone_idle(ring, line);
      if (letgo_check_on && !ring.frozen && !fenced[f] && holds_ring(ring) && !idle
          && ring.hold_start > fence_change_edge[f] && ring.hold_start > remap_edge[f] + REMAP_WINDOW
          && ring.hold_start > reset_edge && ring.hold_start > unsettled_edge[f] + UNSETTLED_WINDOW) begin
        int left = rung_left(ring, line);
        if (left > 0) begin
          letgos_checked++;
          if (ring.involved_peak <= RINGS_PER_FUNCTION)
            fail($sformatf("ring %0d (function %0d slot %0d DCI %0d) let go with %0d TRBs written and rung left (TR dequeue %h), while at most %0d endpoints of its function had work, a ring or a wait for one since its context read at core edge %0d",
                           id, f, ring.guest_slot, ring.dci, left, {line[127:68], 4'b0}, ring.involved_peak,
                           ring.hold_start));
        end
      end
      ring.writeback_edge = stamp;
      if (!idle)
        ring.maybe_pooled = 1;
      refresh_involved(id);
    endfunction

    // ------------------------------------------------------------------
    // QUIET STATE

    // Count of work the block still owes; zero when everything has been delivered and reported.
    function int work_left(bit need_messages);
      int left = 0;
      foreach (rings[id]) begin
        ring_record ring = rings[id];
        if (!ring.frozen && ring.running && ring.doorbell_after_write && !fenced[ring.function_number]
            && trb_pending(ring))
          left++;
      end
      foreach (interrupters[k]) begin
        left += interrupters[k].expected.size();
        if (need_messages && interrupters[k].enable && interrupters[k].last_event_b_edge >= 0
            && interrupters[k].last_event_b_edge >= interrupters[k].last_message_edge)
          left++;
      end
      return left + outstanding;
    endfunction

    function void report_work_left();
      int listed = 0;
      foreach (rings[id]) begin
        ring_record ring = rings[id];
        if (!ring.frozen && ring.running && ring.doorbell_after_write && !fenced[ring.function_number]
            && trb_pending(ring) && listed < 16) begin
          listed++;
          note($sformatf("ring %0d (function %0d slot %0d DCI %0d) still holds a TRB at %h, %0d delivered, %0d context fills, %0d TRBs fetched",
                         id, ring.function_number, ring.guest_slot, ring.dci, ring.dequeue_address, ring.delivered,
                         ring.context_fills, ring.fetched.size()));
        end
      end
      foreach (interrupters[k])
        if (interrupters[k].expected.size() != 0)
          note($sformatf("interrupter %0d still owes %0d events, next at %h", k, interrupters[k].expected.size(),
                         interrupters[k].expected[0].address));
      if (outstanding != 0)
        note($sformatf("%0d descriptors have no completion", outstanding));
    endfunction

    // Checks that hold once the block is idle.
    function void check_quiet(bit need_messages);
      foreach (rings[id]) begin
        ring_record ring = rings[id];
        logic [255:0] line = memory_read_line(ring.context_line);
        logic [255:0] expected_line = ring.context_image;
        if (ring.frozen || fenced[ring.function_number] || failures >= 40)
          continue;
        if (ring.running && ring.doorbell_after_write && trb_pending(ring))
          fail($sformatf("ring %0d: TRB at %h was written before its doorbell and never delivered",
                         id, ring.dequeue_address));
        if (ring.awake && ring.running) begin
          normalize(ring);
          expected_line[64] = ring.dequeue_cycle;
          expected_line[127:68] = ring.dequeue_address[63:4];
        end
        if (line != expected_line)
          fail($sformatf("ring %0d: context at %h holds %h, expected %h", id, ring.context_line, line,
                         expected_line));
      end
      foreach (interrupters[k]) begin
        interrupter_record state = interrupters[k];
        if (state.expected.size() != 0)
          fail($sformatf("interrupter %0d: %0d events never written", k, state.expected.size()));
        if (need_messages && state.enable && state.last_event_b_edge >= 0
            && state.last_event_b_edge >= state.last_message_edge)
          fail($sformatf("interrupter %0d: event at stamp %0d was never announced by a message", k,
                         state.last_event_b_edge));
      end
    endfunction

  endclass

  xhci_model model = new();

endpackage
