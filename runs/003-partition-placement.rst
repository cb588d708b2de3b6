Placement of the partitions and the top
=======================================

The partitions and the top were taken from synthesis through detailed placement with ideal clocks, scan flops
swapped in, chains stitched, 5% derates and the SRAMs' 10% typical-view derate. Figures are from each level's
``reports/3_place.rpt`` (the flow's own timing at the slow and fast corners with placement parasitics).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells
     - Utilization at start, placed
     - Slow WNS (ps)
     - TNS
     - Hold slow, fast (ps)
     - SLVT
   * - ``kcd_vpipe``
     - 136.512 x 103.680
     - 22,042
     - 52.2%, 52.8%
     - +10.2
     - 0
     - +34.6, +9.9
     - 14.3%
   * - ``kcd_dir``
     - 62.208 x 216.000
     - 28,995
     - 52.1%, 52.7%
     - +47.2
     - 0
     - +32.8, +9.2
     - 13.7%
   * - ``kcd`` (own cells)
     - 365.040 x 226.800
     - 12,923
     -
     - +48.9
     - 0
     - +25.3, +9.8
     - 6.3%

The worst pipeline path is the synchronized reset into the 512 valid flops (+10.2 ps, six stages). The worst
register-to-register path, S1 to the S2 access register through the tag compare, has 110 ps. The SRAM read path to
S2 has 344 ps. In the directory an earlier RTL had 25 logic levels from the D2 bypass register to the update
input's ready flop and failed by 134 ps after global placement. Repair closed it, and the worst path is now the D2
bypass register to the transaction table's index registers (+47.2 ps, about 20 stages), which leaves the least
margin of any path in the design.

The top's figures rest on timing views written from the placed partitions, whose clock pins carry the unbuffered
clock net (1,041 ps of insertion in the pipeline view at the slow corner), so slack across partition boundaries is
not yet meaningful. Two partition outputs are constant (the top bit of the verdict status and the top bit of the
miss slot at FILLS = 11) and left eight top endpoints unconstrained, which the top's SDC now states by case
analysis.
