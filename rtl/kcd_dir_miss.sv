module kcd_dir_miss
  import kcd_pkg::*;
  import kcd_dir_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               initialized,

  input  logic               miss_valid,
  output logic               miss_ready,
  input  logic [MISS_W-1:0]  miss_data,

  output logic               request_valid,
  output logic [2:0]         request_operation,
  output logic [INDEX_W-1:0] request_index,
  output logic               request_way,
  input  logic               issue,
  input  logic               result_valid,
  input  logic               result_hold,
  input  logic               wake,

  output logic [KEY_W-1:0]   key,
  output logic [SLOT_W-1:0]  slot,
  output logic               generation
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

  logic               full_q;
  logic               drop_q;
  logic               busy_q;
  logic               held_q;
  logic               wake_q;
  logic               way_q;
  logic [INDEX_W-1:0] victim_q;
  logic               accept;
  logic               full_next;

  assign accept = miss_valid & miss_ready;

  // input and hold register
  always_ff @(posedge clk_core) begin
    if (accept) begin
      key <= miss_data[MISS_KEY_LSB +: KEY_W];
      slot <= miss_data[MISS_SLOT_LSB +: SLOT_W];
      generation <= miss_data[MISS_GEN_BIT];
      way_q <= miss_data[MISS_WAY_BIT];
      victim_q <= miss_data[MISS_VICTIM_LSB +: INDEX_W];
    end
  end

  // occupancy and retry
  assign full_next = accept | (full_q & !(result_valid & !result_hold));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      full_q <= 1'b0;
      drop_q <= 1'b0;
      busy_q <= 1'b0;
      held_q <= 1'b0;
      wake_q <= 1'b0;
      miss_ready <= 1'b0;
    end else begin
      full_q <= full_next;
      miss_ready <= initialized & !full_next;

      if (accept) begin
        drop_q <= miss_data[MISS_VICTIM_BIT];
      end else if (issue) begin
        drop_q <= 1'b0;
      end

      if (issue & !drop_q) begin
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

  // the victim drop goes to the bank ahead of the fill
  assign request_valid = full_q & !busy_q & (!held_q | wake_q);
  assign request_operation = drop_q ? OPERATION_DROP : OPERATION_FILL;
  assign request_index = drop_q ? victim_q : key[INDEX_W-1:0];
  assign request_way = way_q;

  no_overwrite: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen) accept |-> !full_q);
  issue_when_offered: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen) issue |-> request_valid);
  result_when_busy: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen) result_valid |-> busy_q & !drop_q);

endmodule
