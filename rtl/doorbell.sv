// Doorbell decode, ring match and coalescing, allocation queues and slot-scan bitmaps per function.
module doorbell #(
  parameter int NUM_FUNCTIONS = 16,
  localparam int GUEST_BITS = $clog2(1024 / NUM_FUNCTIONS)
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // CONFIG BUS
  input  logic                              cfg_write,
  input  logic                              cfg_read,
  input  logic [14:0]                       cfg_address,
  input  logic [4:0]                        cfg_write_data,     // the doorbell target
  output logic                              doorbell_read_done,
  output logic [31:0]                       doorbell_read_data,

  input  logic [NUM_FUNCTIONS-1:0]          fenced,
  input  logic [NUM_FUNCTIONS-1:0]          remap_hold,
  input  logic [NUM_FUNCTIONS-1:0]          discard_request,

  // RING TABLE VIEW
  input  logic [127:0]                      ring_matchable,
  input  logic [127:0]                      ring_free,
  input  logic [127:0][GUEST_BITS-1:0]      ring_guest_slot,
  input  logic [127:0][4:0]                 ring_dci,

  // CYCLE 2 RING MATCH
  output logic                              doorbell_ring_valid,
  output logic [6:0]                        doorbell_ring,
  output logic [127:0]                      doorbell_ring_hit,

  // ALLOCATION REQUEST
  output logic                              alloc_request_valid,
  output logic [3:0]                        alloc_request_function,
  output logic [GUEST_BITS-1:0]             alloc_request_guest_slot,
  output logic [4:0]                        alloc_request_dci,
  output logic                              alloc_request_scan,
  input  logic                              alloc_request_ready,

  // RESTARTS AFTER A YIELD
  input  logic                              restart_push_valid,
  input  logic [3:0]                        restart_push_function,
  input  logic [GUEST_BITS-1:0]             restart_push_guest_slot,
  input  logic [4:0]                        restart_push_dci,
  input  logic                              keyed_done_valid,
  input  logic                              keyed_retry_valid,
  input  logic [NUM_FUNCTIONS-1:0]          scan_ring_wait,
  input  logic                              scan_resume_valid,
  input  logic [3:0]                        scan_resume_function,
  input  logic [GUEST_BITS-1:0]             scan_resume_guest_slot,
  input  logic [4:0]                        scan_resume_dci,
  output logic [NUM_FUNCTIONS-1:0]          restart_room,
  output logic [NUM_FUNCTIONS-1:0]          ring_wanted
);

  localparam int N = NUM_FUNCTIONS;
  localparam int R = 128 / NUM_FUNCTIONS;
  localparam int SLOTS_PER_FN = 1024 / NUM_FUNCTIONS;
  localparam int FUNCTION_BITS = $clog2(N);
  localparam int LOCAL_BITS = $clog2(R);
  localparam int RESTARTS = 9;                 // yielded endpoints waiting per function

  // DECODE
  logic                     doorbell_write;
  logic [FUNCTION_BITS-1:0] doorbell_function;
  logic [GUEST_BITS-1:0]    doorbell_guest;
  logic [4:0]               doorbell_dci;
  logic                     doorbell_live;

  assign doorbell_function = cfg_address[10 +: FUNCTION_BITS];
  assign doorbell_guest = cfg_address[GUEST_BITS-1:0];
  assign doorbell_dci = cfg_write_data[4:0];
  assign doorbell_write = cfg_write & ~cfg_address[14] & cfg_address[9] & (32'(cfg_address[13:10]) < N)
                        & (doorbell_dci != 5'd0);
  assign doorbell_live = doorbell_write & ~fenced[doorbell_function];

  // RING MATCH
  // Every ring compares its own key, so the match needs no multiplexer on the function number, and the prefetch
  // unit takes the one-hot hit without decoding the ring number again.
  logic [N-1:0][R-1:0] function_match;
  logic [N-1:0][R-1:0] function_pick;
  logic [N-1:0]        function_any;
  logic [R-1:0]        match_pick;
  logic                match_any;
  logic [LOCAL_BITS-1:0] match_local;

  for (genvar f = 0; f < N; f++) begin : g_match
    logic addressed;
    logic live;

    assign addressed = doorbell_function == FUNCTION_BITS'(f);
    assign live = doorbell_write & addressed & ~fenced[f];

    for (genvar i = 0; i < R; i++) begin : g_ring
      assign function_match[f][i] = addressed & ring_matchable[f*R + i] & (ring_guest_slot[f*R + i] == doorbell_guest)
                                  & (ring_dci[f*R + i] == doorbell_dci);
    end

    priority_pick #(.WIDTH(R)) u_match_pick (
      .request (function_match[f]),
      .grant   (function_pick[f]),
      .any     (function_any[f])
    );

    assign doorbell_ring_hit[f*R +: R] = live ? function_pick[f] : '0;
  end

  always_comb begin
    match_pick = '0;
    for (int f = 0; f < N; f++)
      match_pick = match_pick | function_pick[f];
  end

  assign match_any = |function_any;

  onehot_encode #(.WIDTH(R)) u_match_local (
    .onehot (match_pick),
    .index  (match_local)
  );

  assign doorbell_ring_valid = doorbell_live & match_any;
  assign doorbell_ring = 7'({doorbell_function, match_local});

  // DOORBELLS WITHOUT A RING
  // A doorbell that matched no ring is queued one cycle later, so the queue writes hang off registers and not
  // off the ring match. Its queue check also covers the doorbell held here.
  logic                     pending_valid;
  logic [FUNCTION_BITS-1:0] pending_function;
  logic [GUEST_BITS-1:0]    pending_guest;
  logic [4:0]               pending_dci;
  logic                     pending_repeat;
  logic                     pending_listed;    // its endpoint waits in the function's restart list
  logic                     listed;

  // A doorbell to a yielded endpoint waits in its entry, so no start of the endpoint can pass the one that the
  // entry makes. The lists are searched in the cycle of the ring match, each entry comparing itself, and an entry
  // written in that cycle is compared on the write port.
  logic [N-1:0][RESTARTS-1:0]                 restart_valid;
  logic [N-1:0][RESTARTS-1:0][GUEST_BITS-1:0] restart_guest;
  logic [N-1:0][RESTARTS-1:0][4:0]            restart_dci;
  logic [N-1:0]                               restart_match;

  for (genvar f = 0; f < N; f++) begin : g_restart_match
    logic [RESTARTS-1:0] entry_match;

    for (genvar entry = 0; entry < RESTARTS; entry++) begin : g_entry
      assign entry_match[entry] = restart_valid[f][entry] & (restart_guest[f][entry] == doorbell_guest)
                                & (restart_dci[f][entry] == doorbell_dci);
    end

    assign restart_match[f] = (doorbell_function == FUNCTION_BITS'(f)) & (|entry_match);
  end

  assign listed = (|restart_match)
                | (restart_push_valid & (restart_push_function[FUNCTION_BITS-1:0] == doorbell_function)
                   & (restart_push_guest_slot == doorbell_guest) & (restart_push_dci == doorbell_dci));

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= doorbell_live & ~match_any & ~pending_repeat;
    pending_function <= doorbell_function;
    pending_guest <= doorbell_guest;
    pending_dci <= doorbell_dci;
    pending_listed <= listed;
  end

  assign pending_repeat = pending_valid & (pending_function == doorbell_function) & (pending_guest == doorbell_guest)
                        & (pending_dci == doorbell_dci);

  // ALLOCATION QUEUES
  logic [N-1:0][1:0]                   queue_valid;
  logic [N-1:0][1:0][GUEST_BITS-1:0]   queue_guest;
  logic [N-1:0][1:0][4:0]              queue_dci;
  logic [N-1:0][SLOTS_PER_FN-1:0]      scan_bits;
  logic [N-1:0]                        restart_busy;      // list head is the engine's candidate
  logic [N-1:0]                        queue_busy;        // queue head is the engine's candidate
  logic [N-1:0]                        resume_valid;      // a scan stopped part way, to go on later
  logic [N-1:0][GUEST_BITS-1:0]        resume_guest;
  logic [N-1:0][4:0]                   resume_dci;
  logic                                queued_match;
  logic                                enqueue;
  logic                                scan_mark;

  always_comb begin
    queued_match = 1'b0;
    for (int entry = 0; entry < 2; entry++)
      if (queue_valid[pending_function][entry] && queue_guest[pending_function][entry] == pending_guest
          && queue_dci[pending_function][entry] == pending_dci)
        queued_match = 1'b1;
    if (pending_listed)
      queued_match = 1'b1;
  end

  assign enqueue = pending_valid & ~queued_match & ~queue_valid[pending_function][1];
  assign scan_mark = pending_valid & ~queued_match & queue_valid[pending_function][1];

  // REQUEST CHOICE
  // Functions take turns, and the turn moves on only when the engine takes a request, so the engine's own pace
  // cannot skip a function. The chosen function is registered before its queue head and bitmap are read.
  logic [N-1:0]             offer;
  logic [N-1:0]             offer_ready;
  logic [N-1:0]             work;
  logic [N-1:0]             offer_pick;
  logic                     offer_any;
  logic [N-1:0]             offer_start;       // functions above the last one taken
  logic [N-1:0]             offer_held;
  logic                     offer_held_valid;
  logic [N-1:0]             keyed_valid;       // a queue or list head can be offered
  logic [N-1:0]             bitmap_ready;      // a stopped scan, or a set bit while the list has room
  logic [N-1:0]             keyed_turn;        // a queue or list head goes first
  logic [N-1:0]             restart_pick;      // the list head goes before the queue head
  logic [N-1:0]             scan_turn;         // the bitmap goes first after a keyed request
  logic [N-1:0]             restart_turn;      // the list head goes first after a queue pop
  logic [N-1:0][GUEST_BITS-1:0] scan_last;     // guest slot of the last bitmap request taken
  logic [N-1:0]             request_onehot;
  logic                     request_taken;
  logic                     request_taken_late;
  logic                     alloc_request_restart;
  logic                     alloc_request_resume;     // the request goes on with the stopped scan
  logic                     alloc_request_partial;    // from the stopped step, so its slot's bit stays
  logic [N-1:0]             taken;

  assign request_taken = alloc_request_valid & alloc_request_ready;
  assign taken = request_taken ? request_onehot : '0;

  for (genvar f = 0; f < N; f++) begin : g_offer
    assign keyed_valid[f] = (queue_valid[f][0] & ~queue_busy[f]) | (restart_valid[f][0] & ~restart_busy[f]);
    assign restart_pick[f] = restart_valid[f][0] & ~restart_busy[f]
                           & (restart_turn[f] | ~queue_valid[f][0] | queue_busy[f]);
    assign restart_room[f] = ~restart_valid[f][RESTARTS-1];
    assign bitmap_ready[f] = ((|scan_bits[f]) & restart_room[f]) | resume_valid[f];
    assign work[f] = keyed_valid[f] | bitmap_ready[f];
    assign keyed_turn[f] = keyed_valid[f] & ~(scan_turn[f] & bitmap_ready[f]);
    assign offer[f] = work[f] & ~fenced[f] & ~remap_hold[f] & ~discard_request[f] & (|ring_free[f*R +: R]);
  end

  // A function with work waiting for a ring asks for a yield only while its list can take the endpoint let go
  always_ff @(posedge clk) begin
    if (reset)
      ring_wanted <= '0;
    else
      for (int f = 0; f < N; f++)
        ring_wanted[f] <= (queue_valid[f][0] | restart_valid[f][0] | (|scan_bits[f]) | resume_valid[f]
                         | scan_ring_wait[f]) & ~fenced[f] & ~remap_hold[f] & ~discard_request[f] & restart_room[f];
  end

  always_ff @(posedge clk) begin
    if (reset)
      offer_ready <= '0;
    else
      offer_ready <= offer;
  end

  rotate_pick #(.WIDTH(N)) u_offer_pick (
    .request    (offer_ready),
    .start_mask (offer_start),
    .grant      (offer_pick),
    .any        (offer_any)
  );

  always_ff @(posedge clk) begin
    if (reset)
      offer_held_valid <= 1'b0;
    else
      offer_held_valid <= offer_any;
    offer_held <= offer_pick;
  end

  // Held function's queue head, bitmap and bitmap start
  logic [SLOTS_PER_FN-1:0]  held_bits;
  logic                     held_live;
  logic                     held_first;
  logic                     held_restart;
  logic                     held_resume;
  logic [GUEST_BITS-1:0]    held_resume_guest;
  logic [4:0]               held_resume_dci;
  logic [GUEST_BITS-1:0]    held_guest;
  logic [4:0]               held_dci;
  logic [GUEST_BITS-1:0]    held_last;
  logic [SLOTS_PER_FN-1:0]  held_start;
  logic [SLOTS_PER_FN-1:0]  scan_pick;
  logic                     scan_found;
  logic [GUEST_BITS-1:0]    scan_guest;
  logic [FUNCTION_BITS-1:0] held_function;

  always_comb begin
    held_bits = '0;
    held_live = 1'b0;
    held_first = 1'b0;
    held_restart = 1'b0;
    held_resume = 1'b0;
    held_resume_guest = '0;
    held_resume_dci = '0;
    held_guest = '0;
    held_dci = '0;
    held_last = '0;
    for (int f = 0; f < N; f++) begin
      held_bits = held_bits | (scan_bits[f] & {SLOTS_PER_FN{offer_held[f] & restart_room[f]}});
      held_live = held_live | (offer_held[f] & offer_ready[f] & work[f]);
      held_first = held_first | (keyed_turn[f] & offer_held[f]);
      held_restart = held_restart | (restart_pick[f] & offer_held[f]);
      held_resume = held_resume | (resume_valid[f] & offer_held[f]);
      held_resume_guest = held_resume_guest | (resume_guest[f] & {GUEST_BITS{offer_held[f]}});
      held_resume_dci = held_resume_dci | (resume_dci[f] & {5{offer_held[f]}});
      held_guest = held_guest | ((restart_pick[f] ? restart_guest[f][0] : queue_guest[f][0]) & {GUEST_BITS{offer_held[f]}});
      held_dci = held_dci | ((restart_pick[f] ? restart_dci[f][0] : queue_dci[f][0]) & {5{offer_held[f]}});
      held_last = held_last | (scan_last[f] & {GUEST_BITS{offer_held[f]}});
    end
  end

  assign held_start[0] = 1'b0;

  for (genvar g = 1; g < SLOTS_PER_FN; g++) begin : g_held_start
    assign held_start[g] = GUEST_BITS'(g) > held_last;
  end

  rotate_pick #(.WIDTH(SLOTS_PER_FN)) u_scan_pick (
    .request    (held_bits),
    .start_mask (held_start),
    .grant      (scan_pick),
    .any        (scan_found)
  );

  onehot_encode #(.WIDTH(SLOTS_PER_FN)) u_scan_guest (
    .onehot (scan_pick),
    .index  (scan_guest)
  );

  onehot_encode #(.WIDTH(N)) u_held_function (
    .onehot (offer_held),
    .index  (held_function)
  );

  // The two cycles after an acceptance offer nothing, so a popped entry is never offered twice and the held
  // function follows the moved turn.
  logic [N-1:0] request_prefix;

  prefix_or #(.WIDTH(N)) u_request_prefix (
    .value  (request_onehot),
    .result (request_prefix)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_request_valid <= 1'b0;
      request_taken_late <= 1'b0;
      offer_start <= '1;
    end else begin
      alloc_request_valid <= offer_held_valid & held_live & ~request_taken & ~request_taken_late;
      request_taken_late <= request_taken;
      if (request_taken)
        offer_start <= request_onehot[N-1] ? '1 : request_prefix & ~request_onehot;
    end
  end

  // A stopped scan goes on from the step where it stopped. A doorbell to its slot since then asks for the whole
  // slot again, so a set bit of that slot starts the scan from the first endpoint, and otherwise the bit is kept
  // for a scan of its own.
  logic resume_whole;

  assign resume_whole = held_bits[held_resume_guest];

  always_ff @(posedge clk) begin
    request_onehot <= offer_held;
    alloc_request_function <= 4'(held_function);
    alloc_request_scan <= ~held_first & (scan_found | held_resume);
    alloc_request_restart <= held_first & held_restart;
    alloc_request_resume <= ~held_first & held_resume;
    alloc_request_partial <= ~held_first & held_resume & ~resume_whole;
    if (held_first)
      alloc_request_guest_slot <= held_guest;
    else if (held_resume)
      alloc_request_guest_slot <= held_resume_guest;
    else
      alloc_request_guest_slot <= scan_guest;
    if (held_first)
      alloc_request_dci <= held_dci;
    else if (held_resume & ~resume_whole)
      alloc_request_dci <= held_resume_dci;
    else
      alloc_request_dci <= 5'd1;
  end

  // QUEUE AND BITMAP STATE
  logic [N-1:0] pending_onehot;
  logic [N-1:0] pop;
  logic [SLOTS_PER_FN-1:0] mark_slot;
  logic [SLOTS_PER_FN-1:0] clear_slot;

  for (genvar f = 0; f < N; f++) begin : g_queue_decode
    assign pending_onehot[f] = pending_function == FUNCTION_BITS'(f);
    assign pop[f] = keyed_done_valid & queue_busy[f];
  end

  for (genvar g = 0; g < SLOTS_PER_FN; g++) begin : g_slot_decode
    assign mark_slot[g] = pending_guest == GUEST_BITS'(g);
    assign clear_slot[g] = alloc_request_guest_slot == GUEST_BITS'(g);
  end

  for (genvar f = 0; f < N; f++) begin : g_queue
    logic                  push;
    logic                  push_first;
    logic                  first_enable;
    logic                  second_enable;
    logic                  first_clock;
    logic                  second_clock;
    logic                  mark;
    logic                  resume;
    logic                  clear;
    logic [GUEST_BITS-1:0] first_guest;
    logic [4:0]            first_dci;
    logic [GUEST_BITS-1:0] second_guest;
    logic [4:0]            second_dci;

    // A pop in the same cycle moves the second entry up, so the new doorbell goes to the entry left free
    assign push = enqueue & pending_onehot[f];
    assign push_first = pop[f] ? ~queue_valid[f][1] : ~queue_valid[f][0];
    assign mark = scan_mark & pending_onehot[f];
    assign resume = scan_resume_valid & (scan_resume_function[FUNCTION_BITS-1:0] == FUNCTION_BITS'(f));
    assign clear = taken[f] & alloc_request_scan & ~alloc_request_partial;

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_valid[f] <= '0;
        scan_bits[f] <= '0;
        scan_turn[f] <= 1'b0;
        restart_turn[f] <= 1'b0;
        scan_last[f] <= '0;
        resume_valid[f] <= 1'b0;
        queue_busy[f] <= 1'b0;
      end else if (fenced[f]) begin
        queue_busy[f] <= 1'b0;
        queue_valid[f] <= '0;
        scan_bits[f] <= '0;
        scan_turn[f] <= 1'b0;
        restart_turn[f] <= 1'b0;
        resume_valid[f] <= 1'b0;
      end else begin
        if (resume) begin
          resume_valid[f] <= 1'b1;
          resume_guest[f] <= scan_resume_guest_slot;
          resume_dci[f] <= scan_resume_dci;
        end else if (taken[f] & alloc_request_resume) begin
          resume_valid[f] <= 1'b0;
        end
        if (queue_busy[f] & (keyed_done_valid | keyed_retry_valid))
          queue_busy[f] <= 1'b0;
        else if (taken[f] & ~alloc_request_scan & ~alloc_request_restart)
          queue_busy[f] <= 1'b1;
        if (taken[f])
          scan_turn[f] <= ~alloc_request_scan;
        if (taken[f] & ~alloc_request_scan)
          restart_turn[f] <= ~alloc_request_restart;
        if (clear)
          scan_last[f] <= alloc_request_guest_slot;
        if (pop[f])
          queue_valid[f] <= {1'b0, queue_valid[f][1]};
        if (push)
          queue_valid[f][push_first ? 0 : 1] <= 1'b1;
        for (int g = 0; g < SLOTS_PER_FN; g++)
          scan_bits[f][g] <= (scan_bits[f][g] & ~(clear & clear_slot[g])) | (mark & mark_slot[g]);
      end
    end

    // Queue entries sit behind clock gates, so they need no hold multiplexers
    assign first_enable = pop[f] | (push & push_first);
    assign second_enable = push & ~push_first;

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_enable),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (first_clock)
    );

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_enable),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (second_clock)
    );

    always_ff @(posedge first_clock) begin
      if (push & push_first) begin
        first_guest <= pending_guest;
        first_dci <= pending_dci;
      end else begin
        first_guest <= second_guest;
        first_dci <= second_dci;
      end
    end

    always_ff @(posedge second_clock) begin
      second_guest <= pending_guest;
      second_dci <= pending_dci;
    end

    assign queue_guest[f] = {second_guest, first_guest};
    assign queue_dci[f] = {second_dci, first_dci};
  end

  // RESTART LISTS
  // Endpoints let go by a yield wait here, oldest first, for a ring of their function. The head stays in the list
  // while it is the engine's candidate, and leaves once the engine has found its ring or started its allocation.
  for (genvar f = 0; f < N; f++) begin : g_restart
    logic                push;
    logic                pop_head;
    logic                retry;
    logic [RESTARTS-1:0] kept;
    logic [RESTARTS-1:0] fill;

    assign push = restart_push_valid & (restart_push_function[FUNCTION_BITS-1:0] == FUNCTION_BITS'(f));
    assign pop_head = keyed_done_valid & restart_busy[f];
    assign retry = keyed_retry_valid & restart_busy[f];
    assign kept = pop_head ? (restart_valid[f] >> 1) : restart_valid[f];

    for (genvar entry = 0; entry < RESTARTS; entry++) begin : g_fill
      if (entry == 0) begin : g_head
        assign fill[entry] = push & ~kept[entry];
      end else begin : g_rest
        assign fill[entry] = push & ~kept[entry] & kept[entry - 1];
      end
    end

    always_ff @(posedge clk) begin
      if (reset || fenced[f]) begin
        restart_valid[f] <= '0;
        restart_busy[f] <= 1'b0;
      end else begin
        restart_valid[f] <= kept | fill;
        if (pop_head | retry)
          restart_busy[f] <= 1'b0;
        else if (taken[f] & alloc_request_restart)
          restart_busy[f] <= 1'b1;
      end
    end

    for (genvar entry = 0; entry < RESTARTS; entry++) begin : g_entry
      always_ff @(posedge clk) begin
        if (fill[entry]) begin
          restart_guest[f][entry] <= restart_push_guest_slot;
          restart_dci[f][entry] <= restart_push_dci;
        end else if (pop_head && entry < RESTARTS - 1) begin
          restart_guest[f][entry] <= restart_guest[f][(entry + 1) % RESTARTS];
          restart_dci[f][entry] <= restart_dci[f][(entry + 1) % RESTARTS];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset && push && !fenced[f])
        assert (!kept[RESTARTS-1]) else $error("restart list of function %0d overflows", f);
    end
  end

  // DROPPED DOORBELLS
  logic [N-1:0][15:0] dropped;
  logic [15:0]        dropped_next;
  logic               dropped_access;

  assign dropped_next = dropped[doorbell_function] + 16'd1;

  // Each function checks its own count for saturation, so the gate enable needs no select on the function number
  for (genvar f = 0; f < N; f++) begin : g_dropped
    logic        dropped_clock;
    logic [15:0] count;
    logic        drop;

    assign drop = doorbell_write & (doorbell_function == FUNCTION_BITS'(f)) & fenced[f] & (count != 16'hFFFF);

    clock_gate u_dropped_gate (
      .clk         (clk),
      .enable      (drop),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (dropped_clock)
    );

    always_ff @(posedge dropped_clock) begin
      if (reset)
        count <= '0;
      else
        count <= dropped_next;
    end

    assign dropped[f] = count;
  end

  assign dropped_access = ~cfg_address[14] & (cfg_address[9:0] == 10'd1) & (32'(cfg_address[13:10]) < N);

  always_ff @(posedge clk) begin
    if (reset) begin
      doorbell_read_done <= 1'b0;
      doorbell_read_data <= '0;
    end else begin
      doorbell_read_done <= cfg_read & dropped_access;
      doorbell_read_data <= (cfg_read & dropped_access) ? {16'd0, dropped[cfg_address[10 +: FUNCTION_BITS]]} : 32'd0;
    end
  end

endmodule
