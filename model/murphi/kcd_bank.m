const
  KEYS: 3;
  REQUESTERS: 2;
  TRANSACTIONS: 8;

type
  -- set 0 holds the keys that are filled, set 1 only takes updates of other keys
  set_t: 0..1;
  key_t: 0..KEYS-1;
  requester_t: 0..REQUESTERS-1;
  source_t: 0..REQUESTERS;
  way_t: 0..1;
  count_t: 0..TRANSACTIONS;
  lag_t: 0..3;

  entry_t: record
    valid: boolean;
    key: key_t;
    busy: boolean;
    pending: array[requester_t] of boolean;
  end;
  word_t: array[way_t] of entry_t;

  op_kind_t: enum { op_fill, op_notice, op_update, op_writeback };
  op_t: record
    kind: op_kind_t;
    source: source_t;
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
    word: lag_t;
  end;
  bypass_t: record
    valid: boolean;
    set: set_t;
    word: lag_t;
  end;

  -- one fill at a time from each requester, from its miss to its fill-done notice
  requester_phase_t: enum {
    idle, fill_waiting, fill_issued, fill_held, in_update, at_dma, notice_waiting, notice_issued
  };
  requester_state_t: record
    phase: requester_phase_t;
    armed: boolean;
    key: key_t;
  end;

  phase_t: enum { txn_free, txn_lookup, txn_acks, txn_retire, txn_writeback };
  txn_kind_t: enum { txn_update, txn_evict };
  transaction_t: record
    phase: phase_t;
    kind: txn_kind_t;
    waiter: array[requester_t] of boolean;
  end;

  offer_t: record
    valid: boolean;
    set: set_t;
    key: key_t;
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

  requester: array[requester_t] of requester_state_t;
  offer: offer_t;
  update_op: record valid: boolean; issued: boolean; set: set_t; key: key_t; end;

  -- transactions of the filled keys by key, the others counted by phase
  txn: array[key_t] of transaction_t;
  other_lookup: 0..1;
  other_acks: count_t;
  other_retire: count_t;
  other_writeback: count_t;

  notice_turn: requester_t;
  other_turn: source_t;
  writeback: record valid: boolean; other: boolean; key: key_t; end;

-- queries

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  e.key := 0;
  e.busy := false;
  for r: requester_t do
    e.pending[r] := false;
  end;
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

procedure release(k: key_t);
begin
  txn[k].phase := txn_free;
  undefine txn[k].kind;
  for r: requester_t do
    txn[k].waiter[r] := false;
  end;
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
      w[x].pending[o.source] := false;
    end;

  case op_update:
    if x != 2 then
      w[x].busy := true;
    end;

  case op_writeback:
    if txn[o.key].kind = txn_update & x != 2 then
      w[x].busy := false;
      for r: requester_t do
        if txn[o.key].waiter[r] then
          w[x].pending[r] := true;
        end;
      end;
    end;

  case op_fill:
    if txn[o.key].phase != txn_free & txn[o.key].kind = txn_evict then
      return true;
    end;
    if x != 2 then
      if !w[x].busy then
        w[x].pending[o.source] := true;
      end;
      return false;
    end;
    for y: way_t do
      if !w[y].valid then
        w[y].valid := true;
        w[y].key := o.key;
        w[y].pending[o.source] := true;
        return false;
      end;
    end;
    -- the victim's key must have no transaction, which the busy bit alone does not show
    v := 2;
    for y: way_t do
      if !w[y].busy & txn[w[y].key].phase = txn_free &
         (forall r: requester_t do !w[y].pending[r] end) then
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
    w[v].pending[o.source] := true;
  end;
  return false;
end;

-- effects outside the bank word of an operation that went on
procedure complete(o: op_t; w: word_t; var armed: boolean);
var x: 0..2;
begin
  switch o.kind
  case op_notice:
    requester[o.source].phase := idle;
    undefine requester[o.source].key;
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
      for r: requester_t do
        if txn[o.key].waiter[r] then
          assert requester[r].phase = in_update "answer for a fill that does not wait";
          requester[r].phase := at_dma;
        end;
      end;
      release(o.key);
    end;
    armed := true;

  case op_fill:
    x := find_key(w, o.key);
    if w[x].busy then
      assert txn[o.key].phase != txn_free & txn[o.key].kind = txn_update "busy entry without an update";
      txn[o.key].waiter[o.source] := true;
      requester[o.source].phase := in_update;
    else
      requester[o.source].phase := at_dma;
    end;
  end;
end;

