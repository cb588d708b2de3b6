Clock trunk, routing and layout of the top
==========================================

The top's stages after placement were run with a clock-tree script of its own (``flow/kcd/cts.tcl``), since the
partitions' script hangs SRAM clock pins on the register tree, and with routing and finishing steps that have since
joined the library's. Every stage writes its database and a report with slack at both corners.

Clock tree
----------

``clk_core`` enters at the middle of the south edge. Two BUFx12 buffers carry it west along the south band and up
the directory's west channel to a hub at the middle channel. The hub drives one branch buffer beside the clock pin
of each pipeline on the west side and of the directory, a buffer in the east channel for the two east pipelines,
and the root of the register tree, which the tree builder builds for the top's core registers and lockup latches alone (2,591 sinks). The
fabric clock gets a tree of its own.

Each partition's latency is its pin arrival plus the mean of the minimum and maximum insertion in its slow view.
Every group earlier than the latest by more than 10 ps gets a BUFx4 ahead of its branch, one a pass. The target is
fixed at the first latest latency. A first version that chased the latest group in each pass let the groups overtake
one another, and it stopped at 182 delay buffers and 1,231 ps of latency.

.. list-table::
   :header-rows: 1

   * - Group
     - Before balancing (ps)
     - After 8 delay buffers (ps)
   * - top registers
     - 437.9
     - 490.4
   * - ``u_vpipe0``, ``u_vpipe2``
     - 444.6, 444.7
     - 494.0, 494.1
   * - ``u_vpipe1``, ``u_vpipe3``
     - 490.8, 490.8
     - 487.4, 487.5
   * - ``u_dir``
     - 447.6
     - 498.1

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Overflow
     - Slow WNS / TNS (ps)
     - Hold, slow / fast (ps)
     - Time
   * - placement
     -
     - -11.1 / -11.1
     - 27.0 / 10.2
     - 2 min (floorplan to placement)
   * - clock tree and repair
     -
     - -85.8 / -188.9
     - 27.5 / 10.0
     - 1 min
   * - global route and repair
     - 0
     - -23.5 / -57.0
     - 30.9 / 5.0
     - 3.5 min
   * - detailed route
     - 0 violations
     -
     -
     - 41 min (4 threads)
   * - fill and extraction
     -
     - +14.1 / 0.0
     - 20.0 / -5.4
     - 1.5 min

The worst setup paths after the tree end at the pipelines' ``scan_out`` ports (641 ps of clock-to-output inside
the pipeline) and, after global routing, at the pipelines' ``scan_in`` pins behind the top's lockup latches, which
are half-cycle paths. Both are shift paths, which the flow's functional SDC times at the core period. The register
paths between the top and the partitions meet timing.

The detailed router started from 5,028 violations after its first pass and reached none in its fifth iteration
(561, 346, 6, 1, 0). On the extracted parasitics, with one SPEF read for each corner, setup is met at the slow
corner, and hold misses by up to 5.4 ps at the fast corner on the counter bridge's read-data registers, which the
5 ps hold margin of global routing did not cover. No repair on extracted parasitics was run, so that miss stands.

The partition GDS files did not exist when the top was streamed, so the top's GDS (6 s) holds the partitions as
empty cells. Sign-off of the top was not run, nor any DRC of the GDS.

A final report that read a pipeline view written from the placed database, whose clock pin carries the 913 fF of
the unbuffered clock net, showed -200 ps of hold at the fast corner. Views written from a built tree are needed for
any top-level figure, and the figures above come from those.
