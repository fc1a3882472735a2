// AXI4 master: read and write arbitration, read ID tracking, write responses and the deferred core reset.
module axi_master
  import xhci_pkg::*;
(
  input  logic         clk,
  input  logic         reset,            // core reset
  input  logic         rst_fabric_n,     // raw, to tell a power-up from a core reset alone
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         walk_active,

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

  input  logic         ctx_rd_req_valid,
  output logic         ctx_rd_req_ready,
  input  logic [63:4]  ctx_rd_req_address,
  input  logic         ctx_rd_req_two_beats,
  input  logic [3:0]   ctx_rd_req_function,
  input  logic [9:0]   ctx_rd_req_user,
  input  logic         trb_rd_req_valid,
  output logic         trb_rd_req_ready,
  input  logic [63:4]  trb_rd_req_address,
  input  logic         trb_rd_req_two_beats,
  input  logic [3:0]   trb_rd_req_function,
  input  logic [9:0]   trb_rd_req_user,
  input  logic         scan_rd_req_valid,
  output logic         scan_rd_req_ready,
  input  logic [63:4]  scan_rd_req_address,
  input  logic [3:0]   scan_rd_req_function,
  input  logic [4:0]   scan_rd_req_user,
  output logic         ctx_rd_resp_valid,
  output logic         trb_rd_resp_valid,
  output logic         scan_rd_resp_valid,
  output logic [127:0] rd_resp_data,
  output logic [9:0]   rd_resp_user,
  output logic         rd_resp_last,
  output logic         rd_resp_error,

  input  logic         wb_req_valid,
  output logic         wb_req_ready,
  input  logic [63:5]  wb_req_address,
  input  logic [255:0] wb_req_data,
  input  logic [3:0]   wb_req_function,
  input  logic [7:0]   wb_req_user,
  output logic         wb_done_valid,
  output logic [7:0]   wb_done_user,

  input  logic         event_write_valid,
  output logic         event_write_ready,
  input  logic [63:4]  event_write_address,
  input  logic [127:0] event_write_data,
  input  logic [3:0]   event_write_function,
  output logic         event_done_valid,
  output logic [3:0]   event_done_function,

  input  logic         message_read_valid,
  output logic         message_read_ready,
  input  logic [63:4]  message_read_address,
  input  logic [1:0]   message_read_slot,
  input  logic [3:0]   message_read_function,
  output logic         message_data_valid,
  output logic [1:0]   message_data_slot,
  output logic [95:2]  message_data,
  output logic         message_data_error,

  input  logic         message_write_valid,
  output logic         message_write_ready,
  input  logic [63:2]  message_write_address,
  input  logic [31:0]  message_write_data,
  input  logic [3:0]   message_write_function,

  output logic         fault_valid,
  output logic [3:0]   fault_function,
  output logic [2:0]   fault_cause,
  output logic         port_draining     // core reset seen, port reset not taken yet
);

  // PORT RESET
  // A power-up (both resets) clears the port at once. A core reset alone first lets
  // every started transfer finish: no new requests are taken, owed W beats go out
  // with WSTRB = 0, R and B are accepted, and the port resets when idle.
  logic fabric_reset_seen;
  logic power_up;
  logic draining;
  logic port_idle;
  logic port_reset;
  logic open;

  reset_sync u_fabric_reset_seen (
    .clk        (clk),
    .reset_in_n (rst_fabric_n),
    .test_mode  (test_mode),
    .reset      (fabric_reset_seen)
  );

  assign power_up = reset && fabric_reset_seen;

  always_ff @(posedge clk) begin
    port_reset <= power_up || ((reset || draining) && port_idle);
  end

  always_ff @(posedge clk) begin
    if (port_reset)
      draining <= 1'b0;
    else if (reset)
      draining <= 1'b1;
  end

  assign open = !reset && !draining && !walk_active && !port_reset;
  assign port_draining = draining;

  // Responses are not passed to units that are in reset or have restarted since
  logic drain_or_reset;

  assign drain_or_reset = reset || draining;

  // Ready for responses whenever the port is out of reset
  always_ff @(posedge clk) begin
    if (port_reset) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      axi_bready <= 1'b1;
    end
  end

  // READ IDS
  logic [READ_IDS-1:0] read_id_free;
  logic                read_id_available;
  logic [5:0]          read_id_next;
  logic [1:0]          read_client [READ_IDS];
  logic [9:0]          read_user [READ_IDS];
  logic [3:0]          read_function [READ_IDS];

  always_comb begin
    read_id_next = '0;
    for (int i = READ_IDS - 1; i >= 0; i--) begin
      if (read_id_free[i])
        read_id_next = 6'(i);
    end
  end

  assign read_id_available = |read_id_free;

  // READ ARBITRATION
  // Round-robin over the context, TRB, message and slot scan clients. The client is chosen from the requests
  // alone and the port state only enables the grant, so the core reset reaches the tracker entries through
  // their gate enables and not through their data. The order of the clients comes from the last grant, so each
  // client's pick is its request and no request ahead of it, and the one-hot pick selects the AR word directly.
  logic [3:0]       read_request;
  logic [3:0]       read_pick;
  logic [3:0][3:0]  read_ahead;        // read_ahead[c][d]: client d comes before client c in the order
  logic [1:0]       read_last_grant;
  logic             read_issue;
  logic             read_room;
  logic             ar_in_ready;
  logic [66:0]      ar_in_data;
  logic [1:0]       read_grant_client;

  assign read_request = {scan_rd_req_valid, message_read_valid, trb_rd_req_valid, ctx_rd_req_valid};

  always_comb begin
    for (int c = 0; c < 4; c++)
      for (int d = 0; d < 4; d++)
        read_ahead[c][d] = (2'(d) - read_last_grant - 2'd1) < (2'(c) - read_last_grant - 2'd1);
  end

  for (genvar c = 0; c < 4; c++) begin : g_read_pick
    assign read_pick[c] = read_request[c] & ~|(read_ahead[c] & read_request);
  end

  onehot_encode #(.WIDTH(4)) u_read_client (
    .onehot (read_pick),
    .index  (read_grant_client)
  );

  assign read_room = !draining && !walk_active && !port_reset && ar_in_ready && read_id_available;
  assign read_issue = !reset && read_room && |read_request;

  // The TRB client's ready leaves the core reset out. Every register that a fetch commit changes in that unit is
  // cleared by the same reset, so a commit in a reset cycle leaves nothing behind, and the reset net stays off the
  // per-ring clock gate enables that the ready reaches.
  assign ctx_rd_req_ready = read_issue && read_pick[0];
  assign trb_rd_req_ready = read_room && read_pick[1];
  assign message_read_ready = read_issue && read_pick[2];
  assign scan_rd_req_ready = read_issue && read_pick[3];

  always_ff @(posedge clk) begin
    if (port_reset)
      read_last_grant <= 2'd3;
    else if (read_issue)
      read_last_grant <= read_grant_client;
  end

  logic [60:0] read_word;

  onehot_mux #(.WIDTH(4), .DATA_BITS(61)) u_read_word (
    .select (read_pick),
    .data   ({scan_rd_req_address, 1'b0, message_read_address, 1'b0, trb_rd_req_address, trb_rd_req_two_beats,
              ctx_rd_req_address, ctx_rd_req_two_beats}),
    .result (read_word)
  );

  assign ar_in_data = {read_id_next, read_word};

  // Tracker entries, each loaded through its own clock gate at issue
  logic [9:0] issue_user;
  logic [3:0] issue_function;

  onehot_mux #(.WIDTH(4), .DATA_BITS(14)) u_issue_label (
    .select (read_pick),
    .data   ({10'(scan_rd_req_user), scan_rd_req_function, 10'(message_read_slot), message_read_function,
              trb_rd_req_user, trb_rd_req_function, ctx_rd_req_user, ctx_rd_req_function}),
    .result ({issue_user, issue_function})
  );

  for (genvar id = 0; id < READ_IDS; id++) begin : g_read_entry
    logic       entry_clk;
    logic [1:0] stored_client;
    logic [9:0] stored_user;
    logic [3:0] stored_function;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_issue && read_id_next == 6'(id)),
      .reset       (1'b0),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_client <= read_grant_client;
      stored_user <= issue_user;
      stored_function <= issue_function;
    end

    assign read_client[id] = stored_client;
    assign read_user[id] = stored_user;
    assign read_function[id] = stored_function;
  end

  // AR CHANNEL
  logic [66:0] ar_out_data;

  port_stage #(
    .WIDTH (67)
  ) u_ar_stage (
    .clk       (clk),
    .reset     (port_reset),
    .clear      (1'b0),
    .clear_mask ('0),
    .in_valid  (read_issue),
    .in_ready  (ar_in_ready),
    .in_data   (ar_in_data),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  (ar_out_data)
  );

  assign axi_arid = ar_out_data[66:61];
  assign axi_araddr = {ar_out_data[60:1], 4'h0};
  assign axi_arlen = {7'd0, ar_out_data[0]};

  // R CHANNEL
  logic         r_valid;
  logic [5:0]   r_id;
  logic [127:0] r_data;
  logic         r_error;
  logic         r_last;
  logic         r_known;
  logic [1:0]   r_client;

  always_ff @(posedge clk) begin
    if (port_reset)
      r_valid <= 1'b0;
    else
      r_valid <= axi_rvalid && axi_rready;
  end

  always_ff @(posedge clk) begin
    r_id <= axi_rid;
    r_data <= axi_rdata;
    r_error <= axi_rresp != AXI_RESP_OKAY;
    r_last <= axi_rlast;
  end

  // A beat on an ID with no read outstanding is dropped
  logic [63:0] read_id_busy;

  assign read_id_busy = {{(64 - READ_IDS){1'b0}}, ~read_id_free};
  assign r_known = r_valid && read_id_busy[r_id];
  assign r_client = read_client[r_id];

  always_ff @(posedge clk) begin
    if (port_reset) begin
      ctx_rd_resp_valid <= 1'b0;
      trb_rd_resp_valid <= 1'b0;
      scan_rd_resp_valid <= 1'b0;
      message_data_valid <= 1'b0;
    end else begin
      ctx_rd_resp_valid <= r_known && !drain_or_reset && r_client == CLIENT_CONTEXT;
      trb_rd_resp_valid <= r_known && !drain_or_reset && r_client == CLIENT_TRB;
      scan_rd_resp_valid <= r_known && !drain_or_reset && r_client == CLIENT_SCAN;
      message_data_valid <= r_known && !drain_or_reset && r_client == CLIENT_MESSAGE && r_last;
    end
  end

  // The beat and its label leave from registers behind one gate, with no logic after them
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (r_valid),
    .reset       (1'b0),
    .scan_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rd_resp_data <= r_data;
    rd_resp_user <= read_user[r_id];
    rd_resp_last <= r_last;
    rd_resp_error <= r_error;
  end

  assign message_data_slot = rd_resp_user[1:0];
  assign message_data = rd_resp_data[95:2];
  assign message_data_error = rd_resp_error;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      read_id_free <= '1;
    end else begin
      if (read_issue)
        read_id_free[read_id_next] <= 1'b0;
      if (r_known && r_last)
        read_id_free[r_id] <= 1'b1;
    end
  end

  // WRITE-BACK IDS
  logic [WRITE_BACK_IDS-1:0] write_back_free;
  logic [3:0]                write_back_next;
  logic [7:0]                write_back_user [WRITE_BACK_IDS];
  logic [3:0]                write_back_function [WRITE_BACK_IDS];

  always_comb begin
    write_back_next = '0;
    for (int i = WRITE_BACK_IDS - 1; i >= 0; i--) begin
      if (write_back_free[i])
        write_back_next = 4'(i);
    end
  end

  // WRITE ARBITRATION
  // Round-robin over write-backs, events and messages. A write-back takes two
  // cycles: AW with its first beat, then the second beat, when its ready is given.
  logic         aw_in_ready;
  logic         w_in_ready;
  logic [2:0]   write_request;
  logic [2:0]   write_grant;
  logic [1:0]   write_last_grant;
  logic [1:0]   write_grant_source;
  logic         write_issue;
  logic         second_beat;
  logic [7:0]   write_count;
  logic         write_room;
  logic [68:0]  aw_in_data;
  logic [144:0] w_in_data;
  logic         w_push;
  logic [1:0]   message_lane;

  assign write_room = write_count < 8'd240;
  assign write_request = {message_write_valid, event_write_valid, wb_req_valid && |write_back_free};

  always_comb begin
    logic [1:0] source;
    write_grant = '0;
    write_grant_source = 2'd0;
    source = '0;
    if (open && aw_in_ready && w_in_ready && !second_beat && write_room) begin
      for (int step = 2; step >= 0; step--) begin
        source = 2'((32'(write_last_grant) + 1 + step) % 3);
        if (write_request[source]) begin
          write_grant = '0;
          write_grant[source] = 1'b1;
          write_grant_source = source;
        end
      end
    end
  end

  assign write_issue = |write_grant;
  assign event_write_ready = write_grant[1];
  assign message_write_ready = write_grant[2];
  assign wb_req_ready = second_beat && w_in_ready && !draining;

  always_ff @(posedge clk) begin
    if (port_reset)
      write_last_grant <= 2'd2;
    else if (write_issue)
      write_last_grant <= write_grant_source;
  end

  always_ff @(posedge clk) begin
    if (port_reset)
      second_beat <= 1'b0;
    else if (write_grant[0])
      second_beat <= 1'b1;
    else if (w_in_ready)
      second_beat <= 1'b0;
  end

  assign message_lane = message_write_address[3:2];

  always_comb begin
    case (write_grant_source)
      2'd1: begin
        aw_in_data = {WRITE_ID_EVENT, event_write_function, event_write_address, 2'b00, 1'b0};
        w_in_data = {event_write_data, 16'hffff, 1'b1};
      end
      2'd2: begin
        aw_in_data = {WRITE_ID_MESSAGE, message_write_function, message_write_address, 1'b0};
        w_in_data = {128'(message_write_data) << (32 * message_lane), 16'h000f << (4 * message_lane), 1'b1};
      end
      default: begin
        aw_in_data = {WRITE_ID_WRITE_BACK, write_back_next, wb_req_address, 3'b000, 1'b1};
        w_in_data = {wb_req_data[127:0], 16'hffff, 1'b0};
      end
    endcase
    // The second beat of a write-back; after a core reset it goes out with no strobes
    if (second_beat)
      w_in_data = {wb_req_data[255:128], draining ? 16'h0000 : 16'hffff, 1'b1};
  end

  assign w_push = write_issue || second_beat;

  for (genvar id = 0; id < WRITE_BACK_IDS; id++) begin : g_write_back_entry
    logic       entry_clk;
    logic [7:0] stored_user;
    logic [3:0] stored_function;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_grant[0] && write_back_next == 4'(id)),
      .reset       (1'b0),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_user <= wb_req_user;
      stored_function <= wb_req_function;
    end

    assign write_back_user[id] = stored_user;
    assign write_back_function[id] = stored_function;
  end

  // AW AND W CHANNELS
  logic [68:0]  aw_out_data;
  logic [144:0] w_out_data;

  port_stage #(
    .WIDTH (69)
  ) u_aw_stage (
    .clk       (clk),
    .reset     (port_reset),
    .clear      (1'b0),
    .clear_mask ('0),
    .in_valid  (write_issue),
    .in_ready  (aw_in_ready),
    .in_data   (aw_in_data),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  (aw_out_data)
  );

  // The address field carries bits 63:2, so a message keeps its word offset
  assign axi_awid = aw_out_data[68:63];
  assign axi_awaddr = {aw_out_data[62:1], 2'b00};
  assign axi_awlen = {7'd0, aw_out_data[0]};

  // The slave may take a W beat only after its AW, so W keeps a second spare entry to run at one beat a cycle.
  // Beats still waiting in the stage at a core reset go out with no strobes.
  port_stage #(
    .WIDTH  (145),
    .SPARES (2)
  ) u_w_stage (
    .clk       (clk),
    .reset     (port_reset),
    .clear      (drain_or_reset),
    .clear_mask ({128'd0, 16'hffff, 1'b0}),
    .in_valid  (w_push),
    .in_ready  (w_in_ready),
    .in_data   (w_in_data),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  (w_out_data)
  );

  assign axi_wdata = w_out_data[144:17];
  assign axi_wstrb = w_out_data[16:1];
  assign axi_wlast = w_out_data[0];

  // B CHANNEL
  logic       b_valid;
  logic [5:0] b_id;
  logic       b_error;
  logic       b_write_back;
  logic [3:0] b_function;

  always_ff @(posedge clk) begin
    if (port_reset)
      b_valid <= 1'b0;
    else
      b_valid <= axi_bvalid && axi_bready;
  end

  always_ff @(posedge clk) begin
    b_id <= axi_bid;
    b_error <= axi_bresp != AXI_RESP_OKAY;
  end

  assign b_write_back = b_id[5:4] == WRITE_ID_WRITE_BACK;
  assign b_function = b_write_back ? write_back_function[b_id[3:0]] : b_id[3:0];

  always_ff @(posedge clk) begin
    if (port_reset) begin
      wb_done_valid <= 1'b0;
      event_done_valid <= 1'b0;
    end else begin
      wb_done_valid <= b_valid && !drain_or_reset && b_write_back;
      event_done_valid <= b_valid && !drain_or_reset && b_id[5:4] == WRITE_ID_EVENT;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      wb_done_user <= write_back_user[b_id[3:0]];
      event_done_function <= b_id[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      write_back_free <= '1;
    end else begin
      if (write_grant[0])
        write_back_free[write_back_next] <= 1'b0;
      if (b_valid && b_write_back)
        write_back_free[b_id[3:0]] <= 1'b1;
    end
  end

  // Writes from AW issue to B, for the drain and the outstanding limit
  always_ff @(posedge clk) begin
    if (port_reset)
      write_count <= '0;
    else
      write_count <= write_count + 8'(write_issue) - 8'(b_valid);
  end

  assign port_idle = &read_id_free && write_count == '0 && !axi_arvalid && !axi_awvalid && !axi_wvalid
                     && ar_in_ready && aw_in_ready && w_in_ready && !second_beat;

  // FAULTS
  // Error responses are collected per function and reported one a cycle.
  logic [NUM_FUNCTIONS-1:0] fault_pending;
  logic [NUM_FUNCTIONS-1:0] fault_set;
  logic [3:0]               fault_next;

  always_comb begin
    fault_set = '0;
    if (r_known && r_error && !draining)
      fault_set[read_function[r_id]] = 1'b1;
    if (b_valid && b_error && !draining)
      fault_set[b_function] = 1'b1;
  end

  always_comb begin
    fault_next = '0;
    for (int i = NUM_FUNCTIONS - 1; i >= 0; i--) begin
      if (fault_pending[i])
        fault_next = 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset || reset) begin
      fault_pending <= '0;
      fault_valid <= 1'b0;
      fault_function <= '0;
    end else begin
      fault_pending <= (fault_pending & ~(NUM_FUNCTIONS'(|fault_pending) << fault_next)) | fault_set;
      fault_valid <= |fault_pending;
      fault_function <= fault_next;
    end
  end

  assign fault_cause = FAULT_AXI_ERROR;

endmodule
