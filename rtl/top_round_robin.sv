// Round-robin choice of one request, searching upwards from a pointer held as a mask.
module top_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:1] start_mask,  // ones at and above the pointer, all zero for pointer 0
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:1] next_mask    // ones above the granted position
);

  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_below;
  logic [WIDTH-1:0] any_below;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] wrap_grant;
  logic [WIDTH-1:0] granted_below;

  assign upper_request = request & {start_mask, 1'b0};

  // PREFIX OR BELOW EACH POSITION
  assign upper_below[0] = 1'b0;
  assign any_below[0] = 1'b0;
  assign granted_below[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_prefix
    assign upper_below[i] = upper_below[i-1] | upper_request[i-1];
    assign any_below[i] = any_below[i-1] | request[i-1];
    assign granted_below[i] = granted_below[i-1] | grant[i-1];
  end

  // FIRST REQUEST FROM THE POINTER, ELSE FROM ZERO
  assign upper_grant = upper_request & ~upper_below;
  assign wrap_grant = request & ~any_below;
  assign grant = (|upper_request) ? upper_grant : wrap_grant;

  // POINTER ONE PAST THE GRANT
  assign next_mask = granted_below[WIDTH-1:1];

endmodule
