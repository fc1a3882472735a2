// Endpoint context cache: four ways of 64 sets, pseudo-LRU, fills, write-backs and slot flushes.
module ctx_cache
  import xhci_pkg::context_scramble;
#(
  parameter int NUM_FUNCTIONS = 16,
  localparam int GUEST_BITS = $clog2(1024 / NUM_FUNCTIONS)
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                walk_active,
  // The 64 tag rows are cleared four times over the 256-cycle walk
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                          walk_index,
  /* verilator lint_on UNUSEDSIGNAL */

  // CYCLE 3 OPERATION
  input  logic                                grant_valid,
  input  logic                                engine_grant,
  input  logic                                cache_grant,
  input  logic [3:0]                          op_function,
  input  logic [GUEST_BITS-1:0]               op_guest_slot,
  input  logic [4:0]                          op_dci,
  input  logic [5:0]                          op_set,
  output logic                                cache_request,

  // CYCLE 6 RESULT
  output logic                                pipe_hit,
  output logic [255:0]                        pipe_line,

  // ALLOCATION ENGINE
  input  logic                                cache_hold,
  output logic                                cache_idle,
  input  logic                                fill_request_valid,
  input  logic [3:0]                          fill_request_function,
  input  logic [GUEST_BITS-1:0]               fill_request_guest_slot,
  input  logic [4:0]                          fill_request_dci,
  output logic                                fill_request_ready,
  output logic                                fill_done_valid,
  input  logic                                write_line_valid,
  input  logic [255:0]                        write_line_data,
  output logic                                write_line_ready,

  // RINGS WAITING FOR A FILL
  input  logic [127:0]                        ring_wait_fill,
  input  logic [127:0][GUEST_BITS-1:0]        ring_guest_slot,
  input  logic [127:0][4:0]                   ring_dci,
  output logic                                fill_ring_done_valid,
  output logic [6:0]                          fill_ring_done_ring,

  // SLOT FLUSH AND DISCARD
  input  logic [NUM_FUNCTIONS-1:0]            flush_request,
  input  logic [NUM_FUNCTIONS-1:0]            fenced,
  input  logic [NUM_FUNCTIONS-1:0]            discard_start,
  output logic [NUM_FUNCTIONS-1:0]            discard_request,
  output logic                                flush_accept_valid,
  output logic [3:0]                          flush_accept_function,
  output logic                                flush_active,
  output logic [3:0]                          flush_function,

  // CONTEXT BASES
  input  logic [NUM_FUNCTIONS-1:0][63:10]     dcba,

  // AXI
  output logic                                rd_req_valid,
  input  logic                                rd_req_ready,
  output logic [63:4]                         rd_req_address,
  output logic                                rd_req_two_beats,
  output logic [3:0]                          rd_req_function,
  output logic [9:0]                          rd_req_user,
  input  logic                                rd_resp_valid,
  input  logic [127:0]                        rd_resp_data,
  input  logic                                rd_resp_last,
  input  logic                                rd_resp_error,
  output logic                                wb_req_valid,
  input  logic                                wb_req_ready,
  output logic [63:5]                         wb_req_address,
  output logic [255:0]                        wb_req_data,
  output logic [3:0]                          wb_req_function,
  output logic [7:0]                          wb_req_user,
  input  logic                                wb_done_valid,
  // Write-back labels are 0 to 3
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                          wb_done_user
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int N = NUM_FUNCTIONS;
  localparam int RINGS_PER_FN = 128 / NUM_FUNCTIONS;
  localparam int SLOTS_PER_FN = 1024 / NUM_FUNCTIONS;

  // Operation kinds in the SRAM pipeline
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_LOOKUP = 3'd1;
  localparam logic [2:0] KIND_ENGINE = 3'd2;
  localparam logic [2:0] KIND_PROBE = 3'd3;
  localparam logic [2:0] KIND_READ_WAY = 3'd4;

  typedef enum logic [4:0] {
    S_IDLE,
    S_PROBE,
    S_PROBE_WAIT,
    S_VICTIM_READ,
    S_VICTIM_WAIT,
    S_WB_ADDRESS,
    S_WB_SEND,
    S_FILL_CHECK,
    S_FILL_REQUEST,
    S_FILL_WAIT,
    S_FILL_WRITE,
    S_DONE,
    S_LINE_WRITE,
    S_CLEAN_READ,
    S_CLEAN_WAIT,
    S_CLEAN_TAG,
    S_FLUSH_READ,
    S_FLUSH_WAIT,
    S_FLUSH_STEP,
    S_FLUSH_WAY_READ,
    S_FLUSH_WAY_WAIT,
    S_FLUSH_INVALIDATE
  } state_t;

  typedef enum logic [2:0] {
    JOB_FILL_ENGINE,
    JOB_FILL_RING,
    JOB_LINE_WRITE,
    JOB_CLEAN,
    JOB_FLUSH
  } job_t;

  // KEY MAPPING
  // The set mixes guest slot and endpoint so that one slot's contexts spread over 31 sets, and the function
  // scramble spreads the functions. The tag holds the function, so the entry can be rebuilt from tag and set.
  function automatic logic [9:0] entry_of(input logic [3:0] function_index, input logic [GUEST_BITS-1:0] guest);
    return 10'(32'(function_index) * SLOTS_PER_FN + 32'(guest));
  endfunction

  function automatic logic [5:0] set_from(input logic [5:0] entry_low, input logic [4:0] dci, input logic [5:0] scramble);
    return entry_low ^ {dci, 1'b0} ^ scramble;
  endfunction

  function automatic logic [5:0] set_of(input logic [9:0] entry, input logic [4:0] dci);
    return set_from(entry[5:0], dci, context_scramble(4'(entry >> GUEST_BITS)));
  endfunction

  function automatic logic [8:0] tag_of(input logic [9:0] entry, input logic [4:0] dci);
    logic [3:0] upper;
    upper = 4'(entry >> 6);
    return {upper, dci};
  endfunction

  function automatic logic [9:0] entry_from(input logic [8:0] tag, input logic [5:0] set);
    logic [9:0] upper;
    upper = {tag[8:5], 6'd0};
    return {tag[8:5], set ^ {tag[4:0], 1'b0} ^ context_scramble(4'(upper >> GUEST_BITS))};
  endfunction

  // ENGINE REGISTERS
  state_t        state;
  job_t          job;
  logic [9:0]    job_entry;
  logic [4:0]    job_dci;
  logic [6:0]    job_ring;
  logic [5:0]    job_set;
  logic [1:0]    job_way;
  logic          job_error;
  logic [9:0]    victim_entry;
  logic [4:0]    victim_dci;
  logic [9:0]    address_entry;    // line in hand: the victim's in S_WB_ADDRESS, else the job's of the last cycle
  logic [4:0]    address_dci;
  logic [255:0]  line;
  logic [5:0]    flush_set;
  logic [3:0]    flush_mask;
  logic [3:0]    flush_dirty;
  logic          flush_discard;     // the walk drops dirty lines instead of writing them back
  logic [3:0][15:0] flush_tags;
  logic [5:0]    engine_set;        // set and way of the last allocation-engine probe
  logic [1:0]    engine_way;
  logic [8:0]    engine_tag;
  logic [59:0]   address;

  // WRITE-BACKS IN FLIGHT
  logic [3:0]        writeback_valid;
  logic [3:0][9:0]   writeback_entry;
  logic [3:0][4:0]   writeback_dci;
  logic [3:0]        writeback_free_pick;
  logic              writeback_free_any;
  logic              writeback_conflict;
  logic              victim_conflict;

  // DIRTY LINES TO CLEAN
  logic [3:0]        clean_valid;
  logic [3:0][5:0]   clean_set;
  logic [3:0][1:0]   clean_way;
  logic [3:0][8:0]   clean_tag;
  logic [1:0]        clean_head;
  logic [1:0]        clean_tail;
  logic              clean_full;
  logic              clean_push;
  logic              clean_pop;

  // PIPELINE
  logic [2:0]        stage4_kind;
  logic [8:0]        stage4_tag;
  logic [5:0]        stage4_set;
  logic [1:0]        stage4_way;
  logic              stage4_own;
  logic [2:0]        stage5_kind;
  logic [8:0]        stage5_tag;
  logic [5:0]        stage5_set;
  logic [1:0]        stage5_way;
  logic              stage5_own;
  logic [2:0]        stage6_kind;
  logic [5:0]        stage6_set;
  logic              stage6_own;
  logic [1:0]        stage6_hit_way;
  logic [3:0][15:0]  stage6_tags;

  // SRAM PORTS
  logic [3:0]        way_enable;
  logic [3:0]        way_write;
  logic [5:0]        way_address;
  logic [3:0][255:0] way_read_data;
  logic              tag_read_enable;
  logic [5:0]        tag_read_address;
  logic [63:0]       tag_read_data;
  logic              tag_write_enable;
  logic [5:0]        tag_write_address;
  logic [63:0]       tag_write_mask;
  logic [63:0]       tag_write_data;

  // The ways write straight from the line register, which keeps its value through the write cycle after the grant
  sram_64x256 u_way0 (
    .clk        (clk),
    .enable     (way_enable[0]),
    .write      (way_write[0]),
    .address    (way_address),
    .write_data (line),
    .read_data  (way_read_data[0])
  );

  sram_64x256 u_way1 (
    .clk        (clk),
    .enable     (way_enable[1]),
    .write      (way_write[1]),
    .address    (way_address),
    .write_data (line),
    .read_data  (way_read_data[1])
  );

  sram_64x256 u_way2 (
    .clk        (clk),
    .enable     (way_enable[2]),
    .write      (way_write[2]),
    .address    (way_address),
    .write_data (line),
    .read_data  (way_read_data[2])
  );

  sram_64x256 u_way3 (
    .clk        (clk),
    .enable     (way_enable[3]),
    .write      (way_write[3]),
    .address    (way_address),
    .write_data (line),
    .read_data  (way_read_data[3])
  );

  regfile_64x64 u_tags (
    .clk           (clk),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data),
    .write_enable  (tag_write_enable),
    .write_address (tag_write_address),
    .write_mask    (tag_write_mask),
    .write_data    (tag_write_data)
  );

  // CYCLE 3: OWN OPERATION
  logic [9:0]   op_entry;
  logic         own_read;
  logic         own_probe;
  logic         own_write_way;
  logic         own_write_tag;
  logic [5:0]   own_set;
  logic [1:0]   own_way;
  logic [3:0]   own_tag_mask;
  logic [15:0]  own_tag_entry;

  assign op_entry = entry_of(op_function, op_guest_slot);

  always_comb begin
    own_read = 1'b0;
    own_probe = 1'b0;
    own_write_way = 1'b0;
    own_write_tag = 1'b0;
    own_set = job_set;
    own_way = job_way;
    own_tag_mask = 4'b0001 << job_way;
    own_tag_entry = '0;
    case (state)
      S_PROBE: begin
        own_read = 1'b1;
        own_probe = 1'b1;
        own_set = set_of(job_entry, job_dci);
      end
      S_VICTIM_READ, S_CLEAN_READ, S_FLUSH_WAY_READ: begin
        own_read = 1'b1;
      end
      S_FLUSH_READ: begin
        own_read = 1'b1;
        own_set = flush_set;
      end
      S_FILL_WRITE: begin
        own_write_way = 1'b1;
        own_write_tag = 1'b1;
        own_tag_entry = {~job_error, 1'b0, 5'd0, tag_of(job_entry, job_dci)};
      end
      S_LINE_WRITE: begin
        own_write_way = 1'b1;
        own_write_tag = 1'b1;
        own_set = engine_set;
        own_way = engine_way;
        own_tag_mask = 4'b0001 << engine_way;
        own_tag_entry = {1'b1, 1'b1, 5'd0, engine_tag};
      end
      S_CLEAN_TAG: begin
        own_write_tag = 1'b1;
        own_tag_entry = {1'b1, 1'b0, 5'd0, clean_tag[clean_head]};
      end
      S_FLUSH_INVALIDATE: begin
        own_write_tag = 1'b1;
        own_set = flush_set;
        own_tag_mask = flush_mask;
      end
      default: begin
      end
    endcase
  end

  assign cache_request = own_read | own_write_way | own_write_tag;

  // SRAM ADDRESS REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      way_enable <= '0;
      way_write <= '0;
      tag_read_enable <= 1'b0;
      tag_write_enable <= 1'b0;
      stage4_kind <= KIND_NONE;
      stage4_own <= 1'b0;
    end else begin
      way_enable <= '0;
      way_write <= '0;
      tag_read_enable <= 1'b0;
      tag_write_enable <= walk_active;
      stage4_kind <= KIND_NONE;
      stage4_own <= 1'b0;
      if (grant_valid | engine_grant) begin
        way_enable <= 4'b1111;
        tag_read_enable <= 1'b1;
        stage4_kind <= grant_valid ? KIND_LOOKUP : KIND_ENGINE;
      end else if (cache_grant) begin
        stage4_own <= 1'b1;
        if (own_read) begin
          way_enable <= (own_probe || state == S_FLUSH_READ) ? 4'b1111 : (4'b0001 << own_way);
          tag_read_enable <= 1'b1;
          stage4_kind <= own_probe ? KIND_PROBE : KIND_READ_WAY;
        end
        if (own_write_way) begin
          way_enable <= 4'b0001 << own_way;
          way_write <= 4'b0001 << own_way;
        end
        if (own_write_tag)
          tag_write_enable <= 1'b1;
      end
    end
  end

  // The address is taken from the cycle 3 operation unless the engine owns the bubble. The grant itself is
  // settled late in the cycle, and an address without a grant reads nothing.
  always_ff @(posedge clk) begin
    if (!cache_grant) begin
      way_address <= op_set;
      tag_read_address <= op_set;
      stage4_tag <= tag_of(op_entry, op_dci);
      stage4_set <= op_set;
    end else begin
      way_address <= own_set;
      tag_read_address <= own_set;
      stage4_tag <= tag_of(job_entry, job_dci);
      stage4_set <= own_set;
    end
    stage4_way <= own_way;
    if (walk_active) begin
      tag_write_address <= walk_index[5:0];
      tag_write_mask <= '1;
      tag_write_data <= '0;
    end else begin
      tag_write_address <= own_set;
      for (int w = 0; w < 4; w++) begin
        tag_write_mask[16*w +: 16] <= {16{own_tag_mask[w]}};
        tag_write_data[16*w +: 16] <= own_tag_entry;
      end
    end
  end

  // CYCLE 4
  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_kind <= KIND_NONE;
      stage5_own <= 1'b0;
    end else begin
      stage5_kind <= stage4_kind;
      stage5_own <= stage4_own;
    end
  end

  always_ff @(posedge clk) begin
    stage5_tag <= stage4_tag;
    stage5_set <= stage4_set;
    stage5_way <= stage4_way;
  end

  // CYCLE 5: TAG COMPARE AND WAY SELECT
  logic [3:0] hit_vector;
  logic [3:0] way_select;
  logic [255:0] selected_line;
  logic       compare;

  assign compare = (stage5_kind == KIND_LOOKUP) | (stage5_kind == KIND_ENGINE) | (stage5_kind == KIND_PROBE);

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign hit_vector[w] = compare & tag_read_data[16*w + 15] & (tag_read_data[16*w +: 9] == stage5_tag);
    assign way_select[w] = (stage5_kind == KIND_READ_WAY) ? (stage5_way == 2'(w)) : hit_vector[w];
  end

  onehot_mux #(.WIDTH(4), .DATA_BITS(256)) u_way_select (
    .select (way_select),
    .data   (way_read_data),
    .result (selected_line)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_kind <= KIND_NONE;
      stage6_own <= 1'b0;
      pipe_hit <= 1'b0;
    end else begin
      stage6_kind <= stage5_kind;
      stage6_own <= stage5_own;
      pipe_hit <= |hit_vector;
    end
  end

  logic [1:0] hit_way_index;

  onehot_encode #(.WIDTH(4)) u_hit_way (
    .onehot (hit_vector),
    .index  (hit_way_index)
  );

  always_ff @(posedge clk) begin
    if (stage5_kind != KIND_NONE) begin
      pipe_line <= selected_line;
      stage6_set <= stage5_set;
      stage6_hit_way <= hit_way_index;
      stage6_tags <= tag_read_data;
    end
  end

  // PSEUDO-LRU
  logic [63:0][2:0] lru;
  logic [2:0]       lru_set;
  logic [1:0]       victim_way;
  logic [1:0]       fill_way;
  logic [3:0]       invalid_ways;
  logic [3:0]       invalid_pick;
  logic             invalid_any;
  logic [1:0]       invalid_way;

  function automatic logic [2:0] lru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = ~way[1];
    if (way[1])
      result[2] = ~way[0];
    else
      result[1] = ~way[0];
    return result;
  endfunction

  assign lru_set = lru[stage6_set];

  for (genvar w = 0; w < 4; w++) begin : g_invalid
    assign invalid_ways[w] = ~stage6_tags[w][15];
  end

  priority_pick #(.WIDTH(4)) u_invalid (
    .request (invalid_ways),
    .grant   (invalid_pick),
    .any     (invalid_any)
  );

  onehot_encode #(.WIDTH(4)) u_invalid_way (
    .onehot (invalid_pick),
    .index  (invalid_way)
  );

  assign victim_way = invalid_any ? invalid_way : {lru_set[0], lru_set[0] ? lru_set[2] : lru_set[1]};
  assign fill_way = pipe_hit ? stage6_hit_way : victim_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      lru <= '0;
    end else begin
      if ((stage6_kind == KIND_LOOKUP || stage6_kind == KIND_ENGINE) && pipe_hit)
        lru[stage6_set] <= lru_touch(lru_set, stage6_hit_way);
      if (cache_grant & own_write_way)
        lru[own_set] <= lru_touch(lru[own_set], own_way);
    end
  end

  // ALLOCATION-ENGINE PROBE RESULT
  always_ff @(posedge clk) begin
    if (stage6_kind == KIND_ENGINE) begin
      engine_set <= stage6_set;
      engine_way <= stage6_hit_way;
      engine_tag <= stage6_tags[stage6_hit_way][8:0];
    end
  end

  // JOB SELECTION
  logic [127:0]             wait_pick;
  logic                     wait_any;
  logic [6:0]               wait_ring;
  logic [GUEST_BITS+4:0]    wait_key;
  logic [127:0][GUEST_BITS+4:0] ring_key;
  logic [N-1:0]             flush_pick;
  logic                     flush_any;
  logic [3:0]               flush_pick_index;

  for (genvar ring = 0; ring < 128; ring++) begin : g_ring_key
    assign ring_key[ring] = {ring_guest_slot[ring], ring_dci[ring]};
  end

  priority_pick #(.WIDTH(128)) u_wait_pick (
    .request (ring_wait_fill),
    .grant   (wait_pick),
    .any     (wait_any)
  );

  onehot_encode #(.WIDTH(128)) u_wait_ring (
    .onehot (wait_pick),
    .index  (wait_ring)
  );

  onehot_mux #(.WIDTH(128), .DATA_BITS(GUEST_BITS + 5)) u_wait_key (
    .select (wait_pick),
    .data   (ring_key),
    .result (wait_key)
  );

  priority_pick #(.WIDTH(N)) u_flush_pick (
    .request (flush_request | discard_request),
    .grant   (flush_pick),
    .any     (flush_any)
  );

  onehot_encode #(.WIDTH(N), .INDEX_BITS(4)) u_flush_index (
    .onehot (flush_pick),
    .index  (flush_pick_index)
  );

  // While the allocation engine holds the cache, the engine stays idle unless the clean queue is full.
  assign cache_idle = (state == S_IDLE) & ~clean_full;
  assign write_line_ready = (state == S_IDLE) & ~walk_active;
  assign fill_request_ready = (state == S_IDLE) & ~walk_active & ~write_line_valid & ~clean_full & ~cache_hold
                            & ~flush_any & fill_request_valid;
  assign fill_ring_done_ring = job_ring;

  // DISCARD
  // A fence or a DCBA write asks for a walk that invalidates the function's lines without writing them back. Until
  // the walk starts the request holds the function's allocations, and no line of the function is written back.
  logic flush_take;
  logic victim_void;

  assign flush_take = (state == S_IDLE) & ~walk_active & ~write_line_valid & ~clean_full & ~cache_hold & flush_any;
  assign victim_void = discard_request[wb_req_function[$clog2(N)-1:0]] | fenced[wb_req_function[$clog2(N)-1:0]];

  always_ff @(posedge clk) begin
    if (reset)
      discard_request <= '0;
    else
      discard_request <= discard_start | (discard_request & ~(N'(flush_take) << flush_pick_index[$clog2(N)-1:0]));
  end

  // WRITE-BACK CONFLICTS
  // A fill of a line and a second write-back of a line both wait for the B of a write-back of that line in
  // flight, because memory may complete two writes of one address in either order.
  always_comb begin
    writeback_conflict = 1'b0;
    victim_conflict = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      if (writeback_valid[entry] && writeback_entry[entry] == job_entry && writeback_dci[entry] == job_dci)
        writeback_conflict = 1'b1;
      if (writeback_valid[entry] && writeback_entry[entry] == victim_entry && writeback_dci[entry] == victim_dci)
        victim_conflict = 1'b1;
    end
  end

  priority_pick #(.WIDTH(4)) u_writeback_free (
    .request (~writeback_valid),
    .grant   (writeback_free_pick),
    .any     (writeback_free_any)
  );

  // ADDRESS OF THE LINE IN HAND
  logic [3:0]  address_function;
  logic [GUEST_BITS-1:0] address_guest;

  // The entry is chosen a cycle ahead into flops of its own, because its function bits fan out to the base
  // address multiplexer. They follow the job entry one cycle late, which no state that reads them can notice: the
  // job entry changes only in S_IDLE, and no state that follows S_IDLE forms an address.
  assign address_function = 4'(address_entry >> GUEST_BITS);
  assign address_guest = address_entry[GUEST_BITS-1:0];

  always_ff @(posedge clk) begin
    if (state == S_WB_ADDRESS || state == S_FILL_CHECK)
      address <= {dcba[address_function[$clog2(N)-1:0]] + 54'(address_guest), address_dci, 1'b0};
  end

  assign flush_active = (job == JOB_FLUSH) & (state != S_IDLE);
  assign flush_function = 4'(job_entry >> GUEST_BITS);

  // JOB DATA
  logic [3:0] flush_match;
  logic [3:0] dirty_pick;
  logic       dirty_any;
  logic [1:0] dirty_way;

  for (genvar w = 0; w < 4; w++) begin : g_flush_match
    assign flush_match[w] = stage6_tags[w][15] & ((stage6_tags[w][8:5] >> (GUEST_BITS - 6)) == 4'(job_entry >> GUEST_BITS));
  end

  priority_pick #(.WIDTH(4)) u_dirty_pick (
    .request (flush_dirty),
    .grant   (dirty_pick),
    .any     (dirty_any)
  );

  onehot_encode #(.WIDTH(4)) u_dirty_way (
    .onehot (dirty_pick),
    .index  (dirty_way)
  );

  // ENGINE
  logic stage6_mine;

  assign stage6_mine = stage6_own & (stage6_kind != KIND_NONE);
  assign clean_full = &clean_valid;

  always_ff @(posedge clk) begin
    address_entry <= job_entry;
    address_dci <= job_dci;
    if (reset) begin
      state <= S_IDLE;
      job <= JOB_FILL_ENGINE;
      rd_req_valid <= 1'b0;
      wb_req_valid <= 1'b0;
      fill_done_valid <= 1'b0;
      fill_ring_done_valid <= 1'b0;
      flush_accept_valid <= 1'b0;
      writeback_valid <= '0;
      job_error <= 1'b0;
    end else begin
      fill_done_valid <= 1'b0;
      fill_ring_done_valid <= 1'b0;
      flush_accept_valid <= 1'b0;

      if (wb_done_valid)
        writeback_valid[wb_done_user[1:0]] <= 1'b0;

      case (state)
        S_IDLE: begin
          job_error <= 1'b0;
          if (walk_active) begin
            state <= S_IDLE;
          end else if (write_line_valid) begin
            job <= JOB_LINE_WRITE;
            state <= S_LINE_WRITE;
          end else if (clean_full) begin
            job <= JOB_CLEAN;
            state <= S_CLEAN_READ;
          end else if (cache_hold) begin
            state <= S_IDLE;
          end else if (flush_any) begin
            job <= JOB_FLUSH;
            flush_accept_valid <= 1'b1;
            state <= function_cached[flush_pick_index[$clog2(N)-1:0]] ? S_FLUSH_READ : S_IDLE;
          end else if (fill_request_valid) begin
            job <= JOB_FILL_ENGINE;
            state <= S_PROBE;
          end else if (wait_any) begin
            job <= JOB_FILL_RING;
            state <= S_PROBE;
          end else if (clean_valid[clean_head]) begin
            job <= JOB_CLEAN;
            state <= S_CLEAN_READ;
          end
        end

        S_PROBE: begin
          if (cache_grant)
            state <= S_PROBE_WAIT;
        end

        // A fill for the allocation engine reads memory even when the line is cached. The cached copy takes the
        // victim's place, so a dirty one is written back and its B awaited before the read.
        S_PROBE_WAIT: begin
          if (stage6_mine) begin
            job_set <= stage6_set;
            if (pipe_hit & (job == JOB_FILL_RING)) begin
              state <= S_DONE;
            end else begin
              job_way <= fill_way;
              victim_entry <= entry_from(stage6_tags[fill_way][8:0], stage6_set);
              victim_dci <= stage6_tags[fill_way][4:0];
              if (stage6_tags[fill_way][15] & stage6_tags[fill_way][14])
                state <= S_VICTIM_READ;
              else
                state <= S_FILL_CHECK;
            end
          end
        end

        S_VICTIM_READ, S_CLEAN_READ, S_FLUSH_WAY_READ: begin
          if (cache_grant) begin
            state <= (state == S_VICTIM_READ) ? S_VICTIM_WAIT : (state == S_CLEAN_READ) ? S_CLEAN_WAIT : S_FLUSH_WAY_WAIT;
          end
        end

        S_VICTIM_WAIT, S_FLUSH_WAY_WAIT: begin
          if (stage6_mine) begin
            state <= S_WB_ADDRESS;
            address_entry <= victim_entry;
            address_dci <= victim_dci;
          end
        end

        S_CLEAN_WAIT: begin
          if (stage6_mine) begin
            victim_entry <= entry_from(clean_tag[clean_head], clean_set[clean_head]);
            victim_dci <= clean_tag[clean_head][4:0];
            if (stage6_tags[job_way][15] & stage6_tags[job_way][14] & (stage6_tags[job_way][8:0] == clean_tag[clean_head])) begin
              state <= S_WB_ADDRESS;
              address_entry <= entry_from(clean_tag[clean_head], clean_set[clean_head]);
              address_dci <= clean_tag[clean_head][4:0];
            end else begin
              state <= S_IDLE;
            end
          end
        end

        S_WB_ADDRESS: begin
          state <= S_WB_SEND;
        end

        // A line of a function fenced or with a discard pending is dropped here rather than written back
        S_WB_SEND: begin
          if ((wb_req_valid & wb_req_ready) | (~wb_req_valid & victim_void)) begin
            wb_req_valid <= 1'b0;
            case (job)
              JOB_CLEAN: state <= S_CLEAN_TAG;
              JOB_FLUSH: state <= S_FLUSH_STEP;
              default: state <= S_FILL_CHECK;
            endcase
          end else if (~wb_req_valid & writeback_free_any & ~victim_conflict) begin
            wb_req_valid <= 1'b1;
            for (int entry = 0; entry < 4; entry++) begin
              if (writeback_free_pick[entry]) begin
                writeback_valid[entry] <= 1'b1;
                writeback_entry[entry] <= victim_entry;
                writeback_dci[entry] <= victim_dci;
              end
            end
          end
        end

        S_FILL_CHECK: begin
          if (~writeback_conflict)
            state <= S_FILL_REQUEST;
        end

        S_FILL_REQUEST: begin
          if (rd_req_valid & rd_req_ready) begin
            rd_req_valid <= 1'b0;
            state <= S_FILL_WAIT;
          end else begin
            rd_req_valid <= 1'b1;
          end
        end

        S_FILL_WAIT: begin
          if (rd_resp_valid) begin
            if (rd_resp_error)
              job_error <= 1'b1;
            // A flush, fence or discard of this function since the fill was issued makes the line stale. The way
            // is then written invalid, because it may still hold the copy that the fill was to replace.
            if (rd_resp_last) begin
              if (flush_request[address_function[$clog2(N)-1:0]] | discard_request[address_function[$clog2(N)-1:0]]
                  | fenced[address_function[$clog2(N)-1:0]])
                job_error <= 1'b1;
              state <= S_FILL_WRITE;
            end
          end
        end

        S_FILL_WRITE, S_LINE_WRITE, S_CLEAN_TAG, S_FLUSH_INVALIDATE: begin
          if (cache_grant) begin
            case (state)
              S_FILL_WRITE: state <= S_DONE;
              S_CLEAN_TAG: state <= S_IDLE;
              S_FLUSH_INVALIDATE: state <= (flush_set == 6'd63) ? S_DONE : S_FLUSH_READ;
              default: state <= S_IDLE;
            endcase
            if (state == S_FLUSH_INVALIDATE)
              flush_set <= flush_set + 6'd1;
          end
        end

        S_FLUSH_READ: begin
          if (cache_grant)
            state <= S_FLUSH_WAIT;
        end

        S_FLUSH_WAIT: begin
          if (stage6_mine)
            state <= S_FLUSH_STEP;
        end

        S_FLUSH_STEP: begin
          if (flush_dirty != 4'd0) begin
            state <= S_FLUSH_WAY_READ;
          end else if (flush_mask != 4'd0) begin
            state <= S_FLUSH_INVALIDATE;
          end else begin
            flush_set <= flush_set + 6'd1;
            state <= (flush_set == 6'd63) ? S_DONE : S_FLUSH_READ;
          end
        end

        S_DONE: begin
          if (job == JOB_FILL_RING)
            fill_ring_done_valid <= 1'b1;
          else if (job == JOB_FILL_ENGINE)
            fill_done_valid <= 1'b1;
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase

      // Job registers, in the states that load them
      case (state)
        S_IDLE: begin
          if (write_line_valid) begin
            line <= write_line_data;
          end else if (clean_full) begin
            job_set <= clean_set[clean_head];
            job_way <= clean_way[clean_head];
          end else if (cache_hold) begin
            job_set <= job_set;
          end else if (flush_any) begin
            job_entry <= 10'(32'(flush_pick_index) * SLOTS_PER_FN);
            flush_set <= '0;
            flush_discard <= discard_request[flush_pick_index[$clog2(N)-1:0]];
          end else if (fill_request_valid) begin
            job_entry <= entry_of(fill_request_function, fill_request_guest_slot);
            job_dci <= fill_request_dci;
          end else if (wait_any) begin
            job_ring <= wait_ring;
            job_entry <= entry_of(4'(32'(wait_ring) / RINGS_PER_FN), wait_key[GUEST_BITS+4:5]);
            job_dci <= wait_key[4:0];
          end else begin
            job_set <= clean_set[clean_head];
            job_way <= clean_way[clean_head];
          end
        end
        S_VICTIM_WAIT, S_CLEAN_WAIT, S_FLUSH_WAY_WAIT: begin
          if (stage6_mine)
            line <= pipe_line;
        end
        S_FILL_WAIT: begin
          if (rd_resp_valid) begin
            if (rd_resp_last)
              line[255:128] <= rd_resp_data;
            else
              line[127:0] <= rd_resp_data;
          end
        end
        S_FLUSH_READ: begin
          job_set <= flush_set;
        end
        S_FLUSH_WAIT: begin
          if (stage6_mine) begin
            flush_mask <= flush_match;
            flush_tags <= stage6_tags;
            for (int w = 0; w < 4; w++)
              flush_dirty[w] <= flush_match[w] & stage6_tags[w][14] & ~flush_discard;
          end
        end
        S_FLUSH_STEP: begin
          if (dirty_any) begin
            job_way <= dirty_way;
            victim_entry <= entry_from(flush_tags[dirty_way][8:0], flush_set);
            victim_dci <= flush_tags[dirty_way][4:0];
            flush_dirty <= flush_dirty & ~dirty_pick;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // FUNCTIONS WITH CACHED LINES
  // A function is marked when one of its lines is written and cleared when its flush starts, because the
  // flush runs as one job. A flush of an unmarked function has no line to visit and ends at once.
  logic [N-1:0] function_cached;
  // Only the function bits of the written entry matter here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]   written_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign written_entry = (state == S_LINE_WRITE) ? entry_from(engine_tag, engine_set) : job_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      function_cached <= '0;
    end else begin
      if (flush_take)
        function_cached[flush_pick_index[$clog2(N)-1:0]] <= 1'b0;
      if (cache_grant && ((state == S_FILL_WRITE && !job_error) || state == S_LINE_WRITE))
        function_cached[written_entry[GUEST_BITS +: $clog2(N)]] <= 1'b1;
    end
  end

  // CLEAN QUEUE
  assign clean_push = (state == S_LINE_WRITE) & cache_grant;
  assign clean_pop = ((state == S_CLEAN_TAG) & cache_grant) | ((state == S_CLEAN_WAIT) & stage6_mine
                   & ~(stage6_tags[job_way][15] & stage6_tags[job_way][14]
                       & (stage6_tags[job_way][8:0] == clean_tag[clean_head])));

  always_ff @(posedge clk) begin
    if (reset) begin
      clean_valid <= '0;
      clean_head <= '0;
      clean_tail <= '0;
    end else begin
      if (clean_pop) begin
        clean_valid[clean_head] <= 1'b0;
        clean_head <= clean_head + 2'd1;
      end
      if (clean_push) begin
        clean_valid[clean_tail] <= 1'b1;
        clean_tail <= clean_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clean_push) begin
      clean_set[clean_tail] <= engine_set;
      clean_way[clean_tail] <= engine_way;
      clean_tag[clean_tail] <= engine_tag;
    end
  end

  // AXI REQUESTS
  assign rd_req_address = address;
  assign rd_req_two_beats = 1'b1;
  assign rd_req_function = address_function;
  assign rd_req_user = '0;
  assign wb_req_address = address[59:1];
  assign wb_req_data = line;
  assign wb_req_function = 4'(victim_entry >> GUEST_BITS);

  always_ff @(posedge clk) begin
    if (state == S_WB_SEND && ~wb_req_valid && ~victim_void && writeback_free_any && ~victim_conflict)
      wb_req_user <= {6'd0, writeback_free_pick[3] | writeback_free_pick[2], writeback_free_pick[3] | writeback_free_pick[1]};
  end

  assign flush_accept_function = flush_pick_index;

endmodule
