// Guest to physical slot and port mapping, the reverse map for completions, and remap flush requests.
module remap #(
  parameter int NUM_FUNCTIONS = 16,
  localparam int GUEST_BITS = $clog2(1024 / NUM_FUNCTIONS)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        walk_active,
  input  logic [7:0]                  walk_index,

  // CONFIG BUS
  input  logic                        cfg_write,
  input  logic                        cfg_read,
  input  logic [14:0]                 cfg_address,
  // SLOT_MAP uses bits 31 and 9:0, PORT_MAP bits 3:0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 cfg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        remap_read_done,
  output logic [31:0]                 remap_read_data,
  output logic                        remap_config_hold,

  // CYCLE 3 OPERATION
  input  logic                        grant_valid,
  input  logic                        engine_grant,
  input  logic                        remap_grant,
  input  logic [3:0]                  op_function,
  input  logic [GUEST_BITS-1:0]       op_guest_slot,
  output logic                        remap_request,

  // CYCLE 6 RESULT
  output logic                        slot_valid,
  output logic [7:0]                  slot_phys_slot,
  output logic [3:0]                  slot_phys_port,

  // REVERSE MAP
  input  logic                        rev_lookup_valid,
  input  logic [7:0]                  rev_lookup_slot,
  output logic                        rev_lookup_ready,
  output logic                        rev_result_valid,
  output logic                        rev_result_entry_valid,
  output logic [3:0]                  rev_result_function,
  output logic [6:0]                  rev_result_guest_slot,

  // FLUSH
  output logic [NUM_FUNCTIONS-1:0]    flush_request,
  input  logic                        flush_accept_valid,
  input  logic [3:0]                  flush_accept_function,
  input  logic                        flush_active,
  input  logic [3:0]                  flush_function,
  output logic [NUM_FUNCTIONS-1:0]    remap_hold,
  output logic [NUM_FUNCTIONS-1:0]    remap_hold_next
);

  localparam int N = NUM_FUNCTIONS;
  localparam int SLOTS_PER_FN = 1024 / NUM_FUNCTIONS;
  localparam int FUNCTION_BITS = $clog2(N);
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [3:0] {
    M_IDLE,
    M_READ_REQUEST,
    M_READ_WAIT,
    M_WRITE_REQUEST,
    M_REV_READ,
    M_REV_WAIT,
    M_REV_CHECK,
    M_REV_SET
  } state_t;

  // CONFIG DECODE
  logic       slot_map_access;
  logic       port_map_access;

  assign slot_map_access = cfg_address[14] & (cfg_address[13:10] == 4'h0);
  assign port_map_access = cfg_address[14] & (cfg_address[13:6] == 8'h10) & (32'(cfg_address[5:2]) < N);

  // PORT MAP
  logic [N-1:0][3:0][3:0] port_map;

  always_ff @(posedge clk) begin
    if (reset)
      port_map <= '0;
    else if (cfg_write & port_map_access)
      port_map[cfg_address[2 +: FUNCTION_BITS]][cfg_address[1:0]] <= cfg_write_data[3:0];
  end

  // SLOT MAP OPERATION QUEUE
  logic [QUEUE_DEPTH-1:0]        queue_valid;
  logic [QUEUE_DEPTH-1:0]        queue_read;
  logic [QUEUE_DEPTH-1:0][9:0]   queue_entry;
  logic [QUEUE_DEPTH-1:0][10:0]  queue_data;
  logic [1:0]                    queue_head;
  logic [1:0]                    queue_tail;
  logic                          queue_push;
  logic                          queue_pop;
  logic [2:0]                    queue_count;

  assign queue_push = (cfg_write | cfg_read) & slot_map_access;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      remap_config_hold <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      // Two entries can still arrive after the hold is raised: the one on the bus and the one being popped.
      remap_config_hold <= (queue_count + 3'(queue_push) - 3'(queue_pop)) >= 3'(QUEUE_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_read[queue_tail] <= cfg_read;
      queue_entry[queue_tail] <= cfg_address[9:0];
      queue_data[queue_tail] <= {cfg_write_data[31], cfg_write_data[9:0]};
    end
  end

  // WORD REGISTER
  // The last slot table word read is kept here, so writes to its four entries need no SRAM read.
  logic        word_valid;
  logic        word_dirty;
  logic [7:0]  word_address;
  logic [63:0] word_data;
  logic        head_hit;
  logic [9:0]  head_entry;
  logic [10:0] head_data;
  // Entry bits 14:10 are reserved and stay 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] old_entry;
  logic [15:0] new_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  head_function;
  logic [GUEST_BITS-1:0] head_guest;

  assign head_entry = queue_entry[queue_head];
  assign head_data = queue_data[queue_head];
  assign head_hit = word_valid & (word_address == head_entry[9:2]);
  assign old_entry = word_data[16*head_entry[1:0] +: 16];
  assign new_entry = {head_data[10], 5'd0, head_data[9:0]};
  assign head_function = 4'(32'(head_entry) / SLOTS_PER_FN);
  assign head_guest = head_entry[GUEST_BITS-1:0];

  // REVERSE MAP UPDATE
  state_t      state;
  logic [7:0]  rev_old_slot;
  logic [7:0]  rev_new_slot;
  logic        rev_new_valid;
  logic [3:0]  rev_function;
  logic [GUEST_BITS-1:0] rev_guest;

  // SLOT TABLE PIPELINE
  logic        stage4_own;
  logic        stage5_own;
  logic        stage6_own;
  logic        stage4_lookup;
  logic        stage5_lookup;
  logic [9:0]  stage4_entry;
  logic [9:0]  stage5_entry;
  logic [3:0]  stage4_function;
  logic [3:0]  stage5_function;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] stage6_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] stage6_word;
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data;
  logic [9:0]  op_entry;

  assign op_entry = 10'(32'(op_function) * SLOTS_PER_FN + 32'(op_guest_slot));

  always_ff @(posedge clk) begin
    if (reset) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      stage4_own <= 1'b0;
      stage4_lookup <= 1'b0;
    end else begin
      table_enable <= walk_active | grant_valid | engine_grant | remap_grant;
      table_write <= walk_active | (remap_grant & (state == M_WRITE_REQUEST));
      stage4_own <= remap_grant & (state == M_READ_REQUEST);
      stage4_lookup <= grant_valid | engine_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_active)
      table_address <= walk_index;
    else if (remap_grant)
      table_address <= word_address;
    else
      table_address <= op_entry[9:2];
    table_write_data <= walk_active ? 64'd0 : word_data;
    stage4_entry <= op_entry;
    stage4_function <= op_function;
  end

  sram_256x64 u_slot_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_own <= 1'b0;
      stage5_lookup <= 1'b0;
      stage6_own <= 1'b0;
    end else begin
      stage5_own <= stage4_own;
      stage5_lookup <= stage4_lookup;
      stage6_own <= stage5_own;
    end
  end

  always_ff @(posedge clk) begin
    stage5_entry <= stage4_entry;
    stage5_function <= stage4_function;
  end

  // CYCLE 5: ENTRY SELECT, WITH THE WORD REGISTER AHEAD OF THE SRAM
  logic [63:0] stage5_word;

  assign stage5_word = (word_valid & (word_address == stage5_entry[9:2])) ? word_data : table_read_data;

  always_ff @(posedge clk) begin
    if (stage5_lookup)
      stage6_entry <= stage5_word[16*stage5_entry[1:0] +: 16];
    if (stage5_own)
      stage6_word <= table_read_data;
  end

  // CYCLE 6
  // The function's four port entries are registered at cycle 5, so the port select after the SRAM is 4:1.
  logic [3:0][3:0] stage6_ports;

  always_ff @(posedge clk) begin
    stage6_ports <= port_map[stage5_function[FUNCTION_BITS-1:0]];
  end

  assign slot_valid = stage6_entry[15];
  assign slot_phys_slot = stage6_entry[7:0];
  assign slot_phys_port = stage6_ports[stage6_entry[9:8]];

  // REVERSE MAP SRAM
  logic        rev_enable;
  logic        rev_write;
  logic [7:0]  rev_address;
  logic [31:0] rev_write_data;
  // Reverse map entry: 31 valid, 11:8 function, 6:0 guest slot
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] rev_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rev_own_read;
  logic        rev_own_write;
  logic [7:0]  rev_own_address;
  logic [31:0] rev_own_data;
  logic        rev_stage1;
  logic        rev_stage2;

  always_comb begin
    rev_own_read = 1'b0;
    rev_own_write = 1'b0;
    rev_own_address = rev_old_slot;
    rev_own_data = '0;
    case (state)
      M_REV_READ: begin
        rev_own_read = 1'b1;
      end
      M_REV_CHECK: begin
        rev_own_write = rev_read_data[31] & (rev_read_data[11:8] == rev_function)
                      & (rev_read_data[6:0] == 7'(rev_guest));
      end
      M_REV_SET: begin
        rev_own_write = 1'b1;
        rev_own_address = rev_new_slot;
        rev_own_data = {1'b1, 19'd0, rev_function, 1'b0, 7'(rev_guest)};
      end
      default: begin
      end
    endcase
  end

  // A lookup is refused for the whole check, whether or not the check writes, so the SRAM data stays off the
  // completion port's ready.
  assign rev_lookup_ready = ~walk_active & (state != M_REV_READ) & (state != M_REV_CHECK) & (state != M_REV_SET);

  always_ff @(posedge clk) begin
    if (reset) begin
      rev_enable <= 1'b0;
      rev_write <= 1'b0;
      rev_stage1 <= 1'b0;
      rev_stage2 <= 1'b0;
    end else begin
      rev_enable <= walk_active | rev_own_read | rev_own_write | rev_lookup_valid;
      rev_write <= walk_active | rev_own_write;
      rev_stage1 <= rev_lookup_valid & rev_lookup_ready;
      rev_stage2 <= rev_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_active)
      rev_address <= walk_index;
    else if (rev_own_read | rev_own_write)
      rev_address <= rev_own_address;
    else
      rev_address <= rev_lookup_slot;
    rev_write_data <= walk_active ? 32'd0 : rev_own_data;
  end

  sram_256x32 u_reverse_map (
    .clk        (clk),
    .enable     (rev_enable),
    .write      (rev_write),
    .address    (rev_address),
    .write_data (rev_write_data),
    .read_data  (rev_read_data)
  );

  assign rev_result_valid = rev_stage2;
  assign rev_result_entry_valid = rev_stage2 & rev_read_data[31];
  assign rev_result_function = rev_read_data[11:8];
  assign rev_result_guest_slot = rev_read_data[6:0];

  // SLOT MAP SEQUENCER
  logic       apply;
  logic       apply_write;
  logic       needs_clear;

  assign apply = (state == M_IDLE) & ~walk_active & queue_valid[queue_head] & head_hit;
  assign apply_write = apply & ~queue_read[queue_head];
  assign queue_pop = apply;
  assign needs_clear = old_entry[15] & (~new_entry[15] | (old_entry[7:0] != new_entry[7:0]));
  assign remap_request = (state == M_READ_REQUEST) | (state == M_WRITE_REQUEST);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= M_IDLE;
      word_valid <= 1'b0;
      word_dirty <= 1'b0;
    end else begin
      case (state)
        M_IDLE: begin
          if (walk_active) begin
            word_valid <= 1'b0;
            word_dirty <= 1'b0;
          end else if (apply_write) begin
            word_dirty <= 1'b1;
            if (needs_clear)
              state <= M_REV_READ;
            else if (new_entry[15])
              state <= M_REV_SET;
          end else if (queue_valid[queue_head] & ~head_hit) begin
            state <= word_dirty ? M_WRITE_REQUEST : M_READ_REQUEST;
            // The word address moves to the new word now, so its stale data must not be forwarded to lookups
            if (~word_dirty)
              word_valid <= 1'b0;
          end else if (~queue_valid[queue_head] & word_dirty) begin
            state <= M_WRITE_REQUEST;
          end
        end
        M_READ_REQUEST: begin
          if (remap_grant)
            state <= M_READ_WAIT;
        end
        M_READ_WAIT: begin
          if (stage6_own) begin
            word_valid <= 1'b1;
            state <= M_IDLE;
          end
        end
        M_WRITE_REQUEST: begin
          if (remap_grant) begin
            word_dirty <= 1'b0;
            state <= M_IDLE;
          end
        end
        M_REV_READ: begin
          state <= M_REV_WAIT;
        end
        M_REV_WAIT: begin
          state <= M_REV_CHECK;
        end
        M_REV_CHECK: begin
          state <= rev_new_valid ? M_REV_SET : M_IDLE;
        end
        M_REV_SET: begin
          state <= M_IDLE;
        end
        default: state <= M_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == M_IDLE && queue_valid[queue_head] && !head_hit && !word_dirty)
      word_address <= head_entry[9:2];
    if (state == M_READ_WAIT && stage6_own)
      word_data <= stage6_word;
    if (apply_write) begin
      // Each lane is written under its own select rather than through a variable part-select. Yosys turns that
      // select into a shift with a negative offset, which Verilator does not evaluate as the standard says.
      for (int lane = 0; lane < 4; lane++)
        if (head_entry[1:0] == 2'(lane))
          word_data[16*lane +: 16] <= new_entry;
      rev_old_slot <= old_entry[7:0];
      rev_new_slot <= new_entry[7:0];
      rev_new_valid <= new_entry[15];
      rev_function <= head_function;
      rev_guest <= head_guest;
    end
  end

  // FLUSH REQUESTS AND HOLD
  // A function is held while a SLOT_MAP write of its own waits in the queue, because a doorbell behind the write is
  // matched at once and its lookup or allocation must not read the entry before the write is applied. The next
  // hold goes to the arbiter too, which masks the function's rings in their eligibility flops.
  logic [N-1:0] write_queued;

  always_comb begin
    for (int f = 0; f < N; f++) begin
      write_queued[f] = 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        if (queue_valid[i] && !queue_read[i] && queue_entry[i][9:GUEST_BITS] == FUNCTION_BITS'(f))
          write_queued[f] = 1'b1;
    end
  end

  always_comb begin
    for (int f = 0; f < N; f++)
      remap_hold_next[f] = ~reset & (flush_request[f] | write_queued[f] | (flush_active && flush_function == 4'(f)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_request <= '0;
    end else begin
      for (int f = 0; f < N; f++) begin
        if (apply_write && head_function == 4'(f))
          flush_request[f] <= 1'b1;
        else if (flush_accept_valid && flush_accept_function == 4'(f))
          flush_request[f] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    remap_hold <= remap_hold_next;
  end

  // READ ANSWERS
  always_ff @(posedge clk) begin
    if (reset) begin
      remap_read_done <= 1'b0;
      remap_read_data <= '0;
    end else begin
      remap_read_done <= (cfg_read & port_map_access) | (apply & queue_read[queue_head]);
      remap_read_data <= '0;
      if (cfg_read & port_map_access)
        remap_read_data <= {28'd0, port_map[cfg_address[2 +: FUNCTION_BITS]][cfg_address[1:0]]};
      else if (apply & queue_read[queue_head])
        remap_read_data <= {old_entry[15], 21'd0, old_entry[9:0]};
    end
  end

endmodule
