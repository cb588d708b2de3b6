-- the sizes are declared in kcd_protocol_updates.m, kcd_protocol_fills.m, kcd_protocol_eco.m or
-- kcd_protocol_eco3.m, which make places in front

type
  pipe_t: scalarset(PIPES);
  key_t: scalarset(KEYS);
  slot_t: scalarset(SLOTS);
  way_t: scalarset(2);
  entry_t: scalarset(2);
  txn_t: scalarset(TRANSACTIONS);
  version_t: 0..UPDATES;
  gen_t: 0..GENERATIONS - 1;
  count_t: 0..SLOTS;

  line_t: record
    valid: boolean;
    key: key_t;
    version: version_t;
  end;

  fill_state_t: enum { slot_free, issued, notifying };
  -- lookups that wait on a fill, in two groups: those that waited when its issue was first marked,
  -- and the rest
  fill_t: record
    state: fill_state_t;
    key: key_t;
    way: way_t;
    gen: gen_t;
    replay: boolean;
    early: boolean;
    later: boolean;
  end;

  miss_t: record
    slot: slot_t;
    victim: boolean;
    victim_key: key_t;
  end;

  pipeline_t: record
    line: array[way_t] of line_t;
    fill: array[slot_t] of fill_t;
    miss: array[0..SLOTS-1] of miss_t;
    misses: count_t;
    notice: array[0..SLOTS-1] of slot_t;
    notices: count_t;
  end;

  return_state_t: enum { no_return, at_dma, returning };
  return_t: record
    state: return_state_t;
    gen: gen_t;
    version: version_t;
  end;

  invalidation_t: record
    valid: boolean;
    evict: boolean;
    key: key_t;
    way: way_t;
  end;

  directory_entry_t: record
    valid: boolean;
    key: key_t;
    updating: boolean;
    sharer: array[pipe_t] of boolean;
    way: array[pipe_t] of way_t;
    pending: array[pipe_t] of boolean;
  end;

  txn_kind_t: enum { txn_idle, txn_update, txn_evict };
  transaction_t: record
    kind: txn_kind_t;
    key: key_t;
    version: version_t;
    ack_due: array[pipe_t] of boolean;
  end;

  offer_t: record
    valid: boolean;
    key: key_t;
    version: version_t;
  end;

var
  pipe: array[pipe_t] of pipeline_t;
  fill_return: array[pipe_t] of array[slot_t] of return_t;
  invalidation: array[pipe_t] of array[txn_t] of invalidation_t;
  ack: array[pipe_t] of array[txn_t] of boolean;
  entry: array[entry_t] of directory_entry_t;
  txn: array[txn_t] of transaction_t;
  offer: offer_t;
  offered: 0..UPDATES;
  missed: array[pipe_t] of 0..MISSES;
  reissued: 0..REISSUES;
  memory: array[key_t] of version_t;
  retired: array[key_t] of version_t;
  answered: array[pipe_t] of array[key_t] of version_t;

function newer(a: version_t; b: version_t): version_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

-- pipeline queries

function misses_in_all(): 0..PIPES * MISSES;
var n: 0..PIPES * MISSES;
begin
  n := 0;
  for p: pipe_t do
    n := n + missed[p];
  end;
  return n;
end;

function holds(p: pipe_t; k: key_t): boolean;
begin
  return exists w: way_t do pipe[p].line[w].valid & pipe[p].line[w].key = k end;
end;

-- a fill table entry blocks a new fill of its key until its notice is accepted
function filling(p: pipe_t; k: key_t): boolean;
begin
  return exists s: slot_t do
    pipe[p].fill[s].state != slot_free & pipe[p].fill[s].key = k
  end;
end;

function way_reserved(p: pipe_t; w: way_t): boolean;
begin
  return exists s: slot_t do
    pipe[p].fill[s].state != slot_free & pipe[p].fill[s].way = w &
    (pipe[p].fill[s].state = issued | pipe[p].fill[s].replay)
  end;
end;

-- directory queries

function entry_of(k: key_t): boolean;
begin
  return exists e: entry_t do entry[e].valid & entry[e].key = k end;
end;

function busy_key(k: key_t): boolean;
begin
  return exists t: txn_t do txn[t].kind != txn_idle & txn[t].key = k end;
end;

