module kcd_fill_return
  import kcd_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  input  logic                   fill_rsp_valid,
  input  logic [FILL_RSP_W-1:0]  fill_rsp_data,

  output logic [PIPES-1:0]       ret_valid,
  output logic [PIPES*RET_W-1:0] ret_data
);

  logic [PIPES-1:0] response_for;
  logic [RET_W-1:0] response_ret;
  logic             unused_reserved;

  // north edge register, cleared in reset so that responses are dropped
  always_ff @(posedge clk_core) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (!rst_core_n) begin
        response_for[pipe] <= 1'b0;
      end else begin
        response_for[pipe] <= fill_rsp_valid && fill_rsp_data[FILL_ID_W-1 -: 2] == 2'(pipe);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    response_ret[RET_GEN_BIT] <= fill_rsp_data[0];
    response_ret[RET_SLOT_LSB +: SLOT_W] <= fill_rsp_data[1 +: SLOT_W];
    response_ret[RET_STATUS_LSB +: STATUS_W] <= fill_rsp_data[FILL_RSP_STATUS_LSB +: STATUS_W];
    response_ret[RET_ACCESS_LSB +: ACCESS_W] <= fill_rsp_data[FILL_RSP_ACCESS_LSB +: ACCESS_W];
    response_ret[RET_CTX_LSB +: CTX_W] <= fill_rsp_data[FILL_RSP_CTX_LSB +: CTX_W];
  end

  assign unused_reserved = ^fill_rsp_data[FILL_RSP_CTX_LSB-1:FILL_RSP_ACCESS_LSB+ACCESS_W];

  // return register beside each pipeline
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        ret_valid[pipe] <= 1'b0;
      end else begin
        ret_valid[pipe] <= response_for[pipe];
      end
    end

    always_ff @(posedge clk_core) begin
      ret_data[pipe*RET_W +: RET_W] <= response_ret;
    end
  end

endmodule
