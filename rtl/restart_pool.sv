// Endpoints let go by a yield, kept as one DCI mask per guest slot, with a head per function to start next.
module restart_pool #(
  parameter int NUM_FUNCTIONS = 16,
  localparam int GUEST_BITS = $clog2(1024 / NUM_FUNCTIONS),
  localparam int FUNCTION_BITS = $clog2(NUM_FUNCTIONS),
  localparam int WORDS = 256 + 2 * NUM_FUNCTIONS,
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

  // SEARCH FOR A DOORBELL
  input  logic [FUNCTION_BITS-1:0]                 probe_function,
  input  logic [GUEST_BITS-1:0]                    probe_guest_slot,
  input  logic [4:0]                               probe_dci,
  output logic                                     probe_hit,

  // HEADS
  output logic [NUM_FUNCTIONS-1:0]                 head_valid,
  output logic [NUM_FUNCTIONS-1:0][GUEST_BITS-1:0] head_guest_slot,
  output logic [NUM_FUNCTIONS-1:0][4:0]            head_dci,
  input  logic [NUM_FUNCTIONS-1:0]                 head_done,
  output logic [NUM_FUNCTIONS-1:0]                 waiting,       // the function has endpoints here
  output logic                                     room           // a free word for each function's next let-go
);

  localparam int N = NUM_FUNCTIONS;

  // WORDS
  logic [WORDS-1:0][30:0]              mask;              // bit d - 1 for DCI d
  logic [WORDS-1:0][FUNCTION_BITS-1:0] owner_function;
  logic [WORDS-1:0][GUEST_BITS-1:0]    owner_guest;
  logic [WORDS-1:0]                    used;
  logic [WORDS-1:0]                    kill;

  for (genvar w = 0; w < WORDS; w++) begin : g_owner
    assign used[w] = |mask[w];
    assign kill[w] = reset | (used[w] & fenced[owner_function[w]]);
  end

  // PUSH
  // An endpoint joins the word of its guest slot, or takes the lowest free word
  logic [WORDS-1:0] push_hit;
  logic [WORDS-1:0] free_pick;
  logic             free_any;
  logic             push_found;
  logic             allocate;
  logic [WORDS-1:0] push_word;
  logic [30:0]      set_bits;

  for (genvar w = 0; w < WORDS; w++) begin : g_push_hit
    assign push_hit[w] = used[w] & (owner_function[w] == push_function) & (owner_guest[w] == push_guest_slot);
  end

  priority_pick #(.WIDTH(WORDS)) u_free_pick (
    .request (~used),
    .grant   (free_pick),
    .any     (free_any)
  );

  assign push_found = |push_hit;
  assign allocate = push_valid & ~push_found;
  assign push_word = ~push_valid ? '0 : push_found ? push_hit : free_pick;
  assign set_bits = push_valid ? (31'(1) << (push_dci - 5'd1)) : '0;

  // HEAD DONE
  logic [N-1:0][WORD_BITS-1:0] head_word;
  logic                        clear_valid;
  logic [WORD_BITS-1:0]        clear_word;
  logic [4:0]                  clear_dci;
  logic [30:0]                 clear_bits;

  assign clear_valid = |(head_done & head_valid);

  onehot_mux #(.WIDTH(N), .DATA_BITS(WORD_BITS)) u_clear_word (
    .select (head_done),
    .data   (head_word),
    .result (clear_word)
  );

  onehot_mux #(.WIDTH(N), .DATA_BITS(5)) u_clear_dci (
    .select (head_done),
    .data   (head_dci),
    .result (clear_dci)
  );

  assign clear_bits = clear_valid ? (31'(1) << (clear_dci - 5'd1)) : '0;

  // WORDS OF EACH FUNCTION
  // A head done empties at most one word, which shows in the next cycle. A fence clears the function's words.
  logic [N-1:0][WORD_BITS:0]   word_count;
  logic                        check_valid;
  logic [WORD_BITS-1:0]        check_word;
  logic [N-1:0]                check_onehot;
  logic                        emptied;

  always_ff @(posedge clk) begin
    if (reset)
      check_valid <= 1'b0;
    else
      check_valid <= clear_valid;
    check_word <= clear_word;
    check_onehot <= head_done;
  end

  assign emptied = check_valid & ~used[check_word];

  for (genvar f = 0; f < N; f++) begin : g_count
    logic taken;
    logic freed;

    assign taken = allocate & (push_function == FUNCTION_BITS'(f));
    assign freed = emptied & check_onehot[f] & (word_count[f] != '0);

    always_ff @(posedge clk) begin
      if (reset || fenced[f])
        word_count[f] <= '0;
      else
        word_count[f] <= word_count[f] + (WORD_BITS + 1)'(taken) - (WORD_BITS + 1)'(freed);
    end

    assign waiting[f] = word_count[f] != '0;
  end

  // Masks and owners sit behind clock gates of their own word. Push and head done come from different states of
  // the allocation engine, so one set of bit lines serves both.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic mask_clock;
    logic owner_clock;
    logic clear_here;

    assign clear_here = clear_valid & (clear_word == WORD_BITS'(w));

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (push_word[w] | clear_here | (kill[w] & used[w])),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (mask_clock)
    );

    clock_gate u_owner_gate (
      .clk         (clk),
      .enable      (allocate & free_pick[w]),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (owner_clock)
    );

    logic [30:0]              word_mask;
    logic [FUNCTION_BITS-1:0] word_function;
    logic [GUEST_BITS-1:0]    word_guest;

    always_ff @(posedge mask_clock) begin
      word_mask <= kill[w] ? '0 : ((word_mask | set_bits) & ~clear_bits);
    end

    always_ff @(posedge owner_clock) begin
      word_function <= push_function;
      word_guest <= push_guest_slot;
    end

    assign mask[w] = word_mask;
    assign owner_function[w] = word_function;
    assign owner_guest[w] = word_guest;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push_valid && clear_valid)) else $error("let-go and head done in one cycle");
      assert (!(allocate && !free_any)) else $error("no free word for a let-go endpoint");
    end
  end

  // ROOM
  // Each function has at most one let-go under way. The count of used words is three cycles old at a yield start,
  // and a cycle takes at most one word, so a yield starts only while N + 3 words are free.
  localparam int CHUNKS = 32;
  localparam int CHUNK_WORDS = (WORDS + CHUNKS - 1) / CHUNKS;

  logic [CHUNKS*CHUNK_WORDS-1:0]       used_padded;
  logic [CHUNKS-1:0][3:0]              chunk_count;
  logic [5:0][CHUNKS-1:0][WORD_BITS:0] count_tree;
  logic [WORD_BITS:0]                  used_count;

  assign used_padded = (CHUNKS * CHUNK_WORDS)'(used);

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHUNKS; c++) begin
      logic [3:0] count;
      count = '0;
      for (int k = 0; k < CHUNK_WORDS; k++)
        count = count + 4'(used_padded[c * CHUNK_WORDS + k]);
      chunk_count[c] <= count;
    end
  end

  for (genvar c = 0; c < CHUNKS; c++) begin : g_count_leaf
    assign count_tree[0][c] = (WORD_BITS + 1)'(chunk_count[c]);
  end

  for (genvar level = 0; level < 5; level++) begin : g_count_level
    for (genvar c = 0; c < CHUNKS; c++) begin : g_count_node
      if (c < (CHUNKS >> (level + 1))) begin : g_sum
        assign count_tree[level + 1][c] = count_tree[level][2 * c] + count_tree[level][2 * c + 1];
      end else begin : g_unused
        assign count_tree[level + 1][c] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      used_count <= '0;
    else
      used_count <= count_tree[5][0];
  end

  assign room = 32'(used_count) <= WORDS - N - 3;

  // SEARCH FOR A DOORBELL
  logic [WORDS-1:0] probe_word;
  logic [30:0]      probe_mask;

  for (genvar w = 0; w < WORDS; w++) begin : g_probe
    assign probe_word[w] = used[w] & (owner_function[w] == probe_function) & (owner_guest[w] == probe_guest_slot);
  end

  onehot_mux #(.WIDTH(WORDS), .DATA_BITS(31)) u_probe_mask (
    .select (probe_word),
    .data   (mask),
    .result (probe_mask)
  );

  assign probe_hit = (probe_dci != 5'd0) & probe_mask[probe_dci - 5'd1];

  // HEAD PICK
  // A function without a head gets the next endpoint after its last head, in the order of word and DCI: a higher
  // DCI of the last head's word, else the lowest DCI of the function's next word, wrapping round. Each word read
  // is registered before it is searched.
  typedef enum logic [2:0] {
    PICK_IDLE,
    PICK_LAST_READ,
    PICK_LAST,
    PICK_WORD,
    PICK_READ,
    PICK_NEXT
  } pick_state_t;

  pick_state_t                 pick_state;
  logic [N-1:0]                need;
  logic [N-1:0]                need_pick;
  logic                        need_any;
  logic [N-1:0]                need_start;
  logic [N-1:0]                need_prefix;
  logic [FUNCTION_BITS-1:0]    need_function;
  logic [WORD_BITS-1:0]        need_last_word;
  logic [4:0]                  need_last_dci;
  logic [N-1:0]                pick_onehot;
  logic [FUNCTION_BITS-1:0]    pick_function;
  logic [N-1:0][WORD_BITS-1:0] last_word;
  logic [N-1:0][4:0]           last_dci;
  logic [WORD_BITS-1:0]        pick_last_word;
  logic [4:0]                  pick_last_dci;
  logic                        pick_fenced;

  assign need = waiting & ~head_valid & ~fenced;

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

  onehot_mux #(.WIDTH(N), .DATA_BITS(5)) u_last_dci (
    .select (need_pick),
    .data   (last_dci),
    .result (need_last_dci)
  );

  assign pick_fenced = |(pick_onehot & fenced);

  // Read port
  localparam int READ_BITS = GUEST_BITS + 31;

  logic [WORD_BITS-1:0]             read_index;
  logic [WORDS-1:0]                 read_select;
  logic [WORDS-1:0][READ_BITS-1:0]  read_data;
  logic [READ_BITS-1:0]             read_word;
  logic                             read_owned;
  logic                             word_owned;
  logic [GUEST_BITS-1:0]            word_guest;
  logic [30:0]                      word_mask;
  logic [WORDS-1:0]                 word_request;

  for (genvar w = 0; w < WORDS; w++) begin : g_read
    assign read_select[w] = read_index == WORD_BITS'(w);
    assign read_data[w] = {owner_guest[w], mask[w]};
    assign word_request[w] = used[w] & (owner_function[w] == pick_function);
  end

  onehot_mux #(.WIDTH(WORDS), .DATA_BITS(READ_BITS)) u_read (
    .select (read_select),
    .data   (read_data),
    .result (read_word)
  );

  assign read_owned = |(word_request & read_select);

  // DCIs above the last head, and the lowest DCI of the word read
  logic [30:0] above_pick;
  logic        above_any;
  logic [30:0] lowest_pick;
  logic        lowest_any;
  logic [4:0]  above_index;
  logic [4:0]  lowest_index;

  priority_pick #(.WIDTH(31)) u_above_pick (
    .request (word_mask & ({31{1'b1}} << pick_last_dci)),
    .grant   (above_pick),
    .any     (above_any)
  );

  priority_pick #(.WIDTH(31)) u_lowest_pick (
    .request (word_mask),
    .grant   (lowest_pick),
    .any     (lowest_any)
  );

  onehot_encode #(.WIDTH(31), .INDEX_BITS(5)) u_above_index (
    .onehot (above_pick),
    .index  (above_index)
  );

  onehot_encode #(.WIDTH(31), .INDEX_BITS(5)) u_lowest_index (
    .onehot (lowest_pick),
    .index  (lowest_index)
  );

  // Next word of the function after the last head's
  logic [WORDS-1:0]     word_start;
  logic [WORDS-1:0]     word_grant;
  logic                 word_any;
  logic [WORD_BITS-1:0] word_index;

  for (genvar w = 0; w < WORDS; w++) begin : g_word_start
    assign word_start[w] = WORD_BITS'(w) > pick_last_word;
  end

  rotate_pick #(.WIDTH(WORDS)) u_word_pick (
    .request    (word_request),
    .start_mask (word_start),
    .grant      (word_grant),
    .any        (word_any)
  );

  onehot_encode #(.WIDTH(WORDS), .INDEX_BITS(WORD_BITS)) u_word_index (
    .onehot (word_grant),
    .index  (word_index)
  );

  // Head registers
  logic       head_load;
  logic [4:0] load_dci;

  assign head_load = ~pick_fenced & word_owned & (((pick_state == PICK_LAST) & above_any)
                                                | ((pick_state == PICK_NEXT) & lowest_any));
  assign load_dci = ((pick_state == PICK_LAST) ? above_index : lowest_index) + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_state <= PICK_IDLE;
      pick_onehot <= '0;
      need_start <= '1;
      head_valid <= '0;
      last_word <= '0;
      last_dci <= '0;
    end else begin
      head_valid <= head_valid & ~head_done & ~fenced;

      case (pick_state)
        PICK_IDLE: begin
          if (need_any) begin
            pick_onehot <= need_pick;
            pick_function <= need_function;
            pick_last_word <= need_last_word;
            pick_last_dci <= need_last_dci;
            read_index <= need_last_word;
            pick_state <= PICK_LAST_READ;
            need_start <= need_pick[N-1] ? '1 : need_prefix & ~need_pick;
          end
        end

        PICK_LAST_READ, PICK_READ: begin
          word_owned <= read_owned;
          {word_guest, word_mask} <= read_word;
          pick_state <= (pick_state == PICK_READ) ? PICK_NEXT : PICK_LAST;
        end

        PICK_LAST: begin
          pick_state <= (head_load | pick_fenced) ? PICK_IDLE : PICK_WORD;
        end

        PICK_WORD: begin
          read_index <= word_index;
          pick_state <= (word_any & ~pick_fenced) ? PICK_READ : PICK_IDLE;
        end

        default: begin
          pick_state <= PICK_IDLE;
        end
      endcase

      for (int f = 0; f < N; f++)
        if (head_load & pick_onehot[f]) begin
          head_valid[f] <= 1'b1;
          last_word[f] <= read_index;
          last_dci[f] <= load_dci;
        end
    end
  end

  for (genvar f = 0; f < N; f++) begin : g_head
    always_ff @(posedge clk) begin
      if (head_load & pick_onehot[f]) begin
        head_word[f] <= read_index;
        head_guest_slot[f] <= word_guest;
        head_dci[f] <= load_dci;
      end
    end
  end

endmodule
