module kcd_vpipe_ingress
  import kcd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             req_valid,
  input  logic [REQ_W-1:0] req_data,
  output logic             req_ready,

  input  logic             room,
  input  logic             new_slot,
  output logic             head_valid,
  output logic [REQ_W-1:0] head_data
);

  // Assertions are judged only after a reset of four cycles or more, because the state before it is
  // unknown and a start from that state can pulse the synchronized reset for two cycles. The flags
  // drive nothing else, so synthesis removes them.
  logic [1:0] reset_cycles;
  logic       reset_seen;

  initial reset_cycles = 2'd0;
  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // the skid takes the s0 request of the stalled cycle and the two that the ready flop and
  // the top's copy of it have already let in
  localparam int SKID = 3;

  logic             s0_valid;
  logic [REQ_W-1:0] s0_data;
  logic [REQ_W-1:0] skid [SKID];
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             skid_valid;
  logic             push;
  logic             pop;

  // request register at the pins, with no reset because the top holds req_valid low
  // while its ready copy is in reset
  always_ff @(posedge clk) begin
    s0_valid <= req_valid;
    s0_data <= req_data;
  end

  // skid in front of s0
  assign skid_valid = count != 2'd0;
  assign pop = skid_valid & new_slot;
  assign push = s0_valid & (skid_valid | ~new_slot);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 2'(SKID - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(SKID - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      count <= count_next;
      req_ready <= room & (count_next == 2'd0);
    end
  end

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic             entry_clk;
    logic [REQ_W-1:0] stored;

    kcd_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= s0_data;
    end

    assign skid[i] = stored;
  end

  // oldest waiting request first
  assign head_valid = skid_valid | s0_valid;
  assign head_data = skid_valid ? skid[read_ptr] : s0_data;

  skid_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && !pop && count == 2'(SKID)));

endmodule
