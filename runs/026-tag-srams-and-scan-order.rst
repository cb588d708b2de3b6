Tag SRAM islands and scan order after the tree
==============================================

Release 1.0 left each pipeline copy with a clock spread of 60.2 ps at SS and 4,504 hold buffers among its 28,723
cells, 3,195 of them on scan hops. Two causes upstream of the tree were worked on: the tag SRAMs' place, which made
the tree reach registers round an SRAM's end, and a scan order stitched before the tree, which joined flops on
different leaves. The baseline below is the partitions of release 1.0 rebuilt at commit 3ae76ad, which repeat the
release byte for byte (``6_final.v`` d8b2008f14fe for the pipeline and 2df79abf3a57 for the directory).

Tag SRAMs
---------

In release 1.0 the tag SRAMs stood in the south band 10 um inside the context SRAMs, with standard cells all round
them. Replay entries filled the 10 um strip behind the west one, and their leaf and branch nets ran round its
north end, 40 um each way on M2 and M3, which set the tree's late end (``u_replay.g_entry[8].stored[57]`` at
329.4 ps at SS on global-route parasitics, 56.4 ps of spread).

The pair now stands back to back against the north edge, so that nothing stands behind either SRAM and no leaf
cluster (20 um across) can span the pair (24.7 um with its halos). Two places were tried at the tree step and the
global route:

- In the middle of the north edge the pair cut the lookup logic in two. The valid bits' reset tree and the way
  mux's select ran round it, and global routing read -251.5 ps at SS (TNS -77,103 ps) against -29.0 ps in the
  baseline, with 10% more wire. The S2 gate's branch then spanned the pair and set the late end at 320.2 ps.
- 10 um inside the east context SRAM the lookup logic keeps its place, and global routing read +7.2 ps with 3% less
  wire than the baseline (263,585 um against 272,996 um).

The second place was kept. The tag SRAMs' read pins are at their south end (orientations R0 and MY), near the
context SRAMs' read pins and the way mux, and their address and control pins line up at the north end with the
context SRAMs' own. The write-enable fence and the ECO room sit in front of the west tag SRAM's write-enable pin.

Scan order
----------

The chains are stitched along a serpentine of placement bands after global placement, as before, and stitched
again in the tree step by clock leaf. In the pipeline 4,675 of the 5,380 hops now join two flops on one leaf, and
in the directory 3,542 of 3,910:

.. code-block:: text

   scan: chain 0, 1346 flops, 1176 of 1345 hops on one clock leaf
   scan: chain 1, 1346 flops, 1142 of 1345 hops on one clock leaf
   scan: chain 2, 1346 flops, 1138 of 1345 hops on one clock leaf
   scan: chain 3, 1346 flops, 1219 of 1345 hops on one clock leaf

Clock balance
-------------

With the leaves no longer split across an SRAM, the gated branches set the spread. The tree step brought every
gated branch within 5 ps of the free tree's mean with a delay buffer, judged on placement estimates. Once routed
the gated branches read 15 to 25 ps slower than on those estimates, and a delay buffer adds some 30 ps at SS, so
branches that were 6 to 12 ps early ended 15 to 25 ps late. The pipeline's tree step now routes globally before
balancing, gives a branch or a leaf a delay buffer only when it is more than half a buffer early, and trims what is
left by moving each leaf buffer and SRAM clock buffer a threshold-voltage flavour slower or faster (about 5 ps a
step) until its sinks lie within 4 ps of the registers' mean. An SRAM's clock now hangs on the nearest leaf that
reaches it without crossing another SRAM. The directory's tree is built as before.

Trials
------

Each trial ran the pipeline from its floorplan to the end of global routing on 8 threads (``make tree-groups`` and
``make hold-buffers`` on ``5_1_grt``, global-route parasitics, no derate). Slack is the flow's own at SS before and
after the global-route repair.

