// Core side of the register path: FIFO pop, the registered config bus and read answers back to the fabric.
module regs
  import xhci_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  read_valid,
  input  logic [FIFO_WIDTH-1:0] read_entry,
  output logic                  pop,

  output logic                  cfg_write,
  output logic                  cfg_read,
  output logic [14:0]           cfg_address,
  output logic [31:0]           cfg_write_data,
  output logic                  doorbell_cfg_write,
  output logic                  doorbell_cfg_read,
  output logic [14:0]           doorbell_cfg_address,
  output logic [4:0]            doorbell_cfg_data,

  input  logic                  arbiter_read_done,
  input  logic [31:0]           arbiter_read_data,
  input  logic                  doorbell_read_done,
  input  logic [31:0]           doorbell_read_data,
  input  logic                  lookup_read_done,
  input  logic [31:0]           lookup_read_data,
  input  logic                  remap_read_done,
  input  logic [31:0]           remap_read_data,
  input  logic                  event_read_done,
  input  logic [31:0]           event_read_data,
  input  logic                  config_hold,

  output logic                  response_valid,
  output logic [31:0]           response_data,
  input  logic                  response_ack,     // from the fabric domain
  output logic                  response_idle
);

  // POP AND CONFIG BUS
  // One entry a cycle. The only hold comes from the register queues of the event
  // unit and the remap unit, which fill only when entries arrive back to back.
  fifo_entry_t entry;

  assign entry = read_entry;
  assign pop = read_valid && !config_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
    end else begin
      cfg_write <= pop && !entry.read;
      cfg_read <= pop && entry.read;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cfg_address <= entry.address;
      cfg_write_data <= entry.data;
    end
  end

  // DOORBELL COPY
  // The doorbell unit compares the address and the target with every ring, so it gets a bus of its own, which
  // keeps that fanout off the config bus of the other units. Synthesis merged the address and target copies
  // into the config bus in spite of their keep attributes, so they are cleared by the reset, which the config
  // bus is not, and stay apart.
  (* keep *) always_ff @(posedge clk) doorbell_cfg_write <= ~reset & pop & ~entry.read;
  (* keep *) always_ff @(posedge clk) doorbell_cfg_read <= ~reset & pop & entry.read;

  always_ff @(posedge clk) begin
    if (reset) begin
      doorbell_cfg_address <= '0;
      doorbell_cfg_data <= '0;
    end else if (pop) begin
      doorbell_cfg_address <= entry.address;
      doorbell_cfg_data <= entry.data[4:0];
    end
  end

  // READ ANSWER COLLECTION
  // A read has exactly one answer: the owner's, or 0 from here for reserved and
  // write-only addresses. The AHB master waits for it, so one read is in flight.
  logic        zero_answer;
  logic        answer_done;
  logic [31:0] answer_data;
  logic        answer_pending;
  logic [31:0] answer_hold;
  logic        read_waiting;      // popped, owner has not answered

  // The drain after a fabric reset must wait for an answer still queued in a unit,
  // or that answer would be returned to the next read.
  always_ff @(posedge clk) begin
    if (reset)
      read_waiting <= 1'b0;
    else if (pop && entry.read)
      read_waiting <= 1'b1;
    else if (answer_done)
      read_waiting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      zero_answer <= 1'b0;
    else
      zero_answer <= pop && entry.read && entry.owner[OWNER_NONE];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_done <= 1'b0;
    end else begin
      answer_done <= arbiter_read_done || doorbell_read_done || lookup_read_done || remap_read_done || event_read_done || zero_answer;
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= arbiter_read_data | doorbell_read_data | lookup_read_data | remap_read_data | event_read_data;
  end

  // RESPONSE CROSSING
  // Four-phase: valid rises with the data held, falls after the acknowledge, and
  // the next answer waits until the acknowledge has fallen too.
  logic response_ack_seen;

  sync_bit u_sync_response_ack (
    .clk      (clk),
    .data_in  (response_ack),
    .data_out (response_ack_seen)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_pending <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (answer_done)
        answer_pending <= 1'b1;
      if (response_valid && response_ack_seen)
        response_valid <= 1'b0;
      if ((answer_pending || answer_done) && !response_valid && !response_ack_seen) begin
        response_valid <= 1'b1;
        answer_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_done)
      answer_hold <= answer_data;
    if ((answer_pending || answer_done) && !response_valid && !response_ack_seen)
      response_data <= answer_done ? answer_data : answer_hold;
  end

  assign response_idle = !read_waiting && !answer_pending && !answer_done && !response_valid && !response_ack_seen;

endmodule
