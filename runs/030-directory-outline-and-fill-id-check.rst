Directory at its outline and the ECO fill ID check
==================================================

The directory is laid out again on the outline that follows from its synthesis without update contexts, the
pipeline's ECO revision is judged with the bench's fill ID check corrected to the interface specification, and the
top is laid out on the new directory.

The directory's outline
-----------------------

The specification's die goal for the directory is now 10,990 to 11,200 um2. On the grid of 0.432 um tracks and
2.16 um row pairs the outline is 65.664 x 168.480 um (11,063.1 um2), the same width and 15 row pairs fewer. The
four bank SRAMs keep their places against the core's corners, and the pipeline pins stay at the middle of the west
and east sides, so the top places the column as before, centred between the pipeline rows.

Built with commit 6e70038 in the folder of the earlier record's build, where the pipeline's stages were kept by
their hashes; the directory on 8 threads to placement and 5 from its clock tree on. The flow's own figures (slack in
ps, setup at SS and hold at FF):

.. code-block:: text

   kcd_dir  2_floorplan  cells 21846 std_area 2773.5 macro_area 2809.0 utilization 52.9%
   kcd_dir  3_place      cells 21449 std_area 2761.8 utilization 52.7% slow wns 15.8 hold 9.7
   kcd_dir  4_cts        cells 22466 utilization 53.7% slow wns 10.7 hold 5.0
   kcd_dir  5_1_grt      cells 22755 utilization 54.0% slow wns 30.3 hold 9.7
   kcd_dir  5_2_droute   slow wns 19.3 hold 1.8
   kcd_dir  6_final      slow wns 19.3 hold 5.4

The stages from synthesis to the views took 48 minutes (14:40 to 15:28), 24 of them in detailed routing.
``make check-kcd_dir`` passes, the starting utilization among its checks.

The whole sign-off run on that layout failed two groups:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/FF: 24 pins over; worst _29670_/B 0.3419 ns (at most 0.32), _29671_/A2 0.3417 ns (at most 0.32)
   FAIL  record       15 of 18 items passed
           fail core_area_um2: 10562, recorded as 12620 (within 252)
   SIGNOFF FAIL kcd_dir (not signed off): 27 passed; failed: electrical, record

The 24 pins are loads of one net, driven by the placement buffer ``place1473`` (BUFx24) with 84 loads, 0.311 ns at
SS and 0.342 ns at FF on the extracted wires. The flow's fast corner on ``6_final.spef`` shows the same 24 pins;
the route stage's ``repair_design`` judges slew on wire estimates, which passed the net. The pipeline met the same
case in an earlier build and has a hook that repairs slew on extracted wires in its route stage; the directory now
has it too. Run again from the route stage, the hook found the 24 pins, put one buffer on the net, and left none
over the limit, with no detailed-route marker.

The record rows of the directory are those of the failed run, since its outline changed: setup +19.3 ps, hold
+5.4 ps, 2,843.4 um2 of cells, 24.93 mW, 176,921 um of wire.

With the hook (commit 351fa5d), the route stage, the finish stage and the views took 19 minutes. The whole sign-off
run (``signoff run signoff/kcd_dir.toml -j 3``, 32 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kcd_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +19.2 ps at SS, hold +5.4 ps at FF, 2,843.5 um2 of cells, 24.93 mW, 176,930 um of wire. The directory's
mutant draw catches 27 of 30 and 18 of 20 in control, as on the earlier outline (survivors 16, 19, 26, 94, 101).
Project checks on the final database, from their stamps' logs:

.. code-block:: text

   PASS check_chains kcd_dir: 2308 flops in 4 chains on 6_final.odb
   PASS reset-xcheck kcd_dir 6_final: 19 control bits known from edge 1
   PASS scan-shift kcd_dir: 2308 flops in 4 chains, lengths 577, 577, 577, 577
   PASS clock_tree kcd_dir slow: clk_core insertion 236.4 to 257.2 ps, mean 244.0 ps, spread 20.8 ps
   PASS clock_tree kcd_dir fast: clk_core insertion 139.5 to 154.4 ps, mean 145.4 ps, spread 14.9 ps
   PASS cell_mix kcd_dir 3_place: 21449 cells, slvt 12.0%, utilization 52.7%
   PASS cell_mix kcd_dir 6_final: 22759 cells, slvt 11.5%, utilization 54.0%

The ECO revision's first fill ID after a core reset
---------------------------------------------------

The whole sign-off run of the pipeline's ECO revision in the earlier record failed the bench run ``random`` (seed
3, with resets) on the bench's check that each pipeline's first fill ID after a core reset is the same as after the
earlier one. The run was repeated outside sign-off in a Verilator build of the ECO revision's RTL with a monitor of
the pipelines' miss ports and the directory's fill forwards (``+verbose``), after the second core reset:

