Top clock tree by regions and two trunks
========================================

The top's own registers (2,595 clock pins) lie in the 10 um channels and the edge bands around the five
partitions. In run record "Top on the partitions' final views" they hung on one tree from a root at the hub, and
the tree builder laid its H-tree over the whole die: its lowest nets joined leaf buffers in different channels,
up to 148 um apart. After global routing the registers were clocked 652 ps after the edge at the fast corner,
against 306 ps on placement parasitics, and hold missed by 283 ps.

Three changes were tried on the same placed database, each judged at global route:

- Local trees. Anchors are set every 55 um along the centre line of each channel and band, each register goes
  to its nearest anchor, and each group gets a root at its registers' centre, fed from the hub along the channel
  and then along the band with a buffer every 60 um. The tree builder then builds 30 small trees, one a root.
  The east half still came 130 ps late at both corners, because the single hub in the west channel fed it over
  one net that the global router took down the channel, under the directory and up the east channel:

  .. code-block:: text

     [INFO GRT-0237] Net clkhub_net global route wire length: 439.47um
     REGION clkregion_31  n 24  max 469.1 (fast)      REGION clkregion_2  n 140  max 295.6 (fast)

- A net of its own across the directory from the hub to a second hub in the east channel. The router took the
  same way under the directory (290 um, mostly M4 and M5) and the east half stayed late.

- Two trunks from the port along the south band, one up each of the directory's channels to a hub in each, with
  no clock net across the directory. The groups (each region and each partition with its view's insertion delay)
  are balanced with delay buffers at the slow corner on placement parasitics, and again on global-route
  parasitics, in which the channels' detours show.

A request net to a far pipeline (470 um routed for 228 um between its pins) was left without repeaters at 1.47 ns
of transition, since the partitions' timing views carry no limit on their pins. The top's constraints now state the
library's limit of 320 ps, and repair buffers such nets.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Stage
     - Slow WNS (ps)
     - Fast hold (ps)
     - Overflow
   * - one register tree (run record "Top on the partitions' final views")
     - global route, before repair
     - -539.8
     - -282.9
     - 0
   * - local trees, one hub
     - global route, before repair
     - -447.7
     - -72.9
     - 0
   * - local trees, one hub
     - global route, after repair
     - -156.9
     - -13.7
     - 0
   * - local trees, net of its own across the directory
     - global route, before repair
     - -423.5
     - -79.5
     - 0
   * - local trees, two trunks, balanced again on global-route parasitics, transition limit
     - global route, before repair
     - -437.6
     - -32.1
     - 0
   * - the same
     - global route, after repair
     - -77.8
     - +5.1
     - 0

In the last run the groups spread from 450 to 475 ps on placement parasitics and from 466 to 589 ps on global-route
parasitics before the second balancing, and from 581 to 605 ps after it (slow corner, 240 delay buffers in all).
Before repair the slow misses are long data nets, of which repair buffered 850. The setup misses left after repair
are the requests to the east pipelines (``req1_data`` and ``req3_data`` into ``u_vpipe1`` and ``u_vpipe3``), whose
nets cross the west pipeline and the directory:

.. code-block:: text

   5_1_grt: cells 17194 flops 2661 slvt 4.1% std_area 2957.9 macro_area 70034.4 utilization 88.6%
            slow wns -77.8 tns -460.6 hold 22.4, fast wns 90.1 tns 0.0 hold 5.1

Not checked here: the balancing uses the slow corner alone, so the fast corner's skew between groups is read only
from the hold slack. The two trunks depart from the plan's single trunk up the west channel, which the plan
document now gives with its reason.
