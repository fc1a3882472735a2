// Lookup pipeline stages 4 to 6, descriptor assembly, and the engine that allocates and releases rings.
module lookup #(
  parameter int NUM_FUNCTIONS = 16,
  localparam int RINGS_PER_FN = 128 / NUM_FUNCTIONS,
  localparam int GUEST_BITS = $clog2(1024 / NUM_FUNCTIONS),
  localparam int INTR_BITS = $clog2(64 / NUM_FUNCTIONS)
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                walk_active,
  input  logic                                scan_en,

  // CONFIG BUS
  input  logic                                cfg_write,
  input  logic                                cfg_read,
  input  logic [14:0]                         cfg_address,
  input  logic [31:0]                         cfg_write_data,
  output logic                                lookup_read_done,
  output logic [31:0]                         lookup_read_data,

  input  logic [NUM_FUNCTIONS-1:0]            fenced,
  input  logic [NUM_FUNCTIONS-1:0]            remap_hold,
  input  logic [NUM_FUNCTIONS-1:0]            discard_request,
  output logic [NUM_FUNCTIONS-1:0]            discard_start,

  // CYCLE 3 OPERATION
  input  logic                                grant_valid,
  input  logic                                engine_grant,
  input  logic [6:0]                          op_ring,
  input  logic [1:0]                          grant_slot,
  input  logic [3:0]                          op_function,
  input  logic [4:0]                          op_dci,
  output logic                                grant_enable,
  output logic                                round_robin_enable,
  output logic                                engine_request,
  output logic [3:0]                          engine_function,
  output logic [GUEST_BITS-1:0]               engine_guest_slot,
  output logic [4:0]                          engine_dci,
  output logic [6:0]                          engine_ring,

  // CYCLE 6 RESULTS
  input  logic                                pipe_hit,
  input  logic [255:0]                        pipe_line,
  input  logic                                slot_valid,
  input  logic [7:0]                          slot_phys_slot,
  input  logic [3:0]                          slot_phys_port,
  input  logic [127:0]                        pipe_trb,
  input  logic [63:4]                         pipe_trb_address,
  input  logic [5:0]                          pipe_interrupter,
  input  logic                                pipe_cycle,

  // RING TABLE UPDATES
  output logic                                release_valid,
  output logic [6:0]                          release_ring,
  output logic [1:0]                          release_slot,
  output logic                                cancel_valid,
  output logic [6:0]                          cancel_ring,
  output logic [1:0]                          cancel_slot,
  input  logic [127:0]                        ring_free,
  input  logic [127:0]                        ring_release_request,
  input  logic [127:0]                        ring_restart,
  input  logic [127:0]                        ring_matchable,
  input  logic [127:0][GUEST_BITS-1:0]        ring_guest_slot,
  input  logic [127:0][4:0]                   ring_dci,
  output logic                                alloc_start_valid,
  output logic [6:0]                          alloc_start_ring,
  output logic [GUEST_BITS-1:0]               alloc_start_guest_slot,
  output logic [4:0]                          alloc_start_dci,
  output logic                                alloc_activate_valid,
  output logic [6:0]                          alloc_activate_ring,
  output logic [63:4]                         alloc_activate_pointer,
  output logic                                alloc_activate_cycle,
  output logic [INTR_BITS-1:0]                alloc_activate_interrupter,
  output logic                                alloc_abort_valid,
  output logic [6:0]                          alloc_abort_ring,
  output logic                                release_start_valid,
  output logic [6:0]                          release_start_ring,
  output logic                                release_done_valid,
  output logic [6:0]                          release_done_ring,
  output logic                                engine_doorbell_valid,
  output logic [6:0]                          engine_doorbell_ring,

  // ALLOCATION REQUESTS
  input  logic                                alloc_request_valid,
  input  logic [3:0]                          alloc_request_function,
  input  logic [GUEST_BITS-1:0]               alloc_request_guest_slot,
  input  logic [4:0]                          alloc_request_dci,
  input  logic                                alloc_request_scan,
  output logic                                alloc_request_ready,

  // RESTARTS AFTER A YIELD
  output logic                                restart_push_valid,
  output logic [3:0]                          restart_push_function,
  output logic [GUEST_BITS-1:0]               restart_push_guest_slot,
  output logic [4:0]                          restart_push_dci,
  output logic                                keyed_done_valid,
  output logic                                keyed_retry_valid,
  output logic [NUM_FUNCTIONS-1:0]            scan_ring_wait,
  output logic                                release_restarting,

  // CONTEXT CACHE ENGINE
  output logic                                cache_hold,
  input  logic                                cache_idle,
  output logic                                fill_request_valid,
  output logic [3:0]                          fill_request_function,
  output logic [GUEST_BITS-1:0]               fill_request_guest_slot,
  output logic [4:0]                          fill_request_dci,
  input  logic                                fill_request_ready,
  input  logic                                fill_done_valid,
  output logic                                write_line_valid,
  output logic [255:0]                        write_line_data,
  input  logic                                write_line_ready,
  output logic [NUM_FUNCTIONS-1:0][63:10]     dcba,

  // SLOT SCAN READS
  output logic                                scan_rd_req_valid,
  input  logic                                scan_rd_req_ready,
  output logic [63:4]                         scan_rd_req_address,
  output logic [3:0]                          scan_rd_req_function,
  output logic [4:0]                          scan_rd_req_user,
  input  logic                                scan_rd_resp_valid,
  input  logic [4:0]                          scan_rd_resp_user,
  input  logic [2:0]                          scan_rd_resp_state,
  input  logic                                scan_rd_resp_error,

  // DESCRIPTOR ISSUE
  output logic                                issue_valid,
  output logic [5:0]                          issue_tag,
  output logic [63:4]                         issue_trb_address,
  output logic [5:0]                          issue_interrupter,
  output logic [3:0]                          issue_function,
  output logic [7:0]                          issue_phys_slot,
  output logic [4:0]                          issue_dci,
  input  logic [5:0]                          tag_next,
  input  logic [6:0]                          tag_free_count,
  input  logic                                tag_release,
  output logic                                desc_in_valid,
  output logic [159:0]                        desc_in_data,
  input  logic                                desc_departed,

  // FAULT
  output logic                                lookup_fault_valid,
  output logic [3:0]                          lookup_fault_function,
  output logic [2:0]                          lookup_fault_cause
);

  localparam int N = NUM_FUNCTIONS;
  localparam int R = RINGS_PER_FN;
  localparam int FUNCTION_BITS = $clog2(N);
  localparam int INTR_PER_FN = 64 / NUM_FUNCTIONS;
  localparam int DESC_CREDITS = 7;                 // entries of the descriptor port
  localparam int TAG_RESERVE = 2;                  // free tags kept for fast-path grants, one per bank

  // PIPELINE STAGES 4 TO 6
  logic                  stage4_valid;
  logic                  stage4_lookup;
  logic [6:0]            stage4_ring;
  logic [1:0]            stage4_slot;
  logic [3:0]            stage4_function;
  logic [4:0]            stage4_dci;
  logic                  stage5_valid;
  logic                  stage5_lookup;
  logic [6:0]            stage5_ring;
  logic [1:0]            stage5_slot;
  logic [3:0]            stage5_function;
  logic [4:0]            stage5_dci;
  logic                  stage6_valid;
  logic                  stage6_lookup;
  logic [6:0]            stage6_ring;
  logic [1:0]            stage6_slot;
  logic [3:0]            stage6_function;
  logic [4:0]            stage6_dci;
  logic                  cancel5;
  logic                  cancel4;
  logic                  send;

  // A miss at stage 6 cancels every younger grant of that ring still in the pipeline.
  assign cancel_valid = stage6_valid & stage6_lookup & ~pipe_hit;
  assign cancel_ring = stage6_ring;
  assign cancel_slot = stage6_slot;
  assign cancel5 = cancel_valid & stage5_valid & stage5_lookup & (stage5_ring == stage6_ring);
  assign cancel4 = cancel_valid & stage4_valid & stage4_lookup & (stage4_ring == stage6_ring);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage4_valid <= grant_valid | engine_grant;
      stage5_valid <= stage4_valid & ~cancel4;
      stage6_valid <= stage5_valid & ~cancel5;
    end
  end

  always_ff @(posedge clk) begin
    stage4_lookup <= grant_valid;
    stage4_ring <= op_ring;
    stage4_slot <= grant_slot;
    stage4_function <= op_function;
    stage4_dci <= op_dci;
    stage5_lookup <= stage4_lookup;
    stage5_ring <= stage4_ring;
    stage5_slot <= stage4_slot;
    stage5_function <= stage4_function;
    stage5_dci <= stage4_dci;
    stage6_lookup <= stage5_lookup;
    stage6_ring <= stage5_ring;
    stage6_slot <= stage5_slot;
    stage6_function <= stage5_function;
    stage6_dci <= stage5_dci;
  end

  // CYCLE 6: ASSEMBLY
  assign send = stage6_valid & stage6_lookup & pipe_hit & slot_valid;
  assign release_valid = send;
  assign release_ring = stage6_ring;
  assign release_slot = stage6_slot;

  assign issue_valid = send;
  assign issue_tag = tag_next;
  assign issue_trb_address = pipe_trb_address;
  assign issue_interrupter = pipe_interrupter;
  assign issue_function = stage6_function;
  assign issue_phys_slot = slot_phys_slot;
  assign issue_dci = stage6_dci;

  assign desc_in_valid = send;
  assign desc_in_data = {pipe_line[37:35], pipe_line[34:33], tag_next, stage6_function, slot_phys_port, stage6_dci,
                         slot_phys_slot, pipe_trb};

  // GRANT LIMITS: DESCRIPTOR PORT SPACE AND FREE TAGS
  // A credit comes back six cycles after its grant when desc_ready is high, so seven keep one grant a cycle.
  logic [2:0] credits;
  logic [2:0] credits_returned;
  logic [1:0] lookups_in_flight;
  logic       dropped;
  logic       lookup4;
  logic       lookup5;
  logic       lookup6;

  assign dropped = stage6_valid & stage6_lookup & ~send;
  assign credits_returned = 3'(desc_departed) + 3'(dropped) + 3'(cancel5) + 3'(cancel4);
  assign lookup4 = stage4_valid & stage4_lookup;
  assign lookup5 = stage5_valid & stage5_lookup;
  assign lookup6 = stage6_valid & stage6_lookup;
  assign lookups_in_flight = 2'(lookup4) + 2'(lookup5) + 2'(lookup6);
  assign grant_enable = (credits != 3'd0) & (tag_free_count > {5'd0, lookups_in_flight});

  always_ff @(posedge clk) begin
    if (reset)
      credits <= 3'(DESC_CREDITS);
    else
      credits <= credits - 3'(grant_valid) + credits_returned;
  end

  // Round-robin grants stop while no more than TAG_RESERVE tags are left beyond the lookups in flight, so a
  // fast-path ring of either bank finds a tag at its next turn. The flag is registered from the next cycle's count,
  // with the late tag hit left out, so a miss or dropped lookup only holds round-robin grants back for a cycle.
  logic [7:0] tags_unclaimed;

  assign tags_unclaimed = 8'(tag_free_count) + 8'(tag_release) - 8'(lookups_in_flight);

  always_ff @(posedge clk) begin
    if (reset)
      round_robin_enable <= 1'b1;
    else if (grant_valid)
      round_robin_enable <= tags_unclaimed > 8'(TAG_RESERVE + 1);
    else
      round_robin_enable <= tags_unclaimed > 8'(TAG_RESERVE);
  end

  // ENGINE
  typedef enum logic [3:0] {
    E_IDLE,
    E_MATCH,
    E_HOLD,
    E_REQUEST,
    E_WAIT,
    E_FILL,
    E_FILL_WAIT
  } engine_state_t;

  // A slot scan first reads the slot table entry, then the EP state of the 31 contexts in one burst of reads,
  // then steps through the endpoints that have a ring or are Running.
  typedef enum logic [1:0] {
    SCAN_CHECK,
    SCAN_READ,
    SCAN_STEP
  } scan_mode_t;

  engine_state_t           engine_state;
  logic                    engine_release;     // operation is a release, else an allocation
  logic                    engine_check;       // slot table check of a scan
  logic                    scan_active;
  scan_mode_t              scan_mode;
  logic [3:0]              scan_function;
  logic [GUEST_BITS-1:0]   scan_guest_slot;
  logic [4:0]              scan_dci;
  logic [4:0]              scan_issue_dci;
  logic [4:0]              scan_returned;
  logic [5:0]              scan_open;          // reads issued and not answered
  logic [31:0]             scan_running;       // bit 0 is never set
  logic                    stage6_engine;
  logic [FUNCTION_BITS-1:0] engine_function_index;
  logic                    engine_filled;      // the context was read from memory for this operation
  logic                    engine_fenced;      // the function was fenced since the operation started
  logic                    engine_restart;     // the released ring yielded with TRBs left
  logic                    scan_wait;          // the scan step waits for a free ring of its function

  assign stage6_engine = stage6_valid & ~stage6_lookup;
  assign release_restarting = (engine_state != E_IDLE) & engine_release & engine_restart;
  assign engine_function_index = engine_function[FUNCTION_BITS-1:0];

  // Fence and remap hold, one cycle late. They only keep new engine work from starting, and the result of a
  // started operation checks the current fence in E_WAIT, so the copy keeps the wide broadcast nets off the
  // engine's decisions.
  logic [N-1:0] fence_late;
  logic [N-1:0] hold_late;
  logic [N-1:0] blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      fence_late <= '0;
      hold_late <= '0;
    end else begin
      fence_late <= fenced;
      hold_late <= remap_hold;
    end
  end

  assign blocked = fence_late | hold_late | discard_request;

  // RELEASE PICK
  // The lowest ring asking for release is picked and registered a cycle ahead of the engine. The engine checks
  // that the ring still asks, so a doorbell that has just reached the ring keeps it. The ring key does not change
  // while the ring asks, so it is read behind the registered pick and stays off the late request path.
  // The pick runs in two levels, the lowest ring of each function beside the lowest function, so the function
  // mask and the fence enter at the short level.
  localparam int LOCAL_BITS = $clog2(R);

  logic [N-1:0]                 release_function_request;
  logic [N-1:0]                 release_function_pick;
  logic [N-1:0][LOCAL_BITS-1:0] release_local;
  logic [FUNCTION_BITS-1:0]     release_function;
  logic [LOCAL_BITS-1:0]        release_local_pick;
  logic                         release_any;
  logic [6:0]                   release_pick_ring;
  logic [127:0][GUEST_BITS+4:0] ring_key;
  logic                    release_waiting;
  logic [6:0]              release_waiting_ring;
  logic [127:0]            release_waiting_select;
  logic [GUEST_BITS+4:0]   release_waiting_key;
  logic                    release_go;

  for (genvar ring = 0; ring < 128; ring++) begin : g_release
    assign ring_key[ring] = {ring_guest_slot[ring], ring_dci[ring]};
  end

  for (genvar f = 0; f < N; f++) begin : g_release_local
    logic [R-1:0] local_pick;
    logic         local_any;

    priority_pick #(.WIDTH(R)) u_local_pick (
      .request (ring_release_request[f*R +: R]),
      .grant   (local_pick),
      .any     (local_any)
    );

    onehot_encode #(.WIDTH(R)) u_local_index (
      .onehot (local_pick),
      .index  (release_local[f])
    );

    assign release_function_request[f] = local_any & ~blocked[f] & ~fenced[f];
  end

  priority_pick #(.WIDTH(N)) u_release_pick (
    .request (release_function_request),
    .grant   (release_function_pick),
    .any     (release_any)
  );

  onehot_encode #(.WIDTH(N)) u_release_function (
    .onehot (release_function_pick),
    .index  (release_function)
  );

  onehot_mux #(.WIDTH(N), .DATA_BITS(LOCAL_BITS)) u_release_local (
    .select (release_function_pick),
    .data   (release_local),
    .result (release_local_pick)
  );

  assign release_pick_ring = 7'({release_function, release_local_pick});

  always_ff @(posedge clk) begin
    if (reset)
      release_waiting <= 1'b0;
    else
      release_waiting <= release_any;
    release_waiting_ring <= release_pick_ring;
  end

  // The request is still read live, because a fence or a doorbell may have taken it back since the pick. The
  // select is decoded from the registered ring, so the late request passes only an AND-OR.
  logic [7:0]  release_select_low;
  logic [15:0] release_select_high;

  assign release_select_low = 8'(1) << release_waiting_ring[2:0];
  assign release_select_high = 16'(1) << release_waiting_ring[6:3];

  for (genvar ring = 0; ring < 128; ring++) begin : g_release_select
    assign release_waiting_select[ring] = release_select_high[ring / 8] & release_select_low[ring % 8];
  end

  onehot_mux #(.WIDTH(128), .DATA_BITS(GUEST_BITS + 5)) u_release_key (
    .select (release_waiting_select),
    .data   (ring_key),
    .result (release_waiting_key)
  );

  assign release_go = release_waiting & (|(ring_release_request & release_waiting_select))
                    & ~blocked[32'(release_waiting_ring) / R] & ~fenced[32'(release_waiting_ring) / R];

  // CANDIDATE ENDPOINT
  // A scan step, a queued doorbell or a yielded endpoint is registered as the candidate and matched against the
  // function's rings in the next cycle (E_MATCH).
  logic                    candidate_valid;
  logic                    candidate_scan;     // candidate is a scan step, else a queued doorbell
  // Function numbers are four bits wide; with eight functions the top bit is always 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]              candidate_function;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GUEST_BITS-1:0]   candidate_guest_slot;
  logic [4:0]              candidate_dci;
  logic [R-1:0]            candidate_match;
  logic [R-1:0]            candidate_free;
  logic [R-1:0]            free_pick;
  logic                    free_any;
  logic [R-1:0]            match_pick;
  logic                    match_any;
  logic [6:0]              free_ring;
  logic [6:0]              match_ring;
  logic                    scan_blocked;
  logic                    scan_ready;

  // A step that found no free ring waits for one of its function without holding up other requests, and the
  // function lets a ring go for it. The free rings are seen a cycle late, which keeps the ring table off the
  // allocation ready. The step checks the current ones again.
  logic [N-1:0] function_free;
  logic         scan_free;

  always_ff @(posedge clk) begin
    for (int f = 0; f < N; f++)
      function_free[f] <= |ring_free[f*R +: R];
  end

  assign scan_free = function_free[scan_function[FUNCTION_BITS-1:0]];
  assign scan_blocked = blocked[scan_function[FUNCTION_BITS-1:0]];
  assign scan_ready = scan_active & (scan_mode != SCAN_READ) & ~scan_blocked & (~scan_wait | scan_free);
  assign scan_ring_wait = (scan_active & scan_wait) ? N'(1) << scan_function[FUNCTION_BITS-1:0] : '0;

  // A running scan of the released endpoint's slot that has not yet passed its DCI starts it again, so the
  // endpoint is not put aside as well
  logic scan_covers;

  assign scan_covers = scan_active & (scan_function == engine_function) & (scan_guest_slot == engine_guest_slot)
                     & ((scan_mode != SCAN_STEP) | (engine_dci >= scan_dci));

  // The candidate function is also kept one-hot, so each select line drives one column of the ring view
  logic [N-1:0] candidate_onehot;

  for (genvar i = 0; i < R; i++) begin : g_candidate
    logic [N-1:0][GUEST_BITS+6:0] column;
    logic [GUEST_BITS+6:0]        selected;

    // A ring waiting for its release still holds the endpoint here. The engine doorbell keeps the ring, where a
    // second ring would read the context before the release has written it.
    for (genvar f = 0; f < N; f++) begin : g_column
      assign column[f] = {ring_matchable[f*R + i] | ring_release_request[f*R + i], ring_free[f*R + i],
                          ring_guest_slot[f*R + i], ring_dci[f*R + i]};
    end

    onehot_mux #(.WIDTH(N), .DATA_BITS(GUEST_BITS + 7)) u_column (
      .select (candidate_onehot),
      .data   (column),
      .result (selected)
    );

    assign candidate_match[i] = selected[GUEST_BITS+6] & (selected[GUEST_BITS+4:5] == candidate_guest_slot)
                              & (selected[4:0] == candidate_dci);
    assign candidate_free[i] = selected[GUEST_BITS+5];
  end

  priority_pick #(.WIDTH(R)) u_free_pick (
    .request (candidate_free),
    .grant   (free_pick),
    .any     (free_any)
  );

  priority_pick #(.WIDTH(R)) u_match_pick (
    .request (candidate_match),
    .grant   (match_pick),
    .any     (match_any)
  );

  always_comb begin
    free_ring = 7'(32'(candidate_function[FUNCTION_BITS-1:0]) * R);
    match_ring = 7'(32'(candidate_function[FUNCTION_BITS-1:0]) * R);
    for (int i = 0; i < R; i++) begin
      if (free_pick[i])
        free_ring = 7'(32'(candidate_function[FUNCTION_BITS-1:0]) * R + i);
      if (match_pick[i])
        match_ring = 7'(32'(candidate_function[FUNCTION_BITS-1:0]) * R + i);
    end
  end

  // A scan step either finds the endpoint already served, skips one that is not Running, takes a free ring,
  // or waits for one.
  logic scan_skip;
  logic scan_issue;
  logic base_read;

  assign scan_skip = ~match_any & ~scan_running[candidate_dci];
  assign scan_issue = scan_active & (scan_mode == SCAN_READ) & (scan_issue_dci != 5'd0) & ~scan_blocked
                    & (~scan_rd_req_valid | scan_rd_req_ready) & ~base_read;
  assign scan_rd_req_function = scan_function;
  // A waiting release blocks the queued doorbell even when its ring has stopped asking, so the ready goes out
  // from registers alone.
  assign alloc_request_ready = (engine_state == E_IDLE) & ~walk_active & ~release_waiting & ~candidate_valid & ~scan_ready
                             & alloc_request_valid & (~alloc_request_scan | (~scan_active & (scan_open == 6'd0)));

  // Context fields
  logic [2:0] context_state;
  logic [9:0] context_interrupter;
  logic       context_running;
  logic       context_interrupter_ok;

  assign context_state = pipe_line[2:0];
  assign context_interrupter = pipe_line[159:150];
  assign context_running = context_state == 3'd1;
  assign context_interrupter_ok = 32'(context_interrupter) < INTR_PER_FN;

  // CONTEXT BASE READ
  // One selector serves register reads and scan addresses. A scan read waits in a cycle with a register read.
  logic [FUNCTION_BITS-1:0] base_function;
  logic [63:10]             base_selected;
  logic                     page_access;
  logic [FUNCTION_BITS-1:0] page;

  assign page = cfg_address[10 +: FUNCTION_BITS];
  assign page_access = ~cfg_address[14] & (32'(cfg_address[13:10]) < N) & (cfg_address[9:1] == 9'd1);
  assign base_read = cfg_read & page_access;
  assign base_function = base_read ? page : scan_function[FUNCTION_BITS-1:0];
  assign base_selected = dcba[base_function];

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state <= E_IDLE;
      engine_release <= 1'b0;
      engine_check <= 1'b0;
      candidate_valid <= 1'b0;
      scan_active <= 1'b0;
      scan_open <= '0;
      scan_rd_req_valid <= 1'b0;
      alloc_start_valid <= 1'b0;
      alloc_activate_valid <= 1'b0;
      alloc_abort_valid <= 1'b0;
      release_start_valid <= 1'b0;
      release_done_valid <= 1'b0;
      engine_doorbell_valid <= 1'b0;
      lookup_fault_valid <= 1'b0;
      fill_request_valid <= 1'b0;
      restart_push_valid <= 1'b0;
      keyed_done_valid <= 1'b0;
      keyed_retry_valid <= 1'b0;
      scan_wait <= 1'b0;
    end else begin
      restart_push_valid <= 1'b0;
      keyed_done_valid <= 1'b0;
      keyed_retry_valid <= 1'b0;
      alloc_start_valid <= 1'b0;
      alloc_activate_valid <= 1'b0;
      alloc_abort_valid <= 1'b0;
      release_start_valid <= 1'b0;
      release_done_valid <= 1'b0;
      engine_doorbell_valid <= 1'b0;
      lookup_fault_valid <= 1'b0;

      // Slot table entry invalid for a granted ring
      if (stage6_valid & stage6_lookup & pipe_hit & ~slot_valid) begin
        lookup_fault_valid <= 1'b1;
        lookup_fault_function <= stage6_function;
        lookup_fault_cause <= 3'd3;
      end

      if (scan_active & fence_late[scan_function[FUNCTION_BITS-1:0]])
        scan_active <= 1'b0;

      // SLOT SCAN READS
      if (scan_rd_req_ready)
        scan_rd_req_valid <= 1'b0;
      if (scan_issue) begin
        scan_rd_req_valid <= 1'b1;
        scan_rd_req_address <= {base_selected + 54'(scan_guest_slot), scan_issue_dci, 1'b0};
        scan_rd_req_user <= scan_issue_dci;
        scan_issue_dci <= scan_issue_dci + 5'd1;
      end
      scan_open <= scan_open + 6'(scan_issue) - 6'(scan_rd_resp_valid);
      if (scan_rd_resp_valid & scan_active & (scan_mode == SCAN_READ)) begin
        scan_running[scan_rd_resp_user] <= (scan_rd_resp_state == 3'd1) & ~scan_rd_resp_error;
        scan_returned <= scan_returned + 5'd1;
      end
      if (scan_active & (scan_mode == SCAN_READ) & (scan_returned == 5'd31)) begin
        scan_mode <= SCAN_STEP;
        scan_dci <= 5'd1;
      end

      case (engine_state)
        E_IDLE: begin
          if (walk_active) begin
            engine_state <= E_IDLE;
          end else if (release_go) begin
            release_start_valid <= 1'b1;
            release_start_ring <= release_waiting_ring;
            engine_release <= 1'b1;
            engine_restart <= |(ring_restart & release_waiting_select);
            engine_check <= 1'b0;
            engine_ring <= release_waiting_ring;
            engine_function <= 4'(32'(release_waiting_ring) / R);
            engine_guest_slot <= release_waiting_key[GUEST_BITS+4:5];
            engine_dci <= release_waiting_key[4:0];
            engine_state <= E_HOLD;
          end else if (candidate_valid) begin
            engine_state <= E_MATCH;
          end else if (scan_ready & (scan_mode == SCAN_CHECK)) begin
            engine_release <= 1'b0;
            engine_check <= 1'b1;
            engine_function <= scan_function;
            engine_guest_slot <= scan_guest_slot;
            engine_dci <= 5'd1;
            engine_state <= E_HOLD;
          end else if (scan_ready) begin
            scan_wait <= 1'b0;
            candidate_valid <= 1'b1;
            candidate_scan <= 1'b1;
            candidate_function <= scan_function;
            candidate_onehot <= N'(1) << scan_function[FUNCTION_BITS-1:0];
            candidate_guest_slot <= scan_guest_slot;
            candidate_dci <= scan_dci;
            engine_state <= E_MATCH;
          end else if (alloc_request_ready) begin
            if (alloc_request_scan) begin
              scan_active <= 1'b1;
              scan_wait <= 1'b0;
              scan_mode <= SCAN_CHECK;
              scan_function <= alloc_request_function;
              scan_guest_slot <= alloc_request_guest_slot;
              scan_dci <= 5'd1;
            end else begin
              candidate_valid <= 1'b1;
              candidate_scan <= 1'b0;
              candidate_function <= alloc_request_function;
              candidate_onehot <= N'(1) << alloc_request_function[FUNCTION_BITS-1:0];
              candidate_guest_slot <= alloc_request_guest_slot;
              candidate_dci <= alloc_request_dci;
              engine_state <= E_MATCH;
            end
          end
        end

        // A candidate of a fenced function is dropped, because the fence voids its queued doorbells. One whose
        // function waits for a discard walk stays the candidate, so that the walk cannot drop a line it writes.
        E_MATCH: begin
          engine_state <= E_IDLE;
          if (fence_late[candidate_function[FUNCTION_BITS-1:0]]) begin
            candidate_valid <= 1'b0;
          end else if (discard_request[candidate_function[FUNCTION_BITS-1:0]]) begin
            candidate_valid <= 1'b1;
          end else if (match_any | free_any | (candidate_scan & scan_skip)) begin
            candidate_valid <= 1'b0;
            keyed_done_valid <= ~candidate_scan;
            if (candidate_scan) begin
              if (candidate_dci == 5'd31)
                scan_active <= 1'b0;
              scan_dci <= candidate_dci + 5'd1;
              // A step that takes no ring goes straight on to the next endpoint unless a release waits
              if ((match_any | scan_skip) & (candidate_dci != 5'd31) & ~release_waiting & ~scan_blocked) begin
                candidate_valid <= 1'b1;
                candidate_dci <= candidate_dci + 5'd1;
                engine_state <= E_MATCH;
              end
            end
            if (match_any) begin
              engine_doorbell_valid <= 1'b1;
              engine_doorbell_ring <= match_ring;
            end else if (~candidate_scan | ~scan_skip) begin
              alloc_start_valid <= 1'b1;
              alloc_start_ring <= free_ring;
              alloc_start_guest_slot <= candidate_guest_slot;
              alloc_start_dci <= candidate_dci;
              engine_release <= 1'b0;
              engine_check <= 1'b0;
              engine_ring <= free_ring;
              engine_function <= candidate_function;
              engine_guest_slot <= candidate_guest_slot;
              engine_dci <= candidate_dci;
              engine_state <= E_HOLD;
            end
          end else if (candidate_scan) begin
            candidate_valid <= 1'b0;
            scan_wait <= 1'b1;
          end else begin
            // Every ring of the function was taken since the offer. The entry stays at the head of its queue or
            // the pool and is offered again, so that it does not hold the engine.
            candidate_valid <= 1'b0;
            keyed_retry_valid <= 1'b1;
          end
        end

        // Hold the cache engine so that the line found by the probe stays where it is. The late fence is enough
        // here, because E_WAIT checks the current one before anything is written.
        E_HOLD: begin
          if (fence_late[engine_function_index] | engine_fenced) begin
            alloc_abort_valid <= ~engine_release & ~engine_check;
            alloc_abort_ring <= engine_ring;
            engine_state <= E_IDLE;
          end else if (cache_idle) begin
            engine_state <= E_REQUEST;
          end
        end

        E_REQUEST: begin
          if (engine_grant)
            engine_state <= E_WAIT;
        end

        E_WAIT: begin
          if (stage6_engine) begin
            if (engine_check) begin
              // Only the slot table entry matters to the check, hit or miss
              if (~slot_valid) begin
                lookup_fault_valid <= 1'b1;
                lookup_fault_function <= engine_function;
                lookup_fault_cause <= 3'd3;
                scan_active <= 1'b0;
              end
              scan_mode <= SCAN_READ;
              scan_issue_dci <= 5'd1;
              scan_returned <= 5'd0;
              engine_state <= E_IDLE;
            end else if (fenced[engine_function_index] | engine_fenced) begin
              alloc_abort_valid <= ~engine_release;
              alloc_abort_ring <= engine_ring;
              engine_state <= E_IDLE;
            end else if (~engine_release & ~slot_valid) begin
              lookup_fault_valid <= 1'b1;
              lookup_fault_function <= engine_function;
              lookup_fault_cause <= 3'd3;
              alloc_abort_valid <= 1'b1;
              alloc_abort_ring <= engine_ring;
              engine_state <= E_IDLE;
            end else if (~pipe_hit | (~engine_release & ~engine_filled)) begin
              fill_request_valid <= 1'b1;
              engine_state <= E_FILL;
            end else if (engine_release) begin
              release_done_valid <= 1'b1;
              release_done_ring <= engine_ring;
              restart_push_valid <= engine_restart & ~scan_covers;
              restart_push_function <= engine_function;
              restart_push_guest_slot <= engine_guest_slot;
              restart_push_dci <= engine_dci;
              engine_state <= E_IDLE;
            end else if (~context_running) begin
              alloc_abort_valid <= 1'b1;
              alloc_abort_ring <= engine_ring;
              engine_state <= E_IDLE;
            end else if (~context_interrupter_ok) begin
              lookup_fault_valid <= 1'b1;
              lookup_fault_function <= engine_function;
              lookup_fault_cause <= 3'd2;
              alloc_abort_valid <= 1'b1;
              alloc_abort_ring <= engine_ring;
              engine_state <= E_IDLE;
            end else begin
              alloc_activate_valid <= 1'b1;
              alloc_activate_ring <= engine_ring;
              alloc_activate_pointer <= pipe_line[127:68];
              alloc_activate_cycle <= pipe_line[64];
              alloc_activate_interrupter <= context_interrupter[INTR_BITS-1:0];
              engine_state <= E_IDLE;
            end
          end
        end

        E_FILL: begin
          if (fill_request_ready) begin
            fill_request_valid <= 1'b0;
            engine_state <= E_FILL_WAIT;
          end
        end

        E_FILL_WAIT: begin
          if (fill_done_valid)
            engine_state <= E_HOLD;
        end

        default: engine_state <= E_IDLE;
      endcase
    end
  end

  // An allocation takes the context only from a fill of its own, so it never starts from a line cached before.
  // A fence that comes and goes while the operation waits for its fill voids it all the same.
  always_ff @(posedge clk) begin
    if (reset || engine_state == E_IDLE || engine_state == E_MATCH) begin
      engine_filled <= 1'b0;
      engine_fenced <= 1'b0;
    end else begin
      if (engine_state == E_FILL_WAIT && fill_done_valid)
        engine_filled <= 1'b1;
      if (fenced[engine_function_index])
        engine_fenced <= 1'b1;
    end
  end

  assign cache_hold = (engine_state == E_HOLD) | (engine_state == E_REQUEST) | (engine_state == E_WAIT);
  assign engine_request = engine_state == E_REQUEST;

  // RELEASED LINE
  // The line goes to the cache engine straight from stage 6, in the cycle of the release read. The hold keeps
  // the cache engine in S_IDLE from E_HOLD on, so it takes the line at once and no copy is kept here.
  assign write_line_valid = (engine_state == E_WAIT) & stage6_engine & ~engine_check & engine_release
                          & ~fenced[engine_function_index] & ~engine_fenced & pipe_hit;
  assign write_line_data = {pipe_line[255:128], pipe_trb_address, pipe_line[67:65], pipe_cycle, pipe_line[63:0]};

  always_ff @(posedge clk) begin
    if (!reset && write_line_valid)
      assert (write_line_ready) else $error("released line offered while the cache engine is busy");
  end

  assign fill_request_function = engine_function;
  assign fill_request_guest_slot = engine_guest_slot;
  assign fill_request_dci = engine_dci;

  // CONTEXT BASE REGISTERS
  // Each half of a function's base sits behind its own clock gate, so the write needs no hold multiplexer. A write
  // of either half, like a fence, discards every line of the function that is cached.
  for (genvar f = 0; f < N; f++) begin : g_dcba
    logic         low_clock;
    logic         high_clock;
    logic [31:10] low_q;
    logic [63:32] high_q;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (cfg_write & page_access & (page == FUNCTION_BITS'(f)) & ~cfg_address[0]),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (low_clock)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (cfg_write & page_access & (page == FUNCTION_BITS'(f)) & cfg_address[0]),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      if (reset)
        low_q <= '0;
      else
        low_q <= cfg_write_data[31:10];
    end

    always_ff @(posedge high_clock) begin
      if (reset)
        high_q <= '0;
      else
        high_q <= cfg_write_data;
    end

    assign dcba[f] = {high_q, low_q};
    assign discard_start[f] = (fenced[f] & ~fence_late[f]) | (cfg_write & page_access & (page == FUNCTION_BITS'(f)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_read_done <= 1'b0;
      lookup_read_data <= '0;
    end else begin
      lookup_read_done <= base_read;
      lookup_read_data <= '0;
      if (base_read)
        lookup_read_data <= cfg_address[0] ? base_selected[63:32] : {base_selected[31:10], 10'd0};
    end
  end

endmodule
