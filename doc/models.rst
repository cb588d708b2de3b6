Protocol models
===============

The coherence protocol and the directory bank pipeline are checked with two Murphi models. The message model
follows the messages between one directory and two validation pipelines, and a message that a state does not expect
stops the check. The bank model follows one directory bank cycle by cycle, with its single-port SRAM, its bypass,
its hold register and its transaction table. Both are checked by rumur, which turns a model into a C program that
searches every reachable state. The models are in ``model/murphi`` and are run by ``make model``, which takes about
ten minutes on four threads, with no more than five minutes for any one checker, and is not part of CI. The ECO
revision with three fill table entries is checked by ``make model-eco3``.

Message model
-------------

The message model (``kcd_protocol.m``) contains one directory set of two entries, two pipelines and three keys that
map to that set, so that a third key always has to evict. Each pipeline has a two-way cache set, a fill table and a
miss path to the directory, and each directory entry has the key, the update-pending state, the sharer vector with a
way and a pending bit for each sharer. Contexts are modelled as version numbers. An update raises the version of its
key in memory. The version that a pipeline holds is compared with the version of the last update of that key that
retired, and the version that a port answers with the newest version of that key that the port has answered before.

.. list-table::
   :header-rows: 1

   * - Message or step
     - Order in the model
   * - Miss (fill request, with the victim key and way on a first issue)
     - In order for each pipeline. The directory splits a miss with a victim into the drop and then the fill.
   * - Fill-done notice
     - In order for each pipeline, on a path of its own that held fills never block
   * - Fill forwarded to DMA, DMA read of memory, DMA response
     - Any order. The DMA read can come at any time from the forward up to the response.
   * - Update offered, accepted, retired
     - One update at the input. The command processor writes memory when it offers the update, which can be while
       the previous update is still in its transaction.
   * - Targeted invalidation (update or eviction) and acknowledgment
     - Any order. Each transaction has at most one invalidation in flight to each pipeline.

The pipeline follows the replay rules of the plan. A miss chooses a way that no fill holds, clears the victim at once
and allocates a fill table entry. Lookups are modelled as hits on a valid line and as waiters on a fill. Each fill
keeps its waiters in two groups, the early waiters, which waited when its issue was first marked for replay, and the
rest. An invalidation clears the named way without a tag compare. An invalidation for an update marks every
outstanding fill of its key for replay, and its first mark of an issue makes that fill's waiters early. A return for
an unmarked fill installs the line and answers every waiter. A return for a marked fill is a stale install, which
answers the early waiters and leaves no valid line. A notice is sent for every return. When the notice of a marked
fill is accepted, the fill is issued again, with the other generation and no victim, if a lookup still waits on it.
Otherwise its entry is freed, as after an install. The generation bit is carried and compared on each return.

A lookup joins a marked fill after its return. Joining earlier has the same effect, since such a waiter is not
answered by the stale install and keeps the fill going, and a join while early waiters are left changes nothing.
The waiters left at a reissue all count as later waiters, because the first mark of the new issue makes every one of
them early.

The ECO ordering is a rule that may fire when an update invalidation and a fill return meet at a pipeline. The
model has one cache set, so every meeting is on the set of the install and the invalidation may name either way.
The rule cancels the install, marks the fill for replay and then applies the invalidation. It cancels a stale install
in the same way, and the early waiters then wait for the next issue. An eviction invalidation has no rule of its own
and meets a return as in the base revision. The base ordering needs no rule of its own, because the base revision
installs and clears the valid bit before any lookup can read it, which is the return step followed by the
invalidation step. With ``ECO`` set, each meeting can go either way, so one run covers both revisions.

The directory follows the plan with the rule changes listed under Findings. A fill for a key that has an entry and
no transaction joins it, registers the pipeline as a sharer with its way and pending bit and is forwarded. A fill
for a key with an update or an eviction in flight waits at the head of its miss path until the transaction retires,
and a fill that finds no victim or no free transaction waits there too. The directory never answers a fill, so every
answer comes from a DMA read. The retirement of an update leaves the entry stable with no sharers, and the pending
bits of fills forwarded before the update stay until their notices. The victim is an entry with no transaction and
no pending bit, fewest sharers first, and its key and sharers move into an eviction transaction while the new key
takes the way at once.

Sizes
~~~~~

