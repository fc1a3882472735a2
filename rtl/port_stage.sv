// Registered valid/ready stage for an AXI channel: the port side comes from flops, and the
// input ready is registered, with spare entries behind the output register.
module port_stage #(
  parameter int WIDTH = 8,
  parameter int SPARES = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,            // clears the masked bits of every entry not yet on the port
  input  logic [WIDTH-1:0] clear_mask,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COUNT_BITS = $clog2(SPARES + 1);

  logic [SPARES-1:0][WIDTH-1:0] spare_data;
  logic [COUNT_BITS-1:0]        spare_count;
  logic                         out_free;
  logic                         take;
  logic                         shift;
  logic [COUNT_BITS-1:0]        append_index;

  assign in_ready = spare_count != COUNT_BITS'(SPARES);
  assign out_free = !out_valid || out_ready;
  assign take = in_valid && in_ready;
  assign shift = out_free && spare_count != '0;
  assign append_index = shift ? spare_count - COUNT_BITS'(1) : spare_count;

  // OUTPUT REGISTER AND SPARE COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_count <= '0;
    end else begin
      if (out_free)
        out_valid <= spare_count != '0 || take;
      spare_count <= spare_count - COUNT_BITS'(shift) + COUNT_BITS'(take && (!out_free || spare_count != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_count != '0)
        out_data <= spare_data[0] & ~(clear ? clear_mask : '0);
      else if (take)
        out_data <= in_data;
    end
  end

  // SPARE ENTRIES, OLDEST FIRST
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SPARES; entry++) begin
      if (clear)
        spare_data[entry] <= spare_data[entry] & ~clear_mask;
      if (shift && entry < SPARES - 1)
        spare_data[entry] <= spare_data[(entry + 1) % SPARES] & ~(clear ? clear_mask : '0);
      if (take && (!out_free || spare_count != '0) && 32'(append_index) == entry)
        spare_data[entry] <= in_data;
    end
  end

endmodule
