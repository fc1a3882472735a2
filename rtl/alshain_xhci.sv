// Alshain-XHCI virtualized xHCI host controller core.
module alshain_xhci
  import xhci_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,        // read by the chains stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         ahb_hsel,
  input  logic [14:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic [5:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [5:0]   axi_arid,
  output logic [63:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [5:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [159:0] desc_data,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [95:0]  cpl_data
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // RESETS
  logic fabric_reset;
  logic core_reset;

  reset_sync u_reset_fabric (
    .clk        (clk_fabric),
    .reset_in_n (rst_fabric_n),
    .test_mode  (test_mode),
    .reset      (fabric_reset)
  );

  reset_sync u_reset_core (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  // FABRIC DOMAIN AND CROSSING
  logic                  push_valid;
  logic [FIFO_WIDTH-1:0] push_entry;
  logic [4:0]            fifo_used;
  logic                  fabric_link_up;
  logic                  core_gone;
  logic                  response_valid;
  logic [31:0]           response_data;
  logic                  response_ack;
  logic                  response_idle;
  logic                  fifo_read_valid;
  logic [FIFO_WIDTH-1:0] fifo_read_entry;
  logic                  fifo_pop;

  ahb_slave u_ahb_slave (
    .clk            (clk_fabric),
    .reset          (fabric_reset),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .fifo_used      (fifo_used),
    .link_up        (fabric_link_up),
    .core_gone      (core_gone),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_ack   (response_ack)
  );

  // Core-side common signals
  logic                     walk_active;
  logic [7:0]               walk_index;
  logic                     walk_active_arbiter;
  logic                     walk_active_lookup;
  logic                     walk_active_remap;
  logic                     walk_active_cache;
  logic                     walk_active_event;
  logic                     walk_active_axi;
  logic                     port_draining;
  logic [NUM_FUNCTIONS-1:0] fenced;
  logic [NUM_FUNCTIONS-1:0] fenced_next;

  cdc_fifo u_cdc_fifo (
    .clk_fabric     (clk_fabric),
    .fabric_reset   (fabric_reset),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .fabric_used    (fifo_used),
    .fabric_link_up (fabric_link_up),
    .core_gone      (core_gone),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .walk_active    (walk_active),
    .pop            (fifo_pop),
    .read_valid     (fifo_read_valid),
    .read_entry     (fifo_read_entry),
    .response_idle  (response_idle)
  );

  // CONFIG BUS
  logic        cfg_write;
  logic        cfg_read;
  logic [14:0] cfg_address;
  logic [31:0] cfg_write_data;
  logic        arbiter_read_done;
  logic [31:0] arbiter_read_data;
  logic        doorbell_read_done;
  logic [31:0] doorbell_read_data;
  logic        lookup_read_done;
  logic [31:0] lookup_read_data;
  logic        remap_read_done;
  logic [31:0] remap_read_data;
  logic        event_read_done;
  logic [31:0] event_read_data;
  logic        event_config_hold;
  logic        remap_config_hold;
  logic        config_hold;
  logic        doorbell_cfg_write;
  logic        doorbell_cfg_read;
  logic [14:0] doorbell_cfg_address;
  logic [4:0]  doorbell_cfg_data;

  regs u_regs (
    .clk                (clk_core),
    .reset              (core_reset),
    .read_valid         (fifo_read_valid),
    .read_entry         (fifo_read_entry),
    .pop                (fifo_pop),
    .cfg_write          (cfg_write),
    .cfg_read           (cfg_read),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .doorbell_cfg_write   (doorbell_cfg_write),
    .doorbell_cfg_read    (doorbell_cfg_read),
    .doorbell_cfg_address (doorbell_cfg_address),
    .doorbell_cfg_data    (doorbell_cfg_data),
    .arbiter_read_done  (arbiter_read_done),
    .arbiter_read_data  (arbiter_read_data),
    .doorbell_read_done (doorbell_read_done),
    .doorbell_read_data (doorbell_read_data),
    .lookup_read_done   (lookup_read_done),
    .lookup_read_data   (lookup_read_data),
    .remap_read_done    (remap_read_done),
    .remap_read_data    (remap_read_data),
    .event_read_done    (event_read_done),
    .event_read_data    (event_read_data),
    .config_hold        (config_hold),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .response_ack       (response_ack),
    .response_idle      (response_idle)
  );

  // The pop holds while either register queue behind the config bus is nearly full
  assign config_hold = event_config_hold || remap_config_hold;

  clear_walk u_clear_walk (
    .clk                 (clk_core),
    .reset               (core_reset),
    .port_draining       (port_draining),
    .walk_active         (walk_active),
    .walk_index          (walk_index),
    .walk_active_arbiter (walk_active_arbiter),
    .walk_active_lookup  (walk_active_lookup),
    .walk_active_remap   (walk_active_remap),
    .walk_active_cache   (walk_active_cache),
    .walk_active_event   (walk_active_event),
    .walk_active_axi     (walk_active_axi)
  );

  // LOOKUP SIDE
  // Nets carry the port names of the lookup-side units, which connect by name.
  localparam int GUEST_BITS = $clog2(SLOTS_PER_FN);
  localparam int INTR_BITS = $clog2(INTR_PER_FN);

  logic        fault_valid;
  logic [3:0]  fault_function;
  logic [2:0]  fault_cause;
  logic [63:0] event_space;
  logic [63:0] event_some;
  logic [63:0] event_space_next;
  logic [63:0] event_some_next;
  logic        issue_valid;
  logic [5:0]  issue_tag;
  logic [63:4] issue_trb_address;
  logic [5:0]  issue_interrupter;
  logic [3:0]  issue_function;
  logic [7:0]  issue_phys_slot;
  logic [4:0]  issue_dci;
  logic [5:0]  tag_next;
  logic [6:0]  tag_free_count;
  logic        tag_release;
  logic        rev_lookup_valid;
  logic [7:0]  rev_lookup_slot;
  logic        rev_lookup_ready;
  logic        rev_result_valid;
  logic        rev_result_entry_valid;
  logic [3:0]  rev_result_function;
  logic [6:0]  rev_result_guest_slot;

  logic         ctx_rd_req_valid;
  logic         ctx_rd_req_ready;
  logic [63:4]  ctx_rd_req_address;
  logic         ctx_rd_req_two_beats;
  logic [3:0]   ctx_rd_req_function;
  logic [9:0]   ctx_rd_req_user;
  logic         trb_rd_req_valid;
  logic         trb_rd_req_ready;
  logic [63:4]  trb_rd_req_address;
  logic         trb_rd_req_two_beats;
  logic [3:0]   trb_rd_req_function;
  logic [9:0]   trb_rd_req_user;
  logic         ctx_rd_resp_valid;
  logic         trb_rd_resp_valid;
  logic [127:0] rd_resp_data;
  logic [9:0]   rd_resp_user;
  logic         rd_resp_last;
  logic         rd_resp_error;
  logic         scan_rd_req_valid;
  logic         scan_rd_req_ready;
  logic [63:4]  scan_rd_req_address;
  logic [3:0]   scan_rd_req_function;
  logic [4:0]   scan_rd_req_user;
  logic         scan_rd_resp_valid;
  logic [4:0]   scan_rd_resp_user;
  logic [2:0]   scan_rd_resp_state;
  logic         scan_rd_resp_error;
  logic         wb_req_valid;
  logic         wb_req_ready;
  logic [63:5]  wb_req_address;
  logic [255:0] wb_req_data;
  logic [3:0]   wb_req_function;
  logic [7:0]   wb_req_user;
  logic         wb_done_valid;
  logic [7:0]   wb_done_user;

  // Faults found on the lookup side
  logic       lookup_fault_valid;
  logic [3:0] lookup_fault_function;
  logic [2:0] lookup_fault_cause;
  logic       prefetch_fault_valid;
  logic [3:0] prefetch_fault_function;
  logic [2:0] prefetch_fault_cause;

  // Ring table state
  logic [127:0]                 ring_eligible;
  logic [127:0]                 ring_urgent;
  logic [127:0]                 ring_matchable;
  logic [127:0]                 ring_free;
  logic [127:0]                 ring_release_request;
  logic [127:0]                 ring_wait_fill;
  logic [127:0][GUEST_BITS-1:0] ring_guest_slot;
  logic [127:0][4:0]            ring_dci;
  logic [127:0][1:0]            ring_read_slot;

  // Grant and operation
  logic                     grant_enable;
  logic                     round_robin_enable;
  logic                     engine_request;
  logic [3:0]               engine_function;
  logic [GUEST_BITS-1:0]    engine_guest_slot;
  logic [4:0]               engine_dci;
  logic [6:0]               engine_ring;
  logic                     cache_request;
  logic                     remap_request;
  logic                     drain_request;
  logic                     phase;
  logic                     grant_valid;
  logic [6:0]               grant_ring;
  logic [127:0]             grant_onehot;
  logic [1:0]               grant_slot;
  logic                     engine_grant;
  logic                     cache_grant;
  logic                     remap_grant;
  logic [3:0]               op_function;
  logic [GUEST_BITS-1:0]    op_guest_slot;
  logic [4:0]               op_dci;
  logic [5:0]               op_set;
  logic [6:0]               op_ring;
  logic                     cancel_valid;
  logic [6:0]               cancel_ring;
  logic [1:0]               cancel_slot;
  logic [NUM_FUNCTIONS-1:0] remap_hold;
  logic [NUM_FUNCTIONS-1:0] remap_hold_next;
  logic [NUM_FUNCTIONS-1:0] function_open_next;

  // Doorbells and ring allocation
  logic                  doorbell_ring_valid;
  logic [6:0]            doorbell_ring;
  logic [127:0]          doorbell_ring_hit;
  logic                  alloc_request_valid;
  logic                  alloc_request_scan;
  logic                  alloc_request_ready;
  logic [3:0]            alloc_request_function;
  logic [GUEST_BITS-1:0] alloc_request_guest_slot;
  logic [4:0]            alloc_request_dci;
  logic                  alloc_start_valid;
  logic [6:0]            alloc_start_ring;
  logic [GUEST_BITS-1:0] alloc_start_guest_slot;
  logic [4:0]            alloc_start_dci;
  logic                  alloc_activate_valid;
  logic [6:0]            alloc_activate_ring;
  logic [63:4]           alloc_activate_pointer;
  logic                  alloc_activate_cycle;
  logic [INTR_BITS-1:0]  alloc_activate_interrupter;
  logic                  alloc_abort_valid;
  logic [6:0]            alloc_abort_ring;
  logic                  release_start_valid;
  logic [6:0]            release_start_ring;
  logic                  release_done_valid;
  logic [6:0]            release_done_ring;
  logic                  engine_doorbell_valid;
  logic [6:0]            engine_doorbell_ring;
  logic [127:0]          ring_restart;
  logic [NUM_FUNCTIONS-1:0] ring_wanted;
  logic [NUM_FUNCTIONS-1:0] scan_ring_wait;
  logic                  restart_push_valid;
  logic [3:0]            restart_push_function;
  logic [GUEST_BITS-1:0] restart_push_guest_slot;
  logic [4:0]            restart_push_dci;
  logic                  keyed_done_valid;
  logic                  keyed_retry_valid;
  logic                  release_restarting;

  // Lookup pipeline data
  logic         pipe_hit;
  logic [255:0] pipe_line;
  logic         slot_valid;
  logic [7:0]   slot_phys_slot;
  logic [3:0]   slot_phys_port;
  logic [127:0] pipe_trb;
  logic [63:4]  pipe_trb_address;
  logic [5:0]   pipe_interrupter;
  logic         pipe_cycle;
  logic         release_valid;
  logic [6:0]   release_ring;
  logic [1:0]   release_slot;

  // Context fills, line writes and flushes
  logic                           cache_hold;
  logic                           cache_idle;
  logic                           fill_request_valid;
  logic [3:0]                     fill_request_function;
  logic [GUEST_BITS-1:0]          fill_request_guest_slot;
  logic [4:0]                     fill_request_dci;
  logic                           fill_request_ready;
  logic                           fill_done_valid;
  logic                           write_line_valid;
  logic [255:0]                   write_line_data;
  logic                           write_line_ready;
  logic [NUM_FUNCTIONS-1:0][63:10] dcba;
  logic                           fill_ring_done_valid;
  logic [6:0]                     fill_ring_done_ring;
  logic [NUM_FUNCTIONS-1:0]       flush_request;
  logic [NUM_FUNCTIONS-1:0]       discard_start;
  logic [NUM_FUNCTIONS-1:0]       discard_request;
  logic                           flush_accept_valid;
  logic [3:0]                     flush_accept_function;
  logic                           flush_active;
  logic [3:0]                     flush_function;

  // Descriptor port
  logic         desc_in_valid;
  logic [159:0] desc_in_data;
  logic         desc_departed;

  doorbell #(
    .NUM_FUNCTIONS (NUM_FUNCTIONS)
  ) u_doorbell (
    .clk            (clk_core),
    .reset          (core_reset),
    .cfg_write      (doorbell_cfg_write),
    .cfg_read       (doorbell_cfg_read),
    .cfg_address    (doorbell_cfg_address),
    .cfg_write_data (doorbell_cfg_data),
    .*
  );

  arbiter #(
    .NUM_FUNCTIONS (NUM_FUNCTIONS)
  ) u_arbiter (
    .clk         (clk_core),
    .reset       (core_reset),
    .walk_active (walk_active_arbiter),
    .*
  );

  lookup #(
    .NUM_FUNCTIONS (NUM_FUNCTIONS)
  ) u_lookup (
    .clk         (clk_core),
    .reset       (core_reset),
    .walk_active (walk_active_lookup),
    .*
  );

  remap #(
    .NUM_FUNCTIONS (NUM_FUNCTIONS)
  ) u_remap (
    .clk         (clk_core),
    .reset       (core_reset),
    .walk_active (walk_active_remap),
    .*
  );

  ctx_cache #(
    .NUM_FUNCTIONS (NUM_FUNCTIONS)
  ) u_ctx_cache (
    .clk              (clk_core),
    .reset            (core_reset),
    .walk_active      (walk_active_cache),
    .rd_req_valid     (ctx_rd_req_valid),
    .rd_req_ready     (ctx_rd_req_ready),
    .rd_req_address   (ctx_rd_req_address),
    .rd_req_two_beats (ctx_rd_req_two_beats),
    .rd_req_function  (ctx_rd_req_function),
    .rd_req_user      (ctx_rd_req_user),
    .rd_resp_valid    (ctx_rd_resp_valid),
    .*
  );

  trb_prefetch #(
    .NUM_FUNCTIONS (NUM_FUNCTIONS)
  ) u_trb_prefetch (
    .clk              (clk_core),
    .reset            (core_reset),
    .rd_req_valid     (trb_rd_req_valid),
    .rd_req_ready     (trb_rd_req_ready),
    .rd_req_address   (trb_rd_req_address),
    .rd_req_two_beats (trb_rd_req_two_beats),
    .rd_req_function  (trb_rd_req_function),
    .rd_req_user      (trb_rd_req_user),
    .rd_resp_valid    (trb_rd_resp_valid),
    .*
  );

  desc_out u_desc_out (
    .clk   (clk_core),
    .reset (core_reset),
    .*
  );

  // COMPLETIONS, EVENTS AND INTERRUPTS
  logic         completion_valid;
  logic         completion_ready;
  logic [51:0]  completion_data;
  logic         event_write_valid;
  logic         event_write_ready;
  logic [63:4]  event_write_address;
  logic [127:0] event_write_data;
  logic [3:0]   event_write_function;
  logic         event_done_valid;
  logic [3:0]   event_done_function;
  logic         message_read_valid;
  logic         message_read_ready;
  logic [63:4]  message_read_address;
  logic [1:0]   message_read_slot;
  logic [3:0]   message_read_function;
  logic         message_data_valid;
  logic [1:0]   message_data_slot;
  logic [95:2]  message_data;
  logic         message_data_error;
  logic         message_write_valid;
  logic         message_write_ready;
  logic [63:2]  message_write_address;
  logic [31:0]  message_write_data;
  logic [3:0]   message_write_function;

  cpl_in u_cpl_in (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .walk_active      (walk_active),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_data  (completion_data)
  );

  event_unit u_event (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .walk_active            (walk_active_event),
    .walk_index             (walk_index),
    .cfg_write              (cfg_write),
    .cfg_read               (cfg_read),
    .cfg_address            (cfg_address),
    .cfg_write_data         (cfg_write_data),
    .event_read_done        (event_read_done),
    .event_read_data        (event_read_data),
    .event_config_hold      (event_config_hold),
    .fenced                 (fenced),
    .completion_valid       (completion_valid),
    .completion_ready       (completion_ready),
    .completion_data        (completion_data),
    .issue_valid            (issue_valid),
    .issue_tag              (issue_tag),
    .issue_trb_address      (issue_trb_address),
    .issue_interrupter      (issue_interrupter),
    .issue_function         (issue_function),
    .issue_phys_slot        (issue_phys_slot),
    .issue_dci              (issue_dci),
    .tag_next               (tag_next),
    .tag_free_count         (tag_free_count),
    .tag_release            (tag_release),
    .event_space            (event_space),
    .event_some             (event_some),
    .event_space_next       (event_space_next),
    .event_some_next        (event_some_next),
    .rev_lookup_valid       (rev_lookup_valid),
    .rev_lookup_slot        (rev_lookup_slot),
    .rev_lookup_ready       (rev_lookup_ready),
    .rev_result_valid       (rev_result_valid),
    .rev_result_entry_valid (rev_result_entry_valid),
    .rev_result_function    (rev_result_function),
    .rev_result_guest_slot  (rev_result_guest_slot),
    .event_write_valid      (event_write_valid),
    .event_write_ready      (event_write_ready),
    .event_write_address    (event_write_address),
    .event_write_data       (event_write_data),
    .event_write_function   (event_write_function),
    .event_done_valid       (event_done_valid),
    .event_done_function    (event_done_function),
    .message_read_valid     (message_read_valid),
    .message_read_ready     (message_read_ready),
    .message_read_address   (message_read_address),
    .message_read_slot      (message_read_slot),
    .message_read_function  (message_read_function),
    .message_data_valid     (message_data_valid),
    .message_data_slot      (message_data_slot),
    .message_data           (message_data),
    .message_data_error     (message_data_error),
    .message_write_valid    (message_write_valid),
    .message_write_ready    (message_write_ready),
    .message_write_address  (message_write_address),
    .message_write_data     (message_write_data),
    .message_write_function (message_write_function)
  );

  // AXI MASTER
  // A slot scan reads only the EP state, bits 2:0 of the first beat of a context
  assign scan_rd_resp_user = rd_resp_user[4:0];
  assign scan_rd_resp_state = rd_resp_data[2:0];
  assign scan_rd_resp_error = rd_resp_error;

  axi_master u_axi_master (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .rst_fabric_n           (rst_fabric_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .walk_active            (walk_active_axi),
    .axi_awid               (axi_awid),
    .axi_awaddr             (axi_awaddr),
    .axi_awlen              (axi_awlen),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_wlast              (axi_wlast),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_bid                (axi_bid),
    .axi_bresp              (axi_bresp),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_arid               (axi_arid),
    .axi_araddr             (axi_araddr),
    .axi_arlen              (axi_arlen),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_rid                (axi_rid),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .axi_rlast              (axi_rlast),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .ctx_rd_req_valid       (ctx_rd_req_valid),
    .ctx_rd_req_ready       (ctx_rd_req_ready),
    .ctx_rd_req_address     (ctx_rd_req_address),
    .ctx_rd_req_two_beats   (ctx_rd_req_two_beats),
    .ctx_rd_req_function    (ctx_rd_req_function),
    .ctx_rd_req_user        (ctx_rd_req_user),
    .trb_rd_req_valid       (trb_rd_req_valid),
    .trb_rd_req_ready       (trb_rd_req_ready),
    .trb_rd_req_address     (trb_rd_req_address),
    .trb_rd_req_two_beats   (trb_rd_req_two_beats),
    .trb_rd_req_function    (trb_rd_req_function),
    .trb_rd_req_user        (trb_rd_req_user),
    .scan_rd_req_valid      (scan_rd_req_valid),
    .scan_rd_req_ready      (scan_rd_req_ready),
    .scan_rd_req_address    (scan_rd_req_address),
    .scan_rd_req_function   (scan_rd_req_function),
    .scan_rd_req_user       (scan_rd_req_user),
    .ctx_rd_resp_valid      (ctx_rd_resp_valid),
    .trb_rd_resp_valid      (trb_rd_resp_valid),
    .scan_rd_resp_valid     (scan_rd_resp_valid),
    .rd_resp_data           (rd_resp_data),
    .rd_resp_user           (rd_resp_user),
    .rd_resp_last           (rd_resp_last),
    .rd_resp_error          (rd_resp_error),
    .wb_req_valid           (wb_req_valid),
    .wb_req_ready           (wb_req_ready),
    .wb_req_address         (wb_req_address),
    .wb_req_data            (wb_req_data),
    .wb_req_function        (wb_req_function),
    .wb_req_user            (wb_req_user),
    .wb_done_valid          (wb_done_valid),
    .wb_done_user           (wb_done_user),
    .event_write_valid      (event_write_valid),
    .event_write_ready      (event_write_ready),
    .event_write_address    (event_write_address),
    .event_write_data       (event_write_data),
    .event_write_function   (event_write_function),
    .event_done_valid       (event_done_valid),
    .event_done_function    (event_done_function),
    .message_read_valid     (message_read_valid),
    .message_read_ready     (message_read_ready),
    .message_read_address   (message_read_address),
    .message_read_slot      (message_read_slot),
    .message_read_function  (message_read_function),
    .message_data_valid     (message_data_valid),
    .message_data_slot      (message_data_slot),
    .message_data           (message_data),
    .message_data_error     (message_data_error),
    .message_write_valid    (message_write_valid),
    .message_write_ready    (message_write_ready),
    .message_write_address  (message_write_address),
    .message_write_data     (message_write_data),
    .message_write_function (message_write_function),
    .fault_valid            (fault_valid),
    .fault_function         (fault_function),
    .fault_cause            (fault_cause),
    .port_draining          (port_draining)
  );

endmodule
