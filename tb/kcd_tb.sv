module kcd_tb;
  import kcd_pkg::*;
  import kcd_model_pkg::*;
  import kcd_tb_dma_pkg::*;
  import kcd_tb_ahb_pkg::*;

  localparam real FAB_PERIOD = 2.0;
  localparam real RESET_NS = 20.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SCRATCH = 12'h008;
  localparam logic [11:0] REG_CLEAR = 12'h00c;
  localparam logic [11:0] REG_COUNTER = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4b43_4430;

  localparam int HITS = 0;
  localparam int MISSES = 1;
  localparam int FILLS = 2;
  localparam int REPLAYS = 3;
  localparam int INVALIDATIONS = 4;
  localparam int UPDATES = 5;
  localparam int EVICTIONS = 6;
  localparam int DROPPED = 7;
  localparam int ANY = -1;

  localparam int KIND_RANDOM = -1;
  localparam int KIND_PASS = 0;
  localparam int KIND_VARIANT = 2;
  localparam int KIND_DOMAIN = 3;
  localparam int KIND_ACCESS = 4;
  localparam int KIND_BOUNDS = 5;
  localparam int KIND_EDGE = 6;
  localparam int KIND_WRAP = 7;
  localparam int KIND_BEYOND = 8;

  typedef int counters_t [8];

  // run options
  real core_period;
  real fab_phase;
  string test;
  int seed;
  bit verbose;
  longint watchdog_cycles;
  longint age_limit;
  longint name_hash;

  // ports of the design
  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;
  logic scan_en;
  logic test_mode;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  logic req_valid [4];
  logic req_ready [4];
  logic [REQ_W-1:0] req_data [4];
  logic verdict_valid [4];
  logic [VERDICT_W-1:0] verdict_data [4];
  logic fill_req_valid;
  logic fill_req_ready;
  logic [FILL_REQ_W-1:0] fill_req_data;
  logic fill_rsp_valid;
  logic [FILL_RSP_W-1:0] fill_rsp_data;
  logic upd_valid;
  logic upd_ready;
  logic [UPD_W-1:0] upd_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic other_active;
  logic other_ready;

  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

  kcd dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_data(req_data[0]),
    .verdict0_valid(verdict_valid[0]),
    .verdict0_data(verdict_data[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_data(req_data[1]),
    .verdict1_valid(verdict_valid[1]),
    .verdict1_data(verdict_data[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_data(req_data[2]),
    .verdict2_valid(verdict_valid[2]),
    .verdict2_data(verdict_data[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_data(req_data[3]),
    .verdict3_valid(verdict_valid[3]),
    .verdict3_data(verdict_data[3]),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_data(fill_req_data),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_data(fill_rsp_data),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // bench state
  kcd_random random;
  kcd_model model;
  kcd_dma dma;
  kcd_ahb_master ahb_master;

  longint cycle;
  longint fab_cycle;
  longint fail_cycle;
  int core_low;
  int core_high;
  int core_last_low;
  bit core_judge;
  bit core_closed;
  bit core_quiet;
  bit core_clearing;
  bit held_through [4];
  int fab_low;
  int fab_high;
  int fab_last_low;
  bit fab_judge;
  bit fab_quiet;
  bit core_noise;
  bit fab_noise;
  bit reset_junk;

  logic [REQ_W-1:0] send_queue [4][$];
  bit req_pending [4];
  logic [TAG_W-1:0] next_tag [4];
  bit auto_lookup [4];
  int lookup_percent [4];
  int lookup_pool [$];
  int pass_percent;
  longint sent [4];
  longint last_sent_cycle [4];
  logic [TAG_W-1:0] last_sent_tag [4];
  logic [TAG_W-1:0] verdict_order [4][$];

  logic [UPD_W-1:0] update_queue [$];
  bit upd_pending;
  longint upd_offered;
  bit auto_update;
  int update_period;
  longint next_update_cycle;
  int update_pool [$];
  int update_position;
  int write_percent;
  int invalidate_percent;
  bit strict_update_rate;
  longint updates_accepted;
  longint last_update_transfer;
  bit update_touched [int];
  bit upd_ready_rose;

  bit fill_hold;
  logic [FILL_REQ_W-1:0] fill_last;
  bit first_fill_seen [4][2**SLOT_W];
  bit first_fill_known [4][2**SLOT_W];
  logic [FILL_ID_W-1:0] first_fill_id [4][2**SLOT_W];

  bit measure;
  longint measured_lookups;
  longint measured_cycles;
  int latency_max;
  int latency_min;
  longint latency_count;

  int fresh_high;
  int fresh_set;

  logic [4*(2+VERDICT_W)+FILL_REQ_W+2:0] core_outputs;
  logic [33:0] fab_outputs;
  bit core_snapshot;
  bit fab_snapshot;

  // The drivers are called by the clock processes after each falling edge. Verilator 5.046 skips an
  // always @(negedge) block when another process resumes at the falling edge and then waits for the rising
  // edge, and the inputs of the skipped edge are then held for a second cycle.
  initial begin
    core_period = 1.111;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    clk_core = 0;
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
      if (!clk_core && model != null)
        core_drive();
    end
  end

  initial begin
    clk_fab = 0;
    if (!$value$plusargs("fab_phase=%f", fab_phase))
      fab_phase = 0.37;
    #(fab_phase);
    forever begin
      #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
      if (!clk_fab && model != null)
        fab_drive();
    end
  end

  function automatic logic [4*(2+VERDICT_W)+FILL_REQ_W+2:0] core_output_word();
    return {req_ready[0], verdict_valid[0], verdict_data[0], req_ready[1], verdict_valid[1], verdict_data[1],
            req_ready[2], verdict_valid[2], verdict_data[2], req_ready[3], verdict_valid[3], verdict_data[3],
            fill_req_valid, fill_req_data, upd_ready, 1'b0};
  endfunction

  // core domain monitor, on the values just before each rising edge
  function automatic void core_edge();
    cycle++;
    if (core_judge && !core_snapshot)
      model.error($sformatf("cycle %0d: the core-domain inputs were not driven at the falling edge before it", cycle));
    if (core_snapshot && core_judge && core_output_word() != core_outputs)
      model.error($sformatf("cycle %0d: a core-domain output changed after the inputs changed, between clock edges",
                            cycle));
    core_snapshot = 0;
    if (!rst_core_n) begin
      core_low++;
      core_high = 0;
      if (core_low == 1) begin
        dma.clear();
        fill_hold = 0;
        for (int pipe = 0; pipe < 4; pipe++)
          for (int slot = 0; slot < 2**SLOT_W; slot++)
            first_fill_seen[pipe][slot] = 0;
      end
      if (core_low == 4)
        model.flush();
      if (core_low == 5)
        core_judge = 1;
    end else begin
      if (core_high == 0)
        core_last_low = core_low;
      core_high++;
      core_low = 0;
    end
    // ready outputs are low from the third edge of a core reset, valid outputs from the fourth,
    // and both until the fourth edge after the release
    core_closed = core_low >= 3 || (core_high >= 1 && core_high <= 4 && core_last_low >= 3);
    core_quiet = core_low >= 4 || (core_high >= 1 && core_high <= 4 && core_last_low >= 3);
    core_clearing = core_high >= 1 && core_high <= 259 && core_last_low >= 3;

    if (model.errors > 0 && fail_cycle == 0)
      fail_cycle = cycle + 40;
    if (fail_cycle != 0 && cycle >= fail_cycle)
      finish_run();
    if (cycle >= watchdog_cycles) begin
      model.error($sformatf("cycle %0d: watchdog expired in test %s", cycle, test));
      finish_run();
    end
    if (!core_judge)
      return;

    for (int port = 0; port < 4; port++) begin
      if (core_low == 3)
        held_through[port] = 1;
      if (core_closed)
        held_through[port] &= req_valid[port] && req_pending[port];
      if (core_high == 5 && core_last_low >= 3 && held_through[port] && !req_ready[port])
        model.error($sformatf("cycle %0d: req%0d_ready low %s, with a request held valid through the reset", cycle,
                              port, reset_edge()));
      if (core_closed && req_ready[port])
        model.error($sformatf("cycle %0d: req%0d_ready high %s", cycle, port, reset_edge()));
      else if (req_valid[port] && req_ready[port] && req_pending[port]) begin
        model.accept_request(port, req_data[port], cycle);
        req_pending[port] = 0;
        sent[port]++;
        last_sent_cycle[port] = cycle;
        last_sent_tag[port] = request_tag(req_data[port]);
        if (measure)
          measured_lookups++;
        if (verbose)
          $display("cycle %0d: port %0d request tag %h key %h", cycle, port, request_tag(req_data[port]),
                   request_key(req_data[port]));
      end else if (req_valid[port] && req_ready[port]) begin
        model.error($sformatf("cycle %0d: port %0d took tag %h, which the bench did not offer", cycle, port,
                              request_tag(req_data[port])));
      end
      if (verdict_valid[port]) begin
        if (core_quiet)
          model.error($sformatf("cycle %0d: verdict%0d_valid high %s", cycle, port, reset_edge()));
        else if (model.check_verdict(port, verdict_data[port], cycle)) begin
          verdict_order[port].push_back(verdict_data[port][VERDICT_TAG_LSB +: TAG_W]);
          if (measure) begin
            latency_count++;
            if (model.last_latency > latency_max)
              latency_max = model.last_latency;
            if (model.last_latency < latency_min)
              latency_min = model.last_latency;
          end
          if (verbose)
            $display("cycle %0d: port %0d verdict %s latency %0d", cycle, port, verdict_text(verdict_data[port]),
                     model.last_latency);
        end
      end
    end
    if (measure)
      measured_cycles++;
    if (cycle % 64 == 0 && model.pending() > 0 && !dma.withhold && cycle - model.oldest() > age_limit) begin
      model.error($sformatf("cycle %0d: a request sent at cycle %0d still has no verdict", cycle, model.oldest()));
      model.report_outstanding(4);
    end

    if (fill_hold && rst_core_n) begin
      if (!fill_req_valid)
        model.error($sformatf("cycle %0d: fill request %h withdrawn before its transfer", cycle, fill_last));
      else if (fill_req_data != fill_last)
        model.error($sformatf("cycle %0d: fill request changed from %h to %h before its transfer", cycle, fill_last,
                              fill_req_data));
    end
    if (fill_req_valid && core_quiet)
      model.error($sformatf("cycle %0d: fill_req_valid high %s", cycle, reset_edge()));
    else if (fill_req_valid && fill_req_ready && rst_core_n) begin
      dma.accept(fill_req_data, cycle);
      first_fill(fill_req_data[FILL_ID_W-1:0]);
      if (verbose)
        $display("cycle %0d: fill request id %h key %h", cycle, fill_req_data[7:0], fill_req_data[39:8]);
    end
    fill_hold = fill_req_valid && !fill_req_ready && rst_core_n && !core_quiet;
    fill_last = fill_req_data;

    if (core_high == 1)
      upd_ready_rose = 0;
    if (upd_ready)
      upd_ready_rose = 1;
    if (core_high == 260 && core_last_low >= 3 && !upd_ready)
      model.error($sformatf("cycle %0d: upd_ready low %s, when the directory has cleared its banks", cycle,
                            reset_edge()));
    if (upd_ready && (core_closed || core_clearing))
      model.error($sformatf("cycle %0d: upd_ready high %s", cycle, reset_edge()));
    else if (upd_valid && upd_ready && upd_pending) begin
      model.transfer_update(cycle);
      upd_pending = 0;
      updates_accepted++;
      last_update_transfer = cycle;
      if (verbose)
        $display("cycle %0d: update opcode %0d key %h", cycle, upd_data[3:0], upd_data[39:8]);
    end else if (upd_valid && upd_ready) begin
      model.error($sformatf("cycle %0d: update of key %h taken, which the bench did not offer", cycle, upd_data[39:8]));
    end
    if (strict_update_rate && upd_pending && cycle - upd_offered >= update_period)
      model.error($sformatf("cycle %0d: update offered at cycle %0d still waits", cycle, upd_offered));
  endfunction

  function automatic string reset_edge();
    if (core_low > 0)
      return $sformatf("%0d core edges into a reset", core_low);
    return $sformatf("%0d core edges after the release of a reset", core_high);
  endfunction

  // fill IDs restart after a core reset, so the first fill ID of each slot is the same after each reset; the
  // order of fills of different slots at the port is free
  function automatic void first_fill(logic [FILL_ID_W-1:0] id);
    int pipe = int'(id[FILL_ID_W-1 -: 2]);
    int slot = int'(id[SLOT_W:1]);

    if (first_fill_seen[pipe][slot])
      return;
    first_fill_seen[pipe][slot] = 1;
    if (!first_fill_known[pipe][slot]) begin
      first_fill_known[pipe][slot] = 1;
      first_fill_id[pipe][slot] = id;
    end else if (id != first_fill_id[pipe][slot]) begin
      model.error($sformatf("cycle %0d: first fill ID %h of pipeline %0d slot %0d after a core reset, %h after an earlier one",
                            cycle, id, pipe, slot, first_fill_id[pipe][slot]));
    end
  endfunction

  // requests of the bench
  function automatic logic [REQ_W-1:0] lookup(int port, int index, int kind);
    entry_t entry;
    logic [63:0] base;
    logic [31:0] limit;
    logic [VARIANT_W-1:0] variant;
    logic [DOMAIN_W-1:0] domain;
    logic [ACCESS_W-1:0] access;
    logic [31:0] length;
    logic [63:0] offset;
    int missing [$];

    entry = model.current(index);
    base = context_base(entry.ctx);
    limit = context_length(entry.ctx);
    variant = context_variant(entry.ctx);
    domain = context_domain(entry.ctx);
    access = entry.access & 4'(random.below(16));
    if (kind == KIND_RANDOM)
      kind = random.chance(pass_percent) ? KIND_PASS : random.range(KIND_VARIANT, KIND_WRAP);
    length = limit == 0 ? 0 : 32'(random.below(limit > 4096 ? 4097 : limit + 1));
    offset = 64'(random.below(limit - length + 1));
    case (kind)
      KIND_VARIANT: variant = variant ^ 8'(random.range(1, 255));
      KIND_DOMAIN: domain = domain ^ (24'd1 << random.below(24));
      KIND_ACCESS: begin
        for (int bit_index = 0; bit_index < ACCESS_W; bit_index++)
          if (!entry.access[bit_index])
            missing.push_back(bit_index);
        if (missing.size() > 0)
          access = access | (4'd1 << missing[random.below(missing.size())]);
      end
      KIND_BOUNDS: begin
        length = 32'(random.range(1, 64));
        offset = 64'(limit) - 64'(length) + 64'(random.range(1, 8));
        if (random.chance(30))
          offset = 64'h1_0000_0000 + 64'(random.below(256));
      end
      KIND_EDGE: begin
        length = limit > 16 ? 32'(random.range(0, 16)) : limit;
        offset = 64'(limit - length);
      end
      KIND_WRAP: offset = -64'(random.range(1, 4096));
      KIND_BEYOND: begin
        length = 32'(random.range(1, 64));
        offset = 64'(limit) - 64'(length) + 64'(random.range(1, 8));
      end
      default: ;
    endcase
    return pack_request(next_tag[port]++, {variant, 24'(index)}, base + offset, length, access, domain);
  endfunction

  function automatic int send(int port, int index, int kind = KIND_RANDOM);
    logic [REQ_W-1:0] request;

    request = lookup(port, index, kind);
    send_queue[port].push_back(request);
    return int'(request_tag(request));
  endfunction

  function automatic bit next_request(int port, output logic [REQ_W-1:0] request);
    if (send_queue[port].size() > 0) begin
      request = send_queue[port].pop_front();
      return 1;
    end
    if (auto_lookup[port] && lookup_pool.size() > 0 && random.chance(lookup_percent[port])) begin
      request = lookup(port, lookup_pool[random.below(lookup_pool.size())], KIND_RANDOM);
      return 1;
    end
    return 0;
  endfunction

  // updates of the bench
  function automatic logic [UPD_W-1:0] make_update(int index, logic [3:0] opcode);
    entry_t entry;
    logic [KEY_W-1:0] key;

    entry = model.random_entry(1);
    key = {8'(random.below(256)), 24'(index)};
    return pack_update(opcode, key, entry);
  endfunction

  function automatic logic [3:0] random_opcode();
    int pick = random.below(100);
    if (pick < write_percent)
      return OP_WRITE;
    if (pick < write_percent + invalidate_percent)
      return OP_INVALIDATE;
    return random.chance(50) ? 4'd0 : 4'(random.range(3, 15));
  endfunction

  function automatic void post_update(int index, logic [3:0] opcode);
    update_queue.push_back(make_update(index, opcode));
  endfunction

  function automatic bit next_update(output logic [UPD_W-1:0] update);
    if (update_queue.size() > 0) begin
      update = update_queue.pop_front();
      return 1;
    end
    if (auto_update && update_pool.size() > 0 && cycle + 1 >= next_update_cycle) begin
      next_update_cycle = next_update_cycle + update_period;
      update = make_update(update_pool[update_position % update_pool.size()], random_opcode());
      update_position++;
      if (update[3:0] == OP_WRITE || update[3:0] == OP_INVALIDATE)
        update_touched[int'(update[UPD_KEY_LSB +: INDEX_W])] = 1;
      return 1;
    end
    return 0;
  endfunction

  // core domain drivers, changed after each falling edge
  function automatic void core_drive();
    logic [REQ_W-1:0] request;
    logic [UPD_W-1:0] update;
    logic [FILL_RSP_W-1:0] response;

    core_outputs = core_output_word();
    core_snapshot = 1;

    if (core_noise) begin
      for (int port = 0; port < 4; port++) begin
        req_valid[port] = random.chance(50);
        req_data[port] = REQ_W'(random.wider());
        req_pending[port] = 0;
      end
      fill_req_ready = random.chance(50);
      fill_rsp_valid = random.chance(30);
      fill_rsp_data = {random.wide(), random.word()};
      if (!upd_pending) begin
        upd_valid = random.chance(50);
        upd_data = UPD_W'(random.wider());
      end
      return;
    end

    for (int port = 0; port < 4; port++)
      if (!req_pending[port]) begin
        if (next_request(port, request)) begin
          req_data[port] = request;
          req_valid[port] = 1;
          req_pending[port] = 1;
        end else begin
          req_valid[port] = 0;
          req_data[port] = REQ_W'(random.wider());
        end
      end

    fill_req_ready = rst_core_n && dma.ready_now();
    if (!rst_core_n) begin
      fill_rsp_valid = reset_junk && random.chance(50);
      fill_rsp_data = {random.wide(), random.word()};
    end else begin
      fill_rsp_valid = dma.respond(cycle, response);
      fill_rsp_data = response;
    end

    if (!upd_pending) begin
      if (next_update(update)) begin
        update = model.settle_update(update, cycle + 1);
        model.offer_update(update, cycle + 1);
        upd_valid = 1;
        upd_data = update;
        upd_pending = 1;
        upd_offered = cycle + 1;
      end else begin
        upd_valid = 0;
        upd_data = UPD_W'(random.wider());
      end
    end
  endfunction

  // fabric domain monitor and drivers
  function automatic void fab_edge();
    fab_cycle++;
    if (fab_judge && !fab_snapshot)
      model.error($sformatf("fabric cycle %0d: the fabric inputs were not driven at the falling edge before it",
                            fab_cycle));
    if (fab_snapshot && fab_judge && {ahb_hreadyout, ahb_hresp, ahb_hrdata} != fab_outputs)
      model.error($sformatf("fabric cycle %0d: an AHB-Lite output changed after the inputs changed, between clock edges",
                            fab_cycle));
    fab_snapshot = 0;
    if (!rst_fab_n) begin
      fab_low++;
      fab_high = 0;
      if (fab_low == 1)
        ahb_master.reset();
      if (fab_low == 5)
        fab_judge = 1;
    end else begin
      if (fab_high == 0)
        fab_last_low = fab_low;
      fab_high++;
      fab_low = 0;
    end
    fab_quiet = fab_low >= 5 || (fab_high >= 1 && fab_high <= 2 && fab_last_low >= 5);
    if (!fab_judge)
      return;
    if (fab_quiet) begin
      if (!ahb_hreadyout || ahb_hresp)
        model.error($sformatf("fabric cycle %0d: HREADYOUT %b HRESP %b while the fabric domain is in reset", fab_cycle,
                              ahb_hreadyout, ahb_hresp));
    end else if (fab_low == 0 && fab_high >= 3) begin
      ahb_master.sample(ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata, fab_cycle);
    end
  endfunction

  function automatic void fab_drive();
    fab_outputs = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
    fab_snapshot = 1;
    if (fab_noise) begin
      ahb_hsel = random.chance(50);
      ahb_haddr = 12'(random.word());
      ahb_htrans = 2'(random.below(4));
      ahb_hwrite = random.chance(50);
      ahb_hsize = 3'(random.below(8));
      ahb_hwdata = random.word();
      other_active = 0;
      other_ready = 1;
      return;
    end
    ahb_master.drive(rst_fab_n && fab_high >= 2);
    ahb_hsel = ahb_master.hsel;
    ahb_haddr = ahb_master.haddr;
    ahb_htrans = ahb_master.htrans;
    ahb_hwrite = ahb_master.hwrite;
    ahb_hsize = ahb_master.hsize;
    ahb_hwdata = ahb_master.hwdata;
    other_active = ahb_master.other_active;
    other_ready = ahb_master.other_ready;
  endfunction

  // the clocks may toggle at time zero before the bench objects exist
  always @(posedge clk_core)
    if (model != null)
      core_edge();

  always @(posedge clk_fab)
    if (model != null)
      fab_edge();

  function automatic void finish_run();
    if (model.pending() > 0 && model.errors > 0)
      model.report_outstanding(8);
    if (model.errors == 0) begin
      $display("test %s done at cycle %0d", test, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s by cycle %0d", model.errors, test, cycle);
    end
    $finish;
  endfunction

  // waits
  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
    #(core_period / 4.0);
  endtask

  task automatic wait_fab(int count);
    repeat (count) @(posedge clk_fab);
    #(FAB_PERIOD / 4.0);
  endtask

  function automatic bit sending();
    for (int port = 0; port < 4; port++)
      if (send_queue[port].size() > 0 || req_pending[port])
        return 1;
    return 0;
  endfunction

  task automatic wait_sent(int limit);
    int waited = 0;
    while (sending()) begin
      if (waited++ > limit) begin
        model.error($sformatf("cycle %0d: requests not accepted within %0d cycles", cycle, limit));
        return;
      end
      wait_core(1);
    end
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while (sending() || model.pending() > 0 || dma.count() > 0 || update_queue.size() > 0 || upd_pending) begin
      if (waited++ > limit) begin
        model.error($sformatf("cycle %0d: not idle after %0d cycles (%0d requests, %0d fills, %0d updates waiting)",
                              cycle, limit, model.pending(), dma.count(), update_queue.size() + upd_pending));
        model.report_outstanding(8);
        return;
      end
      wait_core(1);
    end
    wait_core(12);
  endtask

  task automatic wait_verdict(int port, int tag, int limit);
    int waited = 0;
    while (model.transfer_of(port, 16'(tag)) >= 0 || send_queue[port].size() > 0 || req_pending[port]) begin
      if (waited++ > limit) begin
        model.error($sformatf("cycle %0d: port %0d tag %h has no verdict after %0d cycles", cycle, port, tag, limit));
        return;
      end
      wait_core(1);
    end
  endtask

  task automatic wait_fills(int count, int limit);
    int waited = 0;
    while (dma.count() < count) begin
      if (waited++ > limit) begin
        model.error($sformatf("cycle %0d: %0d fills at DMA, %0d expected", cycle, dma.count(), count));
        return;
      end
      wait_core(1);
    end
  endtask

  // keys
  function automatic int key_at(int high, int directory_set);
    return (high << 10) | (directory_set & 1023);
  endfunction

  function automatic int fresh_key();
    fresh_set = (fresh_set + 1) % 1024;
    fresh_high++;
    return key_at(fresh_high, fresh_set);
  endfunction

  function automatic int fresh_directory_set();
    fresh_set = (fresh_set + 1) % 1024;
    return fresh_set;
  endfunction

  function automatic int new_high();
    fresh_high++;
    return fresh_high;
  endfunction

  function automatic void make_present(int index);
    model.set_initial(index, model.random_entry(1));
  endfunction

  function automatic void make_absent(int index);
    model.set_initial(index, model.random_entry(0));
  endfunction

  // AHB-Lite transfers
  task automatic ahb_wait(int id, output ahb_result_t result);
    int waited = 0;
    while (!ahb_master.results[id].done) begin
      if (waited++ > 3000) begin
        model.error($sformatf("fabric cycle %0d: AHB %s of %h never ended", fab_cycle,
                              ahb_master.results[id].write ? "write" : "read", ahb_master.results[id].address));
        break;
      end
      wait_fab(1);
    end
    result = ahb_master.results[id];
  endtask

  function automatic int ahb_post(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = SIZE_WORD,
                                  logic [1:0] trans = TRANS_NONSEQ, bit select = 1, int other_waits = 0);
    ahb_transfer_t transfer;

    transfer.id = 0;
    transfer.select = select;
    transfer.trans = trans;
    transfer.address = address;
    transfer.write = write;
    transfer.size = size;
    transfer.wdata = data;
    transfer.other_waits = other_waits;
    return ahb_master.submit(transfer);
  endfunction

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                            output ahb_result_t result);
    ahb_wait(ahb_post(write, address, data, size), result);
  endtask

  function automatic bit core_register(logic [11:0] address);
    return address >= REG_CLEAR && address <= REG_COUNTER + 12'h1c;
  endfunction

  // expect OKAY with data under mask, or ERROR
  task automatic check_read(logic [11:0] address, logic [31:0] expected, bit error_expected, string label,
                            logic [31:0] mask = 32'hffff_ffff);
    ahb_result_t result;

    ahb_access(0, address, 0, SIZE_WORD, result);
    check_result(result, 0, address, expected, error_expected, label, mask);
  endtask

  task automatic check_write(logic [11:0] address, logic [31:0] data, bit error_expected, string label,
                             logic [2:0] size = SIZE_WORD);
    ahb_result_t result;

    ahb_access(1, address, data, size, result);
    check_result(result, 1, address, 0, error_expected, label, 0);
  endtask

  function automatic void check_result(ahb_result_t result, bit write, logic [11:0] address, logic [31:0] expected,
                                       bit error_expected, string label, logic [31:0] mask);
    if (result.abandoned) begin
      model.error($sformatf("%s: transfer to %h abandoned", label, address));
      return;
    end
    if (result.error != error_expected) begin
      model.error($sformatf("%s: %s %h ended with %s at fabric cycle %0d, expected %s (core reset released %0d cycles before)",
                            label, write ? "write" : "read", address, result.error ? "ERROR" : "OKAY", result.ended,
                            error_expected ? "ERROR" : "OKAY", core_high));
      return;
    end
    if (!error_expected && !write && ((result.rdata ^ expected) & mask) != 0)
      model.error($sformatf("%s: read %h gave %h, expected %h", label, address, result.rdata, expected));
    if (!error_expected && !core_register(address) && result.waits != 0)
      model.error($sformatf("%s: fabric register %h answered with %0d wait states", label, address, result.waits));
    if (!result.error && core_register(address) && (result.waits < 5 || result.waits > (result.recent ? 11 : 7)))
      model.error($sformatf("%s: core register %h answered with %0d wait states%s", label, address, result.waits,
                            result.recent ? " just after another core-domain access" : ""));
  endfunction

  task automatic read_counters(output counters_t values);
    ahb_result_t result;
    int ids [8];

    for (int index = 0; index < 8; index++)
      ids[index] = ahb_post(0, REG_COUNTER + 12'(4 * index), 0);
    for (int index = 0; index < 8; index++) begin
      ahb_wait(ids[index], result);
      check_result(result, 0, REG_COUNTER + 12'(4 * index), 0, 0, "counter read", 0);
      values[index] = int'(result.rdata);
    end
  endtask

  function automatic string counter_name(int index);
    case (index)
      HITS: return "hits";
      MISSES: return "misses";
      FILLS: return "fills installed";
      REPLAYS: return "replays";
      INVALIDATIONS: return "invalidations";
      UPDATES: return "updates";
      EVICTIONS: return "evictions";
      default: return "dropped returns";
    endcase
  endfunction

  // ANY leaves a counter unchecked
  task automatic expect_counters(counters_t baseline, int hits, int misses, int fills, int replays, int invalidations,
                                 int updates, int evictions, int dropped, string label, output counters_t counts);
    int expected [8];

    expected = '{hits, misses, fills, replays, invalidations, updates, evictions, dropped};
    read_counters(counts);
    for (int index = 0; index < 8; index++)
      if (expected[index] != ANY && counts[index] - baseline[index] != expected[index])
        model.error($sformatf("%s: counter %s rose by %0d, expected %0d", label, counter_name(index),
                              counts[index] - baseline[index], expected[index]));
  endtask

  task automatic clear_counters();
    counters_t values;

    check_write(REG_CLEAR, 32'h1, 0, "counter clear");
    read_counters(values);
    for (int index = 0; index < 8; index++)
      if (values[index] != 0)
        model.error($sformatf("counter %s reads %0d after a clear", counter_name(index), values[index]));
  endtask

  // resets
  task automatic core_reset(real length_ns);
    rst_core_n = 0;
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic fab_reset(real length_ns);
    rst_fab_n = 0;
    #(length_ns);
    rst_fab_n = 1;
  endtask

  task automatic both_reset(real length_ns);
    rst_core_n = 0;
    rst_fab_n = 0;
    #(length_ns);
    rst_core_n = 1;
    rst_fab_n = 1;
  endtask

  task automatic wait_directory();
    while (core_high < 280)
      wait_core(1);
    if (!upd_ready_rose)
      model.error($sformatf("cycle %0d: upd_ready still low %0d cycles after a core reset", cycle, core_high));
  endtask

  `include "kcd_tb_tests.svh"

  initial begin
    rst_core_n = 1;
    rst_fab_n = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    for (int port = 0; port < 4; port++) begin
      req_valid[port] = 0;
      req_data[port] = 0;
      req_pending[port] = 0;
      next_tag[port] = 0;
      auto_lookup[port] = 0;
      lookup_percent[port] = 100;
      sent[port] = 0;
      last_sent_cycle[port] = 0;
      last_sent_tag[port] = 0;
      held_through[port] = 0;
    end
    fill_req_ready = 0;
    fill_rsp_valid = 0;
    fill_rsp_data = 0;
    upd_valid = 0;
    upd_data = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 0;
    ahb_hsize = SIZE_WORD;
    ahb_hwdata = 0;
    other_active = 0;
    other_ready = 1;
    cycle = 0;
    fab_cycle = 0;
    fail_cycle = 0;
    core_low = 0;
    core_high = 1;
    core_last_low = 0;
    core_judge = 0;
    core_closed = 0;
    core_quiet = 0;
    core_clearing = 0;
    fab_low = 0;
    fab_high = 1;
    fab_last_low = 0;
    fab_judge = 0;
    fab_quiet = 0;
    core_noise = 1;
    fab_noise = 1;
    reset_junk = 0;
    pass_percent = 70;
    upd_pending = 0;
    upd_offered = 0;
    upd_ready_rose = 0;
    auto_update = 0;
    update_period = 8;
    next_update_cycle = 0;
    update_position = 0;
    write_percent = 50;
    invalidate_percent = 35;
    strict_update_rate = 0;
    updates_accepted = 0;
    last_update_transfer = 0;
    fill_hold = 0;
    fill_last = 0;
    for (int pipe = 0; pipe < 4; pipe++)
      for (int slot = 0; slot < 2**SLOT_W; slot++) begin
        first_fill_seen[pipe][slot] = 0;
        first_fill_known[pipe][slot] = 0;
      end
    measure = 0;
    measured_lookups = 0;
    measured_cycles = 0;
    latency_max = 0;
    latency_min = 1000;
    latency_count = 0;
    fresh_high = 0;
    fresh_set = 0;
    core_outputs = 0;
    fab_outputs = 0;
    core_snapshot = 0;
    fab_snapshot = 0;
    watchdog_cycles = 200000;
    age_limit = 3000;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    name_hash = 0;
    for (int position = 0; position < test.len(); position++)
      name_hash = name_hash * 131 + longint'(test.getc(position));
    random = new(longint'(seed) * 1000003 + name_hash);
    model = new(random);
    dma = new(model, random);
    ahb_master = new(model, random);
    ahb_master.verbose = verbose;

    run_test();
    finish_run();
  end

endmodule
