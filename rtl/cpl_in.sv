// Completion port: registered inputs and a registered ready, backed by a four-entry buffer.
module cpl_in (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        walk_active,

  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [95:0] cpl_data,

  output logic        completion_valid,
  input  logic        completion_ready,
  output logic [51:0] completion_data     // 51: a reserved bit was set, 50:0 as on cpl_data
);

  // PORT REGISTER
  logic        port_valid;
  logic [95:0] port_data;

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= cpl_valid & cpl_ready;
  end

  always_ff @(posedge clk) begin
    port_data <= cpl_data;
  end

  // BUFFER
  // The reserved field shrinks to one flag before the buffer.
  logic [51:0] packed_completion;
  logic        pop;
  logic [2:0]  count;
  logic [3:0]  count_held;

  assign packed_completion = {|port_data[95:51], port_data[50:0]};
  assign pop = completion_valid && completion_ready;

  sync_fifo #(
    .WIDTH (52),
    .DEPTH (4)
  ) u_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (port_valid),
    .push_data  (packed_completion),
    .pop        (pop),
    .head_valid (completion_valid),
    .head_data  (completion_data),
    .count      (count)
  );

  // READY
  // A ready given now can still bring a beat one cycle later, so the buffer keeps
  // room for the beat in flight and the next one. The late pop only selects the bound.
  assign count_held = 4'(count) + 4'(port_valid) + 4'(cpl_ready);

  always_ff @(posedge clk) begin
    if (reset)
      cpl_ready <= 1'b0;
    else
      cpl_ready <= !walk_active && count_held <= (pop ? 4'd3 : 4'd2);
  end

endmodule
