module kcd_dir
  import kcd_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,

  // misses from the pipelines
  input  logic [PIPES-1:0]            miss_valid,
  output logic [PIPES-1:0]            miss_ready,
  input  logic [PIPES*MISS_W-1:0]     miss_data,

  // fill-done notices from the pipelines
  input  logic [PIPES-1:0]            done_valid,
  output logic [PIPES-1:0]            done_ready,
  input  logic [PIPES*INDEX_W-1:0]    done_index,

  // context updates from the command processor
  input  logic                        upd_valid,
  output logic                        upd_ready,
  input  logic [3:0]                  upd_opcode,
  input  logic [INDEX_W-1:0]          upd_index,

  // fills forwarded to dma, one port per bank
  output logic [BANKS-1:0]            fwd_valid,
  input  logic [BANKS-1:0]            fwd_ready,
  output logic [BANKS*FILL_REQ_W-1:0] fwd_data,

  // invalidations to each pipeline and their acknowledgments
  output logic [PIPES-1:0]            inv_valid,
  output logic [PIPES*INDEX_W-1:0]    inv_index,
  output logic [PIPES-1:0]            inv_way,
  output logic [PIPES-1:0]            inv_evict,
  output logic [PIPES*TXN_W-1:0]      inv_txn,
  input  logic [PIPES-1:0]            ack_valid,
  input  logic [PIPES*TXN_W-1:0]      ack_txn,

  // event pulses for the counters
  output logic                        event_update,
  output logic                        event_evict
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

  import kcd_dir_pkg::*;

  logic                                            initializing_q;
  logic [7:0]                                      clear_word_q;
  logic                                            initialized;

  logic [REQUESTERS-1:0]                           request_valid;
  logic [REQUESTERS-1:0][2:0]                      request_operation;
  logic [REQUESTERS-1:0][INDEX_W-1:0]              request_index;
  logic [REQUESTERS-1:0]                           request_way;
  logic [BANKS-1:0][REQUESTERS-1:0]                bank_issue;
  logic [REQUESTERS-1:0]                           issue;
  logic [REQUESTERS-1:0]                           result_valid;
  logic [REQUESTERS-1:0]                           result_hold;
  logic [REQUESTERS-1:0]                           wake;

  logic [BANKS-1:0]                                bank_result_valid;
  logic [BANKS-1:0][REQUESTER_W-1:0]               bank_result_requester;
  logic [BANKS-1:0]                                bank_result_hold;
  logic [BANKS-1:0]                                bank_result_retry;
  logic [REQUESTERS-1:0]                           retry;
  logic [BANKS-1:0]                                pending_cleared;

  logic [PIPES-1:0][KEY_W-1:0]                     miss_key;
  logic [PIPES-1:0][SLOT_W-1:0]                    miss_slot;
  logic [PIPES-1:0]                                miss_generation;

  logic [PIPES-1:0]                                notice_full_q;
  logic [PIPES-1:0]                                notice_full_next;
  logic [PIPES-1:0][INDEX_W-1:0]                   notice_index_q;

  logic [TRANSACTIONS-1:0][1:0]                    transaction_kind;
  logic [TRANSACTIONS-1:0][INDEX_W-1:0]            transaction_index;
  logic                                            all_busy_next;
  logic                                            release_any;

  logic [BANKS-1:0]                                may_allocate;
  logic [BANKS-1:0]                                allocate;
  logic                                            any_free;
  logic [BANKS-1:0]                                allocate_evict;
  logic [BANKS-1:0][INDEX_W-1:0]                   allocate_index;
  logic [BANKS-1:0][PIPES-1:0]                     allocate_sharers;
  logic [BANKS-1:0][PIPES-1:0]                     allocate_ways;
  logic [BANKS-1:0]                                granted;
  logic [BANKS-1:0][TXN_W-1:0]                     granted_transaction;
  logic [BANKS-1:0]                                retire_valid;
  logic [BANKS-1:0][TXN_W-1:0]                     retire_transaction;
  logic [BANKS-1:0][INDEX_W-1:0]                   retire_index;
  logic [BANKS-1:0]                                retire_issue;
  logic [BANKS-1:0]                                retire_done;
  logic [BANKS-1:0][TXN_W-1:0]                     retire_done_transaction;

  logic [3:0]                                      evictions_q;
  logic [2:0]                                      evictions_new;

  assign scan_out = '0;

  // bank clearing after reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      initializing_q <= 1'b1;
      clear_word_q <= '0;
    end else if (initializing_q) begin
      clear_word_q <= clear_word_q + 8'd1;
      initializing_q <= clear_word_q != 8'hff;
    end
  end

  assign initialized = !initializing_q;

  // miss registers
  for (genvar p = 0; p < PIPES; p++) begin : gen_miss
    kcd_dir_miss u_miss (
      .clk_core          (clk_core),
      .rst_core_n        (rst_core_n),
      .initialized       (initialized),
      .miss_valid        (miss_valid[p]),
      .miss_ready        (miss_ready[p]),
      .miss_data         (miss_data[p * MISS_W +: MISS_W]),
      .request_valid     (request_valid[p]),
      .request_operation (request_operation[p]),
      .request_index     (request_index[p]),
      .request_way       (request_way[p]),
      .issue             (issue[p]),
      .result_valid      (result_valid[p]),
      .result_hold       (result_hold[p]),
      .wake              (wake[p]),
      .key               (miss_key[p]),
      .slot              (miss_slot[p]),
      .generation        (miss_generation[p])
    );
  end

  // update register
  kcd_dir_update u_update (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .initialized   (initialized),
    .all_busy_next (all_busy_next),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_opcode    (upd_opcode),
    .upd_index     (upd_index),
    .request_valid (request_valid[UPDATE_REQUESTER]),
    .request_index (request_index[UPDATE_REQUESTER]),
    .issue         (issue[UPDATE_REQUESTER]),
    .result_valid  (result_valid[UPDATE_REQUESTER]),
    .result_hold   (result_hold[UPDATE_REQUESTER]),
    .wake          (wake[UPDATE_REQUESTER]),
    .event_update  (event_update)
  );

  assign request_operation[UPDATE_REQUESTER] = OPERATION_UPDATE;
  assign request_way[UPDATE_REQUESTER] = 1'b0;

  // notice registers, free again as soon as the notice enters its bank
  assign notice_full_next = (done_valid & done_ready) | (notice_full_q & ~issue[NOTICE_REQUESTER +: PIPES]);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      notice_full_q <= '0;
      done_ready <= '0;
    end else begin
      notice_full_q <= notice_full_next;
      done_ready <= {PIPES{initialized}} & ~notice_full_next;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PIPES; p++) begin
      if (done_valid[p] & done_ready[p]) begin
        notice_index_q[p] <= done_index[p * INDEX_W +: INDEX_W];
      end
    end
  end

  for (genvar p = 0; p < PIPES; p++) begin : gen_notice
    assign request_valid[NOTICE_REQUESTER + p] = notice_full_q[p];
    assign request_operation[NOTICE_REQUESTER + p] = OPERATION_NOTICE;
    assign request_index[NOTICE_REQUESTER + p] = notice_index_q[p];
    assign request_way[NOTICE_REQUESTER + p] = 1'b0;
  end

  // results back to the requesters, and retries after a retirement or a cleared pending bit
  always_comb begin
    issue = '0;
    result_valid = '0;
    result_hold = '0;
    retry = '0;
    for (int b = 0; b < BANKS; b++) begin
      issue = issue | bank_issue[b];
      if (bank_result_valid[b]) begin
        result_valid[bank_result_requester[b]] = 1'b1;
        result_hold[bank_result_requester[b]] = bank_result_hold[b];
        retry[bank_result_requester[b]] = bank_result_retry[b];
      end
    end
    for (int k = 0; k < REQUESTERS; k++) begin
      wake[k] = release_any | pending_cleared[request_index[k][1:0]] | retry[k];
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    kcd_dir_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk_core                (clk_core),
      .rst_core_n              (rst_core_n),
      .initializing            (initializing_q),
      .clear_word              (clear_word_q),
      .request_valid           (request_valid),
      .request_operation       (request_operation),
      .request_index           (request_index),
      .request_way             (request_way),
      .issue                   (bank_issue[b]),
      .result_valid            (bank_result_valid[b]),
      .result_requester        (bank_result_requester[b]),
      .result_hold             (bank_result_hold[b]),
      .result_retry            (bank_result_retry[b]),
      .pending_cleared         (pending_cleared[b]),
      .miss_key                (miss_key),
      .miss_slot               (miss_slot),
      .miss_generation         (miss_generation),
      .transaction_kind        (transaction_kind),
      .transaction_index       (transaction_index),
      .retire_valid            (retire_valid[b]),
      .retire_transaction      (retire_transaction[b]),
      .retire_index            (retire_index[b]),
      .retire_issue            (retire_issue[b]),
      .retire_done             (retire_done[b]),
      .retire_done_transaction (retire_done_transaction[b]),
      .may_allocate            (may_allocate[b]),
      .allocate                (allocate[b]),
      .allocate_evict          (allocate_evict[b]),
      .allocate_index          (allocate_index[b]),
      .allocate_sharers        (allocate_sharers[b]),
      .allocate_ways           (allocate_ways[b]),
      .granted                 (granted[b]),
      .any_free                (any_free),
      .granted_transaction     (granted_transaction[b]),
      .fwd_valid               (fwd_valid[b]),
      .fwd_ready               (fwd_ready[b]),
      .fwd_data                (fwd_data[b * FILL_REQ_W +: FILL_REQ_W])
    );
  end

  // transactions
  kcd_dir_transactions u_transactions (
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .may_allocate            (may_allocate),
    .allocate                (allocate),
    .allocate_evict          (allocate_evict),
    .allocate_index          (allocate_index),
    .allocate_sharers        (allocate_sharers),
    .allocate_ways           (allocate_ways),
    .granted                 (granted),
    .granted_transaction     (granted_transaction),
    .any_free                (any_free),
    .all_busy_next           (all_busy_next),
    .release_any             (release_any),
    .retire_valid            (retire_valid),
    .retire_transaction      (retire_transaction),
    .retire_index            (retire_index),
    .retire_issue            (retire_issue),
    .retire_done             (retire_done),
    .retire_done_transaction (retire_done_transaction),
    .kind                    (transaction_kind),
    .index                   (transaction_index),
    .inv_valid               (inv_valid),
    .inv_index               (inv_index),
    .inv_way                 (inv_way),
    .inv_evict               (inv_evict),
    .inv_txn                 (inv_txn),
    .ack_valid               (ack_valid),
    .ack_txn                 (ack_txn)
  );

  // evictions with sharers, up to four in a cycle, counted out one a cycle
  assign evictions_new = 3'(granted[0] & allocate_evict[0]) + 3'(granted[1] & allocate_evict[1])
                       + 3'(granted[2] & allocate_evict[2]) + 3'(granted[3] & allocate_evict[3]);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      evictions_q <= '0;
      event_evict <= 1'b0;
    end else begin
      evictions_q <= evictions_q + 4'(evictions_new) - 4'((evictions_q != '0) | (evictions_new != '0));
      event_evict <= (evictions_q != '0) | (evictions_new != '0);
    end
  end

  eviction_count_bounded: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    5'(evictions_q) + 5'(evictions_new) <= 5'd15);
  notice_no_overwrite: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    (done_valid & done_ready & notice_full_q) == '0);

endmodule
