Verification
============

The top level ``kcd`` is verified by a self-checking testbench, ``kcd_tb``, that reaches the design only through
its ports. It drives the four request ports, a DMA engine, a command processor and an AHB-Lite master, and a
reference model predicts every verdict from the DMA memory image and the history of context updates. Verilator
builds it with ``--binary --timing`` and it runs once for each plusargs entry of the bench. ``+period_ns`` sets the
core clock period (1.111 ns by default). The fabric clock runs at 2.0 ns with a phase offset to the core clock.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/kcd_tb.sv``
     - Clocks, the design as ``dut``, input drivers, output monitors, the checks made in every cycle, waits,
       AHB-Lite and counter tasks, reset tasks
   * - ``tb/kcd_tb_tests.svh``
     - The test sequences, included by ``kcd_tb.sv``
   * - ``tb/kcd_tb_dma_pkg.sv``
     - DMA engine model
   * - ``tb/kcd_tb_ahb_pkg.sv``
     - AHB-Lite master, with a second slave that adds wait states
   * - ``model/kcd_model_pkg.sv``
     - Reference model: field layouts, the verdict function, the memory image with its versions, the request
       scoreboard and the random generator
   * - ``tb/models/``
     - Behavioural models of ``fakeram7_256x32``, ``fakeram_256x128``, ``fakeram_256x64`` and
       ``ICGx1_ASAP7_75t_R`` for local runs
   * - ``tb/tb.mk``
     - ``make sim`` builds the testbench and runs every run. ``make sim-<run>`` runs one.

Inputs change after the falling edge of their clock and outputs are sampled just before the rising edge, so the
testbench behaves the same on RTL and on zero-delay netlists. The drivers are called by the clock processes right
after each falling edge rather than from an ``always @(negedge)`` block, because Verilator 5.046 skips such a block
when another process resumes at the falling edge and then waits for the rising edge, and the inputs of the last edge
are then held for a second cycle. Every random choice comes from the testbench's own generator, seeded from
``+seed`` and the test name, so a run repeats exactly whatever the simulator's seed.

Every run starts from a random state. The inputs toggle at random for 8 to 15 core cycles, and then both resets are
asserted together for their minimum of 20 ns. No output is judged before the reset has acted. The test sequence
starts once the directory has cleared its banks.

The DMA engine model accepts fill requests under random backpressure. It reads the context from memory when it
accepts a fill (in the random runs half of the fills read it when they are answered) and answers after a latency
of 1 to 300 cycles, in any order, at most one response in each cycle. A key without a context is answered with a
random non-zero status. While ``rst_core_n`` is asserted the model drops its outstanding fills and refuses new ones.
A test can hold the fills of chosen keys, withhold every response, or send a response for a fill ID that is not
outstanding. The model counts the fill requests of each key, so a directed step can tell a hit from a second fetch.

The command processor changes the memory image when it raises ``upd_valid``, before the transfer, and keeps valid
and data until the transfer. Every context that it writes for a key has a base of its own. It sends an invalidation
as a write while a verdict of no context could still come from an earlier no-context state of the key with a written
context between the two, that is while the window of that written context is open or a request sent inside it is
still outstanding. Each run prints how many invalidations were sent as writes.

Reference model
---------------

Each key index has an initial context drawn at random when the key is first used (8% of keys have none, 10% in
the random runs). Contexts include zero lengths, the full 32-bit length, bases near the top of the address space
and partial access fields. Each "write context" or "invalidate key" update adds a version of its key with the
cycle at which it was offered and the cycle of its transfer. Other opcodes add no version.

A verdict of a request transferred at cycle *t* and seen at cycle *v* may come from version *j* of its key when
version *j* had been offered by cycle *v* and the next version had not been transferred more than 256 cycles before
*t*. The verdict itself (status, granted access and offset) is computed from the request and the version as the
interface specification states.

The port order check then places each verdict among the contexts of its key, numbered in the order in which the
command processor wrote them to memory. A version that repeats the one before it, such as a second invalidation,
keeps the number of that one. Since written contexts differ in their base, the offset of a verdict names its
context, and only a verdict of no context can match more than one. For each port and key index the check keeps the
range of contexts that the verdicts seen so far may have come from. A request must not be answered from a context
older than one that answered a verdict of its port and key index seen before its transfer (interface specification,
"Context update port"). A verdict that matches only older contexts fails the run, and so does one whose possible
contexts lie on both sides of that range, because its order cannot be judged.

