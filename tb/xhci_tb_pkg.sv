package xhci_tb_pkg;

  // SIZES AT NUM_FUNCTIONS = 16
  localparam int NUM_FUNCTIONS = 16;
  localparam int RINGS_PER_FUNCTION = 128 / NUM_FUNCTIONS;
  localparam int INTERRUPTERS_PER_FUNCTION = 64 / NUM_FUNCTIONS;
  localparam int SLOTS_PER_FUNCTION = 1024 / NUM_FUNCTIONS;
  localparam int NUM_INTERRUPTERS = 64;
  localparam int MAX_TAGS = 64;
  localparam int MAX_READS = 40;
  localparam int MODERATION_STEP = 213;      // core cycles in 250 ns
  localparam int REMAP_WINDOW = 300;
  localparam int FENCE_LEFTOVER = 4;
  localparam int HIT_LIMIT = 10;
  localparam int SYNC_EDGES = 2;             // core edges before a FIFO entry can be readable

  // HOST MEMORY LAYOUT
  // The regions are placed high in the 64-bit space. Every ring address has bits 63:25 set, and the other regions
  // mix ones and zeros there, so a lost or stuck upper address bit changes a fetch, a write or an event.
  localparam longint unsigned CONTEXT_BASE   = 64'h5a3c_c3a5_8000_0000;
  localparam longint unsigned CONTEXT_STRIDE = 64'h0000_0000_0010_0000;
  localparam longint unsigned RING_BASE      = 64'hffff_ffff_fe00_0000;
  localparam longint unsigned RING_STRIDE    = 64'h0000_0000_0000_2000;
  localparam int              RING_LIMIT     = 2048;
  localparam longint unsigned EVENT_BASE     = 64'ha5c3_3c5a_4000_0000;
  localparam longint unsigned EVENT_STRIDE   = 64'h0000_0000_0001_0000;
  localparam longint unsigned MSI_TABLE_BASE = 64'hc35a_a53c_0000_0000;
  localparam longint unsigned MESSAGE_BASE   = 64'h3ca5_5ac3_c000_0000;
  localparam longint unsigned MESSAGE_STRIDE = 64'h0000_0000_0000_0040;

  typedef enum int {
    REGION_NONE, REGION_CONTEXT, REGION_RING, REGION_EVENT, REGION_MSI_TABLE, REGION_MESSAGE
  } region_kind_t;

  typedef struct {
    region_kind_t kind;
    int           owner;       // function, ring or global interrupter
    int           index;       // context line within the function
  } region_t;

  // AHB REQUEST
  typedef struct {
    int          serial;
    bit          write;
    int          address;          // byte address, bits 16:0
    logic [31:0] data;
    int          size;
    logic [1:0]  trans;
    bit          select;           // 0: a transfer to another slave on the same bus
    int          other_waits;      // wait states that the other slave inserts
    bit          check;            // compare a read with the register mirror
    bit          keep;             // the caller waits for the result
  } ahb_request_t;

  typedef struct {
    bit          done;
    bit          error;
    bit          aborted;
    logic [31:0] data;
    longint      stamp;
    int          waits;
  } ahb_result_t;

  // COMPLETION CHANGES
  typedef enum int {
    KEEP, WRONG_SLOT, WRONG_DCI, RESERVED_BIT, FOREIGN_SLOT
  } mutation_t;

  // TRB TYPES
  localparam logic [5:0] TRB_NORMAL = 6'd1;
  localparam logic [5:0] TRB_SETUP  = 6'd2;
  localparam logic [5:0] TRB_DATA   = 6'd3;
  localparam logic [5:0] TRB_STATUS = 6'd4;
  localparam logic [5:0] TRB_ISOCH  = 6'd5;
  localparam logic [5:0] TRB_LINK   = 6'd6;
  localparam logic [5:0] TRB_NOOP   = 6'd8;
  localparam logic [5:0] TRB_EVENT  = 6'd32;

  // REGISTER OFFSETS
  localparam int FN_STATUS   = 'h000;
  localparam int FN_DROPPED  = 'h004;
  localparam int DCBA_LO     = 'h008;
  localparam int DCBA_HI     = 'h00c;
  localparam int IMAN        = 'h400;
  localparam int IMOD        = 'h404;
  localparam int ERSTSZ      = 'h408;
  localparam int ERBA_LO     = 'h410;
  localparam int ERBA_HI     = 'h414;
  localparam int ERDP_LO     = 'h418;
  localparam int ERDP_HI     = 'h41c;
  localparam int DOORBELL    = 'h800;
  localparam int SLOT_MAP    = 'h10000;
  localparam int PORT_MAP    = 'h11000;
  localparam int FN_WEIGHT   = 'h11400;
  localparam int FN_FENCE    = 'h11440;
  localparam int MSI_BASE_LO = 'h11480;
  localparam int MSI_BASE_HI = 'h11484;
  localparam int CPL_ERRORS  = 'h11488;

  // TIMEBASE
  longint unsigned core_cycle = 0;
  longint unsigned fabric_cycle = 0;
  longint core_period_ps = 1176;
  longint core_phase_ps = 300;
  longint fabric_period_ps = 2500;
  longint fabric_phase_ps = 700;

  // Core edges between which no new AXI valid, descriptor or completion ready may appear

  // Events in the middle of each core and fabric cycle, when the runs act
  event   core_tick;
  event   fabric_tick;

  // PINS DRIVEN BY THE RUNS, OUTPUTS THEY WATCH
  logic   observed_closed_ports = 0;
  logic   observed_core_reset_n = 0;
  logic   observed_hreadyout = 1;
  logic   observed_hresp = 0;
  longint last_activity = 0;
  real    watchdog_ns = 300000.0;

  bit     trace_on = 0;                 // +trace prints every transfer at the ports

  // RESULT
  int unsigned failures = 0;
  string test_name = "";

  // MEMORY KNOBS
  int  read_extra_at[longint unsigned];  // one-shot extra latency for a read at this address
  logic [1:0] read_error_at[longint unsigned];   // one-shot response for a read at this address
  logic [1:0] write_error_at[longint unsigned];  // one-shot B response for a write to this address
  bit  decerr_page[longint unsigned];    // 4 KB pages that answer DECERR
  int  decerr_reads = 0;

  // MEMORY STATE SEEN BY THE RUNS
  bit  memory_idle = 1;
  int  memory_open_reads [NUM_FUNCTIONS];
  int  memory_offered_trb_cycles = 0;
  int  memory_accepted_trb_beats = 0;
  int  memory_accepted_beats = 0;
  int  memory_counted_cycles = 0;

  // AXI CHECKER STATE
  int  checker_reads_open = 0;
  int  checker_most_reads = 0;
  int  checker_writes_open = 0;          // AW accepted, B not yet

  // PROTOCOL ENGINE KNOBS
  bit  engine_idle = 1;
  int  engine_counted_descriptors = 0;
  int  engine_counted_cycles = 0;
  int  engine_completion_gaps = 0;       // cycles with cpl_valid low while counted
  logic [95:0] injected_completions [$];

  // AHB MASTER: requests from the runs, results back to them
  ahb_request_t ahb_queue [$];
  ahb_result_t  ahb_results [int];
  int  ahb_next_serial = 0;
  bit  ahb_busy = 0;
  int  ahb_counted_doorbells = 0;
  int  ahb_counted_cycles = 0;
  int  ahb_write_waits = 0;

  // Settings that the runs change and the components read. They sit in an object because Verilator drops a
  // plain variable's store that a wait separates from the next store in the same task.
  class bench_knobs;
    longint ports_closed_from = -1;
    longint ports_closed_until = -1;
    logic   core_reset_pin = 0;
    logic   fabric_reset_pin = 0;
    logic   bus_reset_pin = 1;
    int  read_latency = 64;
    int  read_jitter = 0;
    int  context_read_extra = 0;
    int  trb_read_extra = 0;
    bit  read_reorder = 1;
    int  r_gap_percent = 0;
    int  arready_percent = 100;
    int  awready_percent = 100;
    int  wready_percent = 100;
    int  b_delay = 2;
    int  b_jitter = 0;
    int  event_b_extra = 0;
    int  writeback_b_extra = 0;
    bit  stall_context_second_beat = 0;    // armed by a test: hold WREADY after the next first write-back beat
    int  context_beat_stall = 0;           // cycles of that hold
    bit  context_beat_stalled = 0;         // raised when the hold starts
    bit  memory_count_on = 0;
    int  desc_ready_percent = 100;
    bit  desc_ready_low = 0;
    int  completion_latency_min = 4;
    int  completion_latency_max = 20;
    bit [NUM_FUNCTIONS-1:0] completion_hold = '0;
    bit  engine_count_on = 0;
    bit  completion_gap_on = 0;
    int  foreign_slot = 0;
    mutation_t   completion_mutations [$];
    bit  ahb_lenient = 0;             // ERROR is accepted for any access
    bit  ahb_count_on = 0;
  endclass

  bench_knobs knobs = new();

  // HOST MEMORY
  logic [127:0] host_memory [longint unsigned];

  function automatic int memory_reads_of_function(int function_number);
    return memory_open_reads[function_number];
  endfunction

  function automatic ahb_request_t ahb_make(bit write, int address, logic [31:0] data, int size = 2);
    ahb_request_t request;
    request.serial = 0;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.trans = 2'b10;
    request.select = 1;
    request.other_waits = 0;
    request.check = 1;
    request.keep = 0;
    return request;
  endfunction

  function automatic int ahb_submit(ahb_request_t request);
    request.serial = ahb_next_serial++;
    ahb_queue.push_back(request);
    if (request.keep)
      ahb_results[request.serial] = '{done: 0, error: 0, aborted: 0, data: '0, stamp: 0, waits: 0};
    return request.serial;
  endfunction

  // REPORTING
  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.3f ns [%s]: %s", now_ns(), test_name, message);
    if (failures == 40) begin
      $display("BENCH FAIL: stopped after 40 failures");
      $finish;
    end
  endfunction

  function automatic void trace(string message);
    if (trace_on)
      $display("%0.3f ns trace: %s", now_ns(), message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns [%s]: %s", now_ns(), test_name, message);
  endfunction

  // Number of core rising edges at or before a time, counted from the first stamp.
  function automatic longint core_edges_at(longint time_ps);
    if (time_ps < core_phase_ps)
      return 0;
    return (time_ps - core_phase_ps) / core_period_ps + 1;
  endfunction

  function automatic longint unsigned random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // MEMORY ACCESS
  function automatic logic [127:0] memory_read(longint unsigned address);
    longint unsigned line = address >> 4;
    if (host_memory.exists(line))
      return host_memory[line];
    return '0;
  endfunction

  function automatic void memory_write(longint unsigned address, logic [127:0] data);
    host_memory[address >> 4] = data;
  endfunction

  function automatic void memory_write_strobed(longint unsigned address, logic [127:0] data, logic [15:0] strobe);
    logic [127:0] word = memory_read(address);
    for (int b = 0; b < 16; b++)
      if (strobe[b])
        word[8*b +: 8] = data[8*b +: 8];
    memory_write(address, word);
  endfunction

  function automatic logic [255:0] memory_read_line(longint unsigned address);
    return {memory_read(address + 16), memory_read(address)};
  endfunction

  function automatic void memory_write_line(longint unsigned address, logic [255:0] line);
    memory_write(address, line[127:0]);
    memory_write(address + 16, line[255:128]);
  endfunction

  // ADDRESS LAYOUT
  function automatic longint unsigned dcba_of(int function_number);
    return CONTEXT_BASE + CONTEXT_STRIDE * longint'(function_number);
  endfunction

  function automatic longint unsigned context_address(int function_number, int guest_slot, int dci);
    return dcba_of(function_number) + 1024 * longint'(guest_slot) + 32 * longint'(dci);
  endfunction

  function automatic longint unsigned ring_area(int ring);
    return RING_BASE + RING_STRIDE * longint'(ring);
  endfunction

  function automatic longint unsigned event_ring_base(int interrupter);
    return EVENT_BASE + EVENT_STRIDE * longint'(interrupter);
  endfunction

  function automatic longint unsigned message_address(int interrupter);
    return MESSAGE_BASE + MESSAGE_STRIDE * longint'(interrupter) + 4 * longint'(interrupter % 4);
  endfunction

  function automatic region_t region_of(longint unsigned address);
    region_t region;
    region.kind = REGION_NONE;
    region.owner = -1;
    region.index = -1;
    if (address >= CONTEXT_BASE && address < CONTEXT_BASE + CONTEXT_STRIDE * NUM_FUNCTIONS) begin
      longint unsigned offset = address - CONTEXT_BASE;
      region.owner = int'(offset / CONTEXT_STRIDE);
      offset = offset % CONTEXT_STRIDE;
      if (offset < 64'h10000) begin
        region.kind = REGION_CONTEXT;
        region.index = int'(offset / 32);
      end
    end else if (address >= RING_BASE && address < RING_BASE + RING_STRIDE * RING_LIMIT) begin
      region.kind = REGION_RING;
      region.owner = int'((address - RING_BASE) / RING_STRIDE);
    end else if (address >= EVENT_BASE && address < EVENT_BASE + EVENT_STRIDE * NUM_INTERRUPTERS) begin
      region.kind = REGION_EVENT;
      region.owner = int'((address - EVENT_BASE) / EVENT_STRIDE);
    end else if (address >= MSI_TABLE_BASE && address < MSI_TABLE_BASE + 16 * NUM_INTERRUPTERS) begin
      region.kind = REGION_MSI_TABLE;
      region.owner = int'((address - MSI_TABLE_BASE) / 16);
    end else if (address >= MESSAGE_BASE && address < MESSAGE_BASE + MESSAGE_STRIDE * NUM_INTERRUPTERS) begin
      region.kind = REGION_MESSAGE;
      region.owner = int'((address - MESSAGE_BASE) / MESSAGE_STRIDE);
    end
    return region;
  endfunction

  // TRB FIELDS
  function automatic bit trb_cycle(logic [127:0] trb);
    return trb[96];
  endfunction

  function automatic logic [5:0] trb_type(logic [127:0] trb);
    return trb[111:106];
  endfunction

  function automatic bit is_transfer_type(logic [5:0] kind);
    return kind inside {TRB_NORMAL, TRB_SETUP, TRB_DATA, TRB_STATUS, TRB_ISOCH, TRB_NOOP};
  endfunction

  // Random payload everywhere except the cycle bit and the type.
  function automatic logic [127:0] make_transfer_trb(logic [5:0] kind, bit cycle);
    logic [127:0] trb = random128();
    trb[96] = cycle;
    trb[111:106] = kind;
    return trb;
  endfunction

  function automatic logic [127:0] make_link_trb(longint unsigned target, bit cycle, bit toggle);
    logic [127:0] trb = '0;
    trb[63:4] = target[63:4];
    trb[96] = cycle;
    trb[97] = toggle;
    trb[111:106] = TRB_LINK;
    return trb;
  endfunction

  function automatic logic [5:0] random_transfer_type();
    logic [5:0] kinds [6] = '{TRB_NORMAL, TRB_SETUP, TRB_DATA, TRB_STATUS, TRB_ISOCH, TRB_NOOP};
    return kinds[$urandom_range(5)];
  endfunction

  // ENDPOINT CONTEXT
  function automatic logic [255:0] make_context(longint unsigned dequeue, bit cycle, int interrupter,
                                                int state = 1);
    logic [255:0] line = {random128(), random128()};
    line[2:0] = 3'(state);
    line[37:35] = 3'($urandom_range(1, 7));
    line[64] = cycle;
    line[127:68] = dequeue[63:4];
    line[159:150] = 10'(interrupter);
    return line;
  endfunction

  // REGISTER ADDRESSES
  function automatic int function_register(int function_number, int offset);
    return (function_number << 12) | offset;
  endfunction

  function automatic int interrupter_register(int function_number, int interrupter, int offset);
    return (function_number << 12) | (offset + 'h20 * interrupter);
  endfunction

  function automatic int doorbell_register(int function_number, int guest_slot);
    return (function_number << 12) | (DOORBELL + 4 * guest_slot);
  endfunction

  function automatic int slot_map_register(int function_number, int guest_slot);
    return SLOT_MAP + 4 * (function_number * SLOTS_PER_FUNCTION + guest_slot);
  endfunction

  function automatic int port_map_register(int function_number, int port);
    return PORT_MAP + 4 * (4 * function_number + port);
  endfunction

endpackage
