Top ECO stage on the routed database
====================================

The routed top of commit ce74a24 missed three things at sign-off: the budget of one output (``verdict2_data[56]``,
-11.0 ps at SS), hold at FF by 1.05 ps on two endpoints, and the 0.32 ns slew limit at 48 pins. Commit 78ca268
adds a stage between the route and finish stages, ``5_3_fix``, that mends them on the routed database
(``flow/kcd/fix.sh`` and ``fix.tcl``). The run reported here was made by make at that commit in the build folder of
the run of commit ce74a24, from ``5_route.odb`` of that run (whose inputs are unchanged), on 12 threads, followed
by the finish stage, the GDS, the timing views of both revisions' tops and whole sign-off runs of both.

Slew gap
--------

The flow's own check on ``5_route.odb`` read 2 slew pins where sign-off read 48. The technology LEF gives the cut
layers no resistance, so the flow's extraction left every via at 0 ohm, while sign-off's extraction script sets
the kit's values (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9). The stage and the
top's finish now write the values of the platform's ``setRC.tcl`` into the cut layers before each extraction
(``flow/kcd/cuts.tcl``). With them, the stage's first check read exactly sign-off's figures: 48 pins over the limit
(worst ``_12179_/A2`` 406.4 ps against sign-off's 406.366), setup -10.61 ps at ``verdict2_data[56]`` (sign-off
-11.0) and hold -1.05 ps (sign-off -1.05). The partitions' stages still extract without via resistance; their
sign-off runs extract their own and pass.

The stage
---------

Each round extracts the database in a session of its own and checks it twice, with the base pipeline's views and
with the ECO pipeline's, since ``kcd_eco`` is this layout with the ECO views in the four pipeline places and its
``[frozen]`` table allows no repair of its own. A miss is over sign-off's limit. The repair also takes near misses:
setup within 5 ps, hold within 3 ps and slew over 0.30 ns, so that a small difference between the two timers
stays inside the limits. The repair then

- sizes or swaps the threshold voltage of cells on the setup paths in place (``repair_timing`` without buffering,
  cloning, pin swaps or buffer removal),
- puts an ``HB1xp67`` delay cell before each hold endpoint,
- puts a ``BUFx8`` in the channel beyond the nearer end of a partition that lies between a driver and a load
  over the slew target, or at the middle of the routed wire of any other net over the target with more than
  150 um of wire, and sizes up the drivers of the rest,
- legalizes the new and resized cells with every other cell locked, destroys the wires of the nets whose cells
  were added, resized (a threshold-voltage swap keeps its pin shapes and its wires) or moved, routes them
  globally in incremental mode and in detail, with the router's DRT-1231 retry of the pipeline's ECO, and stops
  on any marker.

It stops when a round lists nothing, and fails when a miss remains after ``FIX_ROUNDS`` (3) repairs.

Two earlier versions of the script were run in this build folder and not committed. The first sized the drivers
of every slew net: after three rounds five pins stayed over the limit, on nets between the ``u_fill_return``
logic east of the directory and its registers west of it. A rerouted crossing net rose on M7 to a free M6 track
far up or down the directory, since M6 over the middle of the directory is full: ``net8106`` took 345 um of wire
(194 um on M7) for 108 um between its pins, and 380 ps behind a BUFx8. The second put the buffer at the middle of
the routed wire; that middle lay over the directory, so the buffer went to its west edge, and the crossing half
kept 422 to 514 ps in a trial round. Buffering beyond the directory's end sends each half straight along the
channels and the crossing over the free tracks at that end.

.. list-table::
   :header-rows: 1

   * - Round
     - Check, both revisions (misses / with near misses)
     - Repair
     - Wall time
   * - 0
     - setup -10.61 ps, hold -1.05 ps, 48 slew pins; 102 / 184
     - 41 buffers beyond the directory's ends, 7 at wire middles, 3 delay cells, 7 cells resized (``_13453_``
       INVx1 RVT to SLVT and ``verdict_data[2][56]`` SDFHx1 to x2 on the output path); 51 added, 118 nets routed
       again, 0 markers
     - 22 min 15 s
   * - 1
     - hold -3.32 ps on one shift path, 1 slew pin (328.6 ps); 4 / 22
     - 5 buffers, 1 delay cell, 3 resized; 21 nets
     - 16 min 44 s
   * - 2
     - none; 0 / 4 (two pins at 316 ps)
     - 3 buffers; 4 nets
     - 15 min 16 s
   * - 3
     - none; 0 / 0 (worst setup 0.00 ps at the lockup latches, which borrow; hold +3.45 ps)
     - stage ends
     - 57 min in all

In all rounds 60 cells were added, 10 resized and 4 moved, none removed, and 143 nets were routed again. The
detailed router's first pass visits the whole top however few nets changed (2,000 to 3,500 violations after it,
none at the end), so a round costs 15 to 22 minutes. The finish stage then reported setup met at SS and hold
+3.4 ps at FF on its own extraction.

Slew of the flow against sign-off on the final database: the flow's five worst pins at SS were
``u_fill_return.ret_data[110]`` D (298.7 ps), ``verdict_data[0][5]`` D (298.5), ``_11941_/A2`` (298.5),
``_12851_/A1`` (298.3) and ``u_fill_return.ret_data[393]`` D (297.4). Sign-off's worst pin in the same run is the
first of these at 298.678 ps, the flow's figure to the last digit, so no gap remains once the vias have their
resistance.

