Core reset acceptance, update progress and hot keys
===================================================

Four faults were found in the design of release 1.0 and of the 1.1 trial, in both revisions. Each was mended at its
cause, each has a test in the project's bench that fails on the RTL before the mend and passes after it, and the
changed RTL, constraints and views script are laid out in one new run of every level.

Ready outputs at the first edge of a core reset
-----------------------------------------------

With A+1 the first ``clk_core`` edge after ``rst_core_n`` falls, the reset synchronizer's output is low after edge
A+2, and the registers are reset from edge A+3. The top's ready copy beside the west pins and the directory's
``upd_ready`` register were cleared only at A+3, so both were still sampled high there. A request on each port and
an update were transferred at the edge at which the logic behind them was being reset (45 requests in 12 resets
never got a verdict). The top now gates ``req<i>_ready`` and ``upd_ready`` with the synchronizer's output, and the
pipeline's request valid uses the gated ready, so that the pipeline never takes a request that the port did not
transfer. The synchronizer's first stage was not used, because it can be metastable, and sign-off's crossing check
lets only the last stage feed other logic.

Edges seen in the bench after the mend: ``req<i>_ready`` and ``upd_ready`` low at A+3 to D+4, ``verdict<i>_valid``
and ``fill_req_valid`` at A+4 to D+4, a request held valid through the reset accepted at D+5, ``upd_ready`` first
high at D+260. The directory's own update input still takes the update at A+3, but its input register is cleared at
the same edge, and the update held through the reset was counted once.

Updates behind a stalled fill request port
------------------------------------------

The directory bank's round robin among the pipelines' misses and the update input picked a fill even when the
bank's forward path to DMA was full. Its credit check then held the bank's ``go`` low, and the pointer moves only on
``go``, so the fill stayed the winner for as long as ``fill_req_ready`` was low, and an update of a cached key, which
needs no forward room, never reached the bank. A fill now takes part only while the forward path has room. The bank
model gained a fill port that may stall for any time and a fifth cover, an update issued past a fill without room
(86,523,544 states, no error).

Every arbiter of the top and the directory was read for the same fault. One more was found: the top's answer queue
was a FIFO, so an answer to a pipeline that took a DMA response in that cycle held back the answers to the others
behind it. The oldest answer to a pipeline with no DMA response in that cycle now leaves first. Answers to one
pipeline still wait while that pipeline takes a DMA response in every cycle, since DMA responses cannot be refused
and the pipeline takes one return a cycle. The notice arbitration, the transaction ranking, the fill arbiter, the
invalidation spine and the counter bridge have no requester that can block another.

A key updated more often than its fill returns
----------------------------------------------

Every update invalidation marked each issued fill of the key for replay, and its return was dropped. With the DMA
engine answering each fill 100 cycles after taking it and an update every 64 cycles, every reissue was marked again
before it returned, and a lookup of the key was never answered (35 returns dropped in 4,000 cycles). A return to a
marked fill is now written into both SRAMs as a stale install, which leaves the valid bit clear and is still
counted as a dropped return. The requests that already waited on the fill when its issue was first marked replay
then as forced hits on the stored way. They were transferred inside the update's window, so the old context is
allowed for them, and no other lookup can hit the stale entry. The rest wait for the next issue, so a lookup is
answered by the second or third return after it joins. The marked fill is issued again as before, so the directory
and the protocol models are unchanged. The cost is 36 flops in each pipeline (three for each replay entry, the
stale bit of the install register and two in S1).

Top's fast view
---------------

The views script kept the late clock-to-output arcs of a level with two clocks, so the top's fast view gave the late
arrival for hold at every registered output. It now reads the early arrival of each arc from the paths that start at
the arc's own clock. On a two-clock test block every arc of 20 equalled the timing tool's early arrival at the same
load over 0.95, the late arcs had read up to 16.5 ps later, and a one-clock block's views came out byte for byte as
before. The top's constraints also gave the clock ports their driving cell while the views were written, which
``write_timing_model`` adds to every arc; they now leave it out, as the partitions' do.

Tests
-----

