Functional ECO of the pipeline on its routed database
======================================================

The ECO revision cancels a fill install when an update invalidation (``inv_evict`` low) names the cache set
being written in the same cycle, and marks the fill-table entry for replay. An eviction on that set keeps the
base behaviour (install, then the valid bit cleared a cycle later), because cancelling on evictions livelocks in
the message model. The RTL change is ``eco/kcd_vpipe_tag_we.patch``: ``kcd_vpipe_tag_we`` gains an ``inv_evict``
input, gates ``tag_write`` and ``valid_set`` with the cancel term and drives ``mark_replay`` with it, and
``kcd_vpipe`` connects its registered ``inv_q_evict`` to that input. No port of the partition changes.

Bench
-----

The base bench passes unchanged on the ECO RTL, because the sweep of the install race in ``races`` only counts
DMA requests, and both revisions fetch the key exactly once more at the offset where the invalidation meets the
install. ``eco/kcd_tb_tests.patch`` adds the counters of each step of that sweep to the ECO revision's copy of the
bench. Where an invalidation meets an install, the ECO revision must count one dropped return for each meeting
and no extra install, miss or replay. The base RTL fails the patched bench at every meeting step:

.. code-block:: text

   ERROR variant 0 offset -3: 0 dropped returns, expected 1 cancelled installs
   ERROR variant 0 offset -3: counter misses rose by 1, 0 where nothing meets
   ERROR variant 0 offset -3: counter fills installed rose by 5, 4 where nothing meets
   ERROR variant 0 offset -3: counter replays rose by 5, 4 where nothing meets

.. list-table::
   :header-rows: 1

   * - Counter rise at a meeting step
     - Base RTL
     - ECO RTL
   * - fills installed
     - 5
     - 4
   * - misses
     - 1
     - 0
   * - replays
     - 5
     - 4
   * - dropped returns
     - 0
     - 1

All eleven runs pass on the ECO RTL with the patched bench (7.5 s of Verilator time together), and so do sign-off's
lock, design and bench groups on the ECO configuration.

Netlist change on the routed database
-------------------------------------

The patched RTL was synthesized with the base settings. ``kcd_vpipe_tag_we`` keeps its hierarchy, so the changed
cones end at its pins: the parent's logic is the same function in both revisions, although ABC maps it to other
gates (21,830 base cells against 21,997). ``flow/kcd_vpipe/eco.tcl`` therefore copies only the module's gates and
the cone of its one new pin. The base flow had removed the two ``valid_set`` buffers, so those pins share the
``tag_write`` nets, and the new netlist's buffers between them are left out. The new pin has no positive net in
the base, since the ``inv_q_evict`` flop only drives QN, and its cone (one inverter) comes from the resynthesized
parent. The two ``valid_clear`` flops keep their instances, clock leaf and scan chain and take the new data input.

.. code-block:: text

   eco: new pin inv_evict takes inv_q_evict from its cone
   eco: 30 gates added, 24 swept, 19 nets emptied, 2 registers kept
   eco_placed: ... slow wns 22.8 tns 0.0 hold 9.3, fast wns 175.2 tns 0.0 hold 3.9
   eco: 54 nets routed again

The new gates were legalized with every other cell locked (25.2 um of displacement in all, 2.2 um at most), and
repair after placement found no setup or hold violation on the base parasitics, so it added nothing. The
resynthesized netlist after the base commit that added assertion flags gave 30 gates (28 from the netlist
before it), with the same function.

Results
-------

A first run on the base's routed database before fill (``5_2_droute.odb``, equal to ``5_route.odb`` since the
base repair routed no net again) stopped in the second iteration of detailed routing, 47 minutes in:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 531.      (iteration 0, 24 min)
   [INFO DRT-0199]   Number of violations = 390.      (iteration 1, 23 min)
   [ERROR DRT-1231] Pin u_replay.g_entry\[3\].stored\[140\]$_DFF_P_/SI does not have access point

That flop lies at (52.4, 15.4) um, far from the fence at (33.4, 52.5) to (39.4, 56.5) um, and its pins all had
access points in the base database. The ECO script now reads the pins that the router names, destroys their
nets' wires and routes again, up to three times. The run of ``make eco-kcd_vpipe`` on the base's final
database, with that change, took as long in its first iteration (the router passes over the whole block even
for 54 nets):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 558.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4
   Metal Spacing      141    252      0      4      0      5      0
   Short                0     19      1     33      1     19      0
   [INFO DRT-0267] cpu time = 00:49:31, elapsed time = 00:24:56, memory = 10675.50 (MB), peak = 11205.23 (MB)
   [INFO DRT-0199]   Number of violations = 391.      (iteration 1)
   [ERROR DRT-1231] Pin u_replay.g_entry\[3\].stored\[140\]$_DFF_P_/SI does not have access point

The same pin stopped both runs at the start of iteration 2, so the stop is deterministic. The retry in the script
starts the route again with that net's wires destroyed. Its outcome was not reached in this pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - gates in ``u_tag_we``
     - 24 and 2 flops
     - 29 and 2 flops, plus 1 inverter in the parent
   * - slow WNS, fast hold before routing (ps)
     - 21.2, 4.1
     - 22.8, 3.9 (new nets without parasitics)
   * - cells added or moved
     -
     - 30 of 200 (second pass)
   * - detailed-route violations
     - 0
     - 391 (second pass)
   * - slow WNS, fast hold on extracted parasitics (ps)
     - 21.5, 4.1 (sign-off)
     - 28.6, 4.7 (flow's report, second pass)


Second pass
-----------

The script now reads the router's console copy of the log, since the log file is written in blocks and held no
pin name when the first pass read it, and it routes every signal net again on its guides where no pin can be
read. ``make eco-kcd_vpipe`` on four threads (commit ede01d3) stopped once on the same scan pin, routed that net
again and finished:

.. code-block:: text

   eco: route attempt 1 stopped on pins without access, 1 nets are routed again
   [INFO DRT-0199]   Number of violations = 391.      (iterations 2 to 40)
   eco: added 30 removed 24 resized 0 moved 0, added or moved 30 of 200
   6_final: ... slow wns 28.6 tns 0.0 hold 9.2, fast wns 175.5 tns 0.0 hold 4.7

The 391 markers stayed from the second iteration to the fortieth. All but a few are metal spacing on M1 (141) and
M2 (247) between a clock net (316 of them name one, mostly the replay queue's gated entry clocks) and a supply
rail, in nets that the ECO did not touch. The base routed the same nets with none, so the router's second session
on the routed database treats those clock wires differently from the first. The cause was not found in this pass,
and the ECO database is not clean.

What was not run or not checked
-------------------------------

- The ECO database has 391 detailed-route markers (second pass), so no sign-off run of its layout was made.
- The ECO configuration's design file (``designs/kcd_vpipe_eco.json``) is not generated yet, so no sign-off run of
  the ECO level beyond lock, design and bench was made, and ``make signoff`` does not run the ECO level.
- The interface specification still gives the ECO's cancellation for every invalidation, where the ECO cancels on
  update invalidations only.
- No test makes an eviction meet an install in the same cycle, so the base behaviour kept for evictions is
  checked only by the random runs, if at all.
- Mutants on the ECO configuration caught 24 of 30 over all modules (at least 26 needed), with the same survivors
  as the base configuration, none of them in ``kcd_vpipe_tag_we``. Coverage passed.

