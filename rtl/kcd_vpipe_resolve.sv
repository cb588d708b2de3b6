module kcd_vpipe_resolve
  import kcd_pkg::*;
#(
  parameter int ENTRY_W = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // s2 lookup result
  input  logic               s2_valid,
  input  logic               s2_replay,
  input  logic [ENTRY_W-1:0] s2_entry,
  input  logic [SET_W-1:0]   s2_set,
  input  logic               s2_hit,
  input  logic               s2_way,
  input  logic [TAG_W-1:0]   s2_tag0,
  input  logic [TAG_W-1:0]   s2_tag1,
  input  logic [1:0]         s2_way_valid,
  input  logic               s2_repl,
  input  logic               s2_same_index,
  input  logic               s2_same_set,
  input  logic               s2_raced,
  input  logic               s2_join,
  input  logic [ENTRY_W-1:0] s2_join_entry,
  input  logic [1:0]         s2_held,
  input  logic               s2_join_lost,

  // fill table
  input  logic               fill_free,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic               fill_freed,
  input  logic               fill_freed_stale,
  output logic               alloc_valid,
  output logic               alloc_way,
  output logic               alloc_victim_valid,
  output logic [INDEX_W-1:0] alloc_victim_index,

  // replay queue
  input  logic               queue_free,
  input  logic [ENTRY_W-1:0] queue_entry,
  output logic               queue_write,
  output logic               update_valid,
  output logic [ENTRY_W-1:0] update_entry,
  output logic               update_ready,
  output logic               update_wait_set,
  output logic               update_wait_free,
  output logic [ENTRY_W-1:0] update_fill,
  output logic               release_valid,
  output logic               join_valid,
  output logic [ENTRY_W-1:0] join_fill,

  // array updates on the s2 set
  output logic               victim_clear,
  output logic               victim_way,
  output logic               repl_write,
  output logic               repl_way,

  output logic               event_hit,
  output logic               event_miss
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

  logic               hit;
  logic               miss;
  logic               settled;
  logic               bypass_join;
  logic               lost;
  logic               freed_stale_q;
  logic [1:0]         bypass_held;
  logic               joined;
  logic [1:0]         held;
  logic               open;
  logic               set_full;
  logic               needs_fill;
  logic               starved;
  logic [ENTRY_W-1:0] join_entry;
  logic               ahead_alloc;
  logic [ENTRY_W-1:0] ahead_entry;
  logic               ahead_way;

  assign hit = s2_valid & s2_hit;
  assign miss = s2_valid & ~s2_hit;
  assign settled = miss & ~s2_raced;

  // the fill table search ran in s1, so the allocation made one cycle ago is added here
  assign bypass_join = ahead_alloc & s2_same_index;
  assign bypass_held = {2{ahead_alloc & s2_same_set}} & {ahead_way, ~ahead_way};
  assign join_entry = bypass_join ? ahead_entry : s2_join_entry;
  assign held = s2_held | bypass_held;

  // A fill marked for replay frees after its notice when nobody waits on it, so a join found in s1
  // can name an entry that is no longer held, and a full set seen in s1 can have lost a fill whose
  // wake-up came before the request took its replay entry. Both replay.
  assign lost = s2_join & ~bypass_join & s2_join_lost;
  assign joined = settled & ~lost & (s2_join | bypass_join);
  assign open = settled & ~lost & ~(s2_join | bypass_join);
  assign set_full = open & (&held);
  assign needs_fill = open & ~(&held);
  assign starved = needs_fill & ~fill_free;

  // victim: never a way held by a fill, else the replacement bit
  assign alloc_valid = needs_fill & fill_free;
  assign alloc_way = held[0] | (~held[1] & s2_repl);
  assign alloc_victim_valid = s2_way_valid[alloc_way];
  assign alloc_victim_index = {alloc_way ? s2_tag1 : s2_tag0, s2_set};

  // replay queue: a new request that did not hit takes an entry, a replay keeps its own
  assign queue_write = miss & ~s2_replay;
  assign update_valid = miss;
  assign update_entry = s2_replay ? s2_entry : queue_entry;
  assign update_ready = (miss & s2_raced) | (settled & lost) | (starved & fill_freed)
                      | (set_full & (fill_freed_stale | freed_stale_q));
  assign update_wait_set = set_full;
  assign update_wait_free = starved;
  assign update_fill = alloc_valid ? fill_entry : join_entry;
  assign release_valid = hit & s2_replay;
  assign join_valid = joined;
  assign join_fill = join_entry;

  assign victim_clear = alloc_valid;
  assign victim_way = alloc_way;
  assign repl_write = hit | alloc_valid;
  assign repl_way = hit ? ~s2_way : ~alloc_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_alloc <= 1'b0;
      freed_stale_q <= 1'b0;
      event_hit <= 1'b0;
      event_miss <= 1'b0;
    end else begin
      ahead_alloc <= alloc_valid;
      freed_stale_q <= fill_freed_stale;
      event_hit <= hit;
      event_miss <= joined | alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    ahead_entry <= fill_entry;
    ahead_way <= alloc_way;
  end

  queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !queue_write || queue_free);

  victim_not_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !alloc_valid || !held[alloc_way]);

endmodule
