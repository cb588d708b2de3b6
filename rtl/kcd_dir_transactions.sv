module kcd_dir_transactions
  import kcd_pkg::*;
  import kcd_dir_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_core_n,

  // allocation by the banks
  input  logic [BANKS-1:0]                      may_allocate,
  input  logic [BANKS-1:0]                      allocate,
  input  logic [BANKS-1:0]                      allocate_evict,
  input  logic [BANKS-1:0][INDEX_W-1:0]         allocate_index,
  input  logic [BANKS-1:0][PIPES-1:0]           allocate_sharers,
  input  logic [BANKS-1:0][PIPES-1:0]           allocate_ways,
  output logic [BANKS-1:0]                      granted,
  output logic [BANKS-1:0][TXN_W-1:0]           granted_transaction,
  output logic                                  any_free,
  output logic                                  all_busy_next,
  output logic                                  release_any,

  // retirement write-backs
  output logic [BANKS-1:0]                      retire_valid,
  output logic [BANKS-1:0][TXN_W-1:0]           retire_transaction,
  output logic [BANKS-1:0][INDEX_W-1:0]         retire_index,
  input  logic [BANKS-1:0]                      retire_issue,
  input  logic [BANKS-1:0]                      retire_done,
  input  logic [BANKS-1:0][TXN_W-1:0]           retire_done_transaction,

  // table as seen by the banks
  output logic [TRANSACTIONS-1:0][1:0]          kind,
  output logic [TRANSACTIONS-1:0][INDEX_W-1:0]  index,

  // invalidations and acknowledgments
  output logic [PIPES-1:0]                      inv_valid,
  output logic [PIPES*INDEX_W-1:0]              inv_index,
  output logic [PIPES-1:0]                      inv_way,
  output logic [PIPES-1:0]                      inv_evict,
  output logic [PIPES*TXN_W-1:0]                inv_txn,
  input  logic [PIPES-1:0]                      ack_valid,
  input  logic [PIPES*TXN_W-1:0]                ack_txn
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

  logic [TRANSACTIONS-1:0][PIPES-1:0]              send_q;
  logic [TRANSACTIONS-1:0][PIPES-1:0]              due_q;
  logic [TRANSACTIONS-1:0][PIPES-1:0]              ways_q;
  logic [TRANSACTIONS-1:0]                         retiring_q;
  logic [TRANSACTIONS-1:0]                         retired_q;

  logic [TRANSACTIONS-1:0]                         free;
  logic [BANKS-1:0]                                available;
  logic [BANKS-1:0][TXN_W-1:0]                     choice;
  logic [TRANSACTIONS-1:0][BANKS-1:0]              allocated_by;
  logic [TRANSACTIONS-1:0]                         allocated;
  logic [TRANSACTIONS-1:0]                         finished;
  logic [TRANSACTIONS-1:0]                         ready;
  logic [TRANSACTIONS-1:0]                         retire_started;
  logic [TRANSACTIONS-1:0]                         retire_ended;
  logic [BANKS-1:0]                                candidate_found;
  logic [BANKS-1:0][TXN_W-1:0]                     candidate;

  logic [PIPES-1:0][TXN_W-1:0]                     inv_pointer_q;
  logic [PIPES-1:0]                                inv_found;
  logic [PIPES-1:0][TXN_W-1:0]                     inv_choice;
  logic [PIPES-1:0]                                ack_valid_q;
  logic [PIPES-1:0][TXN_W-1:0]                     ack_txn_q;

  // first four free transactions from the registered table
  always_comb begin
    logic [TRANSACTIONS-1:0] remaining;
    remaining = free;
    for (int k = 0; k < BANKS; k++) begin
      available[k] = |remaining;
      choice[k] = '0;
      for (int t = TRANSACTIONS - 1; t >= 0; t--) begin
        if (remaining[t]) begin
          choice[k] = TXN_W'(t);
        end
      end
      remaining[choice[k]] = 1'b0;
    end
  end

  // banks are ranked by whether their operation may allocate, not whether it needs to, so the late
  // compare of one bank never reaches another. a bank refused only for its rank retries at once
  always_comb begin
    logic [1:0] rank;
    rank = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted[b] = allocate[b] & available[rank];
      granted_transaction[b] = choice[rank];
      rank = rank + 2'(may_allocate[b]);
    end
  end

  assign any_free = available[0];

  always_comb begin
    for (int t = 0; t < TRANSACTIONS; t++) begin
      free[t] = kind[t] == KIND_IDLE;
      for (int b = 0; b < BANKS; b++) begin
        allocated_by[t][b] = granted[b] & (granted_transaction[b] == TXN_W'(t));
      end
      allocated[t] = |allocated_by[t];
      finished[t] = ((kind[t] == KIND_EVICT) & (due_q[t] == '0) & (send_q[t] == '0))
                  | ((kind[t] == KIND_UPDATE) & retired_q[t]);
      ready[t] = (kind[t] == KIND_UPDATE) & (due_q[t] == '0) & (send_q[t] == '0) & !retiring_q[t] & !retired_q[t];
      retire_started[t] = 1'b0;
      retire_ended[t] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        retire_started[t] = retire_started[t] | (retire_issue[b] & (retire_transaction[b] == TXN_W'(t)));
        retire_ended[t] = retire_ended[t] | (retire_done[b] & (retire_done_transaction[b] == TXN_W'(t)));
      end
    end
  end

  assign all_busy_next = &((~free & ~finished) | allocated);
  assign release_any = |finished;

  // table
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      kind <= '0;
      send_q <= '0;
      due_q <= '0;
      retiring_q <= '0;
      retired_q <= '0;
    end else begin
      for (int t = 0; t < TRANSACTIONS; t++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (allocated_by[t][b]) begin
            kind[t] <= allocate_evict[b] ? KIND_EVICT : KIND_UPDATE;
            send_q[t] <= allocate_sharers[b];
            due_q[t] <= allocate_sharers[b];
            retiring_q[t] <= 1'b0;
            retired_q[t] <= 1'b0;
          end
        end

        if (finished[t]) begin
          kind[t] <= KIND_IDLE;
        end

        for (int p = 0; p < PIPES; p++) begin
          if (inv_found[p] & (inv_choice[p] == TXN_W'(t))) begin
            send_q[t][p] <= 1'b0;
          end
          if (ack_valid_q[p] & (ack_txn_q[p] == TXN_W'(t))) begin
            due_q[t][p] <= 1'b0;
          end
        end

        if (retire_started[t]) begin
          retiring_q[t] <= 1'b1;
        end
        if (retire_ended[t]) begin
          retired_q[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < TRANSACTIONS; t++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (allocated_by[t][b]) begin
          index[t] <= allocate_index[b];
          ways_q[t] <= allocate_ways[b];
        end
      end
    end
  end

  // write-back candidate of each bank, lowest transaction first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      candidate_found[b] = 1'b0;
      candidate[b] = '0;
      for (int t = TRANSACTIONS - 1; t >= 0; t--) begin
        if (ready[t] & (index[t][1:0] == 2'(b))) begin
          candidate_found[b] = 1'b1;
          candidate[b] = TXN_W'(t);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      retire_valid <= '0;
    end else begin
      retire_valid <= candidate_found;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (candidate_found[b]) begin
        retire_transaction[b] <= candidate[b];
        retire_index[b] <= index[candidate[b]];
      end
    end
  end

  // invalidation senders, one per pipeline
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      inv_found[p] = 1'b0;
      inv_choice[p] = '0;
      for (int offset = 0; offset < TRANSACTIONS; offset++) begin
        if (!inv_found[p] && send_q[TXN_W'(inv_pointer_q[p] + TXN_W'(offset))][p]) begin
          inv_found[p] = 1'b1;
          inv_choice[p] = TXN_W'(inv_pointer_q[p] + TXN_W'(offset));
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      inv_valid <= '0;
      inv_pointer_q <= '0;
      ack_valid_q <= '0;
    end else begin
      inv_valid <= inv_found;
      ack_valid_q <= ack_valid;
      for (int p = 0; p < PIPES; p++) begin
        if (inv_found[p]) begin
          inv_pointer_q[p] <= inv_choice[p] + TXN_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    ack_txn_q <= ack_txn;
    for (int p = 0; p < PIPES; p++) begin
      if (inv_found[p]) begin
        inv_index[p * INDEX_W +: INDEX_W] <= index[inv_choice[p]];
        inv_way[p] <= ways_q[inv_choice[p]][p];
        inv_evict[p] <= kind[inv_choice[p]] == KIND_EVICT;
        inv_txn[p * TXN_W +: TXN_W] <= inv_choice[p];
      end
    end
  end

  // invariants
  for (genvar t = 0; t < TRANSACTIONS; t++) begin : gen_check
    allocate_free_only: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
      allocated[t] |-> free[t] & $onehot(allocated_by[t]));
    retire_done_once: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
      retire_ended[t] |-> (kind[t] == KIND_UPDATE) & retiring_q[t] & !retired_q[t]);
    idle_is_clear: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
      (kind[t] == KIND_IDLE) |-> (send_q[t] == '0) & (due_q[t] == '0));
    for (genvar p = 0; p < PIPES; p++) begin : gen_pipe
      one_invalidation_per_sharer: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
        inv_found[p] & (inv_choice[p] == TXN_W'(t)) |-> due_q[t][p] & (kind[t] != KIND_IDLE));
      acknowledgment_expected: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
        ack_valid_q[p] & (ack_txn_q[p] == TXN_W'(t)) |-> due_q[t][p] & !send_q[t][p]);
    end
  end

  grant_within_free: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    $countones(granted) <= $countones(free));

endmodule