.. list-table::
   :header-rows: 1

   * - Pipeline trial
     - Setup before / after repair (ps)
     - Spread SS / FF, all pins (ps)
     - Registers only, SS (ps)
     - Hold buffers: scan / sram / functional / all
   * - release 1.0 rebuilt
     - -29.0 / +12.0
     - 56.4 / 38.8
     - 56.4
     - 3,194 / 37 / 1,272 / 4,503
   * - A: pair in the middle, scan order
     - -251.5 / -0.7
     - 48.7 / 30.9
     - 48.7
     - 456 / 66 / 1,398 / 1,920
   * - B: pair in the east, scan order
     - +7.2 / +16.5
     - 60.0 / 45.1
     - 44.8
     - 483 / 34 / 1,437 / 1,954
   * - C: B, balanced on global route, 5 ps windows
     - +16.7 / +16.7
     - 46.7 / 33.1
     - 46.7
     - 512 / 35 / 1,283 / 1,830
   * - D: C, 15 ps windows and the flavour trim
     - -24.0 / +14.6
     - 30.3 / 31.8
     - 27.2
     - 524 / 35 / 1,289 / 1,848

In trial B a context SRAM's clock hung on a leaf 45 um away across the tag SRAMs and came 356.3 ps, 40 ps after the
registers. Trial D was kept. Its late end is the east context SRAM's clock (329.9 ps at SS), 21 ps after the
registers' mean, and its registers span 299.6 to 326.8 ps.

The directory with the new scan order alone, at global route: 819 hold buffers (216 on scan hops, 26 at SRAM inputs,
577 functional) against 1,902 (1,298, 26, 578), and a spread of 36.6 ps at SS against 35.7.

The top's own tree
------------------

The top was built to its tree step on the partitions' trial views (trial D's pipeline and the directory's trial
build), in a folder of its own, with its own flops stitched again by leaf (2,312 of 2,571 core hops and 78 of 85
fabric hops on one leaf) and a trim of its leaves toward the partitions' mean. The tree step's own lines trace the
spread of the top's registers to the balance of its regions against the partitions' clock pins:

.. code-block:: text

   cts: 171 delay buffers on placement, group means span 23.8 ps at SS and 31.8 ps at FF
   cts: 45 delay buffers on global, group means span 45.5 ps at SS and 25.6 ps at FF
   cts: trim pass 0, partitions' mean 622.3 ps, 223 leaves from 11.5 to +38.7 ps, 223 moved a flavour
   cts: trim pass 1, partitions' mean 622.3 ps, 223 leaves from 7.0 to +33.9 ps, 0 moved a flavour

Before any balance the top's 35 regions reach their registers at 339 to 536 ps at SS, and the partitions' registers
at 474 ps (directory) and 576 to 578 ps (pipelines), so every region is brought to the partitions' level by a chain
of delay buffers of some 30 ps each. The chains chosen on placement estimates left the regions at 587 to 637 ps once
routed globally. The balance on global-route parasitics can only add buffers, and its target is the latest group,
so it delayed the partitions' branches and the early regions, and the regions overshot to 635 to 660 ps against the
partitions' 614 to 631 ps. Every leaf of the top's registers then lay 7 to 39 ps after the partitions' mean, and the
trim could move each only one flavour faster. The cause is the coarse step and the one-way target of the balance,
the same as in the pipeline's tree. A second tree step aimed both balances at the latest partition with a window
of half a delay buffer, and stopped the balance on placement estimates 20 ps short. It was worse, and it is not
part of the flow:

.. code-block:: text

   cts: 142 delay buffers on placement, group means span 33.2 ps at SS and 45.1 ps at FF
   cts: 12 delay buffers on global, group means span 56.0 ps at SS and 42.1 ps at FF
   cts: trim pass 2, partitions' mean 588.1 ps, 223 leaves from -6.9 to +23.2 ps, 21 moved a flavour

Stopped short on placement estimates, regions landed on both sides of the partitions once routed, and a window of
half a buffer left them there. A finer step than a whole delay buffer is needed for the last 30 ps.