Requests carry a tag that is unique on its port while outstanding. Every accepted request must receive exactly one
verdict with its tag on its own port, in any order. A core reset ends the outstanding requests without verdicts.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Verdicts
     - Each verdict matches an outstanding request of its port and one of its acceptable versions. No request is
       left without a verdict at the end of a step.
   * - Port order
     - At each port, no request is answered from an older context of its key index than a verdict of that key index
       seen before its transfer, and each verdict can be placed in that order. The check is also fed known answers
       in the races run, and must take a newer context and refuse an older one and a verdict of no context that it
       cannot place.
   * - Input drivers
     - The inputs of each clock domain are driven at the falling edge before every rising edge, and every request
       or update transferred at the pins is one that the testbench offered.
   * - Request age
     - No request waits more than 3,000 cycles for its verdict, except while the DMA model withholds responses.
   * - Core reset
     - With A+1 and D+1 the first core edges after the pin's assertion and deassertion, ``req<i>_ready`` and
       ``upd_ready`` are low at edges A+3 to D+4, and ``fill_req_valid`` and ``verdict<i>_valid`` at A+4 to D+4.
   * - Directory clearing
     - ``upd_ready`` is low up to edge D+259 and high at D+260, when the update input is free.
   * - First cycles after a reset
     - A request held valid through a reset is accepted by edge D+5.
   * - Fill requests
     - Valid and data are held until the transfer. A fill ID is never issued twice while outstanding. A pipeline
       has at most 11 fills at DMA. The key index equals that of an outstanding request of the pipeline in the ID,
       because a fill marked for replay is issued again only while a request waits on it.
   * - Fetches
     - In the victim choice, install sweeps, eviction beside a refill, update beside a fill, reissued fill, waiters
       of a marked fill, refill beside marked fills, every cache set, join window, victim drop and response stream
       cases, each key is fetched exactly as often as the specification predicts. A cached key makes no fill
       request, and an evicted or invalidated key makes one at its next lookup in each sharer.
   * - Fill IDs after a reset
     - The first fill request of each pipeline and slot after a core reset carries the same fill ID as after every
       earlier core reset of the run. Fills of different slots reach the port in any order.
   * - Replay order
     - In the replay order and replay age cases, requests of one port that wait on the same fill receive their
       verdicts in the order of their transfers.
   * - Registered outputs
     - No output changes between the falling edge at which the inputs change and the next rising edge of its
       clock.
   * - AHB-Lite
     - Fabric registers, ``BUSY`` and ``IDLE`` answer with a zero-wait OKAY. Core registers answer OKAY after 5 to
       11 wait states, or 5 to 7 when no core-domain access ended in the five fabric cycles before the address
       phase. ERROR takes two cycles. An idle slave shows ``ahb_hreadyout`` high and OKAY, as does the slave in
       fabric reset.
   * - Counters
     - Exact increments in quiet steps of the directed runs. At the end of the random and reset runs the update
       counter equals the updates accepted since the last core reset, and installs plus drops are at least the DMA
       responses. After a core reset every counter reads 0, apart from updates transferred after the release and
       DMA responses sampled from edge D+3, which count as dropped returns.
   * - Update rate
     - In the workload each update is transferred before the next is offered, 8 cycles later.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Contents
   * - workload
     - ``+test=workload``
     - 64 lookup keys and 96 update keys are warmed in all four pipelines. For 2,048 cycles every port offers a
       lookup in every cycle, mostly passing, while an update every 8 cycles writes or invalidates an update key.
       Prints ``lookups_per_cycle``, ``hit_latency_cycles`` and the window as ``window_start_ns`` and
       ``window_end_ns``. Counters are checked exactly. The rewritten keys are then looked up on every port.
   * - basic
     - ``+test=basic``
     - Registers and every AHB-Lite error case, pipelined transfers, a write followed at once by a read, ``BUSY``,
       ``IDLE`` and a second slave with wait states. A miss, isolated hits of 6 cycles, every status, contexts at
       the limits of the checks, four requests of one key joining one fill, one key on four ports, a key without
       context, write, invalidate and ignored opcodes, an eviction from a full directory set, six keys on one
       directory set at latencies up to 300, 48 misses in any order, returns with no outstanding fill and of the
       other generation, and ``COUNTER_CLEAR``.
   * - races
     - ``+test=races``
     - Review findings R1, R3 and R5, the update, fill and replay races, evictions and updates beside outstanding
       fills, the update and the eviction that meet an install, replay order, replay wake-up, updates in four
       banks, the join window, victim drops, updates in pairs and marked fills with no lookup waiting, as listed
       below.
   * - capacity
     - ``+test=capacity``
     - Review findings R4, R6 and R7, an update while DMA refuses fill requests, every cache set, fill-done
       notices against held fills, a third miss on a set whose two ways are being filled, victim choice in every
       bank, transactions from several banks, a full fill table, a refill beside marked fills, all eight
       transactions busy, and misses behind updates while DMA answers one pipeline in every cycle.
   * - reset_core
     - ``+test=reset_core``
     - Three core resets of 20 ns in mid-traffic with DMA latencies up to 300, random fill responses while in
       reset, STATUS and a counter read in reset, a request and a counter read in the first cycle after release,
       stale responses of fills issued before the reset, a reset while the directory clears, counters after a
       reset (review finding R2), eight core resets in bursts of invalidations, and DMA responses at the edges
       around the end of a core reset.
   * - reset_fab
     - ``+test=reset_fab``
     - Four fabric resets of 20 ns in mid-traffic with AHB-Lite transfers in flight. The core traffic goes on and
       is checked. ``SCRATCH`` reads 0 in the first transfer after the release.
   * - reset_both
     - ``+test=reset_both``
     - Both resets together, overlapped in either order and together again, each 20 ns in mid-traffic with every
       input toggling while the reset is in effect.
   * - reset_handshake
     - ``+test=reset_handshake``
     - A fabric reset, then a core reset, asserted in each cycle of a counter read, and both resets with a read or
       a clear in flight.
   * - random_seed1, random_seed2
     - ``+test=random +seed=1``, ``+test=random +seed=2``
     - 3,500 cycles of random lookups on 48 keys crowded on 16 cache sets, updates every 6 to 40 cycles, DMA
       latencies up to 300 with backpressure, and AHB-Lite accesses.
   * - random_resets_seed3
     - ``+test=random +seed=3 +resets``
     - As above, with a core, fabric or double reset every 300 to 900 cycles.

