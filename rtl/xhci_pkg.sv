// Sizes, encodings and register decode used by every unit of the controller.
package xhci_pkg;

  // SIZING
  parameter int NUM_FUNCTIONS = 16;

  localparam int RINGS = 128;
  localparam int INTERRUPTERS = 64;
  localparam int SLOT_ENTRIES = 1024;
  localparam int TAGS = 64;
  /* verilator lint_off UNUSEDPARAM */
  localparam int RINGS_PER_FN = RINGS / NUM_FUNCTIONS;
  /* verilator lint_on UNUSEDPARAM */
  localparam int INTR_PER_FN = INTERRUPTERS / NUM_FUNCTIONS;
  localparam int SLOTS_PER_FN = SLOT_ENTRIES / NUM_FUNCTIONS;

  // CLOCK CROSSING FIFO
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_POINTER_BITS = 5;
  localparam int FIFO_WIDTH = 54;

  // Owner of a register address, one-hot, decoded in the fabric domain
  localparam int OWNER_ARBITER = 0;
  localparam int OWNER_DOORBELL = 1;
  localparam int OWNER_LOOKUP = 2;
  localparam int OWNER_REMAP = 3;
  localparam int OWNER_EVENT = 4;
  localparam int OWNER_NONE = 5;
  localparam int OWNERS = 6;

  typedef struct packed {
    logic              read;      // 1 read request, 0 write
    logic [14:0]       address;   // byte address bits 16:2
    logic [31:0]       data;
    logic [OWNERS-1:0] owner;
  } fifo_entry_t;

  // RESET AND CLEAR WALK
  localparam int WALK_CYCLES = 256;

  // INTERRUPTERS AND EVENTS
  localparam int MODERATION_PRESCALE = 213;   // core cycles in 250 ns
  localparam int EVENT_SPACE_MIN = 8;
  localparam int MESSAGE_SLOTS = 4;
  localparam logic [7:0] CODE_TRB_ERROR = 8'd5;
  localparam logic [5:0] TRB_TYPE_TRANSFER_EVENT = 6'd32;

  // AXI MASTER
  localparam int READ_IDS = 40;
  localparam int WRITE_BACK_IDS = 16;
  localparam logic [1:0] WRITE_ID_WRITE_BACK = 2'b00;   // AWID 0 to 15, one per write-back in flight
  localparam logic [1:0] WRITE_ID_EVENT = 2'b01;        // AWID 16 + function
  localparam logic [1:0] WRITE_ID_MESSAGE = 2'b10;      // AWID 32 + function
  localparam logic [1:0] AXI_RESP_OKAY = 2'b00;

  // Read clients, carried with each read ID
  localparam logic [1:0] CLIENT_CONTEXT = 2'd0;
  localparam logic [1:0] CLIENT_TRB = 2'd1;
  localparam logic [1:0] CLIENT_MESSAGE = 2'd2;
  localparam logic [1:0] CLIENT_SCAN = 2'd3;

  // FAULT CAUSE OF AN AXI ERROR RESPONSE
  localparam logic [2:0] FAULT_AXI_ERROR = 3'd1;

  // REGISTER ADDRESSES
  // Word addresses as carried on ahb_haddr and cfg_address. Bit 14 selects the hypervisor window,
  // bits 13:10 the function page, and bits 9:0 the word inside the page.
  localparam logic [9:0] PAGE_FN_STATUS = 10'h000;
  localparam logic [9:0] PAGE_FN_DROPPED = 10'h001;
  localparam logic [9:0] PAGE_DCBA_LO = 10'h002;
  localparam logic [9:0] PAGE_DCBA_HI = 10'h003;

  // Interrupter block: page word bits 9:8 = 01, interrupter in 7:3, register in 2:0
  localparam logic [2:0] INTR_IMAN = 3'd0;
  localparam logic [2:0] INTR_IMOD = 3'd1;
  localparam logic [2:0] INTR_ERSTSZ = 3'd2;
  localparam logic [2:0] INTR_ERBA_LO = 3'd4;
  localparam logic [2:0] INTR_ERBA_HI = 3'd5;
  localparam logic [2:0] INTR_ERDP_LO = 3'd6;
  localparam logic [2:0] INTR_ERDP_HI = 3'd7;

  // Hypervisor window, word address bits 13:0
  localparam logic [13:0] HYP_MSI_BASE_LO = 14'h0520;
  localparam logic [13:0] HYP_MSI_BASE_HI = 14'h0521;
  localparam logic [13:0] HYP_CPL_ERRORS = 14'h0522;

  // CONTEXT CACHE SET
  // Each function's contexts are shifted by a Fibonacci multiple of its number, so that equal guest slots and
  // endpoints of different functions fall in different sets.
  function automatic logic [5:0] context_scramble(input logic [3:0] function_number);
    return 6'(32'(function_number) * 39);
  endfunction

  // Decode functions take the whole address, whatever bits they look at
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_interrupter_register(input logic [14:0] address);
    return !address[14] && address[9:8] == 2'b01;
  endfunction

  function automatic logic is_doorbell(input logic [14:0] address);
    return !address[14] && address[9];
  endfunction

  function automatic logic is_slot_map(input logic [14:0] address);
    return address[14] && address[13:10] == 4'h0;
  endfunction

  function automatic logic is_port_map(input logic [14:0] address);
    return address[14] && address[13:6] == 8'h10;
  endfunction

  function automatic logic is_fn_weight(input logic [14:0] address);
    return address[14] && address[13:4] == 10'h050;
  endfunction

  function automatic logic is_fn_fence(input logic [14:0] address);
    return address[14] && address[13:4] == 10'h051;
  endfunction

  // Global interrupter number of an interrupter register address
  function automatic logic [5:0] interrupter_number(input logic [14:0] address);
    return 6'(32'(address[13:10]) * INTR_PER_FN + 32'(address[7:3]));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Range check: 0 for an address that must get an ERROR response
  function automatic logic address_in_range(input logic [14:0] address);
    logic ok;
    ok = 1'b1;
    if (!address[14]) begin
      if (32'(address[13:10]) >= NUM_FUNCTIONS)
        ok = 1'b0;
      else if (address[9:8] == 2'b01 && 32'(address[7:3]) >= INTR_PER_FN)
        ok = 1'b0;
      else if (address[9] && 32'(address[8:0]) >= SLOTS_PER_FN)
        ok = 1'b0;
    end else begin
      if (address[13:10] == 4'h0 && 32'(address[9:0]) >= NUM_FUNCTIONS * SLOTS_PER_FN)
        ok = 1'b0;
      else if (address[13:6] == 8'h10 && 32'(address[5:2]) >= NUM_FUNCTIONS)
        ok = 1'b0;
      else if ((address[13:4] == 10'h050 || address[13:4] == 10'h051) && 32'(address[3:0]) >= NUM_FUNCTIONS)
        ok = 1'b0;
    end
    return ok;
  endfunction

  // Unit that answers a read of an in-range address; OWNER_NONE reads as 0
  function automatic logic [OWNERS-1:0] register_owner(input logic [14:0] address);
    logic [OWNERS-1:0] owner;
    owner = '0;
    if (!address[14]) begin
      if (address[9])
        owner[OWNER_NONE] = 1'b1;
      else if (address[9:8] == 2'b01)
        owner[address[2:0] == 3'd3 ? OWNER_NONE : OWNER_EVENT] = 1'b1;
      else if (address[9:0] == PAGE_FN_STATUS)
        owner[OWNER_ARBITER] = 1'b1;
      else if (address[9:0] == PAGE_FN_DROPPED)
        owner[OWNER_DOORBELL] = 1'b1;
      else if (address[9:0] == PAGE_DCBA_LO || address[9:0] == PAGE_DCBA_HI)
        owner[OWNER_LOOKUP] = 1'b1;
      else
        owner[OWNER_NONE] = 1'b1;
    end else begin
      if (address[13:10] == 4'h0 || address[13:6] == 8'h10)
        owner[OWNER_REMAP] = 1'b1;
      else if (address[13:4] == 10'h050 || address[13:4] == 10'h051)
        owner[OWNER_ARBITER] = 1'b1;
      else if (address[13:0] == HYP_MSI_BASE_LO || address[13:0] == HYP_MSI_BASE_HI || address[13:0] == HYP_CPL_ERRORS)
        owner[OWNER_EVENT] = 1'b1;
      else
        owner[OWNER_NONE] = 1'b1;
    end
    return owner;
  endfunction

endpackage
