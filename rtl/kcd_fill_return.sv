module kcd_fill_return
  import kcd_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  input  logic                   fill_rsp_valid,
  input  logic [FILL_RSP_W-1:0]  fill_rsp_data,

  input  logic                   ans_valid,
  output logic                   ans_ready,
  input  logic [ANS_W-1:0]       ans_data,

  output logic [PIPES-1:0]       ret_valid,
  output logic [PIPES*RET_W-1:0] ret_data
);

  logic [PIPES-1:0] response_for;
  logic [RET_W-1:0] response_ret;
  logic             answer_valid;
  logic [ANS_W-1:0] answer_data;
  logic [1:0]       answer_pipe;
  logic             answer_pop;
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

  // directory answers wait here
  kcd_queue #(
    .PTR_W (2),
    .WIDTH (ANS_W)
  ) u_answer_queue (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .push       (ans_valid & ans_ready),
    .push_data  (ans_data),
    .ready      (ans_ready),
    .pop        (answer_pop),
    .head_valid (answer_valid),
    .head_data  (answer_data)
  );

  assign answer_pipe = answer_data[ANS_PIPE_LSB +: 2];
  assign answer_pop = answer_valid && !response_for[answer_pipe];

  // return register beside each pipeline
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic take_response;
    logic take_answer;

    assign take_response = response_for[pipe];
    assign take_answer = answer_pop && answer_pipe == 2'(pipe);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        ret_valid[pipe] <= 1'b0;
      end else begin
        ret_valid[pipe] <= take_response || take_answer;
      end
    end

    always_ff @(posedge clk_core) begin
      ret_data[pipe*RET_W +: RET_W] <= take_response ? response_ret : answer_data[RET_W-1:0];
    end
  end

endmodule