function sharers(e: entry_t): 0..PIPES;
var n: 0..PIPES;
begin
  n := 0;
  for p: pipe_t do
    if entry[e].sharer[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

function victim_allowed(e: entry_t): boolean;
begin
  return entry[e].valid & !entry[e].updating &
         forall p: pipe_t do !entry[e].pending[p] end;
end;

function head_fill(p: pipe_t): boolean;
begin
  return pipe[p].misses > 0 & !pipe[p].miss[0].victim;
end;

function head_key(p: pipe_t): key_t;
begin
  return pipe[p].fill[pipe[p].miss[0].slot].key;
end;

-- queues

procedure push_miss(p: pipe_t; s: slot_t);
begin
  assert pipe[p].misses < SLOTS "miss queue overflow";
  pipe[p].miss[pipe[p].misses].slot := s;
  pipe[p].miss[pipe[p].misses].victim := false;
  pipe[p].misses := pipe[p].misses + 1;
end;

procedure pop_miss(p: pipe_t);
begin
  for i := 1 to SLOTS - 1 do
    if i < pipe[p].misses then
      pipe[p].miss[i - 1] := pipe[p].miss[i];
    end;
  end;
  pipe[p].misses := pipe[p].misses - 1;
  undefine pipe[p].miss[pipe[p].misses];
end;

procedure push_notice(p: pipe_t; s: slot_t);
begin
  assert pipe[p].notices < SLOTS "notice queue overflow";
  pipe[p].notice[pipe[p].notices] := s;
  pipe[p].notices := pipe[p].notices + 1;
end;

procedure pop_notice(p: pipe_t);
begin
  for i := 1 to SLOTS - 1 do
    if i < pipe[p].notices then
      pipe[p].notice[i - 1] := pipe[p].notice[i];
    end;
  end;
  pipe[p].notices := pipe[p].notices - 1;
  undefine pipe[p].notice[pipe[p].notices];
end;

procedure clear_line(p: pipe_t; w: way_t);
begin
  pipe[p].line[w].valid := false;
  undefine pipe[p].line[w].key;
  undefine pipe[p].line[w].version;
end;

-- the first mark of an issue moves its waiters into the early group
procedure mark(p: pipe_t; s: slot_t);
begin
  if !pipe[p].fill[s].replay & pipe[p].fill[s].later then
    pipe[p].fill[s].early := true;
    pipe[p].fill[s].later := false;
  end;
  pipe[p].fill[s].replay := true;
end;

procedure answer_early(p: pipe_t; s: slot_t; v: version_t);
begin
  if pipe[p].fill[s].early then
    answered[p][pipe[p].fill[s].key] := newer(answered[p][pipe[p].fill[s].key], v);
    pipe[p].fill[s].early := false;
  end;
end;

procedure answer_later(p: pipe_t; s: slot_t; v: version_t);
begin
  if pipe[p].fill[s].later then
    answered[p][pipe[p].fill[s].key] := newer(answered[p][pipe[p].fill[s].key], v);
    pipe[p].fill[s].later := false;
  end;
end;

procedure clear_fill(p: pipe_t; s: slot_t);
begin
  pipe[p].fill[s].state := slot_free;
  undefine pipe[p].fill[s].key;
  undefine pipe[p].fill[s].way;
  undefine pipe[p].fill[s].gen;
  pipe[p].fill[s].replay := false;
  pipe[p].fill[s].early := false;
  pipe[p].fill[s].later := false;
end;

procedure forward(p: pipe_t; s: slot_t);
begin
  assert fill_return[p][s].state = no_return "second issue outstanding on a slot";
  fill_return[p][s].state := at_dma;
  fill_return[p][s].gen := pipe[p].fill[s].gen;
end;

procedure register(e: entry_t; p: pipe_t; s: slot_t);
begin
  entry[e].sharer[p] := true;
  entry[e].way[p] := pipe[p].fill[s].way;
  entry[e].pending[p] := true;
  forward(p, s);
end;

procedure invalidate(t: txn_t; q: pipe_t; k: key_t; w: way_t);
begin
  assert !invalidation[q][t].valid & !ack[q][t] "invalidation slot in use";
  invalidation[q][t].valid := true;
  invalidation[q][t].evict := txn[t].kind = txn_evict;
  invalidation[q][t].key := k;
  invalidation[q][t].way := w;
  txn[t].ack_due[q] := true;
end;

procedure release(t: txn_t);
begin
  txn[t].kind := txn_idle;
  undefine txn[t].key;
  undefine txn[t].version;
  for q: pipe_t do
    txn[t].ack_due[q] := false;
  end;
end;

-- invalidation at a pipeline: clear the named way without a tag compare
-- an eviction changes no context, so only an update marks outstanding fills of the key for replay
procedure apply_invalidation(p: pipe_t; t: txn_t);
begin
  clear_line(p, invalidation[p][t].way);
  if !invalidation[p][t].evict then
    for s: slot_t do
      if pipe[p].fill[s].state = issued & pipe[p].fill[s].key = invalidation[p][t].key then
        mark(p, s);
      end;
    end;
  end;
  invalidation[p][t].valid := false;
  undefine invalidation[p][t].evict;
  undefine invalidation[p][t].key;
  undefine invalidation[p][t].way;

  -- the acknowledgment only lets the transaction retire and no property reads it in flight, so a size
  -- with ACK_AT_ONCE set takes it in this step to save states
  if ACK_AT_ONCE then
    assert txn[t].kind != txn_idle & txn[t].ack_due[p] "unexpected acknowledgment";
    txn[t].ack_due[p] := false;
  else
    ack[p][t] := true;
  end;
end;

-- start

procedure initialise();
begin
  for p: pipe_t do
    for w: way_t do
      clear_line(p, w);
    end;
    for s: slot_t do
      clear_fill(p, s);
      fill_return[p][s].state := no_return;
      undefine fill_return[p][s].gen;
      undefine fill_return[p][s].version;
    end;
    undefine pipe[p].miss;
    pipe[p].misses := 0;
    undefine pipe[p].notice;
    pipe[p].notices := 0;
    for t: txn_t do
      invalidation[p][t].valid := false;
      undefine invalidation[p][t].evict;
      undefine invalidation[p][t].key;
      undefine invalidation[p][t].way;
      ack[p][t] := false;
    end;
  end;
  for e: entry_t do
    entry[e].valid := false;
    undefine entry[e].key;
    entry[e].updating := false;
    for p: pipe_t do
      entry[e].sharer[p] := false;
      undefine entry[e].way[p];
      entry[e].pending[p] := false;
    end;
  end;
  for t: txn_t do
    release(t);
  end;
  offer.valid := false;
  undefine offer.key;
  undefine offer.version;
  offered := 0;
  reissued := 0;
  for p: pipe_t do
    missed[p] := 0;
  end;
  for k: key_t do
    memory[k] := 0;
    retired[k] := 0;
    for p: pipe_t do
      answered[p][k] := 0;
    end;
  end;
end;

startstate "reset"
begin
  initialise();
end;

-- lookups

ruleset p: pipe_t; w: way_t do
  rule "lookup hit"
    pipe[p].line[w].valid
  ==>
  begin
    assert pipe[p].line[w].version >= retired[pipe[p].line[w].key] "lookup passed on a stale context";
    answered[p][pipe[p].line[w].key] := newer(answered[p][pipe[p].line[w].key], pipe[p].line[w].version);
  end;
end;

-- a lookup joins a marked fill after its return, which has the same effect as joining it earlier: the
-- waiter is not answered by the stale install, and the fill goes out again for it; while early
-- waiters are left the fill goes out again anyway, so a join then changes nothing
ruleset p: pipe_t; s: slot_t do
  rule "lookup joins marked fill"
    pipe[p].fill[s].state = notifying & pipe[p].fill[s].replay &
    !pipe[p].fill[s].early & !pipe[p].fill[s].later
  ==>
  begin
    pipe[p].fill[s].later := true;
  end;
end;

ruleset p: pipe_t; k: key_t; w: way_t do
  rule "lookup miss allocates fill"
    missed[p] < MISSES & misses_in_all() < MISSES_IN_ALL &
    (exists s: slot_t do pipe[p].fill[s].state = slot_free end) &
    !way_reserved(p, w) & !holds(p, k) & !filling(p, k)
  ==>
  var s: slot_t;
  var tail: count_t;
  begin
    for f: slot_t do
      if pipe[p].fill[f].state = slot_free then
        s := f;
      end;
    end;
    missed[p] := missed[p] + 1;
    pipe[p].fill[s].state := issued;
    pipe[p].fill[s].key := k;
    pipe[p].fill[s].way := w;
    pipe[p].fill[s].gen := 0;
    pipe[p].fill[s].replay := false;
    pipe[p].fill[s].later := true;

    tail := pipe[p].misses;
    push_miss(p, s);
    if pipe[p].line[w].valid then
      pipe[p].miss[tail].victim := true;
      pipe[p].miss[tail].victim_key := pipe[p].line[w].key;
      clear_line(p, w);
    end;
  end;
end;

-- directory: misses in arrival order from each pipeline

ruleset p: pipe_t do
  rule "drop victim"
    pipe[p].misses > 0 & pipe[p].miss[0].victim
  ==>
  var named: way_t;
  begin
    named := pipe[p].fill[pipe[p].miss[0].slot].way;
    for e: entry_t do
      if entry[e].valid & entry[e].key = pipe[p].miss[0].victim_key &
         entry[e].sharer[p] & entry[e].way[p] = named then
        entry[e].sharer[p] := false;
        undefine entry[e].way[p];
      end;
    end;
    pipe[p].miss[0].victim := false;
    undefine pipe[p].miss[0].victim_key;
  end;

  -- a fill of a key with a transaction waits at the head of its miss path until the transaction retires
  rule "fill joins entry"
    head_fill(p) & !busy_key(head_key(p)) & entry_of(head_key(p))
  ==>
  var s: slot_t;
  begin
    s := pipe[p].miss[0].slot;
    for e: entry_t do
      if entry[e].valid & entry[e].key = head_key(p) then
        register(e, p, s);
      end;
    end;
    pop_miss(p);
  end;

  ruleset e: entry_t do
    rule "fill takes free entry"
      head_fill(p) & !busy_key(head_key(p)) & !entry_of(head_key(p)) & !entry[e].valid
    ==>
    begin
      entry[e].valid := true;
      entry[e].key := head_key(p);
      entry[e].updating := false;
      register(e, p, pipe[p].miss[0].slot);
      pop_miss(p);
    end;

    -- the victim has no transaction and no fill at dma, fewest sharers first
    ruleset t: txn_t do
      rule "fill evicts victim"
        head_fill(p) & !busy_key(head_key(p)) & !entry_of(head_key(p)) &
        (forall f: entry_t do entry[f].valid end) &
        victim_allowed(e) &
        (forall f: entry_t do !victim_allowed(f) | sharers(f) >= sharers(e) end) &
        (sharers(e) = 0 | txn[t].kind = txn_idle)
      ==>
      begin
        if sharers(e) > 0 then
          txn[t].kind := txn_evict;
          txn[t].key := entry[e].key;
          for q: pipe_t do
            if entry[e].sharer[q] then
              invalidate(t, q, entry[e].key, entry[e].way[q]);
            end;
          end;
        end;

        entry[e].key := head_key(p);
        for q: pipe_t do
          entry[e].sharer[q] := false;
          undefine entry[e].way[q];
          entry[e].pending[q] := false;
        end;
        register(e, p, pipe[p].miss[0].slot);
        pop_miss(p);
      end;
    end;
  end;
end;

-- directory: fill-done notices on their own path

ruleset p: pipe_t do
  rule "notice accepted"
    pipe[p].notices > 0
  ==>
  var s: slot_t;
  begin
    s := pipe[p].notice[0];
    pop_notice(p);
    for e: entry_t do
      if entry[e].valid & entry[e].key = pipe[p].fill[s].key then
        entry[e].pending[p] := false;
      end;
    end;

    -- a marked fill goes out again only for the lookups that still wait on it, and the first mark of
    -- the new issue makes every one of them early, so they are all kept as later waiters
    if pipe[p].fill[s].replay & (pipe[p].fill[s].early | pipe[p].fill[s].later) then
      pipe[p].fill[s].state := issued;
      pipe[p].fill[s].later := pipe[p].fill[s].early | pipe[p].fill[s].later;
      pipe[p].fill[s].early := false;
      -- a size with REISSUES 0 leaves the count out, and its bound follows from its updates
      if REISSUES > 0 then
        assert reissued < REISSUES "fills reissued without bound";
        reissued := reissued + 1;
      end;
      pipe[p].fill[s].gen := (pipe[p].fill[s].gen + 1) % GENERATIONS;
      pipe[p].fill[s].replay := false;
      push_miss(p, s);
    else
      assert !pipe[p].fill[s].early & !pipe[p].fill[s].later "fill freed with lookups waiting";
      clear_fill(p, s);
    end;
  end;
end;

-- updates: the command processor writes memory as it offers an update, which can be while the
-- previous update is still in its transaction

ruleset k: key_t do
  rule "update offered"
    !offer.valid & offered < UPDATES
  ==>
  begin
    offered := offered + 1;
    memory[k] := memory[k] + 1;
    offer.valid := true;
    offer.key := k;
    offer.version := memory[k];
  end;
end;

ruleset t: txn_t do
  rule "update accepted"
    offer.valid & !busy_key(offer.key) & txn[t].kind = txn_idle
  ==>
  begin
    if entry_of(offer.key) then
      txn[t].kind := txn_update;
      txn[t].key := offer.key;
      txn[t].version := offer.version;
      for e: entry_t do
        if entry[e].valid & entry[e].key = offer.key then
          entry[e].updating := true;
          for q: pipe_t do
            if entry[e].sharer[q] then
              invalidate(t, q, offer.key, entry[e].way[q]);
            end;
          end;
        end;
      end;
    else
      assert offer.version > retired[offer.key] "updates retire out of order";
      retired[offer.key] := offer.version;
    end;
    offer.valid := false;
    undefine offer.key;
    undefine offer.version;
  end;

  -- the entry is left with no sharers, and the pending bits of fills forwarded before the update stay
  -- until their notices
  rule "update retires"
    txn[t].kind = txn_update & forall q: pipe_t do !txn[t].ack_due[q] end
  ==>
  begin
    assert txn[t].version > retired[txn[t].key] "updates retire out of order";
    retired[txn[t].key] := txn[t].version;
    for e: entry_t do
      if entry[e].valid & entry[e].key = txn[t].key then
        entry[e].updating := false;
        for q: pipe_t do
          entry[e].sharer[q] := false;
          undefine entry[e].way[q];
        end;
      end;
    end;
    release(t);
  end;

  rule "eviction retires"
    txn[t].kind = txn_evict & forall q: pipe_t do !txn[t].ack_due[q] end
  ==>
  begin
    release(t);
  end;
end;

-- invalidations and acknowledgments

ruleset p: pipe_t; t: txn_t do
  rule "invalidation"
    invalidation[p][t].valid
  ==>
  begin
    apply_invalidation(p, t);
  end;

  rule "acknowledgment"
    ack[p][t]
  ==>
  begin
    assert txn[t].kind != txn_idle & txn[t].ack_due[p] "unexpected acknowledgment";
    txn[t].ack_due[p] := false;
    ack[p][t] := false;
  end;
end;

-- dma and fill returns: dma reads memory at any time from the forward up to its answer

ruleset p: pipe_t; s: slot_t do
  rule "dma reads memory"
    fill_return[p][s].state = at_dma
  ==>
  begin
    fill_return[p][s].state := returning;
    fill_return[p][s].version := memory[pipe[p].fill[s].key];
  end;

  rule "fill return"
    fill_return[p][s].state = returning
  ==>
  var w: way_t;
  begin
    assert pipe[p].fill[s].state = issued & pipe[p].fill[s].gen = fill_return[p][s].gen
      "return for a fill that is not outstanding";
    -- a return to a marked fill is a stale install, which answers the early waiters only
    answer_early(p, s, fill_return[p][s].version);
    if !pipe[p].fill[s].replay then
      w := pipe[p].fill[s].way;
      assert !pipe[p].line[w].valid "install over a valid line";
      pipe[p].line[w].valid := true;
      pipe[p].line[w].key := pipe[p].fill[s].key;
      pipe[p].line[w].version := fill_return[p][s].version;
      answer_later(p, s, fill_return[p][s].version);
    end;
    pipe[p].fill[s].state := notifying;
    push_notice(p, s);
    fill_return[p][s].state := no_return;
    undefine fill_return[p][s].gen;
    undefine fill_return[p][s].version;
  end;

  -- the eco rule is a choice, so a run with ECO set covers the base ordering as well, in which
  -- the meeting is the return rule followed by the invalidation rule
  -- the model has one cache set, so an update invalidation of either way cancels, and an eviction never does
  -- a stale install is cancelled in the same way, and its early waiters wait for the next issue
  ruleset t: txn_t do
    rule "eco update invalidation cancels install"
      ECO & fill_return[p][s].state = returning & invalidation[p][t].valid & !invalidation[p][t].evict
    ==>
    begin
      assert pipe[p].fill[s].state = issued & pipe[p].fill[s].gen = fill_return[p][s].gen
        "return for a fill that is not outstanding";
      mark(p, s);
      pipe[p].fill[s].state := notifying;
      push_notice(p, s);
      fill_return[p][s].state := no_return;
      undefine fill_return[p][s].gen;
      undefine fill_return[p][s].version;
      apply_invalidation(p, t);
    end;
  end;
end;

-- restart from reset once every message has drained
rule "drained"
  (exists p: pipe_t do missed[p] != 0 end) &
  !offer.valid &
  (forall t: txn_t do txn[t].kind = txn_idle end) &
  (forall p: pipe_t do
     pipe[p].misses = 0 & pipe[p].notices = 0 &
     (forall s: slot_t do pipe[p].fill[s].state = slot_free end) &
     (forall t: txn_t do !invalidation[p][t].valid & !ack[p][t] end)
   end)
==>
begin
  initialise();
end;

-- properties

invariant "inclusive directory"
  forall p: pipe_t do forall w: way_t do
    pipe[p].line[w].valid ->
      (exists e: entry_t do
         entry[e].valid & entry[e].key = pipe[p].line[w].key &
         entry[e].sharer[p] & entry[e].way[p] = w end) |
      (exists t: txn_t do
         invalidation[p][t].valid & invalidation[p][t].key = pipe[p].line[w].key &
         invalidation[p][t].way = w end)
  end end;

invariant "no stale context held"
  forall p: pipe_t do forall w: way_t do
    pipe[p].line[w].valid -> pipe[p].line[w].version >= retired[pipe[p].line[w].key]
  end end;

invariant "one transaction per key"
  forall t: txn_t do forall u: txn_t do
    (t != u & txn[t].kind != txn_idle & txn[u].kind != txn_idle) -> txn[t].key != txn[u].key
  end end;

invariant "key in one way"
  forall p: pipe_t do forall w: way_t do forall x: way_t do
    (w != x & pipe[p].line[w].valid & pipe[p].line[x].valid) ->
      pipe[p].line[w].key != pipe[p].line[x].key
  end end end;

invariant "one entry per key"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].valid & entry[f].valid) -> entry[e].key != entry[f].key
  end end;

