First full run of the top
=========================

The top was taken from the clock tree of run record "Top clock tree by regions and two trunks" through detailed
routing, repair on extracted parasitics, fill and the GDS with the partitions' own, on 8 threads, with the
partitions' final databases and views of run record "First full run of the partitions" held as they were. The
whole sign-off run covers both modes. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS (ps)
     - Slow TNS (ps)
     - Fast hold (ps)
     - DRC
   * - global route and repair
     - -77.8
     - -460.6
     - +5.1
     -
   * - detailed route, extracted
     - -54.3
     - -499.9
     - -3.6
     - 0
   * - repair on extracted parasitics, touched nets routed again
     - -15.8
     - -33.7
     - +2.8
     - 0
   * - sign-off
     - -9.7
     - -13.6
     - +6.4
     - 657 (M6.W.2)

.. code-block:: text

   6_final: cells 248146 flops 2661 slvt 2.7% std_area 9594.7 macro_area 70034.4 utilization 96.6%
   fail setup/func/SS: -0.009732 ns (at least 0), req1_data[99] to u_vpipe1/req_data[99]; 3 of 7295 endpoints miss
   fail slew/func/SS: 16 pins over; worst u_vpipe3/req_data[68] 0.4494 ns (at most 0.32)
   fail port_skew/func/SS/clk_core: 0.085099 ns (at most 0.05555), req_ready_copy[2]$_SDFF_PN0_/CLK at 0.4659
   fail drop/VDD: 4.603 % (at most 2), 32.2 mV at u_dir (185.064, 113.376)
   fail rule/M6.W.2: 657 of 'Max. vertical width of M6 : 640nm' at (181.31, 223.70) in kcd ...

The cell count includes fill. Lock, size, structure, design, bench, coverage, mutants, gatesim, crossings, macros,
grid, routing, LVS, power (149.1 mW with the partitions at their own runs' power), parasitics, corners, sdc,
constrained and exceptions pass. The misses are listed in ``signoff/pending``:

- Setup and slew on the requests to the east pipelines. Their nets cross the west pipeline and the directory on
  M6 and M7, and the global router takes them up to twice their length. The repair on extracted parasitics judges
  slew on wire-load estimates and left 16 pins over the limit.
- Port skew at three of the west edge's request-ready copies, which hang on one-register trees fed across the
  west pipelines. They were balanced on global-route parasitics and come 85 ps early on extracted ones.
- The static drop of 4.6% at the directory's centre, with the top fed every 40 um along its M9 straps. Where the
  drop builds up was not traced.
- M6.W.2 at the top grid's via stacks. The connection from the M8 straps down through M6 puts ten cuts in a row,
  so each M6 pad is 756 nm tall against 640 nm. Fewer cut rows in that connection need the grid, and so the top,
  to be built again.
- The partitions' scan inputs, which the top's chains rewire after synthesis, differ in equiv and rtl, since
  ``[[inserted]]`` takes only the top's own ports (a ``tool:`` row). The scan-shift check stands in for them.
- levels, since both partitions' own runs are open.

The first sign-off run also failed structure and crossings for want of entries (lockup latches, reserved inputs,
the clock-domain crossings and three answer status bits that the directory ties low), LVS because the GDS stream
read the partitions' LEFs by a path relative to the DEF and put both mirrored pipelines at the wrong origin, and rtl
because synthesis recodes the answer queue's read pointer into six flops without names. Each is mended in the
configuration or the stream step, and the second run passes those groups, rtl aside from the partitions' scan
inputs.

Project checks on the final netlists
------------------------------------

.. code-block:: text

   PASS scan-shift kcd: 28111 flops in 5 chains, lengths 7005, 7007, 7006, 7007, 86
   PASS reset-xcheck kcd 1_synth: 12 control bits known from edge 6
   PASS reset-xcheck kcd 6_final: 12 control bits known from edge 6
   FAIL flat_timing kcd slow: setup -180.6 ps (tns -38361.7 ps), hold 17.8 ps
   FAIL flat_timing kcd fast: setup 69.0 ps (tns 0.0 ps), hold -3.0 ps
   FAIL clock_tree kcd slow: clk_core insertion 470.7 to 622.4 ps, mean 595.1 ps, skew 151.7 ps at 28065 pins, limit 60 ps
   FAIL clock_tree kcd fast: clk_core insertion 282.0 to 383.7 ps, mean 361.2 ps, skew 101.7 ps at 28065 pins, limit 60 ps
   PASS cell_mix kcd 6_final: 17262 cells, slvt 4.5%, utilization 88.6%, 6 channels

Flat timing misses setup on the same requests, by far more than sign-off's -9.7 ps. About 75 ps of the difference
is the port budgets' reference. ``at_mean_arrival`` takes the mean clock arrival of every register that the
analysis sees, 626 ps flat against 551 ps with the partitions as views. The rest is inside the pipeline, where
the partition's own hold repair put three delay cells on each request input (318 ps for the first, an
``HB4xp67`` driven by the top's slow edge). The same reference makes the flat hold miss of 3.0 ps at the
``req3_ready`` port. Insertion across the levels spreads over 152 ps, of which the top's own registers take 140 ps
(470.7 to 610.8 ps, mean 557.2 ps) and the partitions 35 to 59 ps each:

.. code-block:: text

   sinks        pins   min ps  mean ps   max ps  skew ps
   kcd          2595    470.7    557.2    610.8    140.2
   u_dir        3918    573.2    586.7    608.5     35.4
   u_vpipe0     5388    546.3    592.5    605.0     58.7
   u_vpipe1     5388    563.6    609.9    622.4     58.7

The cell-mix figures count the top's own cells without fill, and its utilization counts the partitions as macros. Not run: a repair round on the routed top for the slew, setup and port-skew misses, and a
rebuild of the top's grid for M6.W.2.
