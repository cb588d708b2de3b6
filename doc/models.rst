Protocol models
===============

The coherence protocol and the directory bank pipeline are checked with two Murphi models before their RTL is
written. The message model follows the messages between one directory and two validation pipelines, and a
message that a state does not expect stops the check. The bank model follows one directory bank cycle by cycle, with its
single-port SRAM, its bypass, its hold register and its eight transactions. Both are checked by rumur, which turns a
model into a C program that searches every reachable state. The models are in ``model/murphi`` and are run by
``make model``, which takes about eight and a half minutes on four threads, with no more than five minutes for any
one model, and is not part of CI. The ECO revision with three fill table entries is checked by ``make model-eco3``.

Message model
-------------

The message model (``kcd_protocol.m``) contains one directory set of two entries, two pipelines and three keys that
map to that set, so that a third key always has to evict. Each pipeline has a two-way cache set, a fill table and a
miss path to the directory, and each directory entry has the key, the update-pending state, the sharer vector with a
way and a pending bit for each sharer. Contexts are modelled as version numbers. An update raises the version of its
key in memory, and the version that a pipeline holds is compared with the version of the last update of that key
that retired.

.. list-table::
   :header-rows: 1

   * - Message or step
     - Order in the model
   * - Miss (fill request, with the victim key and way on a first issue)
     - In order for each pipeline. The directory splits a miss with a victim into the drop and then the fill.
   * - Fill-done notice
     - In order for each pipeline, on a path of its own that held fills never block
   * - Fill forwarded to DMA, DMA read of memory, DMA response
     - Any order. The DMA read and the delivery of the response are separate steps.
   * - Directory answer to a fill that waited in an update
     - Any order against DMA responses and invalidations
   * - Update offered, accepted, retired
     - One update at the input. Memory changes when the update is offered.
   * - Targeted invalidation (update or eviction) and acknowledgment
     - Any order. Each transaction has at most one invalidation in flight to each pipeline.

The pipeline follows the replay rules of the plan. A miss chooses a way that no fill holds, clears the victim at once
and allocates a fill table entry. An invalidation clears the named way without a tag compare. An invalidation for an
update marks every outstanding fill of its key for replay. A return for a fill marked for replay is dropped, its
notice is sent, and the fill is reissued with the other generation only when that notice has been accepted. A
reissued fill carries no victim. A fill table entry is freed when the notice of its install is accepted. The
generation bit is carried and compared on each return.

The ECO ordering is a rule that may fire when an update invalidation and a fill return meet at a pipeline. The
model has one cache set, so every meeting is on the set of the install and the invalidation may name either way.
The rule cancels the install, marks the fill for replay and then applies the invalidation. An eviction invalidation
has no rule of its own and meets a return as in the base revision. The base ordering needs no rule of its own,
because the base revision installs and clears the valid bit before any lookup can read it, which is the return step
followed by the invalidation step. With ``ECO`` set, each meeting can go either way, so one run covers both
revisions.

The directory follows the plan with the rule changes listed under Findings. A fill for a key that has an entry joins
it, registers the pipeline as a sharer with its way and pending bit and is forwarded. A fill for a key under update
waits in the transaction and is answered from the update when it retires. A fill for a key whose eviction is in
flight, or that finds no victim or no free transaction, waits at the head of its miss path. The victim is an entry
with no transaction and no pending bit, fewest sharers first, and its key and sharers move into an eviction
transaction while the new key takes the way at once.

Sizes
~~~~~

The model is checked at four sizes, because one size with two updates and three fill slots does not finish within
five minutes, and the sizes with an update and the ECO rule finish only with fields left out. Each size is a short
file of constants that make places in front of the model.