.. code-block:: text

   cycle 1317: probe miss pipe 3 data 0011402017001140       slot 0, key 17001140 (pipeline 1 misses the same key)
   cycle 1321: probe fwd bank 0 data 1700114041              pipeline 1's fill of that key
   cycle 1326: probe fwd bank 0 data 71000c3043
   cycle 1327: probe fwd bank 0 data 4000045083
   cycle 1331: probe miss pipe 3 data 0014312177001431       slot 1, key 77001431
   cycle 1331: probe fwd bank 1 data 95000d7185
   cycle 1332: probe fwd bank 0 data 17001140c1              pipeline 3, slot 0
   cycle 1334: fill request id 43 key 71000c30
   cycle 1335: probe fwd bank 1 data 77001431c3              pipeline 3, slot 1
   cycle 1336: fill request id 85 key 95000d71
   cycle 1337: fill request id 83 key 40000450
   ERROR cycle 1338: first fill ID c3 of pipeline 3 after a core reset, c1 after an earlier one
   cycle 1338: fill request id c3 key 77001431
   cycle 1339: fill request id c1 key 17001140

Pipeline 3 sent its slot-0 miss first. Bank 0 forwarded it behind its queued fills of pipelines 1 and 2, and the
fill arbiter's round robin between the banks then gave the DMA port bank 1's fill (slot 1) one cycle before bank
0's (slot 0). Both carry the first generation, as every slot's first fill after a reset does. The interface
specification says only that fill IDs restart after a core reset, and gives no order among the fills of different
slots, so the check was stricter than the specification, and no fault of the ECO revision is involved. The base
passed only because its traffic differs from the ECO's after the first cancelled install.

The check now compares the first fill ID of each pipeline and slot after every core reset. In Verilator builds at
-O0 outside sign-off, all eleven ``make sim`` runs pass on both revisions with it, and on a copy of the RTL whose
fill table keeps its generation bits through a core reset (the reset assignment of ``generation`` removed) it fails
``reset_core`` and ``random`` with resets on seeds 1 to 5, with 8 to 13 errors a run:

.. code-block:: text

   ERROR cycle 1280: first fill ID 81 of pipeline 2 slot 0 after a core reset, 80 after an earlier one

The pipeline's sign-off runs with that bench, 3 to 4 threads each, beside the directory's layout:

.. code-block:: text

   SIGNOFF PASS kcd_vpipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kcd_vpipe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both have setup +4.9 ps at SS and hold +6.8 ps at FF, the figures of the earlier record, and both draws catch 28 of
30 and 17 of 20 in control (survivors 9, 25 or 26, 97, 108, 109). The pipeline's project checks pass: four chains of
1,355 or 1,356 flops, clock spread 32.5 ps at SS and 31.1 ps at FF, 9.8% SLVT and 56.9% utilization at the end, and
the power grid equal in both revisions with 31 of the 200 allowed cells added or moved.

The hand-off sets of the three partition runs (``make handoff-base-kcd_dir``, ``handoff-base-kcd_vpipe``,
``handoff-eco-kcd_vpipe``) were built from these runs, each mode's SDC read back by OpenSTA without a warning.