-- a lookup that hits now, or a waiter that a return now answers, must not go back at its port; while a
-- fill has waiters only its own answers move its key's newest answer at the port, so every waiter is
-- held to that answer, as if it had joined last
invariant "port never goes back"
  forall p: pipe_t do
    (forall w: way_t do
       pipe[p].line[w].valid -> pipe[p].line[w].version >= answered[p][pipe[p].line[w].key]
     end) &
    (forall s: slot_t do
       (fill_return[p][s].state = returning &
        (pipe[p].fill[s].early | (pipe[p].fill[s].later & !pipe[p].fill[s].replay))) ->
         fill_return[p][s].version >= answered[p][pipe[p].fill[s].key]
     end)
  end;

invariant "issued fill has a waiter"
  forall p: pipe_t do forall s: slot_t do
    pipe[p].fill[s].state = issued -> (pipe[p].fill[s].early | pipe[p].fill[s].later)
  end end;

invariant "fill at dma keeps its pending bit"
  forall p: pipe_t do forall s: slot_t do
    fill_return[p][s].state = at_dma ->
      exists e: entry_t do
        entry[e].valid & entry[e].key = pipe[p].fill[s].key & entry[e].pending[p]
      end
  end end;

cover "eviction invalidates a sharer"
  exists t: txn_t do txn[t].kind = txn_evict & exists q: pipe_t do txn[t].ack_due[q] end end;

-- without updates no fill is marked and no fill meets an update
cover "fill held by an update"
  UPDATES = 0 |
  exists p: pipe_t do
    head_fill(p) & exists t: txn_t do txn[t].kind = txn_update & txn[t].key = head_key(p) end
  end;

cover "stale return answers its early waiters"
  UPDATES = 0 |
  exists p: pipe_t do exists s: slot_t do
    fill_return[p][s].state = returning & pipe[p].fill[s].replay & pipe[p].fill[s].early
  end end;

cover "fill reissued"
  UPDATES = 0 |
  exists p: pipe_t do exists s: slot_t do
    pipe[p].fill[s].state = notifying & pipe[p].fill[s].replay &
    (pipe[p].fill[s].early | pipe[p].fill[s].later)
  end end;

cover "marked fill freed"
  UPDATES = 0 |
  exists p: pipe_t do exists s: slot_t do
    pipe[p].fill[s].state = notifying & pipe[p].fill[s].replay &
    !pipe[p].fill[s].early & !pipe[p].fill[s].later
  end end;