Review findings and races
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Stimulus
   * - R1, one-bit fill generation
     - races
     - The first fill of two keys is held at DMA for 300 cycles while two updates 8 cycles apart write them (one
       ends with an invalidate). The same ports miss on new keys every 10 cycles to reuse slots. Every verdict is
       checked, including lookups after the window.
   * - R2, core reset with fills at DMA
     - reset_core
     - Core resets of 20 ns in mid-traffic, requests held valid through the reset, then responses with the IDs of
       the fills dropped by the reset and one more ID, each counted as a dropped return.
   * - R3, second update of a key under update
     - races
     - For 12 keys, an update, a fill from another port 0 to 11 cycles later and a second update 1 to 3 cycles
       after that. Every port then looks up every key.
   * - R4, eviction with fills at DMA
     - capacity
     - Four ports miss four keys of one directory set at 300 cycles, then keep missing on them for 1,200 cycles.
       Every verdict must arrive within the request age.
   * - R5, lookup racing an install
     - races
     - A held fill is answered from 3 cycles before to 4 cycles after a second request of its key, then the key is
       written and looked up twice after the window.
   * - R6, requests inside overrunning the tables
     - capacity
     - DMA withholds every response while 26 requests on one port and 22 on each other port arrive back to back,
       with three keys of one cache set and repeated keys.
   * - R7, all transactions in one bank
     - capacity
     - Eight updates in bank 0 on keys cached by all four pipelines, with a miss that needs an eviction in bank 0
       1 to 11 cycles later, six times.
   * - R8, hit latency
     - workload, basic
     - ``hit_latency_cycles`` over the window, and 6 cycles for an isolated hit.
   * - Fill-done notices against held fills
     - capacity
     - As R4, with keys A, B, C and D on one directory set.
   * - Retirement racing a fill on one directory word
     - races
     - For 14 directory sets, an update of one key and a miss on the other key of the set 0 to 13 cycles later.
       Both keys are updated again and looked up on three ports.
   * - Reissued fill and victim way
     - races
     - On six cache sets, in two rounds of three, a miss that names a victim is held at DMA, its key is written,
       and a second lookup of the key joins the marked fill. The stale response answers the first lookup and is
       dropped, and the fill is issued again for the second while the victim key misses into the other way, so
       the key is fetched exactly twice. All three keys are then written and looked up.
   * - Update retirement before a fill reads memory
     - races
     - For 21 keys, a miss from 8 cycles before to 12 cycles after the update of its key, at DMA latencies of 1 to 3.
   * - No-context entry stored and replayed
     - races
     - A key without context missed three times and hit three times, and 9 keys invalidated 0 to 8 cycles before
       two misses, then written and looked up.
   * - Eviction beside a refill
     - races
     - On each pipeline, a miss names a cached key with one sharer as its victim and the key is looked up again 3
       cycles later, while another pipeline's miss evicts the key's directory entry. Held fills push the refill into
       fill table entries 1 to 6, and the other miss is sent from 5 cycles before the first miss to the cycle of the
       refill. The eviction must not send the refill again, so every key of the step has exactly one fill request
       and no return is dropped.
   * - Update beside a fill
     - races
     - On each pipeline, a fill is held at DMA in each of the 11 fill table entries in turn, with held fills in the
       entries below it, while its key is written or invalidated. The old context is answered 40 cycles after the
       transfer. It answers the lookups, which all waited at the mark, and is dropped. No lookup waits any more,
       so the fill must not be issued again, and after 260 cycles every key must miss once more and fetch the
       new context.
   * - Replay order in every pair of queue entries
     - races
     - On every port, one burst fills the 11 replay queue entries with requests of one held key in up to five
       entries and requests of held keys in the others. Entries are then freed so that the next request of the
       key takes a lower entry than the waiting ones, for every pair of entries. The requests of the key must be
       answered in arrival order.
   * - Invalidation meeting a fill install
     - races
     - In each pipeline a key cached in one way of a set is written while a held fill of another key of the set is
       answered. The update is offered from 27 cycles before to 3 cycles after the response to pipeline 0, and the
       responses to the other pipelines follow one cycle apart. Each of the 31 offsets has a fresh setup, and the
       sweep is made with the cached key in way 0 and in way 1. Exactly one offset of each sweep must fetch the
       installed key a second time, and it does so once. On the RTL it is the update offered 3 cycles before the
       pipeline's own response.
   * - Eviction meeting a fill install
     - races
     - In each pipeline a key cached in one way of a set is the only sharer of its directory entry, and a held fill
       of another key of the set is answered while the next pipeline misses a third key of the directory set,
       which evicts the cached key. The miss is sent from 14 to 3 cycles before the response to pipeline 0, and
       the responses to the other pipelines follow one cycle apart. In both revisions the eviction must not cancel
       the install, so no return is dropped in any step. At exactly one offset of each pipeline the installed
       line is cleared in the next cycle, and its request misses and fetches the key once more, which adds one
       miss, one install and one replay to the counters of the first offset. The evicted key must then be
       fetched once more and the installed key must hit. On the RTL the meeting is the miss sent 8 cycles before
       the pipeline's own response.
   * - Replay order
     - races
     - On every port, five requests on one held fill, three requests on each of two fills, and six requests on one
       fill that took queue entries freed out of index order. The requests of each fill must be answered in
       arrival order.
   * - Updates in four banks
     - races
     - Eight updates of keys in the four banks, offered back to back with sharers on three pipelines, and misses on
       the same keys from the other pipelines 0 to 11 cycles later. Every key is then written again, so a fill
       answered from an update must have recorded the way it installs in. Every port looks the keys up 260 cycles
       after the last transfer.
   * - Replay wake-up
     - races
     - At the start of the run, on every port, four held fills take replay queue entries 0 to 3, two held fills
       take both ways of one cache set in entries 4 and 5, and a third key of that set waits for the set in entry
       6. A fill of another set is answered first, then the second way of the set, then the first. A waiting
       request replays only when its own fill, or for the third key a fill of its set, installs, so the replay
       counter rises by exactly 8 on each port.
   * - Join window
     - races
     - On every port, held fills place a fill in entries 0 to 4 of the fill table, the entries reached while ready
       stays high. A second request of its key follows 1 to 24 cycles after the first, which covers the cycles in
       which the fill waits for the directory to take its miss. The second request must join the fill, so the
       key is fetched once.
   * - Victim drop
     - races
     - On every port and for each of the 11 fill table entries, two keys are cached in both ways of a set, and a
       third key of the set misses in that entry with the least recently used key as its victim, followed by
       five more requests of it. The victim is then written. Its pipeline no longer holds it, so the update must not
       clear the third key's line, and the third key is fetched once.
   * - Update while DMA refuses fill requests
     - capacity
     - Four keys, one in each bank, are cached on pipelines 1 and 2. DMA then refuses every fill request while 24
       misses in all banks back up into the top's and the banks' queues, and the four keys are written. Lookups on
       pipelines 1 and 2 260 cycles after the last transfer must return the new contexts.
   * - Every cache set
     - capacity
     - Early in the run, two keys on each of the 256 cache sets are looked up on every port, the second
       after the first has installed, and then both again. Each key is fetched once per pipeline, so both ways of
       every set hold a key and the second fill takes the way that the first did not.
   * - Victim choice in every bank
     - capacity
     - In each bank, eight cases in which the way 0 key has a fill at DMA from each pipeline in turn, so the way 1
       key (one or two sharers) must be evicted, and four cases without a fill at DMA, where the key with fewer
       sharers goes and way 0 on a tie. The counters and the fetches of later lookups show which key was evicted,
       and that its sharers were invalidated.
   * - Transactions from several banks
     - capacity
     - Sixteen full directory sets spread over the banks, evicted by misses from all four ports at once, with eight
       updates 0 to 22 cycles earlier, in 12 rounds. After each round the 32 keys that filled the sets are written
       and looked up on both of their pipelines 260 cycles after the last transfer, so an entry replaced without
       invalidating its sharers shows as an old context. Then, in each bank, a miss from a pipeline that does not
       share the key from 4 cycles before to 11 cycles after the transfer of an update of that key.
   * - Full fill table
     - capacity
     - On each port, 14 held misses fill the table and 8 more wait at the port. The held fills are answered one per
       cycle, in a pattern with gaps of 7 cycles, or at random gaps of 1 to 5 cycles, and every request must be
       answered within 1,000 cycles.
   * - Refill beside marked fills
     - capacity
     - On every pipeline the key under test takes fill table entry 0, a held fill entry 1, and nine more held
       fills the rest. Writes of five of their keys mark those fills for replay. Their stale answers are then
       released one per cycle just ahead of the key's answer, so their fill-done notices occupy the pipeline's
       notice path while the key installs. No lookup waits on the five any more, so each must free its entry
       without a second fill request. The key is written from 10 cycles before to 2 cycles after its answer.
       Where the invalidation meets the install, the waiting request replays and misses again, and its verdict
       must come while the fill in entry 1 is still held, because the DMA engine may hold any fill for as long as
       it likes.
   * - Misses behind updates during a response stream
     - capacity
     - DMA answers a fill ID of pipeline 3 that is never outstanding in every cycle, so no fill is answered.
       Meanwhile twelve misses from pipelines 1 to 3 follow updates of keys cached on pipeline 0 right behind
       their transfers, and in five trials a miss that evicts a directory entry is sent 7 to 3 cycles before an
       update of a key with a sharer. Each of the twelve misses must make exactly one fill request, each update
       must be taken within 100 cycles, the dropped returns must rise by the responses of the stream, and every
       port must see the new contexts after the window.
   * - Two updates of one key during a response stream
     - capacity
     - With the stream as above and eleven misses behind updates waiting at DMA, two updates of one bank 2 key,
       whose index bit 6 is set, are offered back to back, and a miss of pipeline 3 is sent 2 to 6 cycles before
       them. Every port must see the second context after its window.
   * - All eight transactions busy
     - capacity
     - Sixteen full directory sets spread over the banks, each with two keys cached on every pipeline, are
       evicted by four misses from every port at once, and each eviction invalidates three pipelines. Eight keys
       cached on pipelines 0 and 1 are written one after the other from 0 to 11 cycles after the misses, and
       right after each transfer pipelines 2 and 3 miss the written key with requests at the edge of its
       length and just beyond. Every port then looks up every key 260 cycles after the last transfer.
   * - Update while DMA holds the fill request port
     - capacity
     - In eight rounds over the four banks, a key is cached on pipeline 2, and DMA then holds ``fill_req_ready``
       low while pipelines 0 and 1 each miss 11 new keys of the same bank, so that their fills wait in it. The key
       is written 40 to 400 cycles later, and port 2 looks it up every 10 cycles up to 600 cycles after the
       transfer. Lookups transferred more than 256 cycles after it must return the new context while the port
       is still held.
   * - Key written faster than its fill returns
     - races
     - DMA answers each fill 100 cycles after taking it, and the key is written every 64 cycles, each update taken
       at once. A single lookup of the key, on each port in turn at two phases of the update period each, must be answered
       within 400 cycles (three fill round trips and the cycles to drop, reissue and install them).
   * - Waiters of a marked fill
     - races
     - On every port, a fill marked by an update sits in each fill table entry 0 to 10 in turn, with any reissue
       held at DMA. The lookup that waited at the mark must be answered from the stale return, and lookups that
       joined more than 256 cycles after the update must not be. Such lookups join in entries 0 to 4, where
       ready lets them in, and the key is then fetched twice. In entries 5 to 10 no lookup joins, so the key must
       be fetched once.
   * - Raced lookup beside a marked fill
     - races
     - At the end of the run, after a core reset that empties the directory, on every port, a raced lookup waits
       ready in replay queue entry 1 to 5 while the fill of another key in fill table entry 0 is marked and
       answered. That fill was issued again for a lookup that joined it after an earlier update, which waits in
       queue entry 0. The raced lookup must not be
       answered from its own invalidated line. In each trial hits and misses rise by 8, installs by 3, dropped
       returns by 2 and replays by 8, or 9 where the lookup raced, and at least one trial must race.
   * - Updates in pairs
     - races
     - In six trials of 1,500 cycles, a key cached by all four pipelines is looked up on every port at about one edge
       in two while the command processor writes it in pairs, so that the second context is in memory while the
       first update is in flight. DMA answers each fill 2 to 12 cycles after taking it and reads memory when it
       answers. Every verdict must pass the port order check.
   * - Marked fills with no lookup waiting
     - races
     - DMA answers each fill 100 cycles after taking it. Six keys in different cache sets, spread over the banks, are
       written in turn, one update every 8 cycles, so each key every 48 cycles. Port 0 looks up each key once, 20
       cycles apart, and then offers a hit on another key at every edge for 3,000 cycles. Every lookup must be
       answered within 400 cycles, no fill request of a key may follow the verdict of its lookup, and port 0 must
       take at least 2,700 hits. The case is repeated with one key written every 64 cycles, once with the hits and
       once with port 0 idle after its lookup.
   * - Stream of updates of one key
     - races
     - DMA latency 4 cycles and updates of one key offered back to back, with one lookup in ten on port 0 naming
       it. Port 0 must take at least 3,000 lookups in 6,000 cycles, half the offered rate.
   * - Update window of the reference model
     - races
     - A copy of the reference model takes two updates and lookups on either side of each window edge, and must
       accept an old context only up to 256 cycles after the update's transfer.
   * - Core reset at random phases
     - reset_core
     - 24 core resets at random phases, one in four longer than 20 ns, while every request port and the update port
       offer a transfer at every edge. No transfer may take place at edge A+3 or later while the reset is held,
       and every reset is checked against the edges above.
   * - Core reset in a burst of invalidations
     - reset_core
     - Eight keys in the four banks cached on every pipeline are updated back to back, and a core reset is asserted
       0 to 14 cycles after the first transfer. Every counter must read 0 after the directory has cleared, apart
       from the updates transferred after the release.
   * - DMA responses around the end of a core reset
     - reset_core
     - For each pipeline, a core reset with a DMA response for a fill ID of that pipeline sampled at edge D+2, then
       another with the response sampled at D+3. After the directory has cleared, the dropped return counter must
       read 0 for the first and 1 for the second.

