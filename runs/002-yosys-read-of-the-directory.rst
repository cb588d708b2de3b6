Yosys read of the directory merge
=================================

The first sign-off run of the mutant check (``signoff run signoff/kcd.toml --only design,bench,coverage,mutants``)
could not draw mutants, because the bench failed on the RTL as Yosys reads it while it passed in Verilator:

.. code-block:: text

   ERROR eviction: counter evictions rose by 0, expected 1
   ERROR an eviction invalidated 0 sharers, expected 1 or 2
   BENCH FAIL: 2 errors in test basic by cycle 4259

The same netlist feeds synthesis, so the synthesized directory had the fault too. Replacing one directory module
at a time by its Yosys reading showed that only ``kcd_dir_bank`` differed. A shadow copy of the Yosys reading,
compared with the RTL at every clock, gave the first difference in the registered merge result:

.. code-block:: text

   INTDIFF 4312000 bank 1 word 0404005100020049/0000000000020049 ... merged 0404005100020049/0000000000020049

The merge wrote the changed entry with a variable part-select on the left side of a procedural assignment
(``merged[32 * changed_way +: 32] = changed``), which the Yosys reading dropped. The fill that took way 1 of a
new set was therefore never written, and a later fill found a free way instead of evicting.

The merge now writes one of two fixed halves. After the change all eleven runs pass on the flattened Yosys
reading of the whole design, as on the RTL.

.. list-table::
   :header-rows: 1

   * - Reading of the RTL
     - Runs passing before
     - Runs passing after
   * - Verilator
     - 11 of 11
     - 11 of 11
   * - Yosys, flattened
     - 5 of 11
     - 11 of 11