The finer step is a flavour: the cells of a group's own branch (its head, a region's feed buffers and the delay
buffers ahead of the head) share one layout across SLVT, LVT and RVT, so a swap keeps the routes, and one step moves
a group 6 to 12 ps at SS and 3 to 5 ps at FF. After the balance on global-route parasitics the tree step now tunes
every group toward the partitions' mean, one cell a pass, in either direction, and leaves a group whose FF mean
would pass a guard. With a guard of 15 ps the group means spanned 23.1 ps at SS: five central regions (0, 2, 7, 12
and 18) lay 11 to 20 ps late at SS and as early at FF, since their delay is mostly cells, which scale more with the
corner than the partitions' trees. SS binds the spread across the levels (80.2 ps at SS, 54.8 at FF in release
1.0), so the guard is 25 ps, and the third tree step, on the same placement and views, gave:

.. code-block:: text

   cts: 45 delay buffers on global, group means span 45.5 ps at SS and 25.6 ps at FF
   cts: tune pass 0, partitions' mean 622.3 ps SS 351.6 ps FF, group means span 45.5 ps SS 25.6 ps FF, 31 cells stepped a flavour
   cts: tune pass 4, partitions' mean 624.9 ps SS 352.5 ps FF, group means span 20.8 ps SS 28.3 ps FF, 15 cells stepped a flavour
   cts: tune pass 8, partitions' mean 624.9 ps SS 352.5 ps FF, group means span 7.3 ps SS 28.3 ps FF, 0 cells stepped a flavour
   cts: trim pass 0, partitions' mean 624.9 ps, 223 leaves from -3.6 to +7.8 ps, 42 moved a flavour
   cts: trim pass 2, partitions' mean 624.9 ps, 223 leaves from -3.6 to +4.0 ps, 1 moved a flavour

The own leaves' means now lie within 7.6 ps of each other at SS, against 7 to 39 ps after the partitions' mean
before, and the trim moves 43 leaves where it moved all 223. The spread of the top's own registers and across the
levels on the final databases is in "Trial sign-off" below.

Route stage
-----------

The pipeline of trial D routed clean in its detailed route stage. Its route stage, which mends the last misses on
extracted wires and routes the touched nets again, stopped ten minutes into the detailed route:

.. code-block:: text

   route: 11 nets routed again
   [ERROR DRT-1231] Pin u_replay.g_entry\[1\].stored\[38\]$_DFF_P_/SE does not have access point

The router names the pin only in its messages, so the stage now keeps them while it routes and, on this error,
takes up that pin's net and routes again (``route: 1 nets without pin access routed again: net360``, the net of
the scan enable). The second route then ended after its 40 iterations with 377 violations, 376 of them M1 and M2
spacing between the clock tree's root nets and the rails, which sign-off would fail. A third try locked every cell
that the repair left as it was while it legalized, so that only new and resized cells moved. Its first iteration
already showed 483 violations, 118 M1 and 260 M2 spacing among them, and it stopped on the same pin in its second
iteration, so neither the moved cells nor a moved neighbour were the cause: the three new buffers of that run had
moved 0.6 um in all, and the flop's neighbours were the same as after the detailed route.

The router reads wires back from the database without their taper, so it holds the pin vias of the root nets, whose
non-default rule doubles their spacing, to that spacing against the rails. The top's repair rounds and the ECO
already took the rule off the nets that keep their wires for the route and put it back after it; the route stage
did not. The three now share one procedure. With it the same repair (three buffers on six slew nets) routed clean:

.. code-block:: text

   route: 100 routed nets keep default rules for the route
   [INFO DRT-0199]   Number of violations = 98.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 detailed-route markers

The pin-access stop did not come again, as the router no longer rips up nets to mend the false markers.

Dont-use cells in release 1.0
-----------------------------

