ECO stage route procedure
=========================

The pipeline's ECO stage of release 1.1 stopped in its first detailed route with DRT-1231 on the D pin of
``u_fill.g_entry[8].stored_key[4]``, whose net (``net1604``) the ECO does not touch. The route procedure then
routed the whole block again, without holding the clock nets to default rules, and the stage ended with 156 markers
and -22.2 ps of setup (run record "Core reset acceptance, update progress and hot keys"). This record gives the
two causes, the changes to the procedure and their tests on a copy of that stage's inputs.

Pin without access
------------------

The pin did not lose its access points. No cell of the ECO stands near it: the flop is at (95.472, 45.630) um, the
ECO's gates are inside the fence at y = 97.9 to 101.9 um, and the base and the ECO database hold the same cells in
the same places within 3 um of it. The base's own route stage, which mends slew on extracted wires and routes 8
nets again, stopped on the same pin in the same build:

.. code-block:: text

   route: 8 nets routed again
   route: 94 routed nets keep default rules for the route
   [ERROR DRT-1231] Pin u_fill.g_entry\[8\].stored_key\[4\]$_DFF_P_/D does not have access point
   route: route attempt 1 stopped on pins without access, 1 nets are routed again: net1604
   route: 0 routed nets keep default rules for the route

In its first three iterations the router routes only the nets without wires, in worker boxes of 7 gcells (3.99 um)
on the gcell grid, and keeps the other wires. A worker also takes in each pin on which a kept wire ends inside its
box, and fails with DRT-1231 when none of that pin's access points lies in the box. The full route of the block had
joined ``net1604`` to the pin's M2 shape (95.756 to 95.908 um) with an M2 wire that ends at x = 95.760 um (24 x
3.990 um), on the edge between two workers of the first iteration. The worker west of that edge finds the pin
through the wire's end, but the pin's preferred access point, on its M1 strip at x = 95.877 um, lies in the worker
to the east, and the west worker holds none of its access points. The stop is therefore set by the routed base and
the router's worker grid, not by the edit, and any incremental route of this block meets it. The repair route of the
first full run, the ECO's first pass and the top's repair route also stopped with DRT-1231 on pins of untouched nets
(run records "First full run of the partitions", "Functional ECO of the pipeline on its routed database" and "Top
routed again in full after the repairs"), which were not examined for this cause.

A wire that ends on its own pin exactly on a gcell edge is what brings such a pin into the wrong worker. The
base's database after its detailed route has 28 such nets, and the ECO's database before its route 28, 22 of them
the same nets, ``net1604`` among them.

Wires lost before the second attempt
------------------------------------

The stopped route kept every wire. Run alone on the failed stage's database before its route, it stopped on the same
pin with all 24,685 routed nets still wired. The procedure's retry then ran an incremental global route around
destroying ``net1604``'s wires, and that took every wire in the block:

.. code-block:: text

   failpair: route failed: DRT-1231, 24685 nets with wires
   failpair: after the incremental global route 0 nets with wires, 0 of them with a rule

The same incremental global route without a detailed route before it, before and after a separate pin access run,
kept all 24,685. The second attempt chose the nets to hold at default rules anew, from the nets that still had
wires, held none and routed every net, the 578 clock nets among them, from scratch.

Changes
-------

``route_edited`` (flow procedures, used by the base's route stage, the pipeline's ECO stage and the top's ECO
rounds) now works as follows:

- Before the first attempt, the wires of every net that ends on one of its own pins exactly on a gcell edge are
  destroyed, so that these nets are routed like the edited ones, from their access points.
- The nets held at default rules (a non-default rule and wires) are chosen once, after that step, and kept for every
  attempt. A net whose wires are destroyed for a later attempt leaves the set, so that it is routed with its rule.
- A retry destroys the wires of the nets that the router names and runs no global route.
- After a stopped attempt, the routed nets are counted again. If any lost its wires, the log says how many and the
  stage stops with an error, since another attempt would route the whole block. Three attempts at most are made.

The ECO's sweep may remove a cell outside ``u_tag_we`` only if it is a buffer or inverter on one of the module's
own nets. Any other cell stops the stage. The cells it removes under that rule are written, with ``u_tag_we/*``,
into ``frozen_except.toml`` in the stage's folder, which ``signoff/kcd_vpipe_eco.toml`` includes as its
``[frozen]`` exceptions (see "Frozen exceptions" below).

Tests on a copy of the stage's inputs
-------------------------------------

The base's final database, parasitics and netlist, the ECO's netlist and the failed stage's database before its
route were copied from the release build into this worktree's build folder. Every OpenROAD run took 4 threads, one
run at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Old procedure on the failed stage's database before its route
     - the first attempt stopped on the same pin at 90% of iteration 0 with 155 violations, and the second held no
       net at default rules; the run was stopped there
   * - ECO stage, ``flow/kcd_vpipe/eco.tcl`` with the changed procedures on the copied base and ECO netlist
     - one attempt, 0 markers, see below
   * - Changed procedure on the failed stage's database, gcell-edge step left out
     - stopped on the same pin with all 24,685 nets wired; the retry with ``net1604`` destroyed ended after
       1,843 s with 155 markers (78 shorts) on the ECO's own nets (``net2825``, ``inv_q_index[6]``,
       ``mark_replay``), which the ECO stage fails on
   * - As above, with an incremental global route after the stop, as in the release build
     - the stage stopped after the first attempt: ``wipe: route attempt 1 stopped, 0 of 24685 routed nets keep
       wires``, then ``detailed route attempt 1 failed and took the wires of 24685 nets with it; the edits are not
       routed``
   * - Incremental global route alone, then after a separate pin access run, on that database
     - 24,685 nets wired after each

The ECO stage with the changed procedures got past the point where the old one failed and completed:

.. code-block:: text

   eco: swept outside u_tag_we: wire2157
   eco: 55 nets routed again
   eco: 28 nets meet a pin on a gcell edge and are routed again: _00712_ _02625_ ... net1604 ... net538
   eco: 94 routed nets keep default rules for every attempt
   [INFO DRT-0199]   Number of violations = 469.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 2.        (iterations 1 and 2)
   [INFO DRT-0199]   Number of violations = 0.
   eco: 28 nets outside the eco rerouted by the router, 0 of them clock nets
   eco: 0 detailed-route markers
   6_final: ... slow wns 1.8 tns 0.0 hold 4.0, fast wns 180.8 tns 0.0 hold 3.6

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build, old procedure
     - Copy, changed procedures
   * - Route attempts
     - 2 (the first stopped with DRT-1231)
     - 1
   * - Nets held at default rules
     - 94, then 0
     - 94 in the one attempt
   * - Nets routed from scratch
     - 55, then every net
     - 55 edited and 28 on gcell edges
   * - Nets outside the ECO whose wires changed
     - 13,596 (578 clock nets)
     - 28 (27 of the gcell-edge nets and ``_13142_``; no clock net)
   * - Detailed-route markers
     - 156
     - 0
   * - Detailed route, elapsed
     - about 10 min, then 44 min 41 s
     - 15 min 49 s
   * - Setup at SS / hold at FF (stage's own report)
     - -22.2 / +3.3 ps
     - +1.8 / +3.6 ps
   * - Cells added, removed, moved
     - 31, 26, 0
     - 31, 26, 0

The worst setup path of the copy runs through the ECO's new gates (``u_fill.install_set[6]`` through
``u_tag_we/eco_52_`` to ``u_replay.early[6]``, +1.8 ps), not through a net routed again for a gcell edge.

Frozen exceptions
-----------------

The ECO's frozen check named the base's repair buffer ``wire2147`` (``BUFx16f``), which stands outside
``u_tag_we``, takes the module's net ``u_tag_we/_01_`` and fed only the module's ``u_tag_we/load_slew2146``. In
the release build the same buffer is ``wire2157`` and the module's buffer ``u_tag_we/load_slew2156``: the resizer
numbers its buffers in the order it inserts them, so each base build names them anew. With the listed name, the
frozen check of the copy's ECO database against the release build's base (``signoff run --only frozen``) fails
twice, once on the removed ``wire2157`` and once on ``wire2147``, which matches no change:

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 75 s
           fail placement: 1 changes: wire2157 (removed)
           fail listed: 1 frozen.except names that match no change: wire2147

Sign-off's ``[frozen]`` exceptions are names and patterns and cannot query the database, but included files add up
table by table. The ECO stage therefore finds the cells by its rule and writes the exceptions, and the
configuration includes that file. On the copy:

.. code-block:: text

   [frozen]
   except = ["u_tag_we/*", "wire2157"]

   PASS  frozen       7 of 7 items passed, 79 s
           note: placement: frozen.except allows 26 changes

A sign-off run of the ECO revision needs the stage's folder for that file and stops with SIGNOFF ERROR without it.
The sweep's rule was run on the base database: ``wire2157`` passes, and a buffer on a parent net (``place1604``),
an inverter (``_22122_``) and a NAND gate (``_22123_``) outside the module are refused.

Timing views
------------

Every level's views are written in one OpenROAD session per corner: the view rules of the two partitions, the top
and the two ECO levels run ``flow/lib/views.tcl`` (the ECO top through ``flow/kcd/views_eco.tcl``) once for each of
slow, typical and fast, and the script reads the Liberty of its own corner alone. In the release build the
pipeline's ``ack_valid`` arc from ``clk_core`` reads 383.9, 280.8 and 209.8 ps at its smallest load in the slow,
typical and fast views, and the directory's first clock-to-output arc 222.3, 156.5 and 121.7 ps, so no fast view
carries the slow delays. Nothing was changed. The top's views were not yet written in that build.

Not run
-------

The copy's stage was not streamed to GDS, its views were not written, and no whole sign-off run of the ECO revision
was made on it. Only the frozen check ran. The ECO stage ran with the route procedure as committed, but for its
comments and the order of one log line, and with the sweep's rule written inline in place of the procedure that was
committed and run on the base database alone. The base's route stage and the top's ECO rounds, which use the same
procedure, were not run again. The base's release database came from the whole-block second attempt of its route
stage, which left 71 router markers (42 shorts) that the stage does not fail on. Sign-off's routing and DRC checks
passed on it.

The procedures' file is an input of every stage's hash from the floorplan on, so the next ``make`` runs every level
again unless the base's stages are held with ``make -o``. The ECO stage alone needs the base's ``6_final.odb`` and
``6_final.spef`` held that way.