The model is checked at four sizes, because no one size that covers them all finishes within five minutes. Each size
is a short file of constants that make places in front of the model.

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
     - 3
     - 0
     - 2
     - 1
   * - Misses from reset, per pipeline and in all (``MISSES``, ``MISSES_IN_ALL``)
     - 2, 3
     - 3, 6
     - 2, 3
     - 3, 6
   * - Reissues from reset (assertion bound)
     - not counted
     - 8
     - 8
     - 4
   * - Generations of a fill table entry
     - 1
     - 2
     - 2
     - 1
   * - ECO rule
     - on
     - on
     - on
     - on
   * - Acknowledgment taken with its invalidation (``ACK_AT_ONCE``)
     - yes
     - no
     - no
     - yes

Misses and updates are bounded from reset. When every message has drained and every transaction has retired, the
model returns to reset, so the bounds limit how far messages overlap but not how long the model runs. Hits and joins
are not bounded. A join only sets a flag that an answer or a reissue clears, and a hit only raises its port's newest
answer.

The ECO rule is a choice, so every size covers the base ordering as well. Only an update invalidation marks a fill
for replay, so the "fills" size, which has no update, never reissues a fill and never fires the ECO rule, and its
covers of the update cases are met by definition. The "eco" size has two updates, so that memory can be one version
ahead of an update in its transaction, and the "updates" size has three, so that a key can be marked again while
its marked fill is at DMA.

Both sizes with two or more updates bound the misses of the two pipelines together to three. Three misses still give
an eviction, a line and a fill of two keys in one pipeline, and fills of one key in both pipelines. The bound leaves
out states in which both pipelines have missed twice since reset. Without it, at two updates and four misses, the
"eco" size has 16,258,537 states and took 451 s with the acknowledgment taken at once and the generation bit and the
reissue count left out, and the same size without the ECO rule 9,902,972 states and 311 s. Both runs ended without
an error and with every cover hit, on four threads on a machine loaded by other jobs.

The "updates" size leaves out two fields that add states but no behaviour.

- The generation bit. No slot ever has two issues outstanding, which is asserted at every forward, so every return
  carries the current generation and the compare cannot fail.
- The reissue count. A fill is issued again only after it was marked, and an update invalidation marks at most one
  issued fill of its key and cancels at most one install in each pipeline, so three updates on two pipelines reissue
  at most twelve fills between resets. Every path from reset is therefore finite without the count.

The "updates" and "eco3" sizes also take the acknowledgment of an invalidation in the step that applies the
invalidation. An acknowledgment in flight only lets its transaction retire, no property reads it, and no other step
can disable it or is disabled by it, so it can always be moved forward to follow its invalidation. This removes
states but no order of the other steps. At the "fills" size it reduces the count from 712,032 to 484,165 states.

The "eco3" size checks the ECO rule with three fill table entries and one update. It leaves out the generation bit.
By the argument above its one update reissues at most four fills between resets, and the count is kept with that
bound, so that a rule that reissues more is reported.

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
   * - Port order
     - Invariant. No valid line, and no return that is about to answer waiters, holds an older version of its key
       than the newest version of that key that its port has answered.
   * - Update order
     - Invariant. No two transactions are open for one key, and updates of a key retire in version order.
   * - Protection of fills at DMA
     - Invariant. A fill at DMA has its pending bit set on its key's entry.
   * - One way per key
     - Invariants. No key is valid in both ways of a pipeline, and no key has two directory entries.
   * - A fill goes out only for a waiter
     - Invariant. Every issued fill has a lookup waiting on it, so a marked fill that no lookup waits on frees its
       entry after its notice. An assertion forbids freeing an entry while a lookup waits on it.
   * - Returns
     - Assertions. A DMA response always names an outstanding slot with the current generation, and no slot has two
       issues outstanding.
   * - Deadlock
     - rumur's deadlock check (no state without a successor other than itself)
   * - Every lookup is answered
     - Every step except a reissue, a hit and a join consumes a bounded budget, and reissues are bounded by an
       assertion (at the "updates" size by the argument under Sizes). Every path from reset is therefore finite
       apart from steps that change nothing, and the deadlock check requires it to end with every fill table entry
       free. An entry is freed only when no lookup waits on it, so every lookup is answered on every path.

The port order is the rule of the interface specification (Context update port) that a lookup is never answered
from an older context of its key than a lookup of that key whose verdict came before its transfer. Each port keeps
the newest version of each key that it has answered, which every hit and every answer from a return raises. A group
of waiters is held to that record when a return answers it, as if its last lookup had joined just before the answer.
While a fill has waiters, only its own answers change the record for its key at its port, so this check is never
weaker than the rule.

Five covers must be hit: an eviction that invalidates a sharer, a fill held at the head of its miss path by an
update of its key, a stale return that answers early waiters, a marked fill issued again for a waiter, and a marked
fill freed without one.

