package kcd_model_pkg;
  import kcd_pkg::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam longint UPDATE_WINDOW = 256;

  // one state of a key in DMA memory
  typedef struct packed {
    logic present;
    logic [ACCESS_W-1:0] access;
    logic [CTX_W-1:0] ctx;
  } entry_t;

  typedef struct {
    entry_t entry;
    longint offered;
    longint transferred;
  } version_t;

  typedef struct {
    int port;
    logic [REQ_W-1:0] data;
    longint transferred;
  } request_t;

  class kcd_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      return next() >> 16;
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction

    function logic [255:0] wider();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // field access
  function automatic logic [REQ_W-1:0] pack_request(logic [TAG_W-1:0] tag, logic [KEY_W-1:0] key, logic [63:0] address,
                                                     logic [31:0] length, logic [ACCESS_W-1:0] access,
                                                     logic [DOMAIN_W-1:0] domain);
    return {domain, access, length, address, key, tag};
  endfunction

  function automatic logic [TAG_W-1:0] request_tag(logic [REQ_W-1:0] request);
    return request[REQ_TAG_LSB +: TAG_W];
  endfunction

  function automatic logic [KEY_W-1:0] request_key(logic [REQ_W-1:0] request);
    return request[REQ_KEY_LSB +: KEY_W];
  endfunction

  function automatic logic [CTX_W-1:0] pack_context(logic [63:0] base, logic [31:0] length, logic [DOMAIN_W-1:0] domain,
                                                     logic [VARIANT_W-1:0] variant);
    return {variant, domain, length, base};
  endfunction

  function automatic logic [VARIANT_W-1:0] context_variant(logic [CTX_W-1:0] ctx);
    return ctx[CTX_VARIANT_LSB +: VARIANT_W];
  endfunction

  function automatic logic [DOMAIN_W-1:0] context_domain(logic [CTX_W-1:0] ctx);
    return ctx[CTX_DOMAIN_LSB +: DOMAIN_W];
  endfunction

  function automatic logic [31:0] context_length(logic [CTX_W-1:0] ctx);
    return ctx[CTX_LENGTH_LSB +: 32];
  endfunction

  function automatic logic [63:0] context_base(logic [CTX_W-1:0] ctx);
    return ctx[CTX_BASE_LSB +: 64];
  endfunction

  function automatic logic [UPD_W-1:0] pack_update(logic [3:0] opcode, logic [KEY_W-1:0] key, entry_t entry);
    return {entry.ctx, key, entry.access, opcode};
  endfunction

  function automatic logic [VERDICT_W-1:0] expected_verdict(logic [REQ_W-1:0] request, entry_t entry);
    logic [TAG_W-1:0] tag;
    logic [KEY_W-1:0] key;
    logic [63:0] address;
    logic [31:0] length;
    logic [ACCESS_W-1:0] access;
    logic [DOMAIN_W-1:0] domain;
    logic [63:0] offset;
    logic [32:0] limit;
    logic [STATUS_W-1:0] status;

    {domain, access, length, address, key, tag} = request;
    if (!entry.present)
      return {64'd0, 4'd0, STATUS_NO_CONTEXT, tag};

    offset = address - context_base(entry.ctx);
    limit = {1'b0, offset[31:0]} + {1'b0, length};
    if (key[31:24] != context_variant(entry.ctx))
      status = STATUS_VARIANT;
    else if (domain != context_domain(entry.ctx))
      status = STATUS_DOMAIN;
    else if ((access & ~entry.access) != 0)
      status = STATUS_ACCESS;
    else if (offset[63:32] != 0 || limit > {1'b0, context_length(entry.ctx)})
      status = STATUS_BOUNDS;
    else
      status = STATUS_PASS;
    return {offset, entry.access, status, tag};
  endfunction

  function automatic string verdict_text(logic [VERDICT_W-1:0] verdict);
    return $sformatf("tag %h status %0d access %h offset %h", verdict[15:0], verdict[19:16], verdict[23:20], verdict[87:24]);
  endfunction

  // memory image, update history and request scoreboard
  class kcd_model;
    kcd_random random;
    int absent_percent;
    int errors;
    int error_limit;
    entry_t first_image [int];
    version_t history [int][$];
    int update_keys [$];
    longint outstanding_keys [longint];
    request_t outstanding [longint];
    int port_pending [4];
    longint order_cycle [longint][$];
    int order_low [longint][$];
    int order_high [longint][$];
    longint order_since [longint][$];
    longint verdicts;
    longint accepted;
    int last_latency;
    longint oldest_limit;
    int invalidations_written;

    function new(kcd_random random);
      this.random = random;
      absent_percent = 8;
      errors = 0;
      error_limit = 12;
      verdicts = 0;
      accepted = 0;
      last_latency = 0;
      invalidations_written = 0;
      for (int port = 0; port < 4; port++)
        port_pending[port] = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %s", text);
    endfunction

    // contexts
    function entry_t random_entry(bit present);
      entry_t entry;
      logic [63:0] base;
      logic [31:0] length;
      int shape;

      shape = random.below(16);
      base = {random.word(), random.word()};
      if (shape == 0)
        base = 64'hffff_ffff_ffff_f000 | 64'(random.below(4096));
      length = 32'(random.range(1, 65536));
      if (shape == 1)
        length = 0;
      if (shape == 2)
        length = 32'hffff_ffff;
      if (shape == 3)
        length = 32'(random.range(1, 16));
      entry.present = present;
      entry.access = random.below(16);
      if (random.chance(60))
        entry.access = 4'hf;
      entry.ctx = pack_context(base, length, random.word(), random.below(256));
      return entry;
    endfunction

    function entry_t initial_entry(int index);
      if (!first_image.exists(index))
        first_image[index] = random_entry(!random.chance(absent_percent));
      return first_image[index];
    endfunction

    function void set_initial(int index, entry_t entry);
      first_image[index] = entry;
    endfunction

    function bit distinct(int index, entry_t entry);
      if (initial_entry(index).present && context_base(initial_entry(index).ctx) == context_base(entry.ctx))
        return 0;
      if (history.exists(index))
        foreach (history[index][position])
          if (history[index][position].entry.present &&
              context_base(history[index][position].entry.ctx) == context_base(entry.ctx))
            return 0;
      return 1;
    endfunction

    // a written context of a key has a base of its own, so that the offset of a verdict names it
    function entry_t new_context(int index, bit present);
      entry_t entry;

      do
        entry = random_entry(present);
      while (present && !distinct(index, entry));
      return entry;
    endfunction

    function entry_t current(int index);
      if (history.exists(index) && history[index].size() > 0)
        return history[index][$].entry;
      return initial_entry(index);
    endfunction

    function int versions(int index);
      if (!history.exists(index))
        return 1;
      return history[index].size() + 1;
    endfunction

    // An invalidation must not give a verdict of no context that an earlier no context could also give while a
    // written context lies between them. Such a verdict cannot name its context, so the command processor then
    // writes a context instead. Each written context gets a base of its own.
    function logic [UPD_W-1:0] settle_update(logic [UPD_W-1:0] update, longint cycle);
      int index;
      bit absent;
      longint closed;
      entry_t entry;

      index = int'(update[UPD_KEY_LSB +: INDEX_W]);
      if (update[3:0] == OP_INVALIDATE) begin
        absent = !initial_entry(index).present;
        if (history.exists(index))
          foreach (history[index][position]) begin
            if (absent && history[index][position].entry.present) begin
              closed = history[index][position].transferred;
              if (closed != NEVER)
                closed += UPDATE_WINDOW;
              if (cycle <= closed)
                update[3:0] = OP_WRITE;
              foreach (outstanding[slot])
                if (int'(request_key(outstanding[slot].data) & 32'h00ff_ffff) == index &&
                    outstanding[slot].transferred <= closed)
                  update[3:0] = OP_WRITE;
            end
            absent = !history[index][position].entry.present;
          end
        if (update[3:0] == OP_WRITE)
          invalidations_written++;
      end
      if (update[3:0] == OP_WRITE) begin
        entry.ctx = update[UPD_CTX_LSB +: CTX_W];
        entry.access = update[UPD_ACCESS_LSB +: ACCESS_W];
        entry.present = 1;
        if (!distinct(index, entry))
          entry = new_context(index, 1);
        update[UPD_CTX_LSB +: CTX_W] = entry.ctx;
        update[UPD_ACCESS_LSB +: ACCESS_W] = entry.access;
      end
      return update;
    endfunction

    // updates change memory when offered and take effect by their transfer
    function void offer_update(logic [UPD_W-1:0] update, longint cycle);
      logic [3:0] opcode;
      int index;
      version_t version;

      opcode = update[3:0];
      index = int'(update[UPD_KEY_LSB +: INDEX_W]);
      if (opcode != OP_WRITE && opcode != OP_INVALIDATE) begin
        update_keys.push_back(-1);
        return;
      end
      void'(initial_entry(index));
      version.entry.present = opcode == OP_WRITE;
      version.entry.access = update[UPD_ACCESS_LSB +: ACCESS_W];
      version.entry.ctx = update[UPD_CTX_LSB +: CTX_W];
      version.offered = cycle;
      version.transferred = NEVER;
      history[index].push_back(version);
      update_keys.push_back(index);
    endfunction

    function void transfer_update(longint cycle);
      int index;

      if (update_keys.size() == 0) begin
        error($sformatf("cycle %0d: update transfer with none offered", cycle));
        return;
      end
      index = update_keys.pop_front();
      if (index < 0)
        return;
      foreach (history[index][position])
        if (history[index][position].transferred == NEVER) begin
          history[index][position].transferred = cycle;
          return;
        end
    endfunction

    // requests
    function longint slot_of(int port, logic [TAG_W-1:0] tag);
      return longint'(port) * 65536 + longint'(tag);
    endfunction

    function longint key_slot(int port, logic [KEY_W-1:0] key);
      return (longint'(port) << 32) | longint'(key);
    endfunction

    function void accept_request(int port, logic [REQ_W-1:0] data, longint cycle);
      request_t request;
      longint slot;
      longint key;

      slot = slot_of(port, request_tag(data));
      if (outstanding.exists(slot)) begin
        error($sformatf("cycle %0d: port %0d tag %h reused while outstanding", cycle, port, request_tag(data)));
        return;
      end
      request.port = port;
      request.data = data;
      request.transferred = cycle;
      outstanding[slot] = request;
      key = key_slot(port, request_key(data) & 32'h00ff_ffff);
      if (outstanding_keys.exists(key))
        outstanding_keys[key]++;
      else
        outstanding_keys[key] = 1;
      port_pending[port]++;
      accepted++;
    endfunction

    // requests of one key index with any variant wait on the same fill
    function bit has_request(int port, logic [KEY_W-1:0] key);
      return outstanding_keys.exists(key_slot(port, key & 32'h00ff_ffff));
    endfunction

    function longint transfer_of(int port, logic [TAG_W-1:0] tag);
      longint slot = slot_of(port, tag);
      if (!outstanding.exists(slot))
        return -1;
      return outstanding[slot].transferred;
    endfunction

    function void retire(longint slot);
      longint key;
      request_t request;

      request = outstanding[slot];
      key = key_slot(request.port, request_key(request.data) & 32'h00ff_ffff);
      outstanding_keys[key]--;
      if (outstanding_keys[key] == 0)
        outstanding_keys.delete(key);
      port_pending[request.port]--;
      outstanding.delete(slot);
    endfunction

    // a version that repeats the one before it, such as a second invalidation, is the same context for the order
    function bit same_context(entry_t first, entry_t second);
      return !first.present && !second.present || first == second;
    endfunction

    // The floor of a port and key index at a transfer is the range of contexts that may have answered the verdicts
    // seen before it. Each entry holds the running maxima, so the last entry seen before the transfer gives it.
    function void order_floor(int port, int index, longint transferred, output int low, output int high,
                              output longint since);
      longint slot = key_slot(port, index);

      low = 0;
      high = 0;
      since = -1;
      if (!order_cycle.exists(slot))
        return;
      for (int position = order_cycle[slot].size() - 1; position >= 0; position--)
        if (order_cycle[slot][position] < transferred) begin
          low = order_low[slot][position];
          high = order_high[slot][position];
          since = order_since[slot][position];
          return;
        end
    endfunction

    function void note_answer(int port, int index, longint cycle, int low, int high);
      longint slot = key_slot(port, index);
      longint since = cycle;

      if (order_cycle.exists(slot) && order_cycle[slot].size() > 0) begin
        if (order_low[slot][$] >= low)
          since = order_since[slot][$];
        low = order_low[slot][$] > low ? order_low[slot][$] : low;
        high = order_high[slot][$] > high ? order_high[slot][$] : high;
        if (low == order_low[slot][$] && high == order_high[slot][$])
          return;
      end
      order_cycle[slot].push_back(cycle);
      order_low[slot].push_back(low);
      order_high[slot].push_back(high);
      order_since[slot].push_back(since);
    endfunction

    // A verdict may come from any version that was offered by its cycle and not yet superseded for its request.
    // The versions whose verdict it matches are those that may have answered it, and at its port no verdict of the
    // key seen before its transfer may have come from a later context. When the matching contexts straddle that
    // floor, the order cannot be judged and the check fails.
    function bit check_verdict(int port, logic [VERDICT_W-1:0] verdict, longint cycle);
      longint slot;
      request_t request;
      int index;
      int count;
      int lowest;
      int highest;
      int number;
      entry_t previous;
      int floor_low;
      int floor_high;
      longint floor_since;
      entry_t entry;
      longint offered;
      longint next_transfer;
      string expected;

      slot = slot_of(port, verdict[15:0]);
      if (!outstanding.exists(slot)) begin
        error($sformatf("cycle %0d: port %0d verdict for a tag with no outstanding request (%s)", cycle, port,
                        verdict_text(verdict)));
        return 0;
      end
      request = outstanding[slot];
      index = int'(request_key(request.data) & 32'h00ff_ffff);
      count = versions(index);
      lowest = -1;
      highest = -1;
      number = 0;
      expected = "";
      for (int version = 0; version < count; version++) begin
        if (version == 0) begin
          entry = initial_entry(index);
          offered = -NEVER;
        end else begin
          entry = history[index][version - 1].entry;
          offered = history[index][version - 1].offered;
          if (!same_context(entry, previous))
            number++;
        end
        previous = entry;
        next_transfer = version + 1 < count ? history[index][version].transferred : NEVER;
        if (offered > cycle)
          continue;
        if (next_transfer != NEVER && request.transferred > next_transfer + UPDATE_WINDOW)
          continue;
        if (expected_verdict(request.data, entry) == verdict) begin
          if (lowest < 0)
            lowest = number;
          highest = number;
        end else begin
          expected = {expected, $sformatf(" [v%0d %s]", version, verdict_text(expected_verdict(request.data, entry)))};
        end
      end
      last_latency = int'(cycle - request.transferred);
      if (lowest < 0) begin
        error($sformatf("cycle %0d: port %0d key %h (sent cycle %0d) got %s, expected one of%s", cycle, port,
                        request_key(request.data), request.transferred, verdict_text(verdict), expected));
        retire(slot);
        return 0;
      end

      order_floor(port, index, request.transferred, floor_low, floor_high, floor_since);
      if (highest < floor_low) begin
        error($sformatf("cycle %0d: port order: port %0d key %h (sent cycle %0d) answered from context %0d, but context %0d answered the port at cycle %0d",
                        cycle, port, request_key(request.data), request.transferred, highest, floor_low, floor_since));
        retire(slot);
        return 0;
      end
      if (lowest < floor_high) begin
        error($sformatf("cycle %0d: port order: port %0d key %h (sent cycle %0d) got %s, which matches contexts %0d to %0d, and earlier answers matched contexts %0d to %0d, so the order cannot be judged",
                        cycle, port, request_key(request.data), request.transferred, verdict_text(verdict), lowest,
                        highest, floor_low, floor_high));
        retire(slot);
        return 0;
      end
      note_answer(port, index, cycle, lowest, highest);
      retire(slot);
      verdicts++;
      return 1;
    endfunction

    // a core reset ends every outstanding request without a verdict
    function void flush();
      outstanding.delete();
      outstanding_keys.delete();
      for (int port = 0; port < 4; port++)
        port_pending[port] = 0;
    endfunction

    function int pending();
      return outstanding.num();
    endfunction

    function longint oldest();
      longint first = NEVER;
      foreach (outstanding[slot])
        if (outstanding[slot].transferred < first)
          first = outstanding[slot].transferred;
      return first;
    endfunction

    function void report_outstanding(int most);
      int shown = 0;
      foreach (outstanding[slot]) begin
        if (shown < most)
          $display("  outstanding: port %0d tag %h key %h sent cycle %0d", outstanding[slot].port,
                   request_tag(outstanding[slot].data), request_key(outstanding[slot].data),
                   outstanding[slot].transferred);
        shown++;
      end
    endfunction
  endclass

endpackage