Results
-------

The runs below were made by ``make sim`` (Verilator 5.046, one run at a time) at commit dade167, whose RTL is that
of commit 5715d92. All eleven pass. CPU time is Verilator's figure for the run, 19.2 s for all eleven.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Requests
     - CPU time (s)
   * - workload
     - pass
     - 4,445
     - 8,988
     - 0.29
   * - basic
     - pass
     - 6,672
     - 144
     - 0.34
   * - races
     - pass
     - 198,168
     - 26,249
     - 11.07
   * - capacity
     - pass
     - 94,235
     - 18,503
     - 5.05
   * - reset_core
     - pass
     - 22,179
     - 2,790
     - 1.25
   * - reset_fab
     - pass
     - 2,068
     - 391
     - 0.12
   * - reset_both
     - pass
     - 3,467
     - 625
     - 0.20
   * - reset_handshake
     - pass
     - 2,539
     - 9
     - 0.11
   * - random_seed1
     - pass
     - 4,496
     - 1,839
     - 0.29
   * - random_seed2
     - pass
     - 4,634
     - 2,155
     - 0.24
   * - random_resets_seed3
     - pass
     - 4,409
     - 1,197
     - 0.23

The workload run gives 4.000 lookups per cycle over its 2,048-cycle window and a hit latency of 6 cycles, the same
for every hit. In the capacity run, with every DMA response withheld, each port took 11 requests and 44 fills were
outstanding, and in the fresh miss stream the oldest request waited 62 cycles. In the races run the updates in
pairs made 285 pairs, the six keys written every 48 cycles and the key written every 64 cycles left 2,977 and 2,996
hits on port 0 in 3,000 cycles with no fill request after a verdict, the slowest lookup of the key written every 64
cycles took 124 cycles, and the raced lookup beside a marked fill raced the install in all 120 trials. Up to 8
invalidations per run were sent as writes.

