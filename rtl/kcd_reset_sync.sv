module kcd_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // the flops have no reset pin: the raw reset is sampled as data and released two edges later
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  // scan controls reset from the pin
  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
