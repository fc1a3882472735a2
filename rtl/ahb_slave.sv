// AHB-Lite slave: zero-wait writes into the clock-crossing FIFO, reads answered from the core domain.
module ahb_slave
  import xhci_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  ahb_hsel,
  input  logic [14:0]           ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            ahb_htrans,       // bit 0 unread: SEQ and NONSEQ alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  output logic                  push_valid,
  output logic [FIFO_WIDTH-1:0] push_entry,
  input  logic [4:0]            fifo_used,
  input  logic                  link_up,
  input  logic                  core_gone,

  input  logic                  response_valid,   // from the core domain
  input  logic [31:0]           response_data,    // held while response_valid is high
  output logic                  response_ack
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_READ_PUSH,
    PHASE_READ_WAIT,
    PHASE_ERROR
  } phase_t;

  phase_t           phase;
  logic [14:0]      address;
  logic [OWNERS-1:0] owner;

  // ADDRESS PHASE
  logic transfer;
  logic range_ok;
  logic size_ok;
  logic data_phase_ends;
  logic write_push;
  logic room_after_push;
  logic room_now;
  logic up;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign range_ok = address_in_range(ahb_haddr);
  assign size_ok = ahb_hsize == 3'd2;
  assign data_phase_ends = ahb_hreadyout;
  assign write_push = phase == PHASE_WRITE && ahb_hreadyout;
  assign room_now = fifo_used < 5'(FIFO_DEPTH);
  assign room_after_push = 6'(fifo_used) + 6'(write_push) < 6'(FIFO_DEPTH);
  assign up = link_up && !reset;

  // READ RESPONSE CROSSING
  // The acknowledge follows the synchronized valid. A rising valid while a read
  // waits is its answer.
  logic response_seen;
  logic response_arrives;

  sync_bit u_sync_response (
    .clk      (clk),
    .data_in  (response_valid),
    .data_out (response_seen)
  );

  always_ff @(posedge clk) begin
    if (reset)
      response_ack <= 1'b0;
    else
      response_ack <= response_seen;
  end

  assign response_arrives = response_seen && !response_ack;

  // DATA PHASE
  // The master leaves reset with the pin, up to three cycles before this slave does. A transfer seen in that
  // window gets ERROR, because the slave cannot push it yet and OKAY would lose a write.
  always_ff @(posedge clk) begin
    if (reset && !transfer && phase != PHASE_ERROR) begin
      phase <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      if (data_phase_ends) begin
        // A new address phase may start in the last cycle of the previous transfer
        ahb_hresp <= 1'b0;
        phase <= PHASE_IDLE;
        if (transfer) begin
          if (!range_ok || !size_ok || !up) begin
            phase <= PHASE_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (ahb_hwrite) begin
            phase <= PHASE_WRITE;
            ahb_hreadyout <= room_after_push;
          end else begin
            phase <= PHASE_READ_PUSH;
            ahb_hreadyout <= 1'b0;
          end
        end
      end else begin
        case (phase)
          PHASE_WRITE: begin
            if (!up) begin
              phase <= PHASE_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              ahb_hreadyout <= room_now;
            end
          end
          PHASE_READ_PUSH: begin
            if (!up) begin
              phase <= PHASE_ERROR;
              ahb_hresp <= 1'b1;
            end else if (room_now) begin
              phase <= PHASE_READ_WAIT;
            end
          end
          PHASE_READ_WAIT: begin
            if (core_gone) begin
              phase <= PHASE_ERROR;
              ahb_hresp <= 1'b1;
            end else if (response_arrives) begin
              ahb_hreadyout <= 1'b1;
            end
          end
          default: begin
            // second cycle of ERROR
            ahb_hreadyout <= 1'b1;
          end
        endcase
      end
    end

    // Every branch above already gives 1 here. The term is repeated without the phase, so that the flop leaves
    // an unknown start under reset in four-state simulation, where the phase decode would keep it unknown.
    if (reset && !transfer)
      ahb_hreadyout <= 1'b1;
  end

  // Address phase fields, kept for the data phase
  always_ff @(posedge clk) begin
    if (data_phase_ends && transfer) begin
      address <= ahb_haddr;
      owner <= register_owner(ahb_haddr);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_READ_WAIT && response_arrives && !core_gone)
      ahb_hrdata <= response_data;
  end

  // FIFO PUSH
  // A write is pushed in the cycle that ends its data phase, a read request as
  // soon as there is room.
  fifo_entry_t entry;

  always_comb begin
    entry.read = phase != PHASE_WRITE;
    entry.address = address;
    entry.data = ahb_hwdata;
    entry.owner = owner;
  end

  assign push_entry = entry;
  assign push_valid = write_push || (phase == PHASE_READ_PUSH && room_now && up);

endmodule