The route stage's slew repair on extracted wires sized a driver up to the next size of its family whatever the
repairs' dont-use list said, and in release 1.0 it made the top's two core lockup latches DLLx2 (run record
"Release build"). It now skips a size on the list and buffers the net instead. ``make cell-kinds`` lists the cells
of the list in each final database, apart from fillers. On the partitions of release 1.0, rebuilt byte for byte,
only cells placed on purpose are on it: the clock gates that synthesis inserts and the hold repair's delay cells,
for which the repair lifts the list.

.. code-block:: text

   cell_kinds:   dont-use list ICGx1_ASAP7_75t_R          31 on purpose     (kcd_vpipe)
   cell_kinds:   dont-use list HB4xp67_ASAP7_75t_R      3896 on purpose
   cell_kinds:   dont-use list ICGx1_ASAP7_75t_R           9 on purpose     (kcd_dir)
   cell_kinds:   dont-use list HB4xp67_ASAP7_75t_R      1667 on purpose

The top of release 1.0 was not rebuilt here. Its record names the two DLLx2 latches, ``u_core_lockup0`` and
``u_core_lockup1``, which the route stage made and no later stage changed, so its final database holds them.

Trial sign-off
--------------

Each level was then built through a whole sign-off run in a trial folder, at commit 159b7fe for the flow
(``signoff run`` with 3 jobs on 3 cores). The partitions' earlier stages came from the trial builds above, whose
inputs the later commits change only by adding the shared route procedure, which is first used in the route stage;
both partitions ran their route stage again with it. The pipeline's route stage added three buffers on six slew
nets and routed them clean; the directory's added one buffer and one hold buffer and routed 42 nets clean.

The pipeline and the directory pass every check of sign-off but the record of release 1.0's figures, which
``scripts/record/record.py`` then wrote into ``runs/signoff.csv`` (commit 0738922); the directory's second run
passed the record too. Figures from those runs and from the project's scripts on their final databases
(``make tree-groups-<level>``, ``make hold-buffers-<level>``, ``make cell-kinds``), against release 1.0 rebuilt at
commit 3ae76ad:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pipeline 1.0
     - Pipeline trial
     - Directory 1.0
     - Directory trial
   * - Clock spread of the registers, SS / FF (all pins with SRAMs)
     - 60.1 / 43.5 ps (60.1 / 43.5)
     - 28.3 / 17.1 ps (33.1 / 27.3)
     - 36.4 / 22.7 ps (36.4 / 22.7)
     - 37.8 / 23.6 ps (37.8 / 23.6)
   * - Hold buffers: scan hops / SRAM inputs / functional / all
     - 3,195 / 37 / 1,272 / 4,504
     - 524 / 35 / 1,289 / 1,848
     - 1,298 / 26 / 581 / 1,905
     - 216 / 26 / 578 / 820
   * - Cells: logic and registers / hold / timing and port buffers / clock tree / taps / all
     - 19,711 / 4,504 / 1,452 / 1,084 / 1,972 / 28,723
     - 19,711 / 1,848 / 1,503 / 975 / 1,622 / 25,659
     - 26,997 / 1,905 / 3,350 / 519 / 2,043 / 34,814
     - 26,997 / 820 / 3,356 / 519 / 2,043 / 33,735
   * - Cell area (sign-off)
     - 4,279.8 um2
     - 4,015.0 um2
     - 4,300.3 um2
     - 4,190.8 um2
   * - Power (sign-off)
     - 27.23 mW
     - 27.22 mW
     - 26.32 mW
     - 26.33 mW
   * - Wire (sign-off)
     - 221,886 um
     - 213,262 um
     - 278,710 um
     - 280,480 um
   * - Setup at SS / hold (sign-off)
     - +18.9 / +5.1 ps
     - +26.2 / +5.0 ps
     - +10.8 / +0.1 ps
     - +12.3 / +1.0 ps

