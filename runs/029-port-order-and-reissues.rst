Port order and reissued fills
=============================

Two faults were found in the mended design of run record "Core reset acceptance, update progress and hot keys", in
both revisions. Each was mended at its cause, each has a test in the project's bench that fails on the RTL before
the mend and passes after it, and the changed RTL is laid out in one new run of every level.

A port that went back to an older context
-----------------------------------------

The command processor writes each new context to memory before it raises ``upd_valid``, so memory can hold the
next update's context while an update is still in flight. A fill that the DMA engine served read that newer
context, while a fill that met an update in the directory waited in the transaction and was answered from the
update's own, older context. Once a marked fill's return answered the lookups that waited at the mark (the mend of
the earlier record), its reissue met the marking update's transaction and was answered from that update's
context, so a port answered a later lookup from an older context than an earlier one:

.. code-block:: text

   ERROR cycle 432: port order: port 3 key 37000401 (sent cycle 426) answered from context 3, but context 4 answered the port at cycle 415

The same can happen without a marked fill, when an unmarked fill reads the next context and returns before the
update's invalidation reaches the pipeline, and a refill then meets the transaction. Answering from the update's
context was therefore given up altogether. A fill that meets an entry under update is held at its crossbar input,
as a fill that meets an eviction already was, and retried when a transaction retires. It then registers its
pipeline as a sharer and goes to the DMA engine like every other fill. Every context now comes from a DMA read, and
a pipeline has at most one issue of a key outstanding, so a port answers from the contexts of a key in memory's
order. The update's access and context fields are no longer read.

The transactions keep no context, waiters or answers, the top's answer queue is gone, and the directory's update
input takes the opcode and the key index only. The directory synthesizes to 21,850 cells (28,865 in the earlier
record's build) and its cell area after routing is 2,876.5 um2 instead of 4,174.6. Its outline is the locked
outline, so its starting utilization falls from 53.7% to 44.5%.

Fill-table entries held by reissues
-----------------------------------

A fill marked for replay went back to ISSUE after its notice whether or not a request still waited on it. With the
DMA engine answering 100 cycles after taking a fill and six keys each updated every 48 cycles, every reissue was
marked again before it returned, six entries stayed busy and ``req0_ready`` stayed low:

.. code-block:: text

   156 fill requests in 3000 cycles for keys whose lookups were answered
   port 0 took 0 hits in 3000 cycles, below 2700

A marked fill is now issued again after its notice only while a replay entry waits on it or the request in S2 joins
it. Otherwise its entry frees. A first cut also counted any request of the key in S1, which includes the stale
install's own forced replays and a stale S1 register on an idle port, and still reissued with nobody waiting (26
fill requests in 3,000 cycles with one key updated every 64 cycles and port 0 idle). Two races come with freeing:
a request whose S1 search found the fill, or found its set full, before the fill freed would wait on an entry that
is no longer held, or miss the wake-up of the freed way. Both now replay as raced requests. The ECO revision's
cancelled installs mark the fill in the same way, so the same rule covers them.

Tests
-----

The bench's scoreboard now places every verdict among the contexts of its key in the order memory was written and
fails a verdict older than one already given at its port, and a fill request must name the key index of a request
still outstanding at its pipeline. The verification chapter lists the new and reworked cases with their failing
lines on the RTL of commit 7905bac, before the mends. On the way the bench's own drivers were found to skip a
falling edge under Verilator 5.046 when another process resumed there, which held a request valid for a second
edge and gave a second verdict that looked like a fault of the design. The drivers now run from the clock
processes, and a transfer that the bench did not offer fails the run.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of commit 7905bac
     - RTL of commit 5715d92
   * - updates in pairs, seeds 1 to 6
     - port order fails at cycles 431 to 765
     - passes, 282 to 292 pairs each
   * - six keys written every 48 cycles, port 0 hits
     - 156 fill requests with no lookup waiting, 0 hits in 3,000 cycles
     - passes, no such fill request, 2,977 hits
   * - one key written every 64 cycles, port 0 busy or idle
     - 26 fill requests with no lookup waiting
     - passes

``make sim`` at commit dade167 passes all eleven runs (19.2 s of CPU). The top's mutant draw catches 26 of 30 and
17 of 20 in control. Survivors 30 and 104 act only when a miss finds the fill table full, which no case reaches
under the mended rules, and have no test yet.

Layout
------

Both partitions were built from commit 5715d92's RTL with the flow of commit 0215695, in one folder, the directory
on 5 threads from its clock tree on and the pipeline on 8. The directory's route stage was run again after the
route procedure's mend (run record "ECO stage route procedure"), which routed 10 nets that met a pin on a gcell
edge again, with no marker. The flow's own figures (slack in ps, setup at SS and hold at FF):

.. code-block:: text

   kcd_dir    3_place   cells 21560 utilization 44.5% slow wns 22.0 hold 23.2
   kcd_dir    5_1_grt   cells 22843 slow wns 30.2 hold 16.5
   kcd_dir    5_2_droute            slow wns 28.4 fast hold 0.0
   kcd_vpipe  3_place   cells 22110 utilization 53.9% slow wns 2.6 hold 16.8
   kcd_vpipe  5_1_grt   cells 24515 slow wns 13.0 hold 17.0
   kcd_vpipe  5_2_droute            slow wns 4.6 fast hold 6.8

