Tops signed off on the mended grid
==================================

The layout of run record "V7 enclosure in the top's grid" was taken to sign-off: the ECO top built on it, the whole
sign-off runs of both tops, sign-off's drc with another draw of windows, the own deck and its broken copy on both
tops' GDS, the project's checks, the netlist bench of the whole engine and the six hand-off sets. The flow library's
grid for a top with partitions got the same V7 enclosure, and the partitions were built again from an empty
folder with it.

The library's grid
------------------

The V7 enclosure moved from the top's grid script into one procedure, ``enclose_v7_arrays`` in
``flow/lib/v7_enclosure.tcl``, which the top's grid and the library's grid for a top with partitions (the branch
of ``flow/lib/pdn.tcl`` taken when ``partitions`` is not empty) call after pdngen. Partitions take the library's
other branch, which makes no V7. No level builds that branch, so ``make via-enclosure-lib-grid`` floorplans the
top with it in a scratch folder (``scripts/via_enclosure/lib_grid.sh``), streams it with the partitions' layouts and
runs the own deck:

.. code-block:: text

   with the mend       pdn: 11 generated M7 to M8 vias with 11 dbu of M7 enclosure above and below
                       PASS via_enclosure: no marker
   -broken (M7 cut)    V7.M7.EN.1 170 markers
                       PASS via_enclosure broken copy: V7.M7.EN.1 fails as it must

Run once more with the call left out of the copy of ``flow/lib/pdn.tcl``, the deck found no marker either. That
grid makes no split cuts on M6: its V6 arrays are two columns of cuts whose M7 (98 nm wide, 20 nm or more beyond
the V7 column's ends) encloses every V7 cut of the stack above, although the V7 array's own M7 has none. The
library's grid thus broke no rule before the mend; the mend keeps each V7 array's enclosure from depending on the
stack below it.

With the new procedure the top's floorplan came out byte for byte the same (``2_floorplan.odb``, sha256
434c5b48afea), as did both partitions' floorplans, so make redid no later stage of any level.

Partitions from an empty folder
-------------------------------

The partitions were built again at commit 2370e3f in an empty build folder (``make -j1 backend-kcd_vpipe
backend-kcd_dir eco-kcd_vpipe``, 8 threads a stage and 4 for the pipeline's ECO, from 15:24 to 18:34) and compared
with the build that was signed off:

.. code-block:: text

   repeat-kcd_vpipe: 6_final.v and 6_final.def the same bytes, 6_final.spef the same but for its date, gds_xor: PASS
   repeat-kcd_dir: the same
   repeat-kcd_vpipe_eco: the same

Their abstracts and timing views are the same bytes as well. The databases of some stages differ in bytes
(``4_cts.odb``, ``5_2_droute.odb`` of the pipeline) while the DEF and netlist written from them are the same, so the
repeat compares what a stage hands on, not its database file.

The ECO top and the sign-off runs
---------------------------------

``make eco-kcd`` built the ECO top on the base top of commit ecf8609's layout in 21 minutes (4 threads). The whole
sign-off runs, on the build's results at commit 2370e3f:

.. code-block:: text

   SIGNOFF PASS kcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kcd_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both read setup 0.0 ps at SS (the lockup latches borrow), hold +5.8 ps at FF, IR drop 1.78%, 147.06 mW and
2,047.4 um2 of the top's own cells. In ``kcd_eco`` the equivalence of the database to the synthesised netlist holds
for 436 of 436 outputs and 1,672 of 1,672 registers, and the frozen check finds 0 changes in eight classes. Their
drc item reads the flow's deck on 171 of the die's 851 windows (70,635 markers in 18 rules that stock blocks break
too, not judged) and the own deck on every cut ("9 rules ran"). Sign-off's drc alone with ``--seed 2``:

.. code-block:: text

   kcd      PASS  drc  4 of 4 items passed, 1135 s   171 of 851 windows, 74,638 stock markers
   kcd_eco  PASS  drc  4 of 4 items passed, 1190 s   171 of 851 windows, 74,644 stock markers

The own deck alone on each top's GDS, and the broken copy that cuts M7 back around every V7 cut:

.. code-block:: text

   make via-enclosure-kcd              PASS via_enclosure: no marker                        154 s
   make via-enclosure-kcd_eco          PASS via_enclosure: no marker                        138 s
   make via-enclosure-kcd-broken       V7.M7.EN.1 19 markers, fails as it must              140 s
   make via-enclosure-kcd_eco-broken   V7.M7.EN.1 19 markers, fails as it must              137 s

Project checks and the bench
----------------------------

All 41 of the project's checks that ``make signoff`` runs passed, as stamp targets, in one make at three jobs:

.. code-block:: text

   clock_tree kcd slow: spread 56.9 ps across the levels at 25594 pins, limit 60 ps; kcd own 15.3, kcd_vpipe 32.3, kcd_dir 20.8
   clock_tree kcd fast: spread 46.8 ps; kcd own 16.1, kcd_vpipe 31.1, kcd_dir 14.9
   flat_timing kcd and kcd_eco, func: setup 0.0 ps at SS (worst endpoint but the lockup latches +19.2 ps at
     u_dir/u_transactions.index[182]), hold +18.1 ps at SS and +5.4 ps at FF; shift: hold the same
   scan-shift kcd: 25640 flops in 5 chains, lengths 6387, 6388, 6387, 6392, 86 (6_final and 4_cts)
   check_chains kcd: 1648 flops in 5 chains on 4_cts.odb and 6_final.odb
   reset-xcheck kcd: 12 control bits known from edge 6 (1_synth and 6_final)
   cell_mix kcd 6_final: 12787 cells, slvt 8.0%, utilization 84.9%, 6 channels
   power_grid: 34701 shapes on 2 supply nets equal, 31 cells added or moved of 200
   sim-netlist base: workload, basic, races BENCH PASS
   sim-netlist eco:  workload, basic, races BENCH PASS

The partitions' checks in the same make: scan shift through 4 chains of 1,355 and 1,356 flops (pipeline) and 4 of
577 (directory), chains, four-state reset (10 and 19 control bits known from edge 1), clock spread 32.5 / 31.1 ps
and 20.8 / 14.9 ps at SS / FF, cell mix (SLVT 9.8% and 11.5%, placement utilization 53.9% and 52.7%). ``make handoff`` built the six
hand-off sets from these sign-off runs; every mode's constraints were read back by OpenSTA.

The listed miss of the top's fast view stands on this layout (``make handoff-hold-kcd`` and ``-kcd_eco``, same
figures): at ``scan_out[1]`` the view reads hold 151.6 ps where flat timing reads 81.1 ps, 70.6 ps optimistic, so
the margin of the parent's 8 ps is -62.6 ps; at the other 440 outputs 9.9 to 11.8 ps are left. The view gives the
pin 27.52 fF of capacitance.

Not run
-------

The release build (``make signoff`` from an empty folder) was not run: the tops' stages are those of commit ecf8609,
kept by make's hashes. The partitions' whole sign-off runs are those of record "V7 enclosure in the top's grid",
on layouts that the trial above repeats byte for byte.