The ECO revision, the same script and patch on the trial's base database, added 31 cells (of 200) and removed 26,
routed 55 nets again with no marker and moved no net outside the ECO. Its whole sign-off run passed every check but
two. The record failed on release 1.0's figures and was rewritten from the run. The frozen placement failed on one
cell:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 97 s
           fail placement: 1 changes: wire2147 (removed)

The new base has a repair buffer, ``wire2147`` (BUFx16f), outside the write-enable module, which drove only the
module's repair buffer ``u_tag_we/load_slew2146`` in front of the gates that the ECO replaces. The ECO's sweep of
gates left without loads took both. The frozen check's exceptions now name that cell with the reason, and the
frozen check alone then passed (``signoff run --only frozen``). The ECO revision keeps setup at +27.0 ps and hold at
+5.1 ps.

In the trial folder, two make runs given too few ``-o`` files rebuilt earlier stages of the partitions, since their
hashes include the shared procedure file, and each was stopped before a route stage: the ECO's run rebuilt the
pipeline's floorplan and placement, before the floorplan check and the cell mix below read them, and the run for
the top's checks rebuilt the directory's floorplan to tree step and the pipeline's tree step, after the checks
below. The partitions' tree, route, final and view files that the later stages, the sign-off runs and the checks
on ``4_cts`` read come from the first build.

The project's own checks of the release pass on the partitions' trial databases: chain check and scan shift on
``4_cts`` and ``6_final``, the four-state reset simulation on ``1_synth`` and ``6_final``, the floorplan check on
the placed databases, cell mix on ``3_place`` and ``6_final``, the ECO's power grid, and the clock-tree check:

.. code-block:: text

   PASS clock_tree kcd_vpipe slow: clk_core insertion 278.4 to 311.4 ps, mean 291.7 ps, spread 33.1 ps across the levels at 5388 pins, limit 60 ps; kcd_vpipe own 33.1 ps; 0 port lockups left out
   PASS clock_tree kcd_vpipe fast: clk_core insertion 164.5 to 191.8 ps, mean 172.0 ps, spread 27.3 ps across the levels at 5388 pins, limit 60 ps; kcd_vpipe own 27.3 ps; 0 port lockups left out
   PASS clock_tree kcd_dir slow: clk_core insertion 261.6 to 299.4 ps, mean 278.4 ps, spread 37.8 ps across the levels at 3918 pins, limit 60 ps; kcd_dir own 37.8 ps; 0 port lockups left out
   PASS clock_tree kcd_dir fast: clk_core insertion 155.5 to 179.1 ps, mean 165.5 ps, spread 23.6 ps across the levels at 3918 pins, limit 60 ps; kcd_dir own 23.6 ps; 0 port lockups left out

The pipeline's SRAM clock pins come last at FF (the east tag SRAM at 191.8 ps, 10 ps after the latest register),
so its spread over all pins is 27.3 ps there against 17.1 ps over the registers.

Power fell by 0.06% in the pipeline for 2,656 fewer hold buffers: the delay cells that left are the smallest of the
kit, and the clock tree, the SRAMs and the registers carry the power. The pipeline's functional hold buffers rose by
17 rather than fell. ``make hold-buffers-<level>`` now splits them by where their edge starts: 847 of the
pipeline's 1,289 (843 of 1,272 in release 1.0) start at an input port, mostly ``req_data`` and ``ret_data``, whose
minimum input delays of 5 and 15 ps are the specification's port budgets and do not follow the tree; 442 start at
a cell (429 in release 1.0). The directory's are 221 and 357 (222 and 359). The register-to-register ones did not
fall with the spread, so they are set by short paths between registers at FF rather than by the skew. The hold slack of the pipeline is 0.15 ps lower (at ``scan_in[3]``, a port budget path), and
some port slacks moved by a few picoseconds either way with the clock arrival of the port registers: the pipeline's
``verdict_data`` output hold at FF fell from 40.9 to 36.8 ps and its ``req_ready`` output setup at SS from 191.2
to 187.7 ps. No constraint, budget or repair margin was changed. Slacks of the ``func`` mode, from the slack check
of the trial runs and of ``signoff run --only slack`` on release 1.0 rebuilt (``scripts/record/slack_table.py``):