Earlier forms of this bench showed a second verdict for one request in the updates in pairs, on the RTL before and
after the mends. It came from the testbench. Its drivers then ran in ``always @(negedge)`` blocks, one of which
Verilator skipped, so ``req<i>_valid`` stayed high for a second edge and the pipeline took the request twice. The
design answered each transfer once. With the drivers called by the clock processes and the input driver checks,
no run shows a second verdict.

The raced lookup beside a marked fill starts from a core reset. Without it, the case runs after more than 130,000
cycles of the races run, by which time the directory sets given to new keys have wrapped and are full, so a key
of the case evicts an entry with sharers and the eviction counter rises by 1 where the
case expects 0. Each mutant that the case was written for was switched on by hand in a copy of the RTL, in every
pipeline, and the case run alone after the reset. The case fails on each, with a wrong verdict for a lookup of port 0:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First error
   * - ``ready[i]`` read as 0 in ``early_mark`` of replay queue entry 2
     - cycle 2779: port 0 key 43005807 (sent cycle 2763) got tag 002e status 2, expected status 0
   * - ``!ready[i]`` inverted in ``early_mark`` of replay queue entry 4
     - cycle 5698: port 0 key 46010013 (sent cycle 5682) got tag 005e status 2, expected status 0
   * - ``early[i]`` read as 1 in ``stale_wake`` of replay queue entry 3
     - cycle 4238: port 0 key c700ac0d (sent cycle 4222) got tag 0046 status 2, expected status 0

Without a mutant the case alone passes and raced in 120 of 120 trials.

The ECO revision's bench patch applies to the bench of commit dade167 with an offset of 12 lines and no fuzz. With
both ECO patches applied to a copy of the RTL and bench of commit 9381b87, the races run passed in 212,239 cycles in
a build at ``-O0``. The other ECO runs were not made.

Cases on the RTL before the mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new and reworked cases were run one at a time on the RTL of commit 7905bac, in a copy of the bench of commit
8513769 that runs a single case after the start-up, built at ``-O0``. The table gives the first error. The cases
of marked fills with no lookup waiting first fail the fill request check, and with that check switched off in a
second copy their own checks fail as shown. On the RTL of commit 5715d92 the first copy passes the new cases and
the raced lookup beside a marked fill, the updates in pairs with seeds 1 to 6 (282 to 292 pairs each).

.. list-table::
   :header-rows: 1

   * - Case
     - First error on the RTL of commit 7905bac
   * - Updates in pairs, seed 1
     - cycle 431: port order: port 3 key 03000401 (sent cycle 425) answered from context 3, but context 4 answered
       the port at cycle 406
   * - Updates in pairs, seed 2
     - cycle 432: port order: port 3 key b4000401 (sent cycle 426) answered from context 3, but context 4 answered
       the port at cycle 405
   * - Updates in pairs, seed 3
     - cycle 461: port order: port 0 key da000401 (sent cycle 439) answered from context 5, but context 6 answered
       the port at cycle 435
   * - Updates in pairs, seed 4
     - cycle 432: port order: port 2 key 3d000401 (sent cycle 425) answered from context 3, but context 4 answered
       the port at cycle 411
   * - Updates in pairs, seed 5
     - cycle 432: port order: port 0 key e4000401 (sent cycle 426) answered from context 3, but context 4 answered
       the port at cycle 413
   * - Updates in pairs, seed 6
     - cycle 765: port order: port 0 key 80000401 (sent cycle 742) answered from context 23, but context 24
       answered the port at cycle 740
   * - Six keys written every 48 cycles
     - cycle 576: fill id 01 for key aa000802, whose key index no outstanding request of port 0 names. With that
       check off: 156 fill requests in 3000 cycles for keys whose lookups were answered, and port 0 took 0 hits in
       3000 cycles, below 2700
   * - One key written every 64 cycles
     - cycle 615: fill id 01 for key 49000802, whose key index no outstanding request of port 0 names. With that
       check off: 26 fill requests in 3000 cycles for keys whose lookups were answered
   * - One key written every 64 cycles, port 0 idle
     - as the key written every 64 cycles, the same two lines
   * - Update beside a fill
     - cycle 498: fill id 00 for key 6a000401, whose key index no outstanding request of port 0 names
   * - Waiters of a marked fill
     - cycle 2769: fill id 0a for key c0010842, whose key index no outstanding request of port 0 names
   * - Raced lookup beside a marked fill
     - cycle 1320: fill id 01 for key f5000c02, whose key index no outstanding request of port 0 names
   * - Refill beside marked fills
     - cycle 629: fill id 00 for key 48000406, whose key index no outstanding request of port 0 names
   * - Misses behind updates during a response stream
     - cycle 665: a miss of port 3 behind an update of key 00000404 made 0 fill requests, 1 expected
   * - Two updates of one key during a response stream
     - cycle 480: a miss of port 3 behind an update of key 00000404 made 0 fill requests, 1 expected
   * - Reissued fill and victim way
     - passes

