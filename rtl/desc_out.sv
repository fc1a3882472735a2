// Registered descriptor port with a four-entry skid queue behind the output register.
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

  localparam int SKID_DEPTH = 4;

  logic [SKID_DEPTH-1:0]        skid_valid;
  logic [SKID_DEPTH-1:0][159:0] skid_data;
  logic [1:0]                   skid_head;
  logic [1:0]                   skid_tail;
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
        skid_head <= skid_head + 2'd1;
      end
      if (push) begin
        skid_valid[skid_tail] <= 1'b1;
        skid_tail <= skid_tail + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_entry
    logic         entry_clock;
    logic [159:0] entry_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (skid_tail == 2'(entry))),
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
