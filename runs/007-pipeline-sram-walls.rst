Global route of the pipeline and the context SRAM walls
=======================================================

The pipeline (commit 6dc64db floorplan, 136.512 x 103.680 um) places the two context SRAMs 24 um apart with the
way-mux channel between them, and the tag SRAMs back to back with the west one. A global route of the placed
database on M2 to M5 (adjustment 0.25, ten congestion iterations, run to read the congestion map) left 4,349
overflow. An earlier netlist with the same floorplan had not converged after 50 minutes and 200 iterations.

.. code-block:: text

   5 .. 10 um wide bins, overflow per bin
   y 60 um:   0 0 0 0 0 0  510  360
   y 10 um:   0 0 0 0 0 330   4    1

The overflow sits over the west context SRAM (x = 60.5 to 77.2 um, y = 17.3 to 101.3 um) and under the west tag
SRAM. The SRAM blocks M1 to M4 and M5 runs vertically, so nothing can cross it horizontally, and the only ways round
are the 15 um band at the south edge and a 2.4 um strip at the north edge. The placement has 489 nets with pins on
both sides of the SRAM: replay queue entries, the ingress skid, the valid bits and their set decoders, scan enables
and the tag SRAMs' pins. A fence that held the 512 valid flops west of the SRAM made it worse (16,757 overflow).

Three floorplans were tried in a copy of ``flow/kcd_vpipe/floorplan.tcl`` on the same netlist. With the context SRAMs
against the west and east die edges, pins inward, global routing had no overflow, but the tag SRAMs in the middle
of the south band split clock leaves: one leaf buffer of the S3 gate drove flops on both sides of both tag SRAMs,
and on global-route parasitics eight S3 flops were clocked 250 ps late (312 to 571 ps at the slow corner). Hold
repair then saw -129 ps and setup fell to -93.6 ps. With all four SRAMs at the side edges (tag SRAMs 4 um inside the
context SRAMs, pins inward) the middle of the block holds logic only.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Use
     - Slow WNS after placement (ps)
     - Worst register clock on global route, slow (ps)
   * - context SRAMs 24 um apart (commit 6dc64db)
     - 4,349 after 10 iterations
     -
     - +10.2
     -
   * - context SRAMs at the edges, tag SRAMs in the middle
     - 0
     - 36.2%
     - +55.6
     - 571
   * - all four SRAMs at the side edges
     - 0
     - 31.3%
     - +75.4
     - 346

The last floorplan needs the tag write-enable fence and the ECO room placed again, since the gap they sat in is
gone. The fence and the eco room were placed again beside the west tag SRAM for later runs.