.. list-table::
   :header-rows: 1

   * - Constant
     - ``kcd_protocol_updates.m``
     - ``kcd_protocol_fills.m``
     - ``kcd_protocol_eco.m``
     - ``kcd_protocol_eco3.m``
   * - Pipelines, keys, directory entries
     - 2, 3, 2
     - 2, 3, 2
     - 2, 3, 2
     - 2, 3, 2
   * - Fill table entries per pipeline
     - 2
     - 3
     - 2
     - 3
   * - Transactions
     - 2
     - 2
     - 2
     - 2
   * - Updates from reset
     - 2
     - 0
     - 2
     - 1
   * - Misses per pipeline from reset
     - 2
     - 3
     - 2
     - 3
   * - Reissues from reset (assertion bound)
     - 8
     - 8
     - not counted
     - 4
   * - Generations of a fill table entry
     - 2
     - 2
     - 1
     - 1
   * - ECO rule
     - off
     - on
     - on
     - on
   * - Acknowledgment taken with its invalidation (``ACK_AT_ONCE``)
     - no
     - no
     - no
     - yes

Misses and updates are bounded from reset. When every message has drained and every transaction has retired, the
model returns to reset, so the bounds limit how far messages overlap but not how long the model runs. Lookups that
hit change no state and are not bounded.

Only an update invalidation marks a fill for replay, so the "fills" size, which has no update, never reissues a fill
and never fires the ECO rule. It checks the base ordering with three fill table entries, and its cover of a reissued
fill is met by definition. The "eco" size is the "updates" size with the ECO rule, and it leaves out two fields that
add states but no behaviour.

- The generation bit. No slot ever has two issues outstanding, which is asserted at every forward and every answer,
  so every return carries the current generation and the compare cannot fail.
- The reissue count. An update invalidation marks at most one issued fill of its key and cancels at most one
  install in each pipeline, so two updates on two pipelines reissue at most eight fills between resets. Every path
  from reset is therefore finite without the count.

The "eco3" size checks the ECO rule with three fill table entries and one update. It leaves out the generation bit.
By the argument above its one update reissues at most four fills between resets, and the count is kept with that
bound, so that a rule that reissues more is reported. The size also takes the acknowledgment of an invalidation in
the step that applies the invalidation. An acknowledgment in flight only lets its transaction retire, no property
reads it, and no other step can disable it or is disabled by it, so it can always be moved forward to follow its
invalidation. This removes states but no order of the other steps. At the "fills" size it reduces the count from
712,032 to 484,165 states.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - Invariant. A valid line is listed on its key's entry as a sharer with the same way, or an invalidation for
       that key and way is on its way to the pipeline.
   * - Data
     - Invariant and an assertion on every lookup that hits. No line holds a version older than the last retired
       update of its key.
   * - Order
     - Invariant. No two transactions are open for one key, and updates of a key retire in version order.
   * - Protection of fills at DMA
     - Invariant. A fill at DMA has its pending bit set on its key's entry.
   * - One way per key
     - Invariants. No key is valid in both ways of a pipeline, and no key has two directory entries.
   * - Returns
     - Assertions. A DMA response or directory answer always names an outstanding slot with the current
       generation, and no slot has two issues outstanding.
   * - Deadlock
     - rumur's deadlock check (no state without a successor other than itself)
   * - Every fill installs
     - Every step except a reissue consumes a bounded budget, and reissues are bounded by an assertion (at the "eco"
       size by the argument under Sizes). Every path from reset is therefore finite, and the deadlock check
       requires it to end with every fill table entry free. A slot is freed only after an install, so every fill
       installs on every path.

rumur's own ``liveness`` property was tried first. Its proof pass ran at about 4,000 states a second on one thread,
which is too slow for models of ten million states, so the reissue bound above is used instead. The bound is also
stronger, because it holds on all paths and not only on some path.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The cycle timing of the pipeline. Lookups, raced requests, the replay queue and the skid are not modelled, and a
  request that misses is represented by its fill. The rule that a key is never filled into both ways is assumed and
  checked as an invariant.
- The difference between the two update opcodes. A no-context return is installed and tracked like any other, so a
  version number stands for either the context or its removal.
- Fill table sizes beyond three, more than two updates, more than one update with three fill table entries, and
  more than two pipelines.
- The bank pipeline, its port and its arbitration, which the bank model covers.
- Core reset. A restart from a drained state stands for a reset with the DMA channel idle.
- The clear of the installed line in the cycle after an invalidation meets the install on its set, in the base
  revision and for an eviction in the ECO revision. The invalidation step clears only the way it names. An extra
  clear of a valid line can only make a later lookup miss.