The top
-------

The top was built on the directory's final views with the flow of commit 351fa5d (``make backend-kcd``, 8 threads,
its ECO stage on 12), from 16:07 to 18:26. An earlier start at 15:30 stopped at once: the top's make and the
directory's sign-off make both judged the directory's view hash at the same moment, and one removed the other's
temporary file. A second start on the first directory layout was stopped in its global route when that layout
failed sign-off. The flow's own figures:

.. code-block:: text

   kcd  3_place     cells 10574 std_area 1889.3 macro_area 66602.4 slow wns 0.0 hold 9.2
   kcd  4_cts       cells 12161 slow wns -20.8 hold 10.0
   kcd  5_1_grt     cells 12634 slow wns -11.2 tns -22.3 hold 7.4, no overflow
   kcd  5_2_droute  slow wns -27.4 tns -54.6 hold -1.9
   kcd  6_final     slow wns 0.0 hold 4.4

The clock-tree stage's worst path is a shift path from the last flop of chain 3 in the west band to ``scan_out[3]``
on the south edge, on estimated wires; the global route's is the core reset from its synchronizer to
``u_vpipe0/rst_core_n`` through a weak inverter (265 ps slew). The route stage repaired 16 pins over the slew limit
on extracted wires (12 drivers sized up, 3 buffers), routed the whole top again around the clock nets and ended with
no detailed-route marker. The ECO stage's rounds:

.. code-block:: text

   fix: round 0: 50 misses, 64 misses and near misses in all checks (80 s)
   fix: cells added 16 resized 4 moved 0 removed 0, nets routed again 39
   fix: round 1: 0 misses, 6 misses and near misses in all checks (97 s)
   fix: cells added 1 resized 1 moved 0 removed 0, nets routed again 7
   fix: round 2: 0 misses, 0 misses and near misses in all checks (101 s)

Round 0's misses were slew alone, 25 pins through each revision's views; flat timing in both revisions had no miss
(setup met with the lockup latches borrowing, hold +4.4 ps at FF and +18.1 ps at SS).

The top's first whole sign-off runs (``signoff run signoff/kcd.toml -j 6`` from 18:45, 26 minutes, and the same
for ``kcd_eco`` after ``make eco-kcd``) failed only their record of release 1.0's tops, whose answer queue and
update contexts are gone (synthesized cells 6,261 against 11,304, cell area 2,044.7 against 2,920.8 um2, wire
463,820 against 578,820 um, timed endpoints 12,808 against 18,139). The record rows are those runs' figures, and
the runs made again on them:

.. code-block:: text

   SIGNOFF PASS kcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kcd_eco: 31 passed; not applicable: antenna, rebuilt, faults

Setup is met at every corner with the lockup latches borrowing, hold +4.4 ps at FF through the partitions' views,
IR drop 1.79% (VSS) and 1.76% (VDD) of 2%, 147.04 mW, port skew 19.3 ps at SS of 55.5 ps. The top's mutant draw
catches 26 of 30 and 17 of 20, with the survivors of the earlier record (18, 19, 26, 30; 91, 103, 104), and line
and branch coverage are 99.6% and 99.3%. The ECO top's frozen group finds no change of the top's own ports,
netlist, clock tree, placement, pins, pin order, outline or wires.

Project checks on the top, from their stamps' logs:

