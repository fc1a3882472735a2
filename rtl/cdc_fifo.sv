// Clock-crossing FIFO from the fabric to the core domain, with the reset handshake that clears its pointers.
module cdc_fifo
  import xhci_pkg::*;
(
  // FABRIC SIDE
  input  logic                  clk_fabric,
  input  logic                  fabric_reset,
  input  logic                  push_valid,
  input  logic [FIFO_WIDTH-1:0] push_entry,
  output logic [4:0]            fabric_used,
  output logic                  fabric_link_up,
  output logic                  core_gone,        // core reset or clear walk seen

  // CORE SIDE
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  walk_active,
  input  logic                  pop,
  output logic                  read_valid,
  output logic [FIFO_WIDTH-1:0] read_entry,
  input  logic                  response_idle
);

  localparam int PB = FIFO_POINTER_BITS;

  function automatic logic [PB-1:0] to_gray(input logic [PB-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PB-1:0] from_gray(input logic [PB-1:0] gray);
    logic [PB-1:0] binary;
    binary[PB-1] = gray[PB-1];
    for (int i = PB - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [FIFO_WIDTH-1:0] storage [FIFO_DEPTH];

  // Handshake signals, each launched from a flop
  logic          fabric_request;
  logic          fabric_acknowledge;
  logic          core_request;
  logic          core_acknowledge;
  logic [PB-1:0] write_gray;
  logic [PB-1:0] read_gray;

  // FABRIC SYNCHRONIZERS
  logic          core_request_seen;
  logic          core_acknowledge_seen;
  logic [PB-1:0] read_gray_seen;

  sync_bit u_sync_core_request (
    .clk      (clk_fabric),
    .data_in  (core_request),
    .data_out (core_request_seen)
  );

  sync_bit u_sync_core_acknowledge (
    .clk      (clk_fabric),
    .data_in  (core_acknowledge),
    .data_out (core_acknowledge_seen)
  );

  for (genvar i = 0; i < PB; i++) begin : g_sync_read_gray
    sync_bit u_sync (
      .clk      (clk_fabric),
      .data_in  (read_gray[i]),
      .data_out (read_gray_seen[i])
    );
  end

  // FABRIC HANDSHAKE
  // After a fabric reset the write pointer keeps its value until the core has read
  // every entry up to it and acknowledged. The pointer is then cleared, one cycle
  // before the request falls, so that the core sees it at zero first.
  typedef enum logic [1:0] {
    FABRIC_REQUEST,
    FABRIC_CLEARED,
    FABRIC_RELEASE,
    FABRIC_UP
  } fabric_state_t;

  fabric_state_t fabric_state;
  fabric_state_t fabric_state_next;
  logic [PB-1:0] write_pointer;
  logic [PB-1:0] read_pointer_seen;
  logic          fabric_clear;

  always_comb begin
    fabric_state_next = fabric_state;
    case (fabric_state)
      FABRIC_REQUEST: begin
        if (core_acknowledge_seen)
          fabric_state_next = FABRIC_CLEARED;
      end
      FABRIC_CLEARED: begin
        fabric_state_next = FABRIC_RELEASE;
      end
      FABRIC_RELEASE: begin
        if (!core_acknowledge_seen)
          fabric_state_next = FABRIC_UP;
      end
      default: begin
      end
    endcase
  end

  // The request has its own flop, set from the next state. Synthesis recodes the
  // state register, and a decode of it could glitch into the core's synchronizer.
  always_ff @(posedge clk_fabric) begin
    if (fabric_reset) begin
      fabric_state <= FABRIC_REQUEST;
      fabric_request <= 1'b1;
    end else begin
      fabric_state <= fabric_state_next;
      fabric_request <= fabric_state_next == FABRIC_REQUEST || fabric_state_next == FABRIC_CLEARED;
    end
  end

  // A core request clears the pointer and is acknowledged once the pointer reads zero
  assign fabric_clear = (fabric_state == FABRIC_REQUEST && core_acknowledge_seen) || core_request_seen;

  always_ff @(posedge clk_fabric) begin
    if (fabric_reset)
      fabric_acknowledge <= 1'b0;
    else
      fabric_acknowledge <= core_request_seen && write_pointer == '0;
  end

  assign fabric_link_up = fabric_state == FABRIC_UP && !core_request_seen && !fabric_acknowledge;
  assign core_gone = core_request_seen;

  // FABRIC POINTERS
  // The write pointer has no reset of its own: the handshake clears it.
  always_ff @(posedge clk_fabric) begin
    if (fabric_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push_valid) begin
      write_pointer <= write_pointer + PB'(1);
      write_gray <= to_gray(write_pointer + PB'(1));
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (push_valid && !fabric_clear)
      storage[write_pointer[PB-2:0]] <= push_entry;
  end

  always_ff @(posedge clk_fabric) begin
    if (fabric_reset)
      read_pointer_seen <= '0;
    else
      read_pointer_seen <= from_gray(read_gray_seen);
  end

  assign fabric_used = write_pointer - read_pointer_seen;

  // CORE SYNCHRONIZERS
  logic          fabric_request_seen;
  logic          fabric_acknowledge_seen;
  logic [PB-1:0] write_gray_seen;

  sync_bit u_sync_fabric_request (
    .clk      (clk_core),
    .data_in  (fabric_request),
    .data_out (fabric_request_seen)
  );

  sync_bit u_sync_fabric_acknowledge (
    .clk      (clk_core),
    .data_in  (fabric_acknowledge),
    .data_out (fabric_acknowledge_seen)
  );

  for (genvar i = 0; i < PB; i++) begin : g_sync_write_gray
    sync_bit u_sync (
      .clk      (clk_core),
      .data_in  (write_gray[i]),
      .data_out (write_gray_seen[i])
    );
  end

  // CORE REQUEST
  // Held from the core reset to the end of the clear walk, so the fabric answers
  // ERROR meanwhile and clears its write pointer.
  typedef enum logic [1:0] {
    CORE_REQUEST,
    CORE_RELEASE,
    CORE_UP
  } core_state_t;

  core_state_t core_state;
  core_state_t core_state_next;
  logic        core_up;

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_REQUEST: begin
        if (fabric_acknowledge_seen && !walk_active)
          core_state_next = CORE_RELEASE;
      end
      CORE_RELEASE: begin
        if (!fabric_acknowledge_seen)
          core_state_next = CORE_UP;
      end
      default: begin
      end
    endcase
  end

  // Request flop set from the next state, as on the fabric side
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_state <= CORE_REQUEST;
      core_request <= 1'b1;
    end else begin
      core_state <= core_state_next;
      core_request <= core_state_next == CORE_REQUEST;
    end
  end

  assign core_up = core_state == CORE_UP;

  // CORE ANSWER TO A FABRIC RESET
  // With the core running, entries accepted before the fabric reset are drained
  // first, and a popped read must have had its answer returned. The settle wait
  // covers a pointer change still in its synchronizer. The clear wait lets the
  // zero read pointer reach the fabric before the acknowledge.
  typedef enum logic [2:0] {
    ANSWER_IDLE,
    ANSWER_SETTLE,
    ANSWER_DRAIN,
    ANSWER_CLEAR,
    ANSWER_ACK,
    ANSWER_HOLD
  } answer_state_t;

  answer_state_t answer_state;
  answer_state_t answer_state_next;
  logic [2:0]    answer_count;
  logic [2:0]    answer_count_next;
  logic [PB-1:0] read_pointer;
  logic [PB-1:0] write_pointer_seen;
  logic          fifo_empty;
  logic          pop_allowed;

  assign write_pointer_seen = from_gray(write_gray_seen);
  assign fifo_empty = read_pointer == write_pointer_seen;

  always_comb begin
    answer_state_next = answer_state;
    answer_count_next = answer_count - 3'(answer_count != '0);
    case (answer_state)
      ANSWER_IDLE: begin
        if (fabric_request_seen) begin
          answer_state_next = core_up ? ANSWER_SETTLE : ANSWER_CLEAR;
          answer_count_next = 3'd3;
        end
      end
      ANSWER_SETTLE: begin
        if (answer_count == '0)
          answer_state_next = ANSWER_DRAIN;
      end
      ANSWER_DRAIN: begin
        if (fifo_empty && response_idle) begin
          answer_state_next = ANSWER_CLEAR;
          answer_count_next = 3'd5;
        end
      end
      ANSWER_CLEAR: begin
        if (answer_count == '0)
          answer_state_next = ANSWER_ACK;
      end
      ANSWER_ACK: begin
        if (!fabric_request_seen) begin
          answer_state_next = ANSWER_HOLD;
          answer_count_next = 3'd2;
        end
      end
      default: begin
        if (answer_count == '0)
          answer_state_next = ANSWER_IDLE;
      end
    endcase
  end

  // Acknowledge flop set from the next state, as the request
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      answer_state <= ANSWER_IDLE;
      answer_count <= '0;
      core_acknowledge <= 1'b0;
    end else begin
      answer_state <= answer_state_next;
      answer_count <= answer_count_next;
      core_acknowledge <= answer_state_next == ANSWER_ACK;
    end
  end

  // CORE POINTER
  // The read pointer stays at zero while the core recovers, and returns to zero
  // when a fabric reset is answered.
  assign pop_allowed = core_up && (answer_state == ANSWER_IDLE || answer_state == ANSWER_SETTLE || answer_state == ANSWER_DRAIN);
  assign read_valid = pop_allowed && !fifo_empty;
  assign read_entry = storage[read_pointer[PB-2:0]];

  always_ff @(posedge clk_core) begin
    if (core_reset || !core_up || answer_state == ANSWER_CLEAR) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop && read_valid) begin
      read_pointer <= read_pointer + PB'(1);
      read_gray <= to_gray(read_pointer + PB'(1));
    end
  end

endmodule