Pipeline:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (ps)
     - After (ps)
     - Change (ps)
     - Worst path after
   * - setup SS
     - +18.9
     - +26.2
     - +7.3
     - ``done_ready to u_fill.victim_valid[5]$_SDFFCE_PP0P_/D``
   * - setup TT
     - +119.2
     - +131.5
     - +12.3
     - ``req_data[140] to u_ingress.s0_data[140]$_DFF_P_/D``
   * - setup FF
     - +169.7
     - +177.4
     - +7.7
     - ``req_data[140] to u_ingress.s0_data[140]$_DFF_P_/D``
   * - output_setup SS
     - +191.2
     - +187.7
     - -3.4
     - ``u_ingress.req_ready$_SDFF_PN0_/QN to req_ready``
   * - output_setup TT
     - +245.1
     - +244.8
     - -0.3
     - ``u_ingress.req_ready$_SDFF_PN0_/QN to req_ready``
   * - output_setup FF
     - +275.3
     - +279.9
     - +4.6
     - ``u_ingress.req_ready$_SDFF_PN0_/QN to req_ready``
   * - hold SS
     - +8.6
     - +5.0
     - -3.6
     - ``scan_in[3] to u_check.s3_limit[31]$_DFF_P_/SI``
   * - hold TT
     - +9.6
     - +7.4
     - -2.2
     - ``u_ingress.s0_data[75]$_DFF_P_/QN to u_ingress.g_skid[2].stored[65]$_DFF_P_/SI``
   * - hold FF
     - +5.1
     - +5.0
     - -0.1
     - ``u_lookup.s2_request[167]$_DFF_P_/QN to u_replay.g_entry[8].stored[168]$_DFF_P_/SI``
   * - output_hold SS
     - +89.6
     - +87.8
     - -1.9
     - ``u_check.verdict_data[50]$_DFF_P_/QN to verdict_data[50]``
   * - output_hold TT
     - +59.4
     - +55.1
     - -4.3
     - ``u_check.verdict_data[50]$_DFF_P_/QN to verdict_data[50]``
   * - output_hold FF
     - +40.9
     - +36.8
     - -4.1
     - ``u_check.verdict_data[50]$_DFF_P_/QN to verdict_data[50]``

Directory:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (ps)
     - After (ps)
     - Change (ps)
     - Worst path after
   * - setup SS
     - +10.8
     - +12.3
     - +1.5
     - ``gen_miss[0].u_miss.key[1]$_DFFE_PP_/QN to gen_bank[3].u_bank.d1_index_q[10]$_DFFE_PP_/D``
   * - setup TT
     - +154.1
     - +139.3
     - -14.8
     - ``rst_core_n to u_transactions.inv_pointer_q[9]$_SDFFE_PN0P_/D``
   * - setup FF
     - +221.1
     - +206.2
     - -14.9
     - ``rst_core_n to u_transactions.inv_pointer_q[9]$_SDFFE_PN0P_/D``
   * - output_setup SS
     - +162.6
     - +172.9
     - +10.3
     - ``u_transactions.inv_way[0]$_DFFE_PP_/QN to inv_way[0]``
   * - output_setup TT
     - +249.7
     - +255.7
     - +6.0
     - ``u_transactions.inv_way[0]$_DFFE_PP_/QN to inv_way[0]``
   * - output_setup FF
     - +294.4
     - +299.6
     - +5.2
     - ``u_transactions.inv_way[0]$_DFFE_PP_/QN to inv_way[0]``
   * - hold SS
     - +3.8
     - +1.0
     - -2.8
     - ``upd_data[135] to u_update.update_context[95]$_DFF_P_/D``
   * - hold TT
     - +2.7
     - +4.3
     - +1.6
     - ``upd_data[135] to u_update.update_context[95]$_DFF_P_/D``
   * - hold FF
     - +0.1
     - +3.1
     - +3.0
     - ``upd_data[135] to u_update.update_context[95]$_DFF_P_/D``
   * - output_hold SS
     - +90.3
     - +93.9
     - +3.5
     - ``u_transactions.inv_valid[3]$_SDFF_PN0_/QN to inv_valid[3]``
   * - output_hold TT
     - +62.5
     - +63.2
     - +0.7
     - ``u_transactions.inv_valid[3]$_SDFF_PN0_/QN to inv_valid[3]``
   * - output_hold FF
     - +43.8
     - +43.6
     - -0.2
     - ``u_transactions.inv_valid[3]$_SDFF_PN0_/QN to inv_valid[3]``