rumur's own ``liveness`` property was tried first. Its proof pass ran at about 4,000 states a second on one thread,
which is too slow for models of ten million states, so the reissue bound above is used instead. The bound is also
stronger, because it holds on all paths and not only on some path.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The cycle timing of the pipeline. Raced requests, the replay queue, the skid and the order of the verdicts within
  a group of waiters are not modelled. A lookup that misses while an installed fill of its key waits for its notice
  is taken only after the notice. The rule that a key is never filled into both ways is assumed and checked as an
  invariant.
- The difference between the two update opcodes. A no-context return is installed and tracked like any other, so a
  version number stands for either the context or its removal.
- Fill table sizes beyond three, more than three updates, more than one update with three fill table entries, more
  than three misses in all with updates, and more than two pipelines.
- The bank pipeline, its port and its arbitration, which the bank model covers.
- Core reset. A restart from a drained state stands for a reset with the DMA channel idle.
- The clear of the installed line in the cycle after an invalidation meets the install on its set, in the base
  revision and for an eviction in the ECO revision. The invalidation step clears only the way it names. An extra
  clear of a valid line can only make a later lookup miss. In the same meeting the model answers the install's
  waiters, which in the RTL replay and miss again. A lookup could hit the line between the two steps of the model
  in any case.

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
     - Compare and merge on the registered bank data, or on the bypass of the operation ahead. A fill whose key is
       being evicted, whose entry is under update, or that finds no victim or no free transaction leaves for the
       hold register of its input.
   * - D3
     - Write-back of the merged word

The bank holds two words. Word 0 holds the entries of the three keys that the pipeline fills. Word 1 only takes
updates of other keys, which hold transactions and compete for the port. One pipeline has up to two fills in flight,
one miss input with a hold register and one notice path. The update input takes a transaction when it accepts an
update. The retirement write-back of an update clears the entry's update-pending state and keeps its pending bits,
and a held fill is retried once a transaction retires or a pending bit clears. The fill port may stall for any time
while a fill waits in the input or in its hold register, which takes the room on the forward path away. A stall at
any other time has the same effect as one that starts when the fill arrives.

The model keeps six transactions, those of the three filled keys by key and those of other keys as counts, so that
all six can be busy at once. With the RTL's eight the model has 70,070,660 states and took 433 s on four threads on a
loaded machine, without an error and with every cover hit. That is beyond five minutes, and a full table is reached
with six as with eight.

The check of the data path compares each operation against a reference. The reference holds each word as the
operations leave it in issue order. The bank and every pipeline register hold only how many merges of the word
their copy is behind. An operation at D2 must see a copy that is not behind, and a word with no write pending in
D3 must equal the reference, so a stale read, a lost write-back or a missing bypass is reported.

To check progress, a step may stop all new input. From then on every operation must finish and every transaction
must retire, and a state from which the bank cannot move on is reported as a deadlock, so a held fill that is never
retried is reported. Six covers must be hit: all six transactions busy, a fill held while all six are busy, a fill
of a new key held for a pending bit, a fill held for an update of its key, a bypass from the operation ahead, and an
update issued while a fill waits without room.

What the bank model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The crossbar and the other three banks. A second pipeline is left out, because a bank with two pipelines did not
  finish within five minutes (more than 200 million states). The hold register and notice path of a second input
  use the same logic, and the message model covers two pipelines.
- The seventh and eighth transactions.
- The victim drop, which is a read-modify-write with no condition to wait on, like a notice.
- Sharer vectors, ways and invalidations. Every victim is assumed to have sharers, so every eviction takes a
  transaction, and so does every update of a key with an entry.
- The update and eviction content of the entries beyond the state bits that decide a stall.
- The cycle timing of the update input. Updates are accepted between cycles, so the update input and D2 never take
  the last free transaction in the same cycle.
- Concurrent write-back requests of the transactions of other keys, which come one at a time.
- Progress while inputs run. A fill held for an update can lose the arbitration to the next update of its key each
  time the previous one retires, for as long as such updates come, and only the end of the input is checked.

Decisions taken in the models
-----------------------------

The plan leaves the following open. The models use these rules, and the specification must state them.

#. A fill table entry counts as filling its key until the notice of its return is accepted. A miss for that key
   waits in the replay queue until then (finding 1).
#. An invalidation carries one more bit that says whether it comes from an update or an eviction. Only an update
   invalidation marks outstanding fills of its key for replay (finding 2).
#. A fill that meets an entry under update waits at its input and is retried when a transaction retires, so the
   directory answers no fill. The retirement leaves the entry with no sharers and keeps the pending bits of fills
   forwarded before the update (finding 5).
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
#. A fill marked for replay is issued again after its notice only while a lookup waits on it. Otherwise its fill
   table entry is freed (finding 5).

