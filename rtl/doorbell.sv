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
  input  logic [127:0]                      ring_release_request,
  input  logic [127:0]                      ring_restart,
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
  input  logic                              release_restarting,   // the engine releases a yielded ring
  input  logic [3:0]                        engine_function,
  input  logic [GUEST_BITS-1:0]             engine_guest_slot,
  input  logic [4:0]                        engine_dci,
  output logic [NUM_FUNCTIONS-1:0]          ring_wanted
);

  localparam int N = NUM_FUNCTIONS;
  localparam int R = 128 / NUM_FUNCTIONS;
  localparam int SLOTS_PER_FN = 1024 / NUM_FUNCTIONS;
  localparam int FUNCTION_BITS = $clog2(N);
  localparam int LOCAL_BITS = $clog2(R);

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
  logic [N-1:0][R-1:0] function_yielded;   // the ring's endpoint goes to the restart pool at its release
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
      logic key_match;

      assign key_match = addressed & (ring_guest_slot[f*R + i] == doorbell_guest) & (ring_dci[f*R + i] == doorbell_dci);
      assign function_match[f][i] = key_match & ring_matchable[f*R + i];
      assign function_yielded[f][i] = key_match & ring_release_request[f*R + i] & ring_restart[f*R + i];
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
  logic                     pending_listed;    // its endpoint waits among the let-go endpoints
  logic                     listed;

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
  logic [N-1:0]                        restart_busy;      // restart head is the engine's candidate
  logic [N-1:0]                        queue_busy;        // queue head is the engine's candidate
  logic [N-1:0]                        restart_head_valid;
  logic [N-1:0][GUEST_BITS-1:0]        restart_head_guest;
  logic [N-1:0][4:0]                   restart_head_dci;
  logic [N-1:0]                        restart_waiting;   // let-go endpoints of the function wait
  logic                                restart_room;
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
  logic [N-1:0]             keyed_valid;       // a queue or restart head can be offered
  logic [N-1:0]             bitmap_ready;
  logic [N-1:0]             keyed_turn;        // a queue or restart head goes first
  logic [N-1:0]             restart_pick;      // the restart head goes before the queue head
  logic [N-1:0]             scan_turn;         // the bitmap goes first after a keyed request
  logic [N-1:0]             restart_turn;      // the restart head goes first after a queue pop
  logic [N-1:0][GUEST_BITS-1:0] scan_last;     // guest slot of the last bitmap request taken
  logic [N-1:0]             request_onehot;
  logic                     request_taken;
  logic                     request_taken_late;
  logic                     alloc_request_restart;
  logic [N-1:0]             taken;

  assign request_taken = alloc_request_valid & alloc_request_ready;
  assign taken = request_taken ? request_onehot : '0;

  for (genvar f = 0; f < N; f++) begin : g_offer
    assign keyed_valid[f] = (queue_valid[f][0] & ~queue_busy[f]) | (restart_head_valid[f] & ~restart_busy[f]);
    assign restart_pick[f] = restart_head_valid[f] & ~restart_busy[f]
                           & (restart_turn[f] | ~queue_valid[f][0] | queue_busy[f]);
    assign bitmap_ready[f] = |scan_bits[f];
    assign work[f] = keyed_valid[f] | bitmap_ready[f];
    assign keyed_turn[f] = keyed_valid[f] & ~(scan_turn[f] & bitmap_ready[f]);
    assign offer[f] = work[f] & ~fenced[f] & ~remap_hold[f] & ~discard_request[f] & (|ring_free[f*R +: R]);
  end

  // A function with work waiting for a ring asks for a yield
  always_ff @(posedge clk) begin
    if (reset)
      ring_wanted <= '0;
    else
      for (int f = 0; f < N; f++)
        ring_wanted[f] <= (queue_valid[f][0] | restart_waiting[f] | (|scan_bits[f]) | scan_ring_wait[f]) & ~fenced[f]
                        & ~remap_hold[f] & ~discard_request[f] & restart_room;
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
    held_guest = '0;
    held_dci = '0;
    held_last = '0;
    for (int f = 0; f < N; f++) begin
      held_bits = held_bits | (scan_bits[f] & {SLOTS_PER_FN{offer_held[f]}});
      held_live = held_live | (offer_held[f] & offer_ready[f] & work[f]);
      held_first = held_first | (keyed_turn[f] & offer_held[f]);
      held_restart = held_restart | (restart_pick[f] & offer_held[f]);
      held_guest = held_guest | ((restart_pick[f] ? restart_head_guest[f] : queue_guest[f][0])
                                 & {GUEST_BITS{offer_held[f]}});
      held_dci = held_dci | ((restart_pick[f] ? restart_head_dci[f] : queue_dci[f][0]) & {5{offer_held[f]}});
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

  always_ff @(posedge clk) begin
    request_onehot <= offer_held;
    alloc_request_function <= 4'(held_function);
    alloc_request_scan <= ~held_first & scan_found;
    alloc_request_restart <= held_first & held_restart;
    alloc_request_guest_slot <= held_first ? held_guest : scan_guest;
    alloc_request_dci <= held_first ? held_dci : 5'd1;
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
    logic                  clear;
    logic [GUEST_BITS-1:0] first_guest;
    logic [4:0]            first_dci;
    logic [GUEST_BITS-1:0] second_guest;
    logic [4:0]            second_dci;

    // A pop in the same cycle moves the second entry up, so the new doorbell goes to the entry left free
    assign push = enqueue & pending_onehot[f];
    assign push_first = pop[f] ? ~queue_valid[f][1] : ~queue_valid[f][0];
    assign mark = scan_mark & pending_onehot[f];
    assign clear = taken[f] & alloc_request_scan;

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_valid[f] <= '0;
        scan_bits[f] <= '0;
        scan_turn[f] <= 1'b0;
        restart_turn[f] <= 1'b0;
        scan_last[f] <= '0;
        queue_busy[f] <= 1'b0;
      end else if (fenced[f]) begin
        queue_busy[f] <= 1'b0;
        queue_valid[f] <= '0;
        scan_bits[f] <= '0;
        scan_turn[f] <= 1'b0;
        restart_turn[f] <= 1'b0;
      end else begin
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

  // LET-GO ENDPOINTS
  // An endpoint let go by a yield joins the pool unless it already waits in the queue, under its slot's scan bit
  // or in the pending register, so that only one start of it waits. The pool entry is written a cycle later, and a
  // doorbell matched meanwhile is compared with the entry on its way.
  logic                     push_covered;
  logic                     push_now;
  logic                     push_valid;
  logic [FUNCTION_BITS-1:0] push_function;
  logic [GUEST_BITS-1:0]    push_guest;
  logic [4:0]               push_dci;
  logic                     pool_hit;
  logic [N-1:0]             restart_head_done;

  always_comb begin
    push_covered = scan_bits[restart_push_function[FUNCTION_BITS-1:0]][restart_push_guest_slot];
    for (int entry = 0; entry < 2; entry++)
      if (queue_valid[restart_push_function[FUNCTION_BITS-1:0]][entry]
          && queue_guest[restart_push_function[FUNCTION_BITS-1:0]][entry] == restart_push_guest_slot
          && queue_dci[restart_push_function[FUNCTION_BITS-1:0]][entry] == restart_push_dci)
        push_covered = 1'b1;
    if (pending_valid && !pending_listed && pending_function == restart_push_function[FUNCTION_BITS-1:0]
        && pending_guest == restart_push_guest_slot && pending_dci == restart_push_dci)
      push_covered = 1'b1;
  end

  assign push_now = restart_push_valid & ~fenced[restart_push_function[FUNCTION_BITS-1:0]] & ~push_covered;

  always_ff @(posedge clk) begin
    if (reset)
      push_valid <= 1'b0;
    else
      push_valid <= push_now;
    push_function <= restart_push_function[FUNCTION_BITS-1:0];
    push_guest <= restart_push_guest_slot;
    push_dci <= restart_push_dci;
  end

  restart_pool #(
    .NUM_FUNCTIONS (N)
  ) u_restart_pool (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .fenced           (fenced),
    .push_valid       (push_valid),
    .push_function    (push_function),
    .push_guest_slot  (push_guest),
    .push_dci         (push_dci),
    .clear_valid      (enqueue | scan_mark),
    .clear_function   (pending_function),
    .clear_guest_slot (pending_guest),
    .clear_dci        (pending_dci),
    .probe_valid      (doorbell_write),
    .probe_function   (doorbell_function),
    .probe_guest_slot (doorbell_guest),
    .probe_dci        (doorbell_dci),
    .probe_hit        (pool_hit),
    .head_valid       (restart_head_valid),
    .head_guest_slot  (restart_head_guest),
    .head_dci         (restart_head_dci),
    .head_done        (restart_head_done),
    .waiting          (restart_waiting),
    .room             (restart_room)
  );

  // A doorbell that meets the let-go of a yielded ring coalesces with the restart that the release queues, so it
  // adds no queue entry or scan. The ring asks for release only once drained, so its restart flag holds until then.
  assign listed = pool_hit
                | (|function_yielded)
                | (release_restarting & (engine_function[FUNCTION_BITS-1:0] == doorbell_function)
                   & (engine_guest_slot == doorbell_guest) & (engine_dci == doorbell_dci))
                | (push_valid & (push_function == doorbell_function) & (push_guest == doorbell_guest)
                   & (push_dci == doorbell_dci))
                | (push_now & (restart_push_function[FUNCTION_BITS-1:0] == doorbell_function)
                   & (restart_push_guest_slot == doorbell_guest) & (restart_push_dci == doorbell_dci));

  // The restart head stays in the pool while it is the engine's candidate, and leaves once the engine has found
  // its ring or started its allocation
  for (genvar f = 0; f < N; f++) begin : g_restart
    assign restart_head_done[f] = keyed_done_valid & restart_busy[f];

    always_ff @(posedge clk) begin
      if (reset || fenced[f])
        restart_busy[f] <= 1'b0;
      else if ((keyed_done_valid | keyed_retry_valid) & restart_busy[f])
        restart_busy[f] <= 1'b0;
      else if (taken[f] & alloc_request_restart)
        restart_busy[f] <= 1'b1;
    end
  end

  // DROPPED DOORBELLS
  logic [N-1:0][15:0] dropped;
  logic               dropped_access;

  // Each counter adds to its own count, so the doorbell's function number reaches only the gate enables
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
        count <= count + 16'd1;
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