The updates in pairs fail because the directory of that RTL answered a fill that met an update with the context
of that update, while a fill that read memory could already have brought the later context of the pair to the same
port. The other cases
fail because a marked fill was issued again after its stale return had answered every lookup, and because a miss
behind an update was answered by the directory and made no fill request.

The mutant check simulates the RTL as Yosys reads it. ``read_slang`` reads the package files first, then the RTL,
with ``--ignore-assertions`` and the SRAM and clock gate models as black boxes, and ``hierarchy``, ``proc``,
``flatten``, ``bwmuxmap``, ``demuxmap``, ``opt_clean`` and ``write_verilog`` give one flat module, which the testbench
drives with the models of ``tb/models``. Yosys has misread a variable indexed part-select on the left of a procedural
assignment before, and the loop-indexed slices of the invalidation and return registers are read correctly.

The sign-off coverage check over the eleven runs (``signoff run signoff/kcd.toml --only coverage``), made before the
cases for the partition draws were added, reached 99.4% of the RTL's lines (1,008 of 1,014) and 98.7% of its
branches (389 of 394).

Mutant check
~~~~~~~~~~~~

The mutant check (``signoff run signoff/kcd.toml --only mutants -j 3``) simulates the eleven runs on the RTL as
Yosys reads it, without assertions, with one mutant switched on at a time. With no mutant every run passes. Both
rows below are runs of it on the RTL of commit 5715d92, and they drew the same mutants. Each took about 16 minutes
with three threads.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (26 of 30 needed)
     - Control logic (14 of 20 needed)
     - Survivors
   * - Commit 9381b87
     - 25 caught, fails
     - 17 caught
     - 9, 18, 19, 26, 30, and 91, 103, 104
   * - Commit dade167, with the DMA responses around the end of a core reset
     - 26 caught
     - 17 caught
     - 18, 19, 26, 30, and 91, 103, 104