Findings
--------

Each finding below is a counterexample to the protocol as the plan states it. The change named in each is the
smallest that removed it, and the models as committed include all five. Each must become a testbench case.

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

The change is decision 2 above. An eviction changes no context, so a fill that reaches the directory after it is
registered on the new entry and returns correct data. At the time the directory still answered fills that met an
update (finding 5), and each answered fill also had to be registered with its pending bit. Without that, the entry
was evicted while the answer was on its way, the eviction no longer marked the fill, and the pipeline installed a
key it did not share (16 steps, ownership invariant).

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
changed and a limit of five minutes, on three threads at the committed sizes and on two with one update. These runs,
and those below with the decided rule, were made on the model and the sizes before finding 5, when the directory
still answered fills that met an update and a marked fill was always issued again.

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

The ECO rule was therefore proved at two updates, two fill table entries and two misses for each pipeline, with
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

The ECO rule was proved at three fill table entries, one update and three misses for each pipeline, with every state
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

5. A port goes back, and marked fills go out with nobody waiting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.1 the directory answered a fill that met an update from the update's own context when the update
retired, and a marked fill was always issued again after its notice, while its stale return answered the lookups
that waited at the mark. With lookups and the port order in the message model, these rules broke two properties at
the size then called "updates" (two updates, two fill table entries, two misses for each pipeline).

The port order broke after 13 steps (322,752 states, 5 s). Pipeline 1 misses key K, an update of K is offered
(memory holds version 1), the fill takes a free entry, and the update is accepted as a transaction of version 1. A
second update of K is offered, so memory holds version 2. The invalidation marks the fill and is acknowledged. DMA
reads version 2, and the stale return answers the early waiter from it. A lookup of K then joins the fill, the
notice issues it again, the reissue meets the first update's transaction in the directory and waits in it, and the
retirement answers it from version 1, older than the answer already given at that port.

A fill was issued with nobody waiting after 8 steps (6,879 states). Pipeline 1 misses K, an update of K is offered
and accepted after the fill has taken a free entry, the invalidation marks the fill, DMA reads and returns, the stale
return answers the fill's only waiter, and the notice issues the fill again. When K is updated more often than a
fill returns, every reissue is marked again before it returns, so the entry is never freed.

The change is decisions 3 and 12 above. Every answer now comes from a DMA read, which is never older than an answer
given before at the same port, and a marked fill that no lookup waits on frees its entry. Copies of the committed
model with one of the old rules put back fail again. With the directory answering held fills from the update's
version, "port never goes back" fails after 15 steps at the "eco" and "updates" sizes. With a marked fill always
issued again, "issued fill has a waiter" fails after 9 steps at the "eco" size and 10 at the "updates" size.

The testbench cases must have a lookup join a marked fill after its stale return while memory is a version ahead of
the marking update, and a marked fill with no waiter whose key is written every 64 cycles, whose entry must be
freed.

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
and keeps their output in ``build/model``. The figures are those that the checkers printed in the last run, which
took 9 minutes 49 seconds with the checkers compiled in turn, on a machine loaded by other jobs.

.. list-table::
   :header-rows: 1

   * - Run (``make model``)
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``protocol_updates``
     - 8,288,505
     - 38,860,617
     - 190
     - no error, five covers hit
   * - ``protocol_fills``
     - 712,032
     - 3,664,986
     - 19
     - no error, five covers hit (four by definition)
   * - ``protocol_eco``
     - 4,746,975
     - 20,860,605
     - 112
     - no error, five covers hit
   * - ``bank``
     - 42,859,636
     - 176,007,617
     - 210
     - no error, six covers hit

``make model-eco3`` builds and runs ``protocol_eco3`` alone in the same way. It is kept out of ``make model``,
because its last run took 2,548 s on four threads for 88,381,501 states (462,614,944 rules fired, over 5 GB of
memory), with no error and every cover hit. That run used the target's commands on the model before its last edit,
which changed only comments and the form of one assignment. A copy with the broken cancelling step of finding 3 fails
"inclusive directory" after 11 steps (44,647 states).

The counterexamples and variants above were run on copies of the models with the one rule changed, as described with
each. The bank model was checked for its power to find faults with four variants before finding 5, each of which
failed as expected: a same-word operation that reads the SRAM instead of taking the bypass (stale data after 6
steps), a held operation that does not drive the bypass (16 steps), a victim check without the transaction table
(15 steps) and a fill that stalls in D2 instead of leaving for the hold register (deadlock after 17 steps). A copy of
the committed bank model whose retirement write-back does not arm the hold register deadlocks after 20 steps, with a
fill held for an update of its key when the inputs stop (591,926 states).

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
