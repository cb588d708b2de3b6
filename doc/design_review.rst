Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and again later by a second
reading of the plan. Rows L10 and L11 come from a reading of the two plan changes of release 1.1 against the
requirements before their trial, independent of their design. Each failing case below was worked through by hand. The plan was changed as stated, and the
last column names the test or run that covers the case. Bench runs are those of ``designs/kcd.json``, listed in
the verification chapter.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 18 17
   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A one-bit fill generation wraps after two updates while the first DMA response is still outstanding, and the
       stale response then installs a context two updates old.
     - serious
     - Each slot has at most one issue outstanding. A fill marked for replay keeps its slot and is issued again only
       after the answer to the earlier issue has come back and been dropped.
     - message model; bench run ``races`` (300-cycle DMA latency, two updates 8 cycles apart)
     - passes: message model, bench at commit f1b353d and on the final partition netlists
   * - R2
     - A core reset with fills at DMA lets a response from before the reset install under a new key.
     - serious
     - The DMA fill channel must be idle or reset with ``rst_core_n``. Responses in reset, or for fills that are not
       outstanding, are dropped, and the latter are counted.
     - bench run ``reset_core`` (minimum-length reset in mid-traffic, request in the first cycle after, stray
       response dropped and counted)
     - passes: bench at commit f1b353d and gate-level at both partitions
   * - R3
     - A second update of a key under update opens its own transaction and misses a fill that the first transaction
       then answers with the older context.
     - serious
     - An update of a key with a transaction in flight waits at the update input with ``upd_ready`` low.
     - message model (no sharer holds an older context); bench run ``races``
     - passes: message model, bench at commit f1b353d
   * - R4
     - Three keys on one directory set evict each other's entries while their fills are at DMA, and no fill ever
       installs.
     - serious
     - Pending bit per sharer, set when the fill is forwarded and cleared by the fill-done notice. An entry with a
       pending bit or a transaction is never a victim, and a fill that finds no victim waits.
     - message model (every lookup is answered); bench run ``capacity``
     - passes: message model, bench at commit f1b353d
   * - R5
     - A lookup that reads the tags one slot before an install misses and fills the same key into the other way.
     - serious
     - A lookup whose set matches an install in the same or the previous slot replays as a raced request, and a miss
       never fills a key that is valid or being filled in its set.
     - pipeline assertion (no key in both ways); bench run ``races``
     - passes: bench with assertions at commit f1b353d
   * - R6
     - Requests already inside the pipeline when ready falls overrun the replay queue and fill table.
     - serious
     - Ready falls early enough to absorb every request in flight, with a skid in front of S0.
     - pipeline assertions; bench run ``capacity`` (back-to-back misses with DMA withheld)
     - passes: bench with assertions at commit f1b353d
   * - R7
     - Eight updates in one bank and a fill that needs an eviction deadlock the bank, since no retirement write-back
       is ever granted.
     - serious
     - Write-backs take the bank port ahead of new operations, and a blocked operation leaves the bank pipeline for
       a hold register at its crossbar input.
     - bank model (no deadlock with eight transactions); bench run ``capacity``
     - passes: bank model, bench at commit f1b353d
   * - R8
     - The west pipelines' verdicts cannot meet the 555 ps output budget from the partition's S4 register.
     - serious
     - The verdicts are registered again in the east channel of the top, for a hit latency of 6 cycles.
     - top-level setup in func mode at the slow corner; flat timing script; bench figure ``hit_latency_cycles``
     - hit latency 6 cycles on RTL and the final partition netlists; verdict output setup +3.4 ps at SS at sign-off
       (first full run of the top)
   * - R9
     - The planned outlines exceed the 53% starting utilization.
     - serious
     - Outlines of 132 x 100 um and 56 x 194 um, recomputed from the first synthesis.
     - floorplan check script on the placed partitions
     - passes at both placed partitions (first full run)
   * - R10
     - The area left free beside the tag write-enable logic is too small for the ECO.
     - serious
     - A 50% partial placement blockage beside the tag write-enable module.
     - floorplan check script (free area); ECO run's count of added and moved cells
     - free area checked at placement; the ECO has not been run
   * - S1
     - Fill-done notices queue behind held fills that wait for the pending bits those notices would clear, so the
       directory deadlocks.
     - serious
     - Notices have their own path into the directory, served ahead of fills, and a notice is also sent when an
       invalidated fill's response is dropped.
     - message model; bench run ``capacity`` (four keys on one directory set)
     - passes: message model, bench at commit f1b353d
   * - S2
     - A retirement write-back is overwritten by the write-back of an operation already in the bank pipeline.
     - serious
     - Retirement write-backs are prioritized read-modify-write operations through D1 to D3 with the same bypass.
     - bank model; bench run ``races`` (retirement racing a fill on one directory word)
     - passes: bank model, bench at commit f1b353d
   * - S3
     - A reissued fill names its old victim again and removes a live sharer from the directory.
     - serious
     - Reissued fills carry no victim, and the directory drops a sharer only if its recorded way equals the way
       named.
     - message model; bench run ``races`` (reissued fill and victim way)
     - passes: message model, bench at commit f1b353d
   * - S4
     - The interface did not say who writes the new context to memory, so a fill after an update could cache the
       old context.
     - serious
     - The command processor makes the new context visible to DMA reads before it raises ``upd_valid``.
     - interface specification, context update port; DMA model of the bench; message model; bench run ``races``
       (update retirement before a fill reads memory)
     - passes: message model, bench at commit f1b353d
   * - S5
     - The east pipelines' ready registers cannot meet the 445 ps output budget at the west pins.
     - serious
     - Ready is registered again in the top beside the west pins, with the skid and thresholds enlarged for the
       extra cycle.
     - top-level setup on ``req*`` at the slow corner; bench run ``capacity``
     - bench passes at commit f1b353d; top-level setup misses by 9.7 ps at sign-off on 3 request endpoints of the
       east pipelines (first full run of the top), listed as pending
   * - S6
     - A "no context" answer is not stored, so a replayed request passes on an invalidated key.
     - serious
     - A no-context bit in the tag SRAM word, returned by the checker as status no context.
     - bench run ``races`` (no-context entry stored and replayed)
     - passes: bench at commit f1b353d
   * - M1
     - A stale fill-done notice clears the pending bit of a newer fill of the same key while it is at DMA (message
       model, 11 steps).
     - serious
     - A miss waits behind every pending notice of its pipeline.
     - message model; bench run ``capacity``
     - passes: message model, bench at commit f1b353d
   * - M2
     - Replays feed each other through evictions while one directory way is held (message model, 45 steps, ECO
       ordering).
     - serious
     - Each invalidation carries an update-or-eviction bit (``inv_evict``), and only an update invalidation marks
       fills for replay. A fill answered when its update retires keeps its pending bit until its notice.
     - message model; bench run ``races`` (eviction beside a refill and update beside a fill, on every pipeline)
     - passes: message model, bench at commit f1b353d (fails on copies with the bit removed or stuck)
   * - M3
     - An ECO cancellation on the set alone livelocks (message model, 54 steps, and 62 steps with the eviction bit).
     - serious
     - The ECO cancels a fill on its set for update invalidations only, which keeps the specification's set rule
       for every invalidation that changes a context. An eviction changes no context, and cancelling on it
       livelocks. The message model has this rule. This is a deviation from the wording of requirement 7, which
       names any invalidation on the set (interface specification, deviation of the ECO revision).
     - message model (``protocol_eco``); bench run ``races`` (update and eviction meeting an install, in both
       revisions)
     - passes: message model with two updates and two fill table entries, without the generation bit and the
       reissue count; with three fill table entries and one update, without the generation bit and with an
       invalidation's acknowledgment taken in the step that applies it (35.2 million states, ``make model-eco3``);
       bench on the patched ECO copy (fails on a copy in which evictions cancel too). Fill tables beyond three
       entries and three entries with two updates are unproved.
   * - M4
     - Two transactions for one key in a bank, after an update of a key with no entry keeps its transaction (bank
       model, 20 steps).
     - serious
     - An update of a key with no entry or no sharers takes no transaction, as the RTL does.
     - bank model; directory assertion on transactions
     - passes: bank model, directory assertion in every bench run

   * - L1
     - The top's chain stitcher put some 644 of the top's own flops at the head of each chain and rewired the
       partitions' scan inputs after synthesis, so sign-off's equivalence and RTL checks at the top saw 20 partition
       scan inputs that differ from the RTL, and their whole checks stood open.
     - serious
     - The top's RTL wires the chains: the scan port, the partitions in chain order with a lockup latch in front of
       each (a wrapper around the latch cell, like the clock gates), and the top's own flops only after the last
       partition, behind a lockup latch of their own. The layout stitches only the top's own flops and scan ports,
       which ``[[inserted]]`` covers.
     - sign-off equiv and rtl at the top; scan shift check on the final netlists
     - passes: sign-off's equivalence and RTL checks at the top in both revisions, and the scan shift check through
       every chain (run records "Top with whole routes after every repair" and "Top ECO stage on the routed
       database")
   * - L2
     - The pipeline's minimum input budget of 0 ps ignored the top's shortest wiring to its pins, and hold repair put
       three delay cells on every request input (318 ps at SS on the first).
     - moderate
     - Both bounds of every partition port budget come from the top: the fastest top path at FF less the largest
       clock offset allowed between the levels for the minimum, and the slowest at SS plus that offset for the
       maximum (design specification, budgets).
     - partitions' sign-off (sdc and port checks); hold buffers per level
     - passes at both partitions (run records "Partitions at the specification's outlines" and "Pipeline clock
       tree"). Hold buffers fell from 2,290 to 1,905 in the directory and stayed near 4,480 in the pipeline (4,485 in
       the later run), whose hold cells are mostly on scan paths and SRAM inputs.
   * - L3
     - Four copies of a pipeline whose own tree spans 58.7 ps cannot meet 60 ps over every register and SRAM clock
       pin across the levels.
     - serious
     - The 60 ps are split: about 35 ps inside a partition at both corners, the groups' means (partitions and the
       top's regions) within 10 ps, and the rest for the top's own registers.
     - clock-tree script at each level and across the levels, at SS and FF
     - open. Across the levels 77.1 ps at SS (fails) and 52.7 ps at FF, with the four port lockups listed apart;
       each pipeline copy spans 60.2 ps at SS on its own, the directory 36.7 ps and the top's own registers
       35.2 ps (run record "Top ECO stage on the routed database").
   * - L4
     - The far pipelines' pins sat farthest from the middle channel, so their request and verdict nets crossed the
       near pipeline diagonally and the global router took some of them twice their length.
     - moderate
     - The buses follow the middle channel with repeaters at scripted points, and the west and east pin order puts
       the far pipelines' pins next to the middle channel.
     - top's global route and sign-off setup and slew on the requests
     - passes at sign-off: every request and verdict path meets its budget, and no pin is over the slew limit, once
       the ECO stage has buffered 41 crossing nets beyond the directory's ends (run record "Top ECO stage on the
       routed database")
   * - L5
     - The last misses of the routed top (one output, two hold endpoints, 48 slew pins) were left to the routing
       stage's repairs, each of which routes the whole top again and moves every crossing of the directory anew.
     - moderate
     - An ECO stage between the route and finish stages mends the listed misses on the routed database, with only
       the touched nets routed again, and the finish stage, the views, the hand-off and the checks follow its
       database through their input hashes. It extracts with the kit's via resistances, as sign-off does.
     - ``make build/kcd/5_3_fix.odb`` (fails on a miss left after its rounds), sign-off of ``kcd``
     - passes: no miss after three repairs, and the sign-off run of the top of commit 78ca268 passes slack and
       electrical (run record "Top ECO stage on the routed database")
   * - L6
     - The ECO revision's top is the base top's layout with the ECO pipeline's views, and its ``[frozen]`` table
       allows no repair of its own, so a miss that only the ECO views show could not be mended.
     - moderate
     - Each round of the ECO stage checks the layout with both pipelines' views and repairs what either lists.
     - the stage's checks; sign-off of ``kcd_eco``
     - passes: both checks agree in every round, and the sign-off run of ``kcd_eco`` on that layout passes slack
       and electrical (run record "Top ECO stage on the routed database")
   * - L7
     - The partitions' extraction was thought to leave every via at 0 ohm, which would make their views, their
       hand-off parasitics and the flat check optimistic.
     - moderate
     - Every extraction of every level sets the kit's via resistances from the platform's ``setRC.tcl`` first. The
       databases of every stage from the tree on already carry them, since ``setRC.tcl`` writes them into the cut
       layers, so the setting guards only a database saved without it.
     - both partitions and the ECO pipeline rebuilt from the tree stage; extraction with and without the setting
     - passes: netlists, DEF and parasitics byte for byte the same as before, and the same with and without the
       setting at the top (run record "Partition views against flat timing")
   * - L8
     - The top's sign-off times the partitions through views that ``write_timing_model`` writes without the
       block's derates on its setup and hold values, from a step at each input, and with the late clock-to-output
       arrival only, so the top could pass through the views where it fails flat.
     - serious
     - The view generator times the setup and hold values again with the derates, as tables over data transition,
       and gives the fast view early clock-to-output arcs. The top's ECO stage also checks both revisions flat at
       both corners in both modes in every round and repairs what those checks list.
     - ``make view-accuracy``; the flat checks of the ECO stage; flat-timing script
     - open: the views read within 4 ps of flat timing on the optimistic side (25 ps and 14 ps before), and the
       stage's trial on a copy of the routed top of commit 78ca268 meets flat timing and passes sign-off in both
       revisions (run record "Partition views against flat timing"); no layout made by make has these views yet
   * - L9
     - The pipeline's own tree spans 60.1 ps at SS, so four copies spread over 77.1 ps across the levels against 60.
     - moderate
     - Three attempts (run records "Pipeline clock tree", "Pipeline clock leaves across the srams" and "Partition
       views against flat timing"). The last found the late end on branch nets routed around the tag srams, and
       moving the leaves across a macro up a level left 49.1 ps at SS on the global route, short of the 45 ps
       needed, so the tree was kept.
     - clock-tree script across the levels; ``make tree-groups-kcd_vpipe``
     - fails: 77.1 ps at SS across the levels (52.7 ps at FF passes), a listed miss after three attempts
   * - L10
     - The tag SRAMs stood in the south band with standard cells all round them. Registers in the strip behind each
       tag SRAM were clocked from its other side around its end, which set the late end of the pipeline's tree.
       Moved back to back against the north edge, the pair could instead cut the lookup logic in two, delay the tag
       read to the way mux, put its S2 gate's branch around the pair, and crowd horizontal routes under it.
     - moderate
     - The pair stands against the north edge 10 um inside the east context SRAM, the west one facing the lookup
       logic and the east one the context SRAM's pins, read pins at the south end. In the middle of the north edge
       it cut the lookup logic in two and read -251 ps at global route. The write-enable fence and the ECO room sit
       in front of the west tag SRAM's write-enable pin.
     - floorplan check on the placed pipeline; tree groups and hold buffers at the tree step and at global route;
       the ECO revision's cell count
     - passes in the trial build at commit 159b7fe: floorplan check, register spread 28.3 ps at SS on the final
       database, whole sign-off run of the pipeline, ECO revision with 31 of its 200 cells; the release build is
       not yet made (run record "Tag SRAM islands and scan order after the tree")
   * - L11
     - Chains stitched along placement bands before the tree join flops on different clock leaves, so most scan hops
       need a hold buffer. Stitched again after the tree, a chain could lose or double a flop, end on a
       synchronizer's first stage, leave dead buffers, carry stale global routes at the top, or disagree with the
       report that the scan shift simulation reads.
     - moderate
     - Each chain keeps its flops and is stitched again by clock leaf in the tree step, in the order that each leaf
       first appears along the old serpentine. Dead buffers are removed, the top's relink runs inside an incremental
       global route, and the order is written to its own report. The chain check runs alone on the tree and final
       databases, and its broken copy feeds chain 0's first flop from chain 1's input.
     - chain check and scan shift simulation on ``4_cts`` and ``6_final`` at every level; equivalence in sign-off
     - passes for both partitions in the trial build at commit 159b7fe (chain check and scan shift on both stages,
       equivalence in their whole sign-off runs); the top's trial and the release build are not yet made
