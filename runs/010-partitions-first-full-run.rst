First full run of the partitions
================================

Both partitions were taken from the RTL of commit 67895b7 (the eviction bit on invalidations) through synthesis,
floorplan, scan, placement, clock tree, global and detailed routing, repair on extracted parasitics, fill and GDS,
with the floorplans of the run records "Global route of the directory under its north banks" and "Global route of
the pipeline and the context SRAM walls". Each stage ran on 4 threads. The directory's outline is now 66.096 x
203.040 um, so that its column ends about 12 um short of the top's north and south edges.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``kcd_vpipe`` slow WNS / fast hold (ps)
     - ``kcd_dir`` slow WNS / fast hold (ps)
   * - floorplan, scan flops swapped
     - +232.9 / -14.9
     - +293.0 / -12.0
   * - placement
     - +48.3 / +10.0
     - +42.8 / +9.6
   * - clock tree and repair
     - +12.6 / +4.9
     - +14.1 / +5.0
   * - global route and repair (0 overflow both)
     - +10.9 / +9.6
     - +10.7 / +7.7
   * - detailed route, extracted (0 violations both)
     - +21.2 / +4.1
     - -14.1 / -5.0
   * - repair on extracted parasitics, final
     - +21.2 / +4.1 (nothing to repair)
     - -5.0 / +3.8 (85 nets routed again)

The pipeline's detailed route took 60 minutes (3 h 47 min of CPU). Its repair step found nothing to mend, yet the
detailed router, started again on the routed block, visited the whole block and stopped with DRT-1231 (a scan input
without an access point) on a net that no repair had touched. The repair step now skips the router when no net
changed. The directory's repair mended 85 nets and routed them again without error.

The flow's stages of this run were started before the global routing script took in the top's steps (the M5
blockage over partitions and the top's layer adjustments), which change nothing for a partition. The later steps
were run with ``make -o`` on the partitions' detailed-route databases, so that the new script content did not send
them back to routing.

Sign-off
--------

``signoff run`` was run whole on both partitions, once on the RTL of the layout and once after the assertions were
qualified by a reset of four cycles (commit 66281e3). The second run's verdicts:

.. code-block:: text

   kcd_vpipe
   FAIL  electrical   slew: 1 pin over at every corner, _36921_/A 0.4321 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.021493 hold_slack_ns=0.00408 power_mw=27.235 bench_lookups_per_cycle=4
            bench_hit_latency_cycles=6

   kcd_dir
   FAIL  electrical   slew: 1 pin over at SS and TT, 14 at FF, output5087/A 0.3528 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.005048 ns, d2_bypass_q to u_transactions.send_q[24]; 2 of 8133 endpoints
   FAIL  clocks       slew/TT: 79.96 ps (at most 60) at 6 of 3914 register clock pins
   figures: setup_slack_ns=-0.005048 hold_slack_ns=0.003807 power_mw=26.18

The first run failed gatesim on every run from random and all-ones starts: the RTL assertions of the other level's
partitions fired in the cycles before the first reset, when the synchronized reset can pulse from the unknown state
of the synchronizer. Each assertion now holds only after a reset of four cycles. The qualifying flags drive nothing,
so synthesis removes them, but the netlists of a new synthesis differ in their names and ABC's structure from those
of this layout. The layout is proved equal to the new RTL by sign-off's rtl and equiv checks.

The first run's mutants were 24 of 30 at each partition (85% needed), drawn over the partition's own modules. The
bench cases added after it (commit 81de42d) catch 28 of 30 and 19 of 20 in control at the pipeline and 26 of 30
and 18 of 20 at the directory, on the same draw (``signoff run --only mutants``). Its
structure check listed constant and unread ports (the top slot bit of a miss, the top status bit of a verdict and of
an answer, the variant bits of an update's key, and ``test_mode``), which are now exceptions with their reasons.

Repair round
------------

The repair on extracted parasitics then also mended slew (commit b52430c) and was run again on both partitions.
In the pipeline it found nothing, since its own estimate uses wire-load models for the pin that sign-off reads at
0.432 ns (EST-0027), and the database came out unchanged. In the directory it put 2 buffers on the slow nets and 8
hold buffers, and 99 nets were routed again. The directory's third sign-off run (``signoff run --record``):

.. code-block:: text

   FAIL  electrical   only the pending row, under which nothing fails now
   FAIL  slack        setup/func/SS: -0.005754 ns, d2_bypass_q to u_transactions.index[40]; 10 of 8133 endpoints
   FAIL  clocks       slew/TT: 79.975 ps (at most 60) at 6 of 3914 register clock pins
   PASS  gatesim, mutants, drc, lvs, ir and the other groups
   SIGNOFF FAIL kcd_dir (not signed off): 24 passed; failed: electrical; open: slack, clocks

.. list-table::
   :header-rows: 1

   * - ``kcd_dir``
     - Before the repair round
     - After
   * - slew pins over 0.32 ns (SS / FF)
     - 1 / 14
     - 0 / 0
   * - setup at SS
     - -5.0 ps, 2 endpoints
     - -5.8 ps, 10 endpoints
   * - hold at FF
     - +3.8 ps
     - +3.2 ps

The pipeline's third sign-off run, on the bench of commit 81de42d, ends open with only its pending slew pin:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN kcd_vpipe (not signed off): 26 passed; open: electrical

The directory's pending row for the slew is removed. The setup miss sits on the bank's bypass register, whose fan-out grew
with the added buffers, and needs a fix there rather than another round.

Project checks on the final netlists
------------------------------------

.. code-block:: text

   PASS scan-shift kcd_vpipe: 5384 flops in 4 chains, lengths 1346, 1346, 1346, 1346
   PASS reset-xcheck kcd_vpipe 6_final: 10 control bits known from edge 1
   PASS scan-shift kcd_dir: 3914 flops in 4 chains, lengths 978, 979, 978, 979
   PASS reset-xcheck kcd_dir 6_final: 20 control bits known from edge 1
   PASS cell_mix kcd_vpipe 6_final: 26717 cells, slvt 12.5%, utilization 57.1%
   PASS cell_mix kcd_dir 6_final: 32239 cells, slvt 13.3%, utilization 55.4%
   PASS clock_tree kcd_vpipe slow: insertion 228.9 to 287.6 ps, mean 275.1 ps, skew 58.7 ps at 5388 pins
   PASS clock_tree kcd_dir slow: insertion 239.2 to 273.8 ps, mean 252.5 ps, skew 34.7 ps at 3918 pins

The project's floorplan check, run on the placed pipeline after the routing, fails on this layout:

.. code-block:: text

   FAIL check_floorplan kcd_vpipe: macros: u_context_ram0.u_ram faces u_tag_ram0.u_ram
   FAIL check_floorplan kcd_vpipe: macros: u_context_ram1.u_ram faces u_tag_ram1.u_ram

The tag SRAMs stood 4 um inside the context SRAMs, where the check wants 8 um of open core in front of every SRAM
pin. The floorplan now places them 10 um inside. The routed pipeline of this pass, its views and the top built on
them keep the 4 um gap until the pipeline is routed again.

Left open: the slew misses of both partitions and the directory's setup and clock-slew misses need a repair round
on the routed databases; the pipeline's clock skew of 58.7 ps lies just under the project's own limit of 60 ps.