Sign-off's timing and layout groups on the final databases, and its logic groups on the directory:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Cell area (um2)
     - Power (mW)
     - Wire (um)
     - Synthesized cells
   * - ``kcd_dir``
     - +28.4 ps
     - +5.5 ps
     - 2,876.5 (4,174.6 before)
     - 25.07 (26.20)
     - 187,166 (277,595)
     - 21,846 (28,865)
   * - ``kcd_vpipe``
     - +4.9 ps
     - +6.8 ps
     - 4,056.1 (4,009.5)
     - 27.48 (27.19)
     - 221,261 (221,295)
     - 22,494 (22,170)

The pipeline's worst setup path now runs from the ``done_ready`` input to the fill table's ``marked`` bits,
through the decision whether a marked fill is wanted. The directory's DRC, LVS, equivalence, structure and
crossings groups pass. The directory fails the project's floorplan check on its starting utilization, 44.5%
against 53%, since its outline is held to the locked die goal (``signoff/pending``).

The whole sign-off runs of both partitions (``make signoff-kcd_dir``, ``make signoff-kcd_vpipe``, 3 threads each,
bench of commit dade167) end with SIGNOFF PASS, their record checks included:

.. code-block:: text

   SIGNOFF PASS kcd_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kcd_vpipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   kcd_dir    mutants all 27 of 30 caught (1 other proved equivalent), control 18 of 20
   kcd_vpipe  mutants all 28 of 30 caught (2 set aside), control 17 of 20

ECO revision
------------

The pipeline's ECO stage on the new base ran with the mended route procedure in one attempt: 31 cells added or
moved of the 200 allowed, 11 nets on gcell edges routed again, 8 nets outside the ECO changed by the router and none
of them a clock net, and no route marker. Sign-off's timing, layout, size and frozen groups then failed on one
endpoint:

.. code-block:: text

   fail setup/func/SS: -0.001122 ns (at least 0), u_fill.install_set[5]$_DFF_P_/QN to u_replay.early[3]$_DFFE_PP_/D

The path runs from the install register through the ECO's new gates in ``u_tag_we`` (``mark_replay``) to the
first-mark and early logic of the replay queue. The stage's repair had met it by +4.6 ps on placement estimates.
A second run with a setup margin of 10 ps (commit 8e8bbdf) resized one cell and ended at the same -1.1 ps on
extracted wires, so the margin went back to 3 ps. The miss needs a repair round on the routed database's extracted
parasitics. The stage now extracts after its route and, where setup misses at SS, repairs with every base cell held by
dont-touch, legalizes the changed cells with the others locked and routes only the touched nets again. On this base
it touched 5 nets, routed them with no marker and ended at +4.5 ps in the flow's report, still 31 cells added.

The whole sign-off run of the ECO revision (``signoff run signoff/kcd_vpipe_eco.toml --record``) passes timing
(+4.9 ps setup, +6.8 ps hold), frozen, DRC, LVS and equivalence, and fails on one bench run:

.. code-block:: text

   FAIL  bench  fail run/test=random,seed=3,resets: BENCH FAIL: 1 errors in test random by cycle 1379, after:
                ERROR cycle 1338: first fill ID c3 of pipeline 3 after a core reset, c1 after an earlier one
   SIGNOFF FAIL kcd_vpipe_eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

Coverage, the mutant draw and gate simulation fail on the same run. The bench's check holds each pipeline's first
fill request at the DMA port after a core reset to the first one after the earlier reset. Pipeline 3's first was
slot 1 (c3) instead of slot 0 (c1). The base revision passes the same run. Whether a fill of another bank can reach
the DMA port first under the interface's rules, which would make the check stricter than the specification, or
the ECO revision issues slot 0 late, was not traced, and the check stands as a failing one.

The top
-------

The top's synthesis gives 6,266 cells of its own (11,317 before), since the answer queue and the wide answer path
are gone. It was placed on the new partitions' views (10,704 cells, setup met at both corners, hold +34.6 ps at SS
and +9.9 ps at FF in the flow's estimate) and its clock tree was built and tuned, but the stage then stopped while
stitching the scan chains again by clock leaf:

.. code-block:: text

   cts: trim pass 1, partitions' mean 631.1 ps, 136 leaves from -2.2 to +3.9 ps, 0 moved a flavour
   scan: chain 0, 390 flops, 348 of 389 hops on one clock leaf
   [ERROR ODB-0375] Attempt to disconnect bterm of dont_touch net _0902_

``_0902_`` is the output of ``verdict_data[0][50]``, the last flop of chain 0, which drives both the repeaters of
``verdict0_data[50]`` and the ``scan_out[0]`` port. The placement hook makes a net dont_touch when it feeds only
repeaters, and the relink could not take the port off it. Leaving that net free in placement
instead stopped ``repair_design`` there (``RSZ-3006``, a buffer ahead of a dont_touch repeater), so the top's
clock-tree stage now frees the ``scan_out`` nets while the chains are stitched again and holds them after it. Run
again, the stage relinked all five chains:

.. code-block:: text

   scan: chain 0, 390 flops, 348 of 389 hops on one clock leaf
   scan: chain 4, 86 flops, 78 of 85 hops on one clock leaf

The rest of the top's layout was still running, so neither the top's sign-off in either revision nor its flat
timing, netlist bench, fast view check or hand-off sets were run.
