// Endpoints let go by a yield, kept as one DCI mask per guest slot and taken a word at a time by their function.
module restart_pool #(
  parameter int NUM_FUNCTIONS = 16,
  localparam int GUEST_BITS = $clog2(1024 / NUM_FUNCTIONS),
  localparam int FUNCTION_BITS = $clog2(NUM_FUNCTIONS),
  localparam int WORDS = 256 + NUM_FUNCTIONS + 3,
  localparam int WORD_BITS = $clog2(WORDS)
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,
  input  logic [NUM_FUNCTIONS-1:0]                 fenced,

  // ENDPOINT LET GO
  input  logic                                     push_valid,
  input  logic [FUNCTION_BITS-1:0]                 push_function,
  input  logic [GUEST_BITS-1:0]                    push_guest_slot,
  input  logic [4:0]                               push_dci,

  // DOORBELL QUEUED OR SCANNED
  input  logic                                     clear_valid,
  input  logic [FUNCTION_BITS-1:0]                 clear_function,
  input  logic [GUEST_BITS-1:0]                    clear_guest_slot,
  input  logic [4:0]                               clear_dci,

  // SEARCH FOR A DOORBELL
  input  logic                                     probe_valid,
  input  logic [FUNCTION_BITS-1:0]                 probe_function,
  input  logic [GUEST_BITS-1:0]                    probe_guest_slot,
  input  logic [4:0]                               probe_dci,
  output logic                                     probe_hit,     // the endpoint is in its function's taken word

  // HEADS
  output logic [NUM_FUNCTIONS-1:0]                 head_valid,
  output logic [NUM_FUNCTIONS-1:0][GUEST_BITS-1:0] head_guest_slot,
  output logic [NUM_FUNCTIONS-1:0][4:0]            head_dci,
  input  logic [NUM_FUNCTIONS-1:0]                 head_done,
  output logic [NUM_FUNCTIONS-1:0]                 waiting,       // the function has endpoints here
  output logic                                     room           // a free word for each function's next let-go
);

  localparam int N = NUM_FUNCTIONS;
  localparam int GROUP = 16;
  localparam int GROUPS = (WORDS + GROUP - 1) / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int PADDED = GROUPS * GROUP;

  // WORDS
  logic [WORDS-1:0]                    valid;
  logic [WORDS-1:0][30:0]              mask;              // bit d - 1 for DCI d
  logic [WORDS-1:0][FUNCTION_BITS-1:0] owner_function;
  logic [WORDS-1:0][GUEST_BITS-1:0]    owner_guest;

  // OWNER COMPARE
  // One comparator a word serves the let-go, the removal of a queued endpoint, the fence clear and the search, in
  // that order of priority. Each waits while one before it uses the comparator. The removal, the fence clear and
  // the search also wait in the cycle that writes a let-go's word, because the comparator still sees the word's
  // earlier owner in that cycle.
  logic                     held_valid;
  logic [FUNCTION_BITS-1:0] held_function;
  logic [GUEST_BITS-1:0]    held_guest;
  logic [4:0]               held_dci;
  logic                     kill_slot;
  logic                     kill_valid;
  logic [FUNCTION_BITS-1:0] kill_function;
  logic [FUNCTION_BITS-1:0] pick_function;
  logic [FUNCTION_BITS-1:0] compare_function;
  logic [GUEST_BITS-1:0]    compare_guest;
  logic [WORDS-1:0]         function_match;
  logic [WORDS-1:0]         slot_hit;
  logic                     remove_go;
  logic                     kill_go;

  assign compare_function = push_valid ? push_function : held_valid ? held_function : kill_slot ? kill_function
                          : pick_function;
  assign compare_guest = push_valid ? push_guest_slot : held_guest;
  assign remove_go = held_valid & ~push_valid & ~push_write;
  assign kill_go = kill_valid & ~push_valid & ~push_write & ~held_valid;

  for (genvar w = 0; w < WORDS; w++) begin : g_match
    assign function_match[w] = valid[w] & (owner_function[w] == compare_function);
    assign slot_hit[w] = function_match[w] & (owner_guest[w] == compare_guest);
  end

  // PUSH
  // An endpoint joins the word of its guest slot, or takes the lowest free word. The word is chosen in the cycle
  // of the push and written in the next, so the 275-way search does not reach the word gates.
  logic                         push_found;
  logic                         allocate;
  logic [PADDED-1:0]            free_padded;
  logic [GROUPS-1:0]            group_free;
  logic [GROUPS-1:0]            free_group;
  logic                         free_any;
  logic [GROUP-1:0]             free_bits;
  logic [GROUP-1:0]             free_position;
  logic [WORDS-1:0]             free_onehot;
  logic [WORDS-1:0]             write;
  logic                         push_write;
  logic [WORDS-1:0]             push_words;
  logic                         push_join;
  logic [4:0]                   push_write_dci;
  logic [FUNCTION_BITS-1:0]     push_write_function;
  logic [GUEST_BITS-1:0]        push_write_guest;
  logic [FUNCTION_BITS-1:0]     write_function;
  logic [GUEST_BITS-1:0]        write_guest;
  logic [30:0]                  set_bits;
  logic [30:0]                  keep_bits;
  logic [30:0]                  remove_bits;

  assign push_found = |slot_hit;
  assign allocate = push_valid & ~push_found;
  assign free_padded = PADDED'(~valid);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_free
    assign group_free[g] = |free_padded[g*GROUP +: GROUP];
  end

  priority_pick #(.WIDTH(GROUPS)) u_free_group (
    .request (group_free),
    .grant   (free_group),
    .any     (free_any)
  );

  onehot_mux #(.WIDTH(GROUPS), .DATA_BITS(GROUP)) u_free_bits (
    .select (free_group),
    .data   (free_padded),
    .result (free_bits)
  );

  priority_pick #(.WIDTH(GROUP)) u_free_position (
    .request (free_bits),
    .grant   (free_position),
    .any     ()
  );

  for (genvar w = 0; w < WORDS; w++) begin : g_free_onehot
    assign free_onehot[w] = free_group[w / GROUP] & free_position[w % GROUP];
  end

  always_ff @(posedge clk) begin
    if (reset)
      push_write <= 1'b0;
    else
      push_write <= push_valid;
    push_words <= push_found ? slot_hit : free_onehot;
    push_join <= push_found;
    push_write_dci <= push_dci;
    push_write_function <= push_function;
    push_write_guest <= push_guest_slot;
  end

  assign write = push_write ? push_words : (remove_go ? slot_hit : '0);
  assign set_bits = push_write ? (31'(1) << (push_write_dci - 5'd1)) : '0;
  assign remove_bits = 31'(1) << (held_dci - 5'd1);
  assign keep_bits = push_write ? {31{push_join}} : ~remove_bits;
  assign write_function = push_write ? push_write_function : held_function;
  assign write_guest = push_write ? push_write_guest : held_guest;

  // A new word starts from the pushed DCI alone, so a freed word's old mask needs no clearing. A write into a
  // word that the comparator matched writes the owner that the word already holds, so owner and mask share one
  // gate.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic word_clock;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write[w]),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (word_clock)
    );

    logic [30:0]              word_mask;
    logic [FUNCTION_BITS-1:0] word_function;
    logic [GUEST_BITS-1:0]    word_guest;

    always_ff @(posedge word_clock) begin
      word_mask <= set_bits | (word_mask & keep_bits);
      word_function <= write_function;
      word_guest <= write_guest;
    end

    assign mask[w] = word_mask;
    assign owner_function[w] = word_function;
    assign owner_guest[w] = word_guest;
  end

  // REMOVAL OF A QUEUED ENDPOINT
  // A doorbell that is queued or marks a scan takes its endpoint out of the untaken words, so that the endpoint
  // does not wait twice and ask for a second yield. A word left empty stays in use until it is taken. A newer
  // doorbell replaces one still held.
  always_ff @(posedge clk) begin
    if (reset)
      held_valid <= 1'b0;
    else
      held_valid <= clear_valid | (held_valid & ~remove_go);
    if (clear_valid) begin
      held_function <= clear_function;
      held_guest <= clear_guest_slot;
      held_dci <= clear_dci;
    end
  end

  // FENCE CLEAR
  // Each fenced function has its words freed once, one function a cycle. The function to clear is registered, so
  // the fence does not reach the comparators in its own cycle.
  logic [N-1:0]             killed;
  logic [N-1:0]             kill_request;
  logic [N-1:0]             kill_pick;
  logic [FUNCTION_BITS-1:0] kill_pick_function;
  logic [N-1:0]             kill_onehot;
  logic [WORDS-1:0]         kill;

  assign kill_request = fenced & ~killed & ~(kill_go ? kill_onehot : '0);

  priority_pick #(.WIDTH(N)) u_kill_pick (
    .request (kill_request),
    .grant   (kill_pick),
    .any     ()
  );

  onehot_encode #(.WIDTH(N), .INDEX_BITS(FUNCTION_BITS)) u_kill_function (
    .onehot (kill_pick),
    .index  (kill_pick_function)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      killed <= '0;
      kill_onehot <= '0;
      kill_function <= '0;
    end else begin
      killed <= fenced & (killed | (kill_go ? kill_onehot : '0));
      kill_onehot <= kill_pick;
      kill_function <= kill_pick_function;
    end
  end

  // The comparator is given to a clear from the clear's own registers, so the fence flags, which come from the
  // arbiter, do not reach the comparators and the search. A clear whose fence has just ended holds the search
  // for that cycle and frees nothing.
  assign kill_slot = |(kill_onehot & ~killed);
  assign kill_valid = kill_slot & |(kill_onehot & fenced);
  assign kill = kill_go ? function_match : '0;

  // SEARCH
  // A function without a taken word searches its next word after the last one taken, a group of sixteen words
  // every two cycles, wrapping round. The group of the last word is looked at again last, for the words at or
  // below it. The group's matches are registered before the pick among them, so the comparators and the pick do
  // not share a cycle. A match stays a word of the function until the picker takes it, unless a fence clears it,
  // and the fence also ends the search.
  typedef enum logic [1:0] {
    PICK_IDLE,
    PICK_SEARCH,
    PICK_CHECK,
    PICK_READ
  } pick_state_t;

  pick_state_t                 pick_state;
  logic [N-1:0][30:0]          taken_mask;
  logic [N-1:0][GUEST_BITS-1:0] taken_guest;
  logic [N-1:0]                taken_any;
  logic [N-1:0][WORD_BITS:0]   word_count;
  logic [N-1:0][WORD_BITS-1:0] last_word;
  logic [N-1:0]                need;
  logic [N-1:0]                need_pick;
  logic                        need_any;
  logic [N-1:0]                need_start;
  logic [N-1:0]                need_prefix;
  logic [FUNCTION_BITS-1:0]    need_function;
  logic [WORD_BITS-1:0]        need_last_word;
  logic [N-1:0]                pick_onehot;
  logic                        pick_fenced;
  logic [GROUP_BITS-1:0]       search_group;
  logic [GROUP_BITS:0]         search_count;
  logic                        search_first;
  logic [3:0]                  last_position;
  logic [GROUPS-1:0]           read_group;
  logic [GROUP-1:0]            read_position;
  logic [WORD_BITS-1:0]        read_index;
  logic                        take;

  for (genvar f = 0; f < N; f++) begin : g_need
    assign taken_any[f] = |taken_mask[f];
    assign need[f] = (word_count[f] != '0) & ~taken_any[f] & ~fenced[f];
  end

  rotate_pick #(.WIDTH(N)) u_need_pick (
    .request    (need),
    .start_mask (need_start),
    .grant      (need_pick),
    .any        (need_any)
  );

  prefix_or #(.WIDTH(N)) u_need_prefix (
    .value  (need_pick),
    .result (need_prefix)
  );

  onehot_encode #(.WIDTH(N), .INDEX_BITS(FUNCTION_BITS)) u_need_function (
    .onehot (need_pick),
    .index  (need_function)
  );

  onehot_mux #(.WIDTH(N), .DATA_BITS(WORD_BITS)) u_last_word (
    .select (need_pick),
    .data   (last_word),
    .result (need_last_word)
  );

  assign pick_fenced = |(pick_onehot & fenced);

  // Group search
  logic [GROUPS-1:0][GROUP-1:0] request_groups;
  logic [GROUP-1:0]             group_request;
  logic [GROUP-1:0]             group_hits;
  logic [GROUP-1:0]             above_last;
  logic [GROUP-1:0]             position_pick;
  logic                         position_any;
  logic [3:0]                   position_index;
  logic                         search_go;

  assign request_groups = PADDED'(function_match);
  assign search_go = (pick_state == PICK_SEARCH) & ~push_valid & ~push_write & ~held_valid & ~kill_slot;

  for (genvar p = 0; p < GROUP; p++) begin : g_above
    assign above_last[p] = ~search_first | (4'(p) > last_position);
  end

  assign group_request = request_groups[search_group] & above_last;

  priority_pick #(.WIDTH(GROUP)) u_position_pick (
    .request (group_hits),
    .grant   (position_pick),
    .any     (position_any)
  );

  onehot_encode #(.WIDTH(GROUP), .INDEX_BITS(4)) u_position_index (
    .onehot (position_pick),
    .index  (position_index)
  );

  // Read of the word found
  logic [WORDS-1:0]                  read_select;
  logic [WORDS-1:0][GUEST_BITS+30:0] read_data;
  logic [GUEST_BITS+30:0]            read_word;

  for (genvar w = 0; w < WORDS; w++) begin : g_read
    assign read_select[w] = read_group[w / GROUP] & read_position[w % GROUP];
    assign read_data[w] = {owner_guest[w], mask[w]};
  end

  onehot_mux #(.WIDTH(WORDS), .DATA_BITS(GUEST_BITS + 31)) u_read (
    .select (read_select),
    .data   (read_data),
    .result (read_word)
  );

  // The word is taken in a cycle without a let-go or a removal, so no change to it is lost. It is also not taken
  // while a doorbell of its function searches the taken word or asks for a removal, because that doorbell would
  // miss the endpoint in both places and start it a second time.
  logic doorbell_near;

  assign doorbell_near = (probe_valid & (probe_function == pick_function))
                       | (clear_valid & (clear_function == pick_function));
  assign take = (pick_state == PICK_READ) & ~push_valid & ~push_write & ~held_valid & ~pick_fenced & ~doorbell_near;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_state <= PICK_IDLE;
      pick_onehot <= '0;
      pick_function <= '0;
      need_start <= '1;
    end else begin
      case (pick_state)
        PICK_IDLE: begin
          if (need_any) begin
            pick_onehot <= need_pick;
            pick_function <= need_function;
            search_group <= need_last_word[WORD_BITS-1:4];
            last_position <= need_last_word[3:0];
            search_first <= 1'b1;
            search_count <= '0;
            pick_state <= PICK_SEARCH;
            need_start <= need_pick[N-1] ? '1 : need_prefix & ~need_pick;
          end
        end

        PICK_SEARCH: begin
          if (pick_fenced) begin
            pick_state <= PICK_IDLE;
          end else if (search_go) begin
            group_hits <= group_request;
            pick_state <= PICK_CHECK;
          end
        end

        PICK_CHECK: begin
          if (pick_fenced) begin
            pick_state <= PICK_IDLE;
          end else if (position_any) begin
            read_group <= GROUPS'(1) << search_group;
            read_position <= position_pick;
            read_index <= WORD_BITS'({search_group, position_index});
            pick_state <= PICK_READ;
          end else if (search_count == (GROUP_BITS + 1)'(GROUPS)) begin
            pick_state <= PICK_IDLE;
          end else begin
            search_group <= (search_group == GROUP_BITS'(GROUPS - 1)) ? '0 : search_group + 1'b1;
            search_first <= 1'b0;
            search_count <= search_count + 1'b1;
            pick_state <= PICK_SEARCH;
          end
        end

        PICK_READ: begin
          if (take | pick_fenced)
            pick_state <= PICK_IDLE;
        end

        default: begin
          pick_state <= PICK_IDLE;
        end
      endcase
    end
  end

  // WORD STATE
  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= (valid | (allocate ? free_onehot : '0)) & ~(take ? read_select : '0) & ~kill;
  end

  // A new word is counted in the cycle that writes it, so the let-go's search does not reach the counts. The
  // picker, the counts' only reader, could not search the word before that cycle anyway.
  for (genvar f = 0; f < N; f++) begin : g_count
    logic added;
    logic removed;

    assign added = push_write & ~push_join & (push_write_function == FUNCTION_BITS'(f));
    assign removed = take & pick_onehot[f];

    always_ff @(posedge clk) begin
      if (reset || fenced[f])
        word_count[f] <= '0;
      else
        word_count[f] <= word_count[f] + (WORD_BITS + 1)'(added) - (WORD_BITS + 1)'(removed);
      if (reset)
        last_word[f] <= '0;
      else if (removed)
        last_word[f] <= read_index;
    end

    // Words in the pool can be empty after removals, so only the taken word counts as waiting work. A function
    // whose taken word runs empty asks for no yield while its picker searches.
    assign waiting[f] = taken_any[f];
  end

  // ROOM
  // Words are taken lowest first, so a word among the top N + 3 is in use only after more than 256 were in use at
  // once. While they are all free, each function's let-go under way has a word.
  assign room = ~|valid[WORDS-1 -: N + 3];

  // TAKEN WORDS AND HEADS
  // The head is the lowest DCI of the taken word. It is found again, one function a cycle, after the word is
  // taken and after each head is done, and stays in the word until the engine has found its ring or started its
  // allocation.
  logic [N-1:0] refresh;
  logic [N-1:0] refresh_pick;
  logic [30:0]  refresh_mask;
  logic [30:0]  lowest_pick;
  logic         lowest_any;
  logic [4:0]   lowest_index;

  priority_pick #(.WIDTH(N)) u_refresh_pick (
    .request (refresh),
    .grant   (refresh_pick),
    .any     ()
  );

  onehot_mux #(.WIDTH(N), .DATA_BITS(31)) u_refresh_mask (
    .select (refresh_pick),
    .data   (taken_mask),
    .result (refresh_mask)
  );

  priority_pick #(.WIDTH(31)) u_lowest_pick (
    .request (refresh_mask),
    .grant   (lowest_pick),
    .any     (lowest_any)
  );

  onehot_encode #(.WIDTH(31), .INDEX_BITS(5)) u_lowest_index (
    .onehot (lowest_pick),
    .index  (lowest_index)
  );

  for (genvar f = 0; f < N; f++) begin : g_taken
    logic        load;
    logic        done;
    logic        taken_clock;
    logic [30:0] done_bits;

    assign load = take & pick_onehot[f];
    assign done = head_done[f] & head_valid[f];
    assign done_bits = done ? (31'(1) << (head_dci[f] - 5'd1)) : '0;

    clock_gate u_taken_gate (
      .clk         (clk),
      .enable      (load | done | (fenced[f] & taken_any[f])),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (taken_clock)
    );

    logic [30:0]           function_mask;
    logic [GUEST_BITS-1:0] function_guest;

    always_ff @(posedge taken_clock) begin
      if (reset || fenced[f])
        function_mask <= '0;
      else if (load)
        function_mask <= read_word[30:0];
      else
        function_mask <= function_mask & ~done_bits;
      if (load)
        function_guest <= read_word[GUEST_BITS+30:31];
    end

    assign taken_mask[f] = function_mask;
    assign taken_guest[f] = function_guest;

    always_ff @(posedge clk) begin
      if (reset || fenced[f]) begin
        refresh[f] <= 1'b0;
        head_valid[f] <= 1'b0;
      end else if (load | done) begin
        refresh[f] <= 1'b1;
        head_valid[f] <= 1'b0;
      end else if (refresh_pick[f]) begin
        refresh[f] <= 1'b0;
        head_valid[f] <= lowest_any;
      end
      if (refresh_pick[f])
        head_dci[f] <= lowest_index + 5'd1;
    end

    assign head_guest_slot[f] = taken_guest[f];
  end

  // SEARCH FOR A DOORBELL
  // Only the taken word is searched. A doorbell to an endpoint still in an untaken word is queued as usual, and
  // the later start of the word finds the endpoint's ring or starts it from its context once more.
  logic [30:0]           probe_mask;
  logic [GUEST_BITS-1:0] probe_guest;

  assign probe_mask = taken_mask[probe_function];
  assign probe_guest = taken_guest[probe_function];
  assign probe_hit = (probe_dci != 5'd0) & (probe_guest == probe_guest_slot) & probe_mask[probe_dci - 5'd1];

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(allocate && !free_any)) else $error("no free word for a let-go endpoint");
      assert (!(push_valid && push_write)) else $error("let-go endpoints in two cycles in a row");
      assert (!(push_write && (remove_go || kill_go || search_go))) else $error("owner compare while a word is written");
    end
  end

endmodule