Bank model
----------

The bank model (``kcd_bank.m``) advances one directory bank by one clock cycle in each step of the ``cycle`` rule.
The pipeline, the command processor and the acknowledgments change the bank's inputs between cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - Arbitration
     - A write-back for a retiring transaction, then a notice, then the miss input and the update input in turn. A
       fill takes part only while the forward path to DMA has room.
   * - D1
     - SRAM read, or no read when the operation in D2 is on the same word. An operation that needs the port while
       D3 writes stays in D1, and nothing enters behind it.
   * - D2
     - Compare and merge on the registered bank data, or on the bypass of the operation ahead. An operation that
       cannot go on leaves for the hold register of its input.
   * - D3
     - Write-back of the merged word

The bank holds two words. Word 0 holds the entries of the three keys that the pipeline fills. Word 1 only takes
updates of other keys, which hold transactions and compete for the port. One pipeline has up to two fills in flight,
one miss input with a hold register and one notice path. The update input takes a transaction when it accepts an
update. The fill port may stall for any time while the inputs run, which takes the room on the forward path away. Eight transactions are kept, those of the three filled keys by key and those of other keys as counts, so
that all eight can be busy at once.

The check of the data path compares each operation against a reference. The reference holds each word as the
operations leave it in issue order. The bank and every pipeline register hold only how many merges of the word
their copy is behind. An operation at D2 must see a copy that is not behind, and a word with no write pending in
D3 must equal the reference, so a stale read, a lost write-back or a missing bypass is reported.

To check progress, a step may stop all new input. From then on every operation must finish and every transaction
must retire, and a state from which the bank cannot move on is reported as a deadlock. Five covers must be hit:
all eight transactions busy, a fill held while all eight are busy, a fill held for a pending bit, a bypass from
the operation ahead, and an update issued while a fill waits without room.

What the bank model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The crossbar and the other three banks. A second pipeline is left out, because a bank with two pipelines did not
  finish within five minutes (more than 200 million states). The hold register and notice path of a second input
  use the same logic, and the message model covers two pipelines.
- The victim drop, which is a read-modify-write with no condition to wait on, like a notice.
- Sharer vectors, ways and invalidations. Every victim is assumed to have sharers, so every eviction takes a
  transaction.
- The update and eviction content of the entries beyond the state bits that decide a stall.
- The cycle timing of the update input. Updates are accepted between cycles, so the update input and D2 never take
  the last free transaction in the same cycle.
- Concurrent write-back requests of the transactions of other keys, which come one at a time.

Decisions taken in the models
-----------------------------

The plan leaves the following open. The models use these rules, and the specification must state them.

#. A fill table entry counts as filling its key until the notice of its return is accepted. A miss for that key
   waits in the replay queue until then (finding 1).
#. An invalidation carries one more bit that says whether it comes from an update or an eviction. Only an update
   invalidation marks outstanding fills of its key for replay (finding 2).
#. When an update retires, each fill it answers becomes a sharer with its way and pending bit set. The bit is
   cleared by that fill's notice, as for a fill at DMA (finding 2).
#. The ECO revision cancels an install when an update invalidation names its set, in either way. An eviction
   invalidation meets an install as in the base revision (finding 3).
#. A fill for a new key on a full set takes the victim's way at once. The victim's key and sharers are held in the
   eviction transaction, so the entry state "evicting" is not used.
#. Lookups in D2 compare the key against the transaction table. A fill waits while its key has an eviction in
   flight, and a victim must have no transaction of its key in the table, not only a clear update-pending bit
   (finding 4).
#. An update of a key without a directory entry releases its transaction at D2. It has no sharer to invalidate,
   and the memory already holds its context.
#. A pending bit is cleared by every notice, including the notice of a dropped return. Keeping it for the reissue
   deadlocks, because the reissue can wait in the miss path behind a held fill that needs the same victim (see the
   runs below).
#. An operation that leaves D2 for the hold register still drives the bypass register with its unchanged word,
   because the operation behind it on the same word did not read the SRAM.
