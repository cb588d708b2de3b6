First synthesis and the choice of FILLS
=======================================

The first synthesis of each level used ``flow/lib/synth.tcl`` (Yosys with ABC mapped for delay at 1,111 ps on the
SS libraries, LVT, RVT and SLVT, flops still plain before the scan swap). Cell counts include buffers and ties and
exclude the SRAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - FILLS
     - Cells
     - Flops
     - Planned
   * - ``kcd_vpipe``
     - 16
     - 26,274
     - 6,638
     - 22,000
   * - ``kcd_vpipe``
     - 12
     - 22,482
     -
     - 22,000
   * - ``kcd_vpipe``
     - 11
     - 21,848
     -
     - 22,000
   * - ``kcd_vpipe``
     - 10
     - 20,744
     -
     - 22,000
   * - ``kcd_dir``
     -
     - 28,715
     - 3,910
     - 20,000
   * - ``kcd`` (own logic)
     -
     - 11,067
     - 2,657
     - 10,000

At the planned 16 outstanding fills the pipeline came out 4,300 cells over its estimate. The plan's flop list
left out the three-entry skid (516 flops), the return and install registers (about 305) and the replay queue's
age matrix (120), and the S2 register is wider than planned. Each fill-table and replay-queue entry costs about
650 cells, so FILLS = 11 comes nearest the 22,000 estimate and was set as the RTL default. The DMA interface
therefore has at most 44 fills outstanding.

The directory is 8,700 cells over its estimate. About 12,000 of its cells are the transaction table, mostly the
8 x 128-bit answer multiplexer and the index multiplexers for invalidations and write-backs. It was neither padded
nor cut. Both levels stay well under the twice-planned limits (44,000 and 40,000).
