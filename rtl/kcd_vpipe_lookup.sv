module kcd_vpipe_lookup
  import kcd_pkg::*;
#(
  parameter int ENTRY_W = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // slot requesters, in priority order
  input  logic                  install_valid,
  input  logic [SET_W-1:0]      install_set,
  input  logic                  install_way,
  input  logic                  replay_valid,
  input  logic [SET_W-1:0]      replay_set,
  input  logic [ENTRY_W-1:0]    replay_entry,
  input  logic [REQ_W-1:0]      replay_data,
  input  logic                  force_hit,
  input  logic                  force_way,
  input  logic                  head_valid,
  input  logic [REQ_W-1:0]      head_data,
  output logic                  replay_take,
  output logic                  new_slot,

  // sram control and read data
  output logic [SET_W-1:0]      ram_address,
  output logic [1:0]            tag_enable,
  output logic [1:0]            context_enable,
  output logic [1:0]            context_write,
  input  logic [TAG_WORD_W-1:0] tag_read0,
  input  logic [TAG_WORD_W-1:0] tag_read1,
  input  logic [CTX_W-1:0]      context_read0,
  input  logic [CTX_W-1:0]      context_read1,

  // valid and replacement bit updates
  input  logic [1:0]            valid_set,
  input  logic [1:0]            valid_clear,
  input  logic                  inv_valid,
  input  logic [SET_W-1:0]      inv_set,
  input  logic                  inv_way,
  input  logic                  victim_clear,
  input  logic                  victim_way,
  input  logic                  repl_write,
  input  logic                  repl_way,

  // s1 key for the fill table search
  output logic [INDEX_W-1:0]    s1_index,

  // s2 register
  output logic                  s2_valid,
  output logic                  s2_replay,
  output logic [ENTRY_W-1:0]    s2_entry,
  output logic [REQ_W-1:0]      s2_request,
  output logic                  s2_hit,
  output logic                  s2_way,
  output logic [CTX_W-1:0]      s2_context,
  output logic [ACCESS_W-1:0]   s2_access,
  output logic                  s2_no_context,
  output logic [TAG_W-1:0]      s2_tag0,
  output logic [TAG_W-1:0]      s2_tag1,
  output logic [1:0]            s2_way_valid,
  output logic                  s2_repl,
  output logic                  s2_same_index,
  output logic                  s2_same_set,
  output logic                  s2_raced,

  output logic                  event_replay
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

  localparam int SETS = 1 << SET_W;
  localparam int TAG_LSB = REQ_KEY_LSB + SET_W;

  logic                  lookup_take;
  logic [1:0]            install_ways;
  logic                  s1_valid;
  logic                  s1_replay;
  logic [ENTRY_W-1:0]    s1_entry;
  logic [REQ_W-1:0]      s1_request;
  logic                  s1_force;
  logic                  s1_force_way;
  logic [1:0]            force_ways;
  logic [SET_W-1:0]      s1_set;
  logic [TAG_W-1:0]      s1_tag;
  logic [1:0]            s1_way_valid;
  logic [1:0]            match;
  logic                  hit_way;
  logic [TAG_WORD_W-1:0] hit_word;
  logic                  inv_here;
  logic [1:0]            inv_ways;
  logic [SET_W-1:0]      s2_set;
  logic                  prev_install_valid;
  logic [SET_W-1:0]      prev_install_set;
  logic [SETS-1:0]       valid_way [2];
  logic [SETS-1:0]       repl;
  logic [SETS-1:0]       install_row;
  logic [SETS-1:0]       late_row;
  logic [SETS-1:0]       inv_row;
  logic [SETS-1:0]       victim_row;
  logic                  s1_clk;
  logic                  s2_clk;
  logic                  unused_word;

  // slot arbitration: install, then replay, then new request
  assign replay_take = replay_valid & ~install_valid;
  assign new_slot = ~install_valid & ~replay_valid;
  assign lookup_take = replay_take | (new_slot & head_valid);
  assign install_ways = {install_valid & install_way, install_valid & ~install_way};

  always_comb begin
    if (install_valid) begin
      ram_address = install_set;
    end else if (replay_valid) begin
      ram_address = replay_set;
    end else begin
      ram_address = head_data[REQ_KEY_LSB +: SET_W];
    end
  end

  assign tag_enable = {2{lookup_take}} | install_ways;
  assign context_enable = {2{lookup_take}} | install_ways;
  assign context_write = install_ways;

  // s1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      event_replay <= 1'b0;
    end else begin
      s1_valid <= lookup_take;
      event_replay <= replay_take;
    end
  end

  kcd_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (lookup_take),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_replay <= replay_take;
    s1_entry <= replay_entry;
    s1_request <= replay_take ? replay_data : head_data;
    s1_force <= replay_take & force_hit;
    s1_force_way <= force_way;
  end

  // tag compare on the cycle after the read, which is the only cycle the sram data is valid
  assign s1_set = s1_request[REQ_KEY_LSB +: SET_W];
  assign s1_index = s1_request[REQ_KEY_LSB +: INDEX_W];
  assign s1_tag = s1_request[TAG_LSB +: TAG_W];
  assign s1_way_valid = {valid_way[1][s1_set], valid_way[0][s1_set]};

  // A forced replay trusts its stored way without the valid bit, because a stale install left the
  // bit clear. The tag still has to match.
  assign force_ways = {s1_force & s1_force_way, s1_force & ~s1_force_way};
  assign match[0] = (s1_way_valid[0] | force_ways[0]) & (tag_read0[TAG_W-1:0] == s1_tag);
  assign match[1] = (s1_way_valid[1] | force_ways[1]) & (tag_read1[TAG_W-1:0] == s1_tag);
  assign hit_way = match[1];
  assign hit_word = hit_way ? tag_read1 : tag_read0;

  // the victim's valid bit must include an invalidation landing this cycle
  assign inv_here = inv_valid & (inv_set == s1_set);
  assign inv_ways = {inv_here & inv_way, inv_here & ~inv_way};

  // s2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  kcd_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_replay <= s1_replay;
    s2_entry <= s1_entry;
    s2_request <= s1_request;
    s2_hit <= |match;
    s2_way <= hit_way;
    s2_context <= hit_way ? context_read1 : context_read0;
    s2_access <= hit_word[TAG_WORD_ACCESS_LSB +: ACCESS_W];
    s2_no_context <= hit_word[TAG_WORD_NO_CONTEXT_BIT];
    s2_tag0 <= tag_read0[TAG_W-1:0];
    s2_tag1 <= tag_read1[TAG_W-1:0];
    s2_way_valid <= s1_way_valid & ~inv_ways;
    s2_repl <= repl[s1_set];
    s2_same_index <= s1_index == s2_request[REQ_KEY_LSB +: INDEX_W];
    s2_same_set <= s1_set == s2_set;
  end

  assign unused_word = ^{tag_read0[TAG_WORD_W-1:TAG_W], tag_read1[TAG_WORD_W-1:TAG_W]};

  // a miss whose set was installed after its tag read must not trust what it read
  assign s2_set = s2_request[REQ_KEY_LSB +: SET_W];
  assign s2_raced = (install_valid & (install_set == s2_set)) | (prev_install_valid & (prev_install_set == s2_set));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_install_valid <= 1'b0;
    end else begin
      prev_install_valid <= install_valid;
    end
  end

  always_ff @(posedge clk) begin
    prev_install_set <= install_set;
  end

  // valid bits, clears win over the install
  assign install_row = SETS'(1) << install_set;
  assign late_row = SETS'(1) << prev_install_set;
  assign inv_row = SETS'(1) << inv_set;
  assign victim_row = SETS'(1) << s2_set;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [SETS-1:0] set_bits;
    logic [SETS-1:0] clear_bits;

    assign set_bits = install_row & {SETS{valid_set[w]}};
    assign clear_bits = (late_row & {SETS{valid_clear[w]}})
                      | (inv_row & {SETS{inv_valid & (inv_way == 1'(w))}})
                      | (victim_row & {SETS{victim_clear & (victim_way == 1'(w))}});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_way[w] <= '0;
      end else begin
        valid_way[w] <= (valid_way[w] | set_bits) & ~clear_bits;
      end
    end
  end

  // replacement bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repl <= '0;
    end else if (repl_write) begin
      repl[s2_set] <= repl_way;
    end
  end

  never_hits_both_ways: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(s1_valid && match[0] && match[1]));

endmodule
