const
  KEYS: 3;
  FILLS: 2;
  TRANSACTIONS: 6;

type
  -- set 0 holds the keys that are filled, set 1 only takes updates of other keys
  set_t: 0..1;
  key_t: 0..KEYS-1;
  way_t: 0..1;
  count_t: 0..TRANSACTIONS;
  lag_t: 0..3;

  entry_t: record
    valid: boolean;
    key: key_t;
    busy: boolean;
    pending: boolean;
  end;
  word_t: array[way_t] of entry_t;

  op_kind_t: enum { op_fill, op_notice, op_update, op_writeback };
  op_t: record
    kind: op_kind_t;
    set: set_t;
    key: key_t;
  end;

  read_t: record
    valid: boolean;
    op: op_t;
  end;
  compare_t: record
    valid: boolean;
    op: op_t;
    bypass: boolean;
    data: lag_t;
  end;
  write_t: record
    valid: boolean;
    op: op_t;
    data: lag_t;
  end;
  bypass_t: record
    valid: boolean;
    set: set_t;
    data: lag_t;
  end;

  input_state_t: enum { input_idle, input_waiting, input_issued, input_held };
  input_t: record
    state: input_state_t;
    armed: boolean;
    key: key_t;
  end;
  fill_state_t: enum { no_fill, at_dma, returned };

  phase_t: enum { txn_free, txn_lookup, txn_acks, txn_retire, txn_writeback };
  txn_kind_t: enum { txn_update, txn_evict };
  transaction_t: record
    phase: phase_t;
    kind: txn_kind_t;
  end;

-- the reference holds each word as the operations in issue order leave it, the bank and the
-- pipeline registers only how many merges of that word their copy is behind (3 or more as 3)
var
  bank: array[set_t] of lag_t;
  reference: array[set_t] of word_t;
  d1: read_t;
  d2: compare_t;
  d3: write_t;
  bypass: bypass_t;

  -- one pipeline: its miss input with the hold register, its fills and its notice path
  input: input_t;
  fill: array[key_t] of fill_state_t;
  notice: input_t;

  update_op: record valid: boolean; issued: boolean; set: set_t; key: key_t; end;

  -- transactions of the filled keys by key, the others counted by phase
  txn: array[key_t] of transaction_t;
  other_lookup: 0..1;
  other_acks: count_t;
  other_retire: 0..1;
  other_writeback: count_t;

  update_turn: boolean;
  writeback: record valid: boolean; other: boolean; key: key_t; end;
  quiet: boolean;

  -- room on the forward path to dma, which a fill needs in order to issue
  room: boolean;

-- queries

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  e.key := 0;
  e.busy := false;
  e.pending := false;
end;

function find_key(w: word_t; k: key_t): 0..2;
begin
  for x: way_t do
    if w[x].valid & w[x].key = k then
      return x;
    end;
  end;
  return 2;
end;

function busy_count(): 0..TRANSACTIONS + KEYS;
var n: 0..TRANSACTIONS + KEYS;
begin
  n := other_lookup + other_acks + other_retire + other_writeback;
  for k: key_t do
    if txn[k].phase != txn_free then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_txn(): boolean;
begin
  return busy_count() < TRANSACTIONS;
end;

function fills_in_flight(): 0..KEYS + 1;
var n: 0..KEYS + 1;
begin
  n := 0;
  if input.state != input_idle then
    n := 1;
  end;
  for k: key_t do
    if fill[k] != no_fill then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure release(k: key_t);
begin
  txn[k].phase := txn_free;
  undefine txn[k].kind;
end;

-- one operation at d2 on the word it sees; true when it cannot go on
function merge(var w: word_t; o: op_t): boolean;
var x: 0..2;
var v: 0..2;
begin
  if o.set = 1 then
    return false;
  end;
  x := find_key(w, o.key);
  switch o.kind
  case op_notice:
    if x != 2 then
      w[x].pending := false;
    end;

  case op_update:
    if x != 2 then
      w[x].busy := true;
    end;

  -- an update's write-back leaves the entry stable and keeps the pending bits of fills sent before it
  case op_writeback:
    if txn[o.key].kind = txn_update & x != 2 then
      w[x].busy := false;
    end;

  -- a fill waits in the hold register while its key is evicted or its entry updated
  case op_fill:
    if txn[o.key].phase != txn_free & txn[o.key].kind = txn_evict then
      return true;
    end;
    if x != 2 then
      if w[x].busy then
        assert txn[o.key].phase != txn_free & txn[o.key].kind = txn_update "busy entry without an update";
        return true;
      end;
      w[x].pending := true;
      return false;
    end;
    for y: way_t do
      if !w[y].valid then
        w[y].valid := true;
        w[y].key := o.key;
        w[y].pending := true;
        return false;
      end;
    end;

    -- the victim's key must have no transaction, which the busy bit alone does not show
    v := 2;
    for y: way_t do
      if !w[y].busy & !w[y].pending & txn[w[y].key].phase = txn_free then
        v := y;
      end;
    end;
    if v = 2 | !free_txn() then
      return true;
    end;
    assert txn[w[v].key].phase = txn_free "victim with a transaction";
    txn[w[v].key].phase := txn_acks;
    txn[w[v].key].kind := txn_evict;
    clear_entry(w[v]);
    w[v].valid := true;
    w[v].key := o.key;
    w[v].pending := true;
  end;
  return false;
