module kcd_vpipe_replay
  import kcd_pkg::*;
#(
  parameter int FILLS = 11,
  parameter int ENTRY_W = 4,
  parameter int HEADROOM = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // new entry from s2
  input  logic               write,
  input  logic [REQ_W-1:0]   write_data,
  output logic               free_any,
  output logic [ENTRY_W-1:0] free_entry,
  output logic               room,

  // what an entry waits for after its lookup
  input  logic               update_valid,
  input  logic [ENTRY_W-1:0] update_entry,
  input  logic               update_ready,
  input  logic               update_wait_set,
  input  logic               update_wait_free,
  input  logic [ENTRY_W-1:0] update_fill,
  input  logic               release_valid,
  input  logic [ENTRY_W-1:0] release_entry,

  // wake-up events
  input  logic               install_fire,
  input  logic               install_stale,
  input  logic [ENTRY_W-1:0] install_entry,
  input  logic [SET_W-1:0]   install_set,
  input  logic               install_way,
  input  logic               fill_freed,
  input  logic               fill_freed_stale,
  input  logic               mark_valid,
  input  logic [ENTRY_W-1:0] mark_entry,
  output logic [FILLS-1:0]   fill_waiting,

  // oldest ready entry, chosen one cycle ahead
  input  logic               take,
  output logic               pick_valid,
  output logic [ENTRY_W-1:0] pick_entry,
  output logic [SET_W-1:0]   pick_set,
  output logic [REQ_W-1:0]   pick_data,
  output logic               pick_force,
  output logic               pick_force_way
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

  localparam int COUNT_W = $clog2(FILLS + 1);

  logic                 entry_valid [FILLS];
  logic                 ready [FILLS];
  logic                 flight [FILLS];
  logic                 wait_set [FILLS];
  logic                 wait_free [FILLS];
  logic [ENTRY_W-1:0]   wait_fill [FILLS];
  logic                 early [FILLS];
  logic [REQ_W-1:0]     data [FILLS];
  logic                 older [FILLS][FILLS];

  logic [FILLS-1:0]     valid_vector;
  logic [FILLS-1:0]     candidate;
  logic [FILLS-1:0]     oldest;
  logic [FILLS-1:0]     pick_grant;
  logic [FILLS-1:0]     force_hit;
  logic [FILLS-1:0]     force_way;
  logic [FILLS-1:0]     waits_on [FILLS];
  logic                 fresh_fire;
  logic                 stale_fire;
  logic [COUNT_W-1:0]   free_count;
  logic [ENTRY_W-1:0]   oldest_entry;
  logic [SET_W-1:0]     oldest_set;

  // free entries
  kcd_vpipe_first #(
    .N (FILLS),
    .W (ENTRY_W)
  ) u_free (
    .request (~valid_vector),
    .found   (free_any),
    .index   (free_entry)
  );

  always_comb begin
    free_count = '0;
    for (int i = 0; i < FILLS; i++) begin
      free_count = free_count + COUNT_W'(!valid_vector[i]);
    end
  end

  assign room = free_count >= COUNT_W'(HEADROOM);

  assign fresh_fire = install_fire & ~install_stale;
  assign stale_fire = install_fire & install_stale;

  // entries
  for (genvar i = 0; i < FILLS; i++) begin : g_entry
    logic             allocate;
    logic             updated;
    logic             waiting;
    logic             early_mark;
    logic             stale_wake;
    logic             wake;
    logic             entry_clk;
    logic [REQ_W-1:0] stored;

    assign valid_vector[i] = entry_valid[i];
    assign allocate = write && free_entry == ENTRY_W'(i);
    assign updated = update_valid && update_entry == ENTRY_W'(i);
    assign waiting = !wait_set[i] && !wait_free[i] && install_entry == wait_fill[i];
    assign stale_wake = waiting && stale_fire && early[i];
    // a fill marked for replay that frees without installing also frees its way
    assign wake = waiting && fresh_fire
               || stale_wake
               || wait_set[i] && (fresh_fire && install_set == data[i][REQ_KEY_LSB +: SET_W] || fill_freed_stale)
               || wait_free[i] && fill_freed;

    assign waits_on[i] = (entry_valid[i] && !flight[i] && !ready[i] && !wait_set[i] && !wait_free[i])
                       ? FILLS'(1) << wait_fill[i] : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        ready[i] <= 1'b0;
        flight[i] <= 1'b0;
      end else begin
        if (allocate) begin
          entry_valid[i] <= 1'b1;
        end
        if (release_valid && release_entry == ENTRY_W'(i)) begin
          entry_valid[i] <= 1'b0;
        end
        if (take && pick_grant[i]) begin
          flight[i] <= 1'b1;
          ready[i] <= 1'b0;
        end
        if (updated) begin
          flight[i] <= 1'b0;
          ready[i] <= update_ready;
        end else if (entry_valid[i] && !flight[i] && wake) begin
          ready[i] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (updated) begin
        wait_set[i] <= update_wait_set;
        wait_free[i] <= update_wait_free;
        wait_fill[i] <= update_fill;
      end
    end

    // A ready entry is left out, because a raced entry keeps a wait_fill that can name a fill of
    // another key.
    assign early_mark = entry_valid[i] && !flight[i] && !ready[i] && !wait_set[i] && !wait_free[i]
                     && mark_valid && wait_fill[i] == mark_entry;

    // waiters from before the first mark, and the stale way they replay on
    always_ff @(posedge clk) begin
      if (updated) begin
        early[i] <= 1'b0;
        force_hit[i] <= 1'b0;
      end else begin
        if (early_mark) begin
          early[i] <= 1'b1;
        end
        if (entry_valid[i] && !flight[i] && stale_wake) begin
          force_hit[i] <= 1'b1;
          force_way[i] <= install_way;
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
      stored <= write_data;
    end

    assign data[i] = stored;

    // arrival order, kept for i < j as "i is older than j"
    for (genvar j = i + 1; j < FILLS; j++) begin : g_age
      always_ff @(posedge clk) begin
        if (write && free_entry == ENTRY_W'(j)) begin
          older[i][j] <= 1'b1;
        end else if (allocate) begin
          older[i][j] <= 1'b0;
        end
      end
    end

    assign candidate[i] = entry_valid[i] && ready[i] && !flight[i] && !(take && pick_grant[i]);

    update_only_valid: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(updated && !allocate) || entry_valid[i] && flight[i]);
  end

  always_comb begin
    fill_waiting = '0;
    for (int i = 0; i < FILLS; i++) begin
      fill_waiting = fill_waiting | waits_on[i];
    end
  end

  // oldest ready entry
  for (genvar i = 0; i < FILLS; i++) begin : g_oldest
    logic [FILLS-1:0] earlier;

    for (genvar j = 0; j < FILLS; j++) begin : g_earlier
      if (j < i) begin : g_lower
        assign earlier[j] = older[j][i];
      end else if (j > i) begin : g_upper
        assign earlier[j] = !older[i][j];
      end else begin : g_self
        assign earlier[j] = 1'b0;
      end
    end

    assign oldest[i] = candidate[i] && !(|(candidate & earlier));
  end

  always_comb begin
    oldest_entry = '0;
    oldest_set = '0;
    for (int i = 0; i < FILLS; i++) begin
      if (oldest[i]) begin
        oldest_entry = oldest_entry | ENTRY_W'(i);
        oldest_set = oldest_set | data[i][REQ_KEY_LSB +: SET_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_grant <= '0;
    end else begin
      pick_valid <= |candidate;
      pick_grant <= oldest;
    end
  end

  always_ff @(posedge clk) begin
    pick_entry <= oldest_entry;
    pick_set <= oldest_set;
  end

  always_comb begin
    pick_data = '0;
    for (int i = 0; i < FILLS; i++) begin
      pick_data = pick_data | (data[i] & {REQ_W{pick_grant[i]}});
    end
  end

  assign pick_force = |(force_hit & pick_grant);
  assign pick_force_way = |(force_hit & force_way & pick_grant);

  one_oldest: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $onehot0(oldest) && ((|candidate) == (|oldest)));

  release_only_flight: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !release_valid || entry_valid[release_entry] && flight[release_entry]);

  take_only_picked: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !take || pick_valid);

endmodule
