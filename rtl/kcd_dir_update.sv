module kcd_dir_update
  import kcd_pkg::*;
  import kcd_dir_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                initialized,
  input  logic                all_busy_next,

  input  logic                upd_valid,
  output logic                upd_ready,
  input  logic [3:0]          upd_opcode,
  input  logic [INDEX_W-1:0]  upd_index,

  output logic                request_valid,
  output logic [INDEX_W-1:0]  request_index,
  input  logic                issue,
  input  logic                result_valid,
  input  logic                result_hold,
  input  logic                wake,
  output logic                event_update
);

  // Assertions are judged only after a reset of four cycles or more, because the state before it is
  // unknown and a start from that state can pulse the synchronized reset for two cycles. The flags
  // drive nothing else, so synthesis removes them.
  logic [1:0] reset_cycles;
  logic       reset_seen;

  initial reset_cycles = 2'd0;
  initial reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  logic full_q;
  logic busy_q;
  logic held_q;
  logic wake_q;
  logic accept;
  logic effective;
  logic full_next;
  logic gated_clock;

  assign accept = upd_valid & upd_ready;
  assign effective = (upd_opcode == OP_WRITE) | (upd_opcode == OP_INVALIDATE);

  // input register
  kcd_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    request_index <= upd_index;
  end

  // other opcodes are counted and leave no trace
  assign full_next = (accept & effective) | (full_q & !(result_valid & !result_hold));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      full_q <= 1'b0;
      busy_q <= 1'b0;
      held_q <= 1'b0;
      wake_q <= 1'b0;
      upd_ready <= 1'b0;
      event_update <= 1'b0;
    end else begin
      full_q <= full_next;
      upd_ready <= initialized & !full_next & !all_busy_next;
      event_update <= accept;

      if (issue) begin
        busy_q <= 1'b1;
        held_q <= 1'b0;
        wake_q <= 1'b0;
      end else if (result_valid) begin
        busy_q <= 1'b0;
        held_q <= result_hold;
        wake_q <= result_hold & (wake_q | wake);
      end else if (wake & (busy_q | held_q)) begin
        wake_q <= 1'b1;
      end
    end
  end

  assign request_valid = full_q & !busy_q & (!held_q | wake_q);

  no_overwrite: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen) accept |-> !full_q);
  issue_when_offered: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen) issue |-> request_valid);
  result_when_busy: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen) result_valid |-> busy_q);

endmodule
