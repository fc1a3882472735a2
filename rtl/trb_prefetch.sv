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
  input  logic [63:0]                       event_space,
  input  logic [63:0]                       event_some,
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
  output logic [127:0]                      ring_wait_fill,
  output logic [127:0][GUEST_BITS-1:0]      ring_guest_slot,
  output logic [127:0][4:0]                 ring_dci,
  output logic [127:0][1:0]                 ring_read_slot,
  output logic                              drain_request,

  // DOORBELL MATCH
  input  logic                              doorbell_ring_valid,
  input  logic [6:0]                        doorbell_ring,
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
  logic [127:0][59:0]           fetch_pointer;     // bits 63:4, ahead of the rollback count
  logic [127:0][2:0]            rollback;          // TRBs to step back before the next fetch
  logic [127:0]                 cycle_state;
  logic [127:0][INTR_BITS-1:0]  interrupter;
  logic [127:0][1:0]            read_slot;
  logic [127:0][3:0][1:0]       slot_state;
  logic [127:0]                 urgent;            // on the fast path, waiting for its grant
  logic [127:0]                 urgent_new;        // joined the fast path in the last cycle
  logic [127:0]                 fast_join;
  logic [127:0]                 fast_next;
  logic                         fast_room;
  logic [127:0]                 doorbell_seen;
  logic [127:0]                 epoch;
  logic [127:0]                 empty;
  logic [127:0]                 link_wait;
  logic [127:0]                 page_wait;
  logic [127:0]                 order_wait;
  logic [127:0]                 wait_fill;
  logic [127:0][1:0]            current_out;
  logic [127:0][1:0]            stale_out;
  logic [127:0]                 need_fetch;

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

  for (genvar ring = 0; ring < 128; ring++) begin : g_decode
    assign release_hit[ring] = release_valid & (release_ring == 7'(ring));
    assign cancel_hit[ring] = cancel_valid & (cancel_ring == 7'(ring));
    assign doorbell_hit[ring] = (doorbell_ring_valid & (doorbell_ring == 7'(ring)))
                              | (engine_doorbell_valid & (engine_doorbell_ring == 7'(ring)));
    assign start_hit[ring] = alloc_start_valid & (alloc_start_ring == 7'(ring));
    assign activate_hit[ring] = alloc_activate_valid & (alloc_activate_ring == 7'(ring));
    assign abort_hit[ring] = alloc_abort_valid & (alloc_abort_ring == 7'(ring));
    assign release_start_hit[ring] = release_start_valid & (release_start_ring == 7'(ring));
    assign release_done_hit[ring] = release_done_valid & (release_done_ring == 7'(ring));
    assign fill_done_hit[ring] = fill_ring_done_valid & (fill_ring_done_ring == 7'(ring));
    assign ring_fenced[ring] = fenced[ring / R];
  end

  // REFILL BUFFER ENTRIES
  logic [3:0]         buffer_valid;
  logic [3:0][6:0]    buffer_ring;
  logic [3:0][1:0]    buffer_slot;
  logic [3:0]         buffer_epoch;
  logic [3:0][127:0]  buffer_data;

  // TRB BEAT
  logic         beat_valid;
  logic [6:0]   beat_ring;
  logic [1:0]   beat_slot;
  logic         beat_epoch;
  logic         beat_live;
  logic [5:0]   beat_type;
  logic         beat_transfer;
  logic         beat_link;
  logic         beat_mismatch;
  logic [3:0][1:0] beat_slots;
  logic [1:0]   beat_read_slot;
  logic         run0;
  logic         run1;
  logic         run2;
  logic [3:0]   beat_keep;
  logic [3:0]   beat_drop;
  logic [2:0]   beat_drop_count;
  logic         beat_followable;
  logic         beat_rollback;
  logic         beat_follow;
  logic         beat_push;
  logic         beat_malformed;
  logic         beat_fault;
  logic         beat_in_order;
  logic         beat_empty;
  logic         beat_out_of_order;
  logic         beat_link_wait;
  logic [127:0] beat_hit;
  logic [127:0] beat_done_current;
  logic [127:0] beat_done_stale;
  logic         buffer_full;
  logic [3:0]   beat_arrived;
  logic [3:0]   beat_run_slot;

  assign beat_valid = rd_resp_valid;
  assign beat_ring = rd_resp_user[8:2];
  assign beat_slot = {rd_resp_user[1], rd_resp_last};
  assign beat_epoch = rd_resp_user[0];
  assign beat_type = rd_resp_data[111:106];
  assign beat_link = beat_type == 6'd6;
  assign beat_transfer = (beat_type == 6'd1) | (beat_type == 6'd2) | (beat_type == 6'd3) | (beat_type == 6'd4)
                       | (beat_type == 6'd5) | (beat_type == 6'd8);
  assign beat_mismatch = rd_resp_data[96] != cycle_state[beat_ring];
  assign beat_slots = slot_state[beat_ring];
  assign beat_read_slot = read_slot[beat_ring];
  assign beat_live = beat_valid & (ring_state[beat_ring] == RING_ACTIVE) & (beat_epoch == epoch[beat_ring])
                   & ~ring_fenced[beat_ring];

  // The run of filled slots from the read slot is kept; every later reserved slot is dropped and fetched again.
  // A valid beat still in the refill buffer counts as filled, because it is older than the barrier.
  always_comb begin
    beat_arrived = '0;
    for (int entry = 0; entry < 4; entry++)
      if (buffer_valid[entry] && buffer_ring[entry] == beat_ring && buffer_epoch[entry] == epoch[beat_ring])
        beat_arrived[buffer_slot[entry]] = 1'b1;
    for (int k = 0; k < 4; k++)
      beat_run_slot[k] = (beat_slots[k] == SLOT_FILLED) | beat_arrived[k];
  end

  assign run0 = beat_run_slot[beat_read_slot];
  assign run1 = run0 & beat_run_slot[beat_read_slot + 2'd1];
  assign run2 = run1 & beat_run_slot[beat_read_slot + 2'd2];

  always_comb begin
    beat_keep = '0;
    beat_keep[beat_read_slot] = run0;
    beat_keep[beat_read_slot + 2'd1] = run1;
    beat_keep[beat_read_slot + 2'd2] = run2;
    beat_drop_count = '0;
    for (int k = 0; k < 4; k++) begin
      beat_drop[k] = ~beat_keep[k] & ((beat_slots[k] == SLOT_INFLIGHT) | (beat_slots[k] == SLOT_FILLED));
      beat_drop_count = beat_drop_count + {2'd0, beat_drop[k]};
    end
  end

  always_comb begin
    beat_followable = (beat_slot == beat_read_slot) & (beat_arrived == 4'd0);
    for (int k = 0; k < 4; k++)
      if (beat_slots[k] == SLOT_FILLED || beat_slots[k] == SLOT_GRANTED)
        beat_followable = 1'b0;
  end

  assign beat_follow = beat_live & ~rd_resp_error & ~beat_mismatch & beat_link & beat_followable;
  assign beat_push = beat_live & ~rd_resp_error & ~beat_mismatch & beat_transfer & ~buffer_full;
  assign beat_malformed = ~beat_mismatch & ~beat_transfer & ~beat_link;
  assign beat_fault = beat_live & ~rd_resp_error & beat_malformed & beat_in_order;
  assign beat_rollback = beat_live & (rd_resp_error | beat_mismatch | beat_malformed | (beat_link & ~beat_followable)
                                    | (beat_transfer & buffer_full));
  // The cycle check runs in ring order, so a mismatch counts as a barrier only when every slot ahead of it has
  // arrived. A mismatch that overtakes an earlier beat rolls the ring back without marking it empty, and the ring
  // then fetches one read at a time until its next barrier, so that barrier is seen in order.
  // A malformed type faults the function only in ring order too. A fetch may run past a Link that has not yet
  // returned, and the word beyond it is not part of the ring, so a malformed beat that overtakes an earlier one
  // is handled like an early mismatch.
  assign beat_in_order = (beat_slot == beat_read_slot) | (run0 & (beat_slot == beat_read_slot + 2'd1))
                       | (run1 & (beat_slot == beat_read_slot + 2'd2)) | (run2 & (beat_slot == beat_read_slot + 2'd3));
  assign beat_empty = beat_live & ~rd_resp_error & beat_mismatch & beat_in_order & ~doorbell_seen[beat_ring];
  assign beat_out_of_order = beat_live & ~rd_resp_error & (beat_mismatch | beat_malformed) & ~beat_in_order;
  assign beat_link_wait = beat_live & ~rd_resp_error & ~beat_mismatch & beat_link & ~beat_followable;

  for (genvar ring = 0; ring < 128; ring++) begin : g_beat
    assign beat_hit[ring] = beat_valid & (beat_ring == 7'(ring));
    assign beat_done_current[ring] = beat_hit[ring] & rd_resp_last & (beat_epoch == epoch[ring]);
    assign beat_done_stale[ring] = beat_hit[ring] & rd_resp_last & (beat_epoch != epoch[ring]);
  end

  // REFILL WRITE BUFFER
  logic [3:0]         buffer_free_pick;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               buffer_free_any;            // the buffer is never full when a beat is pushed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][3:0]    bank_pick;
  logic [1:0]         bank_pick_any;
  logic [1:0]         bank_writable;
  logic [1:0][6:0]    commit_ring;
  logic [1:0][1:0]    commit_slot;
  logic [1:0]         commit_live;
  logic [1:0][127:0]  commit_data;
  logic [1:0][127:0]  commit_hit;

  assign buffer_full = &buffer_valid;

  // NEXT TRB LANDING
  // A next TRB that sits in the refill buffer, or arrives on R in this cycle, counts as held for the fast path. Its
  // bank write follows within two cycles, and a doorbell behind it would otherwise wait for the round-robin.
  logic [3:0] entry_next;
  logic       doorbell_landing;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry_next
    assign entry_next[entry] = buffer_valid[entry] & (buffer_slot[entry] == read_slot[buffer_ring[entry]])
                             & (buffer_epoch[entry] == epoch[buffer_ring[entry]]);
  end

  always_comb begin
    doorbell_landing = beat_push & (beat_ring == doorbell_ring) & (beat_slot == beat_read_slot);
    for (int entry = 0; entry < 4; entry++)
      if (entry_next[entry] && buffer_ring[entry] == doorbell_ring)
        doorbell_landing = 1'b1;
  end

  priority_pick #(.WIDTH(4)) u_buffer_free (
    .request (~buffer_valid),
    .grant   (buffer_free_pick),
    .any     (buffer_free_any)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_pick
    logic [3:0] bank_request;
    logic [3:0] commit_epoch_column;

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      assign bank_request[entry] = buffer_valid[entry] & (buffer_slot[entry][0] == 1'(bank));
      assign commit_epoch_column[entry] = bank_pick[bank][entry] & buffer_epoch[entry];
    end

    priority_pick #(.WIDTH(4)) u_pick (
      .request (bank_request),
      .grant   (bank_pick[bank]),
      .any     (bank_pick_any[bank])
    );

    onehot_mux #(.WIDTH(4), .DATA_BITS(7 + 2 + 128)) u_commit (
      .select (bank_pick[bank]),
      .data   ({buffer_ring[3], buffer_slot[3], buffer_data[3], buffer_ring[2], buffer_slot[2], buffer_data[2],
                buffer_ring[1], buffer_slot[1], buffer_data[1], buffer_ring[0], buffer_slot[0], buffer_data[0]}),
      .result ({commit_ring[bank], commit_slot[bank], commit_data[bank]})
    );

    // A bank is read only when the grant of this cycle names it
    assign bank_writable[bank] = ~(grant_valid & (grant_slot[0] == 1'(bank)));
    assign commit_live[bank] = bank_pick_any[bank] & bank_writable[bank]
                             & (ring_state[commit_ring[bank]] == RING_ACTIVE)
                             & ((|commit_epoch_column) == epoch[commit_ring[bank]])
                             & (slot_state[commit_ring[bank]][commit_slot[bank]] == SLOT_INFLIGHT)
                             & ~ring_fenced[commit_ring[bank]];

    for (genvar ring = 0; ring < 128; ring++) begin : g_hit
      assign commit_hit[bank][ring] = commit_live[bank] & (commit_ring[bank] == 7'(ring));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if ((bank_pick[0][entry] & bank_writable[0]) | (bank_pick[1][entry] & bank_writable[1]))
          buffer_valid[entry] <= 1'b0;
        if (beat_push & buffer_free_pick[entry])
          buffer_valid[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (beat_push & buffer_free_pick[entry]) begin
        buffer_ring[entry] <= beat_ring;
        buffer_slot[entry] <= beat_slot;
        buffer_epoch[entry] <= beat_epoch;
        buffer_data[entry] <= rd_resp_data;
      end else if (beat_rollback && buffer_ring[entry] == beat_ring && buffer_epoch[entry] == epoch[beat_ring]
                   && beat_keep[buffer_slot[entry]]) begin
        // Kept beats move to the new epoch with their ring
        buffer_epoch[entry] <= ~epoch[beat_ring];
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
  logic         stage_valid;
  logic [127:0] stage_onehot;
  logic [6:0]   stage_ring;
  logic [127:0] need_now;

  rotate_pick #(.WIDTH(128)) u_fetch_pick (
    .request    (need_fetch & ~(stage_valid ? stage_onehot : 128'd0)),
    .start_mask (fetch_start),
    .grant      (fetch_pick),
    .any        (fetch_pick_any)
  );

  prefix_or #(.WIDTH(128)) u_fetch_prefix (
    .value  (fetch_pick),
    .result (fetch_pick_prefix)
  );

  // FETCH COMMIT
  logic         request_free;
  logic         stage_need;
  logic [62:0]  stage_pointer;
  logic [59:0]  fetch_address;
  logic         fetch_pair;
  logic [59:0]  fetch_next;
  logic         fetch_commit;
  logic         fetch_page_end;
  logic [127:0] commit_onehot;
  logic [127:0][62:0] pointer_column;

  for (genvar ring = 0; ring < 128; ring++) begin : g_pointer_column
    assign pointer_column[ring] = {fetch_pointer[ring], rollback[ring]};
  end

  onehot_mux #(.WIDTH(128), .DATA_BITS(63)) u_stage_pointer (
    .select (stage_onehot),
    .data   (pointer_column),
    .result (stage_pointer)
  );

  assign request_free = ~rd_req_valid | rd_req_ready;
  assign stage_need = |(stage_onehot & need_now);
  assign fetch_address = stage_pointer[62:3] - {57'd0, stage_pointer[2:0]};
  assign fetch_pair = ~fetch_address[0];
  assign fetch_next = fetch_address + (fetch_pair ? 60'd2 : 60'd1);
  assign fetch_page_end = fetch_pair ? (fetch_address[7:0] == 8'hFE) : (fetch_address[7:0] == 8'hFF);
  // A beat of the same ring in this cycle may roll the ring back, so its fetch waits a cycle.
  assign fetch_commit = stage_valid & stage_need & request_free & ~(beat_valid & (beat_ring == stage_ring));
  assign commit_onehot = fetch_commit ? stage_onehot : 128'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      fetch_start <= '1;
    end else begin
      if (~stage_valid | fetch_commit | ~stage_need) begin
        stage_valid <= fetch_pick_any;
        if (fetch_pick_any)
          fetch_start <= fetch_pick[127] ? '1 : (fetch_pick_prefix & ~fetch_pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~stage_valid | fetch_commit | ~stage_need) begin
      stage_onehot <= fetch_pick;
    end
  end

  onehot_encode #(.WIDTH(128)) u_stage_ring (
    .onehot (stage_onehot),
    .index  (stage_ring)
  );

  // READ REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      rd_req_valid <= 1'b0;
    else if (request_free)
      rd_req_valid <= fetch_commit;
  end

  // The beat slot is {user bit 1, last}: pairs start at an even slot, single fetches only at an odd one.
  always_ff @(posedge clk) begin
    if (fetch_commit) begin
      rd_req_address <= fetch_address;
      rd_req_two_beats <= fetch_pair;
      rd_req_function <= 4'(32'(stage_ring) >> LOCAL_BITS);
      rd_req_user <= {1'b0, stage_ring, fetch_address[1], epoch[stage_ring]};
    end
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

  // FAST PATH ORDER
  // Rings that doorbells put on the fast path are kept oldest first. In each cycle the oldest one that the next
  // cycle can grant is registered, so the arbiter grants fast-path rings in doorbell order. A ring that joined in
  // the last cycle is not in that pick yet and is granted when no older ring is.
  localparam int FAST_DEPTH = 4;

  logic [FAST_DEPTH-1:0]       fast_valid;
  logic [FAST_DEPTH-1:0][6:0]  fast_ring;
  logic                        join_valid;
  logic [6:0]                  join_ring;
  logic                        join_live;
  logic [FAST_DEPTH-1:0]       fast_keep;
  logic [FAST_DEPTH:0]         fast_candidate;
  logic [FAST_DEPTH:0][6:0]    fast_candidate_ring;
  logic [FAST_DEPTH:0]         fast_pick;
  logic                        fast_pick_any;
  logic [6:0]                  fast_pick_ring;
  logic [127:0]                fast_top;
  logic                        fast_top_any;
  logic [2:0]                  fast_count;

  // The doorbell of the last cycle joined when its ring is marked new
  assign join_live = join_valid & urgent_new[join_ring];

  always_comb begin
    fast_count = '0;
    for (int entry = 0; entry < FAST_DEPTH; entry++) begin
      fast_keep[entry] = fast_valid[entry] & urgent[fast_ring[entry]];
      fast_candidate[entry] = fast_keep[entry] & fast_next[fast_ring[entry]];
      fast_candidate_ring[entry] = fast_ring[entry];
      fast_count = fast_count + 3'(fast_valid[entry]);
    end
    fast_candidate[FAST_DEPTH] = join_live & fast_next[join_ring];
    fast_candidate_ring[FAST_DEPTH] = join_ring;
  end

  // A join needs room for itself and for the one still waiting to enter
  assign fast_room = (32'(fast_count) + 32'(join_valid)) < FAST_DEPTH;

  priority_pick #(.WIDTH(FAST_DEPTH + 1)) u_fast_pick (
    .request (fast_candidate),
    .grant   (fast_pick),
    .any     (fast_pick_any)
  );

  onehot_mux #(.WIDTH(FAST_DEPTH + 1), .DATA_BITS(7)) u_fast_pick_ring (
    .select (fast_pick),
    .data   (fast_candidate_ring),
    .result (fast_pick_ring)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fast_top <= '0;
      fast_top_any <= 1'b0;
      join_valid <= 1'b0;
      fast_valid <= '0;
    end else begin
      fast_top <= fast_pick_any ? (128'd1 << fast_pick_ring) : 128'd0;
      fast_top_any <= fast_pick_any;
      join_valid <= doorbell_ring_valid;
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
    logic [1:0]            read_next;
    logic                  rollback_hit;
    logic                  follow_hit;
    logic                  flip;
    logic                  fence_drop;
    logic [1:0]            current_next;
    logic [1:0]            stale_next;
    logic                  wait_fill_next;
    logic                  filled_here;
    logic                  filled_after;
    logic [1:0]            effective_slot;
    logic                  drained;
    logic [5:0]            event_index;
    logic                  space_ok;
    logic                  pointer_enable;
    logic                  pointer_clock;
    logic                  key_enable;
    logic                  key_clock;
    logic [59:0]           pointer_q;
    logic [2:0]            rollback_q;
    logic [GUEST_BITS-1:0] guest_q;
    logic [4:0]            dci_q;
    logic [INTR_BITS-1:0]  interrupter_q;

    assign rollback_hit = beat_rollback & beat_hit[ring];
    assign follow_hit = beat_follow & beat_hit[ring];
    assign fence_drop = ring_fenced[ring] & ((ring_state[ring] != RING_FREE) | (current_out[ring] != 2'd0));
    assign flip = rollback_hit | follow_hit | (fence_drop & (current_out[ring] != 2'd0));

    // SLOT STATES WITHOUT THE GRANT
    always_comb begin
      slots_next = slot_state[ring];
      for (int k = 0; k < 4; k++) begin
        if (release_hit[ring] && release_slot == 2'(k) && slot_state[ring][k] == SLOT_GRANTED)
          slots_next[k] = SLOT_EMPTY;
        if (cancel_hit[ring] && slot_state[ring][k] == SLOT_GRANTED)
          slots_next[k] = SLOT_FILLED;
        if ((commit_hit[0][ring] && commit_slot[0] == 2'(k)) || (commit_hit[1][ring] && commit_slot[1] == 2'(k)))
          slots_next[k] = SLOT_FILLED;
        if (commit_onehot[ring] && (fetch_address[1:0] == 2'(k) || (fetch_pair && (fetch_address[1:0] + 2'd1) == 2'(k))))
          slots_next[k] = SLOT_INFLIGHT;
        if (rollback_hit && beat_drop[k])
          slots_next[k] = SLOT_EMPTY;
        if (follow_hit && slot_state[ring][k] != SLOT_GRANTED)
          slots_next[k] = SLOT_EMPTY;
        if (ring_fenced[ring] || start_hit[ring] || activate_hit[ring])
          slots_next[k] = SLOT_EMPTY;
      end
    end

    always_comb begin
      read_next = read_slot[ring];
      if (cancel_hit[ring])
        read_next = cancel_slot;
      if (follow_hit)
        read_next = rd_resp_data[5:4];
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
        stale_next = stale_out[ring] - 2'(beat_done_stale[ring]) + current_out[ring] - 2'(beat_done_current[ring]);
        current_next = 2'd0;
      end else begin
        stale_next = stale_out[ring] - 2'(beat_done_stale[ring]);
        current_next = current_out[ring] - 2'(beat_done_current[ring]) + 2'(commit_onehot[ring]);
      end
    end

    assign wait_fill_next = (wait_fill[ring] | cancel_hit[ring]) & ~fill_done_hit[ring] & ~activate_hit[ring]
                          & (state_next == RING_ACTIVE);

    // ELIGIBILITY FOR THE NEXT CYCLE
    assign space_ok = event_space[event_index] | (event_some[event_index] & scarce_next);

    assign event_index = 6'((ring / R) * INTR_PER_FN) + 6'(interrupter[ring]);
    assign filled_here = (slots_next[read_next] == SLOT_FILLED) & (read_next[0] == ~phase);
    assign filled_after = slots_next[read_next + 2'd1] == SLOT_FILLED;

    always_ff @(posedge clk) begin
      if (reset)
        ring_eligible[ring] <= 1'b0;
      else
        ring_eligible[ring] <= (state_next == RING_ACTIVE) & ~wait_fill_next & ~ring_fenced[ring]
                             & space_ok & (grant_onehot[ring] ? filled_after : filled_here);
    end

    // FETCH NEED
    assign effective_slot = fetch_pointer[ring][1:0] - rollback[ring][1:0];

    always_comb begin
      drained = 1'b1;
      for (int k = 0; k < 4; k++)
        if (slot_state[ring][k] != SLOT_EMPTY)
          drained = 1'b0;
    end

    assign need_now[ring] = (ring_state[ring] == RING_ACTIVE) & ~empty[ring] & ~page_wait[ring] & ~ring_fenced[ring]
                          & (stale_out[ring] == 2'd0) & (current_out[ring] != 2'd3) & (~link_wait[ring] | drained)
                          & (~order_wait[ring] | (current_out[ring] == 2'd0))
                          & (slot_state[ring][effective_slot] == SLOT_EMPTY)
                          & (effective_slot[0] | (slot_state[ring][effective_slot + 2'd1] == SLOT_EMPTY));

    assign ring_release_request[ring] = (ring_state[ring] == RING_ACTIVE) & empty[ring] & drained
                                      & (current_out[ring] == 2'd0) & ~ring_fenced[ring];
    assign ring_free[ring] = (ring_state[ring] == RING_FREE) & (current_out[ring] == 2'd0) & (stale_out[ring] == 2'd0);
    assign ring_matchable[ring] = (ring_state[ring] == RING_ALLOC) | (ring_state[ring] == RING_ACTIVE);
    assign ring_wait_fill[ring] = wait_fill[ring];
    assign ring_read_slot[ring] = read_slot[ring];
    assign ring_urgent[ring] = fast_top[ring] | (urgent_new[ring] & ~fast_top_any);

    // Only a doorbell from the FIFO that finds the next TRB of its ring held joins the fast path
    assign fast_join[ring] = doorbell_ring_valid & (doorbell_ring == 7'(ring)) & (ring_state[ring] == RING_ACTIVE)
                           & ~urgent[ring] & ~wait_fill[ring] & fast_room
                           & ((slot_state[ring][read_slot[ring]] == SLOT_FILLED)
                            | ((slot_state[ring][read_slot[ring]] == SLOT_INFLIGHT) & doorbell_landing));

    // A fast-path ring that the next cycle can grant, from this cycle's flops
    assign fast_next[ring] = urgent[ring] & (read_slot[ring][0] == ~phase) & (ring_state[ring] == RING_ACTIVE)
                           & (slot_state[ring][read_slot[ring]] == SLOT_FILLED) & ~wait_fill[ring] & ~ring_fenced[ring]
                           & space_ok;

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
        doorbell_seen[ring] <= 1'b0;
        empty[ring] <= 1'b0;
        link_wait[ring] <= 1'b0;
        page_wait[ring] <= 1'b0;
        order_wait[ring] <= 1'b0;
        wait_fill[ring] <= 1'b0;
        need_fetch[ring] <= 1'b0;
        cycle_state[ring] <= 1'b0;
      end else begin
        ring_state[ring] <= state_next;
        slot_state[ring] <= slots_next;
        read_slot[ring] <= grant_onehot[ring] ? read_next + 2'd1 : read_next;
        for (int k = 0; k < 4; k++)
          if (grant_onehot[ring] && read_next == 2'(k))
            slot_state[ring][k] <= SLOT_GRANTED;
        current_out[ring] <= current_next;
        stale_out[ring] <= stale_next;
        wait_fill[ring] <= wait_fill_next;
        need_fetch[ring] <= need_now[ring] & ~commit_onehot[ring];

        if (flip)
          epoch[ring] <= ~epoch[ring];

        urgent_new[ring] <= fast_join[ring] & ~grant_onehot[ring];
        if (grant_onehot[ring] | (state_next != RING_ACTIVE) | cancel_hit[ring])
          urgent[ring] <= 1'b0;
        else if (fast_join[ring])
          urgent[ring] <= 1'b1;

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
        else if (beat_live & beat_hit[ring] & (beat_mismatch | rd_resp_last))
          order_wait[ring] <= 1'b0;

        if (activate_hit[ring] | follow_hit | rollback_hit)
          page_wait[ring] <= 1'b0;
        else if (commit_onehot[ring] & fetch_page_end)
          page_wait[ring] <= 1'b1;
        else if (beat_push & beat_hit[ring] & (beat_slot == 2'd3))
          page_wait[ring] <= 1'b0;

        if (activate_hit[ring])
          cycle_state[ring] <= alloc_activate_cycle;
        else if (follow_hit)
          cycle_state[ring] <= cycle_state[ring] ^ rd_resp_data[97];
      end
    end

    // FETCH POINTER, GATED PER RING
    assign pointer_enable = activate_hit[ring] | follow_hit | rollback_hit | commit_onehot[ring];

    clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (pointer_enable),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
      if (reset) begin
        pointer_q <= '0;
        rollback_q <= '0;
      end else if (activate_hit[ring]) begin
        pointer_q <= alloc_activate_pointer;
        rollback_q <= '0;
      end else if (follow_hit) begin
        pointer_q <= rd_resp_data[63:4];
        rollback_q <= '0;
      end else if (rollback_hit) begin
        rollback_q <= rollback_q + beat_drop_count;
      end else if (commit_onehot[ring]) begin
        pointer_q <= fetch_next;
        rollback_q <= '0;
      end
    end

    assign fetch_pointer[ring] = pointer_q;
    assign rollback[ring] = rollback_q;

    // RING KEY, GATED PER RING
    assign key_enable = start_hit[ring] | activate_hit[ring];

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_enable),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (key_clock)
    );

    always_ff @(posedge key_clock) begin
      if (reset) begin
        guest_q <= '0;
        dci_q <= '0;
        interrupter_q <= '0;
      end else if (start_hit[ring]) begin
        guest_q <= alloc_start_guest_slot;
        dci_q <= alloc_start_dci;
      end else if (activate_hit[ring]) begin
        interrupter_q <= alloc_activate_interrupter;
      end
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
      prefetch_fault_function <= 4'(beat_ring >> LOCAL_BITS);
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

  for (genvar ring = 0; ring < 128; ring++) begin : g_op_decode
    assign op_onehot[ring] = engine_grant & (op_ring == 7'(ring));
    assign side_column[ring] = {interrupter[ring], cycle_state[ring]};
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

  onehot_mux #(.WIDTH(128), .DATA_BITS(63)) u_lookup_pointer (
    .select (stage4_onehot),
    .data   (pointer_column),
    .result (stage4_pointer)
  );

  onehot_mux #(.WIDTH(128), .DATA_BITS(INTR_BITS + 1)) u_lookup_side (
    .select (stage4_onehot),
    .data   (side_column),
    .result ({stage4_interrupter, stage4_cycle})
  );

  // The granted slot is behind the effective fetch pointer by one to four TRBs.
  assign stage4_effective = stage4_pointer[4:3] - stage4_pointer[1:0];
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
