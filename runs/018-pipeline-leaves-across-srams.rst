Pipeline clock leaves across the srams
======================================

The pipeline's clock slew miss of the previous run (93.9 ps at TT at 15 register clock pins, 60 ps allowed) and its
slew miss at FF (0.3227 ns at six pins of a placement buffer, 0.32 ns allowed) were traced and fixed at their
causes. The pipeline was rebuilt by make from the clock tree on 8 threads (commit b417ef5), and the ECO revision was
remade on it.

Clock slew
----------

The worst leaf nets were not long. ``clknet_4_1__leaf_u_replay.g_entry[0].entry_clk`` has three sinks within 16 um
of its driver, yet it read 15.8 fF and 3.8 kohm in that run's extracted parasitics. The global router's guides for it
showed why. The driver stands east of the tag sram ``u_tag_ram0`` (x 28.1 to 36.4 um, y 15.1 to 57.1 um), and two of
its registers stand in the 10 um strip between that sram and the context sram to the west. The route went north
around the sram's end to y = 76 um and back, about 40 um each way on M2 and M3:

.. code-block:: text

   guide M3 18.24 35.91 18.81 63.84
   guide M3 22.23 63.27 22.80 76.38
   guide M2 22.23 75.81 37.05 76.38
   guide M3 42.75 54.15 43.32 74.10
   guide M3 36.48 32.49 37.05 52.44

The tree builder clusters sinks by distance and does not see the macros. The tree step now gives the registers of a
leaf net that lie across a macro from its buffer a buffer of their own on their side, of the same size and on the
same input. A register counts as across when both L-shaped paths from the buffer cross the macro with its halo.
Where all of a buffer's sinks lie across, the buffer moves to them instead. The step runs where a level sets a leaf
span, so for the pipeline alone.

A first version also split the nets below the clock gates. A gate then drove 44.6 fF with 300 ps edges and its
registers came 200 ps late at FF on global-route parasitics (hold -212 ps before repair), so only leaf nets that no
gate drives directly are split now (67 buffers added, 6 moved). The global router's CUGR mode, which gives every
clock net the clock layer range, was also tried on the pipeline: its clock slew was 64.6 ps at SS, but it left
10,155 overflows and -76.4 ps of setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - worst clock slew at SS on global-route parasitics (ps)
     - 149.1
     - 36.4
   * - register clock pins over 60 ps at SS, global route
     - 21
     - 0
   * - hold at FF on global-route parasitics, before repair (ps)
     - -16.6
     - -11.0
   * - sign-off clock slew at TT (ps)
     - 93.9 at 15 pins
     - within 60
   * - tree spread at SS / FF, project check (ps)
     - 56.8 / 39.9
     - 60.1 / 43.5

The spread grew. The registers behind the new buffers are reached through their buffer's input net, which goes
around the sram as the leaf net did, and they set the late end (317.0 ps at SS, replay entries 0, 6, 8 and 9). The
project's clock-tree check fails at SS by 0.1 ps. Balancing the leaves on global-route parasitics, as the top does
for its groups, is the next step for the tree. It was not run, because any change to the pipeline's views starts the
top over.

Slew on extracted wires
-----------------------

The repair on the routed database judges slew on wire estimates (``EST-0027``). The top's own slew repair on the
extracted wires, which sizes up a driver or buffers midway to its loads, now lies in the library and runs in the
pipeline's repair stage too. In this run it found no pin over the limit, since the new tree changed the placement
around ``place1362``.

Sign-off
--------

.. code-block:: text

   PASS  clocks       10 of 10 items passed
         slew/func/TT: 28.949 ps (at most 60), u_fill.g_entry[6].stored_key[3]$_DFF_P_/CLK; 0 of 5384 pins over
   PASS  electrical   13 of 13 items passed
         slew/func/FF: 0 pins over; worst _30129_/A1 0.3047 ns (at most 0.32)
   SIGNOFF PASS kcd_vpipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kcd_vpipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Previous run
     - This run
   * - setup at SS / hold at FF, ``kcd_vpipe`` (ps)
     - +25.7 / +3.5
     - +18.9 / +5.1
   * - setup / hold, ``kcd_vpipe_eco`` (ps)
     - +9.4 / +3.3
     - +19.7 / +4.5
   * - ECO cells added or moved (200 allowed)
     - 31
     - 31
   * - power at TT (mW)
     - 27.2
     - 27.2
   * - routed cells with taps, before fill
     - 28,635
     - 26,751

Both pending rows of the pipeline and the two of the ECO revision were removed, and both runs pass in full. The
first run after the layout failed only on those rows ("nothing fails under the pending row"), and the second run,
with ``--record``, is the one recorded. Where the 1,884 fewer routed cells come from was not broken down by kind.

The library's tree script changed, so make rebuilt the directory's tree as well. Its tree step set none of the new
settings, its database came out byte for byte the same, and no later stage of the directory ran again.