The draw set aside mutant 27, bit 2 of a context SRAM address inverted, by rule and drew another in its place, and
it proved one equivalent (94, ``flight[i]`` stuck at 0 in ``early_mark`` of pipeline 2's replay queue entry 7).
The survivors are listed below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no case catches it
   * - 9
     - The reset of ``response_for`` in ``kcd_fill_return`` removed, so a DMA response sampled at edge D+2 of a core
       reset reaches its pipeline
     - Caught from commit dade167 by the DMA responses around the end of a core reset, which give one dropped
       return at D+2 where the interface specification drops the response uncounted
   * - 18
     - Bit 2 of the fill-issue pointer of pipeline 1 stuck at 0
     - Only the order of fill requests changes, as in the earlier draws below
   * - 19
     - ``pipe_inv_valid`` of the invalidation spine without reset
     - Shows only in the first cycle of a core reset, as below
   * - 26
     - Clock of ``u_core_lockup1`` inverted
     - The latch passes the constant scan output of ``u_vpipe3``, as below
   * - 30
     - ``update_wait_free`` of pipeline 0 stuck at 0, so a miss that finds the fill table full waits for an
       install of the entry it names rather than for a free entry
     - Under the mended rules no case makes a miss that finds the fill table full
   * - 91
     - ``go & !winner_retire`` inverted in the enable of bank 1's notice pointer
     - Only the order of the pipelines' notices changes, as below
   * - 103
     - ``lost`` read as 0 in ``joined`` of pipeline 0, so a join found in S1 on a fill that has freed since is
       also sent to the fill table
     - Not analysed. The request still replays, and the join can only keep a marked fill that frees in the same
       cycle
   * - 104
     - ``freed`` of pipeline 1's fill table held at 0
     - ``freed`` wakes only the requests that wait for a free fill entry, which no case makes, as for 30

Earlier draws
^^^^^^^^^^^^^

The rows and survivors below are those of the RTL before the mends. The held answers case and the held update pair
named below held transactions open through the top's answer queue, which the mend removed, and they are now the
response stream cases, which hold no transaction open. The refill beside marked fills then made a miss that found the
fill table full. The draw of these rows is that of the RTL with the eviction bit. On the RTL with the mends of the
core reset, update and hot-key faults, the draw changed: with the waiters of a marked fill and the raced lookup
beside one, it caught 27 of 30 and 19 of 20, and the survivors were 17 (an issue pointer bit, order of fill requests
only), 18 and 26 (as below) and 92 (bank 1's notice pointer, order of notices only).

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (26 of 30 needed)
     - Control logic (14 of 20 needed)
   * - Before the eviction, update and replay age cases
     - 26 caught
     - 15 caught
   * - With them
     - 27 caught
     - 19 caught

Each mutant acts on one instance of its expression, so on one fill table entry or one pair of replay queue entries of
one pipeline. The eviction beside a refill catches the inverted update test of entry 4 of pipeline 1. That entry is
then marked for replay in every cycle without an update invalidation while its key is the last one invalidated, so the
refill is issued again without end and a request has no verdict. The update beside a fill catches the update test
stuck at false in entry 6 of pipeline 1, which takes every invalidation for an eviction. The old context was
installed, so no return was dropped and the key was not fetched again. The replay age case catches three corruptions
of one bit of the age matrix, for entries 4 and 8 of pipeline 3, 7 and 9 of pipeline 1 and 6 and 10 of pipeline 2. Two
of them make two entries the oldest at once, which merges their requests into a corrupted replay, and the third
answers the request in entry 6 before the older one in entry 10. Before these cases the eviction case drove pipeline 0
only, with its refill in entry 1, and the replay order cases placed a request below an older one of its fill in four
pairs of entries.

The rows below come from ``signoff run signoff/<level>.toml --only mutants -j 2`` at each level, before and after
the refill with the fill table full and the case with all eight transactions busy were added. The top's lockup
latches came into the RTL between the first two rows of the top, and their draw adds a survivor. In the second row
the refill placed its request in replay queue entry 1, which the mutant of the wait flag does not reach.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All modules (26 of 30 needed)
     - Control logic (14 of 20 needed)
   * - ``kcd``
     - Before the two cases, without the lockup latches
     - 27 caught
     - 19 caught
   * - ``kcd``
     - With the first form of the refill
     - 26 caught
     - 19 caught
   * - ``kcd``
     - With the two cases
     - 27 caught
     - 19 caught
   * - ``kcd_vpipe``
     - Before the two cases
     - 28 caught
     - 19 caught
   * - ``kcd_vpipe``
     - With the two cases
     - 28 caught
     - 19 caught
   * - ``kcd_dir``
     - Before the two cases
     - 26 caught
     - 18 caught

The refill with the fill table full catches the wait flag of replay queue entry 0 of pipeline 0 stuck at 0
(``update_wait_free``). Its request finds the table full and then waits for an install in fill table entry 0,
because the entry it would have joined is 0 when it joins nothing. No other fill takes entry 0 while entry 1 is held,
so the request has no verdict within 800 cycles. Before this case no run made a miss that finds the table full.

These survivors of the top's draw show at no port or only in an order that the specification leaves open.

- A stuck bit 2 of the round-robin pointer of pipeline 1's fill issue, in the mask of ``kcd_vpipe_rotate``, makes
  the pick start lower. Every waiting fill is still sent, so only the order of fill requests changes. The
  directory's way choice follows that order, so a testbench can only see the order itself.
- The invalidation spine without the core reset of ``pipe_inv_valid`` differs from the RTL only in the first cycle
  of a core reset, when the register takes the directory's last ``inv_valid``. In that cycle the pipelines'
  invalidation registers and the counters are in reset too. From the next cycle the directory holds ``inv_valid``
  low in its own reset, so both versions hold 0. A reset of the minimum 20 ns keeps every receiver in reset for at
  least 18 cycles, so only a synchronized reset of one cycle could show it.
- The clock of the lockup latch in front of ``scan_out[1]`` inverted changes only the phase in which the latch is
  open. Its input is the scan output of ``u_vpipe3``, which the RTL ties low, so ``scan_out[1]`` is 0 in both
  versions after the first half cycle.
- The control survivor inverts ``go & !winner_retire`` in the enable of bank 1's notice pointer, so the pointer
  moves when a notice is offered but not issued and stays when one is issued. Notices take priority over every
  request but write-backs and each pipeline has one notice at a time, so each still enters within a few cycles. Only
  the order of the four pipelines' notices and the timing of their ``done_ready`` change.

Each partition also draws its own mutants, over the partition's modules alone, and they are simulated in the same
testbench with the partition as ``dut.u_vpipe0`` or ``dut.u_dir`` (``signoff run signoff/kcd_vpipe.toml --only
mutants -j 3``, and the same for ``kcd_dir``). The bars are those of the top level.

.. list-table::
   :header-rows: 1

   * - Partition
     - Bench
     - All modules (26 of 30 needed)
     - Control logic (14 of 20 needed)
   * - ``kcd_vpipe``
     - Before the partition cases
     - 24 caught
     - 14 caught
   * - ``kcd_vpipe``
     - With the two cases
     - 28 caught
     - 19 caught
   * - ``kcd_dir``
     - Before the partition cases
     - 24 caught
     - 17 caught
   * - ``kcd_dir``
     - With the two cases
     - 26 caught
     - 18 caught
   * - ``kcd_dir``
     - With the held answers and the held update pair
     - 29 caught
     - 18 caught

In the pipeline draw, the every cache set case catches two mutants on sets that no earlier case used in pipeline 0.
One keeps the valid bit of set 158 only in the cycle after its install, so the key misses again at every lookup. The
other reads the replacement bit of set 52 as 0, so the second key of the set takes the first key's way and evicts
it. The join window catches a fill in entry 3 that is not found while its miss waits for the directory, because the
second request then allocates a second fill of the key. The fill ID check of the reset runs catches the reset of the
generation bit of entry 0 written to entry 1, after which the first fill ID after a reset depends on the fills made
before it. The victim drop catches three mutants that clear the victim bit of entries 2, 3 and 6, so that it is 0 when
the miss leaves. The directory then keeps the pipeline among the victim's sharers, and the victim's update clears the
way that now holds the new key. The replay wake-up case catches two wake-up conditions, in replay queue entry 4 a
request that waits for its fill and replays when another fill of its set installs, and in entry 6 a third miss that
replays on an install of any set.

In the directory draw, the second write of updates in four banks catches the recorded way of pipeline 3 stuck at 1
in update transaction 3. The answered fill had installed in way 0, so the next invalidation cleared way 1 and the
old context stayed cached. The writes after each round of transactions from several banks catch a bank 3 entry that
is replaced without a transaction, which evicts a key and leaves its sharers with the old context. The update while
DMA refuses fill requests catches the forward credit applied to every operation of bank 0, which kept the update out
of its bank for longer than 256 cycles.

These survivors show at no port. Two mutants of the pipeline draw corrupt the round-robin pointer of fill-done
notices (bit 7 of the mask above the pointer, and its wrap), which changes only the order in which one pipeline's
notices go to the directory, and every notice is still sent. The victim bit of entry 9 that is not cleared when a
marked fill is issued again sends the earlier victim and way a second time. The fill has held that way of the set
since its first issue, so the pipeline can hold the victim only in the other way, and the directory drops a sharer
only when its recorded way matches. The second drop therefore changes nothing. In the directory, the invalidation
index register of pipeline 0 that loads in every cycle differs only while ``inv_valid`` is low, and every reader of
the index in the spine and the pipeline is gated by the valid bit. A write-back issued twice after the wrong load of
the last issued transaction writes the same entry in the next cycle, because no other operation enters the bank
between the two and the transaction's waiters are cleared only by answers after its end.

Three mutants of the directory draw needed more transactions open at once than the earlier cases reach. The held
answers case and the held update pair reach them. In both, DMA sends a response to a fill ID of pipeline 3 that is
never outstanding in every cycle. Such responses are dropped and counted. DMA responses go ahead of directory answers,
so an answer to pipeline 3 stays in the answer queue while the stream runs, and only answers to the other pipelines
leave it. Four answers to pipeline 3 fill the queue, the directory then holds its next answer, and every update
transaction with a waiting fill stays open. A pause of one cycle in the stream lets one answer to pipeline 3 leave,
and the answers behind it follow until another answer to pipeline 3 fills the queue. The held answers case uses one
pause to leave the answer pointer on transaction 3, holds all eight transactions open, and then frees transaction 3
alone with a second pause. An update of a key cached on pipeline 0 and a miss that evicts a directory entry then
compete for it in five trials, 7 down to 3 cycles apart, while transactions 0 to 2 and 4 to 7 stay open. It catches
the release of transaction 3 that wakes no held requester, because the waiting update is never woken and pipeline 0
still answers from the old context after the update window. It also catches bit 71 of the saved context of transaction
6 (bit 7 of the region length), because the fill that waits there carries requests at and just beyond the region's
end. The held update pair holds transactions 0 to 5 and sends two updates of one bank 2 key, whose index bit 6 is set,
back to back, with a miss of pipeline 3 swept across the cycles between their lookups. It catches bit 6 of transaction
6's key index stuck at 0 in bank 2's compare, since the second update then passes the busy key and the miss that
waited in the first keeps the first context.

An acknowledgment of pipeline 0 that clears the due bit of transaction 7 lets that transaction end up to one
invalidation round trip before pipeline 0 has acknowledged it. The invalidation was already sent and is still
applied, and whatever is answered meanwhile is the new context, so only timing within the update window and the
counts of racing installs and drops change. The held answers case does not catch it.

The top draw's stuck bit 2 of pipeline 1's fill-issue pointer changes only the order of fill requests, which the
specification leaves free. Whether it could starve fill table entries 5 to 7 beyond the 3,000-cycle request age was
checked by the fresh miss stream at the end of the capacity run: port 1 is offered a lookup of a fresh key in every
cycle for 16,000 cycles with a DMA latency of one cycle, about 3,100 misses, more than the directory's 2,048
entries. On the RTL the oldest request waited 61 cycles. On a copy of the RTL with the fault in every pipeline,
outside the repository, it waited 54 cycles over 20 seeds. A waiting entry can be passed by at most about one batch
of lower entries, because requests are admitted only while 6 of the 11 entries are free, and an entry that waits
alone is picked whatever the pointer holds. The mutant survives, and the stream stays in the capacity run as the
only sustained check of fill issue against the request age.

The ten survivors of the last draws at the three levels were each switched on alone in a copy of the RTL outside the
repository, the ECO revision's on the patched RTL and bench. The eleven runs were repeated, each output
(``scan_out`` included) was recorded at each rising edge of its clock, and the records were compared with those of
the RTL. The table gives the first output that changes.

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Outputs in the eleven runs
   * - ``kcd_dir``
     - Due bit of transaction 7 cleared by any acknowledgment of pipeline 0
     - Unchanged, although the capacity run clears the bit early 18 times
   * - ``kcd_dir``
     - Invalidation index of pipeline 0 loaded in every cycle
     - Unchanged
   * - ``kcd_dir``
     - Write-back of bank 3 issued twice
     - Order of fill requests in the races and capacity runs
   * - ``kcd``
     - Bit 2 of pipeline 1's fill-issue pointer stuck at 0
     - Order of fill requests in seven runs
   * - ``kcd``
     - ``pipe_inv_valid`` of the invalidation spine without reset
     - Unchanged, although it takes a high ``inv_valid`` in the first cycle of three core resets of the
       reset_core run and one of the random_resets_seed3 run
   * - ``kcd``
     - Clock of ``u_core_lockup1`` inverted
     - Unchanged
   * - ``kcd``
     - Notice pointer of bank 1 moved by refused notices
     - Order of fill requests in seven runs
   * - ``kcd_vpipe``, ECO revision
     - Bit 7 of pipeline 0's notice mask stuck at 1
     - ``req2_ready`` low for four more cycles in the capacity run
   * - ``kcd_vpipe``, ECO revision
     - Wrap of pipeline 0's notice pointer inverted
     - Order of fill requests in the workload and capacity runs
   * - ``kcd_vpipe``, ECO revision
     - Victim bit of entry 9 kept when a marked fill is issued again
     - Unchanged

Where the order of fill requests or a ready changes, the later verdicts move by a few cycles and the runs still
pass, because the specification leaves the order of fill requests and the latency of a miss free. Of the five that
change no output, the early due bit is the least obvious. Pipeline 0 acknowledges each invalidation two cycles after
it arrives, whatever it holds, so the due bit only adds a fixed delay, and whatever the early end of the transaction
lets through reaches the pipeline after the invalidation. The spine's register is cleared in the second cycle of the
reset, while the pipelines and the counters are still in reset. ``u_core_lockup1`` passes the constant 0 of
``u_vpipe3``'s scan output, because the partitions' RTL has no scan chains, so no shift at the ports can reach the
latch before the layout stitches the chains. For the victim bit, a directed case outside the repository issued a
marked fill again with its victim from each fill table entry of pipeline 0, with the victim cached again in the
other way of its set while the fill was held. The mutant acted in entry 9 and no output changed.

With Verilator's assertions on, as in ``make sim``, two of these mutants stop the simulation. The early due bit
fires ``acknowledgment_expected`` in the capacity run, and the write-back issued twice fires
``retire_hits_updating_entry`` in the workload, basic, races and capacity runs. The mutant check simulates the RTL
as Yosys reads it, without assertions, so only the ports count there. None of the ten can be caught at the ports
without a check on an order or a latency that the specification leaves free, and they remain survivors.

Not checked
-----------

The testbench does not judge ``verdict<i>_data`` while ``verdict<i>_valid`` is low, ``scan_out``, a counter clear in
the same cycle as a counted event, ``upd_ready`` while all eight transactions are busy, counter wrap, the order of
fill requests, or the replay counter while a request waits for a free fill entry. Under the rules of the mended RTL
no case makes a miss that finds the fill table full, so survivors 30 and 104 of the mutant draw are not
reached. Counter values read during traffic are checked only for OKAY.