#. Every operation that goes on writes its word in D3, even when it changed nothing. Each input has at most one
   operation in the bank pipeline, so that a held fill keeps the order of its input.
#. A transaction is freed when its write-back passes D2, and the hold registers are armed in the same cycle.

Findings
--------

Each finding below is a counterexample to the protocol as the plan states it. The change named in each is the
smallest that removed it, and the models as committed include all four. Each must become a testbench case.

1. Stale notice clears the pending bit of a newer fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline 1 fills key B, the return installs it and the notice waits. The pipeline then misses key A with B as the
victim, and misses B again in its third fill table entry before the first notice is accepted. The directory drops B,
gives A the free entry and lets the new fill of B join B's entry, setting the pending bit that is already set. When
the old notice is accepted it clears the bit while the new fill of B is at DMA, and B's entry can be evicted under
it. The trace has 11 steps (size "fills" with the fill-table rule of the plan).

The change is decision 1 above. The testbench case queues several fill returns on one pipeline so that its notices
wait, then evicts key B and misses it again within those cycles. An assertion in the directory must show that a
forwarded fill keeps its pending bit until its own notice is accepted.

2. Replays feed each other through evictions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keys A and C share a two-way directory set whose other way cannot be evicted (in the model an update of B in
progress, in the chip also a fill of a third pipeline at DMA). Pipeline 0 fills C and pipeline 1 fills A. Once one
of the fills is marked for replay before it reaches the directory, the following repeats. Its return is dropped and
its notice clears its pending bit. The other pipeline's fill, which waits in the hold register for a victim, is
retried at that moment and evicts the entry. The eviction's invalidation marks the reissue that the first pipeline
has just sent, so that reissue makes a useless trip to DMA in turn. Neither fill installs. In the trace the first
fill was marked by an ECO cancellation (a run of the "updates" size with one update and a reissue bound of four, 45
steps), and the repeating part uses only evictions, so it is a livelock like the one of design review finding R4.
The same search at the base ordering did not reach it within the size bounds.

The change is decisions 2 and 3 above. An eviction changes no context, so a fill that reaches the directory after it is
registered on the new entry and returns correct data. Decision 3 is needed with decision 2, because a fill answered
by an update was otherwise registered without a pending bit. With decision 2 alone, that entry was evicted while the
answer was on its way, the eviction no longer marked the fill, and the pipeline installed a key it did not share (16
steps, ownership invariant).

In the testbench case, pipelines 0 and 1 miss keys A and C of one directory set while pipeline 2 holds a fill of key
B of the same set at DMA (latency 300 cycles), with an update of A during the first fills. Both fills must install
within three DMA round trips. The bench run ``races`` evicts a key from its directory set while each
pipeline refills it, with the refill in fill table entries 1 to 6 at six relative timings, and requires exactly one
fill request for the refill. It also updates a key while its fill is at DMA in each fill table entry, and requires
that fill to be dropped and issued again.

3. ECO cancellation by set alone livelocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the ECO comparing only the set, an eviction invalidation of one key cancels the install of another key in the
same set. The model found a pipeline whose two fills in one set cancel each other through the evictions they cause,
with the reissue bound hit after 54 steps (size "updates", before invalidations carried the eviction bit).

The set-alone rule was checked again with the eviction bit in the model, in two forms. In the first, every
invalidation on the set cancels the install. In the second, only an update invalidation on the set cancels it, and an
eviction invalidation meets the install as in the base revision. Each run used a copy of the model with the ECO rule
changed and a limit of five minutes, on three threads at the committed sizes and on two with one update.

.. list-table::
   :header-rows: 1

   * - ECO rule
     - Size
     - States
     - Time (s)
     - Result
   * - Set, every invalidation
     - "fills"
     - 2,229,862
     - 49
     - Reissue bound hit after 62 steps
   * - Set, every invalidation
     - "updates" with one update
     - 1,458,093
     - 44
     - No error
   * - Set, update invalidations
     - "fills"
     - 712,032
     - 17
     - No cancellation without updates, cover "fill reissued" not hit
   * - Set, update invalidations
     - "updates" with one update
     - 1,194,538
     - 37
     - No error
   * - Set, update invalidations
     - "fills" with one update
     - 10,390,000
     - 300
     - Unfinished, no error so far
   * - Set, update invalidations
     - "updates"
     - 14,800,000
     - 300
     - Unfinished, no error so far

