// Round-robin pick: the lowest request at or above the start position, else the lowest request.
module rotate_pick #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] start_mask,   // ones at and above the start position
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;
  logic             upper_any;
  logic             lower_any;

  priority_pick #(.WIDTH(WIDTH)) u_upper (
    .request (request & start_mask),
    .grant   (upper_grant),
    .any     (upper_any)
  );

  priority_pick #(.WIDTH(WIDTH)) u_lower (
    .request (request),
    .grant   (lower_grant),
    .any     (lower_any)
  );

  assign grant = upper_any ? upper_grant : lower_grant;
  assign any = lower_any;

endmodule
