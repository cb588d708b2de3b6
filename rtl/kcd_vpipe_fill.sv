module kcd_vpipe_fill
  import kcd_pkg::*;
#(
  parameter int FILLS = 11,
  parameter int ENTRY_W = 4,
  parameter int HEADROOM = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // allocation by the s2 decision
  input  logic                  alloc_valid,
  input  logic [KEY_W-1:0]      alloc_key,
  input  logic                  alloc_way,
  input  logic                  alloc_victim_valid,
  input  logic [INDEX_W-1:0]    alloc_victim_index,
  output logic                  free_any,
  output logic [ENTRY_W-1:0]    free_entry,
  output logic                  room,
  output logic                  freed,
  output logic                  freed_stale,

  // search for the lookup in s1, registered for s2
  input  logic [INDEX_W-1:0]    s1_index,
  output logic                  s2_join,
  output logic [ENTRY_W-1:0]    s2_join_entry,
  output logic [1:0]            s2_held,

  // fills that a replay entry waits on
  input  logic [FILLS-1:0]      replay_waiting,

  // misses and notices to the directory
  output logic                  miss_valid,
  input  logic                  miss_ready,
  output logic [MISS_W-1:0]     miss_data,
  output logic                  done_valid,
  input  logic                  done_ready,
  output logic [INDEX_W-1:0]    done_index,

  input  logic                  ret_valid,
  input  logic [RET_W-1:0]      ret_data,

  input  logic                  inv_valid,
  input  logic [INDEX_W-1:0]    inv_index,
  input  logic                  inv_evict,

  // install register, which always takes the next slot
  output logic                  install_valid,
  output logic                  install_stale,
  output logic [ENTRY_W-1:0]    install_entry,
  output logic [SET_W-1:0]      install_set,
  output logic                  install_way,
  output logic [TAG_WORD_W-1:0] install_tag,
  output logic [CTX_W-1:0]      install_context,
  input  logic                  mark_replay,
  output logic                  install_fire,
  output logic                  mark_valid,
  output logic [ENTRY_W-1:0]    mark_entry,

  output logic                  event_fill,
  output logic                  event_drop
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

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] ISSUE = 3'd1;
  localparam logic [2:0] SEND = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] NOTICE = 3'd4;
  localparam logic [2:0] SENT = 3'd5;
  localparam int COUNT_W = $clog2(FILLS + 1);
  localparam int WORD_W = TAG_WORD_NO_CONTEXT_BIT + 1;

  logic [2:0]           state [FILLS];
  logic                 marked [FILLS];
  logic                 generation [FILLS];
  logic                 victim_valid [FILLS];
  logic [KEY_W-1:0]     key [FILLS];
  logic                 way [FILLS];
  logic [INDEX_W-1:0]   victim_index [FILLS];

  logic [FILLS-1:0]     free_vector;
  logic [FILLS-1:0]     issue_vector;
  logic [FILLS-1:0]     notice_vector;
  logic [FILLS-1:0]     holding;
  logic [FILLS-1:0]     index_match;
  logic [FILLS-1:0]     set_match;
  logic [FILLS-1:0]     way_vector;
  logic [FILLS-1:0]     mark_now;
  logic [FILLS-1:0]     first_mark;
  logic [FILLS-1:0]     wanted;
  logic [COUNT_W-1:0]   free_count;
  logic [ENTRY_W-1:0]   join_entry;

  logic                 ret_q_valid;
  logic [RET_W-1:0]     ret_q;
  logic [SLOT_W-1:0]    ret_slot;
  logic [ENTRY_W-1:0]   ret_entry;
  logic                 ret_known;
  logic                 ret_match;
  logic                 ret_cancel;
  logic                 drop_now;
  logic                 cancel_install;
  logic                 cancel_drop;
  logic                 drop_pending;
  logic [WORD_W-1:0]    install_word;
  logic                 ret_clk;
  logic                 install_clk;

  logic                 notice_waiting;
  logic                 miss_open;
  logic                 miss_load;
  logic                 miss_accept;
  logic [ENTRY_W-1:0]   miss_entry;
  logic                 issue_found;
  logic [ENTRY_W-1:0]   issue_pick;
  logic [ENTRY_W-1:0]   issue_pointer;

  logic                 done_open;
  logic                 done_load;
  logic                 done_accept;
  logic [ENTRY_W-1:0]   done_entry;
  logic                 notice_found;
  logic [ENTRY_W-1:0]   notice_pick;
  logic [ENTRY_W-1:0]   notice_pointer;

  // entry status
  for (genvar e = 0; e < FILLS; e++) begin : g_status
    logic issued;

    assign issued = state[e] == SEND || state[e] == WAIT;
    assign free_vector[e] = state[e] == FREE;
    assign issue_vector[e] = state[e] == ISSUE;
    assign notice_vector[e] = state[e] == NOTICE;
    assign holding[e] = state[e] == ISSUE || issued || ((state[e] == NOTICE || state[e] == SENT) && marked[e]);
    assign way_vector[e] = way[e];
    assign index_match[e] = holding[e] && key[e][INDEX_W-1:0] == s1_index;
    assign set_match[e] = holding[e] && key[e][SET_W-1:0] == s1_index[SET_W-1:0];
    // an eviction changes no context, so only an update invalidation sends the fill again
    assign mark_now[e] = inv_valid && !inv_evict && issued && key[e][INDEX_W-1:0] == inv_index;
    assign first_mark[e] = !marked[e] && (mark_now[e] || (cancel_install && install_entry == ENTRY_W'(e)));

    // a request in s1 or s2 can still join the entry, so it counts as waiting
    assign wanted[e] = replay_waiting[e] || index_match[e] || (s2_join && s2_join_entry == ENTRY_W'(e));
  end

  // An update mark and a cancelled install can meet in one cycle. Only the lower entry is passed on,
  // and the waiters of the other one wait for its reissue.
  kcd_vpipe_first #(
    .N (FILLS),
    .W (ENTRY_W)
  ) u_mark (
    .request (first_mark),
    .found   (mark_valid),
    .index   (mark_entry)
  );

  // free entries
  kcd_vpipe_first #(
    .N (FILLS),
    .W (ENTRY_W)
  ) u_free (
    .request (free_vector),
    .found   (free_any),
    .index   (free_entry)
  );

  always_comb begin
    free_count = '0;
    for (int e = 0; e < FILLS; e++) begin
      free_count = free_count + COUNT_W'(free_vector[e]);
    end
  end

  assign room = free_count >= COUNT_W'(HEADROOM);

  // search for the request in s1
  always_comb begin
    join_entry = '0;
    for (int e = 0; e < FILLS; e++) begin
      if (index_match[e]) begin
        join_entry = join_entry | ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_join <= |index_match;
    s2_join_entry <= join_entry;
    s2_held <= {|(set_match & way_vector), |(set_match & ~way_vector)};
  end

  // fill returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_q_valid <= 1'b0;
    end else begin
      ret_q_valid <= ret_valid;
    end
  end

  kcd_clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (ret_valid),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_q <= ret_data;
  end

  assign ret_slot = ret_q[RET_SLOT_LSB +: SLOT_W];
  assign ret_entry = ret_slot[ENTRY_W-1:0];
  assign ret_known = ret_slot < SLOT_W'(FILLS);
  assign ret_match = ret_q_valid && ret_known && state[ret_entry] == WAIT
                  && generation[ret_entry] == ret_q[RET_GEN_BIT];

  // A return to a marked fill still goes through the install register as a stale install, which is
  // written without its valid bit, so that the lookups that waited before the mark can read it. It
  // is counted as a dropped return.
  assign ret_cancel = marked[ret_entry] | mark_now[ret_entry];
  assign drop_now = ret_q_valid & ~(ret_match & ~ret_cancel);

  // install register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid <= 1'b0;
    end else begin
      install_valid <= ret_match;
    end
  end

  kcd_clock_gate u_install_gate (
    .clk         (clk),
    .enable      (ret_match),
    .test_enable (scan_en),
    .gated_clk   (install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_stale <= ret_cancel;
    install_entry <= ret_entry;
    install_set <= key[ret_entry][SET_W-1:0];
    install_way <= way[ret_entry];
    install_word[TAG_W-1:0] <= key[ret_entry][INDEX_W-1:SET_W];
    install_word[TAG_WORD_ACCESS_LSB +: ACCESS_W] <= ret_q[RET_ACCESS_LSB +: ACCESS_W];
    install_word[TAG_WORD_NO_CONTEXT_BIT] <= ret_q[RET_STATUS_LSB +: STATUS_W] != FILL_OK;
    install_context <= ret_q[RET_CTX_LSB +: CTX_W];
  end

  assign install_tag = TAG_WORD_W'(install_word);
  assign install_fire = install_valid & ~mark_replay;
  assign cancel_install = install_valid & mark_replay;
  assign cancel_drop = cancel_install & ~install_stale;

  // events, with a second drop in one cycle carried to the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_fill <= 1'b0;
      event_drop <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      event_fill <= install_fire & ~install_stale;
      event_drop <= drop_now | cancel_drop | drop_pending;
      drop_pending <= (drop_now & cancel_drop) | (drop_now & drop_pending) | (cancel_drop & drop_pending);
    end
  end

  // miss port
  kcd_vpipe_rotate #(
    .N (FILLS),
    .W (ENTRY_W)
  ) u_issue_pick (
    .request (issue_vector),
    .pointer (issue_pointer),
    .found   (issue_found),
    .index   (issue_pick)
  );

  // a miss waits behind every notice, so the directory never sees a notice after a later fill of its key
  assign notice_waiting = done_valid | notice_found;
  assign miss_open = ~miss_valid | miss_ready;
  assign miss_load = miss_open & issue_found & ~notice_waiting;
  assign miss_accept = miss_valid & miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      issue_pointer <= '0;
    end else begin
      if (miss_open) begin
        miss_valid <= issue_found & ~notice_waiting;
      end
      if (miss_load) begin
        issue_pointer <= (issue_pick == ENTRY_W'(FILLS - 1)) ? '0 : issue_pick + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_load) begin
      miss_entry <= issue_pick;
      miss_data[MISS_KEY_LSB +: KEY_W] <= key[issue_pick];
      miss_data[MISS_SLOT_LSB +: SLOT_W] <= SLOT_W'(issue_pick);
      miss_data[MISS_GEN_BIT] <= generation[issue_pick];
      miss_data[MISS_WAY_BIT] <= way[issue_pick];
      miss_data[MISS_VICTIM_BIT] <= victim_valid[issue_pick];
      miss_data[MISS_VICTIM_LSB +: INDEX_W] <= victim_index[issue_pick];
    end
  end

  // fill-done notices
  kcd_vpipe_rotate #(
    .N (FILLS),
    .W (ENTRY_W)
  ) u_notice_pick (
    .request (notice_vector),
    .pointer (notice_pointer),
    .found   (notice_found),
    .index   (notice_pick)
  );

  assign done_open = ~done_valid | done_ready;
  assign done_load = done_open & notice_found;
  assign done_accept = done_valid & done_ready;
  assign freed = done_accept & ~(marked[done_entry] & wanted[done_entry]);
  assign freed_stale = done_accept & marked[done_entry] & ~wanted[done_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      notice_pointer <= '0;
    end else begin
      if (done_open) begin
        done_valid <= notice_found;
      end
      if (done_load) begin
        notice_pointer <= (notice_pick == ENTRY_W'(FILLS - 1)) ? '0 : notice_pick + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_load) begin
      done_entry <= notice_pick;
      done_index <= key[notice_pick][INDEX_W-1:0];
    end
  end

  // entries
  for (genvar e = 0; e < FILLS; e++) begin : g_entry
    logic               allocate;
    logic               entry_clk;
    logic [KEY_W-1:0]   stored_key;
    logic               stored_way;
    logic [INDEX_W-1:0] stored_victim;

    assign allocate = alloc_valid && free_entry == ENTRY_W'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e] <= FREE;
        marked[e] <= 1'b0;
        generation[e] <= 1'b0;
        victim_valid[e] <= 1'b0;
      end else begin
        if (allocate) begin
          state[e] <= ISSUE;
          generation[e] <= ~generation[e];
          victim_valid[e] <= alloc_victim_valid;
          marked[e] <= 1'b0;
        end
        if (miss_load && issue_pick == ENTRY_W'(e)) begin
          state[e] <= SEND;
        end
        if (miss_accept && miss_entry == ENTRY_W'(e)) begin
          state[e] <= WAIT;
        end
        if (ret_match && ret_entry == ENTRY_W'(e)) begin
          state[e] <= NOTICE;
        end
        if (done_load && notice_pick == ENTRY_W'(e)) begin
          state[e] <= SENT;
        end
        // a fill marked for replay goes out again, with the next generation and no victim, while a request
        // waits on it
        if (done_accept && done_entry == ENTRY_W'(e)) begin
          if (marked[e] && wanted[e]) begin
            state[e] <= ISSUE;
            generation[e] <= ~generation[e];
            victim_valid[e] <= 1'b0;
            marked[e] <= 1'b0;
          end else begin
            state[e] <= FREE;
          end
        end
        if (mark_now[e] || (cancel_install && install_entry == ENTRY_W'(e))) begin
          marked[e] <= 1'b1;
        end
      end
    end

    kcd_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_key <= alloc_key;
      stored_way <= alloc_way;
      stored_victim <= alloc_victim_index;
    end

    assign key[e] = stored_key;
    assign way[e] = stored_way;
    assign victim_index[e] = stored_victim;

    allocate_only_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !allocate || state[e] == FREE);

    // one issue at a time: a slot goes back to ISSUE only once its notice was accepted
    reissue_after_notice: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(state[e] == ISSUE && $past(state[e]) != ISSUE)
      || $past(state[e]) == FREE || ($past(state[e]) == SENT && $past(done_accept) && $past(done_entry) == ENTRY_W'(e)));

    for (genvar other = e + 1; other < FILLS; other++) begin : g_pair
      one_fill_per_key: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(holding[e] && holding[other] && key[e][INDEX_W-1:0] == key[other][INDEX_W-1:0]));
    end
  end

  miss_from_sending_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !miss_accept || state[miss_entry] == SEND);

  notice_from_sent_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !done_accept || state[done_entry] == SENT);

  drops_fit_one_carry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(drop_now && cancel_drop && drop_pending));

endmodule
