// Ring table, two TRB banks scheduled by cycle parity, refill fetches and the barrier rule.
module trb_prefetch #(
  parameter int NUM_FUNCTIONS = 16,
  localparam int RINGS_PER_FN = 128 / NUM_FUNCTIONS,
  localparam int GUEST_BITS = $clog2(1024 / NUM_FUNCTIONS),
  localparam int INTR_BITS = $clog2(64 / NUM_FUNCTIONS)
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic [NUM_FUNCTIONS-1:0]          fenced,
  input  logic [NUM_FUNCTIONS-1:0]          fenced_next,
  input  logic [NUM_FUNCTIONS-1:0]          function_open_next,
  input  logic [NUM_FUNCTIONS-1:0]          ring_wanted,
  input  logic [63:0]                       event_space,
  input  logic [63:0]                       event_some,
  input  logic [63:0]                       event_space_next,
  input  logic [63:0]                       event_some_next,
  input  logic                              phase,

  // CYCLE 3 OPERATION
  input  logic                              grant_valid,
  input  logic [127:0]                      grant_onehot,
  input  logic [6:0]                        grant_ring,
  input  logic [1:0]                        grant_slot,
  input  logic                              engine_grant,
  input  logic [6:0]                        op_ring,

  // RING TABLE VIEW
  output logic [127:0]                      ring_eligible,
  output logic [127:0]                      ring_urgent,
  output logic [127:0]                      ring_matchable,
  output logic [127:0]                      ring_free,
  output logic [127:0]                      ring_release_request,
  output logic [127:0]                      ring_restart,
  output logic [127:0]                      ring_wait_fill,
  output logic [127:0][GUEST_BITS-1:0]      ring_guest_slot,
  output logic [127:0][4:0]                 ring_dci,
  output logic [127:0][1:0]                 ring_read_slot,
  output logic                              drain_request,

  // DOORBELL MATCH
  input  logic                              doorbell_ring_valid,
  input  logic [6:0]                        doorbell_ring,
  input  logic [127:0]                      doorbell_ring_hit,
  input  logic                              engine_doorbell_valid,
  input  logic [6:0]                        engine_doorbell_ring,

  // LOOKUP RESULT
  input  logic                              release_valid,
  input  logic [6:0]                        release_ring,
  input  logic [1:0]                        release_slot,
  input  logic                              cancel_valid,
  input  logic [6:0]                        cancel_ring,
  input  logic [1:0]                        cancel_slot,

  // ALLOCATION AND RELEASE
  input  logic                              alloc_start_valid,
  input  logic [6:0]                        alloc_start_ring,
  input  logic [GUEST_BITS-1:0]             alloc_start_guest_slot,
  input  logic [4:0]                        alloc_start_dci,
  input  logic                              alloc_activate_valid,
  input  logic [6:0]                        alloc_activate_ring,
  input  logic [63:4]                       alloc_activate_pointer,
  input  logic                              alloc_activate_cycle,
  input  logic [INTR_BITS-1:0]              alloc_activate_interrupter,
  input  logic                              alloc_abort_valid,
  input  logic [6:0]                        alloc_abort_ring,
  input  logic                              release_start_valid,
  input  logic [6:0]                        release_start_ring,
  input  logic                              release_done_valid,
  input  logic [6:0]                        release_done_ring,
  input  logic                              fill_ring_done_valid,
  input  logic [6:0]                        fill_ring_done_ring,

  // CYCLE 6 RESULT
  output logic [127:0]                      pipe_trb,
  output logic [63:4]                       pipe_trb_address,
  output logic [5:0]                        pipe_interrupter,
  output logic                              pipe_cycle,

  // AXI READ
  output logic                              rd_req_valid,
  input  logic                              rd_req_ready,
  output logic [63:4]                       rd_req_address,
  output logic                              rd_req_two_beats,
  output logic [3:0]                        rd_req_function,
  output logic [9:0]                        rd_req_user,
  input  logic                              rd_resp_valid,
  input  logic [127:0]                      rd_resp_data,
  // Bit 9 of the label is always 0 on the TRB port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                        rd_resp_user,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              rd_resp_last,
  input  logic                              rd_resp_error,

  // FAULT
  output logic                              prefetch_fault_valid,
  output logic [3:0]                        prefetch_fault_function,
  output logic [2:0]                        prefetch_fault_cause
);

  localparam int R = RINGS_PER_FN;
  localparam int LOCAL_BITS = $clog2(R);
  localparam int INTR_PER_FN = 64 / NUM_FUNCTIONS;

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_INFLIGHT = 2'd1;
  localparam logic [1:0] SLOT_FILLED = 2'd2;
  localparam logic [1:0] SLOT_GRANTED = 2'd3;

  localparam logic [1:0] RING_FREE = 2'd0;
  localparam logic [1:0] RING_ALLOC = 2'd1;
  localparam logic [1:0] RING_ACTIVE = 2'd2;
  localparam logic [1:0] RING_RELEASE = 2'd3;

  // RING TABLE
  logic [127:0][1:0]            ring_state;
  logic [127:0]                 ring_active;
  logic [127:0][59:0]           fetch_pointer;     // bits 63:4, ahead of the rollback count
  logic [127:0][2:0]            rollback;          // TRBs to step back before the next fetch
  logic [127:0]                 cycle_state;
  logic [127:0][INTR_BITS-1:0]  interrupter;
  logic [127:0][1:0]            read_slot;
  logic [127:0][3:0][1:0]       slot_state;
  logic [127:0]                 urgent;            // on the fast path, waiting for its grant
  logic [127:0]                 urgent_new;        // joined the fast path in the last cycle
  logic [127:0]                 join_ready;
  logic [127:0]                 fast_join;
  logic [127:0]                 fast_ready;        // the next cycle can grant it, registered from next state
  logic [127:0]                 doorbell_seen;
  logic [127:0]                 epoch;
  logic [127:0]                 empty;
  logic [127:0]                 yield;             // lets its endpoint go for another one of its function
  logic [127:0]                 link_wait;
  logic [127:0]                 page_wait;
  logic [127:0]                 order_wait;
  logic [127:0]                 wait_fill;
  logic [127:0][1:0]            current_out;
  logic [127:0][1:0]            stale_out;
  logic [127:0]                 need_fetch;
  logic [127:0]                 need_now;
  logic [127:0][1:0]            ring_effective;    // slot of the fetch pointer after the rollback

  // EVENT DECODE
  logic [127:0] release_hit;
  logic [127:0] cancel_hit;
  logic [127:0] doorbell_hit;
  logic [127:0] start_hit;
  logic [127:0] activate_hit;
  logic [127:0] abort_hit;
  logic [127:0] release_start_hit;
  logic [127:0] release_done_hit;
  logic [127:0] fill_done_hit;
  logic [127:0] ring_fenced;

  logic [127:0] doorbell_fifo_hit;
  logic [127:0] doorbell_engine_hit;

  prefetch_decode u_release_decode (.valid (release_valid), .index (release_ring), .onehot (release_hit));
  prefetch_decode u_cancel_decode (.valid (cancel_valid), .index (cancel_ring), .onehot (cancel_hit));
  assign doorbell_fifo_hit = doorbell_ring_hit;
  prefetch_decode u_engine_decode (.valid (engine_doorbell_valid), .index (engine_doorbell_ring),
                                   .onehot (doorbell_engine_hit));
  prefetch_decode u_start_decode (.valid (alloc_start_valid), .index (alloc_start_ring), .onehot (start_hit));
  prefetch_decode u_activate_decode (.valid (alloc_activate_valid), .index (alloc_activate_ring),
                                     .onehot (activate_hit));
  prefetch_decode u_abort_decode (.valid (alloc_abort_valid), .index (alloc_abort_ring), .onehot (abort_hit));
  prefetch_decode u_release_start_decode (.valid (release_start_valid), .index (release_start_ring),
                                          .onehot (release_start_hit));
  prefetch_decode u_release_done_decode (.valid (release_done_valid), .index (release_done_ring),
                                         .onehot (release_done_hit));
  prefetch_decode u_fill_done_decode (.valid (fill_ring_done_valid), .index (fill_ring_done_ring),
                                      .onehot (fill_done_hit));

  assign doorbell_hit = doorbell_fifo_hit | doorbell_engine_hit;

  for (genvar ring = 0; ring < 128; ring++) begin : g_ring_flags
    assign ring_fenced[ring] = fenced[ring / R];
    assign ring_active[ring] = ring_state[ring] == RING_ACTIVE;
  end

  // RING YIELD
  // A function whose rings are all taken while work of its own waits for a ring lets one active ring go, taken in
  // turn. The ring fetches nothing more, delivers what it holds and is then released like an idle ring, with TR
  // dequeue at its next TRB, and the engine queues its endpoint to start again. Nothing yields while a ring of the
  // function is free, idle, being released or already yielding, so one ring is let go at a time.
  logic [127:0] yield_hit;

  for (genvar f = 0; f < NUM_FUNCTIONS; f++) begin : g_yield
    logic [R-1:0] taken;
    logic [R-1:0] eligible;
    logic [R-1:0] pick;
    logic [R-1:0] pick_prefix;
    logic [R-1:0] start_mask;
    logic         pick_any;
    logic         start;

    for (genvar i = 0; i < R; i++) begin : g_ring
      assign eligible[i] = ring_active[f*R + i] & ~empty[f*R + i] & ~yield[f*R + i];
      assign taken[i] = eligible[i] | (ring_state[f*R + i] == RING_ALLOC);
    end

    rotate_pick #(.WIDTH(R)) u_yield_pick (
      .request    (eligible),
      .start_mask (start_mask),
      .grant      (pick),
      .any        (pick_any)
    );

    prefix_or #(.WIDTH(R)) u_yield_prefix (
      .value  (pick),
      .result (pick_prefix)
    );

    assign start = ring_wanted[f] & (&taken) & pick_any & ~fenced[f];
    assign yield_hit[f*R +: R] = start ? pick : '0;

    always_ff @(posedge clk) begin
      if (reset)
        start_mask <= '1;
      else if (start)
        start_mask <= pick[R-1] ? '1 : pick_prefix & ~pick;
    end
  end

  // REFILL BUFFER ENTRIES
  logic [3:0]         buffer_valid;
  logic [3:0][6:0]    buffer_ring;
  logic [3:0][1:0]    buffer_slot;
  logic [3:0]         buffer_epoch;
  logic [3:0][127:0]  buffer_data;
  logic [3:0][3:0]    buffer_older;               // [i][j]: entry i was pushed before entry j

  // FETCH COMMIT, USED AHEAD OF ITS SECTION
  logic         fetch_commit;
  logic [6:0]   fetch_ring;
  logic [3:0]   fetch_slots;
  logic [127:0] commit_onehot;

  // BEAT ARRIVAL
  // An R beat is registered together with the state of its ring and acts in the next cycle. Events of the arrival
  // cycle that change what the beat will decide are forwarded into the captured state: a fetch commit or a release
  // of the same ring, a doorbell, and the push or Link drop of the beat ahead of it. A beat ahead that flips the
  // epoch of the ring, or a fence, kills the beat. Grants, misses and refill writes need no forwarding, because
  // they leave the run of held slots, the dropped slots and the Link rule as they were.
  logic [6:0]          arrive_ring;
  logic [3:0]          arrive_function;
  logic [127:0]        arrive_select;
  logic [127:0][16:0]  arrive_column;
  logic                arrive_active;
  logic                arrive_epoch;
  logic                arrive_cycle;
  logic [3:0][1:0]     arrive_slots;
  logic [1:0]          arrive_read;
  logic                arrive_seen;
  logic [2:0]          arrive_rollback;
  logic [5:0]          arrive_type;
  logic                ahead_same;
  logic                commit_same;
  logic                release_same;
  logic                doorbell_same;
  logic [3:0][1:0]     capture_slots;
  logic [2:0]          capture_rollback;
  logic [3:0]          capture_arrived;
  logic                beat_clock;

  // TRB BEAT, ONE CYCLE AFTER R
  logic         beat_valid;
  logic [6:0]   beat_ring;
  logic [3:0]   beat_function;
  logic [1:0]   beat_slot;
  logic         beat_epoch;
  logic         beat_last;
  logic         beat_error;
  logic [127:0] beat_data;
  logic         beat_transfer;
  logic         beat_link;
  logic         held_active;
  logic         held_epoch;
  logic         held_cycle;
  logic [3:0][1:0] held_slots;
  logic [1:0]   held_read;
  logic         held_seen;
  logic [2:0]   held_rollback;
  logic [3:0]   held_arrived;
  logic         held_kill;

  assign arrive_ring = rd_resp_user[8:2];
  assign arrive_function = 4'(arrive_ring >> LOCAL_BITS);
  assign arrive_type = rd_resp_data[111:106];

  prefetch_decode u_arrive_decode (.valid (1'b1), .index (arrive_ring), .onehot (arrive_select));

  for (genvar ring = 0; ring < 128; ring++) begin : g_arrive
    assign arrive_column[ring] = {ring_active[ring], epoch[ring], cycle_state[ring], slot_state[ring], read_slot[ring],
                                  doorbell_seen[ring], rollback[ring]};
  end

  onehot_mux #(.WIDTH(128), .DATA_BITS(17)) u_arrive_state (
    .select (arrive_select),
    .data   (arrive_column),
    .result ({arrive_active, arrive_epoch, arrive_cycle, arrive_slots, arrive_read, arrive_seen, arrive_rollback})
  );

  logic         beat_push;
  logic         beat_rollback;
  logic         beat_flip;
  logic         beat_follow;
  logic         beat_link_early;

  assign ahead_same = beat_valid & (beat_ring == arrive_ring);
  assign commit_same = fetch_commit & (fetch_ring == arrive_ring);
  assign release_same = release_valid & (release_ring == arrive_ring);
  assign doorbell_same = (doorbell_ring_valid & (doorbell_ring == arrive_ring))
                       | (engine_doorbell_valid & (engine_doorbell_ring == arrive_ring));

  always_comb begin
    capture_slots = arrive_slots;
    capture_rollback = arrive_rollback;
    if (commit_same) begin
      capture_rollback = '0;
      for (int k = 0; k < 4; k++)
        if (fetch_slots[k])
          capture_slots[k] = SLOT_INFLIGHT;
    end
    if (ahead_same && beat_link_early) begin
      capture_rollback = arrive_rollback + 3'd1;
      capture_slots[beat_slot] = SLOT_EMPTY;
    end
    for (int k = 0; k < 4; k++)
      if (release_same && release_slot == 2'(k) && arrive_slots[k] == SLOT_GRANTED)
        capture_slots[k] = SLOT_EMPTY;

    capture_arrived = '0;
    for (int entry = 0; entry < 4; entry++)
      if (buffer_valid[entry] && buffer_ring[entry] == arrive_ring && buffer_epoch[entry] == rd_resp_user[0])
        capture_arrived[buffer_slot[entry]] = 1'b1;
    if (ahead_same && beat_push)
      capture_arrived[beat_slot] = 1'b1;
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rd_resp_valid),
    .reset       (reset),
    .scan_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= rd_resp_valid;
  end

  always_ff @(posedge beat_clock) begin
    beat_ring <= arrive_ring;
    beat_slot <= {rd_resp_user[1], rd_resp_last};
    beat_epoch <= rd_resp_user[0];
    beat_last <= rd_resp_last;
    beat_error <= rd_resp_error;
    beat_data <= rd_resp_data;
    beat_link <= arrive_type == 6'd6;
    beat_transfer <= (arrive_type == 6'd1) | (arrive_type == 6'd2) | (arrive_type == 6'd3) | (arrive_type == 6'd4)
                   | (arrive_type == 6'd5) | (arrive_type == 6'd8);
    held_active <= arrive_active;
    held_epoch <= arrive_epoch == rd_resp_user[0];
    held_cycle <= arrive_cycle;
    held_slots <= capture_slots;
    held_read <= arrive_read;
    held_seen <= arrive_seen | doorbell_same;
    held_rollback <= capture_rollback;
    held_arrived <= capture_arrived;
    held_kill <= (ahead_same & (beat_flip | beat_follow)) | fenced[arrive_function];
  end

  // BEAT DECISION
  logic         beat_live;
  logic         beat_mismatch;
  logic         run0;
  logic         run1;
  logic         run2;
  logic [3:0]   beat_run_slot;
  logic [3:0]   beat_keep;
  logic [3:0]   beat_drop;
  logic [2:0]   beat_drop_count;
  logic         beat_link_last;
  logic         beat_followable;
  logic         beat_malformed;
  logic         beat_fault;
  logic         beat_in_order;
  logic         beat_empty;
  logic         beat_out_of_order;
  logic         beat_link_wait;
  logic [127:0] beat_select;
  logic [127:0] beat_hit;
  logic         buffer_full;

  assign beat_function = 4'(beat_ring >> LOCAL_BITS);
  assign beat_mismatch = beat_data[96] != held_cycle;
  assign beat_live = beat_valid & held_active & held_epoch & ~held_kill & ~fenced[beat_function];

  // The run of filled slots from the read slot is kept; every later reserved slot is dropped and fetched again.
  // A valid beat still in the refill buffer counts as filled, because it is older than the barrier.
  for (genvar k = 0; k < 4; k++) begin : g_run
    assign beat_run_slot[k] = (held_slots[k] == SLOT_FILLED) | held_arrived[k];
  end

  assign run0 = beat_run_slot[held_read];
  assign run1 = run0 & beat_run_slot[held_read + 2'd1];
  assign run2 = run1 & beat_run_slot[held_read + 2'd2];

  // A Link that is the newest slot fetched drops only itself, in whatever order it returns, and the ring keeps
  // its epoch. A Link can overtake the pair ahead of it on R, and those TRBs stay valid whether they have
  // arrived or not, so dropping them would cost two more round trips. The Link is the newest slot when the slot
  // after it is free, granted or the read slot.
  always_comb begin
    beat_link_last = (beat_slot + 2'd1) == held_read;
    for (int k = 0; k < 4; k++)
      if ((beat_slot + 2'd1) == 2'(k) && (held_slots[k] == SLOT_EMPTY || held_slots[k] == SLOT_GRANTED))
        beat_link_last = 1'b1;
  end

  always_comb begin
    beat_keep = '0;
    beat_keep[held_read] = run0;
    beat_keep[held_read + 2'd1] = run1;
    beat_keep[held_read + 2'd2] = run2;
    beat_drop_count = '0;
    for (int k = 0; k < 4; k++) begin
      if (beat_link_early)
        beat_drop[k] = beat_slot == 2'(k);
      else
        beat_drop[k] = ~beat_keep[k] & ((held_slots[k] == SLOT_INFLIGHT) | (held_slots[k] == SLOT_FILLED));
      beat_drop_count = beat_drop_count + {2'd0, beat_drop[k]};
    end
  end

  // A Link that arrives in the cycle of an activation is not followed, because the activation has the pointer
  // write bus. It is handled as a Link with older TRBs ahead and fetched again once the ring has drained.
  always_comb begin
    beat_followable = (beat_slot == held_read) & (held_arrived == 4'd0) & ~alloc_activate_valid;
    for (int k = 0; k < 4; k++)
      if (held_slots[k] == SLOT_FILLED || held_slots[k] == SLOT_GRANTED)
        beat_followable = 1'b0;
  end

  assign beat_follow = beat_live & ~beat_error & ~beat_mismatch & beat_link & beat_followable;
  assign beat_push = beat_live & ~beat_error & ~beat_mismatch & beat_transfer & ~buffer_full;
  assign beat_malformed = ~beat_mismatch & ~beat_transfer & ~beat_link;
  assign beat_fault = beat_live & ~beat_error & beat_malformed & beat_in_order;
  assign beat_rollback = beat_live & (beat_error | beat_mismatch | beat_malformed | (beat_link & ~beat_followable)
                                    | (beat_transfer & buffer_full));
  assign beat_link_early = beat_live & ~beat_error & ~beat_mismatch & beat_link & ~beat_followable & beat_link_last;
  assign beat_flip = beat_rollback & ~beat_link_early;
  // The cycle check runs in ring order, so a mismatch counts as a barrier only when every slot ahead of it has
  // arrived. A mismatch that overtakes an earlier beat rolls the ring back without marking it empty, and the ring
  // then fetches one read at a time until its next barrier, so that barrier is seen in order.
  // A malformed type faults the function only in ring order too. A fetch may run past a Link that has not yet
  // returned, and the word beyond it is not part of the ring, so a malformed beat that overtakes an earlier one
  // is handled like an early mismatch.
  assign beat_in_order = (beat_slot == held_read) | (run0 & (beat_slot == held_read + 2'd1))
                       | (run1 & (beat_slot == held_read + 2'd2)) | (run2 & (beat_slot == held_read + 2'd3));
  assign beat_empty = beat_live & ~beat_error & beat_mismatch & beat_in_order & ~held_seen;
  assign beat_out_of_order = beat_live & ~beat_error & (beat_mismatch | beat_malformed) & ~beat_in_order;
  assign beat_link_wait = beat_live & ~beat_error & ~beat_mismatch & beat_link & ~beat_followable;

  prefetch_decode u_beat_decode (.valid (1'b1), .index (beat_ring), .onehot (beat_select));

  assign beat_hit = beat_valid ? beat_select : 128'd0;

  // POINTER TABLE WRITE BUS
  // Every ring loads its pointer and cycle state from one bus under its own clock gate. An activation has the bus
  // first, then a followed Link; a fetch commit waits for a cycle with neither. The rollback count has a bus of its
  // own, written by a barrier, and is cleared by every pointer write.
  logic         table_reset;
  logic [59:0]  table_pointer;
  logic         table_cycle;
  logic [2:0]   table_rollback;
  logic [59:0]  fetch_next;
  logic         fetch_cycle;

  // The per-ring gates and the table buses take the reset one cycle late from a local flop, which keeps the core
  // reset off 512 gate enables. Every bus source is held in reset, so the extra cleared cycle after reset loses
  // no write.
  always_ff @(posedge clk) begin
    table_reset <= reset;
  end

  always_comb begin
    if (table_reset) begin
      table_pointer = '0;
      table_cycle = 1'b0;
    end else if (alloc_activate_valid) begin
      table_pointer = alloc_activate_pointer;
      table_cycle = alloc_activate_cycle;
    end else if (beat_valid & beat_link) begin
      table_pointer = beat_data[63:4];
      table_cycle = held_cycle ^ beat_data[97];
    end else begin
      table_pointer = fetch_next;
      table_cycle = fetch_cycle;
    end
  end

  assign table_rollback = table_reset ? 3'd0 : held_rollback + beat_drop_count;

  // RING KEY BUSES
  logic [GUEST_BITS-1:0] key_guest_slot;
  logic [4:0]            key_dci;
  logic [INTR_BITS-1:0]  key_interrupter;

  assign key_guest_slot = table_reset ? '0 : alloc_start_guest_slot;
  assign key_dci = table_reset ? '0 : alloc_start_dci;
  assign key_interrupter = table_reset ? '0 : alloc_activate_interrupter;

  // REFILL WRITE BUFFER
  logic [3:0]         buffer_free_pick;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               buffer_free_any;            // the buffer is never full when a beat is pushed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][3:0]    bank_pick;                  // registered from the next state of the entries
  logic [1:0]         bank_pick_any;
  logic [1:0]         bank_writable;
  logic [1:0][6:0]    commit_ring;
  logic [1:0][1:0]    commit_slot;
  logic [1:0]         commit_epoch;
  logic [3:0]         buffer_push;
  logic [3:0]         buffer_move;
  logic [3:0]         valid_idle;                 // entries of the next cycle when no grant reads a bank
  logic [3:0]         valid_read;                 // the same when the grant reads the bank of the phase
  logic [3:0][1:0]    slot_next;
  logic [3:0]         epoch_next;
  logic [3:0][3:0]    older_next;
  logic [1:0]         commit_live;
  logic [1:0][127:0]  commit_data;
  logic [1:0][127:0]  commit_hit;
  logic [1:0][127:0]  commit_open_hit;            // the same for a bank that no grant reads
  logic [127:0]       refill_hit;
  logic [1:0]         refill_slot;

  assign buffer_full = &buffer_valid;

  // NEXT TRB LANDING
  // A next TRB that sits in the refill buffer, waits in the beat register or arrives on R counts as held for the
  // fast path. Its bank write follows within three cycles, and a doorbell behind it would otherwise wait for the
  // round-robin. Each ring knows this ahead of the doorbell match, so the doorbell meets only its decode. An
  // arriving beat is taken on its type and cycle bit alone, and a ring that it marks wrongly waits on the fast
  // path until its next TRB is filled or the ring stops. Each ring checks the buffer entries, the beat register
  // and the R beat against its own flops, so no 128-way read sits in front of the fast-path join.
  logic [3:0][127:0]   entry_select;
  logic [127:0]        entry_next;
  logic [127:0]        push_next;
  logic                arrive_beat;
  logic [127:0]        arrive_next;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry_decode
    prefetch_decode u_entry_decode (.valid (1'b1), .index (buffer_ring[entry]), .onehot (entry_select[entry]));
  end

  for (genvar ring = 0; ring < 128; ring++) begin : g_entry_next
    logic [3:0] entry_hit;

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      assign entry_hit[entry] = entry_select[entry][ring] & buffer_valid[entry] & (buffer_slot[entry] == read_slot[ring])
                              & (buffer_epoch[entry] == epoch[ring]);
    end

    assign entry_next[ring] = |entry_hit;
    assign push_next[ring] = beat_select[ring] & beat_push & (beat_slot == read_slot[ring]);
  end

  assign arrive_beat = rd_resp_valid & ~rd_resp_error
                     & ((arrive_type == 6'd1) | (arrive_type == 6'd2) | (arrive_type == 6'd3) | (arrive_type == 6'd4)
                      | (arrive_type == 6'd5) | (arrive_type == 6'd8));

  for (genvar ring = 0; ring < 128; ring++) begin : g_arrive_next
    assign arrive_next[ring] = arrive_select[ring] & arrive_beat & ({rd_resp_user[1], rd_resp_last} == read_slot[ring])
                             & ring_active[ring] & (rd_resp_user[0] == epoch[ring])
                             & (rd_resp_data[96] == cycle_state[ring]);
  end

  priority_pick #(.WIDTH(4)) u_buffer_free (
    .request (~buffer_valid),
    .grant   (buffer_free_pick),
    .any     (buffer_free_any)
  );

  // NEXT REFILL PICK
  // The pick of each bank is registered from the next state of the entries, so the ring checks below start from
  // flops. Only the bank of the phase depends on the grant, which arrives late, so both outcomes are prepared and
  // the grant selects between them. Each bank writes its oldest entry first, so a beat waits only for the older
  // beats of its own bank.
  for (genvar entry = 0; entry < 4; entry++) begin : g_buffer_next
    assign buffer_push[entry] = beat_push & buffer_free_pick[entry];
    assign buffer_move[entry] = beat_flip & (buffer_ring[entry] == beat_ring) & (buffer_epoch[entry] == beat_epoch)
                              & beat_keep[buffer_slot[entry]];
    assign valid_idle[entry] = (buffer_valid[entry] & ~bank_pick[0][entry] & ~bank_pick[1][entry]) | buffer_push[entry];
    assign valid_read[entry] = (buffer_valid[entry] & ~(phase ? bank_pick[0][entry] : bank_pick[1][entry]))
                             | buffer_push[entry];
    assign slot_next[entry] = buffer_push[entry] ? beat_slot : buffer_slot[entry];
    assign epoch_next[entry] = buffer_push[entry] ? beat_epoch : (buffer_epoch[entry] ^ buffer_move[entry]);
  end

  // A pushed entry is younger than every other
  always_comb begin
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        older_next[i][j] = (i != j) & (buffer_push[j] | (~buffer_push[i] & buffer_older[i][j]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++)
          buffer_older[i][j] <= i < j;
    end else begin
      buffer_older <= older_next;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_pick
    logic [3:0]        request_idle;
    logic [3:0]        request_read;
    logic [3:0]        pick_idle;
    logic [3:0]        pick_read;
    logic              any_idle;
    logic              any_read;
    logic [2:0]        head_idle;
    logic [2:0]        head_read;
    logic [127:0]      commit_select;
    logic [127:0]      commit_match;
    logic              commit_ready;

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      assign request_idle[entry] = valid_idle[entry] & (slot_next[entry][0] == 1'(bank));
      assign request_read[entry] = valid_read[entry] & (slot_next[entry][0] == 1'(bank));
    end

    for (genvar entry = 0; entry < 4; entry++) begin : g_oldest
      logic [3:0] ahead;

      for (genvar other = 0; other < 4; other++) begin : g_other
        assign ahead[other] = older_next[other][entry];
      end

      assign pick_idle[entry] = request_idle[entry] & ~(|(request_idle & ahead));
      assign pick_read[entry] = request_read[entry] & ~(|(request_read & ahead));
    end

    assign any_idle = |request_idle;
    assign any_read = |request_read;

    onehot_mux #(.WIDTH(4), .DATA_BITS(3)) u_head_idle (
      .select (pick_idle),
      .data   ({slot_next[3], epoch_next[3], slot_next[2], epoch_next[2], slot_next[1], epoch_next[1],
                slot_next[0], epoch_next[0]}),
      .result (head_idle)
    );

    onehot_mux #(.WIDTH(4), .DATA_BITS(3)) u_head_read (
      .select (pick_read),
      .data   ({slot_next[3], epoch_next[3], slot_next[2], epoch_next[2], slot_next[1], epoch_next[1],
                slot_next[0], epoch_next[0]}),
      .result (head_read)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_pick[bank] <= '0;
        bank_pick_any[bank] <= 1'b0;
        commit_slot[bank] <= '0;
        commit_epoch[bank] <= 1'b0;
      end else if (grant_valid) begin
        bank_pick[bank] <= pick_read;
        bank_pick_any[bank] <= any_read;
        {commit_slot[bank], commit_epoch[bank]} <= head_read;
      end else begin
        bank_pick[bank] <= pick_idle;
        bank_pick_any[bank] <= any_idle;
        {commit_slot[bank], commit_epoch[bank]} <= head_idle;
      end
    end

    onehot_mux #(.WIDTH(4), .DATA_BITS(7 + 128)) u_commit (
      .select (bank_pick[bank]),
      .data   ({buffer_ring[3], buffer_data[3], buffer_ring[2], buffer_data[2],
                buffer_ring[1], buffer_data[1], buffer_ring[0], buffer_data[0]}),
      .result ({commit_ring[bank], commit_data[bank]})
    );

    // Each ring checks the picked entry against its own state, so the hit vector needs no 128-way read and no
    // wide OR in front of the ring flops. The ring select comes from the entries' own decodes.
    for (genvar ring = 0; ring < 128; ring++) begin : g_match
      assign commit_select[ring] = |(bank_pick[bank] & {entry_select[3][ring], entry_select[2][ring],
                                                        entry_select[1][ring], entry_select[0][ring]});
      assign commit_match[ring] = commit_select[ring] & ring_active[ring] & ~ring_fenced[ring]
                                & (epoch[ring] == commit_epoch[bank])
                                & (slot_state[ring][{commit_slot[bank][1], 1'(bank)}] == SLOT_INFLIGHT);
    end

    // A bank is read only in the cycle of its phase, when the grant names it. The arbiter grants only rings whose
    // next slot lies in the bank of the phase, so the other bank is always writable.
    assign bank_writable[bank] = ~(grant_valid & (phase == 1'(bank)));
    assign commit_ready = bank_pick_any[bank] & bank_writable[bank];
    assign commit_open_hit[bank] = bank_pick_any[bank] ? commit_match : 128'd0;
    assign commit_hit[bank] = bank_writable[bank] ? commit_open_hit[bank] : 128'd0;
    assign commit_live[bank] = commit_ready & (|commit_match);
  end

  // The write into the bank that the next cycle reads decides eligibility. No grant reads that bank in this
  // cycle, so the grant stays out of the term.
  assign refill_hit = phase ? commit_open_hit[0] : commit_open_hit[1];
  assign refill_slot = phase ? commit_slot[0] : commit_slot[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= grant_valid ? valid_read : valid_idle;
    end
  end

  always_ff @(posedge clk) begin
    // Kept beats move to the new epoch with their ring
    buffer_slot <= slot_next;
    buffer_epoch <= epoch_next;
    for (int entry = 0; entry < 4; entry++) begin
      if (buffer_push[entry]) begin
        buffer_ring[entry] <= beat_ring;
        buffer_data[entry] <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      drain_request <= 1'b0;
    else
      drain_request <= (32'(buffer_valid[0]) + 32'(buffer_valid[1]) + 32'(buffer_valid[2]) + 32'(buffer_valid[3])) >= 3;
  end

  // TRB BANKS
  logic [1:0]         bank_enable;
  logic [1:0]         bank_write;
  logic [1:0][7:0]    bank_address;
  logic [1:0][127:0]  bank_write_data;
  logic [1:0][127:0]  bank_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= (grant_valid & (grant_slot[0] == 1'(bank))) | commit_live[bank];
        bank_write[bank] <= bank_writable[bank] & commit_live[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (~bank_writable[bank])
        bank_address[bank] <= {grant_ring, grant_slot[1]};
      else
        bank_address[bank] <= {commit_ring[bank], commit_slot[bank][1]};
      bank_write_data[bank] <= commit_data[bank];
    end
  end

  sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // FETCH PICK
  logic [127:0] fetch_start;
  logic [127:0] fetch_pick;
  logic         fetch_pick_any;
  logic [127:0] fetch_pick_prefix;
  logic         read_valid;
  logic [127:0] read_onehot;
  logic         fetch_valid;
  logic [127:0] fetch_select;

  rotate_pick #(.WIDTH(128)) u_fetch_pick (
    .request    (need_fetch & ~(read_valid ? read_onehot : 128'd0) & ~(fetch_valid ? fetch_select : 128'd0)),
    .start_mask (fetch_start),
    .grant      (fetch_pick),
    .any        (fetch_pick_any)
  );

  prefix_or #(.WIDTH(128)) u_fetch_prefix (
    .value  (fetch_pick),
    .result (fetch_pick_prefix)
  );

  // FETCH POINTER READ
  // The picked ring's pointer is read in its own cycle and registered, and the fetch commits one cycle later. A
  // barrier or a followed Link of the same ring in between makes the read stale, and the fetch is dropped and
  // picked again. Every other change that could end the need of a ring comes from its own beats or a fence.
  logic [127:0][64:0] fetch_column;
  logic [59:0]        read_pointer;
  logic [2:0]         read_rollback;
  logic               read_cycle;
  logic               read_epoch;
  logic [6:0]         read_ring;
  logic               read_need;
  logic               read_stale;
  logic               read_free;
  logic               read_clock;

  for (genvar ring = 0; ring < 128; ring++) begin : g_fetch_column
    assign fetch_column[ring] = {fetch_pointer[ring], rollback[ring], cycle_state[ring], epoch[ring]};
  end

  onehot_mux #(.WIDTH(128), .DATA_BITS(65)) u_read_pointer (
    .select (read_onehot),
    .data   (fetch_column),
    .result ({read_pointer, read_rollback, read_cycle, read_epoch})
  );

  onehot_encode #(.WIDTH(128)) u_read_ring (
    .onehot (read_onehot),
    .index  (read_ring)
  );

  assign read_need = |(read_onehot & need_now);
  assign read_stale = beat_valid & (beat_ring == read_ring) & (beat_rollback | beat_follow);

  // FETCH ADDRESS AND NEXT POINTER
  // The fetch address is the pointer less the rollback count, and the next pointer is the even address after the
  // fetched slots, so it is {address[59:1] + 1, 0} for a pair and for a single TRB alike. Both differ from the
  // pointer above bit 2 by -1, 0 or +1. The read stage registers the pointer's upper bits and the low difference,
  // and the two carry chains run after that register, where the low bits pick among them.
  logic [3:0]         read_low;
  logic [56:0]        read_high;
  logic [3:0]         fetch_low;
  logic [56:0]        fetch_high;
  logic               fetch_borrow;
  logic [2:0]         fetch_next_low;
  logic [56:0]        fetch_high_up;
  logic [56:0]        fetch_high_down;
  logic [55:0]        fetch_zeros_below;
  logic [55:0]        fetch_ones_below;
  logic [59:0]        fetch_address;

  assign read_high = read_pointer[59:3];
  assign read_low = {1'b0, read_pointer[2:0]} - {1'b0, read_rollback};
  assign fetch_borrow = fetch_low[3];
  assign fetch_next_low = {1'b0, fetch_low[2:1]} + 3'd1;

  prefix_or #(.WIDTH(56)) u_fetch_zero_scan (
    .value  (~fetch_high[55:0]),
    .result (fetch_zeros_below)
  );

  prefix_or #(.WIDTH(56)) u_fetch_one_scan (
    .value  (fetch_high[55:0]),
    .result (fetch_ones_below)
  );

  for (genvar i = 0; i < 57; i++) begin : g_fetch_carry
    if (i == 0) begin : g_first
      assign fetch_high_up[i] = ~fetch_high[i];
      assign fetch_high_down[i] = ~fetch_high[i];
    end else begin : g_rest
      assign fetch_high_up[i] = fetch_high[i] ^ ~fetch_zeros_below[i - 1];
      assign fetch_high_down[i] = fetch_high[i] ^ ~fetch_ones_below[i - 1];
    end
  end

  assign fetch_address = {fetch_borrow ? fetch_high_down : fetch_high, fetch_low[2:0]};
  assign fetch_next[2:0] = {fetch_next_low[1:0], 1'b0};
  assign fetch_next[59:3] = (fetch_next_low[2] & ~fetch_borrow) ? fetch_high_up
                          : (~fetch_next_low[2] & fetch_borrow) ? fetch_high_down : fetch_high;

  // FETCH COMMIT
  logic         request_free;
  logic         fetch_epoch;
  logic [3:0]   fetch_function;
  logic         fetch_pair;
  logic         fetch_page_end;
  logic         fetch_hold;
  logic         fetch_drop;
  logic         fetch_free;
  logic         fetch_clock;
  logic         request_clock;

  prefetch_decode u_fetch_decode (.valid (1'b1), .index (fetch_ring), .onehot (fetch_select));

  assign request_free = ~rd_req_valid | rd_req_ready;
  assign fetch_function = 4'(fetch_ring >> LOCAL_BITS);
  assign fetch_pair = ~fetch_address[0];
  assign fetch_page_end = fetch_pair ? (fetch_address[7:0] == 8'hFE) : (fetch_address[7:0] == 8'hFF);

  for (genvar k = 0; k < 4; k++) begin : g_fetch_slots
    assign fetch_slots[k] = (fetch_address[1:0] == 2'(k)) | (fetch_pair & ((fetch_address[1:0] + 2'd1) == 2'(k)));
  end


  // A fetch waits while the beat register holds a beat of its ring, which may roll the ring back, or a Link,
  // which may take the pointer write bus.
  assign fetch_hold = beat_valid & (beat_link | (beat_ring == fetch_ring));
  assign fetch_commit = fetch_valid & request_free & ~alloc_activate_valid & ~fetch_hold & ~fenced[fetch_function];
  assign fetch_drop = fetch_valid & (((beat_ring == fetch_ring) & (beat_rollback | beat_follow))
                                     | fenced[fetch_function]);
  assign fetch_free = ~fetch_valid | fetch_commit | fetch_drop;
  assign read_free = ~read_valid | fetch_free;
  assign commit_onehot = fetch_commit ? fetch_select : 128'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_start <= '1;
    end else begin
      if (fetch_free)
        fetch_valid <= read_valid & read_need & ~read_stale;
      if (read_free) begin
        read_valid <= fetch_pick_any;
        if (fetch_pick_any)
          fetch_start <= fetch_pick[127] ? '1 : (fetch_pick_prefix & ~fetch_pick);
      end
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_free),
    .reset       (reset),
    .scan_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_onehot <= fetch_pick;
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_free),
    .reset       (reset),
    .scan_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_ring <= read_ring;
    fetch_high <= read_high;
    fetch_low <= read_low;
    fetch_cycle <= read_cycle;
    fetch_epoch <= read_epoch;
  end

  // READ REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      rd_req_valid <= 1'b0;
    else if (request_free)
      rd_req_valid <= fetch_commit;
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (fetch_commit),
    .reset       (reset),
    .scan_enable (scan_en),
    .gated_clk   (request_clock)
  );

  // The beat slot is {user bit 1, last}: pairs start at an even slot, single fetches only at an odd one.
  always_ff @(posedge request_clock) begin
    rd_req_address <= fetch_address;
    rd_req_two_beats <= fetch_pair;
    rd_req_function <= fetch_function;
    rd_req_user <= {1'b0, fetch_ring, fetch_address[1], fetch_epoch};
  end

  // SCARCE EVENT SPACE
  // A grant reserves its event place at descriptor issue, and eligibility sees the reservation six cycles after
  // the grant. With eight places or more the rings of an interrupter are granted freely. With fewer, a grant is
  // allowed only in every seventh cycle, when every earlier grant has been counted, so the last places are used
  // and never overdrawn. The odd period lets both banks take their turn.
  localparam int SCARCE_PERIOD = 7;

  logic [2:0] scarce_count;
  logic       scarce_next;

  always_ff @(posedge clk) begin
    if (reset)
      scarce_count <= '0;
    else
      scarce_count <= scarce_next ? 3'd0 : scarce_count + 3'd1;
  end

  assign scarce_next = scarce_count == 3'(SCARCE_PERIOD - 1);

  logic [63:0] space_ready;
  logic [63:0] space_ready_next;

  assign space_ready = event_space | (scarce_next ? event_some : 64'd0);
  assign space_ready_next = event_space_next | ((scarce_count == 3'(SCARCE_PERIOD - 2)) ? event_some_next : 64'd0);

  // FAST PATH ORDER
  // Rings that doorbells put on the fast path are kept oldest first. In each cycle the oldest one that the next
  // cycle can grant is registered, so the arbiter grants fast-path rings in doorbell order. A ring that joined in
  // the last cycle is not in that pick yet, and a ring whose next TRB is written into the bank only in the cycle of
  // the pick misses it too. Both are offered as urgent when the pick is empty, because a beat takes three cycles
  // from R to the bank and a doorbell that landed on it would otherwise lose a bank turn.
  // A join that finds the queue full stays on the fast path without an entry and is offered the same way, so a
  // pause of the grants (no free tag, no descriptor credit) never hands a doorbell ring back to the round-robin.
  localparam int FAST_DEPTH = 4;

  logic [FAST_DEPTH-1:0]       fast_valid;
  logic [FAST_DEPTH-1:0][6:0]  fast_ring;
  logic [6:0]                  join_ring;
  logic                        join_live;
  logic [FAST_DEPTH-1:0]       fast_keep;
  logic [FAST_DEPTH:0]         fast_candidate;
  logic [FAST_DEPTH:0][127:0]  fast_select;
  logic [FAST_DEPTH:0]         fast_pick;
  logic                        fast_pick_any;
  logic [127:0]                fast_top_next;

  // Only the ring of the last cycle's doorbell can be marked new, so the new flags are read with a plain OR
  // instead of a multiplexer on the registered ring number.
  assign join_live = |urgent_new;

  always_comb begin
    for (int entry = 0; entry < FAST_DEPTH; entry++) begin
      fast_keep[entry] = fast_valid[entry] & urgent[fast_ring[entry]];
      fast_candidate[entry] = fast_keep[entry] & fast_ready[fast_ring[entry]];
    end
    fast_candidate[FAST_DEPTH] = |(urgent_new & fast_ready);
  end

  priority_pick #(.WIDTH(FAST_DEPTH + 1)) u_fast_pick (
    .request (fast_candidate),
    .grant   (fast_pick),
    .any     (fast_pick_any)
  );

  // The pick selects among ring decodes made from flops, so no ring number is decoded after it. The new flags
  // are the decode of the joined ring.
  assign fast_select[FAST_DEPTH] = urgent_new;

  for (genvar ring = 0; ring < 128; ring++) begin : g_fast_top
    logic [FAST_DEPTH:0] fast_column;

    for (genvar entry = 0; entry < FAST_DEPTH; entry++) begin : g_entry
      assign fast_select[entry][ring] = fast_ring[entry] == 7'(ring);
    end

    for (genvar entry = 0; entry <= FAST_DEPTH; entry++) begin : g_column
      assign fast_column[entry] = fast_select[entry][ring];
    end

    assign fast_top_next[ring] = |(fast_pick & fast_column);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fast_valid <= '0;
    end else begin
      // Kept entries move up in order, and the ring that joined goes behind them
      fast_valid <= '0;
      begin
        int position;
        position = 0;
        for (int entry = 0; entry < FAST_DEPTH; entry++) begin
          if (fast_keep[entry]) begin
            fast_valid[position] <= 1'b1;
            position = position + 1;
          end
        end
        if (join_live && position < FAST_DEPTH)
          fast_valid[position] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    join_ring <= doorbell_ring;
    begin
      int position;
      position = 0;
      for (int entry = 0; entry < FAST_DEPTH; entry++) begin
        if (fast_keep[entry]) begin
          fast_ring[position] <= fast_ring[entry];
          position = position + 1;
        end
      end
      if (join_live && position < FAST_DEPTH)
        fast_ring[position] <= join_ring;
    end
  end

  // PER-RING STATE
  for (genvar ring = 0; ring < 128; ring++) begin : g_ring
    logic [1:0]            state_next;
    logic [3:0][1:0]       slots_next;
    logic [3:0]            filled_next;
    logic [1:0]            read_next;
    logic                  rollback_hit;
    logic                  follow_hit;
    logic                  flip;
    logic                  fence_drop;
    logic                  done_current;
    logic                  done_stale;
    logic [1:0]            current_next;
    logic [1:0]            stale_next;
    logic                  wait_fill_next;
    logic                  ready_base;
    logic                  filled_here;
    logic                  filled_after;
    logic                  landing;
    logic [1:0]            effective_slot;
    logic                  drained;
    logic [5:0]            event_index;
    logic                  space_ok;
    logic                  space_ok_next;
    logic                  urgent_clear;
    logic                  eligible_granted;
    logic                  eligible_held;
    logic                  urgent_next;
    logic                  urgent_new_next;
    logic                  pointer_write;
    logic                  pointer_clock;
    logic                  rollback_clock;
    logic                  key_clock;
    logic                  interrupter_clock;
    logic [59:0]           pointer_q;
    logic                  cycle_q;
    logic [2:0]            rollback_q;
    logic [GUEST_BITS-1:0] guest_q;
    logic [4:0]            dci_q;
    logic [INTR_BITS-1:0]  interrupter_q;

    assign rollback_hit = beat_rollback & beat_hit[ring];
    assign follow_hit = beat_follow & beat_hit[ring];
    assign done_current = beat_hit[ring] & beat_last & (beat_epoch == epoch[ring]);
    assign done_stale = beat_hit[ring] & beat_last & (beat_epoch != epoch[ring]);
    assign fence_drop = ring_fenced[ring] & ((ring_state[ring] != RING_FREE) | (current_out[ring] != 2'd0));
    assign flip = (beat_flip & beat_hit[ring]) | follow_hit | (fence_drop & (current_out[ring] != 2'd0));

    // SLOT STATES
    // In rising priority a slot is freed by its release, filled by a cancel or a refill write, reserved by a
    // fetch, emptied by a barrier, a followed Link, a fence or a new ring, and taken by the grant. A refill write
    // can only come from the bank of the slot's parity.
    for (genvar k = 0; k < 4; k++) begin : g_slot
      logic granted;
      logic slot_free;
      logic slot_fill;
      logic slot_fetch;
      logic slot_clear;
      logic slot_grant;

      assign granted = slot_state[ring][k] == SLOT_GRANTED;
      assign slot_free = release_hit[ring] & (release_slot == 2'(k)) & granted;
      assign slot_fill = (cancel_hit[ring] & granted)
                       | (commit_hit[k % 2][ring] & (commit_slot[k % 2][1] == 1'(k / 2)));
      assign slot_fetch = commit_onehot[ring] & fetch_slots[k];
      assign slot_clear = (rollback_hit & beat_drop[k]) | (follow_hit & ~granted) | ring_fenced[ring] | start_hit[ring]
                        | activate_hit[ring];
      assign slot_grant = grant_onehot[ring] & (read_next == 2'(k));
      assign slots_next[k][1] = slot_grant
                              | (~slot_clear & ~slot_fetch & (slot_fill | (~slot_free & slot_state[ring][k][1])));
      assign slots_next[k][0] = slot_grant
                              | (~slot_clear & (slot_fetch | (~slot_fill & ~slot_free & slot_state[ring][k][0])));

      // Filled in the next cycle unless granted now
      assign filled_next[k] = ~slot_clear & ~slot_fetch & (slot_fill | (slot_state[ring][k] == SLOT_FILLED));
    end

    always_comb begin
      read_next = read_slot[ring];
      if (cancel_hit[ring])
        read_next = cancel_slot;
      if (follow_hit)
        read_next = beat_data[5:4];
      if (activate_hit[ring])
        read_next = alloc_activate_pointer[5:4];
    end

    always_comb begin
      state_next = ring_state[ring];
      if (start_hit[ring])
        state_next = RING_ALLOC;
      if (activate_hit[ring])
        state_next = RING_ACTIVE;
      if (release_start_hit[ring])
        state_next = RING_RELEASE;
      if (abort_hit[ring] | release_done_hit[ring] | ring_fenced[ring])
        state_next = RING_FREE;
    end

    // OUTSTANDING FETCHES
    always_comb begin
      if (flip) begin
        stale_next = stale_out[ring] - 2'(done_stale) + current_out[ring] - 2'(done_current);
        current_next = 2'd0;
      end else begin
        stale_next = stale_out[ring] - 2'(done_stale);
        current_next = current_out[ring] - 2'(done_current) + 2'(commit_onehot[ring]);
      end
    end

    assign wait_fill_next = (wait_fill[ring] | cancel_hit[ring]) & ~fill_done_hit[ring] & ~activate_hit[ring]
                          & (state_next == RING_ACTIVE);

    // ELIGIBILITY FOR THE NEXT CYCLE
    // Eligibility is built from this cycle's flops and the refill write into the bank of the next cycle. The grant
    // and the miss of this cycle come last: a grant moves the check to the next slot, and a miss makes the ring
    // wait for its fill. Barriers, followed Links, releases and fetches never change whether the read slot or the
    // one after it is filled, so they are left out.
    assign event_index = 6'((ring / R) * INTR_PER_FN) + 6'(interrupter[ring]);
    assign space_ok = space_ready[event_index];
    assign ready_base = ring_active[ring] & (~wait_fill[ring] | fill_done_hit[ring]) & ~ring_fenced[ring] & space_ok;
    assign filled_here = ((slot_state[ring][read_slot[ring]] == SLOT_FILLED)
                        | (refill_hit[ring] & (refill_slot == read_slot[ring])))
                       & (read_slot[ring][0] == ~phase);
    assign filled_after = (slot_state[ring][read_slot[ring] + 2'd1] == SLOT_FILLED)
                        | (refill_hit[ring] & (refill_slot == read_slot[ring] + 2'd1));

    // The grant arrives late, so it only picks between two terms that are ready before it
    assign eligible_granted = ready_base & ~cancel_hit[ring] & filled_after;
    assign eligible_held = ready_base & ~cancel_hit[ring] & filled_here;

    always_ff @(posedge clk) begin
      if (reset)
        ring_eligible[ring] <= 1'b0;
      else
        ring_eligible[ring] <= (grant_onehot[ring] ? eligible_granted : eligible_held) & function_open_next[ring / R];
    end

    // FETCH NEED
    assign effective_slot = fetch_pointer[ring][1:0] - rollback[ring][1:0];
    assign ring_effective[ring] = effective_slot;

    always_comb begin
      drained = 1'b1;
      for (int k = 0; k < 4; k++)
        if (slot_state[ring][k] != SLOT_EMPTY)
          drained = 1'b0;
    end

    assign need_now[ring] = ring_active[ring] & ~empty[ring] & ~yield[ring] & ~page_wait[ring] & ~ring_fenced[ring]
                          & (stale_out[ring] == 2'd0) & (current_out[ring] != 2'd3) & (~link_wait[ring] | drained)
                          & (~order_wait[ring] | (current_out[ring] == 2'd0))
                          & (slot_state[ring][effective_slot] == SLOT_EMPTY)
                          & (effective_slot[0] | (slot_state[ring][effective_slot + 2'd1] == SLOT_EMPTY));

    // The fence is applied per function by the release pick. An engine doorbell takes the request back in its own
    // cycle, because the engine can start the release in that cycle.
    assign ring_release_request[ring] = ring_active[ring] & (empty[ring] | yield[ring]) & drained
                                      & (current_out[ring] == 2'd0) & ~doorbell_engine_hit[ring];
    assign ring_restart[ring] = yield[ring] & ~empty[ring];
    assign ring_free[ring] = (ring_state[ring] == RING_FREE) & (current_out[ring] == 2'd0) & (stale_out[ring] == 2'd0);
    // A doorbell from the FIFO joins only an active ring. One for a ring that is still being allocated is queued,
    // so that its own allocation reads the context after it. One for a ring whose release is requested or starting
    // is queued too, because the release can start in the cycle of the match and would free the ring with the
    // doorbell, and the ring is taken again after the release.
    assign ring_matchable[ring] = ring_active[ring] & ~ring_release_request[ring] & ~release_start_hit[ring];
    assign ring_wait_fill[ring] = wait_fill[ring];
    assign ring_read_slot[ring] = read_slot[ring];

    // FAST PATH JOIN
    // Only a doorbell from the FIFO that finds the next TRB of its ring held joins the fast path. A ring without
    // event space cannot be granted, so it stays out of the queue rather than hold back the rings behind it.
    assign landing = entry_next[ring] | push_next[ring] | arrive_next[ring];
    assign join_ready[ring] = ring_active[ring] & ~urgent[ring] & ~wait_fill[ring] & space_ok
                            & ((slot_state[ring][read_slot[ring]] == SLOT_FILLED)
                             | ((slot_state[ring][read_slot[ring]] == SLOT_INFLIGHT) & landing));
    assign fast_join[ring] = doorbell_fifo_hit[ring] & join_ready[ring];

    // The urgent output is registered from the next state of the fast-path flags and of the pick, so it leaves
    // the unit from a flop and the pick's fanout stays out of the arbiter's grant loop.
    assign urgent_clear = grant_onehot[ring] | (state_next != RING_ACTIVE) | cancel_hit[ring];
    assign urgent_next = ~urgent_clear & (urgent[ring] | fast_join[ring]);
    assign urgent_new_next = fast_join[ring] & ~grant_onehot[ring];

    // A fast-path ring that the next cycle can grant, registered from the next state of its flags. A grant or a
    // miss clears the flag. A followed Link or an activation leaves no slot filled, so the read slot and the
    // interrupter of this cycle stand in for their next values.
    assign space_ok_next = space_ready_next[event_index];

    always_ff @(posedge clk) begin
      if (reset)
        fast_ready[ring] <= 1'b0;
      else
        fast_ready[ring] <= ~grant_onehot[ring] & ~cancel_hit[ring] & (urgent[ring] | fast_join[ring])
                          & (state_next == RING_ACTIVE) & (read_slot[ring][0] == phase) & filled_next[read_slot[ring]]
                          & ~wait_fill_next & ~fenced_next[ring / R] & space_ok_next;
    end

    // CONTROL FLAGS
    always_ff @(posedge clk) begin
      if (reset) begin
        ring_state[ring] <= RING_FREE;
        slot_state[ring] <= '0;
        read_slot[ring] <= '0;
        current_out[ring] <= '0;
        stale_out[ring] <= '0;
        epoch[ring] <= 1'b0;
        urgent[ring] <= 1'b0;
        urgent_new[ring] <= 1'b0;
        ring_urgent[ring] <= 1'b0;
        doorbell_seen[ring] <= 1'b0;
        empty[ring] <= 1'b0;
        link_wait[ring] <= 1'b0;
        page_wait[ring] <= 1'b0;
        order_wait[ring] <= 1'b0;
        wait_fill[ring] <= 1'b0;
        need_fetch[ring] <= 1'b0;
        yield[ring] <= 1'b0;
      end else begin
        ring_state[ring] <= state_next;
        slot_state[ring] <= slots_next;
        read_slot[ring] <= grant_onehot[ring] ? read_next + 2'd1 : read_next;
        current_out[ring] <= current_next;
        stale_out[ring] <= stale_next;
        wait_fill[ring] <= wait_fill_next;
        need_fetch[ring] <= need_now[ring] & ~commit_onehot[ring];
        yield[ring] <= (yield[ring] | yield_hit[ring]) & (state_next == RING_ACTIVE);

        if (flip)
          epoch[ring] <= ~epoch[ring];

        urgent_new[ring] <= urgent_new_next;
        urgent[ring] <= urgent_next;
        ring_urgent[ring] <= fast_top_next[ring] | ((urgent_next | urgent_new_next) & ~fast_pick_any);

        if (start_hit[ring])
          doorbell_seen[ring] <= 1'b0;
        else if (doorbell_hit[ring])
          doorbell_seen[ring] <= 1'b1;
        else if (commit_onehot[ring] & (current_out[ring] == 2'd0))
          doorbell_seen[ring] <= 1'b0;

        if (activate_hit[ring] | doorbell_hit[ring])
          empty[ring] <= 1'b0;
        else if (beat_empty & beat_hit[ring])
          empty[ring] <= 1'b1;

        if (activate_hit[ring] | follow_hit)
          link_wait[ring] <= 1'b0;
        else if (beat_link_wait & beat_hit[ring])
          link_wait[ring] <= 1'b1;

        if (activate_hit[ring] | follow_hit)
          order_wait[ring] <= 1'b0;
        else if (beat_out_of_order & beat_hit[ring])
          order_wait[ring] <= 1'b1;
        else if (beat_live & beat_hit[ring] & (beat_mismatch | beat_last))
          order_wait[ring] <= 1'b0;

        if (activate_hit[ring] | follow_hit | rollback_hit)
          page_wait[ring] <= 1'b0;
        else if (commit_onehot[ring] & fetch_page_end)
          page_wait[ring] <= 1'b1;
        else if (beat_push & beat_hit[ring] & (beat_slot == 2'd3))
          page_wait[ring] <= 1'b0;
      end
    end

    // POINTER, GATED PER RING
    // No source multiplexer sits in front of these flops: the write bus carries the value, and the gate opens only
    // for the ring that it names.
    assign pointer_write = activate_hit[ring] | follow_hit | commit_onehot[ring];

    clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (pointer_write),
      .reset       (table_reset),
      .scan_enable (scan_en),
      .gated_clk   (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
      pointer_q <= table_pointer;
      cycle_q <= table_cycle;
    end

    clock_gate u_rollback_gate (
      .clk         (clk),
      .enable      (pointer_write | rollback_hit),
      .reset       (table_reset),
      .scan_enable (scan_en),
      .gated_clk   (rollback_clock)
    );

    always_ff @(posedge rollback_clock) begin
      rollback_q <= pointer_write ? 3'd0 : table_rollback;
    end

    assign fetch_pointer[ring] = pointer_q;
    assign cycle_state[ring] = cycle_q;
    assign rollback[ring] = rollback_q;

    // RING KEY, GATED PER RING
    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (start_hit[ring]),
      .reset       (table_reset),
      .scan_enable (scan_en),
      .gated_clk   (key_clock)
    );

    always_ff @(posedge key_clock) begin
      guest_q <= key_guest_slot;
      dci_q <= key_dci;
    end

    clock_gate u_interrupter_gate (
      .clk         (clk),
      .enable      (activate_hit[ring]),
      .reset       (table_reset),
      .scan_enable (scan_en),
      .gated_clk   (interrupter_clock)
    );

    always_ff @(posedge interrupter_clock) begin
      interrupter_q <= key_interrupter;
    end

    assign ring_guest_slot[ring] = guest_q;
    assign ring_dci[ring] = dci_q;
    assign interrupter[ring] = interrupter_q;
  end

  // MALFORMED TRB
  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_fault_valid <= 1'b0;
      prefetch_fault_function <= '0;
      prefetch_fault_cause <= '0;
    end else begin
      prefetch_fault_valid <= beat_fault;
      prefetch_fault_function <= beat_function;
      prefetch_fault_cause <= 3'd2;
    end
  end
  // LOOKUP STAGES 4 AND 5
  logic                 stage4_valid;
  logic                 stage4_grant;
  logic [127:0]         stage4_onehot;
  logic [6:0]           stage4_ring;
  logic [1:0]           stage4_slot;
  logic [62:0]          stage4_pointer;
  logic [1:0]           stage4_effective;
  logic [2:0]           stage4_distance;
  logic [INTR_BITS-1:0] stage4_interrupter;
  logic                 stage4_cycle;
  logic                 stage5_bank;
  logic [59:0]          stage5_pointer;
  logic [3:0]           stage5_offset;
  logic [5:0]           stage5_interrupter;
  logic                 stage5_cycle;
  logic [127:0][INTR_BITS:0] side_column;
  logic [127:0]         op_onehot;

  logic [127:0][64:0]   pointer_column;

  prefetch_decode u_op_decode (.valid (engine_grant), .index (op_ring), .onehot (op_onehot));

  for (genvar ring = 0; ring < 128; ring++) begin : g_op_column
    assign side_column[ring] = {interrupter[ring], cycle_state[ring]};
    assign pointer_column[ring] = {fetch_pointer[ring], rollback[ring], ring_effective[ring]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
      stage4_grant <= 1'b0;
    end else begin
      stage4_valid <= grant_valid | engine_grant;
      stage4_grant <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_onehot <= grant_onehot | op_onehot;
    stage4_ring <= grant_valid ? grant_ring : op_ring;
    stage4_slot <= grant_slot;
  end

  onehot_mux #(.WIDTH(128), .DATA_BITS(65)) u_lookup_pointer (
    .select (stage4_onehot),
    .data   (pointer_column),
    .result ({stage4_pointer, stage4_effective})
  );

  onehot_mux #(.WIDTH(128), .DATA_BITS(INTR_BITS + 1)) u_lookup_side (
    .select (stage4_onehot),
    .data   (side_column),
    .result ({stage4_interrupter, stage4_cycle})
  );

  // The granted slot is behind the effective fetch pointer by one to four TRBs. The effective slot comes with
  // the pointer from the ring's own subtractor, so that only the distance follows the 128-way select.
  assign stage4_distance = (stage4_effective == stage4_slot) ? 3'd4 : {1'b0, stage4_effective - stage4_slot};

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5_pointer <= stage4_pointer[62:3];
      stage5_offset <= {1'b0, stage4_pointer[2:0]} + (stage4_grant ? {1'b0, stage4_distance} : 4'd0);
      stage5_interrupter <= 6'(32'(stage4_ring >> LOCAL_BITS) * INTR_PER_FN) + 6'(stage4_interrupter);
      stage5_cycle <= stage4_cycle;
      stage5_bank <= stage4_slot[0];
    end
  end

  // Bank data is registered whatever the operation; the lookup ignores it unless it granted a ring.
  always_ff @(posedge clk) begin
    pipe_trb <= stage5_bank ? bank_read_data[1] : bank_read_data[0];
    pipe_trb_address <= stage5_pointer - {56'd0, stage5_offset};
    pipe_interrupter <= stage5_interrupter;
    pipe_cycle <= stage5_cycle;
  end

endmodule