Each test was run on the RTL before its mend, where it failed, and on the mended RTL, where all eleven runs pass
(``make sim``).

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Before the mend
     - After
   * - Core reset at random phases (reset_core)
     - ``ERROR cycle 1054: req1_ready high 3 core edges into a reset``
     - pass
   * - Update while DMA holds the fill request port (capacity)
     - ``ERROR cycle 87446: port 2 key b262cbde (sent cycle 87440) got tag 0e8a status 2 ...``, the first lookup
       past the update's window answered from the old context
     - pass
   * - Key written faster than its fill returns (races)
     - ``ERROR cycle 103209: lookup of key 004809ba sent at cycle 102808 has no verdict after 400 cycles``
     - pass, slowest verdict 123 cycles
   * - Stream of updates of one key (races)
     - ``ERROR cycle 105920: a request sent at cycle 102918 still has no verdict``
     - pass, 4,419 lookups in 6,000 cycles (floor 3,000; 77 before the mend)

The bench's rule that a fill request names a key of an outstanding request of its pipeline no longer holds, because
a marked fill is issued again after its stale return answered every request that waited on it; a key that the
pipeline has answered since the last core reset now serves too. ``upd_ready`` is first high at D+260, one edge
later than the figure first written into the new reset test.

Layout
------

Every level is laid out again from commit b11a37d in one folder, with the flow of the 1.1 trial. The partitions'
figures, from their sign-off runs and the project's checks on their final databases, against the trial's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pipeline, trial
     - Pipeline, mended
     - Directory, trial
     - Directory, mended
   * - Cells after synthesis
     - 21,656
     - 22,170
     - 29,741
     - 28,865
   * - Setup at SS / hold at FF (sign-off)
     - +26.2 / +5.0 ps
     - +10.4 / +3.6 ps
     - +12.3 / +1.0 ps
     - +9.8 / +3.4 ps
   * - Cell area, power (sign-off)
     - 4,015.0 um2, 27.22 mW
     - 4,009.5 um2, 27.19 mW
     - 4,190.8 um2, 26.33 mW
     - 4,174.6 um2, 26.20 mW
   * - Wire
     - 213,262 um
     - 221,290 um
     - 280,480 um
     - 277,595 um
   * - Hold buffers, scan hops / SRAM inputs / functional / all
     - 524 / 35 / 1,289 / 1,848
     - 545 / 60 / 1,259 / 1,864
     - 216 / 26 / 578 / 820
     - 211 / 19 / 730 / 960
   * - Clock spread at SS / FF, final
     - 33.1 / 27.3 ps
     - 28.9 / 26.8 ps
     - 37.8 / 23.6 ps
     - 31.0 / 22.2 ps

Each partition's first sign-off run passed every check but its record of the trial's figures: the pipeline's
synthesis has 514 more cells (the replay queue's new flags and the forced compare) and 3.8% more wire, and the
directory's 876 fewer. Their rows were written from those runs, and both partitions' second runs gave SIGNOFF PASS.
The pipeline's worst setup path now runs from the ``rst_core_n`` input, under its port budget, to the valid bits
(``u_lookup.valid_way[1][161]``, +10.4 ps), 15.8 ps below the trial's worst path.

The ECO pipeline's stage failed. Its first detailed route stopped after the first iteration on a pin without an
access point (``u_fill.g_entry[8].stored_key[4]`` D), on a net that the ECO did not touch. The route procedure then
destroyed that net's wires and routed again, but the failed route had left no wires in the block, so the second
attempt held no clock net to default rules and routed the whole block again:

.. code-block:: text

   eco: route attempt 1 stopped on pins without access, 1 nets are routed again: net1604
   eco: 0 routed nets keep default rules for the route
   6_final: ... slow wns -22.2 tns -105.6 hold 4.0, fast wns 180.0 tns 0.0 hold 3.3
   Error: eco.tcl, 554 eco: 156 detailed-route markers in reports/eco_drc.rpt

The procedure must choose the nets it holds once, before the first attempt. The top was at its global route when
this record was written, so its figures, the ECO revision and the views against flat timing are still to come.
