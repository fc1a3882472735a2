// One-cycle grant of a ring or a pipeline bubble, weighted round-robin among functions, fence and fault state.
module arbiter
  import xhci_pkg::context_scramble;
#(
  parameter int NUM_FUNCTIONS = 16,
  localparam int RINGS_PER_FN = 128 / NUM_FUNCTIONS,
  localparam int GUEST_BITS = $clog2(1024 / NUM_FUNCTIONS)
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    walk_active,

  // CONFIG BUS
  input  logic                                    cfg_write,
  input  logic                                    cfg_read,
  input  logic [14:0]                             cfg_address,
  // Only the low bits of a config write matter to this unit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                             cfg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                    arbiter_read_done,
  output logic [31:0]                             arbiter_read_data,

  // FAULTS
  input  logic                                    fault_valid,
  input  logic [3:0]                              fault_function,
  input  logic [2:0]                              fault_cause,
  input  logic                                    lookup_fault_valid,
  input  logic [3:0]                              lookup_fault_function,
  input  logic [2:0]                              lookup_fault_cause,
  input  logic                                    prefetch_fault_valid,
  input  logic [3:0]                              prefetch_fault_function,
  input  logic [2:0]                              prefetch_fault_cause,
  output logic [NUM_FUNCTIONS-1:0]                fenced,
  output logic [NUM_FUNCTIONS-1:0]                fenced_next,

  // RING STATE
  input  logic [127:0]                            ring_eligible,
  input  logic [127:0]                            ring_urgent,
  input  logic [127:0][GUEST_BITS-1:0]            ring_guest_slot,
  input  logic [127:0][4:0]                       ring_dci,
  input  logic [127:0][1:0]                       ring_read_slot,
  input  logic                                    cancel_valid,
  input  logic [6:0]                              cancel_ring,
  input  logic [NUM_FUNCTIONS-1:0]                remap_hold_next,
  output logic [NUM_FUNCTIONS-1:0]                function_open_next,
  input  logic                                    grant_enable,
  input  logic                                    round_robin_enable,

  // BUBBLE REQUESTS
  input  logic                                    engine_request,
  input  logic [3:0]                              engine_function,
  input  logic [GUEST_BITS-1:0]                   engine_guest_slot,
  input  logic [4:0]                              engine_dci,
  input  logic [6:0]                              engine_ring,
  input  logic                                    cache_request,
  input  logic                                    remap_request,
  input  logic                                    drain_request,

  // CYCLE 3 OPERATION
  output logic                                    phase,
  output logic                                    grant_valid,
  output logic [6:0]                              grant_ring,
  output logic [127:0]                            grant_onehot,
  output logic [1:0]                              grant_slot,
  output logic                                    engine_grant,
  output logic                                    cache_grant,
  output logic                                    remap_grant,
  output logic [3:0]                              op_function,
  output logic [GUEST_BITS-1:0]                   op_guest_slot,
  output logic [4:0]                              op_dci,
  output logic [5:0]                              op_set,
  output logic [6:0]                              op_ring
);

  localparam int N = NUM_FUNCTIONS;
  localparam int R = RINGS_PER_FN;
  localparam int FUNCTION_BITS = $clog2(N);
  localparam int KEY_BITS = GUEST_BITS + 5 + 2;

  // REGISTERS
  logic [N-1:0][3:0]   weight;
  logic [N-1:0][2:0]   cause;
  logic [N-1:0][4:0]   used;
  logic [N-1:0]        has_credit;
  logic [N-1:0]        start_inclusive;   // functions at and above the last normal grant
  logic [N-1:0]        start_exclusive;   // functions above the last normal grant
  logic [N-1:0][R-1:0] ring_start;

  // MISS OF THIS CYCLE
  // The ring that misses at stage 6 is not masked ahead of the picks. A grant that falls on it is dropped at the
  // end of the cycle instead, so the late tag hit only gates the grant outputs.
  logic [127:0] cancel_mask;

  for (genvar ring = 0; ring < 128; ring++) begin : g_cancel
    assign cancel_mask[ring] = cancel_valid & (cancel_ring == 7'(ring));
  end

  // PER-FUNCTION PICKS
  // Each function's pick carries the whole cycle 4 operation word of its ring, context set included. The set is a
  // function of the ring's registered key only, so it is worked out beside the picks, and after the function
  // grant one AND-OR selects the word.
  localparam int LOCAL_BITS = $clog2(R);
  localparam int PICK_BITS = KEY_BITS + LOCAL_BITS;
  localparam int WORD_BITS = 6 + 4 + KEY_BITS + 7;

  logic [N-1:0]                any_normal;
  logic [N-1:0]                any_urgent;
  logic [N-1:0][R-1:0]         local_normal;
  logic [N-1:0][R-1:0]         local_pick;
  logic [N-1:0][WORD_BITS-1:0] function_word;
  logic [N-1:0]                pick_cancelled;

  for (genvar f = 0; f < N; f++) begin : g_function
    logic [R-1:0]                request;
    logic [R-1:0]                urgent_request;
    logic [R-1:0]                local_urgent;
    logic                        normal_found;
    logic                        urgent_found;
    logic [R-1:0][PICK_BITS-1:0] ring_key;
    logic [PICK_BITS-1:0]        key_pick;
    logic [GUEST_BITS-1:0]       pick_guest_slot;
    logic [4:0]                  pick_dci;
    logic [5:0]                  pick_set;

    // Fenced and held functions are already masked in the eligibility flops, from their next state
    assign request = ring_eligible[f*R +: R];
    assign urgent_request = request & ring_urgent[f*R +: R];

    rotate_pick #(.WIDTH(R)) u_normal (
      .request    (request),
      .start_mask (ring_start[f]),
      .grant      (local_normal[f]),
      .any        (normal_found)
    );

    priority_pick #(.WIDTH(R)) u_urgent (
      .request (urgent_request),
      .grant   (local_urgent),
      .any     (urgent_found)
    );

    assign any_normal[f] = normal_found;
    assign any_urgent[f] = urgent_found;

    // An open function with a fast-path ring is granted only for that ring, so one key select serves both levels.
    assign local_pick[f] = urgent_found ? local_urgent : local_normal[f];

    for (genvar i = 0; i < R; i++) begin : g_key
      assign ring_key[i] = {ring_guest_slot[f*R + i], ring_dci[f*R + i], ring_read_slot[f*R + i], LOCAL_BITS'(i)};
    end

    onehot_mux #(.WIDTH(R), .DATA_BITS(PICK_BITS)) u_key (
      .select (local_pick[f]),
      .data   (ring_key),
      .result (key_pick)
    );

    assign pick_guest_slot = key_pick[PICK_BITS-1 -: GUEST_BITS];
    assign pick_dci = key_pick[LOCAL_BITS + 2 +: 5];
    assign pick_set = pick_guest_slot[5:0] ^ {pick_dci, 1'b0} ^ context_scramble(4'(f));
    assign function_word[f] = {pick_set, 4'(f), key_pick[PICK_BITS-1:LOCAL_BITS],
                               7'(f * R) | 7'(key_pick[LOCAL_BITS-1:0])};

    assign pick_cancelled[f] = |(local_pick[f] & cancel_mask[f*R +: R]);
  end

  // FUNCTION LEVEL
  // The rotation start masks are kept in flops rather than derived from the last granted function, so the
  // function picks start from local flops.
  logic [N-1:0] urgent_function;
  logic [N-1:0] credit_function;
  logic [N-1:0] round_function;
  logic         urgent_found_any;
  logic         credit_found_any;
  logic         normal_found_any;

  rotate_pick #(.WIDTH(N)) u_urgent_function (
    .request    (any_urgent),
    .start_mask (start_inclusive),
    .grant      (urgent_function),
    .any        (urgent_found_any)
  );

  rotate_pick #(.WIDTH(N)) u_credit_function (
    .request    (any_normal & has_credit),
    .start_mask (start_inclusive),
    .grant      (credit_function),
    .any        (credit_found_any)
  );

  rotate_pick #(.WIDTH(N)) u_round_function (
    .request    (any_normal),
    .start_mask (start_exclusive),
    .grant      (round_function),
    .any        (normal_found_any)
  );

  // DECISION
  logic         grant_possible;
  logic         bubble_request;
  logic         take_urgent;
  logic         take_normal;
  logic         new_round;
  logic         bubble;
  logic [N-1:0] normal_function;
  logic [N-1:0] function_grant;

  assign grant_possible = grant_enable & ~walk_active;
  assign bubble_request = remap_request | cache_request | engine_request | drain_request;
  assign take_urgent = grant_possible & urgent_found_any;
  assign bubble = ~walk_active & ~take_urgent & bubble_request;
  assign take_normal = grant_possible & round_robin_enable & ~urgent_found_any & ~bubble_request & normal_found_any;
  assign new_round = take_normal & ~credit_found_any;

  assign remap_grant = bubble & remap_request;
  assign cache_grant = bubble & ~remap_request & cache_request;
  assign engine_grant = bubble & ~remap_request & ~cache_request & engine_request;

  assign normal_function = credit_found_any ? credit_function : round_function;
  assign function_grant = ({N{take_urgent}} & urgent_function) | ({N{take_normal}} & normal_function);

  for (genvar f = 0; f < N; f++) begin : g_grant
    assign grant_onehot[f*R +: R] = {R{function_grant[f]}} & local_pick[f] & ~cancel_mask[f*R +: R];
  end

  assign grant_valid = |(function_grant & ~pick_cancelled);

  // CYCLE 4 OPERATION WORD
  // The engine's word joins the same AND-OR as the function words, so each unit registers its SRAM address from
  // the operation bus with no logic behind the grant.
  logic [WORD_BITS-1:0] engine_word;
  logic [WORD_BITS-1:0] operation;

  assign engine_word = {engine_guest_slot[5:0] ^ {engine_dci, 1'b0} ^ context_scramble(engine_function),
                        engine_function, engine_guest_slot, engine_dci, 2'd0, engine_ring};

  onehot_mux #(.WIDTH(N + 1), .DATA_BITS(WORD_BITS)) u_operation (
    .select ({engine_grant, function_grant}),
    .data   ({engine_word, function_word}),
    .result (operation)
  );

  assign {op_set, op_function, op_guest_slot, op_dci, grant_slot, op_ring} = operation;

  // The prefetch bank address takes the granted ring without the engine term
  logic [N-1:0][6:0] function_ring;

  for (genvar f = 0; f < N; f++) begin : g_function_ring
    assign function_ring[f] = function_word[f][6:0];
  end

  onehot_mux #(.WIDTH(N), .DATA_BITS(7)) u_grant_ring (
    .select (function_grant),
    .data   (function_ring),
    .result (grant_ring)
  );

  // ROUND-ROBIN STATE
  logic [N-1:0] credit_prefix;
  logic [N-1:0] round_prefix;
  logic [N-1:0] normal_prefix;

  prefix_or #(.WIDTH(N)) u_credit_prefix (
    .value  (credit_function),
    .result (credit_prefix)
  );

  prefix_or #(.WIDTH(N)) u_round_prefix (
    .value  (round_function),
    .result (round_prefix)
  );

  assign normal_prefix = credit_found_any ? credit_prefix : round_prefix;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      start_inclusive <= '1;
      start_exclusive <= '1;
    end else begin
      phase <= ~phase;
      if (take_normal) begin
        start_inclusive <= normal_prefix;
        start_exclusive <= normal_function[N-1] ? '1 : normal_prefix & ~normal_function;
      end
    end
  end

  for (genvar f = 0; f < N; f++) begin : g_pointer
    logic [R-1:0] above;

    always_comb begin
      above = '0;
      for (int j = 0; j < R; j++)
        for (int k = 0; k < j; k++)
          above[j] = above[j] | local_normal[f][k];
    end

    always_ff @(posedge clk) begin
      if (reset)
        ring_start[f] <= '1;
      else if (take_normal & function_grant[f])
        ring_start[f] <= (above == '0) ? '1 : above;
    end
  end

  // WEIGHT CREDITS
  // Every outcome is prepared from the flops, and the late grant and new round only select among them.
  logic [N-1:0][4:0] used_up;
  logic [N-1:0]      credit_up;
  logic [N-1:0]      credit_keep;
  logic [N-1:0]      credit_new;

  for (genvar f = 0; f < N; f++) begin : g_credit
    assign used_up[f] = (used[f] == 5'd31) ? 5'd31 : used[f] + 5'd1;
    assign credit_up[f] = used[f] < {1'b0, weight[f]};
    assign credit_keep[f] = used[f] <= {1'b0, weight[f]};
    assign credit_new[f] = weight[f] != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      has_credit <= '1;
    end else begin
      for (int f = 0; f < N; f++) begin
        if (new_round) begin
          used[f] <= {4'd0, function_grant[f]};
          has_credit[f] <= ~function_grant[f] | credit_new[f];
        end else begin
          used[f] <= function_grant[f] ? used_up[f] : used[f];
          has_credit[f] <= function_grant[f] ? credit_up[f] : credit_keep[f];
        end
      end
    end
  end

  // CONFIG DECODE
  logic                     hypervisor;
  logic                     weight_access;
  logic                     fence_access;
  logic                     status_access;
  logic [3:0]               page;
  logic [3:0]               target;

  assign hypervisor = cfg_address[14];
  assign page = cfg_address[13:10];
  assign target = cfg_address[3:0];
  assign weight_access = hypervisor & (page == 4'd1) & (cfg_address[9:4] == 6'h10) & ({28'd0, target} < N);
  assign fence_access = hypervisor & (page == 4'd1) & (cfg_address[9:4] == 6'h11) & ({28'd0, target} < N);
  assign status_access = ~hypervisor & (cfg_address[9:0] == 10'd0) & ({28'd0, page} < N);

  // FENCE AND FAULT
  logic [N-1:0][2:0] cause_next;
  logic [N-1:0][3:0] weight_next;

  always_comb begin
    fenced_next = fenced;
    cause_next = cause;
    weight_next = weight;
    if (cfg_write & weight_access)
      weight_next[target[FUNCTION_BITS-1:0]] = cfg_write_data[3:0];

    if (cfg_write & fence_access) begin
      if (cfg_write_data[0]) begin
        fenced_next[target[FUNCTION_BITS-1:0]] = 1'b1;
        if (cause[target[FUNCTION_BITS-1:0]] == 3'd0)
          cause_next[target[FUNCTION_BITS-1:0]] = 3'd4;
      end else begin
        fenced_next[target[FUNCTION_BITS-1:0]] = 1'b0;
        cause_next[target[FUNCTION_BITS-1:0]] = 3'd0;
      end
    end

    // Faults are applied after the fence write of the same cycle, so a fault is never lost to a release.
    if (fault_valid && {28'd0, fault_function} < N) begin
      fenced_next[fault_function[FUNCTION_BITS-1:0]] = 1'b1;
      if (cause[fault_function[FUNCTION_BITS-1:0]] == 3'd0)
        cause_next[fault_function[FUNCTION_BITS-1:0]] = fault_cause;
    end
    if (lookup_fault_valid && {28'd0, lookup_fault_function} < N) begin
      fenced_next[lookup_fault_function[FUNCTION_BITS-1:0]] = 1'b1;
      if (cause[lookup_fault_function[FUNCTION_BITS-1:0]] == 3'd0)
        cause_next[lookup_fault_function[FUNCTION_BITS-1:0]] = lookup_fault_cause;
    end
    if (prefetch_fault_valid && {28'd0, prefetch_fault_function} < N) begin
      fenced_next[prefetch_fault_function[FUNCTION_BITS-1:0]] = 1'b1;
      if (cause[prefetch_fault_function[FUNCTION_BITS-1:0]] == 3'd0)
        cause_next[prefetch_fault_function[FUNCTION_BITS-1:0]] = prefetch_fault_cause;
    end

    if (reset) begin
      fenced_next = '0;
      cause_next = '0;
      weight_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    fenced <= fenced_next;
    cause <= cause_next;
    weight <= weight_next;
  end

  // The prefetch unit masks each ring's eligibility flop with the function's state of the next cycle, so the fence
  // and the flush hold never enter the one-cycle grant.
  assign function_open_next = ~fenced_next & ~remap_hold_next;

  // READS
  always_ff @(posedge clk) begin
    if (reset) begin
      arbiter_read_done <= 1'b0;
      arbiter_read_data <= '0;
    end else begin
      arbiter_read_done <= cfg_read & (weight_access | fence_access | status_access);
      arbiter_read_data <= '0;
      if (cfg_read & weight_access)
        arbiter_read_data <= {28'd0, weight[target[FUNCTION_BITS-1:0]]};
      else if (cfg_read & fence_access)
        arbiter_read_data <= {31'd0, fenced[target[FUNCTION_BITS-1:0]]};
      else if (cfg_read & status_access)
        arbiter_read_data <= {28'd0, cause[page[FUNCTION_BITS-1:0]], fenced[page[FUNCTION_BITS-1:0]]};
    end
  end

endmodule
