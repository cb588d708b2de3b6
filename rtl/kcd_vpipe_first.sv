module kcd_vpipe_first #(
  parameter int N = 16,
  parameter int W = 4
) (
  input  logic [N-1:0] request,
  output logic         found,
  output logic [W-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (request[i]) begin
        index = W'(i);
      end
    end
  end

  assign found = |request;

endmodule