end;

-- effects outside the bank word of an operation that went on
procedure complete(o: op_t; w: word_t; var armed: boolean);
begin
  switch o.kind
  case op_notice:
    notice.state := input_idle;
    undefine notice.key;
    fill[o.key] := no_fill;
    armed := true;

  case op_update:
    if o.set = 1 then
      other_lookup := 0;
      other_acks := other_acks + 1;
    elsif find_key(w, o.key) = 2 then
      release(o.key);
      armed := true;
    else
      txn[o.key].phase := txn_acks;
    end;
    update_op.valid := false;
    update_op.issued := false;
    undefine update_op.set;
    undefine update_op.key;

  case op_writeback:
    if o.set = 1 then
      other_writeback := other_writeback - 1;
    else
      release(o.key);
    end;
    armed := true;

  case op_fill:
    input.state := input_idle;
    undefine input.key;
    fill[o.key] := at_dma;
  end;
end;

-- one clock cycle of the bank
procedure cycle();
var port_busy: boolean;
var armed: boolean;
var held: boolean;
var result: word_t;
var next_d2: compare_t;
var next_d3: write_t;
var next_bypass: bypass_t;
var chosen: boolean;
var pick: op_t;
var fill_offered: boolean;
begin
  armed := false;

  -- d3 write
  port_busy := d3.valid;
  if d3.valid then
    bank[d3.op.set] := d3.data;
  end;

  -- d2 compare and merge
  next_d3.valid := false;
  undefine next_d3.op;
  undefine next_d3.data;
  next_bypass.valid := false;
  undefine next_bypass.set;
  undefine next_bypass.data;
  if d2.valid then
    if d2.bypass then
      assert bypass.valid & bypass.set = d2.op.set "bypass planned without data";
      assert bypass.data = 0 "operation sees stale bank data";
    else
      assert d2.data = 0 "operation sees stale bank data";
    end;
    result := reference[d2.op.set];
    held := merge(result, d2.op);

    -- a held operation still drives the bypass, with the word unchanged
    next_bypass.valid := true;
    next_bypass.set := d2.op.set;
    next_bypass.data := 0;
    if held then
      assert d2.op.kind = op_fill "only a fill waits in a hold register";
      input.state := input_held;
      input.armed := false;
    else
      reference[d2.op.set] := result;
      if bank[d2.op.set] < 3 then
        bank[d2.op.set] := bank[d2.op.set] + 1;
      end;
      complete(d2.op, result, armed);
      next_d3.valid := true;
      next_d3.op := d2.op;
      next_d3.data := 0;
    end;
  end;

  -- d1 read, or bypass from the operation ahead
  next_d2.valid := false;
  undefine next_d2.op;
  next_d2.bypass := false;
  undefine next_d2.data;
  if d1.valid then
    if d2.valid & d2.op.set = d1.op.set then
      next_d2.valid := true;
      next_d2.bypass := true;
    elsif !port_busy then
      next_d2.valid := true;
      next_d2.data := bank[d1.op.set];
    end;
    if next_d2.valid then
      next_d2.op := d1.op;
      d1.valid := false;
      undefine d1.op;
    end;
  end;

  -- retry
  if armed & input.state = input_held then
    input.armed := true;
  end;

  -- arbitration: write-backs, then notices, then the miss input and the update input in turn, where
  -- a fill without room on the forward path does not take part
  if !d1.valid then
    fill_offered := room & (input.state = input_waiting | (input.state = input_held & input.armed));
    chosen := false;
    if writeback.valid then
      chosen := true;
      pick.kind := op_writeback;
      if writeback.other then
        other_retire := 0;
        other_writeback := other_writeback + 1;
        pick.set := 1;
        undefine pick.key;
      else
        txn[writeback.key].phase := txn_writeback;
        pick.set := 0;
        pick.key := writeback.key;
      end;
    elsif notice.state = input_waiting then
      chosen := true;
      notice.state := input_issued;
      pick.kind := op_notice;
      pick.set := 0;
      pick.key := notice.key;
    end;

    if !chosen & update_op.valid & !update_op.issued & (update_turn | !fill_offered) then
      chosen := true;
      update_op.issued := true;
      update_turn := false;
      pick.kind := op_update;
      pick.set := update_op.set;
      if update_op.set = 0 then
        pick.key := update_op.key;
      else
        undefine pick.key;
      end;
    end;

    if !chosen & fill_offered then
      chosen := true;
      input.state := input_issued;
      input.armed := false;
      update_turn := true;
      pick.kind := op_fill;
      pick.set := 0;
      pick.key := input.key;
    end;

    if chosen then
      d1.valid := true;
      d1.op := pick;
    end;
  end;

  d2 := next_d2;
  d3 := next_d3;
  bypass := next_bypass;
end;

-- start

