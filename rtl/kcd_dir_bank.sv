module kcd_dir_bank
  import kcd_pkg::*;
  import kcd_dir_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                                  clk_core,
  input  logic                                  rst_core_n,
  input  logic                                  initializing,
  input  logic [WORD_W-1:0]                     clear_word,

  // operations offered by the requesters
  input  logic [REQUESTERS-1:0]                 request_valid,
  input  logic [REQUESTERS-1:0][2:0]            request_operation,
  input  logic [REQUESTERS-1:0][INDEX_W-1:0]    request_index,
  input  logic [REQUESTERS-1:0]                 request_way,
  output logic [REQUESTERS-1:0]                 issue,
  output logic                                  result_valid,
  output logic [REQUESTER_W-1:0]                result_requester,
  output logic                                  result_hold,
  output logic                                  result_retry,
  output logic                                  pending_cleared,

  // fills as held in the miss registers
  input  logic [PIPES-1:0][KEY_W-1:0]           miss_key,
  input  logic [PIPES-1:0][SLOT_W-1:0]          miss_slot,
  input  logic [PIPES-1:0]                      miss_generation,

  // transaction table
  input  logic [TRANSACTIONS-1:0][1:0]          transaction_kind,
  input  logic [TRANSACTIONS-1:0][INDEX_W-1:0]  transaction_index,
  input  logic                                  retire_valid,
  input  logic [TXN_W-1:0]                      retire_transaction,
  input  logic [INDEX_W-1:0]                    retire_index,
  output logic                                  retire_issue,
  output logic                                  retire_done,
  output logic [TXN_W-1:0]                      retire_done_transaction,
  output logic                                  may_allocate,
  output logic                                  allocate,
  output logic                                  allocate_evict,
  output logic [INDEX_W-1:0]                    allocate_index,
  output logic [PIPES-1:0]                      allocate_sharers,
  output logic [PIPES-1:0]                      allocate_ways,
  input  logic                                  granted,
  input  logic                                  any_free,
  input  logic [TXN_W-1:0]                      granted_transaction,

  // fills forwarded to dma
  output logic                                  fwd_valid,
  input  logic                                  fwd_ready,
  output logic [FILL_REQ_W-1:0]                 fwd_data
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

  // entry, 29 bits plus the number of its update transaction in the spare bits of the half word
  typedef struct packed {
    logic [2:0]                 transaction;
    logic [3:0]                 pending;
    logic [3:0]                 ways;
    logic [3:0]                 sharers;
    logic [DIRECTORY_TAG_W-1:0] tag;
    logic [1:0]                 state;
    logic                       valid;
  } entry_t;

  localparam int OTHERS = NOTICE_REQUESTER;
  localparam int FORWARD_DEPTH = 2;

  logic [REQUESTERS-1:0]   offered;
  logic                    fill_credit;
  logic [REQUESTERS-1:0]   able;
  logic [1:0]              notice_pointer_q;
  logic [2:0]              other_pointer_q;
  logic                    notice_found;
  logic [1:0]              notice_choice;
  logic                    other_found;
  logic [2:0]              other_choice;

  logic                    winner_found;
  logic                    winner_retire;
  logic                    winner_notice;
  logic                    retire_issued_q;
  logic [TXN_W-1:0]        retire_issued_transaction_q;
  logic                    retire_offered;
  logic [REQUESTER_W-1:0]  winner_requester;
  logic [2:0]              winner_operation;
  logic [INDEX_W-1:0]      winner_index;
  logic                    winner_way;
  logic [1:0]              winner_pipe;
  logic [WORD_W-1:0]       winner_word;
  logic                    bypass;
  logic                    port_free;
  logic                    word_busy;
  logic [2:0]              fills_counted;
  logic                    go;
  logic                    read;

  logic                    d1_valid_q;
  logic                    d1_read_q;
  logic [2:0]              d1_operation_q;
  logic [INDEX_W-1:0]      d1_index_q;
  logic                    d1_way_q;
  logic [REQUESTER_W-1:0]  d1_requester_q;
  logic [1:0]              d1_pipe_q;
  logic [TXN_W-1:0]        d1_transaction_q;
  logic [TRANSACTIONS-1:0] match;
  logic [TRANSACTIONS-1:0] match_evict;

  logic [63:0]             read_data;
  logic [63:0]             bank_data_q;
  logic                    d2_valid_q;
  logic                    d2_bypass_q;
  logic [2:0]              d2_operation_q;
  logic [INDEX_W-1:0]      d2_index_q;
  logic                    d2_way_q;
  logic [REQUESTER_W-1:0]  d2_requester_q;
  logic [1:0]              d2_pipe_q;
  logic [TXN_W-1:0]        d2_transaction_q;
  logic                    d2_busy_q;
  logic                    d2_evict_q;

  logic                    previous_allocate_q;
  logic                    previous_evict_q;
  logic [INDEX_W-1:0]      previous_index_q;

  logic [63:0]             word;
  entry_t [1:0]            entries;
  logic [1:0]              hit;
  logic                    hit_any;
  logic                    hit_way;
  entry_t                  target;
  logic                    key_busy;
  logic                    key_evicting;
  logic                    free_exists;
  logic                    free_way;
  logic [1:0]              allowed;
  logic [1:0][2:0]         count;
  logic                    victim_exists;
  logic                    victim_way;
  entry_t                  victim;
  logic [DIRECTORY_TAG_W-1:0] victim_tag;
  logic [PIPES-1:0]        victim_sharers;
  logic [PIPES-1:0]        victim_ways;
  logic [PIPES-1:0]        mask;
  entry_t                  fresh;
  entry_t                  changed;
  logic                    changed_way;
  logic                    modify;
  logic                    hold;
  logic                    forward;
  logic                    need;
  logic                    cleared;
  logic [63:0]             merged;

  logic [63:0]             merged_q;
  logic                    write_q;
  logic [WORD_W-1:0]       write_word_q;

  logic                    sram_enable;
  logic                    sram_write;
  logic [WORD_W-1:0]       sram_address;
  logic [63:0]             sram_write_data;

  logic                    push;
  logic [FILL_REQ_W-1:0]   push_data;
  logic                    pop;
  logic [1:0]              queue_valid_q;
  logic [FILL_REQ_W-1:0]   queue_second_q;

  // requests for this bank
  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      offered[k] = request_valid[k] & (request_index[k][1:0] == BANK);
    end
  end

  // A fill without room on the forward path is left out of the round robin. As the winner it would hold
  // the bank, and the update behind it, for as long as the fill port stalls.
  assign fills_counted = 3'(d1_valid_q & (d1_operation_q == OPERATION_FILL))
                       + 3'(d2_valid_q & (d2_operation_q == OPERATION_FILL))
                       + 3'(queue_valid_q[0]) + 3'(queue_valid_q[1]);
  assign fill_credit = fills_counted < 3'(FORWARD_DEPTH);

  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      able[k] = offered[k] & ((request_operation[k] != OPERATION_FILL) | fill_credit);
    end
  end

  // round robin among notices and among the other requesters
  always_comb begin
    notice_found = 1'b0;
    notice_choice = '0;
    for (int offset = 0; offset < PIPES; offset++) begin
      if (!notice_found && offered[NOTICE_REQUESTER + int'(2'(notice_pointer_q + 2'(offset)))]) begin
        notice_found = 1'b1;
        notice_choice = 2'(notice_pointer_q + 2'(offset));
      end
    end
  end

  always_comb begin
    logic [3:0] candidate;
    other_found = 1'b0;
    other_choice = '0;
    for (int offset = 0; offset < OTHERS; offset++) begin
      candidate = 4'(other_pointer_q) + 4'(offset);
      if (candidate >= 4'(OTHERS)) begin
        candidate = candidate - 4'(OTHERS);
      end
      if (!other_found && able[candidate]) begin
        other_found = 1'b1;
        other_choice = candidate[2:0];
      end
    end
  end

  // the write-back candidate lags one cycle behind the table, so it can name the one issued last cycle
  assign retire_offered = retire_valid & !(retire_issued_q & (retire_issued_transaction_q == retire_transaction));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      retire_issued_q <= 1'b0;
    end else begin
      retire_issued_q <= retire_issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (retire_issue) begin
      retire_issued_transaction_q <= retire_transaction;
    end
  end

  // write-backs first, then notices, then the rest
  always_comb begin
    winner_found = retire_offered | notice_found | other_found;
    winner_retire = retire_offered;
    winner_notice = !retire_offered & notice_found;
    if (winner_notice) begin
      winner_requester = REQUESTER_W'(NOTICE_REQUESTER) + REQUESTER_W'(notice_choice);
    end else begin
      winner_requester = REQUESTER_W'(other_choice);
    end

    if (winner_retire) begin
      winner_operation = OPERATION_RETIRE;
      winner_index = retire_index;
      winner_way = 1'b0;
    end else begin
      winner_operation = request_operation[winner_requester];
      winner_index = request_index[winner_requester];
      winner_way = request_way[winner_requester];
    end

    if (winner_notice) begin
      winner_pipe = notice_choice;
    end else begin
      winner_pipe = other_choice[1:0];
    end
    winner_word = winner_index[9:2];
  end

  // an operation on the word of the one issued last cycle skips the read and takes that one's merged
  // result in d2. any other operation reads once the port is free and no operation on its word is in d2
  assign bypass = d1_valid_q & (winner_word == d1_index_q[9:2]);
  assign port_free = !write_q;
  assign word_busy = d2_valid_q & (winner_word == d2_index_q[9:2]);

  assign go = winner_found & !initializing & (bypass | (port_free & !word_busy));
  assign read = go & !bypass;

  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      issue[k] = go & !winner_retire & (winner_requester == REQUESTER_W'(k));
    end
  end
  assign retire_issue = go & winner_retire;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      notice_pointer_q <= '0;
      other_pointer_q <= '0;
    end else if (go & !winner_retire) begin
      if (winner_notice) begin
        notice_pointer_q <= notice_choice + 2'd1;
      end else if (other_choice == 3'(OTHERS - 1)) begin
        other_pointer_q <= '0;
      end else begin
        other_pointer_q <= other_choice + 3'd1;
      end
    end
  end

  // sram port, clearing ahead of the write-back ahead of a new read
  assign sram_enable = initializing | write_q | read;
  assign sram_write = initializing | write_q;
  assign sram_address = initializing ? clear_word : (write_q ? write_word_q : winner_word);
  assign sram_write_data = initializing ? '0 : merged_q;

  kcd_sram_directory u_sram (
    .clk        (clk_core),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  // d1 read
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      d1_valid_q <= 1'b0;
    end else begin
      d1_valid_q <= go;
    end
  end

  always_ff @(posedge clk_core) begin
    if (go) begin
      d1_read_q <= !bypass;
      d1_operation_q <= winner_operation;
      d1_index_q <= winner_index;
      d1_way_q <= winner_way;
      d1_requester_q <= winner_requester;
      d1_pipe_q <= winner_pipe;
      d1_transaction_q <= retire_transaction;
    end
  end

  // transactions in flight for the key
  always_comb begin
    for (int t = 0; t < TRANSACTIONS; t++) begin
      match[t] = (transaction_kind[t] != KIND_IDLE) & (transaction_index[t] == d1_index_q);
      match_evict[t] = match[t] & (transaction_kind[t] == KIND_EVICT);
    end
  end

  always_ff @(posedge clk_core) begin
    if (d1_valid_q & d1_read_q) begin
      bank_data_q <= read_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      d2_valid_q <= 1'b0;
    end else begin
      d2_valid_q <= d1_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (d1_valid_q) begin
      d2_bypass_q <= !d1_read_q;
      d2_operation_q <= d1_operation_q;
      d2_index_q <= d1_index_q;
      d2_way_q <= d1_way_q;
      d2_requester_q <= d1_requester_q;
      d2_pipe_q <= d1_pipe_q;
      d2_transaction_q <= d1_transaction_q;
      d2_busy_q <= |match;
      d2_evict_q <= |match_evict;
    end
  end

  // d2 compare and merge
  assign word = d2_bypass_q ? merged_q : bank_data_q;
  assign entries = word;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      hit[w] = entries[w].valid & (entries[w].tag == d2_index_q[INDEX_W-1:DIRECTORY_TAG_LSB]);
      allowed[w] = (entries[w].state == STATE_STABLE) & (entries[w].pending == '0);
      count[w] = 3'(entries[w].sharers[0]) + 3'(entries[w].sharers[1])
               + 3'(entries[w].sharers[2]) + 3'(entries[w].sharers[3]);
    end
  end

  assign hit_any = |hit;
  assign hit_way = hit[1];
  assign target = entries[hit_way];

  assign key_busy = d2_busy_q | (previous_allocate_q & (previous_index_q == d2_index_q));
  assign key_evicting = d2_evict_q | (previous_allocate_q & previous_evict_q & (previous_index_q == d2_index_q));

  assign free_exists = !entries[0].valid | !entries[1].valid;
  assign free_way = entries[0].valid;

  assign victim_exists = |allowed;
  assign victim_way = allowed[1] & (!allowed[0] | (count[1] < count[0]));
  assign victim = victim_way ? entries[1] : entries[0];
  assign victim_tag = victim.tag;
  assign victim_sharers = victim.sharers;
  assign victim_ways = victim.ways;

  assign mask = PIPES'(1) << d2_pipe_q;

  always_comb begin
    fresh = '0;
    fresh.valid = 1'b1;
    fresh.state = STATE_STABLE;
    fresh.tag = d2_index_q[INDEX_W-1:DIRECTORY_TAG_LSB];
    fresh.sharers = mask;
    fresh.ways = d2_way_q ? mask : '0;
    fresh.pending = mask;
  end

  always_comb begin
    changed = target;
    changed_way = hit_way;
    modify = 1'b0;
    hold = 1'b0;
    forward = 1'b0;
    need = 1'b0;
    cleared = 1'b0;
    allocate_evict = 1'b0;
    allocate_index = d2_index_q;
    allocate_sharers = target.sharers;
    allocate_ways = target.ways;

    case (d2_operation_q)
      OPERATION_FILL: begin
        allocate_evict = 1'b1;
        allocate_index = {victim_tag, d2_index_q[DIRECTORY_TAG_LSB-1:0]};
        allocate_sharers = victim_sharers;
        allocate_ways = victim_ways;
        if (hit_any) begin
          // a fill that meets an update waits for its retirement and then reads memory
          if (target.state == STATE_UPDATING) begin
            hold = 1'b1;
          end else begin
            changed.sharers = target.sharers | mask;
            changed.ways = (target.ways & ~mask) | (d2_way_q ? mask : '0);
            changed.pending = target.pending | mask;
            modify = 1'b1;
            forward = 1'b1;
          end
        end else if (key_evicting) begin
          hold = 1'b1;
        end else if (free_exists) begin
          changed = fresh;
          changed_way = free_way;
          modify = 1'b1;
          forward = 1'b1;
        end else if (!victim_exists) begin
          hold = 1'b1;
        end else begin
          changed = fresh;
          changed_way = victim_way;
          need = victim_sharers != '0;
          modify = !need | granted;
          forward = !need | granted;
          hold = need & !granted;
        end
      end

      OPERATION_DROP: begin
        if (hit_any & ((target.sharers & mask) != '0) & (target.ways[d2_pipe_q] == d2_way_q)) begin
          changed.sharers = target.sharers & ~mask;
          changed.ways = target.ways & ~mask;
          modify = 1'b1;
        end
      end

      OPERATION_NOTICE: begin
        if (hit_any & target.pending[d2_pipe_q]) begin
          changed.pending = target.pending & ~mask;
          modify = 1'b1;
          cleared = 1'b1;
        end
      end

      OPERATION_UPDATE: begin
        if (key_busy) begin
          hold = 1'b1;
        end else if (hit_any & (target.sharers != '0)) begin
          need = 1'b1;
          changed.state = STATE_UPDATING;
          changed.transaction = granted_transaction;
          modify = granted;
          hold = !granted;
        end
      end

      OPERATION_RETIRE: begin
        changed.state = STATE_STABLE;
        changed.transaction = '0;
        changed.sharers = '0;
        changed.ways = '0;
        modify = hit_any;
      end

      default: begin
      end
    endcase
  end

  always_comb begin
    // two fixed halves, because yosys read a variable part-select on the left as a no-op
    merged = word;
    if (modify & !changed_way) begin
      merged[31:0] = changed;
    end
    if (modify & changed_way) begin
      merged[63:32] = changed;
    end
  end

  assign may_allocate = d2_valid_q & ((d2_operation_q == OPERATION_FILL) | (d2_operation_q == OPERATION_UPDATE));
  assign allocate = d2_valid_q & need;

  assign result_valid = d2_valid_q & ((d2_operation_q == OPERATION_FILL) | (d2_operation_q == OPERATION_UPDATE));
  assign result_requester = d2_requester_q;
  assign result_hold = hold;
  assign result_retry = need & !granted & any_free;
  assign pending_cleared = d2_valid_q & cleared;

  assign retire_done = d2_valid_q & (d2_operation_q == OPERATION_RETIRE);
  assign retire_done_transaction = d2_transaction_q;

  // d3 write-back and bypass
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_q <= 1'b0;
      previous_allocate_q <= 1'b0;
    end else begin
      write_q <= d2_valid_q & modify;
      previous_allocate_q <= d2_valid_q & need & granted;
    end
  end

  always_ff @(posedge clk_core) begin
    if (d2_valid_q) begin
      merged_q <= merged;
      write_word_q <= d2_index_q[9:2];
      previous_evict_q <= d2_operation_q == OPERATION_FILL;
      previous_index_q <= allocate_index;
    end
  end

  // forwarded fills
  assign push = d2_valid_q & forward;
  assign push_data = {miss_key[d2_pipe_q], d2_pipe_q, miss_slot[d2_pipe_q], miss_generation[d2_pipe_q]};
  assign pop = queue_valid_q[0] & fwd_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_valid_q <= '0;
    end else if (pop) begin
      queue_valid_q <= {queue_valid_q[1] & push, queue_valid_q[1] | push};
    end else if (push) begin
      queue_valid_q <= {queue_valid_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop ? (queue_valid_q[1] | push) : (push & !queue_valid_q[0])) begin
      fwd_data <= (pop & queue_valid_q[1]) ? queue_second_q : push_data;
    end
    if (push & (pop ? queue_valid_q[1] : queue_valid_q[0])) begin
      queue_second_q <= push_data;
    end
  end

  assign fwd_valid = queue_valid_q[0];

  retire_hits_updating_entry: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    retire_done |-> hit_any & (target.state == STATE_UPDATING) & (target.transaction == d2_transaction_q));
  retire_reaches_d2: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    $past(retire_issue, 2) |-> retire_done);
  write_back_not_displaced: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    write_q |-> !read & !initializing);
  fill_key_in_one_place: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    d2_valid_q & (d2_operation_q == OPERATION_FILL) & hit_any |-> !key_evicting);
  update_finds_stable_entry: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    d2_valid_q & (d2_operation_q == OPERATION_UPDATE) & !key_busy & hit_any |-> target.state == STATE_STABLE);
  forward_queue_bounded: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    push & !pop |-> !queue_valid_q[1]);

endmodule
