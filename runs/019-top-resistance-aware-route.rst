Top with resistance-aware global route
======================================

The third run of the top at the outline (run record "Top at the outline with the middle-channel topology") left
three causes: the repeated buses ran on the resistive lower layers, the clock groups drifted apart on global-route
parasitics, and the lockup latches in front of each partition missed their half-cycle path to its scan inputs. Each
was traced in scratch sessions on that run's tree database, fixed in the flow, and the top was built again by make
on the views of the pipeline of run record "Pipeline clock leaves across the srams" (commits 44ffa7a and 804386e),
on 8 threads.

Buses on the lower layers
-------------------------

A global route of the third run's tree database with the router's resistance-aware layer assignment for the most
critical tenth of the nets (``-resistance_aware -critical_nets_percentage 10``) took the setup at SS before any
repair from -428.5 ps to -11.9 ps, with no overflow. The layers of each request net were not read, but the demand on
M7 halved:

.. list-table::
   :header-rows: 1

   * - Global route of the third run's tree
     - Stock layer assignment
     - Resistance-aware
   * - setup at SS before repair (ps)
     - -428.5
     - -11.9
   * - M6 / M7 demand (tracks)
     - 321,329 / 422,937
     - 334,859 / 215,214
   * - overflow
     - 0
     - 0
   * - router's time on 4 threads
     -
     - 25 min 37 s

The routing stage's first global route now takes these options through the top's hook ahead of global routing. The
repairs' incremental routes stay plain. With the options on the tree step's own global route as well, the balancing
stopped in OpenSTA on its second pass:

.. code-block:: text

   [ERROR STA-2300] vertex u_vpipe0_lockup2.u_latch/D level 50 != bfs level 40
   terminate called after throwing an instance of 'std::runtime_error'

so the tree step routes plainly, as in the third run.

Clock branches
--------------

In the third run the pipelines' branches came 43 to 65 ps later on global-route parasitics than on placement,
against 3 ps for the directory, whose branch buffer stands at its pin. Each pipeline pair was fed over one 71 um net
along the middle channel. That net now has a buffer at each trunk spacing (two buffers, 24 um apart), and the four
branches moved by 18 ps together, within 1 ps of each other:

.. list-table::
   :header-rows: 1

   * - Branch, SS (ps)
     - Placement
     - Global route
   * - ``u_vpipe0`` / ``u_vpipe2``
     - 570.9 / 570.9
     - 588.5 / 588.4
   * - ``u_vpipe1`` / ``u_vpipe3``
     - 569.8 / 569.8
     - 589.2 / 589.1
   * - ``u_dir``
     - 576.8
     - 583.7

One region of top registers still jumped. ``clkregion_31`` holds 7 registers at the east edge (359.9, 69.0 um), fed
from the east channel across ``u_vpipe3``, where no feed buffer can stand. It read 570.0 ps at SS on placement and
710.0 ps on global-route parasitics. The balancing keeps the latest group as its target, so every other group was
delayed toward it (134 delay buffers), and the groups ended at 702.1 to 725.1 ps at SS and 365.9 to 400.0 ps at FF,
23.0 and 40.4 ps apart. Why the crossing to that region reads 140 ps on global-route parasitics was not traced.
Joining such small edge regions to a neighbour, or feeding them along the edge band, is the next step.

Lockup latches
--------------

Each lockup latch in front of a partition now stands 2 um outside the partition's edge at the scan input that it
drives (20 latches). The latch passes data while the clock is low, so its path to the scan input has half a cycle.
From the placer's spot it missed by 99.9 ps after the tree, and hold repair at its input stopped short
(``RSZ-0064``), since any delay there came out of that half cycle.

The run of this build
---------------------

Placement met setup and hold (hold +41.0 ps at SS and +9.3 ps at FF on placement parasitics, 14,742 cells). The tree
step ended with setup met and hold +14.3 ps and +10.1 ps after repair, 17,097 cells. The routing stage's
resistance-aware global route needed 26 of its 50 extra iterations and 34 min 54 s on 8 threads, and ended with no
overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1756178        332533           18.94%             0 /  0 /  0
   M7             1988607        229714           11.55%             0 /  0 /  0
   Total          5384517       1018445           18.91%             0 /  0 /  0