The first form still livelocks. In its trace of 62 steps, at the "fills" size without any update, the fills of the two
pipelines keep evicting each other's directory entries, and each eviction invalidation cancels the install of a fill
of another key in the same set, so that no fill installs. The eviction bit does not help, because the cancellation
itself marks the fill for replay. The second form showed no error where the search finished, but neither committed
size finished within five minutes.

The second form is decision 4, and the committed model has it. It was run again on four threads, each run made by
``rumur --threads 4``, ``cc -std=c11 -O2 -mcx16`` and the checker under ``timeout 300``, on copies of the model
with the fields named left out. The last run is ``protocol_eco`` of ``make model``.

.. list-table::
   :header-rows: 1

   * - Size
     - Left out
     - States
     - Time (s)
     - Result
   * - "updates"
     - nothing
     - 20,360,000
     - 300
     - Unfinished, no error so far
   * - "updates"
     - reissue count
     - 19,570,000
     - 300
     - Unfinished, no error so far
   * - "fills" with one update
     - generation bit, reissue count
     - 18,010,000
     - 300
     - Unfinished, no error so far, 3.5 million states queued
   * - "eco" (``protocol_eco``)
     - generation bit, reissue count
     - 10,282,800
     - 163
     - No error, both covers hit

The ECO rule is therefore proved at two updates, two fill table entries and two misses for each pipeline, with
every state explored. The "fills" size with one update and without the generation bit finished once the
acknowledgment was also taken with its invalidation. This is the "eco3" size. It was run on one thread with the same
commands and no time limit, first without the reissue count and then with it. The copies with a changed rule were
run in the same way, the one that cancels on every invalidation under a limit of twenty minutes.

.. list-table::
   :header-rows: 1

   * - Size
     - Left out
     - States
     - Time (s)
     - Result
   * - "eco3" without the reissue count
     - generation bit, reissue count, acknowledgment in flight
     - 20,174,916
     - 1,548
     - No error, both covers hit
   * - "eco3" (``protocol_eco3``)
     - generation bit, acknowledgment in flight
     - 35,187,991
     - 2,763
     - No error, both covers hit
   * - "eco3", every invalidation cancels
     - generation bit, acknowledgment in flight
     - 18,700,000
     - 1,200
     - Unfinished, bound not hit so far, 3.8 million states queued
   * - "eco3", the cancelling step takes the invalidation without clearing its way
     - generation bit, acknowledgment in flight
     - 35,701
     - 2
     - Ownership broken after 11 steps

The ECO rule is proved at three fill table entries, one update and three misses for each pipeline, with every state
explored. The committed size keeps the reissue count, so its proof that every fill installs does not rest on the
argument under Sizes. Three fill table entries with two updates were not run. The copy that cancels on every
invalidation did not reach the bound of four within twenty minutes, so its livelock is shown only at the "fills"
size, in the first table above.

The last copy shows that the "eco3" checker reports a broken rule. Its cancelling step takes the update invalidation
without clearing the named way. Pipeline 1 fills keys A and B, and the update of A reaches it while the fill of A is
at DMA. The fill of A installs, the update invalidation then cancels the install of B and leaves A valid, and when
the update retires the entry of A no longer lists pipeline 1.

The bench run ``races`` makes both meetings in each pipeline of both revisions. An update of a key cached in one way
is offered while a held fill of another key of the set is answered into the other way, and in the ECO revision the
install is cancelled, its return counted as dropped and the fill issued again with no new miss. In the eviction case
another pipeline's miss evicts the cached key while the fill is answered. The install proceeds, no return is dropped,
and the installed line is cleared in the next cycle, so its request misses once more. A copy of the ECO RTL that
cancels on evictions as well fails this case at the four offsets that meet, each with a dropped return.