procedure initialise();
begin
  for s: set_t do
    for y: way_t do
      clear_entry(reference[s][y]);
    end;
    bank[s] := 0;
  end;
  d1.valid := false;
  undefine d1.op;
  d2.valid := false;
  undefine d2.op;
  d2.bypass := false;
  undefine d2.data;
  d3.valid := false;
  undefine d3.op;
  undefine d3.data;
  bypass.valid := false;
  undefine bypass.set;
  undefine bypass.data;

  input.state := input_idle;
  input.armed := false;
  undefine input.key;
  notice.state := input_idle;
  notice.armed := false;
  undefine notice.key;
  for k: key_t do
    fill[k] := no_fill;
    release(k);
  end;

  update_op.valid := false;
  update_op.issued := false;
  undefine update_op.set;
  undefine update_op.key;
  other_lookup := 0;
  other_acks := 0;
  other_retire := 0;
  other_writeback := 0;

  update_turn := false;
  writeback.valid := false;
  undefine writeback.other;
  undefine writeback.key;
  quiet := false;
  room := true;
end;

startstate "reset"
begin
  initialise();
end;

-- pipeline, command processor, acknowledgments

ruleset k: key_t do
  rule "miss"
    !quiet & input.state = input_idle & fill[k] = no_fill & fills_in_flight() < FILLS
  ==>
  begin
    input.state := input_waiting;
    input.key := k;
  end;

  rule "fill returns"
    fill[k] = at_dma & notice.state = input_idle
  ==>
  begin
    fill[k] := returned;
    notice.state := input_waiting;
    notice.key := k;
  end;

  -- an update takes a transaction when it is accepted, and one of a key with a transaction waits
  rule "update accepted"
    !quiet & !update_op.valid & free_txn() & txn[k].phase = txn_free
  ==>
  begin
    txn[k].phase := txn_lookup;
    txn[k].kind := txn_update;
    update_op.valid := true;
    update_op.issued := false;
    update_op.set := 0;
    update_op.key := k;
  end;

  rule "acknowledgments complete"
    txn[k].phase = txn_acks
  ==>
  begin
    txn[k].phase := txn_retire;
  end;
end;

rule "other update accepted"
  !quiet & !update_op.valid & free_txn()
==>
begin
  other_lookup := 1;
  update_op.valid := true;
  update_op.issued := false;
  update_op.set := 1;
end;

-- write-back requests of the other updates come one at a time
rule "other acknowledgments complete"
  other_acks > 0 & other_retire = 0
==>
begin
  other_acks := other_acks - 1;
  other_retire := 1;
end;

-- clock, with a choice of the finished transaction that writes back first

ruleset k: key_t do
  rule "cycle with write-back"
    txn[k].phase = txn_retire
  ==>
  begin
    writeback.valid := true;
    writeback.other := false;
    writeback.key := k;
    cycle();
    writeback.valid := false;
    undefine writeback.other;
    undefine writeback.key;
  end;
end;

rule "cycle with other write-back"
  other_retire = 1
==>
begin
  writeback.valid := true;
  writeback.other := true;
  cycle();
  writeback.valid := false;
  undefine writeback.other;
end;

rule "cycle"
  other_retire = 0 & forall k: key_t do txn[k].phase != txn_retire end
==>
begin
  cycle();
end;

-- the fill port stalls for any time while the inputs run, and moves again once they stop, so that a
-- stuck state is still seen as a deadlock; a stall starts only while a fill waits, because one that
-- starts earlier has the same effect as one that starts when the fill arrives
rule "fill port stalls"
  !quiet & room & (input.state = input_waiting | input.state = input_held)
==>
begin
  room := false;
end;

rule "fill port moves"
  !room
==>
begin
  room := true;
end;

-- once the inputs stop, every operation must finish and every transaction retire; a state that
-- cannot move on from there is reported as a deadlock
rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & !update_op.valid & !d1.valid & !d2.valid & !d3.valid &
  busy_count() = 0 & input.state = input_idle & notice.state = input_idle &
  (forall k: key_t do fill[k] = no_fill end)
==>
begin
  initialise();
end;

-- properties

invariant "bank equals the reference"
  forall s: set_t do
    (d3.valid & d3.op.set = s) | bank[s] = 0
  end;

invariant "one entry per key"
  !(reference[0][0].valid & reference[0][1].valid & reference[0][0].key = reference[0][1].key);

invariant "transactions within the table"
  busy_count() <= TRANSACTIONS;

cover "all transactions busy"
  busy_count() = TRANSACTIONS;

cover "fill held with all transactions busy"
  input.state = input_held & busy_count() = TRANSACTIONS;

cover "fill held for a pending bit"
  input.state = input_held & busy_count() < TRANSACTIONS & find_key(reference[0], input.key) = 2 &
  (exists y: way_t do reference[0][y].pending end);

cover "fill held for an update"
  input.state = input_held &
  (exists y: way_t do reference[0][y].valid & reference[0][y].key = input.key & reference[0][y].busy end);

cover "bypass from the operation ahead"
  d2.valid & d2.bypass;

cover "update issued past a fill without room"
  d1.valid & d1.op.kind = op_update & !room &
  (input.state = input_waiting | (input.state = input_held & input.armed));