The top's trial build
---------------------

The top was built from its synthesis on the partitions' trial views, with the flow of commit bdd7b98 (the tune on
extracted parasitics in its route stage included), on 8 threads and its ECO stage on 12. Its tree step and its
route stage tuned the groups as on the trial tree step:

.. code-block:: text

   cts: 31 delay buffers on global, group means span 47.1 ps at SS and 25.5 ps at FF
   cts: tune pass 9, partitions' mean 610.2 ps SS 345.1 ps FF, group means span 6.7 ps SS 27.1 ps FF, 0 cells stepped a flavour
   cts: trim pass 2, partitions' mean 610.2 ps, 224 leaves from -4.6 to +4.0 ps, 2 moved a flavour
   cts: 27 delay buffers on extracted, group means span 25.6 ps at SS and 31.4 ps at FF
   cts: tune pass 4 on extracted, partitions' mean 607.0 ps SS 342.1 ps FF, group means span 8.3 ps SS 26.4 ps FF, 0 cells stepped a flavour

On extracted wires the single-register regions came up to 25.6 ps apart again after the delay buffers, and the tune
brought them to 8.3 ps. The flow's figures at the end of each stage (slack in ps, setup at SS and hold at FF):

.. code-block:: text

   4_cts:      cells 17565 slow wns -10.3 tns -10.3 hold 11.5, fast wns 0.0 hold 9.4
   5_1_grt:    cells 18277 slow wns -16.3 tns -16.3 hold 16.5, fast wns 0.0 hold 7.0
   5_2_droute: cells 18277 slow wns -35.6 tns -60.5 hold 12.5, fast wns 0.0 hold -2.4

Global routing had no overflow and took 83 minutes, against 127 in release 1.0, whose top read -196.4 ps at the end
of it. The route stage mended 45 slew misses and routed clean. The first check of the ECO stage found 4 setup misses
(worst -75.0 ps), 1 hold miss (-0.15 ps) and 35 slew misses, through the views and flat alike, on the paths that
bound release 1.0's top too (``u_fill_return.ret_data`` registers and the ``verdict2_data`` outputs). Its first
repair round took 24 minutes, and the second check left none:

.. code-block:: text

   fix: base views: worst setup 0.00 ps, hold 5.33 ps; {near slew} 2
   fix: flat kcd func fast: worst setup 0.00 ps, hold 4.41 ps; no miss or near miss
   fix: flat kcd func slow: worst setup 0.00 ps, hold 11.56 ps; no miss or near miss
   fix: round 1: 0 misses, 4 misses and near misses in all checks (132 s)

The ECO stage's second round left no miss or near miss in any check, and the final database and views followed
(``6_final`` 45 minutes after the route stage). The project's checks on the top's final database:

