V7 enclosure in the top's grid
==============================

The tops of both revisions broke the kit's rule V7.M7.EN.1 (a V7 cut enclosed by 11 nm of M7 on at least two
opposite sides) at the via stacks of their power grid, and sign-off passed them. This record gives the cause, the
own deck that now measures the rule on every cut, the grid's mend and the layout built with it.

Cause
-----

The top's grid joins its M8 straps (0.8 um) to the M5 straps (0.12 um) of its channels and of the partitions by
stacks that pdngen builds with the kit's generate rules. The rule for V7, ``M8_M7``, asks for no M7 enclosure, so
each V7 array is one column of 32 nm cuts in an M7 column exactly as wide and as long as the cuts. The middle cuts
are enclosed above and below by the column itself; the two end cuts have no M7 beyond them on any side. The V6
cuts below, 96 nm apart, carry M7 pads of their own that do not reach past the V7 column's ends.

The flow's KLayout deck judges the rule with projection edges between M7 and V7 and does not mark such an end cut.
On a test layout of the grid alone (a 30 x 30 um die with the top's strap widths and cut pitches), it gave no
V7.M7.EN.1 marker, where every column's two end cuts break the rule. Sign-off runs that deck on 36 of the windows of
a large die, or a fifth of them, so a rule that it measures is not read everywhere either.

Own deck
--------

``signoff/decks/via_enclosure.drc`` grows each cut of V2 to V8 by its rule's enclosure left and right, and below
and above, and marks a cut that its metal holds in neither way, on the whole layout (chapter "Netlist checks outside
sign-off", section "Via enclosure"). Sign-off runs it at every level as an own deck (item
``own/via_enclosure``), on the whole GDS. Counted flat on the top's floorplan database (``2_floorplan.odb``
streamed with the partitions as their LEF abstracts), the grid as pdngen leaves it and as the mend leaves it:

.. code-block:: text

   pdngen alone   V7 cuts 29649 failing 5930  first at (2.368, 1.341), (2.368, 2.043), (2.368, 19.842) um
   with the mend  V7 cuts 29649 failing 0

The own deck marks the first (4 markers: the two end cuts of each of the two V7 array cells, deep mode counting a
marker once per cell) and passes the second. Its other rules (V2 to V6 and V8) have no marker on either. The
directory's final layout passes it in 35 s.

Mend
----

After pdngen, the top's grid script sets 11 nm of M7 enclosure along y in each generated M7 to M8 via, which
extends each M7 column 11 nm past its end cuts. M7 runs vertically and the column ends 33 nm inside the M8 strap,
so the longer column stays inside the strap crossing. The script fails when it finds no such via; on the top it
found the two array sizes that pdngen makes (10 and 9 cuts). On the test layout the flow's deck finds the same
markers with and without the mend (none of them V7.M7.EN.1).

Layout with the mend
--------------------

The whole design was built again from an empty build folder: the partitions from commit 7a02ac9 (their stages'
inputs are those of commit ecf8609), the top from commit ecf8609 (``make backend-kcd``, 8 threads, its ECO stage
on 12). The partitions repeat their earlier figures, and their whole sign-off runs, with the own deck, pass:

.. code-block:: text

   SIGNOFF PASS kcd_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kcd_vpipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kcd_vpipe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +19.2 / +4.9 / +4.9 ps at SS and hold +5.4 / +6.8 / +6.8 ps at FF; ``make via-enclosure-<level>`` passes
on each. The top's stages gave the earlier figures up to the route stage (``3_place`` slow wns 0.0, hold 9.2;
``5_1_grt`` slow wns -11.2, tns -22.3, hold 7.4, no overflow). Its ECO stage took three rounds:

.. code-block:: text

   fix: round 0: 58 misses, 104 misses and near misses in all checks (114 s)
   fix: cells added 31 resized 4 moved 0 removed 0, nets routed again 72
   fix: round 1: 0 misses, 4 misses and near misses in all checks (109 s)
   fix: cells added 2 resized 0 moved 0 removed 0, nets routed again 4
   fix: round 2: 0 misses, 0 misses and near misses in all checks (91 s)
   6_final: slow wns 0.0 tns 0.0, fast hold 5.8

On the top's final GDS the own deck finds no marker (``make via-enclosure-kcd``, 2 minutes), and a flat count
finds 29,649 V7 cuts, none failing.

Not run on this layout: the whole sign-off runs of ``kcd`` and ``kcd_eco`` (so this top is not signed off), the
ECO top's GDS (``make eco-kcd``), sign-off's drc with ``--seed 2``, ``make via-enclosure-kcd-broken``, and the
project's checks on the top. The session's time ran out after the top's views.