On its parasitics no setup path failed. The repairs after it then lost timing. The slew repair found 240 nets over
the limit and added 382 buffers, and after the incremental route of those nets setup read -74.1 ps. Setup repair
brought that to -15.5 ps, and the second slew repair (106 nets, 158 buffers) with its incremental route left -483.2
ps (TNS -4,341 ps), on fill-return registers at the end of placement buffers that now drive 96 to 103 fF:

.. code-block:: text

     1  102.9  661.3   79.8 1462.4 ^ place2849/Y (BUFx2_ASAP7_75t_L)
              1668.1  553.6 2015.9 ^ u_fill_return.ret_data[412]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -483.2   slack (VIOLATED)

The incremental routes are plain, so the nets that the repairs split are routed again without the layer assignment
of the first route. Whether that, or a detour around the buses' tracks, made these nets some 500 um long was not
read.

Detailed routing ended with no violation after about an hour on 8 threads (2,139 after the first iteration). On
the extracted wires setup read -343.5 ps at SS and hold -4.4 ps at FF. The repair stage on those wires balanced the
clock groups once more (38 delay buffers, 24.3 ps apart at SS and 38.4 ps at FF) and found 62 pins over the slew
limit, and then stopped where the slew repair sized up a repeater:

.. code-block:: text

   [ERROR ODB-0368] Attempt to change master of dont_touch instance repeat_net185_0

The repeaters and their nets are held only against the repairs, so the hook now releases them before its own slew
repair, and the stage was run again from the routed database. In that run the slew repair on the extracted wires
sized up 60 drivers and added 23 buffers over three passes, which left 20 pins over the limit, and 736 nets were
routed again. The detailed router, which visits the whole top again, ended with no violation. The flow's final
report reads setup -250.7 ps at SS (TNS -1,940.8 ps) and hold -11.1 ps at SS and -14.4 ps at FF. A partial sign-off
run of this layout (``--only`` the design, structure, equivalence, RTL, placement, grid, routing, parasitics,
slack, clocks, electrical, corners, IR, levels and goals groups, so without DRC, LVS and the benches) gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  slack        21 of 30 items passed
         setup/func/SS -0.2507 ns, _18727_/QN to u_fill_return.ret_data[360]$_DFF_P_/D; 22 of 7299 endpoints miss
         hold/func/FF -0.014437 ns, u_fill_return.ret_data[369]$_DFF_P_/QN to ...ret_data[384]$_DFF_P_/SI
   OPEN  electrical   7 of 13 items passed
         slew/func/SS 242 pins over; worst _11519_/A2 1.311 ns (at most 0.32)
   OPEN  clocks       15 of 16 items passed
         port_skew/func/SS 0.11129 ns (at most 0.05555), u_vpipe2_lockup3.u_latch/CLK at 0.7812, mean 0.67
   FAIL  ir           2 of 3 items passed
         drop/VDD 1.4253 % (at most 2); drop/VSS 1.35 %; pending row kcd:ir no longer fails
   PASS  levels       2 of 2 items passed

The equivalence and RTL checks now pass in full at the top, so their ``tool:`` rows were removed, as was the IR
row: the top drops 1.43% against its 2%. The rows of the slack, slew and port skew misses were rewritten with these
figures. DRC, LVS, the benches and the power run were not run on this layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Third run of the previous build
     - This build
   * - setup at SS before the repairs after global route (ps)
     - -428.5
     - 0.0
   * - setup at SS / hold at FF at the end of the global-route stage (ps)
     - -240.8 / -27.2
     - -483.2 / +2.8
   * - clock group means after balancing, SS / FF span (ps)
     - 21.6 / 42.3
     - 23.0 / 40.4
   * - overflow
     - 0
     - 0
   * - cells after global route
     - 18,353
     - 17,635
   * - setup at SS / hold at FF after detailed route, extracted (ps)
     - not reached
     - -343.5 / -4.4
   * - setup at SS / hold at FF, final database (ps, flow)
     - not reached
     - -250.7 / -14.4