.. code-block:: text

   PASS clock_tree kcd slow: clk_core insertion 572.2 to 621.8 ps, mean 598.5 ps, spread 49.6 ps across the levels at 28065 pins, limit 60 ps; kcd own 15.9 ps, kcd_vpipe own 33.1 ps, kcd_dir own 38.1 ps; 4 port lockups left out
   PASS clock_tree kcd fast: clk_core insertion 340.8 to 380.0 ps, mean 356.7 ps, spread 39.2 ps across the levels at 28065 pins, limit 60 ps; kcd own 23.1 ps, kcd_vpipe own 27.2 ps, kcd_dir own 23.7 ps; 4 port lockups left out
   PASS flat_timing kcd slow func: setup 0.0 ps (tns 0.0 ps; worst endpoint but the lockup latches 12.3 ps at u_dir/gen_bank[3].u_bank.d1_index_q[10]$_DFFE_PP_/D), hold 11.6 ps
   PASS flat_timing kcd slow shift: setup 4235.0 ps (tns 0.0 ps; worst endpoint but the lockup latches 4515.5 ps at u_fill_return.ret_data[39]$_DFF_P_/SI), hold 11.6 ps
   PASS scan-shift kcd: 28111 flops in 5 chains, lengths 7005, 7007, 7006, 7007, 86      (6_final, and the same on 4_cts)
   PASS check_chains kcd: 2661 flops in 5 chains on 4_cts.odb                             (and on 6_final.odb)
   PASS reset-xcheck kcd 6_final: 12 control bits known from edge 6                        (and on 1_synth)
   PASS cell_mix kcd 6_final: 18488 cells, slvt 4.2%, utilization 88.6%, 6 channels

The top's final database holds 25,200 cells against 25,714 in release 1.0: 10,583 logic and registers, 2,305 hold
buffers (2,489), 4,801 timing and port buffers (5,074), 799 clock tree (855) and 6,712 taps and end caps. Its hold
buffers by kind: 103 on scan hops, 97 at partition inputs, 2,105 functional (547 from input ports, 1,558 from
cells). Of the dont-use list it holds only cells placed on purpose: 24 DLLx1 lockup latches and 474 hold delay
cells; the two DLLx2 of release 1.0 are gone.

The spread across the levels is 49.6 ps at SS and 39.2 ps at FF, against 80.2 and 54.8 ps in release 1.0 and the
project's limit of 60 ps; the top's own registers span 15.9 ps at SS against 46.6 ps.

The top's whole sign-off run passed every check but two. Its record failed on release 1.0's figures, power among
them (14.8 mW against 150.0). The levels check failed because the partitions' trial runs, written to folders of
their own and failing their record of release 1.0, were no run under ``build/signoff`` that says PASS; without
them the top's power counts only its own cells. The partitions' runs were made again where the top looks for them,
with their new record rows, and both gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS kcd_vpipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kcd_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO pipeline's second run failed only its record: ``record.py`` had written only its list of common figures,
so the ECO's own ``eco_cells`` row was dropped (``fail listed: 1 figures are not in runs/signoff.csv``). It now
keeps a level's own figures too, and the row is back.

The top's second run, with the partitions' passing runs in place, passed every check but its record of release
1.0's figures, which ``record.py`` then wrote: cell area 2,920.8 um2 (3,026.6), wire 578,819 um (606,857), power
150.02 mW (149.96), setup 0.0 ps with the lockup latches borrowing (the flat worst endpoint but the latches +12.3
ps), hold +5.3 ps (+6.1). The ECO pipeline's third run, with its restored row, gave SIGNOFF PASS (30 checks). The
top's ECO revision's run, made before that, passed every check but the levels check and its record; it is to be
run again.

Pictures
--------

The pipeline of release 1.0, the pipeline and the directory of their trial builds, drawn by ``make
layout-view-<partition>``: cells coloured by unit, clock leaves in yellow from each leaf buffer to its registers.
The replay entries (cyan) fill the strip behind the west tag SRAM of release 1.0. In the trial the tag SRAMs stand
against the north edge with the lookup logic (green) to their west; the close-up draws the 21 leaves whose registers
lie beside them, most of them the fill unit's (magenta) in the channels on either side.

.. image:: img/kcd_vpipe_1_0.png

.. image:: img/kcd_vpipe.png

.. image:: img/kcd_vpipe_srams.png

.. image:: img/kcd_dir.png
