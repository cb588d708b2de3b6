module kcd_vpipe_rotate #(
  parameter int N = 16,
  parameter int W = 4
) (
  input  logic [N-1:0] request,
  input  logic [W-1:0] pointer,
  output logic         found,
  output logic [W-1:0] index
);

  logic [N-1:0] upper;
  logic         upper_found;
  logic [W-1:0] upper_index;
  logic [W-1:0] lower_index;

  // requests at or above the pointer first, then from the bottom
  assign upper = request & ~((N'(1) << pointer) - N'(1));

  kcd_vpipe_first #(
    .N (N),
    .W (W)
  ) u_upper (
    .request (upper),
    .found   (upper_found),
    .index   (upper_index)
  );

  kcd_vpipe_first #(
    .N (N),
    .W (W)
  ) u_lower (
    .request (request),
    .found   (found),
    .index   (lower_index)
  );

  assign index = upper_found ? upper_index : lower_index;

endmodule
