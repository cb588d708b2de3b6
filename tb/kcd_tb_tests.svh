  // power-up from a random state: inputs toggle, then both resets at their minimum length
  task automatic startup();
    core_noise = 1;
    fab_noise = 1;
    wait_core(8 + random.below(8));
    #(core_period * random.below(100) / 100.0);
    rst_core_n = 0;
    rst_fab_n = 0;
    #(RESET_NS);
    rst_core_n = 1;
    rst_fab_n = 1;
    core_noise = 0;
    fab_noise = 0;
    wait_directory();
    check_read(REG_ID, ID_VALUE, 0, "ID after power-up");
    check_read(REG_STATUS, 32'h1, 0, "STATUS after power-up");
  endtask

  function automatic void stop_traffic();
    for (int port = 0; port < 4; port++)
      auto_lookup[port] = 0;
    auto_update = 0;
    strict_update_rate = 0;
  endfunction

  function automatic void start_traffic(int pool_size, int rate, int period);
    lookup_pool.delete();
    for (int index = 0; index < pool_size; index++)
      lookup_pool.push_back(key_at(1 + random.below(5), random.below(6) * 64 + random.below(3)));
    update_pool = lookup_pool;
    for (int port = 0; port < 4; port++) begin
      auto_lookup[port] = 1;
      lookup_percent[port] = rate;
    end
    update_period = period;
    next_update_cycle = cycle + period;
    auto_update = 1;
  endfunction

  // reset with the inputs toggling while the reset is in effect
  task automatic noisy_reset(bit core, bit fabric, real fabric_delay);
    fork
      if (core) begin
        real start = $realtime;
        rst_core_n = 0;
        wait_core(6);
        core_noise = 1;
        #(start + RESET_NS - $realtime);
        core_noise = 0;
        rst_core_n = 1;
      end
      if (fabric) begin
        real start;
        #(fabric_delay);
        start = $realtime;
        rst_fab_n = 0;
        wait_fab(6);
        fab_noise = 1;
        #(start + RESET_NS - $realtime);
        fab_noise = 0;
        rst_fab_n = 1;
      end
    join
  endtask

  // registers and the AHB-Lite slave
  task automatic test_registers();
    ahb_result_t result;
    logic [31:0] value;
    int ids [$];
    logic [11:0] address;

    check_read(REG_ID, ID_VALUE, 0, "ID");
    check_read(REG_STATUS, 32'h1, 0, "STATUS");
    check_read(REG_SCRATCH, 32'h0, 0, "SCRATCH after reset");
    foreach (ids[position])
      ids.delete();
    for (int pattern = 0; pattern < 6; pattern++) begin
      case (pattern)
        0: value = 32'hffff_ffff;
        1: value = 32'ha5a5_a5a5;
        2: value = 32'h5a5a_5a5a;
        3: value = 32'h0000_0001;
        4: value = 32'h8000_0000;
        default: value = random.word();
      endcase
      check_write(REG_SCRATCH, value, 0, "SCRATCH write");
      check_read(REG_SCRATCH, value, 0, "SCRATCH read back");
    end
    check_read(REG_CLEAR, 32'h0, 0, "COUNTER_CLEAR read");

    // write followed at once by a read of the same register
    value = random.word();
    ids.push_back(ahb_post(1, REG_SCRATCH, value));
    ids.push_back(ahb_post(0, REG_SCRATCH, 0));
    ids.push_back(ahb_post(0, REG_ID, 0));
    ids.push_back(ahb_post(1, REG_SCRATCH, ~value));
    ids.push_back(ahb_post(0, REG_SCRATCH, 0));
    ids.push_back(ahb_post(0, REG_STATUS, 0));
    for (int position = 0; position < ids.size(); position++) begin
      ahb_wait(ids[position], result);
      case (position)
        1: check_result(result, 0, REG_SCRATCH, value, 0, "back-to-back SCRATCH read", '1);
        2: check_result(result, 0, REG_ID, ID_VALUE, 0, "back-to-back ID read", '1);
        4: check_result(result, 0, REG_SCRATCH, ~value, 0, "back-to-back SCRATCH read", '1);
        5: check_result(result, 0, REG_STATUS, 32'h1, 0, "back-to-back STATUS read", '1);
        default: check_result(result, 1, REG_SCRATCH, 0, 0, "back-to-back SCRATCH write", 0);
      endcase
    end
    ids.delete();

    // error responses
    for (int index = 0; index < 10; index++) begin
      address = index < 2 ? 12'(4 * index) : REG_COUNTER + 12'(4 * (index - 2));
      check_write(address, random.word(), 1, "write to a read-only register");
    end
    check_read(REG_COUNTER + 12'h20, 0, 1, "read of an unmapped address");
    check_read(12'h100, 0, 1, "read of an unmapped address");
    check_read(12'hffc, 0, 1, "read of an unmapped address");
    check_write(12'h030, 0, 1, "write to an unmapped address");
    check_write(12'h804, 0, 1, "write to an unmapped address");
    check_read(12'h001, 0, 1, "read at an unaligned address");
    check_read(12'h00a, 0, 1, "read at an unaligned address");
    check_write(12'h009, 32'h1234_5678, 1, "write at an unaligned address");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(0, REG_ID, 0, 3'(size), result);
      check_result(result, 0, REG_ID, 0, 1, $sformatf("ID read of size %0d", size), 0);
      ahb_access(0, REG_COUNTER, 0, 3'(size), result);
      check_result(result, 0, REG_COUNTER, 0, 1, $sformatf("counter read of size %0d", size), 0);
      ahb_access(1, REG_SCRATCH, 32'hdead_0000 | size, 3'(size), result);
      check_result(result, 1, REG_SCRATCH, 0, 1, $sformatf("SCRATCH write of size %0d", size), 0);
    end
    check_write(REG_CLEAR, 32'h1, 1, "COUNTER_CLEAR write of byte size", SIZE_BYTE);
    check_read(REG_SCRATCH, ~value, 0, "SCRATCH after refused writes");

    // transfers behind an error, BUSY and IDLE, and behind another slave
    ids.push_back(ahb_post(1, REG_ID, 32'h1));
    ids.push_back(ahb_post(0, REG_SCRATCH, 0));
    ids.push_back(ahb_post(0, REG_ID, 0, SIZE_WORD, TRANS_BUSY));
    ids.push_back(ahb_post(0, REG_SCRATCH, 0, SIZE_WORD, TRANS_IDLE));
    ids.push_back(ahb_post(1, REG_SCRATCH, 32'h1111_2222, SIZE_WORD, TRANS_NONSEQ, 0, 3));
    ids.push_back(ahb_post(0, REG_SCRATCH, 0));
    ids.push_back(ahb_post(0, REG_ID, 0, SIZE_WORD, TRANS_NONSEQ, 0, 2));
    ids.push_back(ahb_post(1, REG_SCRATCH, value));
    ids.push_back(ahb_post(0, REG_COUNTER, 0, SIZE_WORD, TRANS_NONSEQ, 0, 1));
    ids.push_back(ahb_post(0, REG_SCRATCH, 0));
    ids.push_back(ahb_post(0, REG_CLEAR, 0));
    ids.push_back(ahb_post(1, REG_STATUS, 0));
    ids.push_back(ahb_post(0, REG_STATUS, 0));
    for (int position = 0; position < ids.size(); position++) begin
      ahb_wait(ids[position], result);
      case (position)
        0: check_result(result, 1, REG_ID, 0, 1, "ID write in a burst", 0);
        1: check_result(result, 0, REG_SCRATCH, ~value, 0, "SCRATCH read behind an error", '1);
        5: check_result(result, 0, REG_SCRATCH, ~value, 0, "SCRATCH read behind another slave's write", '1);
        9: check_result(result, 0, REG_SCRATCH, value, 0, "SCRATCH read behind another slave", '1);
        10: check_result(result, 0, REG_CLEAR, 0, 0, "COUNTER_CLEAR read in a burst", '1);
        11: check_result(result, 1, REG_STATUS, 0, 1, "STATUS write in a burst", 0);
        12: check_result(result, 0, REG_STATUS, 1, 0, "STATUS read behind an error", '1);
        7: check_result(result, 1, REG_SCRATCH, 0, 0, "SCRATCH write in a burst", 0);
        default: ;
      endcase
    end
    ids.delete();
    check_read(REG_SCRATCH, value, 0, "SCRATCH after the burst");
  endtask

  // many hits on four ports while updates rewrite other keys
  task automatic test_workload();
    int lookups [$];
    int updates [$];
    int first_touches;
    counters_t baseline;
    counters_t counts;
    longint accepted_before;
    longint updates_before;
    longint window_start;
    real lookups_per_cycle;
    int window;
    int tag;

    watchdog_cycles = 9000;
    window = 2048;
    for (int set = 0; set < 64; set++) begin
      lookups.push_back(key_at(new_high(), set));
      model.set_initial(lookups[$], model.random_entry(!random.chance(5)));
    end
    for (int set = 128; set < 224; set++) begin
      updates.push_back(key_at(new_high(), set));
      make_present(updates[$]);
    end

    dma.latency_min = 2;
    dma.latency_max = 24;
    for (int port = 0; port < 4; port++) begin
      foreach (lookups[position])
        void'(send(port, lookups[position]));
      foreach (updates[position])
        void'(send(port, updates[position]));
    end
    wait_idle(3000);
    read_counters(baseline);
    if (baseline[MISSES] != 4 * (lookups.size() + updates.size()) || baseline[FILLS] != baseline[MISSES])
      model.error($sformatf("warm-up of %0d keys counted %0d misses and %0d fills", 4 * (lookups.size() + updates.size()),
                            baseline[MISSES], baseline[FILLS]));
    if (baseline[DROPPED] != 0 || baseline[EVICTIONS] != 0 || baseline[INVALIDATIONS] != 0 || baseline[UPDATES] != 0)
      model.error("warm-up counted drops, evictions, invalidations or updates");
    clear_counters();
    read_counters(baseline);

    // sustained window
    accepted_before = model.accepted;
    updates_before = updates_accepted;
    lookup_pool = lookups;
    update_pool = updates;
    update_position = 0;
    update_period = 8;
    write_percent = 55;
    invalidate_percent = 35;
    pass_percent = 85;
    for (int port = 0; port < 4; port++) begin
      auto_lookup[port] = 1;
      lookup_percent[port] = 100;
    end
    wait_core(16);
    first_touches = 0;
    measure = 1;
    window_start = cycle;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    next_update_cycle = cycle + 2;
    auto_update = 1;
    strict_update_rate = 1;
    update_touched.delete();
    while (cycle - window_start < window)
      wait_core(1);
    measure = 0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    stop_traffic();
    wait_idle(1000);
    first_touches = update_touched.num();

    lookups_per_cycle = real'(measured_lookups) / real'(measured_cycles);
    $display("window of %0d cycles: %0d lookups, %0d updates, hit latency %0d to %0d cycles", measured_cycles,
             measured_lookups, updates_accepted - updates_before, latency_min, latency_max);
    $display("FIGURE lookups_per_cycle %0.3f", lookups_per_cycle);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (lookups_per_cycle < 4.0)
      model.error($sformatf("%0.3f lookups per cycle, below 4.0", lookups_per_cycle));
    if (latency_max > 7 || latency_count == 0)
      model.error($sformatf("hit latency %0d cycles, above 7", latency_max));
    if (updates_accepted - updates_before < window / update_period - 1)
      model.error($sformatf("%0d updates accepted in %0d cycles", updates_accepted - updates_before, window));

    wait_core(300 - 12);
    expect_counters(baseline, int'(model.accepted - accepted_before), 0, 0, 0, 4 * first_touches,
                    int'(updates_accepted - updates_before), 0, 0, "workload", counts);

    // the rewritten keys now answer from their last update
    for (int position = 0; position < 24; position++)
      for (int port = 0; port < 4; port++)
        tag = send(port, updates[position]);
    wait_idle(1500);
  endtask

  // hits, misses, merges, updates, evictions, drops and counters in quiet steps
  task automatic test_basic();
    counters_t baseline;
    counters_t counts;
    int key;
    int shared;
    int tag;
    int keys [$];
    int directory_set;
    int victim_sharers;
    longint requests_before;
    logic [FILL_ID_W-1:0] id;
    entry_t entry;

    watchdog_cycles = 24000;
    test_registers();
    clear_counters();
    read_counters(baseline);

    // one miss, then isolated hits of six cycles
    key = fresh_key();
    make_present(key);
    tag = send(0, key, KIND_PASS);
    wait_verdict(0, tag, 400);
    wait_core(20);
    expect_counters(baseline, ANY, 1, 1, ANY, 0, 0, 0, 0, "one miss", counts);
    baseline = counts;
    for (int count = 0; count < 3; count++) begin
      tag = send(0, key, KIND_PASS);
      wait_verdict(0, tag, 100);
      if (model.last_latency != 6)
        model.error($sformatf("cycle %0d: isolated hit took %0d cycles, not 6", cycle, model.last_latency));
    end
    for (int kind = KIND_PASS; kind <= KIND_WRAP; kind++)
      if (kind != 1)
        tag = send(0, key, kind);
    wait_idle(200);
    expect_counters(baseline, 10, 0, 0, 0, 0, 0, 0, 0, "hits", counts);
    baseline = counts;

    // contexts at the limits of the checks
    for (int shape = 0; shape < 4; shape++) begin
      key = fresh_key();
      entry = model.random_entry(1);
      case (shape)
        0: entry.ctx[CTX_LENGTH_LSB +: 32] = 0;
        1: entry.ctx[CTX_LENGTH_LSB +: 32] = 32'hffff_ffff;
        2: entry.ctx[CTX_BASE_LSB +: 64] = 64'hffff_ffff_ffff_fff0;
        default: entry.access = 0;
      endcase
      model.set_initial(key, entry);
      for (int kind = KIND_PASS; kind <= KIND_WRAP; kind++)
        if (kind != 1)
          tag = send(shape, key, kind);
    end
    wait_idle(400);

    // requests of one port joining one fill
    read_counters(baseline);
    key = fresh_key();
    make_present(key);
    dma.key_latency[key] = 80;
    requests_before = dma.requests;
    for (int count = 0; count < 4; count++)
      tag = send(1, key);
    wait_idle(400);
    dma.key_latency.delete(key);
    expect_counters(baseline, ANY, 4, 1, ANY, 0, 0, 0, 0, "four requests on one fill", counts);
    baseline = counts;
    if (dma.requests - requests_before != 1)
      model.error($sformatf("four requests of one key on one port made %0d fill requests", dma.requests - requests_before));

    // one key on every port
    shared = fresh_key();
    make_present(shared);
    requests_before = dma.requests;
    for (int port = 0; port < 4; port++)
      tag = send(port, shared);
    wait_idle(400);
    expect_counters(baseline, ANY, 4, 4, ANY, 0, 0, 0, 0, "one key on four ports", counts);
    baseline = counts;
    if (dma.requests - requests_before != 4)
      model.error($sformatf("one key on four ports made %0d fill requests", dma.requests - requests_before));

    // a key without context is cached too
    key = fresh_key();
    make_absent(key);
    for (int count = 0; count < 3; count++)
      tag = send(2, key);
    wait_idle(400);
    for (int count = 0; count < 2; count++)
      tag = send(2, key);
    wait_idle(100);
    expect_counters(baseline, ANY, 3, 1, ANY, 0, 0, 0, 0, "key without context", counts);
    baseline = counts;

    // write, invalidate and ignored opcodes
    post_update(shared, OP_WRITE);
    wait_idle(100);
    wait_core(280);
    expect_counters(baseline, 0, 0, 0, 0, 4, 1, 0, 0, "write update", counts);
    baseline = counts;
    for (int port = 0; port < 4; port++)
      tag = send(port, shared);
    wait_idle(400);
    expect_counters(baseline, ANY, 4, 4, ANY, 0, 0, 0, 0, "lookups after a write update", counts);
    baseline = counts;
    post_update(shared, OP_INVALIDATE);
    wait_idle(100);
    wait_core(280);
    for (int port = 0; port < 4; port++)
      tag = send(port, shared);
    wait_idle(400);
    expect_counters(baseline, ANY, 4, 4, ANY, 4, 1, 0, 0, "invalidate update", counts);
    baseline = counts;
    post_update(shared, 4'd0);
    post_update(shared, 4'd3);
    post_update(shared, 4'd15);
    wait_idle(200);
    wait_core(280);
    for (int port = 0; port < 4; port++)
      tag = send(port, shared);
    wait_idle(100);
    expect_counters(baseline, 4, 0, 0, 0, 0, 3, 0, 0, "ignored opcodes", counts);
    baseline = counts;
    post_update(shared, OP_WRITE);
    wait_idle(100);
    wait_core(280);
    expect_counters(baseline, 0, 0, 0, 0, 4, 1, 0, 0, "write update of a key without context", counts);
    baseline = counts;

    // eviction from a full directory set
    directory_set = fresh_directory_set();
    keys.delete();
    for (int count = 0; count < 3; count++) begin
      keys.push_back(key_at(new_high(), directory_set));
      make_present(keys[$]);
    end
    tag = send(0, keys[0]);
    wait_idle(200);
    tag = send(0, keys[1]);
    tag = send(1, keys[1]);
    wait_idle(200);
    read_counters(baseline);
    tag = send(2, keys[2]);
    wait_idle(300);
    wait_core(40);
    expect_counters(baseline, ANY, 1, 1, ANY, ANY, 0, 1, 0, "eviction", counts);
    victim_sharers = counts[INVALIDATIONS] - baseline[INVALIDATIONS];
    baseline = counts;
    if (victim_sharers == 1) begin
      tag = send(0, keys[1]);
      tag = send(1, keys[1]);
      wait_idle(200);
      expect_counters(baseline, 2, 0, 0, 0, ANY, 0, ANY, 0, "lookups of the kept key", counts);
      baseline = counts;
      tag = send(0, keys[0]);
    end else if (victim_sharers == 2) begin
      tag = send(0, keys[0]);
      wait_idle(200);
      expect_counters(baseline, 1, 0, 0, 0, ANY, 0, ANY, 0, "lookups of the kept key", counts);
      baseline = counts;
      tag = send(0, keys[1]);
      tag = send(1, keys[1]);
    end else begin
      model.error($sformatf("an eviction invalidated %0d sharers, expected 1 or 2", victim_sharers));
    end
    wait_idle(300);
    expect_counters(baseline, ANY, victim_sharers, victim_sharers, ANY, ANY, 0, ANY, 0, "lookups of the evicted key", counts);
    baseline = counts;

    // six keys on one directory set from every port at long latencies
    directory_set = fresh_directory_set();
    keys.delete();
    for (int count = 0; count < 6; count++)
      keys.push_back(key_at(new_high(), directory_set));
    dma.long_percent = 60;
    for (int round = 0; round < 2; round++)
      for (int port = 0; port < 4; port++)
        for (int count = 0; count < 3; count++)
          tag = send(port, keys[random.below(6)]);
    wait_idle(4000);

    // any order at latencies up to 300
    for (int count = 0; count < 48; count++)
      tag = send(count % 4, fresh_key());
    wait_idle(2000);
    dma.long_percent = 0;
    wait_core(20);

    // returns that no fill waits for
    read_counters(baseline);
    for (int pipe = 0; pipe < 4; pipe++)
      dma.inject({2'(pipe), 5'(random.below(32)), 1'(random.below(2))}, pipe == 0 ? FILL_OK : 4'(pipe));
    wait_core(30);
    expect_counters(baseline, 0, 0, 0, 0, 0, 0, 0, 4, "returns with no outstanding fill", counts);
    baseline = counts;

    // a return of the other generation
    key = fresh_key();
    make_present(key);
    dma.key_hold[key] = 1;
    tag = send(3, key);
    wait_fills(1, 100);
    id = dma.id_of(key);
    dma.inject(id ^ 8'h01, FILL_OK);
    wait_core(20);
    dma.key_hold.delete(key);
    dma.release_key(key, cycle + 2);
    wait_idle(200);
    expect_counters(baseline, ANY, 1, 1, ANY, 0, 0, 0, 1, "return of the other generation", counts);
    baseline = counts;

    // counter clear only on bit 0
    check_write(REG_CLEAR, 32'h0, 0, "COUNTER_CLEAR write of zero");
    expect_counters(baseline, 0, 0, 0, 0, 0, 0, 0, 0, "COUNTER_CLEAR write of zero", counts);
    check_write(REG_CLEAR, 32'hffff_fffe, 0, "COUNTER_CLEAR write without bit 0");
    expect_counters(baseline, 0, 0, 0, 0, 0, 0, 0, 0, "COUNTER_CLEAR write without bit 0", counts);
    for (int index = 0; index < 8; index++)
      if (baseline[index] == 0 && index != REPLAYS && index != EVICTIONS)
        model.error($sformatf("counter %s never counted", counter_name(index)));
    clear_counters();
  endtask

  // updates 8 cycles apart while the first fill of their key is at DMA for 300 cycles
  task automatic case_fill_generation();
    int keys [2];
    int tag;

    for (int pair = 0; pair < 2; pair++) begin
      keys[pair] = fresh_key();
      make_present(keys[pair]);
      tag = send(2 * pair + 1, keys[pair]);
    end
    wait_idle(300);
    for (int pair = 0; pair < 2; pair++) begin
      dma.key_latency[keys[pair]] = 300;
      tag = send(2 * pair, keys[pair]);
    end
    wait_fills(2, 100);
    for (int pair = 0; pair < 2; pair++)
      dma.key_latency.delete(keys[pair]);
    wait_core(20);
    post_update(keys[0], OP_WRITE);
    post_update(keys[1], OP_WRITE);
    wait_core(8);
    post_update(keys[0], OP_WRITE);
    post_update(keys[1], OP_INVALIDATE);
    for (int step = 0; step < 40; step++) begin
      for (int pair = 0; pair < 2; pair++) begin
        tag = send(2 * pair, keys[pair]);
        tag = send(2 * pair, fresh_key());
      end
      wait_core(10);
    end
    wait_idle(1500);
    wait_core(280);
    for (int port = 0; port < 4; port++)
      for (int pair = 0; pair < 2; pair++)
        tag = send(port, keys[pair]);
    wait_idle(600);
  endtask

  // first update, a fill from another port, second update on one key
  task automatic case_update_fill_update();
    int keys [12];
    int tag;
    longint start;

    for (int point = 0; point < 12; point++) begin
      keys[point] = fresh_key();
      make_present(keys[point]);
      tag = send(0, keys[point]);
    end
    wait_idle(400);
    for (int point = 0; point < 12; point++) begin
      start = cycle;
      post_update(keys[point], OP_WRITE);
      while (cycle - start < point) wait_core(1);
      tag = send(1 + point % 3, keys[point]);
      while (cycle - start < point + 1 + point % 3) wait_core(1);
      post_update(keys[point], point % 4 == 3 ? OP_INVALIDATE : OP_WRITE);
      wait_core(30);
    end
    wait_idle(1500);
    wait_core(280);
    for (int port = 0; port < 4; port++)
      foreach (keys[point])
        tag = send(port, keys[point]);
    wait_idle(800);
  endtask

  // a fill return one slot either side of a request of its key, then an update
  task automatic case_install_race();
    int keys [8];
    int tag;
    longint start;

    for (int point = 0; point < 8; point++) begin
      keys[point] = fresh_key();
      make_present(keys[point]);
      dma.key_hold[keys[point]] = 1;
      tag = send(0, keys[point]);
    end
    wait_fills(8, 200);
    foreach (keys[point])
      dma.key_hold.delete(keys[point]);
    for (int point = 0; point < 8; point++) begin
      start = cycle;
      dma.release_key(keys[point], start + 6 + (point - 3));
      wait_core(5);
      tag = send(0, keys[point]);
      wait_core(30);
    end
    wait_idle(600);
    foreach (keys[point])
      post_update(keys[point], OP_WRITE);
    wait_idle(400);
    wait_core(280);
    for (int repeat_count = 0; repeat_count < 2; repeat_count++)
      foreach (keys[point])
        tag = send(0, keys[point]);
    wait_idle(600);
  endtask

  // retirement of an update and a fill of another key on one directory set
  task automatic case_retire_race();
    int first [14];
    int second [14];
    int directory_set;
    int tag;
    longint start;

    for (int point = 0; point < 14; point++) begin
      directory_set = fresh_directory_set();
      first[point] = key_at(new_high(), directory_set);
      second[point] = key_at(new_high(), directory_set);
      make_present(first[point]);
      make_present(second[point]);
      tag = send(0, first[point]);
      tag = send(1, first[point]);
    end
    wait_idle(400);
    for (int point = 0; point < 14; point++) begin
      start = cycle;
      post_update(first[point], OP_WRITE);
      while (cycle - start < point) wait_core(1);
      tag = send(2, second[point]);
      wait_core(24);
    end
    wait_idle(800);
    foreach (first[point]) begin
      post_update(second[point], OP_WRITE);
      post_update(first[point], OP_WRITE);
    end
    wait_idle(800);
    wait_core(280);
    foreach (first[point]) begin
      for (int port = 0; port < 3; port++)
        tag = send(port, first[point]);
      tag = send(2, second[point]);
      tag = send(0, second[point]);
    end
    wait_idle(800);
  endtask

  // a fill that named a victim is invalidated and issued again
  task automatic case_reissue_victim();
    int keys [6][3];
    int set;
    int tag;

    for (int point = 0; point < 6; point++) begin
      set = 255 - point;
      for (int way = 0; way < 3; way++) begin
        keys[point][way] = key_at(new_high(), 256 * (way + 1) + set);
        make_present(keys[point][way]);
      end
      tag = send(0, keys[point][0]);
    end
    wait_idle(300);
    for (int point = 0; point < 6; point++)
      tag = send(0, keys[point][1]);
    wait_idle(300);

    // in two rounds of three, so that ready lets a lookup join each marked fill after its update
    for (int first = 0; first < 6; first += 3) begin
      for (int point = first; point < first + 3; point++) begin
        dma.key_hold[keys[point][2]] = 1;
        tag = send(0, keys[point][2]);
      end
      wait_fills(3, 200);
      for (int point = first; point < first + 3; point++) begin
        dma.key_hold.delete(keys[point][2]);
        wait_core(2 * (point - first));
        post_update(keys[point][2], OP_WRITE);
      end
      wait_core(30);
      for (int point = first; point < first + 3; point++)
        tag = send(0, keys[point][2]);
      wait_sent(100);
      wait_core(8);
      for (int point = first; point < first + 3; point++) begin
        dma.release_key(keys[point][2], cycle + 2 + point - first);
        tag = send(0, keys[point][0]);
        tag = send(0, keys[point][1]);
      end
      wait_idle(800);
      for (int point = first; point < first + 3; point++)
        if (dma.requests_from(0, keys[point][2]) != 2)
          model.error($sformatf("reissued fill beside a victim, set %0d: key %h fetched %0d times, 2 expected", 255 - point,
                                keys[point][2], dma.requests_from(0, keys[point][2])));
    end
    for (int point = 0; point < 6; point++)
      for (int way = 0; way < 3; way++)
        post_update(keys[point][way], OP_WRITE);
    wait_idle(400);
    wait_core(280);
    for (int point = 0; point < 6; point++)
      for (int way = 0; way < 3; way++)
        tag = send(0, keys[point][way]);
    wait_idle(600);
  endtask

  // a miss around the offer of an update of its key
  task automatic case_update_before_read();
    int keys [21];
    int tag;
    longint start;

    for (int point = 0; point < 21; point++) begin
      keys[point] = fresh_key();
      make_present(keys[point]);
      tag = send(1, keys[point]);
    end
    wait_idle(400);
    dma.latency_min = 1;
    dma.latency_max = 3;
    for (int point = 0; point < 21; point++) begin
      start = cycle;
      if (point < 8) begin
        tag = send(0, keys[point]);
        while (cycle - start < 8 - point) wait_core(1);
        post_update(keys[point], OP_WRITE);
      end else begin
        post_update(keys[point], OP_WRITE);
        while (cycle - start < point - 8) wait_core(1);
        tag = send(0, keys[point]);
      end
      wait_core(24);
    end
    wait_idle(600);
    wait_core(280);
    foreach (keys[point]) begin
      tag = send(0, keys[point]);
      tag = send(1, keys[point]);
    end
    wait_idle(600);
    dma.latency_min = 1;
    dma.latency_max = 12;
  endtask

  // no-context entries from DMA and from an invalidate that answers a waiting fill
  task automatic case_no_context();
    int key;
    int keys [9];
    int tag;
    longint start;

    key = fresh_key();
    make_absent(key);
    for (int count = 0; count < 3; count++)
      tag = send(2, key);
    wait_idle(300);
    for (int count = 0; count < 3; count++)
      tag = send(2, key);
    wait_idle(100);

    for (int point = 0; point < 9; point++) begin
      keys[point] = fresh_key();
      make_present(keys[point]);
      tag = send(1, keys[point]);
    end
    wait_idle(300);
    for (int point = 0; point < 9; point++) begin
      start = cycle;
      post_update(keys[point], OP_INVALIDATE);
      while (cycle - start < point) wait_core(1);
      tag = send(0, keys[point]);
      tag = send(0, keys[point]);
      wait_core(24);
    end
    wait_idle(600);
    wait_core(280);
    foreach (keys[point])
      tag = send(0, keys[point]);
    wait_idle(300);
    foreach (keys[point])
      post_update(keys[point], OP_WRITE);
    wait_idle(300);
    wait_core(280);
    foreach (keys[point]) begin
      tag = send(0, keys[point]);
      tag = send(1, keys[point]);
    end
    wait_idle(600);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      wait_core(1);
  endtask

  // an invalidation of one way while the other way of the set installs
  task automatic case_install_invalidation();
    int shared;
    int installing [4];
    int extra [2][4][$];
    int hits;
    int refetches;
    int tag;
    int set;
    int offset;
    longint response_cycle;

    for (int variant = 0; variant < 2; variant++)
      for (int step = 0; step < 31; step++) begin
        offset = step - 27;
        set = fresh_directory_set() & 255;
        shared = key_at(new_high(), set);
        make_present(shared);
        for (int pipe = 0; pipe < 4; pipe++) begin
          installing[pipe] = key_at(new_high(), set + 256 * (1 + pipe % 3));
          make_present(installing[pipe]);
        end

        // variant 0 caches the shared key first, variant 1 fills it beside the held fill
        if (variant == 0) begin
          for (int pipe = 0; pipe < 4; pipe++)
            tag = send(pipe, shared);
          wait_idle(300);
        end
        for (int pipe = 0; pipe < 4; pipe++) begin
          dma.key_hold[installing[pipe]] = 1;
          tag = send(pipe, installing[pipe]);
        end
        wait_fills(4, 200);
        if (variant == 1) begin
          for (int pipe = 0; pipe < 4; pipe++) begin
            tag = send(pipe, shared);
            wait_verdict(pipe, tag, 300);
          end
        end
        wait_core(8);

        response_cycle = cycle + 48;
        for (int pipe = 0; pipe < 4; pipe++) begin
          dma.release_key(installing[pipe], response_cycle + pipe);
          dma.key_hold.delete(installing[pipe]);
        end
        wait_until(response_cycle + offset - 1);
        post_update(shared, OP_WRITE);
        wait_idle(400);
        for (int pipe = 0; pipe < 4; pipe++)
          tag = send(pipe, installing[pipe]);
        wait_idle(300);
        for (int pipe = 0; pipe < 4; pipe++)
          extra[variant][pipe].push_back(dma.requests_for(installing[pipe]) - 1);
      end

    // exactly one offset of each sweep makes the invalidation meet the install
    for (int variant = 0; variant < 2; variant++)
      for (int pipe = 0; pipe < 4; pipe++) begin
        string text = "";
        hits = 0;
        refetches = 0;
        foreach (extra[variant][pipe][step]) begin
          text = {text, $sformatf(" %0d", extra[variant][pipe][step])};
          if (extra[variant][pipe][step] != 0)
            hits++;
          refetches += extra[variant][pipe][step];
        end
        $display("install sweep variant %0d pipeline %0d:%s", variant, pipe, text);
        if (hits != 1 || refetches != 1)
          model.error($sformatf("variant %0d pipeline %0d: %0d offsets of the sweep fetched the installed key %0d more times, expected one offset and one fetch",
                                variant, pipe, hits, refetches));
      end
  endtask

  // an eviction of a key cached in one way while the other way of the set installs
  task automatic case_install_eviction();
    int evicted [4];
    int shared [4];
    int newcomer [4];
    int installing [4];
    int fetched [4][$];
    int rise [$][8];
    int quiet [8];
    int step_rise [8];
    int expected;
    int hits;
    int refetches;
    int met;
    int tag;
    int directory_set;
    int offset;
    longint response_cycle;
    counters_t start_counts;
    counters_t end_counts;

    for (int step = 0; step < 12; step++) begin
      offset = step - 14;
      for (int pipe = 0; pipe < 4; pipe++) begin
        directory_set = fresh_directory_set();
        evicted[pipe] = key_at(new_high(), directory_set);
        shared[pipe] = key_at(new_high(), directory_set);
        newcomer[pipe] = key_at(new_high(), directory_set);
        installing[pipe] = key_at(new_high(), directory_set ^ 256);
        make_present(evicted[pipe]);
        make_present(shared[pipe]);
        make_present(newcomer[pipe]);
        make_present(installing[pipe]);
      end

      // each evicted key has one sharer and the other key of its directory set two
      for (int pipe = 0; pipe < 4; pipe++)
        tag = send(pipe, evicted[pipe]);
      wait_idle(300);
      for (int pipe = 0; pipe < 4; pipe++) begin
        tag = send((pipe + 2) % 4, shared[pipe]);
        tag = send((pipe + 3) % 4, shared[pipe]);
      end
      wait_idle(300);

      for (int pipe = 0; pipe < 4; pipe++) begin
        dma.key_hold[installing[pipe]] = 1;
        tag = send(pipe, installing[pipe]);
      end
      wait_fills(4, 200);
      wait_core(8);
      read_counters(start_counts);

      // the next pipeline's miss evicts the key while the held fill is answered
      response_cycle = cycle + 48;
      for (int pipe = 0; pipe < 4; pipe++) begin
        dma.release_key(installing[pipe], response_cycle + pipe);
        dma.key_hold.delete(installing[pipe]);
      end
      wait_until(response_cycle + offset - 1);
      for (int pipe = 0; pipe < 4; pipe++)
        tag = send((pipe + 1) % 4, newcomer[pipe]);
      wait_idle(400);
      read_counters(end_counts);
      for (int index = 0; index < 8; index++)
        step_rise[index] = end_counts[index] - start_counts[index];
      rise.push_back(step_rise);
      for (int pipe = 0; pipe < 4; pipe++)
        fetched[pipe].push_back(dma.requests_from(pipe, installing[pipe]) - 1);

      for (int pipe = 0; pipe < 4; pipe++) begin
        tag = send(pipe, evicted[pipe]);
        tag = send(pipe, installing[pipe]);
      end
      wait_idle(300);
      for (int pipe = 0; pipe < 4; pipe++)
        if (dma.requests_from(pipe, evicted[pipe]) != 2 || dma.requests_from(pipe, installing[pipe]) != 1 + fetched[pipe][step])
          model.error($sformatf("eviction beside an install, pipeline %0d, offset %0d: evicted key fetched %0d times and installed key %0d, expected 2 and %0d",
                                pipe, offset, dma.requests_from(pipe, evicted[pipe]),
                                dma.requests_from(pipe, installing[pipe]), 1 + fetched[pipe][step]));
    end

    // exactly one offset of each sweep clears the installed line, so its request misses and fetches once more
    for (int pipe = 0; pipe < 4; pipe++) begin
      string text = "";
      hits = 0;
      refetches = 0;
      foreach (fetched[pipe][step]) begin
        text = {text, $sformatf(" %0d", fetched[pipe][step])};
        if (fetched[pipe][step] != 0)
          hits++;
        refetches += fetched[pipe][step];
      end
      $display("eviction sweep beside an install pipeline %0d:%s", pipe, text);
      if (hits != 1 || refetches != 1)
        model.error($sformatf("eviction beside an install, pipeline %0d: %0d offsets of the sweep fetched the installed key %0d more times, expected one offset and one fetch",
                              pipe, hits, refetches));
    end

    // An eviction never cancels an install, so no return is dropped. The cleared line adds one miss, one
    // install and one replay to the counts of the first offset, where nothing meets.
    quiet = rise[0];
    foreach (rise[step]) begin
      met = 0;
      for (int pipe = 0; pipe < 4; pipe++)
        met += fetched[pipe][step];
      for (int index = 0; index < 8; index++) begin
        expected = index == DROPPED ? 0 : quiet[index] + (index inside {MISSES, FILLS, REPLAYS} ? met : 0);
        if (rise[step][index] != expected)
          model.error($sformatf("eviction beside an install, offset %0d: counter %s rose by %0d, expected %0d",
                                step - 14, counter_name(index), rise[step][index], expected));
      end
    end
  endtask

  // requests that wait on one fill replay in arrival order
  function automatic void check_order(int port, int tags [$], string label);
    int previous = -1;
    int found;

    foreach (tags[position]) begin
      found = -1;
      foreach (verdict_order[port][index])
        if (found < 0 && verdict_order[port][index] == 16'(tags[position]))
          found = index;
      if (found >= 0 && found < previous)
        model.error($sformatf("cycle %0d: %s on port %0d answered tag %h before tag %h", cycle, label, port,
                              tags[position], tags[position - 1]));
      if (found >= 0)
        previous = found;
    end
  endfunction

  task automatic case_replay_order();
    int keys [2];
    int first [$];
    int second [$];
    int blocking [3];
    int tag;

    for (int port = 0; port < 4; port++) begin
      keys[0] = fresh_key();
      make_present(keys[0]);
      dma.key_hold[keys[0]] = 1;
      verdict_order[port].delete();
      first.delete();
      for (int count = 0; count < 5; count++)
        first.push_back(send(port, keys[0]));
      wait_sent(100);
      wait_fills(1, 100);
      wait_core(10 + port);
      dma.key_hold.delete(keys[0]);
      dma.release_key(keys[0], cycle + 2);
      wait_idle(300);
      check_order(port, first, "five requests on one fill");
    end

    for (int port = 0; port < 4; port++) begin
      foreach (keys[index]) begin
        keys[index] = fresh_key();
        make_present(keys[index]);
        dma.key_hold[keys[index]] = 1;
      end
      verdict_order[port].delete();
      first.delete();
      second.delete();
      for (int count = 0; count < 6; count++)
        if (count % 2 == 0)
          first.push_back(send(port, keys[0]));
        else
          second.push_back(send(port, keys[1]));
      wait_sent(100);
      wait_fills(2, 100);
      wait_core(10);
      foreach (keys[index]) begin
        dma.key_hold.delete(keys[index]);
        dma.release_key(keys[index], cycle + 2 + port % 2 * index);
      end
      wait_idle(300);
      check_order(port, first, "requests on the first of two fills");
      check_order(port, second, "requests on the second of two fills");
    end

    // the waiting requests sit on both sides of freed queue entries
    for (int port = 0; port < 4; port++) begin
      foreach (blocking[index]) begin
        blocking[index] = fresh_key();
        make_present(blocking[index]);
        dma.key_hold[blocking[index]] = 1;
        for (int count = 0; count < 2 - index % 2; count++)
          tag = send(port, blocking[index]);
      end
      keys[0] = fresh_key();
      make_present(keys[0]);
      dma.key_hold[keys[0]] = 1;
      wait_sent(100);
      wait_fills(3, 100);
      first.delete();
      verdict_order[port].delete();
      for (int step = 0; step < 3; step++) begin
        if (step < 2) begin
          dma.key_hold.delete(blocking[2 - 2 * step]);
          dma.release_key(blocking[2 - 2 * step], cycle + 2);
          wait_core(30);
        end
        for (int count = 0; count < 2; count++)
          first.push_back(send(port, keys[0]));
        wait_sent(100);
        wait_core(4);
      end
      dma.key_hold.delete(keys[0]);
      dma.release_key(keys[0], cycle + 2);
      wait_core(60);
      dma.key_hold.delete(blocking[1]);
      dma.release_key(blocking[1], cycle + 2);
      wait_idle(300);
      check_order(port, first, "requests on one fill in reused queue entries");
    end
  endtask

  // a request that takes a queue entry below older requests of the same fill is answered after them
  task automatic case_replay_age();
    int key;
    int blocker [11];
    int waiting [$];
    int freed [$];
    int refill [$];
    int tag;
    int last;
    int below;
    int count;

    for (int port = 0; port < 4; port++)
      for (int low = 0; low < 10; low++)
        for (int first = low + 1; first <= 10; first += 5) begin
          last = first + 4 > 10 ? 10 : first + 4;
          below = last - first + 1 + low - 5 > 0 ? last - first + 1 + low - 5 : 0;
          key = fresh_key();
          make_present(key);
          dma.key_hold[key] = 1;
          verdict_order[port].delete();
          waiting.delete();

          // one burst fills the queue, with the waiting key in entries first to last
          count = 1;
          for (int entry = 0; entry < 11; entry++) begin
            if (entry >= first && entry <= last) begin
              blocker[entry] = 0;
              waiting.push_back(send(port, key));
            end else begin
              blocker[entry] = fresh_key();
              make_present(blocker[entry]);
              dma.key_hold[blocker[entry]] = 1;
              tag = send(port, blocker[entry]);
              count++;
            end
          end
          wait_sent(200);
          wait_fills(count, 200);

          // six entries free from low - below upwards, and the entries below low are taken again at once, so
          // that the next request of the key takes entry low
          freed.delete();
          for (int entry = low - below; entry < 11; entry++)
            if (blocker[entry] != 0) begin
              freed.push_back(blocker[entry]);
              blocker[entry] = 0;
            end
          release_fills(freed);
          while (model.port_pending[port] > 11 - freed.size())
            wait_core(1);
          wait_core(4);
          hold_fills(port, below, refill);
          waiting.push_back(send(port, key));
          wait_sent(100);
          wait_core(8);

          dma.key_hold.delete(key);
          dma.release_key(key, cycle + 2);
          wait_core(40);
          foreach (blocker[entry])
            if (blocker[entry] != 0)
              refill.push_back(blocker[entry]);
          release_fills(refill);
          wait_idle(400);
          check_order(port, waiting, $sformatf("requests on one fill in entries %0d to %0d, then %0d", first, last, low));
        end
  endtask

  // back-to-back updates in the four banks while other pipelines fill the same keys
  task automatic case_bank_updates();
    int keys [8];
    int tag;
    longint start;

    for (int offset = 0; offset < 12; offset++) begin
      foreach (keys[index]) begin
        keys[index] = key_at(new_high(), 4 * (fresh_directory_set() % 256) + index % 4);
        make_present(keys[index]);
        tag = send(0, keys[index]);
        tag = send(1, keys[index]);
        if (index % 2 == 0)
          tag = send(2, keys[index]);
      end
      wait_idle(400);
      start = cycle;
      foreach (keys[index])
        post_update(keys[index], index % 3 == 2 ? OP_INVALIDATE : OP_WRITE);
      wait_until(start + offset);
      foreach (keys[index]) begin
        tag = send(3, keys[index]);
        if (index % 2 == 1)
          tag = send(2, keys[index]);
      end
      wait_idle(1500);
      foreach (keys[index])
        post_update(keys[index], OP_WRITE);
      wait_idle(600);
      wait_until(last_update_transfer + 260);
      foreach (keys[index])
        for (int port = 0; port < 4; port++)
          tag = send(port, keys[index]);
      wait_idle(400);
    end
  endtask

  // in every fill table entry, a miss names its victim, and an update of the victim must then leave the new line
  task automatic case_victim_drop();
    int victim [4];
    int other [4];
    int newcomer [4];
    int held [$];
    int set;
    int tag;

    for (int entry = 0; entry < 11; entry++) begin
      for (int port = 0; port < 4; port++) begin
        set = fresh_directory_set() & 255;
        victim[port] = key_at(new_high(), set);
        other[port] = key_at(new_high(), set + 256);
        newcomer[port] = key_at(new_high(), set + 512);
        make_present(victim[port]);
        make_present(other[port]);
        make_present(newcomer[port]);
        tag = send(port, victim[port]);
      end
      wait_idle(400);
      for (int port = 0; port < 4; port++)
        tag = send(port, other[port]);
      wait_idle(400);

      // held fills push the newcomer into the entry, and its copies arrive while it is sent
      held.delete();
      for (int port = 0; port < 4; port++) begin
        for (int count = 0; count < entry; count++) begin
          held.push_back(fresh_key());
          make_present(held[$]);
          dma.key_hold[held[$]] = 1;
          tag = send(port, held[$]);
        end
        for (int copy = 0; copy < 5; copy++)
          tag = send(port, newcomer[port]);
      end
      wait_core(60);
      release_fills(held);
      wait_idle(800);

      for (int port = 0; port < 4; port++)
        post_update(victim[port], OP_WRITE);
      wait_idle(400);
      for (int port = 0; port < 4; port++)
        tag = send(port, newcomer[port]);
      wait_idle(400);
      for (int port = 0; port < 4; port++)
        if (dma.requests_from(port, newcomer[port]) != 1)
          model.error($sformatf("victim drop, pipeline %0d, entry %0d: key %h fetched %0d times", port, entry,
                                newcomer[port], dma.requests_from(port, newcomer[port])));
    end
  endtask

  // waiting requests replay only when their fill or, for a third miss, a fill of their set installs
  task automatic case_replay_wake();
    int held [4][4];
    int first [4];
    int second [4];
    int third [4];
    int released [$];
    int set;
    int tag;
    counters_t baseline;
    counters_t counts;

    wait_idle(400);
    read_counters(baseline);
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 4; index++) begin
        held[port][index] = fresh_key();
        make_present(held[port][index]);
        dma.key_hold[held[port][index]] = 1;
        tag = send(port, held[port][index]);
      end
      set = fresh_directory_set() & 255;
      first[port] = key_at(new_high(), set);
      second[port] = key_at(new_high(), set + 256);
      third[port] = key_at(new_high(), set + 512);
      make_present(first[port]);
      make_present(second[port]);
      make_present(third[port]);
      dma.key_hold[first[port]] = 1;
      dma.key_hold[second[port]] = 1;
      tag = send(port, first[port]);
      tag = send(port, second[port]);
      tag = send(port, third[port]);
    end
    wait_sent(200);
    wait_core(60);

    // another set installs, then the second way of the set, then the first
    released.delete();
    for (int port = 0; port < 4; port++)
      released.push_back(held[port][0]);
    release_fills(released);
    wait_core(60);
    released.delete();
    for (int port = 0; port < 4; port++)
      released.push_back(second[port]);
    release_fills(released);
    wait_core(80);
    released.delete();
    for (int port = 0; port < 4; port++)
      released.push_back(first[port]);
    release_fills(released);
    wait_core(60);
    released.delete();
    for (int port = 0; port < 4; port++)
      for (int index = 1; index < 4; index++)
        released.push_back(held[port][index]);
    release_fills(released);
    wait_idle(600);

    // six requests on each port replay once, and the third miss twice, for its set and then for its own fill
    expect_counters(baseline, ANY, 28, 28, 32, 0, 0, ANY, 0, "replay wake-up", counts);
  endtask

  // a second request of a key joins its fill in every cycle of the fill's issue, in the entries reached with ready high
  task automatic case_join_window();
    int newcomer [4];
    int held [$];
    int tag;

    for (int entry = 0; entry < 5; entry++)
      for (int delay = 1; delay <= 24; delay++) begin
        held.delete();
        for (int port = 0; port < 4; port++) begin
          for (int count = 0; count < entry; count++) begin
            held.push_back(fresh_key());
            make_present(held[$]);
            dma.key_hold[held[$]] = 1;
            tag = send(port, held[$]);
          end
          newcomer[port] = fresh_key();
          make_present(newcomer[port]);
          tag = send(port, newcomer[port]);
        end
        wait_sent(100);
        wait_core(delay);
        for (int port = 0; port < 4; port++)
          tag = send(port, newcomer[port]);
        wait_core(40);
        release_fills(held);
        wait_idle(600);
        for (int port = 0; port < 4; port++)
          if (dma.requests_from(port, newcomer[port]) != 1)
            model.error($sformatf("join window, pipeline %0d, entry %0d, delay %0d: key %h fetched %0d times", port,
                                  entry, delay, newcomer[port], dma.requests_from(port, newcomer[port])));
      end
  endtask

  // the reference model takes an older context only while its request is inside the window of the next update
  function automatic void check_update_window();
    kcd_random probe_random;
    kcd_model probe;
    entry_t contexts [3];
    logic [VERDICT_W-1:0] verdicts [3];
    logic [REQ_W-1:0] request;
    longint offers [2];
    longint transfers [2];
    longint sends [$];
    longint seen;
    int index;
    bit taken;
    bit allowed;

    probe_random = new(longint'(seed));
    probe = new(probe_random);
    probe.error_limit = 0;
    offers = '{1000, 1060};
    transfers = '{1004, 1068};
    sends = '{990, 1003, 1004, 1100, 1259, 1260, 1261, 1300, 1324, 1325, 1400};
    index = 0;
    foreach (sends[position])
      for (int answer = 0; answer < 3; answer++) begin
        index++;
        do begin
          foreach (contexts[version])
            contexts[version] = probe.random_entry(1);
          request = pack_request(16'(index), {context_variant(contexts[2].ctx), 24'(index)},
                                 context_base(contexts[2].ctx), 0, 0, context_domain(contexts[2].ctx));
          foreach (verdicts[version])
            verdicts[version] = expected_verdict(request, contexts[version]);
        end while (verdicts[0] == verdicts[1] || verdicts[1] == verdicts[2] || verdicts[0] == verdicts[2]);
        probe.set_initial(index, contexts[0]);
        for (int update = 0; update < 2; update++) begin
          probe.offer_update(pack_update(OP_WRITE, {8'd0, 24'(index)}, contexts[update + 1]), offers[update]);
          probe.transfer_update(transfers[update]);
        end

        probe.accept_request(0, request, sends[position]);
        seen = sends[position] + 6;
        taken = probe.check_verdict(0, verdicts[answer], seen);
        case (answer)
          0: allowed = sends[position] <= transfers[0] + 256;
          1: allowed = offers[0] <= seen && sends[position] <= transfers[1] + 256;
          default: allowed = offers[1] <= seen;
        endcase
        if (taken && !allowed)
          model.error($sformatf("reference model took version %0d for a lookup sent at cycle %0d, updates transferred at %0d and %0d",
                                answer, sends[position], transfers[0], transfers[1]));
        if (!taken && allowed)
          model.error($sformatf("reference model refused version %0d for a lookup sent at cycle %0d, updates transferred at %0d and %0d",
                                answer, sends[position], transfers[0], transfers[1]));
      end
  endfunction

  // one lookup of a key that is written every 64 cycles while DMA answers each fill 100 cycles after taking it
  task automatic case_update_faster_than_fill();
    int key;
    int port;
    int tag;
    int bound;
    int kept_write;
    int kept_invalidate;
    longint transfer;
    longint longest;

    // A lookup that waits on the key's fill is answered by the third fill return after it joins at the latest,
    // so the bound is three round trips of 100 cycles with 25 each to drop, issue again and install, and 25
    // for the lookup's own miss and verdict.
    bound = 3 * (100 + 25) + 25;
    check_update_window();
    kept_write = write_percent;
    kept_invalidate = invalidate_percent;
    write_percent = 100;
    invalidate_percent = 0;
    longest = 0;
    for (int trial = 0; trial < 8; trial++) begin
      key = fresh_key();
      make_present(key);
      dma.key_latency[key] = 100;
      update_pool.delete();
      update_pool.push_back(key);
      update_period = 64;
      next_update_cycle = cycle + 1;
      auto_update = 1;

      // the lookup meets the update period at a different phase in each trial, two trials on each port
      wait_core(130 + 8 * trial);
      port = trial % 4;
      tag = send(port, key);
      while (model.transfer_of(port, 16'(tag)) < 0)
        wait_core(1);
      transfer = model.transfer_of(port, 16'(tag));
      while (model.transfer_of(port, 16'(tag)) >= 0 && cycle - transfer <= bound)
        wait_core(1);
      if (model.transfer_of(port, 16'(tag)) >= 0)
        model.error($sformatf("cycle %0d: lookup of key %h sent on port %0d at cycle %0d has no verdict after %0d cycles, with the key written every 64 cycles and its fills answered after 100",
                              cycle, key, port, transfer, bound));
      else if (cycle - transfer > longest)
        longest = cycle - transfer;
      auto_update = 0;
      wait_idle(2000);
      dma.key_latency.delete(key);
    end
    $display("key written every 64 cycles: the longest verdict took %0d cycles, bound %0d", longest, bound);
    write_percent = kept_write;
    invalidate_percent = kept_invalidate;
  endtask

  // one lookup in ten on port 0 names a key whose updates are offered back to back, with DMA answering in 4 cycles
  task automatic case_update_stream();
    int cached [$];
    int key;
    int tag;
    int count;
    int kept_write;
    int kept_invalidate;
    int latency_range [2];
    longint start;
    longint sent_before;
    longint updates_before;
    longint taken;

    latency_range = '{dma.latency_min, dma.latency_max};
    dma.latency_min = 4;
    dma.latency_max = 4;
    key = fresh_key();
    make_present(key);
    tag = send(0, key);
    for (int index = 0; index < 40; index++) begin
      cached.push_back(fresh_key());
      tag = send(0, cached[$]);
    end
    wait_idle(600);

    kept_write = write_percent;
    kept_invalidate = invalidate_percent;
    write_percent = 100;
    invalidate_percent = 0;
    update_pool.delete();
    update_pool.push_back(key);
    update_period = 1;
    next_update_cycle = cycle + 1;
    auto_update = 1;
    start = cycle;
    sent_before = sent[0];
    updates_before = updates_accepted;
    count = 0;
    while (cycle - start < 6000) begin
      while (send_queue[0].size() < 2) begin
        tag = send(0, count % 10 == 9 ? key : cached[random.below(cached.size())]);
        count++;
      end
      wait_core(1);
    end
    taken = sent[0] - sent_before;
    auto_update = 0;
    send_queue[0].delete();
    wait_idle(3000);
    $display("update stream: port 0 took %0d lookups and the update port %0d updates in 6,000 cycles", taken,
             updates_accepted - updates_before);

    // The floor is half of the offered rate. The nine lookups in ten that hit must not wait behind the written
    // key's fills, and a floor nearer the offered rate would depend on the depth of the replay queue.
    if (taken < 3000)
      model.error($sformatf("port 0 took %0d lookups in 6,000 cycles with one in ten on a key under back-to-back updates, below 3,000",
                            taken));
    dma.latency_min = latency_range[0];
    dma.latency_max = latency_range[1];
    write_percent = kept_write;
    invalidate_percent = kept_invalidate;
  endtask

  // The port order check is fed known answers: a later version, an older one after it, the same on another port, and
  // a verdict of no context that two versions on either side of the floor would give.
  function automatic void check_port_order();
    kcd_random probe_random;
    kcd_model probe;
    entry_t entries [2][3];
    logic [REQ_W-1:0] request;
    logic [3:0] opcode;
    int keys [8] = '{1, 1, 1, 1, 1, 2, 2, 2};
    int ports [8] = '{0, 0, 0, 1, 0, 0, 0, 0};
    longint sends [8] = '{1030, 1039, 1041, 1041, 1060, 2030, 2040, 2300};
    longint seen [8] = '{1040, 1045, 1050, 1050, 1066, 2036, 2046, 2306};
    int answers [8] = '{2, 1, 1, 1, 2, 1, 2, 2};
    bit refused [8] = '{0, 0, 1, 0, 0, 0, 1, 0};
    longint offers [2] = '{0, 10};
    longint transfers [2] = '{4, 20};
    bit taken;

    probe_random = new(longint'(seed) + 17);
    probe = new(probe_random);
    probe.error_limit = 0;
    for (int key = 0; key < 2; key++) begin
      entries[key][0] = probe.random_entry(key == 0);
      probe.set_initial(key + 1, entries[key][0]);
      for (int update = 0; update < 2; update++) begin
        opcode = key == 1 && update == 1 ? OP_INVALIDATE : OP_WRITE;
        entries[key][update + 1] = probe.new_context(key + 1, 1);
        entries[key][update + 1].present = opcode == OP_WRITE;
        probe.offer_update(pack_update(opcode, {8'd0, 24'(key + 1)}, entries[key][update + 1]),
                           1000 * (key + 1) + offers[update]);
        probe.transfer_update(1000 * (key + 1) + transfers[update]);
      end
    end

    foreach (sends[step]) begin
      request = pack_request(16'(step), {8'd0, 24'(keys[step])}, {probe_random.word(), probe_random.word()}, 0, 0, 0);
      probe.accept_request(ports[step], request, sends[step]);
      taken = probe.check_verdict(ports[step], expected_verdict(request, entries[keys[step] - 1][answers[step]]),
                                  seen[step]);
      if (taken && refused[step])
        model.error($sformatf("port order check took version %0d of key %0d on port %0d for a lookup sent at cycle %0d",
                              answers[step], keys[step], ports[step], sends[step]));
      if (!taken && !refused[step])
        model.error($sformatf("port order check refused version %0d of key %0d on port %0d for a lookup sent at cycle %0d",
                              answers[step], keys[step], ports[step], sends[step]));
    end
  endfunction

  // Key K is cached by every pipeline and looked up at about one edge in two on every port while it is written in
  // pairs. DMA reads memory when it answers, and the second context is in memory while the first update is in
  // flight, so a fill marked by the first update can return the second context.
  task automatic case_update_pairs();
    int key;
    int tag;
    int kept_latency [2];
    int kept_late_read;
    longint start;
    longint accepted;
    longint pairs;

    check_port_order();
    kept_latency = '{dma.latency_min, dma.latency_max};
    kept_late_read = dma.late_read_percent;
    pairs = 0;
    for (int trial = 0; trial < 6; trial++) begin
      key = fresh_key();
      make_present(key);
      for (int port = 0; port < 4; port++)
        tag = send(port, key);
      wait_idle(300);

      dma.latency_min = 2;
      dma.latency_max = 12;
      dma.late_read_percent = 100;
      lookup_pool.delete();
      lookup_pool.push_back(key);
      for (int port = 0; port < 4; port++) begin
        auto_lookup[port] = 1;
        lookup_percent[port] = 50;
      end
      start = cycle;
      while (cycle - start < 1500) begin
        accepted = updates_accepted;
        post_update(key, OP_WRITE);
        post_update(key, OP_WRITE);
        while (updates_accepted < accepted + 2)
          wait_core(1);
        pairs++;
        wait_core(random.range(0, 30));
      end
      stop_traffic();
      wait_idle(1000);
      dma.latency_min = kept_latency[0];
      dma.latency_max = kept_latency[1];
      dma.late_read_percent = kept_late_read;
    end
    $display("update pairs: %0d pairs of updates of a key looked up on every port", pairs);
  endtask

  // Keys written faster than their fills return are each looked up once on port 0, 20 cycles apart, and port 0 then
  // offers a hit on another key at every edge, or stays idle. Once a key's lookup is answered no lookup waits on
  // it, so its fill requests must stop and its fill table entry must free.
  task automatic case_marked_without_waiters(int count, int spacing, bit hits);
    int keys [$];
    int tags [$];
    int answered [$];
    int after [$];
    int cached;
    int tag;
    int bound;
    int window;
    int stray;
    int kept_latency [2];
    int kept_write;
    int kept_invalidate;
    longint start;
    longint sent_before;
    longint taken;
    bit late;

    // as for the key written every 64 cycles, three fill round trips and the cycles around them
    bound = 3 * (100 + 25) + 25;
    window = 3000;
    cached = fresh_key();
    make_present(cached);
    tag = send(0, cached);
    for (int index = 0; index < count; index++) begin
      keys.push_back(key_at(new_high(), fresh_directory_set()));
      make_present(keys[$]);
    end
    wait_idle(300);

    kept_latency = '{dma.latency_min, dma.latency_max};
    kept_write = write_percent;
    kept_invalidate = invalidate_percent;
    dma.latency_min = 100;
    dma.latency_max = 100;
    write_percent = 100;
    invalidate_percent = 0;
    update_pool = keys;
    update_position = 0;
    update_period = spacing;
    next_update_cycle = cycle + 1;
    auto_update = 1;
    wait_core(2 * count * spacing);

    foreach (keys[index]) begin
      tags.push_back(send(0, keys[index]));
      answered.push_back(0);
      after.push_back(0);
      wait_core(20);
    end
    wait_sent(400);

    start = cycle;
    sent_before = sent[0];
    late = 0;
    while (cycle - start < window) begin
      while (hits && send_queue[0].size() < 2)
        tag = send(0, cached);
      wait_core(1);
      foreach (keys[index])
        if (answered[index] == 0 && model.transfer_of(0, 16'(tags[index])) < 0) begin
          answered[index] = 1;
          after[index] = dma.requests_from(0, keys[index]);
        end
      if (!late && model.pending() > 0 && cycle - model.oldest() > bound) begin
        late = 1;
        model.error($sformatf("cycle %0d: a lookup of port 0 sent at cycle %0d has no verdict after %0d cycles, with %0d keys written every %0d cycles",
                              cycle, model.oldest(), bound, count, count * spacing));
        model.report_outstanding(4);
      end
    end
    taken = sent[0] - sent_before;
    auto_update = 0;
    send_queue[0].delete();

    stray = 0;
    foreach (keys[index])
      if (answered[index])
        stray += dma.requests_from(0, keys[index]) - after[index];
    $display("keys written every %0d cycles (%0d): port 0 took %0d hits in %0d cycles, %0d fill requests went out for keys with no lookup waiting",
             count * spacing, count, taken, window, stray);
    if (stray != 0)
      model.error($sformatf("cycle %0d: %0d fill requests in %0d cycles for keys whose lookups were answered (%0d keys, each written every %0d cycles)",
                            cycle, stray, window, count, count * spacing));
    if (hits && taken < window * 9 / 10)
      model.error($sformatf("cycle %0d: port 0 took %0d hits in %0d cycles, below %0d", cycle, taken, window,
                            window * 9 / 10));
    wait_idle(2000);
    dma.latency_min = kept_latency[0];
    dma.latency_max = kept_latency[1];
    write_percent = kept_write;
    invalidate_percent = kept_invalidate;
  endtask

  // a marked fill in each fill table entry: its stale return answers the lookup that waited at the mark, and the
  // lookups that joined it after the update window wait for the reissue, which goes out only when there are any
  task automatic case_marked_fill_waiters();
    int keys [4];
    int held [$];
    int waited [4];
    int joined [4][$];
    int joiners;
    int kept_late_read;

    // the stale return must carry the context that DMA read before the update
    kept_late_read = dma.late_read_percent;
    dma.late_read_percent = 0;
    for (int entry = 0; entry < 11; entry++) begin
      held.delete();
      for (int port = 0; port < 4; port++) begin
        for (int count = 0; count < entry; count++) begin
          held.push_back(fresh_key());
          make_present(held[$]);
          dma.key_hold[held[$]] = 1;
          void'(send(port, held[$]));
        end
        keys[port] = fresh_key();
        make_present(keys[port]);
        dma.key_hold[keys[port]] = 1;
        waited[port] = send(port, keys[port]);
        joined[port].delete();
      end
      wait_sent(200);
      wait_fills(4 * (entry + 1), 200);

      foreach (keys[port])
        post_update(keys[port], OP_WRITE);
      while (update_queue.size() > 0 || upd_pending)
        wait_core(1);
      wait_until(last_update_transfer + 260);

      // joiners in the queue entries above the waiting lookup, as many as ready lets in
      joiners = entry < 3 ? 3 : 5 - entry;
      for (int port = 0; port < 4; port++)
        for (int count = 0; count < joiners; count++)
          joined[port].push_back(send(port, keys[port]));
      wait_sent(100);
      wait_core(8);

      // stale returns, with the reissues held
      foreach (keys[port])
        dma.release_key(keys[port], cycle + 2 + port);
      wait_core(80);
      for (int port = 0; port < 4; port++) begin
        if (model.transfer_of(port, 16'(waited[port])) >= 0)
          model.error($sformatf("cycle %0d: port %0d, fill table entry %0d: the lookup that waited at the mark has no verdict from the stale return",
                                cycle, port, entry));
        foreach (joined[port][count])
          if (model.transfer_of(port, 16'(joined[port][count])) < 0)
            model.error($sformatf("cycle %0d: port %0d, fill table entry %0d: a lookup that joined the marked fill after the update window was answered before the reissue returned",
                                  cycle, port, entry));
        if (dma.requests_from(port, keys[port]) != (joiners > 0 ? 2 : 1))
          model.error($sformatf("cycle %0d: port %0d, fill table entry %0d: %0d fill requests for the marked key with %0d lookups joined, %0d expected",
                                cycle, port, entry, dma.requests_from(port, keys[port]), joiners > 0 ? joiners : 0,
                                joiners > 0 ? 2 : 1));
      end

      foreach (keys[port]) begin
        dma.key_hold.delete(keys[port]);
        dma.release_key(keys[port], cycle + 2 + port);
      end
      release_fills(held);
      wait_idle(800);
    end
    dma.late_read_percent = kept_late_read;
  endtask

  // A lookup of a key whose line was invalidated long ago races an install of its set, so it waits ready in queue
  // entry "entry" + 1 with fill table entry 0 still recorded as its fill. That entry holds a fill of another key,
  // which is marked and answered while the lookup waits. Where the two keys share their way, a lookup taken for a
  // waiter of the marked fill would be answered from the invalidated line. Returns whether the lookup raced.
  task automatic raced_beside_mark(int port, int entry, int dead, int marked, int racing, int pad, int update_offset,
                                   int answer_offset, output bit raced);
    int tag;
    int joined;
    int expected [8];
    longint due;
    counters_t baseline;
    counters_t counts;

    // The marked key's fill is issued again for a lookup that joined it after the update, which waits in queue
    // entry 0, and the reissue is left at DMA.
    read_counters(baseline);
    dma.key_hold[marked] = 1;
    tag = send(port, marked);
    wait_fills(1, 100);
    post_update(marked, OP_WRITE);
    while (update_queue.size() > 0 || upd_pending)
      wait_core(1);
    wait_core(30);
    joined = send(port, marked);
    wait_sent(100);
    wait_core(8);
    dma.release_key(marked, cycle + 2);
    wait_verdict(port, tag, 200);
    wait_fills(1, 200);

    // four lookups on the racing key, which fills the other way of the dead key's set, and a pad in the entry
    dma.key_hold[racing] = 1;
    dma.key_hold[pad] = 1;
    for (int position = 0; position < 5; position++)
      tag = send(port, position == entry ? pad : racing);
    wait_sent(100);
    wait_fills(3, 100);
    dma.key_hold.delete(pad);
    dma.release_key(pad, cycle + 2);
    wait_core(40);

    // the race, then the update and the answer of the marked key while the four lookups replay
    due = cycle + 20;
    dma.key_hold.delete(racing);
    dma.release_key(racing, due);
    dma.release_key(marked, due + answer_offset);
    if (update_offset < 0) begin
      wait_until(due + update_offset);
      post_update(marked, OP_WRITE);
    end
    wait_until(due);
    tag = send(port, dead);
    if (update_offset >= 0) begin
      wait_until(due + update_offset);
      post_update(marked, OP_WRITE);
    end
    wait_core(100);
    dma.key_hold.delete(marked);
    dma.release_key(marked, cycle + 2);
    wait_idle(600);

    // Eight lookups each miss once and hit once, the two of the marked key from its two stale returns, and the
    // raced lookup replays once more. The racing key, the pad and the dead key install.
    read_counters(counts);
    raced = counts[REPLAYS] - baseline[REPLAYS] == 9;
    expected = '{8, 8, 3, raced ? 9 : 8, 2, 2, 0, 2};
    for (int index = 0; index < 8; index++)
      if (index != INVALIDATIONS && counts[index] - baseline[index] != expected[index])
        model.error($sformatf("raced lookup beside a marked fill, port %0d, queue entry %0d, update at %0d: counter %s rose by %0d, expected %0d%s",
                              port, entry + 1, update_offset, counter_name(index), counts[index] - baseline[index],
                              expected[index], index == REPLAYS ? " or 9" : ""));
    if (dma.requests_from(port, marked) != 2)
      model.error($sformatf("raced lookup beside a marked fill, port %0d, queue entry %0d: marked key fetched %0d times, 2 expected",
                            port, entry + 1, dma.requests_from(port, marked)));
  endtask

  // raced lookups in queue entries 1 to 5 of every port, at three timings of the other key's mark and answer
  task automatic case_raced_beside_mark();
    int dead [15];
    int marked [2][15];
    int racing [2][15];
    int pad [2][15];
    int cache_set;
    int other_set;
    int trial;
    int races;
    bit raced;

    // Clear the directory first. By now the fresh directory sets have wrapped and every set holds two keys, so a
    // new key of the case would evict one and raise the eviction counter.
    wait_idle(1000);
    core_reset(RESET_NS);
    wait_directory();

    races = 0;
    for (int port = 0; port < 4; port++) begin
      foreach (dead[index]) begin
        cache_set = fresh_directory_set();
        other_set = fresh_directory_set();
        dead[index] = key_at(new_high(), cache_set);
        make_present(dead[index]);
        for (int variant = 0; variant < 2; variant++) begin
          racing[variant][index] = key_at(new_high(), cache_set ^ (256 << variant));
          marked[variant][index] = key_at(new_high(), other_set ^ (512 * variant));
          pad[variant][index] = key_at(new_high(), other_set ^ 256 ^ (512 * variant));
          make_present(racing[variant][index]);
          make_present(marked[variant][index]);
          make_present(pad[variant][index]);
        end
      end

      // The ways of the two sets are not known, so every trial is made twice. A hit on the first marked key
      // turns the set's replacement bit, so the second marked key takes the other way.
      for (int variant = 0; variant < 2; variant++) begin
        foreach (dead[index])
          void'(send(port, variant == 0 ? dead[index] : marked[0][index]));
        wait_idle(600);
        foreach (dead[index])
          post_update(dead[index], OP_WRITE);
        wait_idle(600);
        wait_until(last_update_transfer + 260);
        trial = 0;
        for (int entry = 0; entry < 5; entry++)
          for (int shift = 0; shift < 3; shift++) begin
            raced_beside_mark(port, entry, dead[trial], marked[variant][trial], racing[variant][trial],
                              pad[variant][trial], 2 * shift - 3, 2 * shift + 3, raced);
            races += raced;
            trial++;
          end
      end
    end
    $display("raced lookups beside a marked fill: %0d of %0d trials raced the install", races, 4 * 2 * 15);
    if (races == 0)
      model.error("raced lookups beside a marked fill: no lookup raced the install, so the case did not reach its race");
  endtask

  task automatic test_races();
    watchdog_cycles = 250000;
    case_replay_wake();
    case_eviction_outstanding_fill();
    case_update_outstanding_fill();
    case_install_invalidation();
    case_install_eviction();
    case_replay_order();
    case_replay_age();
    case_fill_generation();
    case_update_fill_update();
    case_install_race();
    case_retire_race();
    case_reissue_victim();
    case_update_before_read();
    case_no_context();
    case_bank_updates();
    case_join_window();
    case_victim_drop();
    case_update_faster_than_fill();
    case_marked_without_waiters(6, 8, 1);
    case_marked_without_waiters(1, 64, 1);
    case_marked_without_waiters(1, 64, 0);
    case_update_pairs();
    case_update_stream();
    case_marked_fill_waiters();
    case_raced_beside_mark();
  endtask

  // A replay that misses again just after five marked fills of its pipeline have returned. No lookup waits on
  // them, so their entries free and none is issued again, and the refill must be answered while entry 1 is held.
  task automatic case_refill_table_full();
    int kept [4];
    int key [4];
    int marked [4][5];
    int held [4][4];
    int waiting [4];
    int tag;
    longint response_cycle;

    for (int offset = -10; offset <= 2; offset++) begin
      wait_idle(600);

      // the key takes entry 0 of the fill table and the replay queue, entry 1 stays held to the end of the step,
      // and the rest fill the table
      foreach (key[port]) begin
        key[port] = key_at(new_high(), 4 * (fresh_directory_set() % 256) + 2);
        make_present(key[port]);
        dma.key_hold[key[port]] = 1;
        waiting[port] = send(port, key[port]);
      end
      wait_fills(4, 100);
      foreach (key[port]) begin
        kept[port] = fresh_key();
        make_present(kept[port]);
        dma.key_hold[kept[port]] = 1;
        tag = send(port, kept[port]);
        foreach (marked[port][index]) begin
          marked[port][index] = key_at(new_high(), 4 * (fresh_directory_set() % 256));
          make_present(marked[port][index]);
          dma.key_hold[marked[port][index]] = 1;
          tag = send(port, marked[port][index]);
        end
        foreach (held[port][index]) begin
          held[port][index] = fresh_key();
          make_present(held[port][index]);
          dma.key_hold[held[port][index]] = 1;
          tag = send(port, held[port][index]);
        end
      end
      wait_sent(200);
      wait_fills(44, 200);

      // writes mark five fills of each pipeline for replay
      foreach (marked[port, index])
        post_update(marked[port][index], OP_WRITE);
      while (update_queue.size() > 0 || upd_pending)
        wait_core(1);
      wait_core(40);

      // the stale answers of the marked fills keep the notice path busy while the key installs
      response_cycle = cycle + 40;
      foreach (key[port]) begin
        foreach (marked[port][index])
          dma.release_key(marked[port][index], response_cycle + 6 * port + index);
        dma.key_hold.delete(key[port]);
        dma.release_key(key[port], response_cycle + 6 * port + 5);
      end
      foreach (key[port]) begin
        wait_until(response_cycle + 6 * port + 5 + offset);
        post_update(key[port], OP_WRITE);
      end
      wait_core(60);
      foreach (key[port]) begin
        foreach (marked[port][index])
          dma.key_hold.delete(marked[port][index]);
        foreach (held[port][index])
          dma.key_hold.delete(held[port][index]);
      end
      foreach (key[port]) begin
        foreach (marked[port][index])
          dma.release_key(marked[port][index], cycle + 2);
        foreach (held[port][index])
          dma.release_key(held[port][index], cycle + 2);
      end
      foreach (key[port])
        wait_verdict(port, waiting[port], 800);
      foreach (marked[port, index])
        if (dma.requests_from(port, marked[port][index]) != 1)
          model.error($sformatf("cycle %0d: refill offset %0d, pipeline %0d: marked key %h fetched %0d times with no lookup waiting after its stale return",
                                cycle, offset, port, marked[port][index], dma.requests_from(port, marked[port][index])));
      foreach (kept[port]) begin
        dma.key_hold.delete(kept[port]);
        dma.release_key(kept[port], cycle + 2 + port);
      end
    end
    wait_idle(600);
  endtask

  // sixteen evictions and eight updates at once keep all eight transactions busy, with fills waiting in them
  task automatic case_all_transactions();
    int first [16];
    int second [16];
    int newcomer [16];
    int updated [8];
    int all_keys [$];
    int set;
    int tag;
    longint start;
    longint accepted;

    for (int offset = 0; offset < 12; offset++) begin
      all_keys.delete();
      foreach (newcomer[index]) begin
        set = 4 * (fresh_directory_set() % 256) + index % 4;
        first[index] = key_at(new_high(), set);
        second[index] = key_at(new_high(), set);
        newcomer[index] = key_at(new_high(), set);
        make_present(first[index]);
        make_present(second[index]);
        make_present(newcomer[index]);
        all_keys.push_back(first[index]);
        all_keys.push_back(second[index]);
        all_keys.push_back(newcomer[index]);
        for (int port = 0; port < 4; port++) begin
          tag = send(port, first[index]);
          tag = send(port, second[index]);
        end
      end
      foreach (updated[index]) begin
        updated[index] = key_at(new_high(), 4 * (fresh_directory_set() % 256) + index % 4);
        make_present(updated[index]);
        all_keys.push_back(updated[index]);
        tag = send(0, updated[index]);
        tag = send(1, updated[index]);
      end
      wait_idle(1500);

      // every pipeline evicts four sets with three sharers left, and each update key is written and missed at
      // once by the two pipelines that do not hold it, at the edge of its length and just beyond
      start = cycle;
      for (int round = 0; round < 4; round++)
        for (int port = 0; port < 4; port++)
          tag = send(port, newcomer[4 * round + (port + round) % 4]);
      wait_until(start + offset);
      foreach (updated[index]) begin
        accepted = updates_accepted;
        post_update(updated[index], OP_WRITE);
        while (updates_accepted == accepted)
          wait_core(1);
        for (int port = 2; port < 4; port++) begin
          tag = send(port, updated[index], KIND_EDGE);
          tag = send(port, updated[index], KIND_BOUNDS);
        end
      end
      wait_idle(2000);

      // every key from every port once the updates have taken effect
      wait_until(last_update_transfer + 260);
      foreach (all_keys[index])
        for (int port = 0; port < 4; port++)
          tag = send(port, all_keys[index]);
      foreach (updated[index])
        for (int port = 0; port < 4; port++) begin
          tag = send(port, updated[index], KIND_EDGE);
          tag = send(port, updated[index], KIND_BOUNDS);
        end
      wait_idle(2000);
    end
  endtask

  // held fills on one port that push the next fill of the port into a given fill table entry
  function automatic void hold_fills(int port, int count, ref int keys [$]);
    keys.delete();
    for (int index = 0; index < count; index++) begin
      keys.push_back(fresh_key());
      make_present(keys[$]);
      dma.key_hold[keys[$]] = 1;
    end
    foreach (keys[index])
      void'(send(port, keys[index]));
  endfunction

  function automatic void release_fills(int keys [$]);
    foreach (keys[index]) begin
      dma.key_hold.delete(keys[index]);
      dma.release_key(keys[index], cycle + 2 + index);
    end
  endfunction

  // an eviction of a key meets a refill of that key, which must not be issued again
  task automatic case_eviction_outstanding_fill();
    int evicted;
    int shared;
    int newcomer;
    int first;
    int second;
    int directory_set;
    int requested [3];
    int tag;
    int other;
    int held [$];
    string text;
    counters_t baseline;
    counters_t counts;

    read_counters(baseline);
    for (int pipe = 0; pipe < 4; pipe++) begin
      other = (pipe + 1) % 4;
      for (int entry = 1; entry < 7; entry++) begin
        text = "";
        for (int offset = -5; offset <= 0; offset++) begin
          directory_set = fresh_directory_set();
          evicted = key_at(new_high(), directory_set);
          shared = key_at(new_high(), directory_set);
          newcomer = key_at(new_high(), directory_set);
          first = key_at(new_high(), directory_set ^ 512);
          second = key_at(new_high(), directory_set ^ 256);
          make_present(evicted);
          make_present(shared);
          make_present(newcomer);
          make_present(first);
          make_present(second);

          // the evicted key has one sharer, the other key two, and the cache set of the pipeline is full
          tag = send(pipe, evicted);
          wait_verdict(pipe, tag, 300);
          tag = send(pipe, first);
          tag = send((pipe + 2) % 4, shared);
          tag = send((pipe + 3) % 4, shared);
          wait_idle(400);

          // the miss of the second key names the evicted key as victim, and the refill takes the given entry
          hold_fills(pipe, entry - 1, held);
          wait_fills(entry - 1, 200);
          requested[0] = dma.requests_from(pipe, evicted);
          requested[1] = dma.requests_from(other, newcomer);
          requested[2] = dma.requests_from(pipe, second);
          if (offset < 0) begin
            tag = send(other, newcomer);
            wait_core(-offset);
          end
          // a lookup right behind the victim clear may still hit the old line, so the refill waits three cycles
          tag = send(pipe, second);
          wait_core(3);
          tag = send(pipe, evicted);
          if (offset >= 0) begin
            wait_core(offset);
            tag = send(other, newcomer);
          end
          wait_core(60);
          release_fills(held);
          wait_idle(600);

          text = {text, $sformatf(" %0d", dma.requests_from(pipe, evicted) - requested[0])};
          if (dma.requests_from(pipe, evicted) - requested[0] != 1 || dma.requests_from(other, newcomer) - requested[1] != 1
              || dma.requests_from(pipe, second) - requested[2] != 1)
            model.error($sformatf("eviction beside a refill, pipeline %0d, entry %0d, offset %0d: %0d, %0d and %0d fill requests, 1 each expected",
                                  pipe, entry, offset, dma.requests_from(pipe, evicted) - requested[0],
                                  dma.requests_from(other, newcomer) - requested[1], dma.requests_from(pipe, second) - requested[2]));
        end
        $display("eviction sweep pipeline %0d entry %0d:%s", pipe, entry, text);
      end
    end
    expect_counters(baseline, ANY, ANY, ANY, ANY, ANY, 0, ANY, 0, "evictions beside refills", counts);
  endtask

  // An update of a key while its fill is at DMA. The stale return answers the lookups, which all waited at the
  // mark, so the fill is not issued again and the next lookup after the window fetches the new context.
  task automatic case_update_outstanding_fill();
    int keys [4][11];
    int held [$];
    int tag;
    int fetched;
    counters_t baseline;
    counters_t counts;

    for (int pipe = 0; pipe < 4; pipe++)
      for (int entry = 0; entry < 11; entry++) begin
        read_counters(baseline);
        keys[pipe][entry] = fresh_key();
        make_present(keys[pipe][entry]);
        hold_fills(pipe, entry, held);
        dma.key_hold[keys[pipe][entry]] = 1;
        tag = send(pipe, keys[pipe][entry]);
        if (entry < 10)
          tag = send(pipe, keys[pipe][entry]);
        wait_fills(entry + 1, 200);
        post_update(keys[pipe][entry], entry % 2 == 0 ? OP_WRITE : OP_INVALIDATE);
        while (update_queue.size() > 0 || upd_pending)
          wait_core(1);

        // the old context is answered well after the invalidation has reached the pipeline
        wait_core(40);
        dma.key_hold.delete(keys[pipe][entry]);
        dma.release_key(keys[pipe][entry], cycle + 2);
        wait_core(100);
        release_fills(held);
        wait_idle(600);
        expect_counters(baseline, ANY, entry + (entry < 10 ? 2 : 1), entry, ANY, 1, 1, 0, 1, "update beside a fill", counts);
        fetched = dma.requests_from(pipe, keys[pipe][entry]);
        if (fetched != 1)
          model.error($sformatf("update beside a fill, pipeline %0d, entry %0d: %0d fill requests with no lookup waiting after the stale return, 1 expected",
                                pipe, entry, fetched));
      end

    // each key now misses once more and answers from its update
    wait_until(last_update_transfer + 260);
    foreach (keys[pipe, entry])
      tag = send(pipe, keys[pipe][entry]);
    wait_idle(400);
    foreach (keys[pipe, entry])
      if (dma.requests_from(pipe, keys[pipe][entry]) != 2)
        model.error($sformatf("update beside a fill, pipeline %0d, entry %0d: %0d fill requests in all, 2 expected", pipe,
                              entry, dma.requests_from(pipe, keys[pipe][entry])));
  endtask

  // four keys of one directory set missing on four ports at 300 cycles
  task automatic case_directory_set();
    int keys [4];
    int directory_set;
    int tag;
    longint start;

    directory_set = fresh_directory_set();
    for (int index = 0; index < 4; index++) begin
      keys[index] = key_at(new_high(), directory_set);
      make_present(keys[index]);
      dma.key_latency[keys[index]] = 300;
    end
    for (int port = 0; port < 4; port++)
      tag = send(port, keys[port]);
    wait_idle(1400);
    start = cycle;
    while (cycle - start < 1200) begin
      for (int port = 0; port < 4; port++)
        if ((cycle - start) % (port == 3 ? 60 : 40) == 0)
          tag = send(port, keys[port]);
      wait_core(1);
    end
    wait_idle(1400);
    foreach (keys[index])
      dma.key_latency.delete(keys[index]);
  endtask

  // DMA withholds every return while misses keep coming
  task automatic case_withheld();
    int keys [$];
    int set;
    int tag;
    longint sent_before [4];

    dma.withhold = 1;
    for (int port = 0; port < 4; port++)
      sent_before[port] = sent[port];
    for (int count = 0; count < 20; count++)
      tag = send(0, fresh_key());
    set = fresh_directory_set() & 255;
    for (int way = 0; way < 3; way++) begin
      keys.push_back(key_at(new_high(), 256 * way + set));
      tag = send(0, keys[$]);
      tag = send(0, keys[$]);
    end
    for (int port = 1; port < 4; port++)
      for (int count = 0; count < 22; count++)
        tag = send(port, fresh_key());
    wait_core(200);
    $display("with returns withheld the ports took %0d, %0d, %0d and %0d requests, %0d fills", sent[0] - sent_before[0],
             sent[1] - sent_before[1], sent[2] - sent_before[2], sent[3] - sent_before[3], dma.count());
    dma.withhold = 0;
    wait_idle(2000);
  endtask

  // eight updates in bank 0 and a fill that needs an eviction in bank 0
  task automatic case_bank_transactions();
    int updates [8];
    int full [3];
    int directory_set;
    int tag;
    longint start;

    for (int index = 0; index < 8; index++) begin
      updates[index] = key_at(new_high(), 4 * (100 + index));
      make_present(updates[index]);
    end
    for (int point = 0; point < 6; point++) begin
      foreach (updates[index])
        for (int port = 0; port < 4; port++)
          tag = send(port, updates[index]);
      directory_set = 4 * (120 + point);
      for (int way = 0; way < 3; way++) begin
        full[way] = key_at(new_high(), directory_set);
        make_present(full[way]);
      end
      tag = send(0, full[0]);
      tag = send(1, full[1]);
      wait_idle(600);
      start = cycle;
      foreach (updates[index])
        post_update(updates[index], random.chance(50) ? OP_WRITE : OP_INVALIDATE);
      while (cycle - start < 2 * point + 1) wait_core(1);
      tag = send(2, full[2]);
      tag = send(3, updates[point]);
      wait_idle(1500);
    end
  endtask

  // a third miss on a cache set whose two ways are being filled
  task automatic case_third_miss();
    int keys [3];
    int set;
    int tag;

    set = fresh_directory_set() & 255;
    for (int way = 0; way < 3; way++) begin
      keys[way] = key_at(new_high(), 256 * way + set);
      make_present(keys[way]);
    end
    dma.key_hold[keys[0]] = 1;
    dma.key_hold[keys[1]] = 1;
    tag = send(1, keys[0]);
    tag = send(1, keys[1]);
    tag = send(1, keys[2]);
    tag = send(1, keys[2]);
    wait_fills(2, 100);
    wait_core(60);
    if (dma.count() != 2)
      model.error($sformatf("cycle %0d: %0d fills for a set with both ways being filled", cycle, dma.count()));
    dma.key_hold.delete(keys[0]);
    dma.key_hold.delete(keys[1]);
    dma.release_key(keys[1], cycle + 3);
    wait_core(40);
    dma.release_key(keys[0], cycle + 3);
    wait_idle(400);
  endtask

  // two keys on every cache set, filled one after the other, stay cached in both ways
  task automatic case_every_set();
    int first [256];
    int second [256];
    int tag;

    for (int set = 0; set < 256; set++) begin
      first[set] = key_at(new_high(), set);
      second[set] = key_at(new_high(), set + 256);
      make_present(first[set]);
      make_present(second[set]);
    end
    foreach (first[set])
      for (int port = 0; port < 4; port++)
        tag = send(port, first[set]);
    wait_idle(3000);
    foreach (second[set])
      for (int port = 0; port < 4; port++)
        tag = send(port, second[set]);
    wait_idle(3000);
    for (int set = 0; set < 256; set++)
      for (int port = 0; port < 4; port++) begin
        tag = send(port, first[set]);
        tag = send(port, second[set]);
      end
    wait_idle(3000);
    for (int set = 0; set < 256; set++)
      for (int port = 0; port < 4; port++)
        if (dma.requests_from(port, first[set]) != 1 || dma.requests_from(port, second[set]) != 1)
          model.error($sformatf("cache set %0d of pipeline %0d: keys %h and %h fetched %0d and %0d times", set, port,
                                first[set], second[set], dma.requests_from(port, first[set]),
                                dma.requests_from(port, second[set])));
  endtask

  // an update must take effect within its window while DMA refuses fill requests
  task automatic case_update_refused_fills();
    int shared [4];
    int pending [$];
    int tag;

    foreach (shared[bank]) begin
      shared[bank] = key_at(new_high(), 4 * (fresh_directory_set() % 256) + bank);
      make_present(shared[bank]);
      tag = send(1, shared[bank]);
      tag = send(2, shared[bank]);
    end
    wait_idle(400);

    // fills of every bank back up into the top's and the banks' queues
    dma.ready_percent = 0;
    for (int count = 0; count < 24; count++) begin
      pending.push_back(key_at(new_high(), 4 * (fresh_directory_set() % 256) + count % 4));
      make_present(pending[$]);
      tag = send(count % 2 == 0 ? 0 : 3, pending[$]);
    end
    wait_core(40);
    for (int bank = 3; bank >= 0; bank--)
      post_update(shared[bank], OP_WRITE);
    while (update_queue.size() > 0 || upd_pending)
      wait_core(1);
    wait_until(last_update_transfer + 260);
    foreach (shared[bank]) begin
      tag = send(1, shared[bank]);
      tag = send(2, shared[bank]);
    end
    wait_core(20);
    dma.ready_percent = 100;
    wait_idle(1000);
  endtask

  // an update of a key cached on pipeline 2 while DMA refuses fill requests and the misses of pipelines 0 and 1
  // wait in the key's directory bank
  task automatic case_update_stalled_fills();
    int key;
    int miss;
    int bank;
    int delay;
    int tag;
    longint start;
    longint transfer;
    longint accepted;

    for (int round = 0; round < 8; round++) begin
      bank = (round + 2) % 4;
      key = key_at(new_high(), 4 * (fresh_directory_set() % 256) + bank);
      make_present(key);
      tag = send(2, key);
      wait_verdict(2, tag, 300);

      dma.ready_percent = 0;
      for (int count = 0; count < 11; count++)
        for (int port = 0; port < 2; port++) begin
          miss = key_at(new_high(), 4 * (fresh_directory_set() % 256) + bank);
          make_present(miss);
          tag = send(port, miss);
        end
      start = cycle;
      case (round)
        0: delay = 40;
        1: delay = 400;
        default: delay = random.range(40, 400);
      endcase
      wait_until(start + delay);
      accepted = updates_accepted;
      post_update(key, OP_WRITE);
      while (updates_accepted == accepted && cycle - start < delay + 1000)
        wait_core(1);
      if (updates_accepted == accepted)
        model.error($sformatf("cycle %0d: update of key %h not taken in 1,000 cycles while DMA refuses fill requests",
                              cycle, key));
      transfer = last_update_transfer;

      // lookups from 10 to 600 cycles after the transfer, the later ones past the update's window
      for (int step = 1; step <= 60; step++) begin
        wait_until(transfer + 10 * step);
        tag = send(2, key);
      end
      dma.ready_percent = 100;
      wait_idle(2000);
    end
  endtask

  // An update of a key cached on pipeline 0 with a miss of the key on another port right behind its transfer. The
  // miss meets the update in the directory or follows it, and either way its fill must go to DMA exactly once.
  task automatic park_update(int port, int kinds [$], ref int pool [$]);
    int key;
    int fetched;
    int tag;
    longint accepted;

    key = pool.pop_front();
    fetched = dma.requests_from(port, key);
    accepted = updates_accepted;
    post_update(key, OP_WRITE);
    while (updates_accepted == accepted)
      wait_core(1);
    foreach (kinds[index])
      tag = send(port, key, kinds[index]);
    wait_core(40);
    if (dma.requests_from(port, key) != fetched + 1)
      model.error($sformatf("cycle %0d: a miss of port %0d behind an update of key %h made %0d fill requests, 1 expected",
                            cycle, port, key, dma.requests_from(port, key) - fetched));
  endtask

  function automatic void cache_keys(int port, int bank, int count, ref int keys [$]);
    for (int index = 0; index < count; index++) begin
      keys.push_back(key_at(new_high(), 4 * (fresh_directory_set() % 256) + bank));
      make_present(keys[$]);
      void'(send(port, keys[$]));
    end
  endfunction

  // DMA answers a fill ID of pipeline 3 that is never outstanding in every cycle, so no fill is answered while
  // misses follow updates of their keys and, in each trial, an update with a sharer and a miss that evicts a
  // directory entry compete. Each of those misses must still reach DMA, every update must take effect within its
  // window, and every response of the stream must be dropped and counted. No pipeline has more than six fills
  // waiting, the most that its ready lets in.
  task automatic case_response_flood();
    int pool [$];
    int updated [$];
    int first [$];
    int second [$];
    int newcomer [$];
    int parked [12] = '{3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2};
    int missing [5] = '{0, 3, 0, 3, 0};
    int one [$];
    int edges [$];
    int tag;
    int waited;
    int transferred;
    longint accepted;
    longint start;
    longint flooded;
    counters_t baseline;
    counters_t counts;

    cache_keys(0, 0, 16, pool);
    cache_keys(0, 3, 5, updated);
    foreach (missing[trial]) begin
      int set = 4 * (fresh_directory_set() % 256);
      first.push_back(key_at(new_high(), set));
      second.push_back(key_at(new_high(), set));
      newcomer.push_back(key_at(new_high(), set));
      make_present(first[$]);
      make_present(second[$]);
      make_present(newcomer[$]);
      tag = send(0, first[$]);
      tag = send(0, second[$]);
    end
    wait_idle(1000);

    read_counters(baseline);
    flooded = dma.injections;
    dma.withhold = 1;
    dma.flood_id = {2'd3, 5'd31, 1'b0};
    dma.flood = 1;
    wait_core(4);
    one = '{KIND_RANDOM};
    edges = '{KIND_EDGE, KIND_BOUNDS, KIND_BEYOND};

    // the seventh miss has requests at and just beyond the end of its length
    foreach (parked[count])
      park_update(parked[count], count == 6 ? edges : one, pool);

    // the miss is sent from 7 to 3 cycles before the update is offered
    transferred = 0;
    foreach (missing[trial]) begin
      accepted = updates_accepted;
      start = cycle;
      tag = send(missing[trial], newcomer[trial]);
      wait_until(start + 7 - trial);
      post_update(updated[trial], OP_WRITE);
      waited = 0;
      while (updates_accepted == accepted && waited < 100) begin
        waited++;
        wait_core(1);
      end
      if (updates_accepted != accepted)
        transferred++;
      else
        model.error($sformatf("cycle %0d: update of key %h not taken in 100 cycles during the response stream", cycle,
                              updated[trial]));
      wait_core(50);
    end

    // the last update transferred first, so that a stale line answers before any miss lowers ready
    wait_until(last_update_transfer + 270);
    for (int index = transferred - 1; index >= 0; index--)
      tag = send(0, updated[index]);
    wait_core(40);
    dma.flood = 0;
    flooded = dma.injections - flooded;
    dma.withhold = 0;
    wait_idle(2000);
    expect_counters(baseline, ANY, ANY, ANY, ANY, ANY, ANY, ANY, int'(flooded), "response stream to pipeline 3", counts);
    wait_until(last_update_transfer + 260);
    foreach (updated[index])
      for (int port = 0; port < 4; port++)
        tag = send(port, updated[index]);
    wait_idle(1000);
  endtask

  // Two updates of a bank 2 key whose index bit 6 is set are offered back to back while DMA streams responses to
  // pipeline 3 and eleven misses behind updates wait at DMA. A miss of pipeline 3 is swept across the cycles
  // between their lookups. It waits at the crossbar while the first update is in flight or follows it, the second
  // update marks its fill at DMA, and every port must see the second context after its window.
  task automatic case_flood_update_pair();
    int pool [$];
    int opening [11] = '{3, 3, 3, 3, 1, 2, 1, 2, 1, 2, 1};
    int one [$];
    int key;
    int tag;
    longint start;

    one = '{KIND_RANDOM};
    for (int offset = 2; offset <= 6; offset++) begin
      pool.delete();
      cache_keys(0, 0, 16, pool);
      key = key_at(new_high(), (4 * (fresh_directory_set() % 256) | 64) + 2);
      make_present(key);
      tag = send(0, key);
      wait_idle(600);

      dma.withhold = 1;
      dma.flood_id = {2'd3, 5'd31, 1'b0};
      dma.flood = 1;
      wait_core(4);
      foreach (opening[count])
        park_update(opening[count], one, pool);

      // the miss reaches the directory between the lookups of the two updates
      start = cycle;
      tag = send(3, key);
      wait_until(start + offset);
      post_update(key, OP_WRITE);
      post_update(key, OP_WRITE);
      wait_core(60);
      dma.flood = 0;
      dma.withhold = 0;
      wait_idle(2000);
      wait_until(last_update_transfer + 260);
      for (int port = 0; port < 4; port++)
        tag = send(port, key);
      wait_idle(600);
    end
  endtask

  task automatic test_capacity();
    watchdog_cycles = 130000;
    case_update_refused_fills();
    case_every_set();
    case_victim_choice();
    case_bank_storm();
    case_bank_update_fill();
    case_fill_table_full();
    case_directory_set();
    case_withheld();
    case_third_miss();
    case_bank_transactions();
    case_refill_table_full();
    case_all_transactions();
    case_response_flood();
    case_flood_update_pair();
    case_fresh_miss_stream();
    case_update_stalled_fills();
  endtask

  // back-to-back misses of fresh keys on port 1, answered by DMA after one cycle
  task automatic case_fresh_miss_stream();
    int latency_range [2];
    longint start;
    longint sent_before;
    longint oldest_age;
    int key;
    int tag;

    latency_range = '{dma.latency_min, dma.latency_max};
    dma.latency_min = 1;
    dma.latency_max = 1;
    sent_before = sent[1];
    oldest_age = 0;
    start = cycle;
    while (cycle - start < 16000) begin
      while (send_queue[1].size() < 2) begin
        key = fresh_key();
        make_present(key);
        tag = send(1, key);
      end
      wait_core(1);
      if (model.pending() > 0 && cycle - model.oldest() > oldest_age)
        oldest_age = cycle - model.oldest();
    end
    send_queue[1].delete();
    wait_idle(3000);
    $display("fresh miss stream: port 1 took %0d requests in %0d cycles, the oldest waited %0d cycles",
             sent[1] - sent_before, cycle - start, oldest_age);
    dma.latency_min = latency_range[0];
    dma.latency_max = latency_range[1];
  endtask

  // victim choice on a full directory set in every bank
  task automatic case_victim_choice();
    int first;
    int second;
    int third;
    int set;
    int scenario;
    int holder;
    int others [3];
    int first_count;
    int second_count;
    int first_before;
    int second_before;
    int evicted;
    int tag;
    counters_t baseline;
    counters_t counts;

    for (int bank = 0; bank < 4; bank++)
      for (scenario = 0; scenario < 12; scenario++) begin
        set = 512 + 4 * scenario + bank;
        first = key_at(new_high(), set);
        second = key_at(new_high(), set);
        third = key_at(new_high(), set);
        make_present(first);
        make_present(second);
        make_present(third);

        if (scenario < 8) begin
          // the way 0 key has a fill at DMA, so the way 1 key must go
          holder = scenario / 2;
          for (int index = 0; index < 3; index++)
            others[index] = (holder + 1 + index) % 4;
          second_count = 1 + scenario % 2;
          dma.key_hold[first] = 1;
          tag = send(holder, first);
          wait_fills(1, 100);
          for (int index = 0; index < second_count; index++) begin
            tag = send(others[index], second);
            wait_verdict(others[index], tag, 300);
          end
          wait_core(20);
          read_counters(baseline);
          tag = send(others[2], third);
          wait_verdict(others[2], tag, 600);
          wait_core(40);
          expect_counters(baseline, ANY, 1, 1, ANY, second_count, 0, 1, 0,
                          $sformatf("eviction beside a fill at DMA, bank %0d pipeline %0d", bank, holder), counts);
          dma.key_hold.delete(first);
          dma.release_key(first, cycle + 2);
          wait_idle(300);
          first_before = dma.requests_for(first);
          second_before = dma.requests_for(second);
          tag = send(holder, first);
          for (int index = 0; index < second_count; index++)
            tag = send(others[index], second);
          wait_idle(300);
          if (dma.requests_for(first) != first_before || dma.requests_for(second) != second_before + second_count)
            model.error($sformatf("bank %0d: key with a fill at DMA on pipeline %0d fetched %0d more times, the other key %0d more times (expected 0 and %0d)",
                                  bank, holder, dma.requests_for(first) - first_before,
                                  dma.requests_for(second) - second_before, second_count));
        end else begin
          // no fill at DMA: fewest sharers, way 0 on a tie
          first_count = 1 + (scenario - 8) / 2;
          second_count = 1 + scenario % 2;
          holder = (bank + scenario) % 4;
          for (int index = 0; index < 3; index++)
            others[index] = (holder + 1 + index) % 4;
          tag = send(holder, first);
          wait_verdict(holder, tag, 300);
          if (first_count == 2) begin
            tag = send(others[0], first);
            wait_verdict(others[0], tag, 300);
          end
          tag = send(others[1], second);
          wait_verdict(others[1], tag, 300);
          if (second_count == 2) begin
            tag = send(others[0], second);
            wait_verdict(others[0], tag, 300);
          end
          evicted = first_count <= second_count ? 0 : 1;
          wait_core(20);
          read_counters(baseline);
          tag = send(others[2], third);
          wait_verdict(others[2], tag, 600);
          wait_core(40);
          expect_counters(baseline, ANY, 1, 1, ANY, evicted == 0 ? first_count : second_count, 0, 1, 0,
                          $sformatf("eviction of the key with fewer sharers, bank %0d", bank), counts);
          baseline = counts;
          first_before = dma.requests_for(first);
          second_before = dma.requests_for(second);
          tag = send(holder, first);
          if (first_count == 2)
            tag = send(others[0], first);
          tag = send(others[1], second);
          if (second_count == 2)
            tag = send(others[0], second);
          wait_idle(300);
          if (dma.requests_for(first) - first_before != (evicted == 0 ? first_count : 0) ||
              dma.requests_for(second) - second_before != (evicted == 1 ? second_count : 0))
            model.error($sformatf("bank %0d: sharers %0d and %0d, way 0 key fetched %0d more times, way 1 key %0d more times",
                                  bank, first_count, second_count, dma.requests_for(first) - first_before,
                                  dma.requests_for(second) - second_before));
        end
      end
  endtask

  // more evictions and updates than transactions, spread over the four banks
  task automatic case_bank_storm();
    int victims [16][2];
    int newcomers [16];
    int updated [8];
    int all_keys [$];
    int set;
    int tag;
    longint start;

    for (int offset = 0; offset < 12; offset++) begin
      foreach (newcomers[index]) begin
        set = 4 * (fresh_directory_set() % 256) + index % 4;
        for (int way = 0; way < 2; way++) begin
          victims[index][way] = key_at(new_high(), set);
          make_present(victims[index][way]);
          tag = send((index + way) % 4, victims[index][way]);
          tag = send((index + way + 2) % 4, victims[index][way]);
          all_keys.push_back(victims[index][way]);
        end
        newcomers[index] = key_at(new_high(), set);
        make_present(newcomers[index]);
        all_keys.push_back(newcomers[index]);
      end
      foreach (updated[index]) begin
        updated[index] = key_at(new_high(), 4 * (fresh_directory_set() % 256) + index % 4);
        make_present(updated[index]);
        all_keys.push_back(updated[index]);
        tag = send(index % 4, updated[index]);
        tag = send((index + 1) % 4, updated[index]);
      end
      wait_idle(800);

      start = cycle;
      foreach (updated[index])
        post_update(updated[index], index % 4 == 3 ? OP_INVALIDATE : OP_WRITE);
      wait_until(start + 2 * offset);
      for (int round = 0; round < 4; round++)
        for (int port = 0; port < 4; port++)
          tag = send(port, newcomers[4 * round + (port + round) % 4]);
      for (int port = 0; port < 4; port++) begin
        tag = send(port, updated[(port + 2) % 4]);
        tag = send(port, updated[4 + (port + 3) % 4]);
        tag = send(port, victims[4 * (offset % 4) + port][offset % 2]);
      end
      wait_idle(2000);

      // a victim evicted without invalidating its sharers would keep its old context
      foreach (victims[index])
        for (int way = 0; way < 2; way++)
          post_update(victims[index][way], OP_WRITE);
      wait_idle(1000);
      wait_until(last_update_transfer + 260);
      foreach (victims[index])
        for (int way = 0; way < 2; way++) begin
          tag = send((index + way) % 4, victims[index][way]);
          tag = send((index + way + 2) % 4, victims[index][way]);
        end
      wait_idle(2000);
    end
    wait_core(280);
    foreach (all_keys[index])
      tag = send(index % 4, all_keys[index]);
    wait_idle(3000);
  endtask

  // a fill on each bank meeting the update of its key at every offset
  task automatic case_bank_update_fill();
    int keys [4];
    int tag;
    longint transfers [4];
    int last;

    for (int offset = -4; offset < 12; offset++) begin
      foreach (keys[bank]) begin
        keys[bank] = key_at(new_high(), 4 * (fresh_directory_set() % 256) + bank);
        make_present(keys[bank]);
        tag = send(bank, keys[bank]);
        tag = send((bank + 1) % 4, keys[bank]);
      end
      wait_idle(400);
      for (int bank = 0; bank < 4; bank++) begin
        last = updates_accepted;
        post_update(keys[bank], (bank + offset) % 2 == 0 ? OP_INVALIDATE : OP_WRITE);
        if (offset < 0) begin
          wait_core(-offset);
          tag = send((bank + 2) % 4, keys[bank]);
        end
        while (updates_accepted == last)
          wait_core(1);
        if (offset >= 0) begin
          wait_core(offset);
          tag = send((bank + 2) % 4, keys[bank]);
        end
        tag = send((bank + 3) % 4, keys[bank]);
      end
      wait_idle(600);
    end
  endtask

  // misses beyond a full fill table, released one per cycle and at uneven gaps
  task automatic case_fill_table_full();
    int held [$];
    int extra [$];
    int gaps [$];
    int tag;
    int port;
    longint due;

    for (int round = 0; round < 12; round++) begin
      port = round % 4;
      held.delete();
      extra.delete();
      for (int count = 0; count < 14; count++) begin
        held.push_back(fresh_key());
        make_present(held[$]);
        dma.key_hold[held[$]] = 1;
        tag = send(port, held[$]);
      end
      for (int count = 0; count < 8; count++) begin
        extra.push_back(fresh_key());
        make_present(extra[$]);
        tag = send(port, extra[$]);
      end
      wait_core(80);
      due = cycle + 2;
      foreach (held[index]) begin
        dma.key_hold.delete(held[index]);
        dma.release_key(held[index], due);
        case (round / 4)
          0: due += 1;
          1: due += index % 3 == 2 ? 7 : 1;
          default: due += random.range(1, 5);
        endcase
      end
      wait_idle(1000);
    end
  endtask

  // DMA responses at the edges around the end of a core reset, one per pipeline and edge
  task automatic case_reset_release_responses();
    counters_t counts;
    int expected;

    stop_traffic();
    wait_idle(3000);
    for (int pipe = 0; pipe < 4; pipe++)
      for (int after = 2; after <= 3; after++) begin
        wait_core(1);
        core_reset(RESET_NS);
        wait_core(after - 1);
        if (core_high != after - 1)
          model.error($sformatf("cycle %0d: %0d core edges after the release, %0d expected", cycle, core_high,
                                after - 1));
        dma.inject(8'(pipe << 6) | 8'h05, FILL_OK);
        wait_directory();
        read_counters(counts);
        expected = after > 2;
        if (counts[DROPPED] != expected)
          model.error($sformatf("pipeline %0d: a response sampled at edge D+%0d of a core reset counted as %0d dropped returns, expected %0d",
                                pipe, after, counts[DROPPED], expected));
      end
  endtask

  // a core reset in the middle of a burst of invalidations
  task automatic case_reset_invalidations();
    int keys [8];
    int tag;
    longint updates_before;
    counters_t counts;

    for (int step = 0; step < 16; step += 2) begin
      foreach (keys[index]) begin
        keys[index] = key_at(new_high(), 4 * (fresh_directory_set() % 256) + index % 4);
        make_present(keys[index]);
        for (int port = 0; port < 4; port++)
          tag = send(port, keys[index]);
      end
      wait_idle(400);
      updates_before = updates_accepted;
      foreach (keys[index])
        post_update(keys[index], index % 4 == 3 ? OP_INVALIDATE : OP_WRITE);
      while (updates_accepted == updates_before)
        wait_core(1);
      wait_core(step);
      #(core_period * random.below(100) / 100.0);
      update_queue.delete();
      core_reset(RESET_NS);
      updates_before = updates_accepted;
      wait_directory();
      wait_core(20);
      read_counters(counts);
      for (int index = 0; index < 8; index++)
        if (counts[index] != (index == UPDATES ? int'(updates_accepted - updates_before) : 0))
          model.error($sformatf("counter %s reads %0d after a core reset %0d cycles into a burst of invalidations",
                                counter_name(index), counts[index], step));
    end
  endtask

  // core resets at random phases while every request port and the update port hold a transfer
  task automatic case_reset_phases();
    int idle [$];
    int kept_write;
    int kept_invalidate;
    longint sent_before [4];
    longint updates_before;
    real length;

    lookup_pool.delete();
    for (int index = 0; index < 32; index++)
      lookup_pool.push_back(fresh_key());
    for (int index = 0; index < 64; index++)
      idle.push_back(fresh_key());
    update_pool = idle;
    update_position = 0;
    update_period = 1;
    kept_write = write_percent;
    kept_invalidate = invalidate_percent;
    write_percent = 100;
    invalidate_percent = 0;
    for (int port = 0; port < 4; port++) begin
      auto_lookup[port] = 1;
      lookup_percent[port] = 100;
    end
    next_update_cycle = cycle + 1;
    auto_update = 1;

    for (int round = 0; round < 24; round++) begin
      wait_core(20 + random.below(60));
      #(core_period * (0.76 + random.below(98) / 100.0));
      length = round % 4 == 3 ? RESET_NS + random.below(1000) / 100.0 : RESET_NS;
      core_reset(length);
      for (int port = 0; port < 4; port++)
        sent_before[port] = sent[port];
      updates_before = updates_accepted;
      wait_core(5);
      for (int port = 0; port < 4; port++)
        if (sent[port] != sent_before[port] + 1)
          model.error($sformatf("cycle %0d: port %0d took %0d requests by the fifth edge after a core reset, not one",
                                cycle, port, sent[port] - sent_before[port]));
      wait_directory();
      if (updates_accepted == updates_before)
        model.error($sformatf("cycle %0d: no update taken after a core reset", cycle));
    end

    stop_traffic();
    wait_idle(3000);
    write_percent = kept_write;
    invalidate_percent = kept_invalidate;
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    ahb_result_t result;
    counters_t baseline;
    counters_t counts;
    logic [FILL_ID_W-1:0] stale [$];
    longint sent_before [4];
    bit waiting [4];
    int tag;
    int key;
    int count;

    watchdog_cycles = 30000;
    case_reset_phases();
    dma.long_percent = 30;
    dma.ready_percent = 80;
    start_traffic(40, 60, 20);
    check_write(REG_SCRATCH, 32'h600d_cafe, 0, "SCRATCH before a core reset");
    for (int round = 0; round < 3; round++) begin
      wait_core(300 + random.below(100));
      foreach (dma.fills[position])
        stale.push_back(dma.fills[position].id);
      reset_junk = round != 1;
      #(core_period * random.below(100) / 100.0);
      fork
        core_reset(RESET_NS);
        begin
          wait_core(6);
          check_read(REG_STATUS, 0, 0, "STATUS while the core domain is in reset");
          check_read(REG_COUNTER, 0, 1, "counter read while the core domain is in reset");
        end
      join
      for (int port = 0; port < 4; port++) begin
        sent_before[port] = sent[port];
        waiting[port] = req_pending[port];
      end
      fork
        begin
          ahb_access(0, REG_COUNTER + 12'h14, 0, SIZE_WORD, result);
          if (!result.error && result.rdata != 0)
            model.error($sformatf("update counter read %0d just after a core reset", result.rdata));
          check_read(REG_SCRATCH, 32'h600d_cafe, 0, "SCRATCH after a core reset");
        end
        begin
          wait_core(5);
          for (int port = 0; port < 4; port++)
            if (waiting[port] && sent[port] == sent_before[port])
              model.error($sformatf("cycle %0d: port %0d accepted nothing by the fifth edge after a core reset",
                                    cycle, port));
        end
      join
      wait_core(40);
      check_read(REG_STATUS, 0, 0, "STATUS while the directory clears");
      wait_directory();
      check_read(REG_STATUS, 1, 0, "STATUS after the directory cleared");
      reset_junk = 0;
    end

    // stale returns after the release
    stop_traffic();
    wait_idle(3000);
    read_counters(baseline);
    count = stale.size() > 6 ? 6 : stale.size();
    for (int position = 0; position < count; position++)
      dma.inject(stale[position], FILL_OK);
    dma.inject(8'h02, FILL_OK);
    wait_core(30);
    expect_counters(baseline, 0, 0, 0, 0, 0, 0, 0, count + 1, "stale returns after a core reset", counts);
    baseline = counts;

    // reset while the directory clears, with an update and requests waiting
    core_reset(RESET_NS);
    wait_core(100);
    key = fresh_key();
    post_update(key, OP_WRITE);
    tag = send(0, key);
    tag = send(1, fresh_key());
    core_reset(RESET_NS);
    wait_core(1);
    for (int port = 0; port < 2; port++)
      tag = send(port, fresh_key());
    wait_directory();
    wait_idle(600);
    read_counters(counts);
    if (counts[UPDATES] != 1)
      model.error($sformatf("update counter %0d after one update following a core reset", counts[UPDATES]));

    // counters restart from zero
    core_reset(RESET_NS);
    wait_directory();
    read_counters(counts);
    for (int index = 0; index < 8; index++)
      if (counts[index] != 0)
        model.error($sformatf("counter %s reads %0d after a core reset", counter_name(index), counts[index]));
    case_reset_invalidations();
    case_reset_release_responses();
  endtask

  // fabric reset alone in mid-traffic
  task automatic test_reset_fab();
    ahb_result_t result;
    counters_t counts;
    longint updates_before;
    int ids [$];

    watchdog_cycles = 12000;
    dma.long_percent = 20;
    start_traffic(40, 70, 12);
    for (int round = 0; round < 4; round++) begin
      check_write(REG_SCRATCH, random.word() | 1, 0, "SCRATCH before a fabric reset");
      for (int count = 0; count < 6; count++)
        ids.push_back(ahb_post(count % 2, count % 3 == 0 ? REG_SCRATCH : REG_COUNTER + 12'(4 * count), random.word()));
      ids.push_back(ahb_post(1, REG_ID, 0));
      wait_fab(3 + round * 5);
      #(FAB_PERIOD * random.below(100) / 100.0);
      fab_reset(RESET_NS);
      foreach (ids[position])
        if (!ahb_master.results[ids[position]].done)
          model.error("a transfer was not ended by the fabric reset");
      ids.delete();
      @(posedge clk_fab);
      @(posedge clk_fab);
      #(FAB_PERIOD * 0.25);
      check_read(REG_SCRATCH, 0, 0, "first transfer after a fabric reset");
      check_read(REG_COUNTER, 0, 0, "counter read after a fabric reset", 0);
      check_read(REG_ID, ID_VALUE, 0, "ID after a fabric reset");
      wait_core(200);
    end
    stop_traffic();
    wait_idle(3000);
    wait_core(280);
    read_counters(counts);
    if (counts[UPDATES] != int'(updates_accepted))
      model.error($sformatf("update counter %0d after %0d updates", counts[UPDATES], updates_accepted));
  endtask

  // both resets together and overlapped, with the inputs toggling in reset
  task automatic test_reset_both();
    counters_t counts;
    longint updates_before;
    longint sent_before [4];
    bit waiting [4];
    int tag;

    watchdog_cycles = 16000;
    dma.long_percent = 20;
    start_traffic(40, 60, 16);
    for (int round = 0; round < 4; round++) begin
      wait_core(250 + random.below(100));
      #(core_period * random.below(100) / 100.0);
      case (round)
        0: noisy_reset(1, 1, 0.0);
        1: noisy_reset(1, 1, 7.3);
        2: begin
          fork
            noisy_reset(0, 1, 0.0);
            begin
              #(11.1);
              noisy_reset(1, 0, 0.0);
            end
          join
        end
        default: both_reset(RESET_NS);
      endcase
      updates_before = updates_accepted;
      fork
        check_read(REG_SCRATCH, 0, 0, "SCRATCH after both resets");
        begin
          wait_core(1);
          for (int port = 0; port < 4; port++) begin
            sent_before[port] = sent[port];
            waiting[port] = req_pending[port];
          end
          wait_core(7);
          for (int port = 0; port < 4; port++)
            if (waiting[port] && sent[port] == sent_before[port])
              model.error($sformatf("cycle %0d: port %0d accepted nothing in the first cycles after both resets",
                                    cycle, port));
        end
      join
      wait_directory();
      check_read(REG_STATUS, 1, 0, "STATUS after both resets");
    end
    stop_traffic();
    wait_idle(3000);
    wait_core(280);
    read_counters(counts);
    if (counts[UPDATES] != int'(updates_accepted - updates_before))
      model.error($sformatf("update counter %0d after %0d updates", counts[UPDATES], updates_accepted - updates_before));
  endtask

  // a reset asserted in each cycle of a counter read
  task automatic test_reset_handshake();
    ahb_result_t result;
    counters_t counts;
    int hits;
    int id;
    int length;
    int key;
    int tag;
    real start;

    watchdog_cycles = 16000;
    key = fresh_key();
    for (int count = 0; count < 5; count++)
      tag = send(count % 4, key);
    wait_idle(400);
    read_counters(counts);
    hits = counts[HITS];
    start = $realtime;
    check_read(REG_COUNTER, hits, 0, "counter read");
    length = int'(($realtime - start) / core_period) + 3;
    $display("a counter read takes %0.1f ns", $realtime - start);

    // fabric reset: the read is abandoned and the first transfer after it is served
    for (int offset = 0; offset * FAB_PERIOD < length * core_period; offset++) begin
      id = ahb_post(0, REG_COUNTER, 0);
      wait_fab(offset);
      #(FAB_PERIOD * random.below(100) / 100.0);
      fab_reset(RESET_NS);
      ahb_wait(id, result);
      if (!result.abandoned && (result.error || result.rdata != hits))
        model.error($sformatf("counter read around a fabric reset at offset %0d gave %h", offset, result.rdata));
      @(posedge clk_fab);
      @(posedge clk_fab);
      #(FAB_PERIOD * 0.25);
      check_read(REG_COUNTER, hits, 0, $sformatf("first counter read after a fabric reset at offset %0d", offset));
      check_read(REG_SCRATCH, 0, 0, "SCRATCH after a fabric reset");
    end

    // core reset: the read ends, with ERROR when the reset came before the core could answer
    for (int offset = 0; offset < length; offset++) begin
      id = ahb_post(0, REG_COUNTER, 0);
      wait_core(offset);
      #(core_period * random.below(100) / 100.0);
      core_reset(RESET_NS);
      ahb_wait(id, result);
      if (!result.error && result.rdata != hits)
        model.error($sformatf("counter read around a core reset at offset %0d gave %h", offset, result.rdata));
      if (!result.error && offset < 2)
        model.error($sformatf("counter read with a core reset at offset %0d ended OKAY", offset));
      hits = 0;
      wait_core(10);
      check_read(REG_COUNTER, 0, 0, $sformatf("counter read after a core reset at offset %0d", offset));
    end

    // both resets, with a read or a clear in flight
    for (int offset = 0; offset < 6; offset++) begin
      id = ahb_post(offset % 2, offset % 2 ? REG_CLEAR : REG_COUNTER + 12'h4, 1);
      wait_fab(offset);
      both_reset(RESET_NS);
      ahb_wait(id, result);
      @(posedge clk_fab);
      @(posedge clk_fab);
      #(FAB_PERIOD * 0.25);
      check_read(REG_SCRATCH, 0, 0, "first transfer after both resets");
      wait_core(10);
      check_read(REG_COUNTER + 12'h4, 0, 0, "counter read after both resets");
    end
    wait_directory();
    for (int count = 0; count < 4; count++)
      tag = send(count, key);
    wait_idle(400);
    read_counters(counts);
    if (counts[MISSES] != 4)
      model.error($sformatf("miss counter %0d after four misses", counts[MISSES]));
  endtask

  // random traffic on a few crowded sets
  task automatic test_random();
    counters_t counts;
    longint start;
    longint responses_before;
    longint updates_before;
    longint next_reset;
    bit resets;
    int kind;
    int tag;
    logic [31:0] scratch;

    watchdog_cycles = 16000;
    resets = $test$plusargs("resets");
    next_reset = cycle + random.range(300, 900);
    updates_before = 0;
    model.absent_percent = 10;
    dma.latency_max = 40;
    dma.long_percent = 12;
    dma.ready_percent = 75;
    dma.late_read_percent = 50;
    write_percent = 50;
    invalidate_percent = 30;
    pass_percent = 60;
    responses_before = dma.responses;
    lookup_pool.delete();
    for (int index = 0; index < 48; index++)
      lookup_pool.push_back(key_at(1 + random.below(6), 256 * random.below(2) + 16 * random.below(8) + index % 2));
    update_pool = lookup_pool;
    for (int port = 0; port < 4; port++)
      auto_lookup[port] = 1;
    scratch = 0;
    start = cycle;
    while (cycle - start < 3500) begin
      if ((cycle - start) % 500 < 2) begin
        for (int port = 0; port < 4; port++)
          lookup_percent[port] = random.range(20, 100);
        update_period = random.range(6, 40);
        next_update_cycle = cycle + update_period;
        auto_update = 1;
      end
      kind = random.below(8);
      case (kind)
        0: check_read(REG_ID, ID_VALUE, 0, "random ID read");
        1: begin
          scratch = random.word();
          check_write(REG_SCRATCH, scratch, 0, "random SCRATCH write");
        end
        2: check_read(REG_SCRATCH, scratch, 0, "random SCRATCH read");
        3: check_read(12'(4 * random.range(12, 1023)), 0, 1, "random unmapped read");
        4: check_read(REG_STATUS, 1, 0, "random STATUS read");
        default: check_read(REG_COUNTER + 12'(4 * random.below(8)), 0, 0, "random counter read", 0);
      endcase
      if (random.chance(5))
        for (int count = 0; count < 4; count++)
          tag = send(random.below(4), lookup_pool[random.below(lookup_pool.size())]);
      if (resets && cycle >= next_reset) begin
        case (random.below(3))
          0: begin
            noisy_reset(1, 0, 0.0);
            updates_before = updates_accepted;
            responses_before = dma.responses;
            wait_directory();
          end
          1: begin
            noisy_reset(0, 1, 0.0);
            scratch = 0;
          end
          default: begin
            noisy_reset(1, 1, random.below(15));
            updates_before = updates_accepted;
            responses_before = dma.responses;
            scratch = 0;
            wait_directory();
          end
        endcase
        next_reset = cycle + random.range(300, 900);
      end
      wait_core(random.range(1, 60));
    end
    stop_traffic();
    wait_idle(3000);
    wait_core(280);
    read_counters(counts);
    if (counts[UPDATES] != int'(updates_accepted - updates_before))
      model.error($sformatf("update counter %0d after %0d updates", counts[UPDATES], updates_accepted - updates_before));
    if (longint'(counts[FILLS]) + longint'(counts[DROPPED]) < dma.responses - responses_before)
      model.error($sformatf("%0d installs and %0d drops for %0d DMA returns", counts[FILLS], counts[DROPPED],
                            dma.responses - responses_before));
  endtask

  task automatic run_test();
    startup();
    case (test)
      "workload": test_workload();
      "basic": test_basic();
      "races": test_races();
      "capacity": test_capacity();
      "reset_core": test_reset_core();
      "reset_fab": test_reset_fab();
      "reset_both": test_reset_both();
      "reset_handshake": test_reset_handshake();
      "random": test_random();
      default: model.error($sformatf("no test named %s", test));
    endcase
    stop_traffic();
    wait_idle(3000);
    $display("%0d requests, %0d verdicts, %0d fills, %0d updates in %0d cycles", model.accepted, model.verdicts,
             dma.requests, updates_accepted, cycle);
    if (model.invalidations_written > 0)
      $display("%0d invalidations were sent as writes, so that every verdict names its context",
               model.invalidations_written);
  endtask
