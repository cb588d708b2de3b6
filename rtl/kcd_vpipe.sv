module kcd_vpipe
  import kcd_pkg::*;
#(
  parameter int FILLS = 11
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // requests from the west pins, already qualified by the top's ready copy
  input  logic                req_valid,
  input  logic [REQ_W-1:0]    req_data,
  output logic                req_ready,

  output logic                verdict_valid,
  output logic [VERDICT_W-1:0] verdict_data,

  // misses and fill-done notices to the directory
  output logic                miss_valid,
  input  logic                miss_ready,
  output logic [MISS_W-1:0]   miss_data,
  output logic                done_valid,
  input  logic                done_ready,
  output logic [INDEX_W-1:0]  done_index,

  // fill returns from dma or the directory
  input  logic                ret_valid,
  input  logic [RET_W-1:0]    ret_data,

  // invalidations and acknowledgments
  input  logic                inv_valid,
  input  logic [INDEX_W-1:0]  inv_index,
  input  logic                inv_way,
  input  logic                inv_evict,
  input  logic [TXN_W-1:0]    inv_txn,
  output logic                ack_valid,
  output logic [TXN_W-1:0]    ack_txn,

  // event pulses for the counters
  output logic                event_hit,
  output logic                event_miss,
  output logic                event_fill,
  output logic                event_replay,
  output logic                event_drop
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

  localparam int ENTRY_W = $clog2(FILLS);

  // ready needs six free entries in both tables: up to five requests can be inside and without
  // an entry (s2, s1, s0 or the skid head, and two let in by the ready flop and the top's copy)
  // when the count is taken, and a sixth arrives after ready rises
  localparam int HEADROOM = 6;

  logic                  inv_q_valid;
  logic [INDEX_W-1:0]    inv_q_index;
  logic                  inv_q_way;
  logic                  inv_q_evict;
  logic [TXN_W-1:0]      inv_q_txn;

  logic                  room_fill;
  logic                  room_queue;
  logic                  head_valid;
  logic [REQ_W-1:0]      head_data;
  logic                  new_slot;
  logic                  replay_take;

  logic [SET_W-1:0]      ram_address;
  logic [1:0]            tag_enable;
  logic [1:0]            tag_write;
  logic [1:0]            context_enable;
  logic [1:0]            context_write;
  logic [TAG_WORD_W-1:0] tag_read0;
  logic [TAG_WORD_W-1:0] tag_read1;
  logic [CTX_W-1:0]      context_read0;
  logic [CTX_W-1:0]      context_read1;

  logic                  install_valid;
  logic                  install_stale;
  logic [ENTRY_W-1:0]    install_entry;
  logic [SET_W-1:0]      install_set;
  logic                  install_way;
  logic [TAG_WORD_W-1:0] install_tag;
  logic [CTX_W-1:0]      install_context;
  logic                  install_fire;
  logic [1:0]            valid_set;
  logic [1:0]            fresh_valid_set;
  logic [1:0]            valid_clear;
  logic                  mark_replay;
  logic                  mark_valid;
  logic [ENTRY_W-1:0]    mark_entry;

  logic                  pick_valid;
  logic [ENTRY_W-1:0]    pick_entry;
  logic [SET_W-1:0]      pick_set;
  logic [REQ_W-1:0]      pick_data;
  logic                  pick_force;
  logic                  pick_force_way;

  logic [INDEX_W-1:0]    s1_index;
  logic                  s2_valid;
  logic                  s2_replay;
  logic [ENTRY_W-1:0]    s2_entry;
  logic [REQ_W-1:0]      s2_request;
  logic                  s2_hit;
  logic                  s2_way;
  logic [CTX_W-1:0]      s2_context;
  logic [ACCESS_W-1:0]   s2_access;
  logic                  s2_no_context;
  logic [TAG_W-1:0]      s2_tag0;
  logic [TAG_W-1:0]      s2_tag1;
  logic [1:0]            s2_way_valid;
  logic                  s2_repl;
  logic                  s2_same_index;
  logic                  s2_same_set;
  logic                  s2_raced;
  logic                  s2_join;
  logic [ENTRY_W-1:0]    s2_join_entry;
  logic [1:0]            s2_held;

  logic                  fill_free;
  logic [ENTRY_W-1:0]    fill_entry;
  logic                  fill_freed;
  logic                  fill_freed_stale;
  logic [FILLS-1:0]      fill_waiting;
  logic                  alloc_valid;
  logic                  alloc_way;
  logic                  alloc_victim_valid;
  logic [INDEX_W-1:0]    alloc_victim_index;

  logic                  queue_free;
  logic [ENTRY_W-1:0]    queue_entry;
  logic                  queue_write;
  logic                  update_valid;
  logic [ENTRY_W-1:0]    update_entry;
  logic                  update_ready;
  logic                  update_wait_set;
  logic                  update_wait_free;
  logic [ENTRY_W-1:0]    update_fill;
  logic                  release_valid;

  logic                  victim_clear;
  logic                  victim_way;
  logic                  repl_write;
  logic                  repl_way;
  logic                  unused_test;

  assign scan_out = '0;
  assign unused_test = ^{test_mode, scan_in};

  // invalidation register and acknowledgment
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      inv_q_valid <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      inv_q_valid <= inv_valid;
      ack_valid <= inv_q_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    inv_q_index <= inv_index;
    inv_q_way <= inv_way;
    inv_q_evict <= inv_evict;
    inv_q_txn <= inv_txn;
    ack_txn <= inv_q_txn;
  end

  // ingress
  kcd_vpipe_ingress u_ingress (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .room       (room_fill & room_queue),
    .new_slot   (new_slot),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // tag and context arrays
  kcd_sram_tag u_tag_ram0 (
    .clk        (clk_core),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (ram_address),
    .write_data (install_tag),
    .read_data  (tag_read0)
  );

  kcd_sram_tag u_tag_ram1 (
    .clk        (clk_core),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (ram_address),
    .write_data (install_tag),
    .read_data  (tag_read1)
  );

  kcd_vpipe_tag_we u_tag_we (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .install_valid (install_valid),
    .install_set   (install_set),
    .install_way   (install_way),
    .inv_valid     (inv_q_valid),
    .inv_set       (inv_q_index[SET_W-1:0]),
    .tag_write     (tag_write),
    .valid_set     (valid_set),
    .valid_clear   (valid_clear),
    .mark_replay   (mark_replay)
  );

  // a stale install writes both arrays but leaves the way invalid
  assign fresh_valid_set = valid_set & {2{~install_stale}};

  kcd_sram_context u_context_ram0 (
    .clk        (clk_core),
    .enable     (context_enable[0]),
    .write      (context_write[0]),
    .address    (ram_address),
    .write_data (install_context),
    .read_data  (context_read0)
  );

  kcd_sram_context u_context_ram1 (
    .clk        (clk_core),
    .enable     (context_enable[1]),
    .write      (context_write[1]),
    .address    (ram_address),
    .write_data (install_context),
    .read_data  (context_read1)
  );

  // slot, s1 compare and s2 register
  kcd_vpipe_lookup #(
    .ENTRY_W (ENTRY_W)
  ) u_lookup (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .install_valid  (install_valid),
    .install_set    (install_set),
    .install_way    (install_way),
    .replay_valid   (pick_valid),
    .replay_set     (pick_set),
    .replay_entry   (pick_entry),
    .replay_data    (pick_data),
    .force_hit      (pick_force),
    .force_way      (pick_force_way),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .replay_take    (replay_take),
    .new_slot       (new_slot),
    .ram_address    (ram_address),
    .tag_enable     (tag_enable),
    .context_enable (context_enable),
    .context_write  (context_write),
    .tag_read0      (tag_read0),
    .tag_read1      (tag_read1),
    .context_read0  (context_read0),
    .context_read1  (context_read1),
    .valid_set      (fresh_valid_set),
    .valid_clear    (valid_clear),
    .inv_valid      (inv_q_valid),
    .inv_set        (inv_q_index[SET_W-1:0]),
    .inv_way        (inv_q_way),
    .victim_clear   (victim_clear),
    .victim_way     (victim_way),
    .repl_write     (repl_write),
    .repl_way       (repl_way),
    .s1_index       (s1_index),
    .s2_valid       (s2_valid),
    .s2_replay      (s2_replay),
    .s2_entry       (s2_entry),
    .s2_request     (s2_request),
    .s2_hit         (s2_hit),
    .s2_way         (s2_way),
    .s2_context     (s2_context),
    .s2_access      (s2_access),
    .s2_no_context  (s2_no_context),
    .s2_tag0        (s2_tag0),
    .s2_tag1        (s2_tag1),
    .s2_way_valid   (s2_way_valid),
    .s2_repl        (s2_repl),
    .s2_same_index  (s2_same_index),
    .s2_same_set    (s2_same_set),
    .s2_raced       (s2_raced),
    .event_replay   (event_replay)
  );

  // hit, miss or wait
  kcd_vpipe_resolve #(
    .ENTRY_W (ENTRY_W)
  ) u_resolve (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .s2_valid           (s2_valid),
    .s2_replay          (s2_replay),
    .s2_entry           (s2_entry),
    .s2_set             (s2_request[REQ_KEY_LSB +: SET_W]),
    .s2_hit             (s2_hit),
    .s2_way             (s2_way),
    .s2_tag0            (s2_tag0),
    .s2_tag1            (s2_tag1),
    .s2_way_valid       (s2_way_valid),
    .s2_repl            (s2_repl),
    .s2_same_index      (s2_same_index),
    .s2_same_set        (s2_same_set),
    .s2_raced           (s2_raced),
    .s2_join            (s2_join),
    .s2_join_entry      (s2_join_entry),
    .s2_held            (s2_held),
    .fill_free          (fill_free),
    .fill_entry         (fill_entry),
    .fill_freed         (fill_freed),
    .alloc_valid        (alloc_valid),
    .alloc_way          (alloc_way),
    .alloc_victim_valid (alloc_victim_valid),
    .alloc_victim_index (alloc_victim_index),
    .queue_free         (queue_free),
    .queue_entry        (queue_entry),
    .queue_write        (queue_write),
    .update_valid       (update_valid),
    .update_entry       (update_entry),
    .update_ready       (update_ready),
    .update_wait_set    (update_wait_set),
    .update_wait_free   (update_wait_free),
    .update_fill        (update_fill),
    .release_valid      (release_valid),
    .victim_clear       (victim_clear),
    .victim_way         (victim_way),
    .repl_write         (repl_write),
    .repl_way           (repl_way),
    .event_hit          (event_hit),
    .event_miss         (event_miss)
  );

  // fill table, misses, notices and returns
  kcd_vpipe_fill #(
    .FILLS    (FILLS),
    .ENTRY_W  (ENTRY_W),
    .HEADROOM (HEADROOM)
  ) u_fill (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_key          (s2_request[REQ_KEY_LSB +: KEY_W]),
    .alloc_way          (alloc_way),
    .alloc_victim_valid (alloc_victim_valid),
    .alloc_victim_index (alloc_victim_index),
    .free_any           (fill_free),
    .free_entry         (fill_entry),
    .room               (room_fill),
    .freed              (fill_freed),
    .freed_stale        (fill_freed_stale),
    .s1_index           (s1_index),
    .s2_join            (s2_join),
    .s2_join_entry      (s2_join_entry),
    .s2_held            (s2_held),
    .replay_waiting     (fill_waiting),
    .miss_valid         (miss_valid),
    .miss_ready         (miss_ready),
    .miss_data          (miss_data),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_index         (done_index),
    .ret_valid          (ret_valid),
    .ret_data           (ret_data),
    .inv_valid          (inv_q_valid),
    .inv_index          (inv_q_index),
    .inv_evict          (inv_q_evict),
    .install_valid      (install_valid),
    .install_stale      (install_stale),
    .install_entry      (install_entry),
    .install_set        (install_set),
    .install_way        (install_way),
    .install_tag        (install_tag),
    .install_context    (install_context),
    .mark_replay        (mark_replay),
    .install_fire       (install_fire),
    .mark_valid         (mark_valid),
    .mark_entry         (mark_entry),
    .event_fill         (event_fill),
    .event_drop         (event_drop)
  );

  // replay queue
  kcd_vpipe_replay #(
    .FILLS    (FILLS),
    .ENTRY_W  (ENTRY_W),
    .HEADROOM (HEADROOM)
  ) u_replay (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .write            (queue_write),
    .write_data       (s2_request),
    .free_any         (queue_free),
    .free_entry       (queue_entry),
    .room             (room_queue),
    .update_valid     (update_valid),
    .update_entry     (update_entry),
    .update_ready     (update_ready),
    .update_wait_set  (update_wait_set),
    .update_wait_free (update_wait_free),
    .update_fill      (update_fill),
    .release_valid    (release_valid),
    .release_entry    (s2_entry),
    .install_fire     (install_fire),
    .install_stale    (install_stale),
    .install_entry    (install_entry),
    .install_set      (install_set),
    .install_way      (install_way),
    .fill_freed       (fill_freed),
    .fill_freed_stale (fill_freed_stale),
    .mark_valid       (mark_valid),
    .mark_entry       (mark_entry),
    .fill_waiting     (fill_waiting),
    .take             (replay_take),
    .pick_valid       (pick_valid),
    .pick_entry       (pick_entry),
    .pick_set         (pick_set),
    .pick_data        (pick_data),
    .pick_force       (pick_force),
    .pick_force_way   (pick_force_way)
  );

  // s3 checks and s4 verdict
  kcd_vpipe_check u_check (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .hit_valid      (s2_valid & s2_hit),
    .request        (s2_request),
    .cached_context (s2_context),
    .granted        (s2_access),
    .no_context     (s2_no_context),
    .verdict_valid  (verdict_valid),
    .verdict_data   (verdict_data)
  );

  one_ack_per_invalidation: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    ack_valid == $past(inv_valid, 2) && (!ack_valid || ack_txn == $past(inv_txn, 2)));


endmodule
