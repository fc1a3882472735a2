// Registered descriptor port with a six-entry skid queue behind the output register.
module desc_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         desc_in_valid,
  input  logic [159:0] desc_in_data,
  output logic         desc_departed,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [159:0] desc_data
);

  // Seven descriptors can be granted before the first credit comes back, so the port holds seven.
  localparam int SKID_DEPTH = 6;

  logic [SKID_DEPTH-1:0]        skid_valid;
  logic [SKID_DEPTH-1:0][159:0] skid_data;
  logic [2:0]                   skid_head;
  logic [2:0]                   skid_tail;
  logic [2:0]                   skid_head_next;
  logic [2:0]                   skid_tail_next;
  logic                         output_free;
  logic                         skid_empty;
  logic                         take_skid;
  logic                         take_input;
  logic                         push;

  assign output_free = ~desc_valid | desc_ready;
  assign skid_empty = ~skid_valid[skid_head];
  assign take_skid = output_free & ~skid_empty;
  assign take_input = output_free & skid_empty & desc_in_valid;
  assign push = desc_in_valid & ~take_input;
  assign skid_head_next = (skid_head == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_head + 3'd1;
  assign skid_tail_next = (skid_tail == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_tail + 3'd1;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
      desc_departed <= 1'b0;
    end else begin
      desc_departed <= desc_valid & desc_ready;
      if (output_free)
        desc_valid <= take_skid | take_input;
    end
  end

  always_ff @(posedge clk) begin
    if (take_skid)
      desc_data <= skid_data[skid_head];
    else if (take_input)
      desc_data <= desc_in_data;
  end

  // SKID QUEUE
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= '0;
      skid_head <= '0;
      skid_tail <= '0;
    end else begin
      if (take_skid) begin
        skid_valid[skid_head] <= 1'b0;
        skid_head <= skid_head_next;
      end
      if (push) begin
        skid_valid[skid_tail] <= 1'b1;
        skid_tail <= skid_tail_next;
      end
    end
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_entry
    logic         entry_clock;
    logic [159:0] entry_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (skid_tail == 3'(entry))),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= desc_in_data;
    end

    assign skid_data[entry] = entry_data;
  end

endmodule