-- one clock cycle of the bank
procedure cycle();
var port_busy: boolean;
var armed: boolean;
var held: boolean;
var view: lag_t;
var result: word_t;
var next_d2: compare_t;
var next_d3: write_t;
var next_bypass: bypass_t;
var chosen: boolean;
var pick: op_t;
var turn: source_t;
begin
  armed := false;

  -- d3 write
  port_busy := d3.valid;
  if d3.valid then
    bank[d3.op.set] := d3.word;
  end;

  -- d2 compare and merge
  next_d3.valid := false;
  undefine next_d3.op;
  undefine next_d3.word;
  next_bypass.valid := false;
  undefine next_bypass.set;
  undefine next_bypass.word;
  if d2.valid then
    if d2.bypass then
      assert bypass.valid & bypass.set = d2.op.set "bypass planned without data";
      view := bypass.word;
    else
      view := d2.data;
    end;
    assert view = 0 "operation sees stale bank data";
    result := reference[d2.op.set];
    held := merge(result, d2.op);

    -- a held operation still drives the bypass, with the word unchanged
    next_bypass.valid := true;
    next_bypass.set := d2.op.set;
    next_bypass.word := 0;
    if held then
      assert d2.op.kind = op_fill "only a fill waits in a hold register";
      requester[d2.op.source].phase := fill_held;
      requester[d2.op.source].armed := false;
    else
      reference[d2.op.set] := result;
      if bank[d2.op.set] < 3 then
        bank[d2.op.set] := bank[d2.op.set] + 1;
      end;
      complete(d2.op, result, armed);
      next_d3.valid := true;
      next_d3.op := d2.op;
      next_d3.word := 0;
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

  -- retries
  if armed then
    for r: requester_t do
      if requester[r].phase = fill_held then
        requester[r].armed := true;
      end;
    end;
  end;

  -- update input: a transaction is taken when the update is accepted
  if offer.valid & !update_op.valid & free_txn() &
     (offer.set = 1 | txn[offer.key].phase = txn_free) then
    update_op.valid := true;
    update_op.issued := false;
    update_op.set := offer.set;
    if offer.set = 1 then
      other_lookup := 1;
      undefine update_op.key;
    else
      txn[offer.key].phase := txn_lookup;
      txn[offer.key].kind := txn_update;
      update_op.key := offer.key;
    end;
    offer.valid := false;
    undefine offer.set;
    undefine offer.key;
  end;

  -- arbitration: write-backs, then notices, then fills and updates in turn
  if !d1.valid then
    chosen := false;
    if writeback.valid then
      chosen := true;
      pick.kind := op_writeback;
      pick.source := REQUESTERS;
      if writeback.other then
        other_retire := other_retire - 1;
        other_writeback := other_writeback + 1;
        pick.set := 1;
        undefine pick.key;
      else
        txn[writeback.key].phase := txn_writeback;
        pick.set := 0;
        pick.key := writeback.key;
      end;
    end;

    for i := 0 to REQUESTERS - 1 do
      turn := (notice_turn + i) % REQUESTERS;
      if !chosen & requester[turn].phase = notice_waiting then
        chosen := true;
        requester[turn].phase := notice_issued;
        pick.kind := op_notice;
        pick.source := turn;
        pick.set := 0;
        pick.key := requester[turn].key;
        notice_turn := (turn + 1) % REQUESTERS;
      end;
    end;

    for i := 0 to REQUESTERS do
      turn := (other_turn + i) % (REQUESTERS + 1);
      if !chosen then
        if turn = REQUESTERS then
          if update_op.valid & !update_op.issued then
            chosen := true;
            update_op.issued := true;
            pick.kind := op_update;
            pick.source := REQUESTERS;
            pick.set := update_op.set;
            if update_op.set = 0 then
              pick.key := update_op.key;
            else
              undefine pick.key;
            end;
            other_turn := (turn + 1) % (REQUESTERS + 1);
          end;
        elsif requester[turn].phase = fill_waiting |
              (requester[turn].phase = fill_held & requester[turn].armed) then
          chosen := true;
          requester[turn].phase := fill_issued;
          requester[turn].armed := false;
          pick.kind := op_fill;
          pick.source := turn;
          pick.set := 0;
          pick.key := requester[turn].key;
          other_turn := (turn + 1) % (REQUESTERS + 1);
        end;
      end;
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

startstate "reset"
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
  undefine d3.word;
  bypass.valid := false;
  undefine bypass.set;
  undefine bypass.word;
  for r: requester_t do
    requester[r].phase := idle;
    requester[r].armed := false;
    undefine requester[r].key;
  end;
  offer.valid := false;
  undefine offer.set;
  undefine offer.key;
  update_op.valid := false;
  update_op.issued := false;
  undefine update_op.set;
  undefine update_op.key;
  for k: key_t do
    release(k);
  end;
  other_lookup := 0;
  other_acks := 0;
  other_retire := 0;
  other_writeback := 0;
  notice_turn := 0;
  other_turn := 0;
  writeback.valid := false;
  undefine writeback.other;
  undefine writeback.key;
end;

-- requesters, command processor, acknowledgments

ruleset r: requester_t do
  ruleset k: key_t do
    rule "fill offered"
      requester[r].phase = idle
    ==>
    begin
      requester[r].phase := fill_waiting;
      requester[r].key := k;
    end;
  end;

  rule "fill returns"
    requester[r].phase = at_dma
  ==>
  begin
    requester[r].phase := notice_waiting;
  end;
end;

ruleset k: key_t do
  rule "update offered"
    !offer.valid
  ==>
  begin
    offer.valid := true;
    offer.set := 0;
    offer.key := k;
  end;

  rule "acknowledgments complete"
    txn[k].phase = txn_acks
  ==>
  begin
    txn[k].phase := txn_retire;
  end;
end;

rule "other update offered"
  !offer.valid
==>
begin
  offer.valid := true;
  offer.set := 1;
  undefine offer.key;
end;

-- write-back requests of the other updates come one at a time
rule "other acknowledgments complete"
  other_acks > 0 & other_retire = 0
==>
begin
  other_acks := other_acks - 1;
  other_retire := other_retire + 1;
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
  other_retire > 0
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
  (exists r: requester_t do requester[r].phase = fill_held end) & busy_count() = TRANSACTIONS;

cover "bypass from the operation ahead"
  d2.valid & d2.bypass;

liveness "bank drains"
  !d1.valid & !d2.valid & !d3.valid & busy_count() = 0 &
  (forall r: requester_t do requester[r].phase != fill_held end);
