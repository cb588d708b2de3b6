Global route of the directory under its north banks
===================================================

The directory (commit 6dc64db floorplan, 62.208 x 216.000 um, clock tree built) was globally routed on M2 to M5
with the platform's layer adjustment of 0.25. The router gave up with overflow left:

.. code-block:: text

   M2              270578        102692           37.95%             2 /  0 / 321
   M3              362588        229776           63.37%             0 /  2 / 250
   M4              278516         49566           17.80%             2 /  0 / 42
   M5              265229        100400           37.85%             0 /  1 / 42
   Total          1176911        482434           40.99%             4 /  3 / 655
   [ERROR GRT-0116] Global routing finished with congestion.

All 621 overflowing cells of the congestion report lie between y = 200 and 216 um, over the two north banks
(x = 1.3 to 18.0 and 44.1 to 60.8 um), and their nets are ``fwd_data`` (321 markers), ``ans_data`` (319) and
``fwd_valid`` (31). The fill and answer pins are spread along the whole north edge, but the banks end 1.2 um below
it and block M1 to M4, so the pins above a bank can leave only on M5, and only a 1.2 um strip is left for the
horizontal escape to the channel between the banks.

The north banks were placed 10.8 um (five rows) lower in a copy of the floorplan, which leaves a routing and logic
band between them and the edge. The same netlist then routed without overflow.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - M2 use
     - M3 use
     - M4 use
     - M5 use
     - Overflow
   * - banks at the north edge
     - 38.0%
     - 63.4%
     - 17.8%
     - 37.9%
     - 655
   * - banks 10.8 um lower
     - 38.9%
     - 61.0%
     - 18.3%
     - 41.4%
     - 0

The change belongs in ``flow/kcd_dir/floorplan.tcl`` (``north_y``). The south banks, under the update and scan pins,
did not overflow and were left in place. Later runs of the directory use the lowered banks.
