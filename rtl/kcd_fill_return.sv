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

  localparam int ANSWERS = 4;

  logic [PIPES-1:0]   response_for;
  logic [RET_W-1:0]   response_ret;
  logic [ANSWERS-1:0] answer_valid_q;
  logic [ANS_W-1:0]   answer_entry_q [ANSWERS];
  logic [ANS_W-1:0]   answer_above [ANSWERS];
  logic [2:0]         answer_count;
  logic [2:0]         answer_count_next;
  logic               answer_push;
  logic               answer_pop;
  logic [1:0]         answer_choice;
  logic [ANS_W-1:0]   answer_data;
  logic [1:0]         answer_pipe;
  logic               unused_reserved;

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

  // directory answers wait here, oldest in entry 0
  // The oldest answer whose pipeline takes no dma response in this cycle leaves, so that a stream of
  // responses to one pipeline does not hold back the answers to the others.
  always_comb begin
    answer_pop = 1'b0;
    answer_choice = '0;
    for (int entry = ANSWERS - 1; entry >= 0; entry--) begin
      if (answer_valid_q[entry] && !response_for[answer_entry_q[entry][ANS_PIPE_LSB +: 2]]) begin
        answer_pop = 1'b1;
        answer_choice = 2'(entry);
      end
    end
  end

  assign answer_data = answer_entry_q[answer_choice];
  assign answer_pipe = answer_data[ANS_PIPE_LSB +: 2];

  assign answer_push = ans_valid && ans_ready;

  always_comb begin
    answer_count = '0;
    for (int entry = 0; entry < ANSWERS; entry++) begin
      answer_count = answer_count + 3'(answer_valid_q[entry]);
    end
    answer_count_next = answer_count + 3'(answer_push) - 3'(answer_pop);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      answer_valid_q <= '0;
      ans_ready <= 1'b0;
    end else begin
      for (int entry = 0; entry < ANSWERS; entry++) begin
        answer_valid_q[entry] <= 3'(entry) < answer_count_next;
      end
      ans_ready <= answer_count_next < 3'(ANSWERS);
    end
  end

  // entries above the one taken move down, and every free entry takes the input, so the late push only
  // sets the count
  always_comb begin
    for (int entry = 0; entry < ANSWERS - 1; entry++) begin
      answer_above[entry] = answer_valid_q[entry + 1] ? answer_entry_q[entry + 1] : ans_data;
    end
    answer_above[ANSWERS - 1] = ans_data;
  end

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < ANSWERS; entry++) begin
      if (answer_pop && 2'(entry) >= answer_choice) begin
        answer_entry_q[entry] <= answer_above[entry];
      end else if (!answer_valid_q[entry]) begin
        answer_entry_q[entry] <= ans_data;
      end
    end
  end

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
