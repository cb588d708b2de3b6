module kcd_fill_arbiter
  import kcd_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,

  input  logic [BANKS-1:0]            fwd_valid,
  output logic [BANKS-1:0]            fwd_ready,
  input  logic [BANKS*FILL_REQ_W-1:0] fwd_data,

  output logic                        fill_req_valid,
  input  logic                        fill_req_ready,
  output logic [FILL_REQ_W-1:0]       fill_req_data
);

  logic [BANKS-1:0]      queue_valid;
  logic [FILL_REQ_W-1:0] queue_data [BANKS];
  logic [BANKS-1:0]      pop;
  logic [1:0]            last_bank;
  logic [1:0]            next_bank;
  logic [1:0]            chosen_bank;
  logic                  chosen;
  logic                  accept;
  logic                  load;
  logic [FILL_REQ_W-1:0] chosen_data;
  logic                  skid_valid;
  logic [FILL_REQ_W-1:0] skid_data;

  // bank queues
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    kcd_queue #(
      .PTR_W (1),
      .WIDTH (FILL_REQ_W)
    ) u_queue (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .push       (fwd_valid[bank] & fwd_ready[bank]),
      .push_data  (fwd_data[bank*FILL_REQ_W +: FILL_REQ_W]),
      .ready      (fwd_ready[bank]),
      .pop        (pop[bank]),
      .head_valid (queue_valid[bank]),
      .head_data  (queue_data[bank])
    );
  end

  // round robin from the bank after the last grant
  always_comb begin
    chosen = 1'b0;
    chosen_bank = last_bank;
    for (int step = 1; step <= BANKS; step++) begin
      next_bank = last_bank + 2'(step);
      if (!chosen && queue_valid[next_bank]) begin
        chosen = 1'b1;
        chosen_bank = next_bank;
      end
    end
  end

  assign chosen_data = queue_data[chosen_bank];

  // the queues see only the skid state, so fill_req_ready reaches nothing but the output stage
  assign accept = chosen && !skid_valid;
  assign load = !fill_req_valid || fill_req_ready;

  always_comb begin
    pop = '0;
    pop[chosen_bank] = accept;
  end

  // output register at the north pins, with a skid entry behind it
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      fill_req_valid <= 1'b0;
      skid_valid <= 1'b0;
      last_bank <= 2'd3;
    end else begin
      if (load) begin
        fill_req_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      if (accept) begin
        last_bank <= chosen_bank;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      fill_req_data <= skid_valid ? skid_data : chosen_data;
    end
    if (accept) begin
      skid_data <= chosen_data;
    end
  end

endmodule