4. Two transactions for one key
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the bank model an update of key K is accepted while K has no entry, and its lookup finds nothing. A fill then
gives K an entry, which is not marked update pending. After the fill's notice that entry has no pending bit and no
update-pending state, so a fill of another key chose it as victim and opened an eviction transaction for K while the
update transaction of K was still open (20 steps, assertion "victim with a transaction").

The change is decisions 6 and 7 above. A directory assertion that no two open transactions have the same key must
be added. The testbench case sends an update of a key that has no entry, followed within a few cycles by fills in
that set that force an eviction of the key.

Team rules checked
------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Result
   * - Notices on their own path, never blocked by held fills
     - Holds. A variant of the bank model in which a fill that cannot go on stays in D2 deadlocks after 17 steps. The
       fill waits for a pending bit whose notice cannot enter the pipeline behind it.
   * - Slot reuse and reissue only after the notice is accepted, one issue per slot
     - Holds. No return ever named a slot that was not outstanding, so the generation bit never decided a drop.
   * - Write-backs for retirements as prioritized read-modify-write operations
     - Holds, with no stale read and no lost write-back. A variant that gives write-backs the lowest priority also
       passes (38 million states), because fills leave for the hold register. The priority bounds retirement
       latency but is not needed to avoid deadlock.
   * - Reissue without a victim, drop only on a matching way
     - Holds. Either half alone is enough at both sizes. A variant that reissues with the victim and has no way check
       breaks ownership after 25 steps at the "fills" size. With the rule as written the way check never refused a
       drop.
   * - DMA memory changes when the update is offered
     - Holds. A variant in which memory changes only after the update retires breaks the data property after 6
       steps, through an update that retires at once because its key has no entry.
   * - No-context entries tracked like any other
     - Assumed. Both opcodes take the same path in the message model.

The rule that the pipeline's ready register acts two cycles ahead of the pins concerns only the pipeline and is not
in either model.

Runs
----

``make model`` builds four checkers with ``rumur --threads 4`` and ``cc -std=c11 -O2 -mcx16``, runs them in turn
and keeps their output in ``build/model``. The figures are those that the checkers print.

.. list-table::
   :header-rows: 1

   * - Run (``make model``)
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``protocol_updates``
     - 10,457,140
     - 56,476,480
     - 185
     - no error
   * - ``protocol_fills``
     - 712,032
     - 3,664,986
     - 13
     - no error
   * - ``protocol_eco``
     - 10,282,800
     - 57,389,635
     - 190
     - no error
   * - ``bank``
     - 86,523,544
     - 385,898,216
     - 343
     - no error, five covers hit

``make model-eco3`` builds and runs ``protocol_eco3`` alone in the same way. It is kept out of ``make model``,
because on one thread it took 2,763 s for 35,187,991 states (189,410,725 rules fired, 2.3 GB), and it was not run
on four threads. The target was checked to fail on the copy with the broken cancelling step.

``protocol_updates`` checks the base ordering and ``protocol_eco`` both orderings at the same size. The three
protocol runs hit their covers of an eviction that invalidates a sharer and of a reissued fill, which the "fills"
size meets by definition. The whole ``make model`` took 13 minutes 12 seconds, with the checkers compiled in turn.
The counterexamples and variants above were run on copies of the models with the one rule changed, as described with
each.

The bank model was checked for its power to find faults with four more variants, each of which failed as expected:
a same-word operation that reads the SRAM instead of taking the bypass (stale data after 6 steps), a held
operation that does not drive the bypass (16 steps), a victim check without the transaction table (15 steps) and a
fill that stalls in D2 instead of leaving for the hold register (deadlock after 17 steps).

Requirements on the RTL
-----------------------

Beyond the decisions above, the models rely on the following, which the plan does not state.

- The miss path of each pipeline delivers its misses in order, and the directory processes the drop of a miss before
  its fill, from the same input, with nothing of that input in between.
- The update input and D2 must not both take the last free transaction in one cycle.
- If a transaction is freed or a pending bit cleared anywhere but in D2, a fill that enters the hold register in
  that cycle must be armed at once. In the models both events happen only in D2, one operation at a time.
- An update and a fill of the same key use one key comparison against the transaction table, which holds the key of
  every open update and eviction.
