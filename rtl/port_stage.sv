// Registered valid/ready stage for an AXI channel: the port side comes from flops, and the
// input ready is registered, with one spare entry behind the output register.
module port_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;
  logic             take;

  assign in_ready = !spare_valid;
  assign out_free = !out_valid || out_ready;
  assign take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || take;
      spare_valid <= spare_valid && take;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid)
        out_data <= spare_data;
      else if (take)
        out_data <= in_data;
    end
    if (take && (spare_valid || !out_free))
      spare_data <= in_data;
  end

endmodule