The stage was seen to fail on a bad input: ``fix.sh`` with ``FIX_ROUNDS=0`` on the unrepaired ``5_route.odb`` in
a scratch folder. At commit 78ca268 it stopped with exit status 1 but before its verdict, since the summary of the
cells changed found no repair record and ended the script; it would have stopped the same way after a first round
without misses. Commit 941136c mends the summary, and the same run then ends with ``fix: 102 misses remain`` and
the list, exit status 1. That commit changes one of the stage's inputs, so make runs the stage again in the next
build; the layout reported here is that of commit 78ca268.

Sign-off
--------

``signoff run signoff/kcd.toml -j 8`` on this layout passed every check but slack and electrical, which failed
only because their pending rows from the run of commit ce74a24 had nothing left under them; its record check passed
on the old figures. With the rows removed and the record written from that run
(``scripts/record/record.py``), the second whole run gave ``SIGNOFF PASS kcd: 30 passed; not applicable: frozen,
antenna, rebuilt, faults``. ``signoff run signoff/kcd_eco.toml -j 6`` on the ECO revision (``make eco-kcd``: the
base top's DEF read with the ECO pipeline's abstract, now with timing views of its own) went the same way:
its first run failed only on its two stale pending rows, and the second gave ``SIGNOFF PASS kcd_eco: 31 passed;
not applicable: antenna, rebuilt, faults``, with frozen (25 items: nothing of the top's own changed against the
repaired base) among them.

.. list-table::
   :header-rows: 1

   * - Check
     - Run of commit ce74a24
     - Run of commit 78ca268
   * - setup at SS (sign-off)
     - one output, ``verdict2_data[56]``, -11.0 ps
     - met in both modes at every corner (worst 0.0 ps at the lockup latches, which borrow)
   * - hold at FF (sign-off)
     - -1.05 ps at 2 endpoints
     - +3.45 ps
   * - pins over the 0.32 ns slew limit at SS (sign-off)
     - 48 (worst 0.406 ns)
     - none (worst 0.299 ns)
   * - port skew, IR drop, power (sign-off)
     - 35.0 ps, 1.59%, 149.6 mW
     - 35.1 ps, 1.59% (11.1 mV), 149.7 mW
   * - cells of the top, wire length (sign-off)
     - 18,059, 595,850 um
     - 18,119, 597,089 um
   * - flat timing, functional mode, base revision
     - -18.7 ps at SS, hold -1.1 ps at FF
     - -7.2 ps at SS (``req1_data[100]`` into ``u_vpipe1/u_ingress.s0_data[100]``, two endpoints), hold -0.7 ps at
       FF (``u_vpipe1/u_check.verdict_data[87]`` to the top's ``verdict_data[1][87]``); the shift mode passes at
       SS and misses the same hold at FF
   * - flat timing, ECO revision (new)
     -
     - -6.3 ps at SS, hold -0.7 ps at FF
   * - clock spread across the levels
     - 110.3 ps at SS, 75.3 ps at FF, lockups included
     - 77.1 ps at SS (fails), 52.7 ps at FF (passes); lockups listed apart (the top's own 35.2 and 24.2 ps, each
       pipeline copy 60.2 and 43.5 ps, the directory 36.7 and 22.7 ps)
   * - scan shift, four-state reset, cell mix
     - pass
     - pass (chains of 7,005, 7,007, 7,006, 7,007 and 86 flops; SLVT 3.1%)
   * - bench on the whole engine's final netlists
     - pass in both revisions
     - pass in both revisions (workload, basic and races; 4.000 lookups per cycle, hit latency 6)

Flat timing fails where sign-off passes: sign-off times the partitions through their Liberty views, flat timing
through their netlists and the flow's parasitics, which were extracted without via resistance. The gap of 7 ps on
the request inputs and 0.7 ps of hold at a verdict register is not traced further. The clock spread across the
levels is set by the pipeline's own tree (60.2 ps at SS in each copy), which the top cannot balance away. Both stay
open in ``signoff/pending`` under the project's own keys.

The ECO stage's code repeats two pieces of other scripts (the detailed route's DRT-1231 retry of the pipeline's
ECO and the slew repair's net lookup of the top's route stage), since sharing them would change those stages'
inputs and rebuild the partitions and the ECO pipeline.

Run time
--------

Wall time of each top stage from the tree step to GDS, on 8 threads (the ECO stage on 12), from the times of each
stage's hash file, written when the stage starts with changed inputs, and of its output:

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
     - Run
   * - tree (``4_cts``)
     - 8
     - 28 min 42 s
     - commit 3295b78's inputs, this build folder
   * - global route with repairs and the whole routes (``5_1_grt``)
     - 8
     - 1 h 54 min 23 s
     - commit ce74a24
   * - detailed route (``5_2_droute``) and extraction
     - 8
     - 35 min 43 s and 13 s
     - commit ce74a24
   * - repairs on extracted wires, whole global route, detailed route (``5_route``)
     - 8
     - 1 h 0 min 40 s
     - commit ce74a24 (its second start)
   * - ECO stage (``5_3_fix``)
     - 12
     - 57 min 13 s
     - commit 78ca268
   * - finish, GDS and the three timing views
     - 8
     - 1 min 56 s
     - commit 78ca268

The top takes about 5 h 2 min from the tree step to GDS. The stage makes no whole route unnecessary: the
misses it mends come after the last one.
