package xhci_runs_pkg;

  import xhci_tb_pkg::*;
  import xhci_model_pkg::*;

  // Guest software and the runs of the testbench.
  class xhci_runs;

    // AHB CALLER SIDE
    task ahb_collect(int serial, output ahb_result_t result);
      int guard = 0;
      while (!ahb_results[serial].done) begin
        @(fabric_tick);
        guard++;
        if (guard == 4000) begin
          fail($sformatf("AHB transfer %0d never completed", serial));
          ahb_results[serial].done = 1;
          ahb_results[serial].error = 1;
        end
      end
      result = ahb_results[serial];
      ahb_results.delete(serial);
    endtask

    task ahb_write(int address, logic [31:0] data, int size = 2);
      void'(ahb_submit(ahb_make(1, address, data, size)));
    endtask

    task ahb_write_wait(int address, logic [31:0] data, output bit error, input int size = 2);
      ahb_request_t request = ahb_make(1, address, data, size);
      ahb_result_t result;
      request.keep = 1;
      ahb_collect(ahb_submit(request), result);
      error = result.error;
    endtask

    task ahb_read(int address, output logic [31:0] data, output bit error, input bit check = 1, input int size = 2);
      ahb_request_t request = ahb_make(0, address, '0, size);
      ahb_result_t result;
      request.keep = 1;
      request.check = check;
      ahb_collect(ahb_submit(request), result);
      data = result.data;
      error = result.error;
    endtask

    task ahb_read_check(int address);
      void'(ahb_submit(ahb_make(0, address, '0)));
    endtask

    task ahb_wait_idle();
      while (ahb_queue.size() != 0 || ahb_busy)
        @(fabric_tick);
    endtask

    int          next_physical_slot = 1;
    int          physical_of [int];
    bit          pump_on = 0;
    bit          guest_on = 0;
    int          pump_rings [$];
    bit          consumer_on = 0;
    bit          consumer_skip [NUM_INTERRUPTERS];

    function new();
      foreach (consumer_skip[k])
        consumer_skip[k] = 0;
    endfunction

    function longint edge_now();
      return core_edges_at(now_ps());
    endfunction

    task core_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task fabric_cycles(int count);
      repeat (count) @(fabric_tick);
    endtask

    task reg_write(int address, logic [31:0] data);
      ahb_write(address, data);
    endtask

    task reg_check(int address);
      ahb_read_check(address);
    endtask

    task reg_read(int address, output logic [31:0] data, input bit check = 1);
      bit error;
      ahb_read(address, data, error, check);
      if (error)
        fail($sformatf("AHB read of %h got ERROR", address));
    endtask

    // Polls a register until the slave answers OKAY, starting once the reset synchronizers have let go.
    task wait_ready(int limit, output int cycles);
      logic [31:0] data;
      bit error = 1;
      longint start = fabric_cycle;
      fabric_cycles(8);
      knobs.ahb_lenient = 1;
      while (error && fabric_cycle - start < limit)
        ahb_read(FN_WEIGHT, data, error);
      knobs.ahb_lenient = 0;
      cycles = int'(fabric_cycle - start);
      if (error)
        fail($sformatf("register access still answered ERROR %0d fabric cycles after reset", limit));
    endtask

    task power_up();
      int cycles;
      pump_on = 0;
      consumer_on = 0;
      @(core_tick);
      knobs.core_reset_pin = 0;
      knobs.fabric_reset_pin = 0;
      knobs.bus_reset_pin = 1;
      knobs.ports_closed_from = edge_now() + 8;
      knobs.ports_closed_until = edge_now() + 100000;
      wait (!observed_core_reset_n);
      model.core_reset();
      fabric_cycles(12);
      @(core_tick);
      knobs.core_reset_pin = 1;
      knobs.fabric_reset_pin = 1;
      knobs.bus_reset_pin = 0;
      knobs.ports_closed_until = edge_now() + 256;
      wait_ready(1500, cycles);
    endtask

    task setup_msi_table();
      for (int k = 0; k < NUM_INTERRUPTERS; k++) begin
        logic [127:0] entry = '0;
        longint unsigned target = message_address(k);
        entry[63:0] = target;
        entry[95:64] = $urandom;
        entry[127:96] = $urandom;
        memory_write(MSI_TABLE_BASE + 16 * k, entry);
      end
      reg_write(MSI_BASE_LO, MSI_TABLE_BASE[31:0]);
      reg_write(MSI_BASE_HI, MSI_TABLE_BASE[63:32]);
    endtask

    task setup_function(int function_number, int weight = 0);
      longint unsigned base = dcba_of(function_number);
      reg_write(function_register(function_number, DCBA_LO), base[31:0]);
      reg_write(function_register(function_number, DCBA_HI), base[63:32]);
      for (int port = 0; port < 4; port++)
        reg_write(port_map_register(function_number, port), (function_number * 3 + port * 5 + 1) & 15);
      reg_write(FN_WEIGHT + 4 * function_number, weight);
    endtask

    task map_slot(int function_number, int guest_slot, int port = -1);
      int physical = next_physical_slot;
      logic [31:0] value;
      next_physical_slot = (next_physical_slot + 1) % 256;
      if (port < 0)
        port = guest_slot % 4;
      value = 32'h8000_0000 | (port << 8) | physical;
      physical_of[function_number * SLOTS_PER_FUNCTION + guest_slot] = physical;
      reg_write(slot_map_register(function_number, guest_slot), value);
    endtask

    task setup_interrupter(int k, int size, int interval, bit enable);
      int function_number = k / INTERRUPTERS_PER_FUNCTION;
      int own = k % INTERRUPTERS_PER_FUNCTION;
      longint unsigned base = event_ring_base(k);
      reg_write(interrupter_register(function_number, own, ERBA_LO), base[31:0]);
      reg_write(interrupter_register(function_number, own, ERBA_HI), base[63:32]);
      reg_write(interrupter_register(function_number, own, ERSTSZ), size);
      reg_write(interrupter_register(function_number, own, ERDP_LO), base[31:0]);
      reg_write(interrupter_register(function_number, own, ERDP_HI), base[63:32]);
      reg_write(interrupter_register(function_number, own, IMOD), interval);
      reg_write(interrupter_register(function_number, own, IMAN), enable ? 2 : 0);
    endtask

    function int new_ring(int function_number, int guest_slot, int dci, int interrupter,
                                    int ahead = 0, int slots = 64, int segments = 1,
                                    longint unsigned first_offset = 0, bit random_types = 1);
      int id = model.add_ring(function_number, guest_slot, dci, interrupter, first_offset, slots, segments);
      model.rings[id].produce_ahead = ahead;
      model.rings[id].random_types = random_types;
      if (ahead > 0)
        model.produce(id, ahead);
      return id;
    endfunction

    task ring(int id);
      ring_record record = model.rings[id];
      reg_write(doorbell_register(record.function_number, record.guest_slot), record.dci);
    endtask

    // The guest rings every ring that it has written since its last doorbell.
    task pump();
      while (pump_on) begin
        foreach (pump_rings[i]) begin
          int id = pump_rings[i];
          if (pump_on && !model.rings[id].doorbell_after_write && ahb_queue.size() < 4)
            ring(id);
        end
        @(fabric_tick);
      end
    endtask

    task start_pump();
      pump_on = 1;
      fork
        pump();
      join_none
    endtask

    function int written_index(int k);
      interrupter_record state = model.interrupters[k];
      if (state.size == 0)
        return 0;
      return (state.enqueue - state.expected.size() + state.size) % state.size;
    endfunction

    task consume_events(int k);
      interrupter_record state = model.interrupters[k];
      longint unsigned pointer;
      if (state.size == 0 || written_index(k) == state.dequeue_index)
        return;
      pointer = state.base + 16 * longint'(written_index(k));
      reg_write(interrupter_register(k / INTERRUPTERS_PER_FUNCTION, k % INTERRUPTERS_PER_FUNCTION, ERDP_LO),
                pointer[31:0]);
    endtask

    task consume_all();
      for (int k = 0; k < NUM_INTERRUPTERS; k++)
        if (!consumer_skip[k])
          consume_events(k);
    endtask

    // The guest advances ERDP over written events now and then.
    task consumer();
      while (consumer_on) begin
        core_cycles(300);
        if (consumer_on)
          consume_all();
      end
    endtask

    task start_consumer();
      consumer_on = 1;
      fork
        consumer();
      join_none
    endtask

    task ring_unrung();
      foreach (model.rings[id])
        if (!model.rings[id].doorbell_after_write && !model.rings[id].frozen && model.rings[id].awake)
          ring(id);
    endtask

    // Waits until the block owes nothing and the AXI port has been quiet for a while, then checks the end state.
    task drain(int limit, bit need_messages = 1, bit check = 1);
      longint start = edge_now();
      pump_on = 0;
      model.producer_on = 0;
      ring_unrung();
      ahb_wait_idle();
      while (edge_now() - start < limit) begin
        core_cycles(32);
        if (edge_now() % 512 < 32)
          consume_all();
        if (model.work_left(need_messages) == 0 && memory_idle && engine_idle && ahb_queue.size() == 0
            && edge_now() - last_activity > 400)
          break;
      end
      if (edge_now() - start >= limit) begin
        fail($sformatf("block not idle %0d core cycles into the drain", limit));
        model.report_work_left();
      end
      consume_all();
      ahb_wait_idle();
      if (check)
        model.check_quiet(need_messages);
    endtask

    function int function_deliveries(int function_number);
      int total = 0;
      foreach (model.rings[id])
        if (model.rings[id].function_number == function_number)
          total += model.rings[id].delivered;
      return total;
    endfunction

    // Waits until every function from first to last has delivered some descriptors, so traffic is really running.
    task wait_running(int first, int last, int count = 8, int limit = 20000);
      longint start = edge_now();
      bit running = 0;
      while (!running && edge_now() - start < limit) begin
        core_cycles(32);
        running = 1;
        for (int f = first; f <= last; f++)
          if (function_deliveries(f) < count)
            running = 0;
      end
      if (!running)
        for (int f = first; f <= last; f++)
          if (function_deliveries(f) < count)
            fail($sformatf("function %0d delivered %0d descriptors in %0d core cycles of traffic", f,
                           function_deliveries(f), limit));
    endtask

    // Standard traffic: every listed function gets two busy rings on two guest slots.
    task busy_functions(int first, int last, int ahead, int size = 256, int interval = 0,
                                  bit enable = 1, int weight = 0);

      for (int f = first; f <= last; f++) begin
        setup_function(f, weight);
        map_slot(f, 2 + f % 7);
        map_slot(f, 40 + f);
        for (int i = 0; i < 2; i++)
          setup_interrupter(f * INTERRUPTERS_PER_FUNCTION + i, size, interval, enable);
        pump_rings.push_back(new_ring(f, 2 + f % 7, 3 + f % 5, 0, ahead));
        pump_rings.push_back(new_ring(f, 40 + f, 9 + f % 11, 1, ahead, 32, 2, 'h800));
      end
    endtask

    // SERVICE WATCH
    bit          service_on = 0;
    bit          service_held [NUM_FUNCTIONS];
    longint      service_worst [NUM_FUNCTIONS];

    // Longest time for which a function held the next TRB of one of its rings and sent no descriptor
    task service_watch(int first, int last, int skip);
      longint since [NUM_FUNCTIONS];
      int seen [NUM_FUNCTIONS];
      foreach (since[f]) begin
        since[f] = -1;
        seen[f] = function_deliveries(f);
        service_held[f] = 0;
        service_worst[f] = 0;
      end
      while (service_on) begin
        longint stamp;
        @(core_tick);
        stamp = edge_now();
        for (int f = first; f <= last; f++) begin
          bit held = 0;
          if (f == skip)
            continue;
          if (function_deliveries(f) != seen[f]) begin
            seen[f] = function_deliveries(f);
            since[f] = -1;
          end
          foreach (model.rings[id])
            if (model.rings[id].function_number == f && model.rings[id].running && !model.rings[id].frozen
                && model.next_trb_held(model.rings[id], stamp))
              held = 1;
          service_held[f] |= held;
          if (!held)
            since[f] = -1;
          else if (since[f] < 0)
            since[f] = stamp;
          else if (stamp - since[f] > service_worst[f])
            service_worst[f] = stamp - since[f];
        end
      end
    endtask

    task finish_run();
      note($sformatf("%0d let-gos with written and rung TRBs left checked against the endpoints of their function",
                     model.letgos_checked));
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d failures in %s", failures, test_name);
      $finish;
    endtask

    task write_slot_map(int function_number, int guest_slot, int physical, int port);
      physical_of[function_number * SLOTS_PER_FUNCTION + guest_slot] = physical;
      reg_write(slot_map_register(function_number, guest_slot), 32'h8000_0000 | (port << 8) | physical);
    endtask

    // Same mapping, functions and interrupters again, after a reset that cleared them.
    task program_again(int first, int last, int size, int interval);
      setup_msi_table();
      for (int f = first; f <= last; f++) begin
        setup_function(f);
        for (int g = 0; g < SLOTS_PER_FUNCTION; g++)
          if (physical_of.exists(f * SLOTS_PER_FUNCTION + g))
            write_slot_map(f, g, physical_of[f * SLOTS_PER_FUNCTION + g], g % 4);
        for (int i = 0; i < 2; i++)
          setup_interrupter(f * INTERRUPTERS_PER_FUNCTION + i, size, interval, 1);
      end
      foreach (model.rings[id])
        if (model.rings[id].function_number >= first && model.rings[id].function_number <= last)
          model.sync_ring(id);
    endtask

    // From the first fabric cycle after a reset, writes go out back to back until a read is served. Every write
    // answered OKAY must have taken effect and every write answered ERROR must not, the first one included. The
    // writes go to IMOD of the last interrupter of each function, which these runs leave without traffic, because
    // DCBA may not be written while a function still has an active ring.
    task first_access_after_reset(int limit, string what);
      int spare = INTERRUPTERS_PER_FUNCTION - 1;
      bit error = 1;
      bit first_error = 1;
      int count = 0;
      logic [31:0] value;
      knobs.ahb_lenient = 1;
      while (error && count < limit) begin
        ahb_write_wait(interrupter_register(count % NUM_FUNCTIONS, spare, IMOD), count + 1, error);
        if (count == 0)
          first_error = error;
        if (!error)
          ahb_read(interrupter_register(count % NUM_FUNCTIONS, spare, IMOD), value, error, 0);
        count++;
      end
      knobs.ahb_lenient = 0;
      if (error)
        fail($sformatf("no access served within %0d accesses after the %s", limit, what));
      else
        note($sformatf("after the %s: first access answered %s, a read first served after %0d writes", what,
                       first_error ? "ERROR" : "OKAY", count));
      reg_read(interrupter_register(0, spare, IMOD), value, 0);
      if (!first_error && count <= NUM_FUNCTIONS && value[15:0] != 16'd1)
        fail($sformatf("the write in the first cycle after the %s was answered OKAY but not applied (IMODI %0d)",
                       what, value[15:0]));
      for (int f = 0; f < NUM_FUNCTIONS; f++) begin
        reg_check(interrupter_register(f, spare, IMOD));
        reg_check(function_register(f, DCBA_LO));
      end
    endtask

    // Four functions run all eight of their rings, each with TRBs published well ahead and each function with its
    // own weight. Between them they use rings of the table that the other runs leave idle, and every ring must
    // keep delivering.
    task full_functions(int window);
      int functions [4] = '{2, 5, 11, 12};
      int weights [4] = '{4, 12, 13, 10};
      int ids [$];
      int start_counts [$];
      int counts [4];
      bit rung [int];
      bit reached;
      string list = "";
      longint start = edge_now();

      foreach (functions[n]) begin
        int f = functions[n];
        setup_function(f, weights[n]);
        map_slot(f, 20);
        map_slot(f, 21);
        for (int i = 2; i < INTERRUPTERS_PER_FUNCTION; i++)
          setup_interrupter(f * INTERRUPTERS_PER_FUNCTION + i, 1024, 0, 0);
        for (int r = 0; r < RINGS_PER_FUNCTION; r++)
          ids.push_back(new_ring(f, 20 + r / 4, 2 + 3 * (r % 4), 2 + r % 2, 40, 64));
      end

      // At most two doorbells of a function wait for allocation, so no allocation queue overflows into a slot scan
      while (rung.size() < ids.size() && edge_now() - start < 12000) begin
        foreach (ids[i])
          if (!rung.exists(ids[i]) && ahb_queue.size() < 4
              && allocations_waiting(ids, rung, model.rings[ids[i]].function_number) < 2) begin
            ring(ids[i]);
            rung[ids[i]] = 1;
          end
        core_cycles(4);
      end
      wait_delivered(ids, 4, 12000 - int'(edge_now() - start), reached);
      if (!reached)
        fail("not every ring of functions 2, 5, 11 and 12 delivered four descriptors within 12000 core cycles");

      // WINDOW
      foreach (ids[i])
        start_counts.push_back(model.rings[ids[i]].delivered);
      foreach (counts[n])
        counts[n] = function_deliveries(functions[n]);
      core_cycles(window);
      foreach (ids[i])
        if (model.rings[ids[i]].delivered == start_counts[i])
          fail($sformatf("ring %0d of function %0d delivered nothing in %0d core cycles", ids[i],
                         model.rings[ids[i]].function_number, window));
      foreach (counts[n])
        list = {list, $sformatf(" %0d (weight %0d)", function_deliveries(functions[n]) - counts[n], weights[n])};
      note($sformatf("descriptors of functions 2, 5, 11 and 12 in %0d core cycles:%s", window, list));

      // WEIGHTED ROUNDS with desc_ready low half the time, so the prefetch buffers fill and grants set the pace
      model.order_functions.delete();
      model.order_edges.delete();
      model.order_ready.delete();
      model.order_on = 1;
      knobs.desc_ready_percent = 50;
      core_cycles(600);
      knobs.desc_ready_percent = 100;
      model.order_on = 0;
      check_rounds(functions, weights);

      foreach (ids[i])
        model.rings[ids[i]].produce_ahead = 0;
    endtask

    // A function gets no more than w + 1 grants in a row while another function holds TRBs in both banks. The
    // descriptor port has seven credits, so a descriptor was granted after the seventh one before it had left, and
    // the other function must hold its TRBs at every descriptor from that one on.
    task check_rounds(int functions [4], int weights [4]);
      int run = 0;
      int worst [4] = '{0, 0, 0, 0};
      string list = "";
      foreach (model.order_functions[i]) begin
        int f = model.order_functions[i];
        int n = -1;
        bit contested = 0;
        foreach (functions[k])
          if (functions[k] == f)
            n = k;
        if (i == 0 || model.order_functions[i - 1] != f)
          run = 0;
        foreach (functions[k]) begin
          bit ready = (functions[k] != f);
          for (int j = (i > 7 ? i - 7 : 0); j <= i; j++)
            if (((model.order_ready[j] >> (2 * functions[k])) & 3) != 3)
              ready = 0;
          contested |= ready;
        end
        if (n < 0 || !contested) begin
          run = 0;
          continue;
        end
        run++;
        if (run > worst[n])
          worst[n] = run;
        if (run == weights[n] + 2)
          fail($sformatf("function %0d got %0d grants in a row while another function held TRBs in both banks, weight %0d",
                         f, run, weights[n]));
      end
      foreach (functions[n])
        list = {list, $sformatf(" %0d (weight %0d)", worst[n], weights[n])};
      note($sformatf("longest contested runs of functions 2, 5, 11 and 12 in %0d descriptors:%s",
                     model.order_functions.size(), list));
    endtask

    task bursty_guest(input int ids [$]);
      while (guest_on) begin
        int id = ids[$urandom_range(ids.size() - 1)];
        model.produce(id, $urandom_range(1, 3));
        ring(id);
        fabric_cycles($urandom_range(20, 60));
      end
    endtask

    // ==================================================================
    // RUN basic: register map, responses, bus control and a smoke transfer

    task run_basic();
      int          plain [6] = '{FN_STATUS, FN_DROPPED, DCBA_LO, DCBA_HI, 'h010, 'h3fc};
      int          per_interrupter [8] = '{IMAN, IMOD, ERSTSZ, 'h40c, ERBA_LO, ERBA_HI, ERDP_LO, ERDP_HI};
      int          window [10] = '{slot_map_register(0, 0), slot_map_register(15, 63), port_map_register(0, 0),
                                   port_map_register(15, 3), FN_WEIGHT, FN_WEIGHT + 60, FN_FENCE, MSI_BASE_LO,
                                   CPL_ERRORS, 'h11500};
      logic [31:0] patterns [3];
      logic [31:0] value;
      bit          error;
      int          ring_a;
      int          ring_b;
      ahb_request_t request;

      power_up();

      // RESET VALUES
      for (int f = 0; f < NUM_FUNCTIONS; f += 7) begin
        foreach (plain[o])
          reg_check(function_register(f, plain[o]));
        for (int i = 0; i < INTERRUPTERS_PER_FUNCTION; i++)
          foreach (per_interrupter[o])
            reg_check(interrupter_register(f, i, per_interrupter[o]));
        reg_check(doorbell_register(f, 0));
        reg_check(doorbell_register(f, 63));
      end
      foreach (window[o])
        reg_check(window[o]);
      reg_check(MSI_BASE_HI);
      reg_check('h1f000);

      // WRITE AND READ BACK
      patterns = '{32'hffff_ffff, $urandom, 32'h0};
      foreach (patterns[p]) begin
        for (int f = 3; f < NUM_FUNCTIONS; f += 9) begin
          foreach (plain[o])
            reg_write(function_register(f, plain[o]), patterns[p] ^ o);
          for (int i = 0; i < INTERRUPTERS_PER_FUNCTION; i++)
            foreach (per_interrupter[o])
              reg_write(interrupter_register(f, i, per_interrupter[o]),
                        (patterns[p] ^ (i << 4)) & (per_interrupter[o] == ERSTSZ ? 32'h0fff : 32'hffff_ffff));
          foreach (plain[o])
            reg_check(function_register(f, plain[o]));
          for (int i = 0; i < INTERRUPTERS_PER_FUNCTION; i++)
            foreach (per_interrupter[o])
              reg_check(interrupter_register(f, i, per_interrupter[o]));
        end
        foreach (window[o])
          if (window[o] != FN_FENCE)
            reg_write(window[o], patterns[p] + o);
        reg_write(slot_map_register(4, 17), patterns[p]);
        reg_write(MSI_BASE_HI, ~patterns[p]);
        foreach (window[o])
          reg_check(window[o]);
        reg_check(slot_map_register(4, 17));
        reg_check(MSI_BASE_HI);
      end

      // EVERY WEIGHT BIT: the patterns above give the two FN_WEIGHT registers of the window only 3, 4 and 5 when
      // the random pattern has bit 3 clear. Here each function's weight takes f and then 15 - f, so every bit of
      // every FN_WEIGHT is read back both as 1 and as 0, with the unused bits written as ones.
      for (int pass = 0; pass < 2; pass++) begin
        for (int f = 0; f < NUM_FUNCTIONS; f++)
          reg_write(FN_WEIGHT + 4 * f, 32'hffff_fff0 | 32'(pass == 0 ? f : 15 - f));
        for (int f = 0; f < NUM_FUNCTIONS; f++)
          reg_check(FN_WEIGHT + 4 * f);
      end

      // ERROR RESPONSES: sizes, interrupters and doorbells beyond the function's share
      ahb_write(function_register(4, DCBA_LO), 32'hffff_ffff, 0);
      ahb_write(function_register(4, DCBA_LO), 32'hffff_ffff, 1);
      ahb_write(function_register(4, DCBA_LO), 32'hffff_ffff, 3);
      reg_check(function_register(4, DCBA_LO));
      ahb_read(function_register(4, DCBA_HI), value, error, 1, 1);
      ahb_read(slot_map_register(2, 2), value, error, 1, 0);
      reg_write(interrupter_register(2, 4, IMAN), 2);
      reg_write(interrupter_register(6, 31, ERDP_HI), 32'h1234);
      reg_check(interrupter_register(6, 9, ERSTSZ));
      reg_write(doorbell_register(3, 64), 1);
      reg_write(doorbell_register(3, 511), 1);
      reg_check(doorbell_register(9, 300));
      reg_check(function_register(2, FN_STATUS));
      reg_check(function_register(3, FN_STATUS));

      // BUS CONTROL: only real transfers to this slave count, and only once
      reg_write(FN_FENCE + 4 * 15, 1);
      ahb_wait_idle();
      core_cycles(80);
      request = ahb_make(1, doorbell_register(15, 3), 2);
      request.trans = 2'b00;
      void'(ahb_submit(request));
      request.trans = 2'b01;
      void'(ahb_submit(request));
      request.trans = 2'b10;
      request.select = 0;
      request.other_waits = 4;
      void'(ahb_submit(request));
      request.select = 1;
      request.other_waits = 0;
      void'(ahb_submit(request));
      request.trans = 2'b11;
      void'(ahb_submit(request));
      request = ahb_make(0, function_register(15, FN_DROPPED), 0);
      request.select = 0;
      request.other_waits = 2;
      void'(ahb_submit(request));
      reg_check(function_register(15, FN_DROPPED));
      reg_check(function_register(15, FN_STATUS));
      reg_check(FN_FENCE + 4 * 15);
      ahb_wait_idle();
      if (model.dropped[15] != 2)
        fail($sformatf("bench counted %0d dropped doorbells, expected 2", model.dropped[15]));
      reg_write(FN_FENCE + 4 * 15, 0);
      reg_check(function_register(15, FN_STATUS));
      reg_check(function_register(15, FN_DROPPED));

      // SMOKE TRANSFER
      setup_msi_table();
      setup_function(1);
      map_slot(1, 5, 2);
      map_slot(1, 9, 1);
      setup_interrupter(4, 16, 0, 1);
      setup_interrupter(5, 16, 2, 1);
      ring_a = new_ring(1, 5, 1, 0, 0, 16);
      ring_b = new_ring(1, 9, 4, 1, 0, 4, 3);
      model.produce(ring_a, 6);
      model.produce(ring_b, 7);
      ring(ring_a);
      ring(ring_b);
      drain(8000);
      reg_read(interrupter_register(1, 0, IMAN), value);
      if (value[0] != 1)
        fail("IMAN IP clear after a message was sent");
      reg_write(interrupter_register(1, 0, IMAN), 3);
      reg_read(interrupter_register(1, 0, IMAN), value);
      if (value[0] != 0)
        fail("IMAN IP still set after writing 1 to it");
      reg_check(CPL_ERRORS);
      reg_check(function_register(1, FN_STATUS));
      model.produce(ring_a, 12);
      model.produce(ring_b, 5);
      ring(ring_a);
      ring(ring_b);
      drain(8000);
      reg_read(interrupter_register(1, 1, IMOD), value);
      if (value[31:16] > 2)
        fail($sformatf("IMODC %0d above IMODI 2", value[31:16]));
    endtask

    // ==================================================================
    // RUN virus: sustained workload, power-virus activity and the throughput figures

    task run_virus();
      int          window = 2400;
      int          slots [2];
      int          dcis [4];
      int          order [$];
      int          fills_before;
      real         start_ns;
      real         end_ns;
      longint      window_end_edge;
      logic [31:0] value;
      bit          primed = 0;
      longint      start;

      power_up();
      setup_msi_table();
      for (int f = 0; f < NUM_FUNCTIONS; f++) begin
        setup_function(f, 0);
        slots = '{4 + f % 3, 33 + f};
        map_slot(f, slots[0]);
        map_slot(f, slots[1]);
        for (int i = 0; i < INTERRUPTERS_PER_FUNCTION; i++)
          setup_interrupter(f * INTERRUPTERS_PER_FUNCTION + i, 512, 1, 1);
        dcis = '{1 + f % 5, 8 + f % 7, 17 + f % 3, 24 + f % 6};
        for (int j = 0; j < 4; j++)
          pump_rings.push_back(new_ring(f, slots[j / 2], dcis[j], j, 16, 64, 1, (j % 2) ? 'hc00 : 'h0));
      end
      ahb_wait_idle();
      foreach (pump_rings[i])
        ring(pump_rings[i]);
      start_consumer();

      // PRIME: every context cached, first message of every interrupter sent
      start = edge_now();
      while (!primed && edge_now() - start < 20000) begin
        core_cycles(64);
        primed = 1;
        foreach (pump_rings[i])
          if (model.rings[pump_rings[i]].delivered < 8)
            primed = 0;
        foreach (model.interrupters[k])
          if (model.interrupters[k].messages == 0)
            primed = 0;
      end
      if (!primed) begin
        fail("virus rings or interrupters not all running after 20000 core cycles");
        foreach (pump_rings[i])
          if (model.rings[pump_rings[i]].delivered < 8)
            note($sformatf("ring %0d (function %0d slot %0d DCI %0d) delivered %0d, %0d context fills, %0d TRBs fetched",
                           pump_rings[i], model.rings[pump_rings[i]].function_number,
                           model.rings[pump_rings[i]].guest_slot, model.rings[pump_rings[i]].dci,
                           model.rings[pump_rings[i]].delivered, model.rings[pump_rings[i]].context_fills,
                           model.rings[pump_rings[i]].fetched.size()));
        foreach (model.interrupters[k])
          if (model.interrupters[k].messages == 0)
            note($sformatf("interrupter %0d: no message, %0d events written, %0d table reads", k,
                           model.interrupters[k].written, model.interrupters[k].table_reads.size()));
      end

      // every counter is loaded with 40 (10 us) at its next message, so all of them run through the window
      for (int k = 0; k < NUM_INTERRUPTERS; k++)
        reg_write(interrupter_register(k / INTERRUPTERS_PER_FUNCTION, k % INTERRUPTERS_PER_FUNCTION, IMOD), 40);
      ahb_wait_idle();
      core_cycles(2 * MODERATION_STEP + 200);
      consumer_on = 0;
      consume_all();
      ahb_wait_idle();

      // STEADY STATE: a doorbell in every fabric cycle
      for (int n = 0; n < window + 300; n++) begin
        ahb_request_t request;
        int id;
        if (order.size() == 0) begin
          order = pump_rings;
          order.shuffle();
        end
        id = order.pop_front();
        request = ahb_make(1, doorbell_register(model.rings[id].function_number, model.rings[id].guest_slot),
                             model.rings[id].dci);
        void'(ahb_submit(request));
      end
      model.latency_on = 1;
      fabric_cycles(40);
      fills_before = model.context_fills;
      knobs.ahb_count_on = 1;
      knobs.engine_count_on = 1;
      knobs.memory_count_on = 1;
      start_ns = now_ns();
      fabric_cycles(window);
      knobs.ahb_count_on = 0;
      knobs.engine_count_on = 0;
      knobs.memory_count_on = 0;
      end_ns = now_ns();
      window_end_edge = edge_now();
      model.latency_on = 0;
      note($sformatf("window: %0d doorbells in %0d fabric cycles, %0d descriptors in %0d core cycles, %0d TRB beats in %0d offered cycles, %0d context fills",
                     ahb_counted_doorbells, ahb_counted_cycles, engine_counted_descriptors,
                     engine_counted_cycles, memory_accepted_trb_beats, memory_offered_trb_cycles,
                     model.context_fills - fills_before));
      note($sformatf("R beats per core cycle %0.3f, most reads outstanding %0d, hit doorbells measured %0d, skipped %0d (%0d with the next TRB read again)",
                     real'(memory_accepted_beats) / memory_counted_cycles, checker_most_reads,
                     model.latency_samples, model.latency_skipped, model.latency_refetched));

      ahb_wait_idle();

      // every moderation counter ran through the window and counts down from its last message
      for (int k = 0; k < NUM_INTERRUPTERS; k++) begin
        longint last = model.interrupters[k].last_message_edge;
        longint expected;
        if (last < 0 || last + 39 * MODERATION_STEP < window_end_edge)
          fail($sformatf("interrupter %0d: moderation counter not running through the window (last message at edge %0d)",
                         k, last));
        reg_read(interrupter_register(k / INTERRUPTERS_PER_FUNCTION, k % INTERRUPTERS_PER_FUNCTION, IMOD), value);
        expected = 40 - (edge_now() - last) / MODERATION_STEP;
        if (expected >= 3 && (value[31:16] > expected + 2 || value[31:16] + 2 < expected))
          fail($sformatf("interrupter %0d: IMODC %0d, expected about %0d", k, value[31:16], expected));
        if (expected < 3 && value[31:16] > 3)
          fail($sformatf("interrupter %0d: IMODC %0d, expected at most 3", k, value[31:16]));
      end

      drain(15000);

      if (ahb_counted_cycles == 0 || engine_counted_cycles == 0 || memory_offered_trb_cycles == 0)
        fail("virus window measured nothing");
      else begin
        $display("FIGURE doorbell_rate %0.4f", $floor(10000.0 * ahb_counted_doorbells / ahb_counted_cycles) / 10000.0);
        $display("FIGURE descriptor_rate %0.4f",
                 $floor(10000.0 * engine_counted_descriptors / engine_counted_cycles) / 10000.0);
        $display("FIGURE trb_fetch_rate %0.4f",
                 $floor(10000.0 * memory_accepted_trb_beats / memory_offered_trb_cycles) / 10000.0);
      end
      note($sformatf("hit latency: %0d at most 10, %0d from 11 to 20, %0d from 21 to 50, %0d above 50; worst on ring %0d for the doorbell at core edge %0d",
                     model.latency_histogram[0], model.latency_histogram[1], model.latency_histogram[2],
                     model.latency_histogram[3], model.latency_worst_ring, model.latency_worst_doorbell));
      if (model.latency_samples == 0)
        fail("no doorbell that hits was measured");
      else
        $display("FIGURE hit_latency %0d", model.latency_worst);
      $display("FIGURE virus_start_ns %0.1f", start_ns);
      $display("FIGURE virus_end_ns %0.1f", end_ns);

      doorbell_load();
      virus_odd_alignments(800);
    endtask

    // ODD RING ALIGNMENTS
    // The same load on new rings: two of each function have four 64-TRB segments starting 16, 32 or 48 bytes
    // past a 64-byte boundary, two have one 255-TRB segment at 32-byte alignment. Fetches then end at odd
    // slots and page ends, so single-beat refills load the two banks unevenly. The segments are 1152 bytes apart
    // rather than back to back. A fetch that runs past a Link is dropped by design, and with adjacent segments its
    // beat would hold the Link's target, which would count as a hit that the block cannot serve.
    task virus_odd_alignments(int window);
      int odd_rings [$];
      int order [$];
      int slots [2];
      int dcis [4];
      bit primed = 0;
      int fills_before;
      longint start;

      model.producer_on = 1;
      for (int f = 0; f < NUM_FUNCTIONS; f++) begin
        slots = '{4 + f % 3, 33 + f};
        dcis = '{7, 20 + f % 4, 6 + f % 2, 21 + f % 2};
        for (int j = 0; j < 4; j++) begin
          int id;
          if (j % 2 == 0)
            id = model.add_ring(f, slots[j / 2], dcis[j], j, 16 * (1 + (f + j / 2) % 3), 64, 4, 'h480);
          else
            id = model.add_ring(f, slots[j / 2], dcis[j], j, 'h20 + 'h40 * (f % 4), 255, 1);
          model.rings[id].produce_ahead = 16;
          model.rings[id].random_types = 1;
          model.produce(id, 16);
          odd_rings.push_back(id);
        end
      end
      start_consumer();
      ring_allocating(odd_rings, 8000);
      start = edge_now();
      while (!primed && edge_now() - start < 8000) begin
        core_cycles(64);
        primed = 1;
        foreach (odd_rings[i])
          if (model.rings[odd_rings[i]].delivered < 4)
            primed = 0;
      end
      if (!primed)
        fail("rings at odd alignments not all running after 8000 core cycles");
      consumer_on = 0;
      consume_all();
      ahb_wait_idle();

      for (int n = 0; n < window + 60; n++) begin
        int id;
        if (order.size() == 0) begin
          order = odd_rings;
          order.shuffle();
        end
        id = order.pop_front();
        void'(ahb_submit(ahb_make(1, doorbell_register(model.rings[id].function_number, model.rings[id].guest_slot),
                                  model.rings[id].dci)));
      end
      model.latency_worst = 0;
      model.latency_samples = 0;
      model.latency_skipped = 0;
      model.latency_refetched = 0;
      model.latency_worst_ring = -1;
      foreach (model.latency_histogram[b])
        model.latency_histogram[b] = 0;
      model.latency_on = 1;
      fabric_cycles(40);
      fills_before = model.context_fills;
      fabric_cycles(window);
      model.latency_on = 0;
      note($sformatf("odd alignments: %0d context fills in %0d fabric cycles; hit latency %0d at most 10, %0d from 11 to 20, %0d from 21 to 50, %0d above 50, %0d skipped (%0d with the next TRB read again); worst %0d on ring %0d for the doorbell at core edge %0d",
                     model.context_fills - fills_before, window, model.latency_histogram[0],
                     model.latency_histogram[1], model.latency_histogram[2], model.latency_histogram[3],
                     model.latency_skipped, model.latency_refetched, model.latency_worst, model.latency_worst_ring,
                     model.latency_worst_doorbell));
      if (model.latency_samples == 0)
        fail("no doorbell that hits was measured on the rings at odd alignments");
      else if (model.latency_worst > HIT_LIMIT)
        fail($sformatf("hit latency %0d core cycles on ring %0d (function %0d, first segment at page offset %h) for the doorbell at core edge %0d, limit %0d",
                       model.latency_worst, model.latency_worst_ring,
                       model.rings[model.latency_worst_ring].function_number,
                       model.rings[model.latency_worst_ring].segment_base[0] & 'hfff,
                       model.latency_worst_doorbell, HIT_LIMIT));
    endtask

    // DOORBELL LOAD
    // Every function has three endpoints on guest slots 0 to 2 that have delivered their TRBs and been let go, and a
    // fourth on one of guest slots 3 to 6 whose four TRBs are written but not rung. Doorbells then go to all 64 in
    // turn, so the let-go endpoints keep the allocation engine busy while each fourth endpoint waits for its turn.
    task doorbell_load();
      int endpoints [$];
      int let_go [$];
      bit reached;
      int b_delay = knobs.b_delay;
      int completion_latency_max = knobs.completion_latency_max;

      knobs.b_delay = 8;
      knobs.completion_latency_max = 6;

      // Each interrupter loads IMODI 1 instead of 40 at its next message, so the drains do not wait out 10 us intervals.
      for (int k = 0; k < NUM_INTERRUPTERS; k++)
        reg_write(interrupter_register(k / INTERRUPTERS_PER_FUNCTION, k % INTERRUPTERS_PER_FUNCTION, IMOD), 1);
      for (int f = 0; f < NUM_FUNCTIONS; f++) begin
        int spare [$];
        for (int g = 0; g < 7; g++)
          if (!physical_of.exists(f * SLOTS_PER_FUNCTION + g))
            map_slot(f, g);

        // The virus rings stand on guest slot 4 + f % 3, and a scan of that slot would start them too.
        for (int g = 3; g < 7; g++)
          if (g != 4 + f % 3)
            spare.push_back(g);
        for (int j = 0; j < 3; j++) begin
          int id = new_ring(f, j, 2 + 3 * j + f % 3, j);
          model.produce(id, 2);
          let_go.push_back(id);
          endpoints.push_back(id);
        end
        endpoints.push_back(new_ring(f, spare[f % 3], 12 + f % 5, 3));
      end
      start_consumer();
      ring_allocating(let_go, 8000);
      wait_delivered(let_go, 2, 8000, reached);
      if (!reached)
        fail("doorbell load: not every endpoint on guest slots 0 to 2 delivered its TRBs within 8000 core cycles");
      foreach (let_go[i])
        wait_let_go(let_go[i], 3000, "doorbell load");
      note("doorbell load: 48 endpoints delivered and let go");

      // Every event ring holds 511 events, more than a stream writes on one interrupter, so the guest consumes
      // only between streams and no ERDP write takes a bus cycle from the doorbells.
      consumer_on = 0;
      consume_all();

      // When a load stops, each of the 48 let-go rings may hold TRBs and need an allocation of its own, which takes
      // the drain past the usual limit.
      doorbell_stream(endpoints, 0);
      drain(30000);
      doorbell_stream(endpoints, 1);
      drain(30000);
      for (int k = 0; k < NUM_INTERRUPTERS; k++)
        reg_write(interrupter_register(k / INTERRUPTERS_PER_FUNCTION, k % INTERRUPTERS_PER_FUNCTION, IMOD), 40);
      knobs.b_delay = b_delay;
      knobs.completion_latency_max = completion_latency_max;
    endtask

    // One doorbell every fabric cycle, to the endpoints in turn, until the fourth endpoint of every function has
    // delivered four new TRBs or the bound has passed. With short transfers the guest writes one TRB on each let-go
    // ring just before its doorbell, while the ring has room.
    task doorbell_stream(input int endpoints [$], input bit short_transfers);
      // The fourth endpoint's guest slot has at most three set bits ahead of it in its function's slot-scan bitmap,
      // those of slots 0 to 2. Functions take turns and each alternates between its queued doorbells and its bitmap,
      // so the scan of that slot is taken within eight turns of the function, 128 engine requests. Requests took
      // about 240 core cycles each in this load, some 31,000 cycles for 128, and the bound leaves room for slower ones.
      int bound = 40000;
      string form = short_transfers ? "with short transfers" : "on empty rings";
      int target [NUM_FUNCTIONS];
      longint served [NUM_FUNCTIONS];
      int unserved = NUM_FUNCTIONS;
      int next = 0;
      int doorbells = 0;
      longint start;
      longint fabric_start;
      string list = "";

      for (int f = 0; f < NUM_FUNCTIONS; f++) begin
        int id = endpoints[4 * f + 3];
        model.produce(id, 4);
        target[f] = model.rings[id].delivered + 4;
        served[f] = -1;
      end
      ahb_wait_idle();
      start = edge_now();
      fabric_start = fabric_cycle;
      while (unserved > 0 && edge_now() - start < bound) begin
        if (ahb_queue.size() < 2) begin
          ring_record record = model.rings[endpoints[next]];
          if (short_transfers && next % 4 != 3 && record.produced - record.delivered < 32)
            model.produce(record.id, 1);
          ring(record.id);
          doorbells++;
          next = (next + 1) % endpoints.size();
        end
        @(fabric_tick);
        for (int f = 0; f < NUM_FUNCTIONS; f++)
          if (served[f] < 0 && model.rings[endpoints[4 * f + 3]].delivered >= target[f]) begin
            served[f] = edge_now() - start;
            unserved--;
          end
      end
      ahb_wait_idle();

      foreach (served[f])
        list = {list, served[f] < 0 ? " -" : $sformatf(" %0d", served[f])};
      note($sformatf("doorbell load %s: %0d doorbells in %0d fabric cycles; fourth endpoints of functions 0 to 15 served after%s core cycles",
                     form, doorbells, fabric_cycle - fabric_start, list));
      if (unserved > 0) begin
        list = "";
        foreach (served[f])
          if (served[f] < 0) begin
            ring_record record = model.rings[endpoints[4 * f + 3]];
            list = {list, list == "" ? "" : ",", $sformatf(" function %0d (slot %0d DCI %0d, %0d of 4 TRBs)", f,
                                                          record.guest_slot, record.dci, 4 - (target[f] - record.delivered))};
          end
        fail($sformatf("doorbell load %s: %0d of 16 endpoints not served within %0d core cycles while the other endpoints of their functions were rung:%s",
                       form, unserved, bound, list));
      end
    endtask

    // ==================================================================
    // RUN reset_core: core reset alone in mid-traffic, cutting a context write-back between its beats, then a
    // second one while rings wait for their context fills

    // Rings each endpoint once, with at most two doorbells of a function waiting for allocation, so that no
    // allocation queue overflows into a slot scan. An endpoint counts as allocated once a TRB fetch of it is seen.
    task ring_allocating(input int ids [$], input int limit);
      bit rung [int];
      longint start = edge_now();
      while (rung.size() < ids.size() && edge_now() - start < limit) begin
        foreach (ids[i]) begin
          int waiting = 0;
          foreach (ids[j])
            if (rung.exists(ids[j]) && model.rings[ids[j]].fetched.size() == 0
                && model.rings[ids[j]].function_number == model.rings[ids[i]].function_number)
              waiting++;
          if (!rung.exists(ids[i]) && ahb_queue.size() < 4 && waiting < 2) begin
            ring(ids[i]);
            rung[ids[i]] = 1;
          end
        end
        core_cycles(4);
      end
      if (rung.size() < ids.size())
        fail($sformatf("only %0d of %0d endpoints allocated within %0d core cycles", rung.size(), ids.size(), limit));
    endtask

    function bit holds_first_four(int id);
      for (int i = 0; i < 4; i++)
        if (!model.rings[id].received_data.exists(model.sequence_address(id, i)))
          return 0;
      return 1;
    endfunction

    task run_reset_core();
      int ids [$];
      int parked [$];
      int fills_before [$];
      bit all_held = 0;
      bit all_filled = 0;
      longint start;
      longint release_edge;

      power_up();
      setup_msi_table();
      knobs.read_latency = 40;
      knobs.read_jitter = 30;
      for (int f = 0; f < 4; f++) begin
        setup_function(f);
        map_slot(f, 6);
        map_slot(f, 21);
        for (int i = 0; i < 2; i++)
          setup_interrupter(f * INTERRUPTERS_PER_FUNCTION + i, 64, 1, 1);
        ids.push_back(new_ring(f, 6, 2, 0, 0, 16, 1, 'hf80));
        ids.push_back(new_ring(f, 21, 7, 1, 0, 16, 2));
      end
      guest_on = 1;
      fork
        bursty_guest(ids);
      join_none
      start_consumer();
      while (model.writebacks < 4 && edge_now() < 40000)
        core_cycles(16);
      if (model.writebacks < 4)
        fail("rings never went idle before the core reset");

      // R1: reset while the second beat of a write-back is owed
      knobs.context_beat_stall = 60;
      knobs.context_beat_stalled = 0;
      knobs.stall_context_second_beat = 1;
      for (int n = 0; n < 20000 && !knobs.context_beat_stalled; n++)
        @(core_tick);
      if (!knobs.context_beat_stalled)
        fail("no context write-back to stall between its beats");
      knobs.ahb_lenient = 1;
      reg_check(function_register(0, DCBA_LO));
      fabric_cycles(2);
      guest_on = 0;
      consumer_on = 0;
      @(core_tick);
      knobs.core_reset_pin = 0;
      knobs.ports_closed_from = edge_now() + 8;
      knobs.ports_closed_until = edge_now() + 100000;
      wait (!observed_core_reset_n);
      model.core_reset();
      core_cycles(24);
      knobs.core_reset_pin = 1;
      release_edge = edge_now();
      knobs.ports_closed_until = release_edge + 256;
      @(fabric_tick);
      first_access_after_reset(400, "core reset");
      foreach (physical_of[e])
        reg_check(slot_map_register(e / SLOTS_PER_FUNCTION, e % SLOTS_PER_FUNCTION));
      reg_check(interrupter_register(0, 0, ERSTSZ));
      reg_check(MSI_BASE_LO);

      // restart from the contexts that memory holds
      knobs.read_latency = 64;
      knobs.read_jitter = 0;
      program_again(0, 3, 64, 1);
      foreach (ids[i])
        ring(ids[i]);
      guest_on = 1;
      fork
        bursty_guest(ids);
      join_none
      start_consumer();
      core_cycles(3000);
      guest_on = 0;
      drain(12000);

      // EIGHT RINGS WAITING FOR FILLS
      // Every ring of function 14 holds four TRBs on an interrupter without an event ring, so none is granted. A
      // SLOT_MAP write then flushes their contexts, and once the event ring is set up the first grant of each ring
      // misses and must wait for its fill.
      setup_function(14, 15);
      map_slot(14, 30);
      for (int dci = 2; dci < 2 + RINGS_PER_FUNCTION; dci++) begin
        int id = new_ring(14, 30, dci, 0, 0, 64);
        model.produce(id, 4);
        parked.push_back(id);
      end
      ring_allocating(parked, 3000);
      start = edge_now();
      while (!all_held && edge_now() - start < 3000) begin
        core_cycles(16);
        all_held = 1;
        foreach (parked[i])
          if (!holds_first_four(parked[i]))
            all_held = 0;
      end
      foreach (parked[i])
        check_held(parked[i]);
      write_slot_map(14, 30, next_physical_slot, 2);
      next_physical_slot++;
      core_cycles(REMAP_WINDOW + 100);

      // Context reads answer 120 cycles late. The reset pin falls one cycle after the last fill read is issued, so
      // that fill is still in flight when the reset reaches the AXI port.
      knobs.context_read_extra = 120;
      foreach (parked[i])
        fills_before.push_back(model.rings[parked[i]].context_fills);
      setup_interrupter(14 * INTERRUPTERS_PER_FUNCTION, 64, 0, 0);
      ahb_wait_idle();
      start = edge_now();
      while (!all_filled && edge_now() - start < 4000) begin
        @(core_tick);
        all_filled = 1;
        foreach (parked[i])
          if (model.rings[parked[i]].context_fills == fills_before[i])
            all_filled = 0;
      end
      foreach (parked[i])
        if (model.rings[parked[i]].context_fills == fills_before[i])
          fail($sformatf("ring %0d (function 14, DCI %0d) got no context fill after its flush, %0d of 4 TRBs delivered in 4000 core cycles",
                         parked[i], model.rings[parked[i]].dci, model.rings[parked[i]].delivered));
      note($sformatf("function 14: last context fill read %0d core cycles after the event ring was set up, %0d TRBs delivered",
                     edge_now() - start, function_deliveries(14)));

      // SECOND CORE RESET
      consumer_on = 0;
      @(core_tick);
      knobs.core_reset_pin = 0;
      knobs.ports_closed_from = edge_now() + 8;
      knobs.ports_closed_until = edge_now() + 100000;
      wait (!observed_core_reset_n);
      model.core_reset();
      core_cycles(24);
      knobs.core_reset_pin = 1;
      release_edge = edge_now();
      knobs.ports_closed_until = release_edge + 256;
      @(fabric_tick);
      first_access_after_reset(400, "core reset during context fills");
      ahb_wait_idle();
      if (checker_reads_open != 0)
        fail($sformatf("%0d reads outstanding at the core reset still unanswered %0d core cycles after it ended",
                       checker_reads_open, edge_now() - release_edge));

      // the same endpoints again, from the contexts that memory holds
      knobs.context_read_extra = 0;
      program_again(0, 3, 64, 1);
      program_again(14, 14, 64, 1);
      foreach (ids[i]) begin
        model.produce(ids[i], 2);
        ring(ids[i]);
      end
      foreach (parked[i])
        model.produce(parked[i], 2);
      ring_allocating(parked, 3000);
      start_consumer();
      drain(12000);

      core_reset_with_late_responses(ids);
    endtask

    // LATE B ACROSS A CORE RESET
    // The interconnect answers every write 600 to 1500 core cycles late, and the core reset comes while event
    // writes and write-backs wait for their B. Boot software polls FN_STATUS, and no poll may be answered OKAY
    // before every write and read issued ahead of the reset has its response.
    task core_reset_with_late_responses(input int ids [$]);
      int writes_at_reset;
      int reads_at_reset;
      int writebacks_at_reset;
      int polls = 0;
      int length = $urandom_range(3, 30);
      bit error = 1;
      logic [31:0] value;
      longint start;
      longint release_edge;

      knobs.b_delay = 600;
      knobs.b_jitter = 900;
      guest_on = 1;
      fork
        bursty_guest(ids);
      join_none
      start_consumer();
      start = edge_now();
      writebacks_at_reset = 0;
      while (edge_now() - start < 4000 && (checker_writes_open < 8 || writebacks_at_reset == 0)) begin
        core_cycles(8);
        writebacks_at_reset = 0;
        foreach (model.writebacks_open[line])
          writebacks_at_reset += model.writebacks_open[line];
      end
      guest_on = 0;
      consumer_on = 0;
      ahb_wait_idle();

      @(core_tick);
      knobs.core_reset_pin = 0;
      knobs.ports_closed_from = edge_now() + 8;
      knobs.ports_closed_until = edge_now() + 100000;
      wait (!observed_core_reset_n);
      writes_at_reset = checker_writes_open;
      reads_at_reset = checker_reads_open;
      writebacks_at_reset = 0;
      foreach (model.writebacks_open[line])
        writebacks_at_reset += model.writebacks_open[line];
      model.core_reset();
      core_cycles(length);
      knobs.core_reset_pin = 1;
      release_edge = edge_now();
      knobs.ports_closed_until = release_edge + 256;
      note($sformatf("core reset of %0d cycles with %0d writes (%0d write-backs) and %0d reads outstanding, B %0d to %0d cycles late",
                     length, writes_at_reset, writebacks_at_reset, reads_at_reset, knobs.b_delay,
                     knobs.b_delay + knobs.b_jitter));
      if (writes_at_reset == 0 || writebacks_at_reset == 0)
        fail($sformatf("late-B core reset: %0d writes and %0d write-backs without B at the reset, so the case is not exercised",
                       writes_at_reset, writebacks_at_reset));

      knobs.ahb_lenient = 1;
      while (error && edge_now() - release_edge < 6000) begin
        ahb_read(function_register(0, FN_STATUS), value, error, 0);
        polls++;
        if (!error && (checker_writes_open != 0 || checker_reads_open != 0))
          fail($sformatf("FN_STATUS answered OKAY %0d core cycles after rst_core_n rose, with %0d writes still without B and %0d reads without R from before the core reset",
                         edge_now() - release_edge, checker_writes_open, checker_reads_open));
      end
      knobs.ahb_lenient = 0;
      if (error)
        fail($sformatf("FN_STATUS still answered ERROR %0d core cycles after the late-B core reset", edge_now() - release_edge));
      else
        note($sformatf("first OKAY after the late-B core reset %0d core cycles after rst_core_n rose, poll %0d",
                       edge_now() - release_edge, polls));

      knobs.b_delay = 2;
      knobs.b_jitter = 0;
      start = edge_now();
      while (checker_writes_open != 0 && edge_now() - start < 3000)
        core_cycles(16);
      if (checker_writes_open != 0)
        fail($sformatf("%0d writes from before the late-B core reset never got their B", checker_writes_open));
    endtask

    // ==================================================================
    // RUN reset_fabric: fabric reset alone with descriptors waiting on desc_ready

    task run_reset_fabric();
      int descriptors_before;
      int during;
      int old_rings [$];

      power_up();
      setup_msi_table();
      busy_functions(0, 3, 12);
      start_pump();
      start_consumer();
      wait_running(0, 3);
      pump_on = 0;
      model.producer_on = 0;
      ahb_wait_idle();

      // last TRBs and doorbells of these rings, and register writes, streaming when the reset comes
      old_rings = pump_rings;
      foreach (old_rings[i]) begin
        model.rings[old_rings[i]].produce_ahead = 0;
        model.produce(old_rings[i], 3);
      end
      knobs.desc_ready_low = 1;
      core_cycles(40);
      foreach (old_rings[i])
        ring(old_rings[i]);
      for (int f = 8; f < 12; f++)
        reg_write(FN_WEIGHT + 4 * f, f - 7);
      reg_write(function_register(9, DCBA_LO), 32'h1234_5400);
      for (int f = 12; f < 16; f++)
        reg_write(FN_WEIGHT + 4 * f, f - 3);
      fabric_cycles(14);
      knobs.fabric_reset_pin = 0;
      fabric_cycles(4);
      descriptors_before = model.descriptors;
      for (int n = 0; n < 150; n++) begin
        if (!observed_hreadyout || observed_hresp)
          fail("AHB slave not ready and OKAY while its domain is in reset");
        if (n == 20)
          knobs.desc_ready_low = 0;
        @(fabric_tick);
      end
      during = model.descriptors - descriptors_before;
      if (during < 8)
        fail($sformatf("only %0d descriptors left the block during the fabric reset", during));
      knobs.fabric_reset_pin = 1;
      @(fabric_tick);
      first_access_after_reset(200, "fabric reset");
      for (int f = 8; f < 16; f++)
        reg_check(FN_WEIGHT + 4 * f);
      reg_check(function_register(9, DCBA_LO));

      // new traffic on every ring of four functions; the old rings get no further doorbell
      pump_rings.delete();
      model.producer_on = 1;
      full_functions(800);
      drain(12000);

      fabric_reset_cutting_reads();
    endtask

    // SLOW READ CUT BY A FABRIC RESET
    // SLOT_MAP writes of function 7 fill the remap queue, so a SLOT_MAP read behind them waits for the remap unit.
    // The fabric reset comes while that read is in its wait states. Once a read is answered without error again,
    // every read must return its own register.
    task fabric_reset_cutting_reads();
      int owner = 6;
      int other = 7;
      int entry_slot = 5;
      int trials = 0;
      int cut_reads = 0;
      bit broken = 0;
      int spare [11];
      bit mapped [11];
      logic [31:0] entry_value;
      logic [31:0] expected [6];
      int addresses [6];
      string names [6];
      int write_counts [2] = '{6, 10};
      int cuts [2] = '{1, 6};          // fabric cycles from the read's address phase
      int lengths [3] = '{6, 14, 22};  // fabric cycles of reset

      for (int p = 0; p < 4; p++)
        reg_write(port_map_register(owner, p), 3 * (p + 1));
      entry_value = 32'h8000_0100 | next_physical_slot;
      write_slot_map(owner, entry_slot, next_physical_slot, 1);
      next_physical_slot++;
      foreach (spare[i]) begin
        spare[i] = next_physical_slot++;
        mapped[i] = 0;
      end
      addresses[0] = function_register(owner, FN_STATUS);
      names[0] = "FN_STATUS";
      expected[0] = '0;
      for (int p = 0; p < 4; p++) begin
        addresses[1 + p] = port_map_register(owner, p);
        names[1 + p] = $sformatf("PORT_MAP %0d", p);
        expected[1 + p] = 3 * (p + 1);
      end
      addresses[5] = slot_map_register(owner, entry_slot);
      names[5] = "SLOT_MAP entry 5";
      expected[5] = entry_value;
      ahb_wait_idle();

      for (int a = 0; a < 2; a++)
        for (int b = 0; b < 2; b++)
          for (int c = 0; c < 3 && !broken; c++) begin
            int writes = write_counts[a];
            int cut = cuts[b];
            int length = lengths[c];
            ahb_request_t request;
            int last_write;
            int read;
            bit cut_read;
            bit error = 1;
            int polls [5];
            ahb_result_t result;
            longint start;

            trials++;
            for (int i = 0; i < writes; i++) begin
              request = ahb_make(1, slot_map_register(other, 4 * i), mapped[i] ? 32'h0 : (32'h8000_0000 | spare[i]));
              request.keep = (i == writes - 1);
              mapped[i] ^= 1'b1;
              last_write = ahb_submit(request);
            end
            request = ahb_make(0, slot_map_register(owner, entry_slot), '0);
            request.keep = 1;
            request.check = 0;
            read = ahb_submit(request);
            while (ahb_queue.size() != 0)
              @(fabric_tick);
            fabric_cycles(cut);
            cut_read = ahb_results[last_write].done && !ahb_results[read].done;
            knobs.fabric_reset_pin = 0;
            fabric_cycles(length);
            knobs.fabric_reset_pin = 1;
            if (cut_read)
              cut_reads++;

            // Polls go back to back, so an answer that comes late always meets a waiting read.
            knobs.ahb_lenient = 1;
            start = fabric_cycle;
            while (error && fabric_cycle - start < 400) begin
              for (int n = 0; n < 4; n++) begin
                request = ahb_make(0, addresses[0], '0);
                request.keep = 1;
                request.check = 0;
                polls[n] = ahb_submit(request);
              end
              for (int n = 0; n < 4; n++) begin
                ahb_collect(polls[n], result);
                if (!result.error && result.data != expected[0] && !broken) begin
                  fail($sformatf("fabric reset of %0d cycles, %0d cycles into a SLOT_MAP read behind %0d SLOT_MAP writes: FN_STATUS of function %0d read %h, expected %h",
                                 length, cut, writes, owner, result.data, expected[0]));
                  broken = 1;
                end
                error &= result.error;
              end
            end
            knobs.ahb_lenient = 0;
            if (error) begin
              fail($sformatf("FN_STATUS still answered ERROR 400 fabric cycles after a fabric reset of %0d cycles", length));
              broken = 1;
            end

            // every register in a row, then the read that was cut
            for (int r = 1; r < 6; r++) begin
              request = ahb_make(0, addresses[r], '0);
              request.keep = 1;
              request.check = 0;
              polls[r - 1] = ahb_submit(request);
            end
            for (int r = 1; r < 6; r++) begin
              ahb_collect(polls[r - 1], result);
              if (result.error) begin
                fail($sformatf("%s of function %0d got ERROR after the fabric reset had ended", names[r], owner));
                broken = 1;
              end else if (result.data != expected[r] && !broken) begin
                fail($sformatf("fabric reset of %0d cycles, %0d cycles into a SLOT_MAP read behind %0d SLOT_MAP writes: %s of function %0d read %h, expected %h",
                               length, cut, writes, names[r], owner, result.data, expected[r]));
                broken = 1;
              end
            end
            if (ahb_results.exists(last_write))
              ahb_results.delete(last_write);
            if (ahb_results.exists(read))
              ahb_results.delete(read);
          end
      note($sformatf("%0d fabric resets, %0d of them in the wait states of a slow read", trials, cut_reads));
      if (cut_reads == 0)
        fail("no fabric reset came while a slow read waited, so the case is not exercised");
    endtask

    // ==================================================================
    // RUN power_up: both resets together in mid-traffic, reads and writes outstanding

    task run_power_up();
      int cycles;

      power_up();
      setup_msi_table();
      knobs.read_latency = 150;
      knobs.read_jitter = 60;
      knobs.wready_percent = 40;
      knobs.b_jitter = 30;
      busy_functions(0, 5, 12, 64, 1);
      start_pump();
      start_consumer();
      wait_running(0, 5, 4);
      while (checker_reads_open < 10 && edge_now() < 30000)
        core_cycles(1);
      if (checker_reads_open < 10)
        fail("fewer than 10 reads outstanding before the power-up reset");
      pump_on = 0;
      consumer_on = 0;
      @(core_tick);
      knobs.core_reset_pin = 0;
      knobs.fabric_reset_pin = 0;
      knobs.bus_reset_pin = 1;
      knobs.ports_closed_from = edge_now() + 8;
      knobs.ports_closed_until = edge_now() + 100000;
      wait (!observed_core_reset_n);
      model.core_reset();
      core_cycles(6);
      for (int n = 0; n < 20; n++) begin
        @(core_tick);
        if (observed_closed_ports)
          fail("AXI or stream valid still high six core cycles into a power-up reset");
        if (!observed_hreadyout || observed_hresp)
          fail("AHB slave not ready and OKAY in a power-up reset");
      end
      knobs.core_reset_pin = 1;
      knobs.fabric_reset_pin = 1;
      knobs.bus_reset_pin = 0;
      knobs.ports_closed_until = edge_now() + 256;
      @(fabric_tick);
      first_access_after_reset(600, "power-up reset");
      foreach (physical_of[e])
        reg_check(slot_map_register(e / SLOTS_PER_FUNCTION, e % SLOTS_PER_FUNCTION));
      reg_check(interrupter_register(3, 1, ERSTSZ));

      knobs.read_latency = 64;
      knobs.read_jitter = 0;
      knobs.wready_percent = 100;
      knobs.b_jitter = 0;
      program_again(0, 5, 64, 1);
      model.producer_on = 1;
      start_pump();
      start_consumer();
      core_cycles(3000);
      drain(12000);
    endtask

    // CONTEXTS CHANGED BY SOFTWARE
    // Software may change a context before the endpoint's first doorbell, while its function is fenced, or while
    // its EP state is not Running, and the block reads the context again when it next starts the endpoint.

    // One endpoint on its own function, with an interrupter that sends no messages
    task context_endpoint(int function_number, int state, output int id);
      setup_function(function_number);
      map_slot(function_number, 5);
      setup_interrupter(function_number * INTERRUPTERS_PER_FUNCTION, 64, 0, 0);
      id = model.add_ring(function_number, 5, 6, 0, 0, 64, 1, 'h400, 1, state);
      model.rings[id].random_types = 1;
    endtask

    // Waits until the ring has delivered what it owes and the write-back of its let-go has its B
    task wait_let_go(int id, int limit, string what);
      ring_record record = model.rings[id];
      bit done = 0;
      for (int n = 0; n < limit && !done; n++) begin
        logic [255:0] line;
        @(core_tick);
        line = memory_read_line(record.context_line);
        done = !model.trb_pending(record) && line[127:68] == record.dequeue_address[63:4]
               && line[64] == record.dequeue_cycle
               && !(model.writebacks_open.exists(record.context_line) && model.writebacks_open[record.context_line] != 0);
      end
      if (!done)
        fail($sformatf("%s: ring %0d was not let go with its write-back answered within %0d core cycles", what, id,
                       limit));
    endtask

    task wait_delivered_count(int id, int count, int limit);
      for (int n = 0; n < limit && model.rings[id].delivered < count; n++)
        @(core_tick);
    endtask

    // TR dequeue and DCS of a context line moved to the n-th TRB of the ring
    function logic [255:0] context_at(int id, logic [255:0] line, int n);
      longint unsigned address;
      bit cycle;
      int s;
      int slot;
      model.position(id, n, address, cycle, s, slot);
      line[127:68] = address[63:4];
      line[64] = cycle;
      return line;
    endfunction

    // After the restart the context must have been read from its line by the first descriptor, and exactly the
    // new TRBs delivered
    task check_restart(int id, int fills, int delivered, int expected, string what);
      ring_record record = model.rings[id];
      int limit = 2000;
      for (int n = 0; n < limit && record.delivered == delivered; n++)
        @(core_tick);
      if (record.context_fills == fills && record.delivered == delivered)
        fail($sformatf("%s: ring %0d (function %0d) read no context at %h and sent nothing in %0d core cycles after it was rung again",
                       what, id, record.function_number, record.context_line, limit));
      else if (record.context_fills == fills)
        fail($sformatf("%s: ring %0d (function %0d) started again without reading its context at %h", what, id,
                       record.function_number, record.context_line));
      wait_delivered_count(id, delivered + expected, limit);
      core_cycles(200);
      if (record.delivered - delivered != expected)
        fail($sformatf("%s: ring %0d sent %0d descriptors after it was rung again, expected %0d", what, id,
                       record.delivered - delivered, expected));
    endtask

    // Four TRBs run to the let-go, three more written but not rung, then a fence. TR dequeue is moved past the
    // three in memory, or DCBA moves to a base whose line has another TR dequeue, CErr and EP type. After the
    // release only the two TRBs written next may be sent.
    task context_after_fence(int function_number, bit move_base);
      string what = move_base ? "context moved with DCBA while fenced" : "context changed while fenced";
      int id;
      int fills;
      int delivered;
      longint unsigned old_line;
      longint unsigned base;
      logic [255:0] old_image;
      logic [255:0] line;

      context_endpoint(function_number, 1, id);
      model.produce(id, 4);
      ring(id);
      wait_let_go(id, 3000, what);
      model.produce(id, 3);
      reg_write(FN_FENCE + 4 * function_number, 1);
      ahb_wait_idle();
      core_cycles(50);

      old_line = model.rings[id].context_line;
      old_image = memory_read_line(old_line);
      if (move_base) begin
        base = dcba_of(function_number) + 'h8000;
        line = context_at(id, make_context(0, 0, 0), 7);
        line[34:33] = ~old_image[34:33];
        line[37:35] = (old_image[37:35] == 3'd7) ? 3'd1 : old_image[37:35] + 3'd1;
        reg_write(function_register(function_number, DCBA_LO), base[31:0]);
        reg_write(function_register(function_number, DCBA_HI), base[63:32]);
        model.rings[id].context_line = base + 1024 * 5 + 32 * 6;
      end else
        line = context_at(id, old_image, 7);
      memory_write_line(model.rings[id].context_line, line);
      fills = model.rings[id].context_fills;
      delivered = model.rings[id].delivered;
      reg_write(FN_FENCE + 4 * function_number, 0);
      ahb_wait_idle();

      model.produce(id, 2);
      ring(id);
      check_restart(id, fills, delivered, 2, what);
      wait_let_go(id, 3000, what);
      if (move_base && memory_read_line(old_line) != old_image)
        fail($sformatf("%s: context line %h at the old base was written after DCBA moved", what, old_line));
      reg_check(function_register(function_number, FN_STATUS));
    endtask

    // The fence comes while the ring is active, so its cached line may be dirty. The guest moves TR dequeue past
    // the TRBs left on the ring, and after the release only the two TRBs written next may be sent.
    task context_after_active_fence(int function_number);
      string what = "context changed after a fence of the active ring";
      int id;
      int fills;
      int delivered;

      context_endpoint(function_number, 1, id);
      model.produce(id, 8);
      ring(id);
      wait_delivered_count(id, 2, 3000);

      // Completions are held across the fence write, so none of them meets it
      knobs.completion_hold[function_number] = 1;
      reg_write(FN_FENCE + 4 * function_number, 1);
      ahb_wait_idle();
      core_cycles(300);
      knobs.completion_hold[function_number] = 0;
      core_cycles(100);
      memory_write_line(model.rings[id].context_line, context_at(id, memory_read_line(model.rings[id].context_line), 8));
      fills = model.rings[id].context_fills;
      delivered = model.rings[id].delivered;
      reg_write(FN_FENCE + 4 * function_number, 0);
      ahb_wait_idle();

      model.produce(id, 2);
      ring(id);
      check_restart(id, fills, delivered, 2, what);
      wait_let_go(id, 3000, what);
    endtask

    // A doorbell to a Stopped endpoint is discarded. Software then writes EP state 1 and rings again.
    task context_after_stop(int function_number);
      string what = "context restarted from Stopped";
      int id;
      int fills;
      logic [255:0] line;

      context_endpoint(function_number, 3, id);
      model.produce(id, 3);
      ring(id);
      for (int n = 0; n < 2000 && model.rings[id].context_fills == 0; n++)
        @(core_tick);
      core_cycles(knobs.read_latency + 200);
      line = memory_read_line(model.rings[id].context_line);
      line[2:0] = 3'd1;
      memory_write_line(model.rings[id].context_line, line);
      model.sync_ring(id);
      fills = model.rings[id].context_fills;
      ring(id);
      check_restart(id, fills, 0, 3, what);
    endtask

    // After the let-go software abandons three written TRBs by moving TR dequeue past them, and rings
    task context_after_let_go(int function_number);
      string what = "context changed after the let-go";
      int id;
      int fills;
      int delivered;

      context_endpoint(function_number, 1, id);
      model.produce(id, 4);
      ring(id);
      wait_let_go(id, 3000, what);
      model.produce(id, 3);
      memory_write_line(model.rings[id].context_line, context_at(id, memory_read_line(model.rings[id].context_line), 7));
      model.sync_ring(id);
      fills = model.rings[id].context_fills;
      delivered = model.rings[id].delivered;
      model.produce(id, 2);
      ring(id);
      check_restart(id, fills, delivered, 2, what);
    endtask

    task contexts_changed_while_fenced();
      knobs.read_latency = 64;
      knobs.read_jitter = 0;
      fork
        context_after_fence(8, 0);
        context_after_fence(9, 1);
        context_after_active_fence(12);
      join
    endtask

    task contexts_changed_while_idle();
      fork
        context_after_stop(10);
        context_after_let_go(11);
      join
    endtask

    // Six rings let go together while every context write-back waits long for its B, so the four write-back
    // trackers fill and the last let-go lines stay dirty in the cache. A DCBA write then discards them, and no
    // write may reach either base.
    task let_go_lines_discarded_by_dcba(int function_number);
      string what = "let-go lines discarded by a DCBA write";
      int ids [$];
      int unissued = 0;
      longint unsigned base = dcba_of(function_number) + 'h8000;

      knobs.read_latency = 20;
      setup_function(function_number);
      map_slot(function_number, 5);
      for (int dci = 2; dci < 8; dci++) begin
        int id = new_ring(function_number, 5, dci, 0, 0, 64);
        model.produce(id, 1);
        ring(id);
        ids.push_back(id);
      end
      foreach (ids[i])
        for (int n = 0; n < 3000 && !model.rings[ids[i]].received_data.exists(model.sequence_address(ids[i], 0)); n++)
          @(core_tick);

      // The TRBs wait for an event ring, so the six rings drain and ask for their let-go within a few cycles
      knobs.writeback_b_extra = 400;
      setup_interrupter(function_number * INTERRUPTERS_PER_FUNCTION, 64, 0, 0);
      foreach (ids[i])
        wait_delivered_count(ids[i], 1, 2000);
      core_cycles(50);
      foreach (ids[i])
        if (!model.writebacks_open.exists(model.rings[ids[i]].context_line)
            || model.writebacks_open[model.rings[ids[i]].context_line] == 0)
          unissued++;
      if (unissued == 0)
        fail($sformatf("%s: all six let-go write-backs were issued before the DCBA write", what));

      // A write-back issued after the DCBA write would go to the new base, where no context is yet
      reg_write(function_register(function_number, DCBA_LO), base[31:0]);
      reg_write(function_register(function_number, DCBA_HI), base[63:32]);
      ahb_wait_idle();
      knobs.writeback_b_extra = 0;
      foreach (ids[i])
        for (int n = 0; n < 2000 && model.writebacks_open.exists(model.rings[ids[i]].context_line)
                                  && model.writebacks_open[model.rings[ids[i]].context_line] != 0; n++)
          @(core_tick);
      core_cycles(100);
      foreach (ids[i]) begin
        ring_record record = model.rings[ids[i]];
        longint unsigned line = base + 1024 * 5 + 32 * record.dci;
        if (memory_read_line(line) != '0)
          fail($sformatf("%s: context line %h at the new base was written", what, line));
        memory_write_line(line, context_at(ids[i], record.context_image, 1));
        record.context_line = line;
      end
      knobs.read_latency = 64;
    endtask

    // ==================================================================
    // RUN fence: fence write and AXI error response while other functions run, then contexts changed while fenced

    task run_fence();
      int fenced_rings [$];
      int others_before [NUM_FUNCTIONS];
      int target;
      bit seen;
      int open;
      int service_limit;

      power_up();
      setup_msi_table();
      knobs.read_latency = 90;
      knobs.read_jitter = 60;
      busy_functions(0, 5, 12);
      foreach (pump_rings[i])
        if (model.rings[pump_rings[i]].function_number == 2)
          fenced_rings.push_back(pump_rings[i]);
      start_pump();
      start_consumer();
      wait_running(0, 5);

      // FENCE WRITE with reads of the function in flight
      pump_rings = pump_rings.find(id) with (model.rings[id].function_number != 2);
      knobs.completion_hold[2] = 1;
      open = 0;
      while (open == 0 && edge_now() < 40000) begin
        @(core_tick);
        open = memory_reads_of_function(2);
      end
      if (open == 0)
        fail("no read of function 2 in flight before its fence");
      foreach (others_before[f])
        others_before[f] = function_deliveries(f);
      reg_write(FN_FENCE + 8, 1);
      service_on = 1;
      fork
        service_watch(0, 5, 2);
      join_none
      ahb_wait_idle();
      core_cycles(100);
      repeat (5)
        ring(fenced_rings[0]);
      core_cycles(300);
      knobs.completion_hold[2] = 0;
      core_cycles(300);
      service_on = 0;
      reg_check(function_register(2, FN_STATUS));
      reg_check(FN_FENCE + 8);
      reg_check(function_register(2, FN_DROPPED));

      // The hit latency, then one grant of each of the four other open functions (weight 0) in each bank
      service_limit = HIT_LIMIT + 2 * 4;
      for (int f = 0; f <= 5; f++) begin
        if (f == 2)
          continue;
        note($sformatf("function %0d: %0d descriptors while function 2 was fenced, longest wait %0d core cycles", f,
                       function_deliveries(f) - others_before[f], service_worst[f]));
        if (!service_held[f])
          fail($sformatf("function %0d held no TRB while function 2 was fenced", f));
        else if (service_worst[f] > service_limit)
          fail($sformatf("function %0d held a TRB for %0d core cycles without a descriptor while function 2 was fenced, limit %0d",
                         f, service_worst[f], service_limit));
      end

      // AXI ERROR RESPONSE on a TRB fetch of function 4
      target = pump_rings[$];
      foreach (pump_rings[i])
        if (model.rings[pump_rings[i]].function_number == 4)
          target = pump_rings[i];
      knobs.completion_hold[4] = 1;
      for (int n = 0; n < 12; n++)
        read_error_at[model.sequence_address(target, model.rings[target].delivered + 6 + n)] = 2'b10;
      seen = 0;
      for (int n = 0; n < 8000 && !seen; n++) begin
        @(core_tick);
        seen = model.fenced[4];
      end
      if (!seen)
        fail("function 4 never fetched the TRB that answers SLVERR");
      read_error_at.delete();
      pump_rings = pump_rings.find(id) with (model.rings[id].function_number != 4);
      core_cycles(300);
      knobs.completion_hold[4] = 0;
      core_cycles(300);
      reg_check(function_register(4, FN_STATUS));

      // RELEASE: both start again with no active ring
      reg_write(FN_FENCE + 8, 0);
      reg_write(FN_FENCE + 16, 0);
      reg_check(function_register(2, FN_STATUS));
      reg_check(function_register(4, FN_STATUS));
      ahb_wait_idle();
      foreach (model.rings[id])
        if (model.rings[id].function_number == 2 || model.rings[id].function_number == 4)
          pump_rings.push_back(id);
      core_cycles(2500);
      drain(12000);

      contexts_changed_while_fenced();
      let_go_lines_discarded_by_dcba(13);
      drain(4000);

      fence_beside_sharing(6, 7);
    endtask

    // DOORBELLS BEHIND QUEUED SLOT_MAP WRITES
    // The FIFO entries are applied in order, so a doorbell that follows the SLOT_MAP write of its guest slot finds
    // the slot mapped, however many SLOT_MAP writes of other functions wait ahead of it. The other functions hold
    // no cached context, so their flushes end at once and the doorbell reaches the slot table early.
    task doorbell_behind_remaps(int function_number, int others [$], bit weight_write, int doorbells);
      int ids [$];
      int delivered;
      logic [31:0] status;

      setup_function(function_number);
      setup_interrupter(function_number * INTERRUPTERS_PER_FUNCTION, 64, 0, 0);
      for (int n = 0; n < doorbells; n++) begin
        int id = model.add_ring(function_number, 1, 14 + n, 0, 0, 64);
        model.produce(id, 2);
        ids.push_back(id);
      end
      ahb_wait_idle();
      core_cycles(50);

      // one burst of back-to-back writes
      foreach (others[i]) begin
        map_slot(others[i], 1);
        if (i == 0 && weight_write)
          reg_write(FN_WEIGHT + 4 * function_number, 1);
      end
      map_slot(function_number, 1);
      foreach (ids[i])
        ring(ids[i]);
      ahb_wait_idle();

      for (int n = 0; n < 2000; n++) begin
        delivered = 0;
        foreach (ids[i])
          delivered += model.rings[ids[i]].delivered;
        if (delivered == 2 * doorbells)
          break;
        @(core_tick);
      end
      reg_read(function_register(function_number, FN_STATUS), status, 0);
      if (delivered != 2 * doorbells || status != 0) begin
        fail($sformatf("%0d doorbells of function %0d behind %0d queued SLOT_MAP writes: %0d of %0d TRBs delivered, FN_STATUS %h",
                       doorbells, function_number, others.size() + 1, delivered, 2 * doorbells, status));
        if (status[0])
          model.fence(function_number, int'(status[3:1]), edge_now());
      end
    endtask

    task remaps_ahead_of_doorbells();
      doorbell_behind_remaps(15, {6, 7}, 1, 1);
      doorbell_behind_remaps(14, {8, 9, 10}, 0, 1);
      doorbell_behind_remaps(13, {11, 12}, 0, 4);
    endtask

    // ==================================================================
    // RUN remap: slot remap with a written-back line, descriptors and a context fill in flight, then doorbells
    // behind queued SLOT_MAP writes

    task run_remap();
      int hot;
      int cold;
      int idle;
      int idle_fills;
      int new_physical;
      bit filled;
      logic [255:0] line;

      power_up();
      setup_msi_table();
      busy_functions(2, 5, 12);
      start_pump();
      start_consumer();
      wait_running(2, 5, 4);
      setup_function(1);
      map_slot(1, 7, 0);
      map_slot(1, 9, 1);
      setup_interrupter(4, 256, 0, 1);
      setup_interrupter(5, 256, 0, 1);
      hot = new_ring(1, 7, 2, 0, 0, 64);
      cold = new_ring(1, 7, 5, 1, 0, 64);
      setup_function(0);
      map_slot(0, 11, 2);
      setup_interrupter(0, 256, 0, 1);
      idle = new_ring(0, 11, 6, 0, 0, 64);

      // the hot ring and a ring of function 0 run and go idle once, so their lines have been written back
      model.produce(hot, 6);
      model.produce(idle, 5);
      ring(hot);
      ring(idle);
      core_cycles(800);

      // Software changes CErr and EP type of the idle endpoint. Only the flush of the remap below drops the cached
      // line, so the descriptors after it show whether the context was read again.
      line = memory_read_line(model.rings[idle].context_line);
      if (model.rings[idle].delivered != 5 || line[127:68] != model.rings[idle].dequeue_address[63:4])
        fail($sformatf("ring of function 0 delivered %0d of 5 and has TR dequeue %h in memory, expected %h",
                       model.rings[idle].delivered, {line[127:68], 4'b0}, model.rings[idle].dequeue_address));
      line[34:33] = ~line[34:33];
      line[37:35] = (line[37:35] == 3'd7) ? 3'd1 : line[37:35] + 3'd1;
      memory_write_line(model.rings[idle].context_line, line);
      model.rings[idle].context_image = line;
      idle_fills = model.rings[idle].context_fills;

      // hot ring busy again, cold ring filling, then the remap
      knobs.completion_hold[1] = 1;
      knobs.context_read_extra = 30;
      model.produce(hot, 40);
      model.produce(cold, 10);
      ring(hot);
      ring(cold);
      filled = 0;
      for (int n = 0; n < 4000 && !filled; n++) begin
        @(core_tick);
        filled = model.rings[cold].context_fills != 0;
      end
      if (!filled)
        fail("no context fill for the cold ring before the remap");
      new_physical = next_physical_slot;
      next_physical_slot++;
      write_slot_map(1, 7, new_physical, 3);
      write_slot_map(0, 11, next_physical_slot, 1);
      next_physical_slot++;
      ahb_wait_idle();
      knobs.context_read_extra = 0;
      core_cycles(450);
      knobs.completion_hold[1] = 0;
      model.produce(idle, 5);
      ring(idle);
      core_cycles(1500);
      if (model.rings[idle].context_fills == idle_fills || model.rings[idle].delivered != 10)
        fail($sformatf("ring of function 0 delivered %0d of 10 with %0d context fills after its slot was remapped",
                       model.rings[idle].delivered, model.rings[idle].context_fills - idle_fills));

      // a second guest slot mapped to the same physical slot takes the reverse map
      write_slot_map(1, 9, new_physical, 1);
      model.produce(hot, 10);
      ring(hot);
      core_cycles(1500);
      drain(12000);
      reg_check(CPL_ERRORS);

      remaps_ahead_of_doorbells();
      drain(4000);
    endtask

    // ==================================================================
    // RUN event_full: one interrupter's event ring full while the others run, freed by ERDP writes

    task run_event_full();
      int blocked;
      int descriptors_before;
      int others;
      int full = 3 * INTERRUPTERS_PER_FUNCTION + 2;

      power_up();
      setup_msi_table();
      busy_functions(0, 7, 12, 256, 4);
      map_slot(3, 50, 1);
      setup_interrupter(full, 8, 0, 1);
      blocked = new_ring(3, 50, 6, 2, 0, 64);
      consumer_skip[full] = 1;
      start_pump();
      start_consumer();
      wait_running(0, 7, 4);
      model.produce(blocked, 30);
      ring(blocked);
      core_cycles(2500);
      if (model.rings[blocked].delivered != 7)
        fail($sformatf("ring of an interrupter with 7 free places delivered %0d descriptors",
                       model.rings[blocked].delivered));
      descriptors_before = model.descriptors - model.rings[blocked].delivered;
      core_cycles(2000);
      others = model.descriptors - model.rings[blocked].delivered - descriptors_before;
      note($sformatf("other rings: %0d descriptors in 2000 core cycles while interrupter %0d is full", others, full));
      if (others < 1000)
        fail($sformatf("other functions slowed to %0d descriptors in 2000 core cycles", others));

      // ERDP writes free the ring
      for (int n = 0; n < 40 && model.rings[blocked].delivered < 30; n++) begin
        consume_events(full);
        core_cycles(400);
      end
      if (model.rings[blocked].delivered != 30)
        fail($sformatf("blocked ring delivered %0d of 30 after ERDP writes", model.rings[blocked].delivered));
      if (ahb_write_waits != 0)
        fail($sformatf("%0d register writes met wait states", ahb_write_waits));
      consumer_skip[full] = 0;
      drain(12000);
    endtask

    // ==================================================================
    // RUN miss: misses under full hit traffic, grants to a missing ring, doorbell latency under misses

    // Context cache set of an endpoint: the low six bits of its slot table entry, the DCI shifted up by one and the
    // function's scramble 39 * f, all XORed.
    function int context_set(int function_number, int guest_slot, int dci);
      int entry = function_number * SLOTS_PER_FUNCTION + guest_slot;
      return (entry ^ (dci << 1) ^ (39 * function_number)) & 63;
    endfunction

    function bit set_in_use(int cache_set, int ids [$]);
      foreach (ids[i])
        if (context_set(model.rings[ids[i]].function_number, model.rings[ids[i]].guest_slot,
                        model.rings[ids[i]].dci) == cache_set)
          return 1;
      return 0;
    endfunction

    // Churn rings of one function that were rung and whose allocation has not been seen on AXI yet.
    function int allocations_waiting(int ids [$], bit rung [int], int function_number);
      int count = 0;
      foreach (ids[i])
        if (rung.exists(ids[i]) && model.rings[ids[i]].function_number == function_number
            && model.rings[ids[i]].context_fills == 0 && model.rings[ids[i]].fetched.size() == 0)
          count++;
      return count;
    endfunction

    task wait_delivered(input int ids [$], input int count, input int limit, output bit reached);
      longint start = edge_now();
      while (1) begin
        reached = 1;
        foreach (ids[i])
          if (model.rings[ids[i]].delivered < count)
            reached = 0;
        if (reached || edge_now() - start >= limit)
          break;
        core_cycles(16);
      end
    endtask

    task run_miss();
      int victims [$];
      int churn [2][$];
      bit slot_taken [int];
      bit rung [int];
      int victim_fills [$];
      int refilled = 0;
      int target;
      bit reached;
      int churn_limit = 20000;            // core cycles for a churn round

      power_up();
      setup_msi_table();
      busy_functions(0, 7, 12);

      // Victim sets hold no hot context. A line hit every few cycles keeps tree pseudo-LRU pointing away from its
      // half of the set, so a victim in that half would never be replaced.
      for (int f = 8; f < 12; f++) begin
        int id;
        int dci = 4;
        while (dci < 31 && (set_in_use(context_set(f, 3, dci), pump_rings)
                            || set_in_use(context_set(f, 3, dci), victims)))
          dci++;
        setup_function(f, 15);
        map_slot(f, 3);
        setup_interrupter(f * INTERRUPTERS_PER_FUNCTION, 4, 0, 1);
        consumer_skip[f * INTERRUPTERS_PER_FUNCTION] = 1;
        id = new_ring(f, 3, dci, 0, 0, 64);
        model.produce(id, 24);
        victims.push_back(id);
      end

      // CHURN ENDPOINTS
      // Every round puts two new contexts of each churn function into the set of each victim, eight a set. The
      // blocked victim is not looked up meanwhile, so pseudo-LRU evicts it after about four. One context fill is
      // served at a time, so churn spread over all 64 sets would not reach the victims in time.
      for (int f = 12; f < 16; f++) begin
        setup_function(f, 0);
        setup_interrupter(f * INTERRUPTERS_PER_FUNCTION, 1024, 0, 1);
      end
      for (int round = 0; round < 2; round++)
        foreach (victims[v]) begin
          ring_record victim = model.rings[victims[v]];
          int victim_set = context_set(victim.function_number, victim.guest_slot, victim.dci);
          for (int f = 12; f < 16; f++) begin
            int taken = 0;
            for (int g = 1; g < 64 && taken < 2; g++)
              for (int dci = 2; dci < 32 && taken < 2; dci++)
                if (!slot_taken.exists(f * SLOTS_PER_FUNCTION + g) && context_set(f, g, dci) == victim_set) begin
                  slot_taken[f * SLOTS_PER_FUNCTION + g] = 1;
                  map_slot(f, g);
                  churn[round].push_back(new_ring(f, g, dci, 0, 0, 8));
                  taken++;
                end
            if (taken < 2)
              fail($sformatf("function %0d has no two free guest slots for context set %0d", f, victim_set));
          end
        end

      start_pump();
      start_consumer();
      wait_running(0, 7, 4);
      foreach (victims[v])
        ring(victims[v]);
      target = 3;
      wait_delivered(victims, target, 8000, reached);

      // two rounds of cache pressure: fills answered first, then refills answered first
      model.latency_on = 1;
      for (int round = 0; round < 2; round++) begin
        longint start;
        int round_refilled = 0;
        string order;
        knobs.context_read_extra = round ? 80 : 0;
        knobs.trb_read_extra = round ? 0 : 80;
        start = edge_now();

        // At most two doorbells of a function wait for allocation, so its allocation queue never overflows into a
        // slot scan. A scan reads the first beat of all 31 contexts of its slot, and scans run one after another, so
        // they would take most of the round.
        rung.delete();
        while (rung.size() < churn[round].size() && edge_now() - start < churn_limit) begin
          foreach (churn[round][i]) begin
            int id = churn[round][i];
            if (!rung.exists(id) && ahb_queue.size() < 4
                && allocations_waiting(churn[round], rung, model.rings[id].function_number) < 2) begin
              model.produce(id, 1);
              ring(id);
              rung[id] = 1;
            end
          end
          core_cycles(4);
        end

        // Every churn context has been filled once its descriptor is out, so the victims are rung only then.
        wait_delivered(churn[round], 1, churn_limit - int'(edge_now() - start), reached);
        if (!reached)
          fail($sformatf("churn round %0d: not every churn ring delivered within %0d core cycles", round,
                         churn_limit));
        note($sformatf("churn round %0d: %0d contexts in %0d core cycles", round, churn[round].size(),
                       edge_now() - start));

        target += 3;
        victim_fills.delete();
        foreach (victims[v]) begin
          victim_fills.push_back(model.rings[victims[v]].context_fills);
          consume_events(model.rings[victims[v]].function_number * INTERRUPTERS_PER_FUNCTION);
          ring(victims[v]);
        end
        wait_delivered(victims, target, 8000, reached);
        foreach (victims[v])
          if (model.rings[victims[v]].context_fills > victim_fills[v])
            round_refilled++;
        note($sformatf("churn round %0d: %0d of %0d victim contexts filled again", round, round_refilled,
                       victims.size()));
        if (round)
          order = "refills";
        else
          order = "fills";
        if (round_refilled == 0)
          fail($sformatf("no victim ring missed in churn round %0d (%s answered first)", round, order));
      end
      model.latency_on = 0;
      knobs.context_read_extra = 0;
      knobs.trb_read_extra = 0;
      foreach (victims[v]) begin
        if (model.rings[victims[v]].context_fills > 1)
          refilled++;
        if (model.rings[victims[v]].delivered < target)
          fail($sformatf("victim ring %0d delivered %0d, expected %0d", victims[v],
                         model.rings[victims[v]].delivered, target));
      end
      note($sformatf("victim rings whose context was filled again: %0d of %0d; hit latency under misses %0d over %0d doorbells, worst on ring %0d for the doorbell at core edge %0d",
                     refilled, victims.size(), model.latency_worst, model.latency_samples, model.latency_worst_ring,
                     model.latency_worst_doorbell));
      if (refilled == 0)
        fail("no victim ring missed in the context cache, so the miss case was not exercised");
      if (model.latency_samples == 0)
        fail("no doorbell that hits was measured under misses");
      else if (model.latency_worst > HIT_LIMIT)
        fail($sformatf("hit latency %0d core cycles under misses, limit %0d", model.latency_worst, HIT_LIMIT));

      foreach (victims[v])
        consumer_skip[model.rings[victims[v]].function_number * INTERRUPTERS_PER_FUNCTION] = 0;
      drain(15000);
    endtask

    // ==================================================================
    // ENDPOINTS WAITING FOR A RING
    // A function owns eight rings, and nothing limits how many of its endpoints software keeps busy. An endpoint
    // that finds every ring of its function taken must still be served while the others keep streaming, and it must
    // hold up no other function. Memory answers reads after 2 to 340 core cycles and B after 1 to 120, and takes AR,
    // AW and W in 70% of cycles.
    //
    // A waiting endpoint needs one busy ring of its function to send the four TRBs it holds and those in flight
    // (340 cycles), to write its context back (B within 120), and then its own context read and first TRB fetch
    // (340 each), about 1,200 core cycles with the queueing behind other reads. It may also wait for the context
    // reads of endpoints of its function rung before it, or, as the second of two waiting together, for the rings
    // given back to the endpoints let go for the first. RING_WAIT_LIMIT allows eight rounds of 1,200 cycles. An
    // allocation that waits for no ring follows the engine's operation in progress (at most a context read and a
    // write-back) with a context read and a TRB fetch, about 1,300 cycles, so ALLOCATION_LIMIT is 2,000.
    localparam int RING_WAIT_LIMIT = 10000;
    localparam int ALLOCATION_LIMIT = 2000;

    // A busy ring has sent what it held at a doorbell, and what it had in flight, HELD_DRAIN core cycles later. One
    // that keeps its ring then sends a TRB at least every 1,000 cycles, even when it has read a TRB not yet written
    // and has to read it again, so the streaming check looks at least that long.
    localparam int HELD_DRAIN = 600;
    localparam int STREAM_WINDOW = HELD_DRAIN + 1000;

    typedef struct {
      int     id;
      int     base;                       // TRBs delivered before the doorbell
      int     count;                      // TRBs owed
      longint since;                      // core edge of the doorbell
      int     limit;
    } service_wait_t;

    localparam int BUSY_QUEUE_LIMIT = 16;

    bit          busy_on = 0;
    int          busy_rings [$];
    int          busy_depth [int];             // TRBs not yet delivered below which the guest writes more
    int          busy_batch [int];             // TRBs written then
    int          busy_batch_top [int];         // largest random batch, when a ring has one
    bit          busy_held [int];              // written only while its endpoint holds a ring

    // Every 16 core cycles the guest writes four more TRBs on each busy ring that has fewer than six not yet
    // delivered, and rings it, unless a ring was given other figures. At most 16 AHB writes wait in the queue, and
    // the ring served first moves on each round, so no ring is starved of writes.
    task keep_busy();
      int first = 0;
      while (busy_on) begin
        core_cycles(16);
        for (int n = 0; n < busy_rings.size(); n++) begin
          int id = busy_rings[(first + n) % busy_rings.size()];
          int depth = busy_depth.exists(id) ? busy_depth[id] : 6;
          int batch = busy_batch.exists(id) ? busy_batch[id] : 4;
          if (busy_batch_top.exists(id))
            batch = $urandom_range(batch, busy_batch_top[id]);
          if (busy_on && ahb_queue.size() < BUSY_QUEUE_LIMIT
              && model.rings[id].produced - model.rings[id].delivered < depth
              && !(busy_held.exists(id) && !model.settled(model.rings[id], edge_now()))) begin
            model.produce(id, batch);
            ring(id);
          end
        end
        first++;
      end
    endtask

    // Function with four interrupters whose events the consumer takes, and its guest slots mapped
    task setup_busy_function(int function_number, input int guest_slots [$]);
      setup_function(function_number);
      for (int k = 0; k < INTERRUPTERS_PER_FUNCTION; k++)
        setup_interrupter(function_number * INTERRUPTERS_PER_FUNCTION + k, 1024, 1, 1);
      foreach (guest_slots[s])
        map_slot(function_number, guest_slots[s]);
    endtask

    function string endpoint_name(int id);
      ring_record record = model.rings[id];
      return $sformatf("ring %0d (function %0d slot %0d DCI %0d)", id, record.function_number, record.guest_slot,
                       record.dci);
    endfunction

    function service_wait_t owed(int id, int count, longint since, int limit);
      service_wait_t entry;
      entry.id = id;
      entry.base = model.rings[id].delivered;
      entry.count = count;
      entry.since = since;
      entry.limit = limit;
      return entry;
    endfunction

    function int fewest_delivered(int ids [$]);
      int fewest = -1;
      foreach (ids[i])
        if (fewest < 0 || model.rings[ids[i]].delivered < fewest)
          fewest = model.rings[ids[i]].delivered;
      return fewest;
    endfunction

    // Waits until every endpoint listed has delivered what it owes, or until the last of their limits has passed,
    // and fails for each endpoint that missed its own limit. Gives the core edge at which each was served, or -1.
    task wait_served(string what, input service_wait_t waits [$], output longint served [$],
                     input string since_what = "its doorbell");
      longint last_deadline = 0;
      bit done = 0;
      served.delete();
      foreach (waits[i]) begin
        served.push_back(-1);
        if (waits[i].since + waits[i].limit > last_deadline)
          last_deadline = waits[i].since + waits[i].limit;
      end
      while (!done && edge_now() <= last_deadline) begin
        core_cycles(8);
        done = 1;
        foreach (waits[i]) begin
          if (served[i] < 0 && model.rings[waits[i].id].delivered >= waits[i].base + waits[i].count)
            served[i] = edge_now();
          if (served[i] < 0)
            done = 0;
        end
      end
      foreach (waits[i])
        if (served[i] < 0 || served[i] - waits[i].since > waits[i].limit)
          fail($sformatf("%s: %s delivered %0d of %0d TRBs in the %0d core cycles after %s, limit %0d",
                         what, endpoint_name(waits[i].id), model.rings[waits[i].id].delivered - waits[i].base,
                         waits[i].count, edge_now() - waits[i].since, since_what, waits[i].limit));
    endtask

    // Busy rings that were streaming at the doorbell, those with a descriptor in the 400 core cycles before it
    function void streaming_at(input int ids [$], input longint rung, output bit streaming [$]);
      streaming.delete();
      foreach (ids[i])
        streaming.push_back(model.rings[ids[i]].delivered > 0 && model.rings[ids[i]].last_descriptor_edge >= rung - 400);
    endfunction

    task count_after_drain(input int ids [$], output int counts [$]);
      core_cycles(HELD_DRAIN);
      counts.delete();
      foreach (ids[i])
        counts.push_back(model.rings[ids[i]].delivered);
    endtask

    // Rings that were streaming at the doorbell must keep going while the ninth endpoint waits. Only one of them may
    // send nothing once it has sent what it held.
    task check_streaming(string what, input int ids [$], input bit streaming [$], input int counts [$],
                         input longint rung);
      int stopped = 0;
      string list = "";
      if (edge_now() - rung < STREAM_WINDOW)
        core_cycles(int'(STREAM_WINDOW - (edge_now() - rung)));
      foreach (ids[i]) begin
        if (!streaming[i]) begin
          list = {list, " -"};
          continue;
        end
        list = {list, $sformatf(" %0d", model.rings[ids[i]].delivered - counts[i])};
        if (model.rings[ids[i]].delivered == counts[i])
          stopped++;
      end
      if (stopped > 1)
        fail($sformatf("%s: %0d busy rings sent nothing from %0d to %0d core cycles after the doorbell, at most one may be let go:%s",
                       what, stopped, HELD_DRAIN, edge_now() - rung, list));
      else
        note($sformatf("%s: busy rings sent%s TRBs from %0d to %0d core cycles after the doorbell", what, list,
                       HELD_DRAIN, edge_now() - rung));
    endtask

    // Eight endpoints on guest slot 1 of a function stream on its eight rings, and a ninth, on guest slot 9, gets
    // three TRBs. Early, the ninth is rung 500 core cycles after the eight, while the scan of slot 1 is still
    // starting them. Late, it is rung once each of the eight has delivered eight TRBs, and at least 2,000 cycles
    // after them, so the eight are streaming and must keep going.
    task ninth_endpoint(int function_number, bit late);
      string what = $sformatf("ninth endpoint of function %0d rung early", function_number);
      int busy [$];
      bit streaming [$];
      int counts [$];
      int ninth;
      service_wait_t waits [$];
      longint served [$];
      longint start;
      longint rung;

      if (late)
        what = $sformatf("ninth endpoint of function %0d rung late", function_number);
      setup_busy_function(function_number, '{1, 9});
      for (int r = 0; r < RINGS_PER_FUNCTION; r++)
        busy.push_back(new_ring(function_number, 1, 2 + 3 * r, r % 4, 0, 16));
      ninth = new_ring(function_number, 9, 4, 0, 0, 16);
      ahb_wait_idle();

      start = edge_now();
      foreach (busy[i]) begin
        model.produce(busy[i], 6);
        ring(busy[i]);
        busy_rings.push_back(busy[i]);
      end
      core_cycles(late ? 2000 : 500);
      while (late && edge_now() - start < RING_WAIT_LIMIT && fewest_delivered(busy) < 8)
        core_cycles(16);

      model.produce(ninth, 3);
      ring(ninth);
      rung = edge_now();
      waits.push_back(owed(ninth, 3, rung, RING_WAIT_LIMIT));
      foreach (busy[i])
        waits.push_back(owed(busy[i], 1, rung, RING_WAIT_LIMIT));
      if (late)
        streaming_at(busy, rung, streaming);
      fork
        wait_served(what, waits, served);
        if (late)
          count_after_drain(busy, counts);
      join
      if (served[0] >= 0)
        note($sformatf("%s: %s served %0d core cycles after its doorbell", what, endpoint_name(ninth),
                       served[0] - rung));
      if (late)
        check_streaming(what, busy, streaming, counts, rung);
      busy_rings = busy_rings.find(id) with (model.rings[id].function_number != function_number);
    endtask

    // Five endpoints of function f stream. A sixth and two endpoints of guest slot 7 join them, and two more
    // endpoints of slot 7 get three TRBs each. The five doorbells go out back to back, so the queue of endpoints
    // waiting for a ring fills and slot 7 is left to a scan that finds no free ring for one of its endpoints. An
    // endpoint of function g is rung 2,000 core cycles later.
    task scan_without_ring(int f, int g);
      string what = $sformatf("scan of function %0d without a ring", f);
      int busy [$];
      int joining [$];
      int short_ones [$];
      int other;
      service_wait_t waits [$];
      longint served [$];
      longint rung;

      setup_busy_function(f, '{1, 2, 3, 4, 5, 6, 7});
      setup_busy_function(g, '{2});
      for (int n = 0; n < 5; n++)
        busy.push_back(new_ring(f, 1 + n, 2 + 3 * n, n % 4, 0, 16));
      joining.push_back(new_ring(f, 6, 4, 1, 0, 16));
      joining.push_back(new_ring(f, 7, 2, 2, 0, 16));
      joining.push_back(new_ring(f, 7, 3, 3, 0, 16));
      short_ones.push_back(new_ring(f, 7, 5, 0, 0, 16));
      short_ones.push_back(new_ring(f, 7, 9, 1, 0, 16));
      other = new_ring(g, 2, 6, 0, 0, 16);
      ahb_wait_idle();

      foreach (busy[i]) begin
        model.produce(busy[i], 6);
        ring(busy[i]);
        busy_rings.push_back(busy[i]);
      end
      core_cycles(500);

      foreach (joining[i])
        model.produce(joining[i], 6);
      foreach (short_ones[i])
        model.produce(short_ones[i], 3);
      foreach (joining[i])
        ring(joining[i]);
      foreach (short_ones[i])
        ring(short_ones[i]);
      rung = edge_now();
      foreach (short_ones[i])
        waits.push_back(owed(short_ones[i], 3, rung, RING_WAIT_LIMIT));
      foreach (joining[i]) begin
        waits.push_back(owed(joining[i], 1, rung, RING_WAIT_LIMIT));
        busy_rings.push_back(joining[i]);
      end
      foreach (busy[i])
        waits.push_back(owed(busy[i], 1, rung, RING_WAIT_LIMIT));

      fork
        begin
          wait_served(what, waits, served);
          if (served[0] >= 0 && served[1] >= 0)
            note($sformatf("%s: %s and %s served %0d and %0d core cycles after their doorbells", what,
                           endpoint_name(short_ones[0]), endpoint_name(short_ones[1]), served[0] - rung,
                           served[1] - rung));
        end
        begin
          service_wait_t other_wait [$];
          longint other_served [$];
          core_cycles(2000);
          model.produce(other, 3);
          ring(other);
          other_wait.push_back(owed(other, 3, edge_now(), ALLOCATION_LIMIT));
          wait_served(what, other_wait, other_served);
          if (other_served[0] >= 0)
            note($sformatf("%s: %s served %0d core cycles after its doorbell", what, endpoint_name(other),
                           other_served[0] - other_wait[0].since));
        end
      join
    endtask

    task endpoints_waiting_for_rings();
      knobs.read_latency = 2;
      knobs.read_jitter = 338;
      knobs.b_delay = 1;
      knobs.b_jitter = 119;
      knobs.arready_percent = 70;
      knobs.awready_percent = 70;
      knobs.wready_percent = 70;
      busy_on = 1;
      fork
        keep_busy();
      join_none

      // both forms of the ninth endpoint side by side, then the scan
      fork
        ninth_endpoint(12, 0);
        ninth_endpoint(13, 1);
      join
      scan_without_ring(14, 15);

      busy_on = 0;
      busy_rings.delete();
      drain(8000);
      knobs.read_latency = 64;
      knobs.read_jitter = 0;
      knobs.b_delay = 2;
      knobs.b_jitter = 0;
      knobs.arready_percent = 100;
      knobs.awready_percent = 100;
      knobs.wready_percent = 100;
    endtask

    // ==================================================================
    // OVERLOADED FUNCTION
    // Function f keeps 18 endpoints busy, more than twice its eight rings, so its rings are shared in turn while the
    // guest keeps writing. Doorbells that meet a let-go overflow its allocation queue, so scans of its busy slots
    // keep coming, and a scan step can find no free ring. Once sixteen of them have sent, two new endpoints of f and
    // three on guest slot 20 are rung back to back, and they wait for a ring of f like the busy ones. Five doorbells
    // of function g on five guest slots follow, overflow g's own queue, and g's scans must not wait for f. Memory
    // answers after 64 core cycles.
    //
    // g has free rings, so each of its endpoints needs an allocation, or a slot scan and an allocation: the slot
    // table read, 31 EP-state reads one a cycle, the context read and the first TRB fetch, about 250 cycles. Scans
    // run one at a time and g's take turns with f's. A scan of f can wait for a yield at each of its three endpoints
    // (about 250 cycles each), so each of g's three scans can wait about 750 cycles behind one of f's. With the two
    // allocations that is about 3,300 cycles, so OTHER_LIMIT is 4,000.
    //
    // At the new doorbells f has 23 endpoints with work, so 15 of them wait for its eight rings. A turn is a busy
    // ring sending what it holds and what it has in flight (about 100 cycles), its release with the context
    // write-back, and the next endpoint's context read and first TRB fetch (64 cycles each), about 300 cycles with
    // the engine's bubbles. An endpoint waits for at most the 15 turns ahead of it, about 4,500 cycles, g's
    // allocations and scans hold the engine for about 1,300 more, and a busy endpoint then sends the nine TRBs at
    // most that it owes in three fetches. SHARE_LIMIT is 8,000.
    localparam int OVERLOAD_SETTLE_LIMIT = 8000;
    localparam int OVERLOAD_OTHER_LIMIT = 4000;
    localparam int OVERLOAD_SHARE_LIMIT = 8000;

    function int recent_senders(input int ids [$], int window);
      int count = 0;
      foreach (ids[i])
        if (model.rings[ids[i]].delivered > 0 && model.rings[ids[i]].last_descriptor_edge >= edge_now() - window)
          count++;
      return count;
    endfunction

    // g keeps the set-up of an earlier phase and only gets new guest slots, because a DCBA write would discard the
    // let-go lines that it may still hold.
    task overloaded_function(int f, int g);
      string what = $sformatf("function %0d overloaded", f);
      int busy [$];
      int waiting [$];
      int others [$];
      service_wait_t waits [$];
      longint served [$];
      longint start;
      longint rung;
      longint last = 0;
      int sent = 0;

      setup_busy_function(f, '{1, 2, 3, 4, 5, 6, 20, 21, 22});
      for (int n = 0; n < 5; n++)
        map_slot(g, 30 + n);
      for (int n = 0; n < 18; n++)
        busy.push_back(new_ring(f, 1 + n / 3, 2 + 3 * (n % 3) + n / 3, n % 4, 0, 16));
      waiting.push_back(new_ring(f, 21, 4, 1, 0, 16));
      waiting.push_back(new_ring(f, 22, 5, 2, 0, 16));
      for (int n = 0; n < 3; n++)
        waiting.push_back(new_ring(f, 20, 3 + 3 * n, n, 0, 16));
      for (int n = 0; n < 5; n++)
        others.push_back(new_ring(g, 30 + n, 2 + n, n % 4, 0, 16));
      ahb_wait_idle();

      busy_on = 1;
      fork
        keep_busy();
      join_none
      start = edge_now();
      foreach (busy[i]) begin
        model.produce(busy[i], 6);
        ring(busy[i]);
        busy_rings.push_back(busy[i]);
      end

      // sixteen busy endpoints have sent, so the rings have taken turns
      while (edge_now() - start < OVERLOAD_SETTLE_LIMIT && recent_senders(busy, int'(edge_now() - start)) < 16)
        core_cycles(16);
      note($sformatf("%s: %0d busy endpoints have sent, %0d core cycles after the first doorbell", what,
                     recent_senders(busy, int'(edge_now() - start)), edge_now() - start));

      // two new endpoints, then slot 20
      foreach (waiting[i]) begin
        model.produce(waiting[i], 3);
        ring(waiting[i]);
      end
      rung = edge_now();
      foreach (waiting[i])
        waits.push_back(owed(waiting[i], 3, rung, OVERLOAD_SHARE_LIMIT));
      foreach (busy[i])
        waits.push_back(owed(busy[i], model.rings[busy[i]].produced - model.rings[busy[i]].delivered, rung,
                             OVERLOAD_SHARE_LIMIT));

      fork
        begin
          wait_served(what, waits, served, "the new doorbells");
          foreach (served[i])
            if (served[i] - rung > last)
              last = served[i] - rung;
          foreach (waiting[i])
            sent += model.rings[waiting[i]].delivered;
          note($sformatf("%s: slot 20 and the two new endpoints sent %0d of 15 TRBs, every endpoint of the function what it owed %0d core cycles after the new doorbells",
                         what, sent, last));
        end

        // five guest slots of g
        begin
          service_wait_t other_waits [$];
          longint other_served [$];
          core_cycles(300);
          foreach (others[i])
            model.produce(others[i], 3);
          foreach (others[i])
            ring(others[i]);
          foreach (others[i])
            other_waits.push_back(owed(others[i], 3, edge_now(), OVERLOAD_OTHER_LIMIT));
          wait_served(what, other_waits, other_served);
          foreach (others[i])
            if (other_served[i] >= 0)
              note($sformatf("%s: %s served %0d core cycles after its doorbell", what, endpoint_name(others[i]),
                             other_served[i] - other_waits[i].since));
        end
      join

      busy_on = 0;
      busy_rings.delete();
    endtask

    // ==================================================================
    // RUN ring_order: refills racing doorbells, TRBs published out of order, 4 KB boundaries, Links, contexts
    // changed while idle, doorbells at the let-go, endpoints waiting for a ring, an overloaded function

    task race_doorbell(int id, int position, int delay, int count);
      longint unsigned address = model.sequence_address(id, position);
      int guard = 0;
      while (!model.rings[id].fetched.exists(address) && guard < 6000) begin
        @(core_tick);
        guard++;
      end
      if (guard == 6000)
        fail($sformatf("ring %0d never fetched %h", id, address));
      core_cycles(delay);
      for (int n = 0; n < count; n++)
        model.write_position(id, position + n, random_transfer_type());
      if (model.rings[id].produced < position + count)
        model.rings[id].produced = position + count;
      ring(id);
    endtask

    // DOORBELL AT THE LET-GO
    // Memory answers 20 core cycles after AR with the data as it was at AR. TRB k is written and rung, and TRB
    // k + 1 is written and rung 16 to 27 core cycles after the block issues the read of its slot, around the
    // return of the stale beat and the let-go of the ring. The doorbell must never be lost.
    task doorbell_at_let_go();
      int id;
      int lost = 0;
      knobs.read_latency = 20;
      knobs.read_jitter = 0;
      setup_function(8);
      map_slot(8, 3);
      setup_interrupter(8 * INTERRUPTERS_PER_FUNCTION, 256, 0, 0);
      id = model.add_ring(8, 3, 4, 0, 0, 64);
      for (int round = 0; round < 24; round++) begin
        int delay = 16 + round % 12;
        int k = model.rings[id].produced;
        longint unsigned next = model.sequence_address(id, k + 1);
        longint rung;
        ahb_wait_idle();
        model.produce(id, 1);
        ring(id);
        ahb_wait_idle();
        rung = edge_now();
        for (int n = 0; n < 2000 && !(model.rings[id].fetched.exists(next) && model.rings[id].fetched[next] > rung); n++)
          @(core_tick);
        if (!(model.rings[id].fetched.exists(next) && model.rings[id].fetched[next] > rung))
          fail($sformatf("doorbell at the let-go: no read of %h after TRB %0d was rung", next, k));
        core_cycles(delay);
        model.produce(id, 1);
        ring(id);
        wait_delivered_count(id, k + 2, 400);
        if (model.rings[id].delivered < k + 2) begin
          logic [255:0] line = memory_read_line(model.rings[id].context_line);
          lost++;
          fail($sformatf("doorbell lost: TRB %0d at %h written and rung %0d core cycles after the read of its slot, not sent in 400 core cycles (context TR dequeue %h)",
                         k + 1, next, delay, {line[127:68], 4'b0}));
          ring(id);
          wait_delivered_count(id, k + 2, 2000);
        end
        wait_let_go(id, 2000, "doorbell at the let-go");
      end
      note($sformatf("doorbell at the let-go: %0d of 24 doorbells lost", lost));
      knobs.read_latency = 64;
    endtask

    task run_ring_order();
      int doorbell_race [$];
      int published_late [$];
      int boundary;
      int crossing;
      int middle;
      int stopped;
      int coalesced;
      int letgo [$];

      power_up();
      setup_msi_table();
      busy_functions(4, 7, 12);
      start_pump();
      start_consumer();
      wait_running(4, 7, 4);
      for (int f = 0; f < 4; f++) begin
        setup_function(f);
        setup_interrupter(f * INTERRUPTERS_PER_FUNCTION, 256, 0, 1);
      end

      // R5 and rule 2: the doorbell arrives while the refill of that TRB is in flight
      for (int n = 0; n < 6; n++) begin
        int id;
        map_slot(0, 10 + n);
        id = new_ring(0, 10 + n, 2 + n, 0, 0, 64);
        model.produce(id, 4);
        for (int p = 3; p < 8; p++)
          read_extra_at[model.sequence_address(id, p)] = 150;
        doorbell_race.push_back(id);
        ring(id);
      end
      foreach (doorbell_race[i]) begin
        automatic int id = doorbell_race[i];
        automatic int delay = 12 * i;
        fork
          race_doorbell(id, 4, delay, 6);
        join_none
      end

      // R12: the first TRB of a TD published last, with and without a refill in flight
      for (int n = 0; n < 3; n++) begin
        int id;
        map_slot(1, 12 + n);
        id = new_ring(1, 12 + n, 3, 0, 0, 64);
        model.produce(id, 4);
        for (int p = 5; p < 8; p++)
          model.write_position(id, p, TRB_NORMAL);
        model.rings[id].produced = 8;
        if (n == 0)
          read_extra_at[model.sequence_address(id, 4)] = 120;
        published_late.push_back(id);
        ring(id);
      end
      foreach (published_late[i]) begin
        automatic int id = published_late[i];
        automatic int delay = 30 * i;
        fork
          race_doorbell(id, 4, delay, 1);
        join_none
      end

      // rule 4: a Link ends a 4 KB page and the next page is not mapped; another ring runs across a page
      map_slot(2, 20);
      boundary = new_ring(2, 20, 4, 0, 12, 16, 1, 'hf00);
      decerr_page[(ring_area(boundary) + 'h1000) >> 12] = 1;
      map_slot(2, 21);
      crossing = new_ring(2, 21, 5, 0, 12, 24, 1, 'hf80);
      // The reads that end both pages are held, so the slots before them drain while the page end is outstanding
      read_extra_at[ring_area(boundary) + 'hfe0] = 150;
      read_extra_at[ring_area(crossing) + 'hfe0] = 150;
      pump_rings.push_back(boundary);
      pump_rings.push_back(crossing);

      // TR dequeue inside a segment with DCS 0, and three segments
      map_slot(3, 30);
      middle = model.add_ring(3, 30, 7, 0, 'h50, 10, 3, 'h300, 0);
      model.rings[middle].produce_ahead = 8;
      model.produce(middle, 8);
      pump_rings.push_back(middle);

      // DCI 0 is ignored; a Stopped endpoint is discarded; twenty doorbells coalesce
      reg_write(doorbell_register(3, 30), 0);
      map_slot(3, 31);
      stopped = model.add_ring(3, 31, 9, 0, 0, 16, 1, 'h400, 1, 3);
      model.produce(stopped, 5);
      ring(stopped);
      map_slot(3, 32);
      coalesced = new_ring(3, 32, 11, 0, 0, 32);
      model.produce(coalesced, 10);
      repeat (20)
        ring(coalesced);

      // doorbells while their rings are being let go
      for (int n = 0; n < 6; n++) begin
        int id;
        map_slot(3, 40 + n);
        id = new_ring(3, 40 + n, 2, 0, 0, 16);
        model.produce(id, 1);
        ring(id);
        letgo.push_back(id);
      end
      foreach (letgo[i]) begin
        automatic int id = letgo[i];
        automatic int delay = 40 + 24 * i;
        fork
          begin
            core_cycles(delay);
            model.produce(id, 1);
            ring(id);
          end
        join_none
      end

      core_cycles(4000);
      drain(12000);
      if (decerr_reads != 0)
        fail($sformatf("%0d reads reached the unmapped page behind a Link", decerr_reads));
      for (int f = 0; f < 4; f++)
        reg_check(function_register(f, FN_STATUS));

      contexts_changed_while_idle();
      doorbell_at_let_go();
      drain(3000);

      endpoints_waiting_for_rings();
      overloaded_function(9, 15);
      drain(8000);
    endtask

    // ==================================================================
    // RING SHARING, at the end of ring_order: the rings of a function shared in turn among more of its endpoints
    // with work than it has rings, while the guest keeps writing and ringing
    //
    // Memory answers reads 2 to 340 core cycles after AR and writes with B 1 to 120 cycles after the last W beat,
    // and takes AR, AW and W in 70% of cycles, except in the last phase. Descriptors are completed within 20 cycles.
    // A turn of a ring costs about 1,200 cycles at these latencies, as in the ninth-endpoint case of ring_order:
    // the yielding ring sends what it holds and what it has in flight (340), its context write-back (B within
    // 120), and the next endpoint's context read and first TRB fetch (340 each), with the queueing behind other
    // reads. Each limit below counts the turns that an endpoint can wait behind, and then the fetches of what it
    // owes, four TRBs at most to a fetch.
    //
    // SIXTEEN_LIMIT: sixteen endpoints of a function have work, so eight wait, and an endpoint waits for at most
    // eight turns. The phase runs on two functions side by side. In each turn the other function's release or
    // allocation can take the engine first, a context read and a write-back (about 460 cycles), and a scan step of
    // the other function that waits for a ring holds the scans for one drain and release (about 500). Eight turns
    // of 2,160 cycles are about 17,300, and up to nine owed TRBs need three fetches, about 1,000.
    //
    // MANY_LIMIT: 21 endpoints have work, so 13 wait, about 15,600 cycles, and up to 31 owed TRBs need eight
    // fetches, about 2,700.
    //
    // EVERY_LIMIT: every function keeps 9 or 10 endpoints busy, 152 on the 128 rings, and memory answers reads
    // after 24 to 40 cycles and B after 4 to 12, with AR, AW and W always ready. The endpoints start before the
    // point, so what counts is the turns after it. A turn is a release and an allocation, and the engine does one
    // operation at a time for the whole block:
    //   - release: the line read in a bubble (about 6), a hit because no cache set holds more than four of the
    //     phase's contexts, and its write-back by the cache engine, which the next operation waits for. The
    //     write-back can queue behind event writes on W and gets B within 12, about 30 cycles.
    //   - allocation: offer and match (about 5), the slot table entry and the context read in a bubble (6), the
    //     fill and the line read again (6). The fill's AR is answered within 40 cycles, but its two beats can
    //     queue behind the TRB beats of the other 39 reads that the tracker holds, about 40 + 78 + 4 = 122.
    // That is at most about 175 cycles a turn (SHARE_TURN). An endpoint on a ring at the point can be let go
    // before it has sent what it owes, and in the restart pool every other endpoint of its function can start
    // ahead of it once, so it needs up to a full rotation of its function, 10 turns. Between two turns of one
    // function each other function takes at most one, so that is 16 x 10 = 160 turns, 28,000 cycles. Then it sends
    // up to nine owed TRBs, one in every 128 grants of a port that the 128 rings share, about 1,200 with the fetch.
    //
    // The start takes 128 first allocations of at most 140 cycles each and up to two turns of each function, about
    // 23,500 cycles, and is bounded by EVERY_LIMIT too.
    //
    // LET_GO_WINDOW: the prefetch unit takes a function's active rings in turn, so a ring that holds an endpoint
    // at the point is let go within the turn under way and eight more. That is 16 x 9 = 144 turns, 25,200 cycles,
    // and the yielding ring first sends the four TRBs it holds at the shared port, about 500.
    localparam int SHARE_SIXTEEN_LIMIT = 19000;
    localparam int SHARE_MANY_LIMIT = 20000;
    localparam int SHARE_TURN = 175;
    localparam int SHARE_EVERY_LIMIT = NUM_FUNCTIONS * (RINGS_PER_FUNCTION + 2) * SHARE_TURN + 1200;
    localparam int SHARE_LET_GO_WINDOW = NUM_FUNCTIONS * (RINGS_PER_FUNCTION + 1) * SHARE_TURN + 500;
    localparam int SHARE_EVENT_RING = 4096;

    // While its endpoints have work, some ring of a function keeps its endpoint, and such a ring sends a TRB at
    // least every 1,000 core cycles (HELD_DRAIN and STREAM_WINDOW above).
    localparam int SHARE_GAP_LIMIT = 1000;

    bit          share_set_up [int];
    bit          gap_on [int];                 // a watch runs while its function's bit is set
    longint      gap_worst [int];
    longint      gap_end [int];                // core edge at which the longest stretch ended

    // A function is set up once, so that a later phase only maps new guest slots and writes no DCBA over let-go
    // lines that the block may still hold.
    task share_function(int function_number, input int guest_slots [$]);
      if (!share_set_up.exists(function_number)) begin
        setup_function(function_number);
        for (int k = 0; k < INTERRUPTERS_PER_FUNCTION; k++)
          setup_interrupter(function_number * INTERRUPTERS_PER_FUNCTION + k, SHARE_EVENT_RING, 1, 1);
        share_set_up[function_number] = 1;
      end
      foreach (guest_slots[s])
        if (!physical_of.exists(function_number * SLOTS_PER_FUNCTION + guest_slots[s]))
          map_slot(function_number, guest_slots[s]);
    endtask

    task start_busy(int id, int count, int depth, int batch);
      while (ahb_queue.size() >= BUSY_QUEUE_LIMIT)
        @(fabric_tick);
      busy_depth[id] = depth;
      busy_batch[id] = batch;
      model.produce(id, count);
      ring(id);
      busy_rings.push_back(id);
    endtask

    task stop_busy(input int ids [$]);
      foreach (ids[i]) begin
        busy_rings = busy_rings.find(id) with (id != ids[i]);
        busy_depth.delete(ids[i]);
        busy_batch.delete(ids[i]);
        busy_batch_top.delete(ids[i]);
        busy_held.delete(ids[i]);
      end
    endtask

    // Longest stretch, for each function, in which none of the listed endpoints sent a descriptor while one of them
    // had TRBs written and not delivered. Two phases can watch at once, so each touches only the entries of its own
    // functions.
    task gap_watch(input int ids [$]);
      longint last [int];
      int seen [int];
      bit running = 1;
      foreach (ids[i]) begin
        int f = model.rings[ids[i]].function_number;
        last[f] = edge_now();
        seen[f] = 0;
        gap_worst[f] = 0;
        gap_end[f] = 0;
      end
      foreach (ids[i])
        seen[model.rings[ids[i]].function_number] += model.rings[ids[i]].delivered;

      while (running) begin
        int total [int];
        bit owing [int];
        core_cycles(8);
        foreach (seen[f]) begin
          total[f] = 0;
          owing[f] = 0;
        end
        foreach (ids[i]) begin
          total[model.rings[ids[i]].function_number] += model.rings[ids[i]].delivered;
          owing[model.rings[ids[i]].function_number] |= !model.rings[ids[i]].frozen && model.rings[ids[i]].running
                                                         && model.trb_pending(model.rings[ids[i]]);
        end
        foreach (seen[f]) begin
          if (total[f] != seen[f] || !owing[f]) begin
            seen[f] = total[f];
            last[f] = edge_now();
          end else if (edge_now() - last[f] > gap_worst[f]) begin
            gap_worst[f] = edge_now() - last[f];
            gap_end[f] = edge_now();
          end
        end
        running = 0;
        foreach (seen[f])
          running |= gap_on[f];
      end
    endtask

    // Waits for what the endpoints owe while the guest keeps writing, and checks that their functions keep sending
    task share_wait(string what, input int ids [$], input service_wait_t waits [$], input string since_what);
      longint served [$];
      longint last = 0;
      int missed = 0;

      int scans = model.slot_scans;
      int fills = model.context_fills;
      int writebacks = model.writebacks;
      int descriptors = model.descriptors;
      int checked = model.letgos_checked;
      longint start = edge_now();
      bit functions [int];

      foreach (ids[i])
        functions[model.rings[ids[i]].function_number] = 1;
      foreach (functions[f])
        gap_on[f] = 1;
      fork
        gap_watch(ids);
      join_none
      wait_served(what, waits, served, since_what);
      foreach (functions[f])
        gap_on[f] = 0;
      core_cycles(8);
      note($sformatf("%s: %0d slot scans, %0d context reads, %0d write-backs and %0d descriptors in %0d core cycles, %0d let-gos with TRBs left checked",
                     what, model.slot_scans - scans, model.context_fills - fills, model.writebacks - writebacks,
                     model.descriptors - descriptors, edge_now() - start, model.letgos_checked - checked));

      foreach (functions[f]) begin
        if (gap_worst[f] > SHARE_GAP_LIMIT)
          fail($sformatf("%s: function %0d sent no descriptor for %0d core cycles up to core edge %0d while its endpoints had work, limit %0d",
                         what, f, gap_worst[f], gap_end[f], SHARE_GAP_LIMIT));
        else if (waits.size() <= 32)
          note($sformatf("%s: function %0d sent a descriptor at least every %0d core cycles", what, f,
                         gap_worst[f]));
      end
      foreach (served[i]) begin
        if (served[i] < 0)
          missed++;
        else if (served[i] - waits[i].since > last)
          last = served[i] - waits[i].since;
      end
      note($sformatf("%s: %0d of %0d endpoints served, the last %0d core cycles after %s", what,
                     waits.size() - missed, waits.size(), last, since_what));
      if (waits.size() <= 32) begin
        string list = "";
        foreach (served[i])
          list = {list, served[i] < 0 ? " -" : $sformatf(" %0d", served[i] - waits[i].since)};
        note($sformatf("%s: core cycles to each endpoint's last owed TRB:%s", what, list));
      end
    endtask

    // SIXTEEN ENDPOINTS
    // Fifteen endpoints of function f on guest slots 0 to 15, up to four on a slot, stream on rings of one to three
    // segments. 500 core cycles after their first doorbells, a sixteenth endpoint on slot 15 gets three TRBs and one
    // doorbell. Each of the fifteen owes the TRBs written before that doorbell.
    task sixteen_endpoints(int f);
      string what = $sformatf("sixteen endpoints of function %0d", f);
      int slots [15] = '{0, 0, 0, 0, 3, 3, 3, 7, 7, 9, 11, 13, 13, 15, 15};
      int segment_slots [3] = '{16, 8, 6};
      int busy [$];
      int sixteenth;
      service_wait_t waits [$];
      longint rung;

      share_function(f, '{0, 3, 7, 9, 11, 13, 15});
      foreach (slots[n])
        busy.push_back(new_ring(f, slots[n], 1 + (7 * n + 3) % 31, n % 4, 0, segment_slots[n % 3], 1 + n % 3));
      sixteenth = new_ring(f, 15, 26, 2, 0, 16);
      ahb_wait_idle();

      foreach (busy[i])
        start_busy(busy[i], 6, 6, 4);
      core_cycles(500);

      model.produce(sixteenth, 3);
      ring(sixteenth);
      rung = edge_now();
      waits.push_back(owed(sixteenth, 3, rung, SHARE_SIXTEEN_LIMIT));
      foreach (busy[i])
        waits.push_back(owed(busy[i], model.rings[busy[i]].produced - model.rings[busy[i]].delivered, rung,
                             SHARE_SIXTEEN_LIMIT));
      share_wait(what, busy, waits, "the sixteenth doorbell");
      stop_busy(busy);
    endtask

    // MANY ENDPOINTS
    // Twenty endpoints of function f, each on a guest slot of its own, stream on rings of one 64-TRB segment. The
    // guest writes 24 TRBs on each and rings it, then eight more whenever fewer than 24 are not yet delivered. 500
    // core cycles after the first doorbells, a 21st endpoint gets three TRBs and one doorbell.
    task many_endpoints(int f);
      string what = $sformatf("21 endpoints of function %0d", f);
      int slots [$];
      int busy [$];
      int extra;
      service_wait_t waits [$];
      longint rung;

      for (int n = 0; n <= 20; n++)
        slots.push_back(2 * n + 1);
      share_function(f, slots);
      for (int n = 0; n < 20; n++)
        busy.push_back(new_ring(f, slots[n], 1 + (11 * n + 4) % 31, n % 4, 0, 64));
      extra = new_ring(f, slots[20], 7, 1, 0, 16);
      ahb_wait_idle();

      foreach (busy[i])
        start_busy(busy[i], 24, 24, 8);
      core_cycles(500);

      model.produce(extra, 3);
      ring(extra);
      rung = edge_now();
      waits.push_back(owed(extra, 3, rung, SHARE_MANY_LIMIT));
      foreach (busy[i])
        waits.push_back(owed(busy[i], model.rings[busy[i]].produced - model.rings[busy[i]].delivered, rung,
                             SHARE_MANY_LIMIT));
      share_wait(what, busy, waits, "the 21st doorbell");
      stop_busy(busy);
    endtask

    // Gives the core edge by which each endpoint had been let go at least once since its first doorbell, or -1
    task let_go_watch(input int ids [$], input longint point, output longint let_go [$]);
      int left = ids.size();
      let_go.delete();
      foreach (ids[i])
        let_go.push_back(-1);
      while (left > 0 && edge_now() - point <= SHARE_LET_GO_WINDOW) begin
        foreach (ids[i])
          if (let_go[i] < 0 && model.rings[ids[i]].writebacks > 0) begin
            let_go[i] = edge_now();
            left--;
          end
        if (left > 0)
          core_cycles(8);
      end
    endtask

    // EVERY FUNCTION
    // Every function keeps 9 or 10 endpoints busy on guest slots 48 to 55, so all sixteen share their rings at
    // once. At most two endpoints of a function are rung ahead of their first context read, so that the start
    // does not overflow the allocation queues into slot scans. Once every endpoint has started, each owes the TRBs
    // written so far, and each must have been let go for another endpoint at least once.
    task every_function();
      string what = "every function sharing";
      int busy [$];
      int unrung [NUM_FUNCTIONS][$];
      int starting [NUM_FUNCTIONS][$];
      bit starts_left = 1;
      service_wait_t waits [$];
      longint let_go [$];
      int scans;
      longint start;
      longint point;
      longint last = 0;
      int missed = 0;

      // DCIs put at most four of the phase's contexts in one cache set
      for (int f = 0; f < NUM_FUNCTIONS; f++) begin
        share_function(f, '{48, 49, 50, 51, 52, 53, 54, 55});
        for (int n = 0; n < RINGS_PER_FUNCTION + 1 + f % 2; n++) begin
          unrung[f].push_back(new_ring(f, 48 + n % 8, 1 + (12 * n + 11) % 31, n % 4, 0, 16));
          busy.push_back(unrung[f][$]);
        end
      end
      ahb_wait_idle();

      // paced start
      scans = model.slot_scans;
      start = edge_now();
      while (starts_left && edge_now() - start <= SHARE_EVERY_LIMIT) begin
        starts_left = 0;
        for (int f = 0; f < NUM_FUNCTIONS; f++) begin
          starting[f] = starting[f].find(id) with (model.rings[id].context_fills == 0
                                                    && model.rings[id].delivered == 0);
          while (starting[f].size() < 2 && unrung[f].size() > 0) begin
            int next = unrung[f].pop_front();
            start_busy(next, 6, 6, 4);
            starting[f].push_back(next);
          end
          if (starting[f].size() > 0 || unrung[f].size() > 0)
            starts_left = 1;
        end
        if (starts_left)
          core_cycles(8);
      end

      for (int f = 0; f < NUM_FUNCTIONS; f++)
        foreach (starting[f][i])
          fail($sformatf("%s: %s was rung and not started in the %0d core cycles after the first doorbell, limit %0d",
                         what, endpoint_name(starting[f][i]), edge_now() - start, SHARE_EVERY_LIMIT));

      point = edge_now();
      note($sformatf("%s: start ended %0d core cycles after the first doorbell, %0d slot scans", what,
                     point - start, model.slot_scans - scans));
      foreach (busy[i])
        waits.push_back(owed(busy[i], model.rings[busy[i]].produced - model.rings[busy[i]].delivered, point,
                             SHARE_EVERY_LIMIT));
      fork
        share_wait(what, busy, waits, "the point");
        let_go_watch(busy, point, let_go);
      join

      foreach (let_go[i]) begin
        if (let_go[i] < 0) begin
          missed++;
          fail($sformatf("%s: %s was not let go from its first doorbell to %0d core cycles after the point, limit %0d",
                         what, endpoint_name(busy[i]), edge_now() - point, SHARE_LET_GO_WINDOW));
        end else if (let_go[i] - point > last)
          last = let_go[i] - point;
      end
      note($sformatf("%s: %0d of %0d endpoints let go, the last %0d core cycles after the point", what,
                     busy.size() - missed, busy.size(), last));
      stop_busy(busy);
    endtask

    // MANY GUEST SLOTS
    // Functions 1 to 15 keep 22 endpoints busy each, DCI 15 and DCI 31 on each of eleven guest slots. With eight
    // rings a function, 14 endpoints of each wait at once, on some eight of its slots, so the restart pool holds
    // over 100 words, and a let-go often joins the word that its slot's other endpoint already holds. The guest
    // rings each endpoint with SLOT_TRBS TRBs, at most two of a function ahead of their first context read, DCI 15
    // first. It writes four more, with a doorbell, only while the endpoint holds a ring and has fewer than six not
    // yet delivered, so every endpoint has TRBs when it is let go and none is rung while it waits in the pool.
    // SLOT_KEEP core cycles after the last start the guest stops writing (the point), and every endpoint must
    // deliver its TRBs. Descriptor gaps are not bounded here, because after the point a function can have all its
    // rings waiting for turns of the engine.
    //
    // Function 0 has eight endpoints, one a guest slot and as many as its rings, each with SLOT_LONE_TRBS TRBs and
    // one doorbell at the start, so that none of its rings may be let go while they have work, and no later
    // doorbell keeps the model's let-go check from judging its let-gos.
    //
    // Memory answers reads after 2 to 4 core cycles and writes with B 1 to 3 cycles after the last W beat, so that
    // turns are short.
    localparam int SLOT_TRBS = 6;
    localparam int SLOT_LONE_TRBS = 240;
    localparam int SLOT_KEEP = 1000;

    // An endpoint waits at the point for at most the other 13 waiting endpoints of its function and its own turn,
    // with one turn of each other function between two of its function. The owed TRBs then take about 1,000 core
    // cycles.
    localparam int SLOT_LIMIT = NUM_FUNCTIONS * (22 - RINGS_PER_FUNCTION + 1) * SHARE_TURN + 1000;

    // The start is 330 first allocations, and each function restarts an endpoint from the pool between two of
    // them, so it takes up to 660 turns of the block, about 100 core cycles each at these latencies.
    localparam int SLOT_START_LIMIT = 660 * 100;

    task many_slots();
      string what = "many guest slots";
      int functions [$];
      int lone [$];
      int unrung [NUM_FUNCTIONS][$];
      int starting [NUM_FUNCTIONS][$];
      int all [$];
      bit starts_left = 1;
      service_wait_t waits [$];
      longint start;
      longint point;

      // guest slots that the earlier phases of ring_order leave free in every function
      for (int f = 1; f < NUM_FUNCTIONS; f++)
        functions.push_back(f);
      foreach (functions[i]) begin
        int f = functions[i];
        int slots [$] = '{16, 18, 38, 56, 57, 58, 59, 60, 61, 62, 63};
        share_function(f, slots);
        foreach (slots[n]) begin
          unrung[f].push_back(new_ring(f, slots[n], 15, n % 4, 0, 64));
          unrung[f].push_back(new_ring(f, slots[n], 31, (n + 1) % 4, 0, 64));
        end
        foreach (unrung[f][n])
          all.push_back(unrung[f][n]);
      end
      share_function(0, '{16, 17, 18, 19, 20, 21, 22, 23});
      for (int n = 0; n < RINGS_PER_FUNCTION; n++)
        lone.push_back(model.add_ring(0, 16 + n, 1 + (5 * n + 2) % 31, n % 4, 0, 128, 2, 'h800));
      ahb_wait_idle();
      foreach (lone[i]) begin
        model.rings[lone[i]].random_types = 1;
        model.produce(lone[i], SLOT_LONE_TRBS);
        ring(lone[i]);
      end

      // paced start, as in the every-function phase
      start = edge_now();
      while (starts_left && edge_now() - start <= SLOT_START_LIMIT) begin
        starts_left = 0;
        foreach (functions[i]) begin
          int f = functions[i];
          starting[f] = starting[f].find(id) with (model.rings[id].context_fills == 0
                                                    && model.rings[id].delivered == 0);
          while (starting[f].size() < 2 && unrung[f].size() > 0) begin
            int next = unrung[f].pop_front();
            start_busy(next, SLOT_TRBS, 6, 4);
            busy_held[next] = 1;
            starting[f].push_back(next);
          end
          if (starting[f].size() > 0 || unrung[f].size() > 0)
            starts_left = 1;
        end
        if (starts_left)
          core_cycles(8);
      end
      foreach (functions[i])
        foreach (starting[functions[i]][n])
          fail($sformatf("%s: %s was rung and not started in the %0d core cycles after the first doorbell, limit %0d",
                         what, endpoint_name(starting[functions[i]][n]), edge_now() - start, SLOT_START_LIMIT));

      core_cycles(SLOT_KEEP);
      stop_busy(all);
      ahb_wait_idle();
      point = edge_now();
      note($sformatf("%s: writes stopped %0d core cycles after the first doorbell", what, point - start));
      foreach (all[i])
        waits.push_back(owed(all[i], model.rings[all[i]].produced - model.rings[all[i]].delivered, point,
                             SLOT_LIMIT));
      foreach (lone[i])
        waits.push_back(owed(lone[i], model.rings[lone[i]].produced - model.rings[lone[i]].delivered, point,
                             SLOT_LIMIT));
      begin
        longint served [$];
        longint last = 0;
        int checked = model.letgos_checked;
        wait_served(what, waits, served, "the point");
        foreach (served[i])
          if (served[i] - point > last)
            last = served[i] - point;
        note($sformatf("%s: %0d endpoints served, the last %0d core cycles after the point, %0d let-gos with TRBs left checked",
                       what, waits.size(), last, model.letgos_checked - checked));
      end
    endtask

    task random_memory();
      knobs.read_latency = 2;
      knobs.read_jitter = 338;
      knobs.b_delay = 1;
      knobs.b_jitter = 119;
      knobs.arready_percent = 70;
      knobs.awready_percent = 70;
      knobs.wready_percent = 70;
    endtask

    task ready_memory(int latency, int jitter, int b_delay, int b_jitter);
      knobs.read_latency = latency;
      knobs.read_jitter = jitter;
      knobs.b_delay = b_delay;
      knobs.b_jitter = b_jitter;
      knobs.arready_percent = 100;
      knobs.awready_percent = 100;
      knobs.wready_percent = 100;
    endtask

    // Power-up of the sharing phases, with an empty slot table
    task share_power_up();
      power_up();
      physical_of.delete();
      next_physical_slot = 1;
      share_set_up.delete();
      setup_msi_table();
      start_consumer();
    endtask

    task share_phase(string phase);
      busy_on = 1;
      fork
        keep_busy();
      join_none
      case (phase)
        // sixteen endpoints on two functions side by side, desc_ready random
        "sixteen": begin
          random_memory();
          knobs.desc_ready_percent = 80;
          fork
            sixteen_endpoints(9);
            sixteen_endpoints(12);
          join
          knobs.desc_ready_percent = 100;
        end
        "21": begin
          random_memory();
          many_endpoints(3);
        end
        "every": begin
          ready_memory(24, 16, 4, 8);
          every_function();
        end
        "slots": begin
          ready_memory(2, 2, 1, 2);
          many_slots();
        end
        default: fail($sformatf("unknown sharing phase %s", phase));
      endcase
      busy_on = 0;
      drain(12000);
    endtask

    // The sharing phases in turn, or only the one named. The phase of many guest slots maps 173 more, so it
    // starts from a power-up of its own, because the 256 physical slots do not hold the mappings of all four.
    task run_ring_share(string only);
      string phases [4] = '{"sixteen", "21", "every", "slots"};
      if (only != "" && !(only inside {"sixteen", "21", "every", "slots"})) begin
        fail($sformatf("unknown sharing phase %s", only));
        return;
      end
      share_power_up();
      foreach (phases[i])
        if (only == "" || only == phases[i]) begin
          if (only == "" && phases[i] == "slots")
            share_power_up();
          share_phase(phases[i]);
        end
    endtask

    // ==================================================================
    // FENCE BESIDE SHARING, at the end of fence
    // Two functions keep 24 endpoints busy each, one a guest slot, so both let rings go in turn and every let-go
    // takes a restart pool word of its own. A fence clears the fenced function's words, and a cleared word still
    // names its last owner. A let-go of the other function that is written into such a word in the cycle of a
    // clear must keep its word, or its endpoint is never started again.
    //
    // Free words are taken lowest first. Function a starts first, so its waiting endpoints hold the lowest words,
    // and function b is started once a has filled them. As b's rings are all taken, and before b lets one go, the
    // guest stops writing for a and writes FN_FENCE of a as 1, 1, 0 over and over. The first fence clears a's
    // words, and b's let-gos then take them one after another, each meeting a clear of a in about a third of its
    // write cycles. Every endpoint of b must then deliver another TRB within FENCE_SHARE_TURNS. The roles are
    // swapped for a second round, since b's endpoints then wait in the lowest words, and at the end every endpoint
    // of a must deliver every TRB written and rung.
    //
    // Memory answers reads after 2 to 19 core cycles and writes with B 1 to 40 cycles after the last W beat, and
    // takes AR, AW and W in 70% of cycles. Completions follow descriptors within 60 cycles.
    localparam int FENCE_SHARE_ENDPOINTS = 24;
    localparam int FENCE_TOGGLE_CYCLES = 2000;
    localparam int FENCE_SHARE_QUIET = 2000;

    // An endpoint is given 150 TRBs at its start and 60 to 100 more whenever it has delivered them all, so that
    // it still has TRBs when its ring is let go. An endpoint waits for at most the 16 others of its function and
    // its own turn, about 200 core cycles each at these latencies, so FENCE_SHARE_TURNS is 6,000. At the end the
    // 24 endpoints of a function owe at most 3,600 TRBs, about 4,500 cycles at a descriptor port that is ready
    // 80% of the time, and FENCE_SHARE_LIMIT adds the turns to that.
    localparam int FENCE_SHARE_START_TRBS = 150;
    localparam int FENCE_SHARE_TURNS = 6000;
    localparam int FENCE_SHARE_LIMIT = 10000;

    function int descriptors_open(int function_number);
      int count = 0;
      foreach (model.tag_busy[t])
        if (model.tag_busy[t] && model.tags[t].function_number == function_number)
          count++;
      return count;
    endfunction

    function int writebacks_in_flight(input int ids [$]);
      int count = 0;
      foreach (ids[i])
        if (model.writebacks_open.exists(model.rings[ids[i]].context_line))
          count += model.writebacks_open[model.rings[ids[i]].context_line];
      return count;
    endfunction

    function int started(input int ids [$], input int fills [$]);
      int count = 0;
      foreach (ids[i])
        if (model.rings[ids[i]].context_fills > fills[i])
          count++;
      return count;
    endfunction

    // A function with endpoints on as many guest slots, each ring two 128-TRB segments
    task sharing_endpoints(int function_number, int count, output int ids [$]);
      int first = $urandom_range(63);
      int slots [$];
      ids.delete();
      for (int n = 0; n < count; n++)
        slots.push_back((first + 5 * n) % SLOTS_PER_FUNCTION);
      setup_busy_function(function_number, slots);
      foreach (slots[n]) begin
        int id = model.add_ring(function_number, slots[n], $urandom_range(1, 31),
                                $urandom_range(INTERRUPTERS_PER_FUNCTION - 1), 0, 128, 2, 'h800);
        model.rings[id].random_types = 1;
        ids.push_back(id);
      end
    endtask

    // The guest rings each endpoint with its first TRBs, at most two ahead of their next context read
    task start_sharing(input int ids [$]);
      int fills [$];
      int next = 0;
      foreach (ids[i])
        fills.push_back(model.rings[ids[i]].context_fills);
      while (next < ids.size()) begin
        if (next - started(ids, fills) < 2) begin
          start_busy(ids[next], FENCE_SHARE_START_TRBS, 1, 60);
          busy_batch_top[ids[next]] = 100;
          next++;
        end else
          core_cycles(4);
      end
    endtask

    // The first fence of f waits until the write-backs that the block issued before it are answered, because a
    // write-back that lands after the fence is lifted would move TR dequeue under the model. FN_FENCE of f is then
    // written 1, 1, 0 whenever fewer than four AHB writes wait. At the end the fence is written once more, and
    // once the function's descriptors are completed and its write-backs answered, the guest moves TR dequeue of
    // each context past the TRBs written and lifts the fence. Completions of f are held until then, so that none
    // meets a fence write.
    task fence_toggles(string what, int f, input int ids [$], int cycles);
      longint start;
      int fences = 1;
      stop_busy(ids);
      knobs.desc_ready_percent = 100;
      knobs.completion_hold[f] = 1;
      ahb_wait_idle();
      core_cycles(50);
      reg_write(FN_FENCE + 4 * f, 1);
      ahb_wait_idle();
      start = edge_now();
      core_cycles(50);
      while (writebacks_in_flight(ids) != 0 && edge_now() - start < 500)
        core_cycles(2);
      start = edge_now();
      while (edge_now() - start < cycles) begin
        if (ahb_queue.size() < 4) begin
          reg_write(FN_FENCE + 4 * f, 1);
          reg_write(FN_FENCE + 4 * f, 1);
          reg_write(FN_FENCE + 4 * f, 0);
          fences++;
        end
        @(fabric_tick);
      end
      reg_write(FN_FENCE + 4 * f, 1);
      ahb_wait_idle();
      core_cycles(100);
      knobs.completion_hold[f] = 0;
      knobs.desc_ready_percent = 80;
      start = edge_now();
      while ((descriptors_open(f) != 0 || writebacks_in_flight(ids) != 0) && edge_now() - start < 2000)
        core_cycles(8);
      if (descriptors_open(f) != 0 || writebacks_in_flight(ids) != 0)
        fail($sformatf("%s: %0d descriptors without completion and %0d write-backs without B 2000 core cycles after the fence of function %0d",
                       what, descriptors_open(f), writebacks_in_flight(ids), f));
      foreach (ids[i])
        memory_write_line(model.rings[ids[i]].context_line,
                          context_at(ids[i], memory_read_line(model.rings[ids[i]].context_line),
                                     model.rings[ids[i]].produced));
      reg_write(FN_FENCE + 4 * f, 0);
      reg_check(function_register(f, FN_STATUS));
      ahb_wait_idle();
      note($sformatf("%s: %0d fences of function %0d in %0d core cycles", what, fences, f, cycles));
    endtask

    // Starts the endpoints of b, and fences a over and over from the point at which b holds all its rings
    task fences_beside_start(string what, int a, input int fenced_ids [$], input int other_ids [$]);
      int fills [$];
      foreach (other_ids[i])
        fills.push_back(model.rings[other_ids[i]].context_fills);
      fork
        start_sharing(other_ids);
        begin
          while (started(other_ids, fills) < RINGS_PER_FUNCTION)
            core_cycles(2);
          fence_toggles(what, a, fenced_ids, FENCE_TOGGLE_CYCLES);
        end
      join
    endtask

    // The endpoint still owes a TRB written before its doorbell
    function bit still_owes(int id);
      ring_record ring = model.rings[id];
      return !ring.frozen && ring.running && ring.doorbell_after_write && model.trb_pending(ring);
    endfunction

    // Waits until every endpoint listed has delivered every TRB written and rung, and fails for each one that has
    // not when the block has been idle for FENCE_SHARE_QUIET core cycles or the limit has passed
    task wait_all_delivered(string what, input int ids [$], int limit);
      longint start = edge_now();
      bit done = 0;
      while (!done && edge_now() - start < limit) begin
        core_cycles(8);
        done = 1;
        foreach (ids[i])
          if (still_owes(ids[i]))
            done = 0;
        if (!done && memory_idle && engine_idle && edge_now() - last_activity > FENCE_SHARE_QUIET)
          break;
      end
      foreach (ids[i])
        if (still_owes(ids[i]))
          fail($sformatf("%s: %s never delivered the TRB at %h, written and rung, %0d core cycles after writes stopped, block idle for %0d",
                         what, endpoint_name(ids[i]), model.rings[ids[i]].dequeue_address, edge_now() - start,
                         edge_now() - last_activity));
      if (done)
        note($sformatf("%s: every endpoint delivered every TRB %0d core cycles after writes stopped", what,
                       edge_now() - start));
    endtask

    task fence_beside_sharing(int a, int b);
      string what = $sformatf("fences of function %0d beside function %0d", a, b);
      int a_ids [$];
      int b_ids [$];
      int all_ids [$];
      service_wait_t waits [$];
      longint served [$];

      knobs.read_latency = 2;
      knobs.read_jitter = 17;
      knobs.b_delay = 1;
      knobs.b_jitter = 39;
      knobs.arready_percent = 70;
      knobs.awready_percent = 70;
      knobs.wready_percent = 70;
      knobs.completion_latency_max = 60;
      knobs.desc_ready_percent = 80;

      sharing_endpoints(a, FENCE_SHARE_ENDPOINTS, a_ids);
      sharing_endpoints(b, FENCE_SHARE_ENDPOINTS, b_ids);
      ahb_wait_idle();
      busy_on = 1;
      fork
        keep_busy();
      join_none

      // a fills the lowest words, then b starts while a is fenced over and over
      start_sharing(a_ids);
      core_cycles(500);
      fences_beside_start($sformatf("fences of function %0d while function %0d starts", a, b), a, a_ids, b_ids);

      // every endpoint of b gets a ring again
      foreach (b_ids[i])
        waits.push_back(owed(b_ids[i], 1, edge_now(), FENCE_SHARE_TURNS));
      wait_served(what, waits, served, "the fences");

      // the same with the roles swapped: b now waits in the lowest words
      fences_beside_start($sformatf("fences of function %0d while function %0d starts", b, a), b, b_ids, a_ids);

      // every endpoint of a delivers everything that it was given
      stop_busy(a_ids);
      busy_on = 0;
      ahb_wait_idle();
      all_ids = {a_ids, b_ids};
      wait_all_delivered(what, all_ids, FENCE_SHARE_LIMIT);
      knobs.completion_latency_max = 20;
      drain(8000);
    endtask

    // ==================================================================
    // RUN faults: unmapped slot, malformed TRB and context, AXI DECERR, completion errors

    task run_faults();
      int errors_ring;
      int unmapped_ring;
      int malformed;
      int bad_context;
      int decerr_ring;
      int writeback_ring;
      logic [31:0] value;
      logic [255:0] line;
      longint start;

      power_up();
      setup_msi_table();

      // COMPLETION ERRORS: slot, DCI, reserved bit, another function's slot, unknown tag
      busy_functions(5, 5, 12);
      setup_function(4);
      map_slot(4, 8);
      setup_interrupter(16, 256, 0, 1);
      errors_ring = new_ring(4, 8, 2, 0, 0, 64);
      knobs.foreign_slot = physical_of[5 * SLOTS_PER_FUNCTION + 2 + 5 % 7];
      knobs.completion_mutations = '{WRONG_SLOT, WRONG_DCI, RESERVED_BIT,
                             FOREIGN_SLOT};
      model.produce(errors_ring, 6);
      ring(errors_ring);
      drain(8000);
      injected_completions.push_back(96'h0000_0000_0000_0000_0000_0021);
      core_cycles(200);
      reg_check(CPL_ERRORS);
      if (model.cpl_errors != 5)
        fail($sformatf("bench counted %0d completion errors, expected 5", model.cpl_errors));

      busy_functions(6, 7, 12);
      model.producer_on = 1;
      start_pump();
      start_consumer();
      wait_running(6, 7, 4);

      // UNMAPPED GUEST SLOT
      setup_function(0);
      map_slot(0, 4);
      setup_interrupter(0, 256, 0, 1);
      unmapped_ring = new_ring(0, 4, 2, 0, 0, 64);
      model.produce(unmapped_ring, 30);
      ring(unmapped_ring);
      core_cycles(200);
      knobs.completion_hold[0] = 1;
      reg_write(doorbell_register(0, 30), 2);
      value = 0;
      start = edge_now();
      while (!value[0] && edge_now() - start < 6000)
        reg_read(function_register(0, FN_STATUS), value, 0);
      if (!value[0])
        fail("doorbell to an unmapped guest slot did not fault its function");
      model.fence(0, 3, edge_now());
      core_cycles(100);
      repeat (3)
        ring(unmapped_ring);
      core_cycles(200);
      reg_check(function_register(0, FN_STATUS));
      reg_check(function_register(0, FN_DROPPED));
      knobs.completion_hold[0] = 0;

      // MALFORMED TRB: nothing from it or after it
      setup_function(1);
      map_slot(1, 6);
      setup_interrupter(4, 256, 0, 1);
      malformed = new_ring(1, 6, 3, 0, 0, 64);
      knobs.completion_hold[1] = 1;
      model.produce(malformed, 5);
      model.write_position(malformed, 5, 6'd7);
      for (int p = 6; p < 9; p++)
        model.write_position(malformed, p, TRB_NORMAL);
      model.rings[malformed].produced = 9;
      ring(malformed);
      value = 0;
      start = edge_now();
      while (!value[0] && edge_now() - start < 6000)
        reg_read(function_register(1, FN_STATUS), value, 0);
      if (!value[0])
        fail("malformed TRB did not fault its function");
      model.fence(1, 2, edge_now());
      reg_check(function_register(1, FN_STATUS));
      core_cycles(200);
      knobs.completion_hold[1] = 0;
      note($sformatf("ring with a malformed sixth TRB delivered %0d descriptors before its function faulted",
                     model.rings[malformed].delivered));

      // MALFORMED CONTEXT: interrupter beyond the function's share
      setup_function(2);
      map_slot(2, 9);
      setup_interrupter(8, 256, 0, 1);
      bad_context = new_ring(2, 9, 4, INTERRUPTERS_PER_FUNCTION, 0, 64);
      model.rings[bad_context].running = 0;
      model.produce(bad_context, 3);
      ring(bad_context);
      value = 0;
      start = edge_now();
      while (!value[0] && edge_now() - start < 6000)
        reg_read(function_register(2, FN_STATUS), value, 0);
      if (!value[0])
        fail("context with an out-of-range interrupter did not fault its function");
      model.fence(2, 2, edge_now());
      reg_check(function_register(2, FN_STATUS));

      // DECERR on a context fill
      setup_function(3);
      map_slot(3, 11);
      setup_interrupter(12, 256, 0, 1);
      decerr_ring = new_ring(3, 11, 6, 0, 0, 64);
      model.produce(decerr_ring, 4);
      read_error_at[context_address(3, 11, 6)] = 2'b11;
      ring(decerr_ring);
      start = edge_now();
      while (!model.fenced[3] && edge_now() - start < 6000)
        core_cycles(1);
      if (!model.fenced[3])
        fail("context fill answering DECERR was never issued");
      core_cycles(200);
      reg_check(function_register(3, FN_STATUS));

      // SLVERR on a context write-back
      // The B is held back so that the ring's events and message are out before the fault. FN_STATUS of every
      // function is read afterwards, so a fault charged to the wrong function is seen.
      setup_function(8);
      map_slot(8, 13);
      setup_interrupter(32, 256, 0, 1);
      writeback_ring = new_ring(8, 13, 5, 0, 0, 64);
      model.produce(writeback_ring, 3);
      write_error_at[model.rings[writeback_ring].context_line] = 2'b10;
      knobs.writeback_b_extra = 150;
      ring(writeback_ring);
      start = edge_now();
      while (!model.fenced[8] && edge_now() - start < 6000)
        core_cycles(1);
      if (!model.fenced[8])
        fail("no context write-back of function 8 to answer with SLVERR");
      knobs.writeback_b_extra = 0;
      core_cycles(40);
      for (int f = 0; f < NUM_FUNCTIONS; f++)
        reg_check(function_register(f, FN_STATUS));

      // RELEASE: faults cleared, rings restart from their contexts
      model.write_position(malformed, 5, TRB_NORMAL);
      // the guest repairs the context, and the hypervisor rewrites the slot entry so that no stale copy is used
      line = model.rings[bad_context].context_image;
      line[159:150] = '0;
      memory_write_line(model.rings[bad_context].context_line, line);
      model.rings[bad_context].running = 1;
      write_slot_map(2, 9, physical_of[2 * SLOTS_PER_FUNCTION + 9], 9 % 4);
      for (int f = 0; f < 4; f++)
        reg_write(FN_FENCE + 4 * f, 0);
      reg_write(FN_FENCE + 32, 0);
      for (int f = 0; f < NUM_FUNCTIONS; f++)
        reg_check(function_register(f, FN_STATUS));
      ahb_wait_idle();
      ring(unmapped_ring);
      ring(malformed);
      ring(bad_context);
      ring(decerr_ring);
      core_cycles(2000);
      drain(12000);
    endtask

    // Five rings of a function hold a TRB each that is never granted, because their interrupter has no event ring.
    // The sixth endpoint uses the second interrupter, which has no event ring yet either, and is rung by the caller.
    task park_function(int function_number, int guest_slot, output int alone);
      setup_function(function_number, 15);
      map_slot(function_number, guest_slot);
      for (int dci = 2; dci < 7; dci++) begin
        int id = new_ring(function_number, guest_slot, dci, 0, 0, 64);
        model.produce(id, 1);
        ring(id);
      end
      alone = new_ring(function_number, guest_slot, 7, 1, 0, 64);
      model.produce(alone, 4);
    endtask

    // Doorbells queued behind an allocation can be served out of order, so the sixth endpoint is rung only once
    // the five hold their TRBs, and then takes the sixth ring of the function.
    task ring_after_parked(int alone);
      foreach (model.rings[id])
        if (model.rings[id].function_number == model.rings[alone].function_number && id != alone)
          for (int n = 0; n < 3000 && !model.rings[id].received_data.exists(model.sequence_address(id, 0)); n++)
            @(core_tick);
      ring(alone);
    endtask

    task check_held(int id);
      for (int i = 0; i < 4; i++)
        if (!model.rings[id].received_data.exists(model.sequence_address(id, i)))
          fail($sformatf("TRB %0d of ring %0d (function %0d) not fetched before its interrupter got an event ring",
                         i, id, model.rings[id].function_number));
      if (model.rings[id].delivered != 0)
        fail($sformatf("ring %0d delivered %0d TRBs while its interrupter had no event ring", id,
                       model.rings[id].delivered));
    endtask

    // Register writes to idle interrupters, one a fabric cycle, so that the event unit's operation queue is
    // rarely empty.
    bit register_stream_on = 0;

    task register_stream();
      int n = 0;
      while (register_stream_on) begin
        if (ahb_queue.size() < 4) begin
          reg_write(interrupter_register(15, n % INTERRUPTERS_PER_FUNCTION, IMOD), n % 64);
          n++;
        end
        @(fabric_tick);
      end
    endtask

    // Four interrupters of function 4 send one message each, close together, so that all four message slots wait
    // for their reloads at once. Completions of other interrupters keep arriving and register writes keep
    // arriving, so no reload rides on a completion of its own interrupter and none finds an empty queue. Only a
    // slot that has waited its limit can load IMODC, which must then happen within 130 core cycles of its message.
    task reload_under_load();
      int          interval = 16;
      int          targets [4];
      int          blockers [$];
      longint      start;
      longint      last_message = 0;
      logic [31:0] value;

      setup_function(4);
      map_slot(4, 12);
      for (int i = 0; i < 4; i++) begin
        setup_interrupter(4 * INTERRUPTERS_PER_FUNCTION + i, 64, interval, 1);
        targets[i] = new_ring(4, 12, 2 + i, i, 0, 64);
      end
      for (int f = 8; f < 10; f++) begin
        setup_function(f);
        map_slot(f, 14);
        for (int i = 0; i < 2; i++) begin
          setup_interrupter(f * INTERRUPTERS_PER_FUNCTION + i, 1024, 0, 0);
          blockers.push_back(new_ring(f, 14, 3 + i, i, 60, 64));
          blockers.push_back(new_ring(f, 14, 9 + i, i, 60, 64));
        end
      end
      ahb_wait_idle();

      // Short read latency and a slow write channel, so that the blockers' descriptors outrun the completions that
      // the block accepts and some of their completions always wait at the port
      knobs.read_latency = 16;
      knobs.awready_percent = 30;
      knobs.wready_percent = 30;

      // target descriptors out first, then the blockers take the other tags
      knobs.completion_hold[4] = 1;
      knobs.completion_hold[8] = 1;
      knobs.completion_hold[9] = 1;
      foreach (targets[i]) begin
        model.produce(targets[i], 1);
        ring(targets[i]);
      end
      start = edge_now();
      while (function_deliveries(4) < 4 && edge_now() - start < 2000)
        core_cycles(16);
      model.producer_on = 1;
      pump_rings = blockers;
      start_pump();
      start = edge_now();
      while (function_deliveries(8) + function_deliveries(9) < 56 && edge_now() - start < 4000)
        core_cycles(16);
      if (function_deliveries(4) < 4 || function_deliveries(8) + function_deliveries(9) < 56)
        fail($sformatf("reload under load: %0d target and %0d blocker descriptors outstanding, expected 4 and 56",
                       function_deliveries(4), function_deliveries(8) + function_deliveries(9)));

      // target completions alone, then the blockers' behind them
      register_stream_on = 1;
      fork
        register_stream();
      join_none
      fabric_cycles(8);
      knobs.completion_hold[4] = 0;
      core_cycles(16);
      knobs.completion_hold[8] = 0;
      knobs.completion_hold[9] = 0;
      core_cycles(2);
      engine_completion_gaps = 0;
      knobs.completion_gap_on = 1;

      start = edge_now();
      foreach (targets[i])
        while (model.interrupters[4 * INTERRUPTERS_PER_FUNCTION + i].messages == 0 && edge_now() - start < 2000)
          core_cycles(8);
      foreach (targets[i]) begin
        longint sent = model.interrupters[4 * INTERRUPTERS_PER_FUNCTION + i].last_message_edge;
        if (model.interrupters[4 * INTERRUPTERS_PER_FUNCTION + i].messages == 0)
          fail($sformatf("reload under load: no message from interrupter %0d", 4 * INTERRUPTERS_PER_FUNCTION + i));
        else if (sent > last_message)
          last_message = sent;
      end
      while (edge_now() < last_message + 3 * MODERATION_STEP + 130)
        core_cycles(8);

      // IMODC as loaded between the message write and 130 core cycles after it, counted down since
      foreach (targets[i]) begin
        int     k = 4 * INTERRUPTERS_PER_FUNCTION + i;
        longint message = model.interrupters[k].last_message_edge;
        longint issued = edge_now();
        longint answered;
        int     lowest;
        int     highest;
        reg_read(interrupter_register(4, i, IMOD), value);
        answered = edge_now();
        lowest = interval - int'((answered - message + 4 + MODERATION_STEP - 1) / MODERATION_STEP);
        highest = interval - int'((issued - message - 130) / MODERATION_STEP);
        if (int'(value[31:16]) < lowest || int'(value[31:16]) > highest)
          fail($sformatf("interrupter %0d: IMODC %0d read %0d to %0d core cycles after its message, expected %0d to %0d under completions of other interrupters",
                         k, value[31:16], issued - message, answered - message, lowest, highest));
      end
      knobs.completion_gap_on = 0;
      register_stream_on = 0;
      knobs.read_latency = 64;
      knobs.awready_percent = 100;
      knobs.wready_percent = 100;
      note($sformatf("reload under load: %0d cycles without a completion offered, %0d blocker descriptors",
                     engine_completion_gaps, function_deliveries(8) + function_deliveries(9)));
      if (engine_completion_gaps != 0)
        fail($sformatf("reload under load: completions stopped for %0d core cycles while the reloads waited",
                       engine_completion_gaps));
      drain(15000);
    endtask

    // Each ring keeps the interrupter of its own activation. All eight rings of function 13 are activated on
    // interrupter 0 of the function and hold their TRBs while desc_ready is low, a ring of function 12 is then
    // activated on interrupter 1, and the held TRBs must give their events on interrupter 0. Interrupter 1 of
    // function 13 has an event ring, so that an event taken there fails at once rather than as a hang.
    task ring_interrupter_kept();
      int     held [8];
      int     later;
      longint start;
      bit     fetched = 0;

      setup_function(12);
      setup_function(13);
      map_slot(12, 17);
      map_slot(13, 17);
      map_slot(13, 18);
      setup_interrupter(12 * INTERRUPTERS_PER_FUNCTION + 1, 64, 0, 0);
      setup_interrupter(13 * INTERRUPTERS_PER_FUNCTION, 64, 0, 0);
      setup_interrupter(13 * INTERRUPTERS_PER_FUNCTION + 1, 64, 0, 0);
      ahb_wait_idle();

      knobs.desc_ready_low = 1;
      foreach (held[i]) begin
        held[i] = new_ring(13, 17 + i / 4, 2 + i, 0, 0, 64);
        model.produce(held[i], 2);
        ring(held[i]);
      end
      start = edge_now();
      while (!fetched && edge_now() - start < 6000) begin
        core_cycles(32);
        fetched = 1;
        foreach (held[i])
          if (!model.rings[held[i]].received_data.exists(model.sequence_address(held[i], 1)))
            fetched = 0;
      end
      if (!fetched)
        fail("rings of function 13 did not fetch their TRBs within 6000 core cycles");

      later = new_ring(12, 17, 5, 1, 0, 64);
      model.produce(later, 2);
      ring(later);
      start = edge_now();
      while (!model.rings[later].received_data.exists(model.sequence_address(later, 1))
             && edge_now() - start < 3000)
        core_cycles(32);
      if (!model.rings[later].received_data.exists(model.sequence_address(later, 1)))
        fail("ring of function 12 did not fetch its TRBs within 3000 core cycles");
      knobs.desc_ready_low = 0;
      drain(15000);
      foreach (held[i])
        if (model.rings[held[i]].delivered != 2)
          fail($sformatf("ring %0d of function 13 delivered %0d of 2 TRBs", held[i], model.rings[held[i]].delivered));
    endtask

    // ==================================================================
    // RUN interrupts: delayed B descriptors_before messages, IE, moderation spacing, IP, fills after write-back B

    task run_interrupts();
      int delayed;
      int disabled;
      int moderated;
      int writebacks [$];
      int alone;
      int flushed;
      logic [31:0] value;

      power_up();
      setup_msi_table();

      // SIXTH RING OF FUNCTIONS 11 AND 14
      // Function 11 first, so that its five rings are active when its sixth endpoint is rung
      park_function(11, 30, alone);
      for (int f = 0; f < 4; f++) begin
        setup_function(f);
        map_slot(f, 5);
      end
      setup_interrupter(0, 64, 0, 1);
      setup_interrupter(1, 64, 0, 0);
      setup_interrupter(2, 256, 3, 1);
      setup_interrupter(3, 64, 0, 1);
      for (int f = 1; f < 4; f++)
        setup_interrupter(f * INTERRUPTERS_PER_FUNCTION + f, 64, 0, 1);
      park_function(14, 30, flushed);
      ring(flushed);

      // rule 5: messages wait for the B of the events they announce
      knobs.event_b_extra = 300;
      delayed = new_ring(0, 5, 2, 0, 0, 64);
      disabled = new_ring(0, 5, 3, 1, 0, 64);
      for (int n = 0; n < 4; n++) begin
        model.produce(delayed, 1 + n % 2);
        model.produce(disabled, 2);
        ring(delayed);
        ring(disabled);
        core_cycles(350);
        if (n == 1)
          ring_after_parked(alone);

        // Prefetched TRBs are granted one a core cycle, so the four that the sixth ring of function 11 holds
        // leave together once its interrupter gets an event ring.
        if (n == 2) begin
          check_held(alone);
          model.order_functions.delete();
          model.order_edges.delete();
          // Function 0 first finishes its let-go write-backs and context reads, whose cache bubbles would take
          // cycles from the grants.
          core_cycles(200);
          model.order_on = 1;
          setup_interrupter(11 * INTERRUPTERS_PER_FUNCTION + 1, 64, 0, 0);
        end
        if (n == 3) begin
          longint edges [$];
          model.order_on = 0;
          foreach (model.order_functions[i])
            if (model.order_functions[i] == 11)
              edges.push_back(model.order_edges[i]);
          if (edges.size() != 4)
            fail($sformatf("%0d descriptors of function 11 after its event ring was set up, expected 4", edges.size()));
          else if (edges[3] - edges[0] > 5)
            fail($sformatf("four prefetched TRBs of one ring left over %0d core cycles", edges[3] - edges[0] + 1));
          else
            note($sformatf("four prefetched TRBs of one ring left over %0d core cycles", edges[3] - edges[0] + 1));
          setup_interrupter(11 * INTERRUPTERS_PER_FUNCTION, 64, 0, 0);
        end
        core_cycles(350);
      end
      if (model.interrupters[0].messages == 0)
        fail("no message after the delayed events");
      reg_read(interrupter_register(0, 1, IMAN), value);
      if (value[0])
        fail("IP set on an interrupter with IE 0");
      reg_read(interrupter_register(0, 0, IMAN), value);
      if (!value[0])
        fail("IP clear after messages");
      reg_write(interrupter_register(0, 0, IMAN), 3);
      reg_read(interrupter_register(0, 0, IMAN), value);
      if (value[0])
        fail("IP still set after writing 1 to it");
      knobs.event_b_extra = 0;

      // moderation: continuous events, messages spaced by IMODI
      moderated = new_ring(0, 5, 4, 2, 10, 64);
      pump_rings.push_back(moderated);
      start_pump();
      start_consumer();
      for (int n = 0; n < 6; n++) begin
        core_cycles(1000);
        reg_read(interrupter_register(0, 2, IMOD), value);
        if (value[31:16] > 3)
          fail($sformatf("IMODC %0d above IMODI 3", value[31:16]));

        // The sixth ring of function 14 holds its TRBs when a remap flushes its context, so its first grant
        // misses and must wait for the fill.
        if (n == 0) begin
          check_held(flushed);
          write_slot_map(14, 30, next_physical_slot, 2);
          next_physical_slot++;
        end
        if (n == 1)
          setup_interrupter(14 * INTERRUPTERS_PER_FUNCTION + 1, 64, 0, 0);
        if (n == 2) begin
          if (model.rings[flushed].delivered != 4)
            fail($sformatf("ring of function 14 delivered %0d of 4 TRBs in the 2000 core cycles after its remap",
                           model.rings[flushed].delivered));
          setup_interrupter(14 * INTERRUPTERS_PER_FUNCTION, 64, 0, 0);
        end
      end
      if (model.interrupters[2].messages < 5)
        fail($sformatf("only %0d messages in 6000 core cycles of events at IMODI 3", model.interrupters[2].messages));
      pump_on = 0;

      // rule 5: a context fill waits for the B of that line's write-back
      knobs.writeback_b_extra = 400;
      for (int f = 1; f < 4; f++)
        writebacks.push_back(new_ring(f, 5, 6, f, 0, 64));
      for (int n = 0; n < 5; n++) begin
        foreach (writebacks[i]) begin
          model.produce(writebacks[i], 2);
          ring(writebacks[i]);
        end
        core_cycles(180 + 40 * n);
      end
      core_cycles(800);
      knobs.writeback_b_extra = 0;
      drain(15000);

      reload_under_load();
      ring_interrupter_kept();
    endtask


    task run(string name);
      test_name = name;
      case (name)
        "basic":        run_basic();
        "virus":        run_virus();
        "reset_core":   run_reset_core();
        "reset_fabric": run_reset_fabric();
        "power_up":     run_power_up();
        "fence":        run_fence();
        "remap":        run_remap();
        "event_full":   run_event_full();
        "miss":         run_miss();
        "ring_order":   begin
                          string phase = "";
                          if (!$value$plusargs("phase=%s", phase))
                            run_ring_order();
                          run_ring_share(phase);
                        end
        "faults":       run_faults();
        "interrupts":   run_interrupts();
        default:        fail($sformatf("unknown run %s", name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
