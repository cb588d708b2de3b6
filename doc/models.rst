Protocol models
===============

Two Murphi models check the coherence protocol, in ``model/murphi/``. ``make model`` generates each checker with
rumur at a pinned thread count, compiles it at ``-O2 -mcx16`` and runs it with a limit of five minutes. They run
outside CI.

Message model
-------------

``kcd_protocol.m`` holds one directory set of two ways, two pipelines with three fill slots each, three keys that
share the directory set (so evictions happen), three transactions and up to two context updates. Messages are the
misses with their victims, fill-done notices on their own path, DMA fill responses delivered in any order,
directory answers, updates (write and invalidate), targeted invalidations and back-invalidations, and
acknowledgments. It contains the one-issue-per-slot rule with generation bits and reissues without a victim, the
pending bits, the way check on victim drops, the update-waits-at-input rule, and the rule that memory changes when an
update is offered. The constant ``ECO`` selects the base or the ECO ordering of an invalidation that meets a fill
install. A message that a state does not expect is an error.

The invariants are an inclusive directory (every valid cache line is a sharer of its entry, or has an invalidation
on its way), no cache holding a context older than the last retired update of its key, one transaction per key,
no key in both ways of a set, one directory entry per key, and a pending bit on the entry of every fill at DMA.

Bank model
----------

``kcd_bank.m`` holds one directory bank cycle by cycle: D1 read, D2 compare and merge on the registered bank data
with the same-word bypass, D3 write-back, a single port, retirement write-backs as prioritized read-modify-write
operations, notices ahead of other operations, hold registers at the crossbar inputs, and eight transactions, with
three keys and two requesters. It checks that the bank's stored words equal a reference that applies the
operations in issue order (no lost write-back), one entry per key, the transaction count, and that the bank drains
(a liveness property).

Results
-------

The figures below come from the commands of ``make model`` with ``MODEL_THREADS=3``, on the models as committed
with this chapter.

.. list-table::
   :header-rows: 1

   * - Model
     - States explored
     - Rules fired
     - Time
     - Result
   * - ``kcd_protocol.m``, ECO ordering
     - 4,840,000
     - 6,474,785
     - 300 s, 3 threads
     - no violation found, not finished (cut off at the limit)
   * - ``kcd_bank.m``
     - 40,980,000
     - 40,294,680
     - 300 s, 3 threads
     - no violation found, not finished (cut off at the limit)

Neither model finished within five minutes, so neither is a proof, and both stand as open items. The models must
be cut down further (fewer slots or updates in the message model, fewer transactions in flight at once in the bank
model) until each completes, and the cut must then be stated here. The base
ordering of the message model has not been run. No counterexample has been found so far, and the decisions that
the models encode are those of the interface specification (fill-done notices on their own path, retirement
write-backs through the bank pipeline, reissues without a victim, memory visible before an update is offered).
