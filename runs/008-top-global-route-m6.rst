Global route of the top over open partitions
============================================

The top's global route in the previous run did not converge, with 6,426 overflow, most of it on M6 over the
partitions. The cause is a rule of the global router rather than the partitions' wiring: it halves the capacity of
M6 in every gcell above a macro obstruction on M5 that spans at least two gcells in each direction. The abstracts
written with ``-bloat_occupied_layers`` carry one M5 rectangle over the whole partition, so M6 lost half of its
tracks over about 85% of the die. The routing resources table of the placed top (old floorplan, old abstracts) shows
it before any net is routed, since M6 and M7 have the same pitch and the same die:

.. code-block:: text

   M6         Horizontal    1194550       1194550          0.00%
   M7         Vertical      2247461       2247461          0.00%

The partition abstracts now block M1 to M4 whole and M5 only where the partition has signal wires of its own
(none in a placed view, since the M5 supply straps are already pins). The top keeps its own M5 off each partition by
a routing blockage inset 1.2 um from the partition's edges, which leaves the edge pins reachable. A routing
blockage of the top is not a macro obstruction, so it does not halve M6. On the same placed top and netlist the
change alone took M6 from 1,194,550 to 2,215,659 tracks and routed without overflow in 30 iterations (18 s).

The full top was then rebuilt with the directory at 66.096 x 203.040 um (die 368.928 x 226.800 um, the column
11.9 um from both edges), the M8 and M9 grid of ``flow/kcd/pdn.tcl``, the trunk clock tree and the layer
adjustments of 0.25 on M2 to M5 and 0.1 on M6 and M7. It converged after 7 of the 50 allowed extra iterations:

.. code-block:: text

   M5              365347         83433           22.84%             0 /  0 /  0
   M6             1985901        340620           17.15%             0 /  0 /  0
   M7             2020610         78039            3.86%             0 /  0 /  0
   Total          5651526        793961           14.05%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:10

.. list-table::
   :header-rows: 1

   * - Run
     - M6 tracks
     - Overflow
     - Slow WNS (ps)
     - Router time
   * - previous run, M5 blocked whole, 50 iterations
     - 1,194,550
     - 6,426
     - -769.5
     - 50 min
   * - old top, M5 open in the abstracts, 30 iterations
     - 2,215,659
     - 0
     - not timed
     - 18 s
   * - new top (66 x 203 um directory), 7 extra iterations
     - 1,985,901 (after the grid and the 0.1 adjustment)
     - 0
     - -88.2 before repair, -23.5 after
     - 1 min 10 s

The slow-corner slack after repair on global-route parasitics is -23.5 ps (total -57.0 ps), on four scan paths from
the top's lockup latches into the pipelines' ``scan_in`` pins, which are half-cycle paths in the flow's functional
SDC. Hold is +30.9 ps at the slow corner and +5.0 ps at the fast one.

The placed views of the partitions were written in this build from the partition runs' placed databases, and their
Liberty views from the partition runs' clock-tree databases (one corner a session), so the top balanced against a
built tree (pipeline insertion 214 to 281 ps at the slow corner) rather than the unbuffered clock net of a placed
view (1,041 ps). The top netlist is the synthesis from before the ``inv_evict`` port was added, which the pipeline
views already have. The final partition views were not available, and every figure here is on early views.
