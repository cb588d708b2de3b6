Top on the partitions' final views
==================================

The top was rebuilt from the RTL of commit 67895b7 on the final views of the routed partitions (run record "First
full run of the partitions"), with the trunk clock tree, the M5 blockage over the partitions and the library's
routing steps, on 8 threads. It did not reach detailed routing in this session.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Slow WNS (ps)
     - Fast hold (ps)
     - Overflow
   * - clock-tree views of the partitions (run record "Clock trunk, routing and layout of the top")
     - global route and repair
     - -23.5
     - +5.0
     - 0
   * - final views, trunk buffers free to move
     - global route, before repair
     - -493.9
     - -231.6
     - 0
   * - final views, trunk buffers fixed
     - global route, before repair
     - -539.8
     - -282.9
     - 0

With the trunk buffers free, the tree builder moved the root of the top's register tree from the hub in the
directory's west channel 72 um east, across the directory, and the delay buffer that balancing put ahead of it
followed. The trunk is now legalized and fixed before the register tree is built, and the root stayed at the hub.

That did not cure the misses. At the clock-tree stage, on placement parasitics with the clock wires estimated on M6,
the groups were balanced within 15 ps (top registers 470.2 ps, partitions 469.9 to 484.0 ps at the slow corner).
After global routing the top registers' clock arrives at 652 ps even at the fast corner, against 146 ps at the
directory's clock pin plus its own insertion of about 150 ps:

.. code-block:: text

   Startpoint: u_dir (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_inval_spine.pipe_inv_index[58]$_DFF_P_
    146.2  146.2   clock network delay (propagated)
    217.9  364.0 v u_dir/inv_index[58] (kcd_dir)
    652.0  652.0   clock network delay (propagated)
           -282.9   slack (VIOLATED)

The same path already misses hold by 66.2 ps at the fast corner on placement parasitics: the top's register tree
reaches 444 ps there, one leaf buffer alone taking 139.5 ps, while the directory's pin sees 151 ps and its
clock-to-output arc 218 ps. A latency that barely changes between the slow and the fast corner is wire delay, which
one set of RC rules gives both corners, while the partitions' trees are mostly cells and scale with the corner.
Balancing at the slow corner alone therefore leaves the fast corner off, and global routing adds more wire delay
to the top's tree, whose leaves lie in the 10 um channels and the edge bands. The next run builds the top's
register tree with smaller clusters so that its delay is mostly cells, balances the groups at both corners on
global-route parasitics, and clocks the spine registers beside each partition from that partition's branch. The slow-corner setup misses of this run are the
same imbalance seen from the other side (partition launch against top capture, and the reverse).

The earlier run on the partitions' clock-tree views did not show the imbalance, so the views may also
differ: their clock pin capacitance and insertion come from the routed partitions here.
