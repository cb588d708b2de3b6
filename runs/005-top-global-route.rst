Global route of the top
=======================

The placed top (five hardened partitions, 12,923 cells of its own, M8 and M9 power grid) was globally routed on M1
to M7 three times. None converged.

.. list-table::
   :header-rows: 1

   * - Run
     - Total overflow
     - M6 overflow
   * - layer adjustment 0.25 on M2 to M7, 5 iterations
     - 17,511
     - 15,158
   * - M6 and M7 adjustment 0, 10 iterations
     - 6,745
     - 6,384
   * - M6 and M7 adjustment 0, 50 iterations (50 min)
     - 6,426
     - 6,165

With the 50-iteration routes the slow-corner slack fell to -769.5 ps, because the detours lengthen the nets. The
global router halves the M6 capacity over every partition, since the partitions' abstracts block all of M5 below
it, and counts 4 M6 tracks per 0.57 um cell instead of 8.9. 861 nets cross the directory column, and the hot spots
lie above the column at the north edge and where the middle channel meets the directory. The column ends only
5.4 um short of the north and south edges, against about 11 um in the plan, which crowds the fill logic at the
north edge. The router's congestion marker file listed only four overflowing cells, which does not agree with the
tables above, and this was not resolved.

The next run moves the directory to about 66 x 203 um (the same area), so that the column ends about 12 um short of
both edges, and gives the router the partitions' real M5 obstructions instead of full blockages. Clock tree,
detailed routing and GDS of the top were not reached.
