Runs
====

Each row is one run of the flow or of sign-off that decided something. WNS, TNS and hold are at the slow corner
for setup and the fast corner for hold, in ps, from the flow's own report of that stage unless the row says
sign-off. Overflow is the global router's, DRC the router's violation count. Area is standard cells plus macros.
The run records beside this table give the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, FILLS 16
     - ``kcd_vpipe``
     - synthesis
     -
     -
     -
     -
     -
     -
     - First synthesis and the choice of FILLS
   * - bench on the Yosys reading
     - ``kcd``
     - function
     -
     -
     -
     -
     -
     -
     - Yosys read of the directory merge
   * - place, commit 6dc64db
     - ``kcd_vpipe``
     - placement
     - +10.2
     - 0
     - +9.9
     -
     -
     - 7,202
     - Placement of the partitions and the top
   * - place, commit 6dc64db
     - ``kcd_dir``
     - placement
     - +47.2
     - 0
     - +9.2
     -
     -
     - 6,763
     - Placement of the partitions and the top
   * - place, commit 6dc64db
     - ``kcd``
     - placement
     - +48.9
     - 0
     - +9.8
     -
     -
     - 2,171 and the partitions
     - Placement of the partitions and the top
   * - scan shift and reset checks, placed netlists
     - every level
     - placement
     -
     -
     -
     -
     -
     -
     - Scan shift and reset checks on the synthesized and placed netlists
   * - global route, 50 iterations
     - ``kcd``
     - global route
     - -769.5
     -
     -
     - 6,426
     -
     -
     - Global route of the top
   * - global route, banks at the north edge
     - ``kcd_dir``
     - global route
     -
     -
     -
     - 655
     -
     -
     - Global route of the directory under its north banks
   * - global route, banks five rows lower
     - ``kcd_dir``
     - global route
     -
     -
     -
     - 0
     -
     -
     - Global route of the directory under its north banks
   * - global route, context SRAMs 24 um apart
     - ``kcd_vpipe``
     - global route
     -
     -
     -
     - 4,349
     -
     -
     - Global route of the pipeline and the context SRAM walls
   * - global route, all SRAMs at the side edges
     - ``kcd_vpipe``
     - global route
     - +75.4
     -
     -
     - 0
     -
     -
     - Global route of the pipeline and the context SRAM walls
   * - global route, M5 open over the partitions
     - ``kcd``
     - global route
     - -23.5
     - -57.0
     - +5.0
     - 0
     -
     -
     - Global route of the top over open partitions
   * - detailed route on clock-tree views
     - ``kcd``
     - extraction
     - +14.1
     - 0
     - -5.4
     - 0
     - 0
     -
     - Clock trunk, routing and layout of the top
   * - first full run, commit 67895b7
     - ``kcd_vpipe``
     - sign-off
     - +21.5 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 7,754
     - First full run of the partitions
   * - first full run, commit 67895b7
     - ``kcd_dir``
     - sign-off
     - -5.0 (sign-off)
     - -6.4
     - +3.8 (sign-off)
     - 0
     - 0
     - 7,061
     - First full run of the partitions
   * - repair round with slew, commit b52430c
     - ``kcd_dir``
     - sign-off
     - -5.8 (sign-off)
     - -31.9
     - +3.2 (sign-off)
     - 0
     - 0
     - 7,061
     - First full run of the partitions
   * - one register tree on the final views
     - ``kcd``
     - global route
     - -539.8
     -
     - -282.9
     - 0
     -
     -
     - Top on the partitions' final views
   * - local register trees, two trunks
     - ``kcd``
     - global route and repair
     - -77.8
     - -460.6
     - +5.1
     - 0
     -
     - 72,992
     - Top clock tree by regions and two trunks
   * - first full run of the top, commit ede01d3
     - ``kcd``
     - sign-off
     - -9.7 (sign-off)
     - -13.6
     - +6.4 (sign-off)
     - 0
     - 657 (sign-off drc)
     - 72,803
     - First full run of the top
   * - partitions at the specification's outlines, commit a6f0aac
     - ``kcd_vpipe``
     - sign-off
     - +16.1 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 7,806
     - Partitions at the specification's outlines
   * - partitions at the specification's outlines, commit a6f0aac
     - ``kcd_dir``
     - sign-off
     - +10.8 (sign-off)
     - 0
     - +0.1 (sign-off)
     - 0
     - 0
     - 7,169
     - Partitions at the specification's outlines
   * - pipeline clock tree, commit 16823e3
     - ``kcd_vpipe``
     - sign-off
     - +25.7 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - 0
     - 7,826
     - Pipeline clock tree
   * - pipeline clock tree, commit 16823e3 (directory repeated)
     - ``kcd_dir``
     - sign-off
     - +10.8 (sign-off)
     - 0
     - +0.1 (sign-off)
     - 0
     - 0
     - 7,169
     - Pipeline clock tree
   * - top at the outline, first try on the previous pipeline views, commit a7d073b
     - ``kcd``
     - global route (stopped, RSZ-3006)
     - -460.2
     - -61,148
     - -28.6
     - 0
     -
     - 71,384
     - Top at the outline with the middle-channel topology
   * - ECO revision on the routed pipeline of commit 16823e3
     - ``kcd_vpipe_eco``
     - sign-off
     - +9.4 (sign-off)
     - 0
     - +3.3 (sign-off)
     -
     - 0
     - 7,826
     - Pipeline clock tree
   * - top at the outline, second run, commit 16823e3
     - ``kcd``
     - global route (stopped, ODB-0372)
     - -451.9
     - -54,880
     - -47.2
     - 0
     -
     - 71,593
     - Top at the outline with the middle-channel topology
   * - top at the outline, third run, commit 7601535
     - ``kcd``
     - global route and repair (then in detailed route)
     - -240.8
     - -10,286
     - -27.2
     - 0
     -
     - 71,968
     - Top at the outline with the middle-channel topology
   * - pipeline with leaf buffers across the srams, commit b417ef5
     - ``kcd_vpipe``
     - sign-off (SIGNOFF PASS)
     - +18.9 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 7,791
     - Pipeline clock leaves across the srams
   * - ECO revision on the routed pipeline of commit b417ef5
     - ``kcd_vpipe_eco``
     - sign-off (SIGNOFF PASS)
     - +19.7 (sign-off)
     - 0
     - +4.5 (sign-off)
     -
     - 0
     - 7,791
     - Pipeline clock leaves across the srams
   * - top on resistance-aware global route, commits 44ffa7a and 804386e
     - ``kcd``
     - global route and repair (then in detailed route)
     - -483.2
     - -4,341
     - +2.8
     - 0
     -
     - 71,748
     - Top with resistance-aware global route
   * - top routed again in full after the repairs, commit 3295b78
     - ``kcd``
     - repair on extracted wires (stopped in detailed route, DRT-1231)
     - -239.0 (extracted, before that repair)
     - -1,641
     - -8.4
     - 0
     - 0 (before that repair)
     - 71,775
     - Top routed again in full after the repairs
   * - top repair stage with only the changed nets routed again, commit a915a23
     - ``kcd``
     - GDS, whole sign-off run (FAIL)
     - -783.2 (sign-off)
     - -12,390 (sign-off)
     - +2.2 (sign-off)
     - 0
     - 0
     - 71,638
     - Top repair stage routed again, and a last whole route
   * - top with whole routes after every repair, commit ce74a24
     - ``kcd``
     - GDS, whole sign-off run (FAIL on its record only before it was written; slack and slew open)
     - -11.0 (sign-off, one output)
     - -11.0 (sign-off)
     - -1.05 (sign-off)
     - 0
     - 0
     - 71,637
     - Top with whole routes after every repair
   * - top ECO stage on the routed database, commit 78ca268
     - ``kcd``
     - ECO stage (three repairs), GDS, whole sign-off runs of both revisions
     - 0.0 (sign-off; the lockup latches borrow)
     - 0
     - +3.45 (sign-off)
     -
     - 0
     - 71,647
     - Top ECO stage on the routed database
   * - partitions rebuilt from the tree with the via resistances set before each extraction, commit 7cd998b
     - ``kcd_vpipe``, ``kcd_dir``
     - GDS and views, whole sign-off runs
     - +18.9 / +10.8 (sign-off)
     - 0
     - +5.1 / +0.1 (sign-off)
     - 0
     - 0
     - 7,791 / 7,109
     - Partition views against flat timing
   * - pipeline tree, leaves across a macro moved up a level (not kept)
     - ``kcd_vpipe``
     - global route
     - +10.5
     - 0
     - +9.5
     -
     -
     -
     - Partition views against flat timing
   * - top ECO stage with flat checks on a copy of the routed top of commit 78ca268, views of commits 2c76d4b and
       9e39494
     - ``kcd``
     - ECO stage (three repairs), GDS, whole sign-off runs of both revisions
     - 0.0 (sign-off; the lockup latches borrow)
     - 0
     - +2.07 (sign-off)
     -
     - 0
     - 71,647
     - Partition views against flat timing
   * - release build of every level in both revisions from a fresh clone, commits 67002a9 to f1c136c
     - ``kcd_vpipe``, ``kcd_dir``, ``kcd_vpipe_eco``
     - GDS and views, whole sign-off runs (all three SIGNOFF PASS, repeating their trials byte for byte)
     - +18.9 / +10.8 / +19.7 (sign-off)
     - 0
     - +5.1 / +0.1 / +4.5 (sign-off)
     - 0
     - 0
     - 7,791 / 7,109 / 7,791
     - Release build
   * - release build, the top from its floorplan with the mended views and the ECO stage with flat checks
     - ``kcd``
     - ECO stage (four repairs), GDS, views of both revisions, whole sign-off runs
     - 0.0 (sign-off; the lockup latches borrow)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 71,757
     - Release build
   * - ECO stage with the mended route procedure, on a copy of the release build's inputs
     - ``kcd_vpipe_eco``
     - ECO stage (routed, filled, extracted; no GDS or sign-off run)
     - +1.8
     - 0
     - +3.6
     -
     - 0
     - 7,567.9
     - ECO stage route procedure
   * - mended design, partitions from commit 5715d92 with the flow of commit 0215695
     - ``kcd_dir``, ``kcd_vpipe``
     - GDS and views, whole sign-off runs (both SIGNOFF PASS)
     - +28.4 / +4.9 (sign-off)
     - 0
     - +5.5 / +6.8 (sign-off)
     - 0
     - 0
     - 5,685.5 / 7,567.3
     - Port order and reissued fills
   * - mended design, pipeline ECO stage on the new base, commit 0215695
     - ``kcd_vpipe_eco``
     - ECO stage (31 cells), sign-off's timing, layout, size and frozen groups
     - -1.1 (sign-off)
     - -1.1
     - +6.8 (sign-off)
     -
     - 0
     - 7,567.2
     - Port order and reissued fills
   * - mended design, pipeline ECO stage with its repair round on extracted wires, commit 35b9c1f
     - ``kcd_vpipe_eco``
     - ECO stage (31 cells), GDS and views, whole sign-off run (SIGNOFF FAIL on one bench run)
     - +4.9 (sign-off)
     - 0
     - +6.8 (sign-off)
     -
     - 0
     - 7,567.2
     - Port order and reissued fills
   * - directory at its outline (65.664 x 168.480 um), commit 6e70038
     - ``kcd_dir``
     - GDS and views, whole sign-off run (SIGNOFF FAIL: slew at FF on one placement buffer's net, record)
     - +19.3 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0
     - 5,652.4
     - Directory at its outline and the ECO fill ID check
   * - directory with the slew repair on extracted wires, commit 351fa5d
     - ``kcd_dir``
     - GDS, views and hand-off set, whole sign-off run (SIGNOFF PASS)
     - +19.2 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0
     - 5,652.5
     - Directory at its outline and the ECO fill ID check
   * - pipeline and its ECO revision with the fill ID check per slot, bench of commit de36639
     - ``kcd_vpipe``, ``kcd_vpipe_eco``
     - whole sign-off runs on the earlier record's layouts (both SIGNOFF PASS), hand-off sets
     - +4.9 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0
     - 7,567.3
     - Directory at its outline and the ECO fill ID check
   * - top on the directory at its outline, flow of commit 351fa5d
     - ``kcd``, ``kcd_eco``
     - GDS and views, ECO stage in three rounds, whole sign-off runs (both SIGNOFF PASS), hand-off sets
     - 0.0 (sign-off, lockup latches borrow)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0
     - 68,647.1
     - Directory at its outline and the ECO fill ID check
   * - top with 11 nm of M7 around each V7 array, commit ecf8609; partitions again from an empty folder
     - ``kcd``, ``kcd_vpipe``, ``kcd_vpipe_eco``, ``kcd_dir``
     - partitions: whole sign-off runs (SIGNOFF PASS); top: GDS and views, ECO stage in three rounds, no sign-off run
     - 0.0 (flow)
     - 0
     - +5.8 (flow)
     - 0
     - 0
     -
     - V7 enclosure in the top's grid
   * - tops of both revisions on the layout with the grid's mend, commit 2370e3f; partitions again from an empty folder
     - ``kcd``, ``kcd_eco``, ``kcd_vpipe``, ``kcd_vpipe_eco``, ``kcd_dir``
     - tops: whole sign-off runs (SIGNOFF PASS), drc with ``--seed 2``, project checks, hand-off sets; partitions: repeat of the earlier build
     - 0.0 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     -
     - Tops signed off on the mended grid