.. code-block:: text

   PASS flat_timing kcd slow func: setup 0.0 ps (worst endpoint but the lockup latches 19.2 ps at u_dir/u_transactions.index[182]$_DFFE_PP_/D), hold 18.1 ps
   PASS flat_timing kcd slow shift: setup 4225.2 ps, hold 18.1 ps
   PASS flat_timing kcd fast func: setup 0.0 ps (worst endpoint but the lockup latches 244.4 ps at verdict0_data[0]), hold 4.4 ps
   PASS flat_timing kcd fast shift: setup 4282.9 ps, hold 4.4 ps
   (kcd_eco: the same figures in all four)
   PASS clock_tree kcd slow: clk_core insertion 571.9 to 631.7 ps, mean 602.9 ps, spread 59.8 ps across the levels at 25594 pins, limit 60 ps; kcd own 17.9 ps, kcd_vpipe own 32.3 ps, kcd_dir own 20.8 ps; 4 port lockups left out
   PASS clock_tree kcd fast: clk_core insertion 334.6 to 383.9 ps, mean 358.3 ps, spread 49.3 ps across the levels
   PASS cell_mix kcd 3_place: 10574 cells, slvt 8.2%, utilization 84.4%, 6 channels
   PASS cell_mix kcd 6_final: 12771 cells, slvt 8.0%, utilization 84.9%, 6 channels
   PASS scan-shift kcd: 25640 flops in 5 chains, lengths 6387, 6388, 6387, 6392, 86
   PASS check_chains kcd: 1648 flops in 5 chains on 6_final.odb
   PASS reset-xcheck kcd 6_final: 12 control bits known from edge 6

The bench on the final netlists of the whole engine (``make sim-netlist`` through its stamps, both revisions):

.. code-block:: text

   races base 6_final BENCH PASS   217.136 s
   3 passed, 0 failed        (workload, basic, races; 4.000 lookups a cycle, hit latency 6)
   races eco 6_final  BENCH PASS   219.460 s
   3 passed, 0 failed

The clock spread across the levels, a listed miss since release 1.0 (80.2 ps), passes at both corners, so its row
leaves ``signoff/pending``; at SS it is 0.2 ps inside the limit.

The fast view against flat timing
---------------------------------

``make handoff-hold-kcd`` and ``make handoff-hold-kcd_eco``, hold at the top's outputs through its fast view in a
parent of one instance against flat timing at FF, give the same figures in both revisions:

.. code-block:: text

   group              clock     ports    worst     best     mean   spread  view wns  flat wns  margin
   ahb_hrdata         clk_fab      32    -1.98    -2.01    -2.00     0.03     37.16     39.16    9.98
   fill_req_data      clk_core     40    -3.39    -3.42    -3.41     0.03     31.88     35.30   11.39
   req<i>_ready       clk_core      4    -3.31    -3.43    -3.39     0.12     24.73     28.15   11.31
   scan_out           clk_core      4    66.07    -3.48    13.95    69.55     30.57     33.96  -58.07
   upd_ready          clk_core      1    -3.83    -3.83    -3.83     0.00    131.03    134.86   11.83
   verdict<i>_data    clk_core    352    -2.40    -3.51    -3.37     1.11     44.13     47.55   10.40
   FAIL handoff_hold kcd fast func views: 441 outputs, least margin -58.07 ps of 8 at scan_out[1] (clk_core)

The view is 1.9 to 3.8 ps pessimistic at 440 of the 441 outputs. At ``scan_out[1]`` it reads 143.1 ps of hold
slack where flat timing gives 77.0 ps. The flat earliest path there is ``verdict_data[3][14]`` to a BUFx16f
repeater (``wire8221``) and 51.6 ps of wire to the port, with no port buffer, and the view's arc for that output is
tabled over the repeater's loads, 11.52 to 737.28 fF, where the other outputs' arcs start at 1.44 fF. The view
also gives the output pin a capacitance of 26.13 fF, the wire's (the other outputs 0.07 to 0.11 fF). The parent
adds that to its 4 fF load although the tables already hold the wire, so it reads the arc at about 30 fF: at the
table's slope of 2.8 ps/fF that accounts for most of the 66 ps. Either a port buffer at the pin, as every other output
has, or views that write an output's own pin capacitance alone would mend it; both change the top's views, and
neither was made here. The check stands failed.

The six hand-off sets (``make handoff-base-kcd`` and the same for every level and revision) were built from these
runs, each mode's SDC read back by OpenSTA without a warning.
