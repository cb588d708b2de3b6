Top routed again in full after the repairs
==========================================

The run of run record "Top with resistance-aware global route" (commit a38742d) lost its setup in the repairs
that follow global routing: their nets were routed incrementally and some came out several times their span.
This record holds the scratch trials on that run's databases, the changes of commit 3295b78, and the top's run of
that commit, which made by make from its tree step on, on 8 threads, and which stopped in the repair stage on
extracted wires. No sign-off run was made of this run; the last sign-off figures of the top stay those of
commit a38742d.

Long nets after the incremental routes
--------------------------------------

On the global-route database of commit a38742d (after both repairs) the longest nets were placement buffers'
outputs that cross the directory in the middle of the die:

.. code-block:: text

   net2849   len 666.0 hpwl 112.2 pins 2      place2849/Y at (221.7, 112.5) to ret_data[412] D at (110.9, 111.1)
   net2974   len 557.5 hpwl  75.7 pins 3
   net2959   len 602.0 hpwl  94.6 pins 4

Their guides step down across the directory in short M6 and M7 hops to y = 48 um and back. The router's gcell
usage on M6 over the directory (x 170 to 190 um) was 80 to 92% from y = 40 to 200 um, against 14 to 60% over
``u_vpipe2``, and about 1,200 nets cross the directory on M6, 20 to 27 in each 5 um of height. A net routed again
into that map has no room near its span.

Trials, each a scratch session on that database, 6 or 8 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS / hold at FF (ps)
     - Pins over the slew limit
     - ``net2849`` (um)
   * - as saved (incremental routes after both repairs)
     - -483.2 / +2.8
     - not read
     - 666.0
   * - whole top routed again, resistance-aware, 32 min
     - 0.0 / +0.8
     - 99
     - 190.5
   * - the same with the partitions' M5 obstructions dropped inside a 2 um band
     - 0.0 / +0.8 (same wire length, 637,218 um)
     - 99
     - 190.5
   * - whole reroute, then slew repair (88 nets, 127 buffers) and a plain incremental route
     - 0.0 / +0.8
     - 10 (``test_mode`` at five partition pins among them)
     -
   * - the same with a resistance-aware incremental route
     - 0.0 / +0.8
     - 10
     -

The third trial tested whether the router halves M6 above the partitions' M5 obstructions (a rule for fat vias
in the router's source); the result was the same to the micron, so that was not the cause and the change was not
kept. The fourth trial's sequence went into the top's hook after global routing (commit 3295b78).

Other changes of commit 3295b78
-------------------------------

- Region feeds: a region's feed runs along the channel and then the band, or along the middle channel and then the
  band, whichever crosses less of the partitions. ``clkregion_31`` (east edge, 7 registers) now has 5 feed
  buffers in place of 1 and read 603.5 ps at SS on global-route parasitics before balancing, against 710.0 ps in
  the run of commit a38742d.
- Lockups behind the scan input ports: sign-off times a lockup latch at its falling edge, which comes about 100 ps
  later through the top's tree at SS than the rising edge (flow, final database of commit a38742d: rise 727.7 ps,
  fall 827.1 ps, flops' mean rise 711.1 ps). The repair stage on extracted wires now clocks those latches through
  a buffer from an earlier point of their region's tree.
- The repair stage on extracted wires keeps a margin of 15 ps (3 ps before), after sign-off read hold -14.4 ps at
  FF on four scan inputs.

The run of commit 3295b78
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS / hold at FF (ps, flow)
     - Notes
   * - tree, after repair
     - -19.5 / +10.0
     - group means 41.6 ps apart at SS and 26.4 ps at FF after balancing on global route (23.0 and 40.4 in the run of
       commit a38742d); every group, the partitions' branches too, rose about 50 ps during that balancing
   * - first global route (resistance-aware, 35 min 10 s, no overflow)
     - -18.3 / -4.1
     -
   * - slew repair (246 nets, 393 buffers), incremental route
     - -63.3
     -
   * - setup and hold repair, second slew repair (79 nets, 124 buffers)
     - 0.0 / +5.2
     -
   * - whole top routed again (34 min 23 s, no overflow)
     - -111.2 / +4.4
     - the trial on the run of commit a38742d read 0.0 here
   * - slew repair (121 nets, 196 buffers), incremental route
     - -402.1 / +4.4, setup -82.0 at FF
     - the trial read 0.0 after 88 nets
   * - detailed route
     - -239.0 / -8.4 (extracted)
     - 9,317 violations after the first iteration, 0 at the end; 619,556 um
   * - repair on extracted wires
     - setup repair left -189.5
     - 460 hold buffers at the 15 ps margin, 29 delay buffers (groups 44.8 ps apart at SS, 20.4 at FF), lockup
       falling edge 780.9 -> 688.9 ps against the flops' mean of 681.1 ps, 34 drivers sized up and 28 buffers for
       slew (20 pins left), 2,595 nets routed again

The detailed route that follows the repair stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fill_return.response_ret\[16\]$_DFF_P_/SE does not have access point

so this run has no final database. What was learnt:

- The whole reroute spreads the crossings, but the incremental route of the slew repair that follows it lost 291
  ps here where the trial lost none. An incremental route into the map around the directory stays the cause of
  the long nets; the number of nets that it routes decides the loss, not the router's options.
- The 15 ps margin put 460 hold buffers into the routed top and 2,595 nets were routed again, and the detailed
  router then found a pin of an untouched neighbour without access (the trap that sign-off's closing notes name:
  destroy those nets' wires too and route again). The margin needs to be as wide as sign-off's difference only on
  the scan inputs where it was read, not on every endpoint.
- The balancing on global-route parasitics moves every group by the incremental routes of its own delay buffers,
  which reach the shared feeds.

Not done in this run: any sign-off check, the project's scripts, the picture. Next: repair slew before the whole
reroute with a wider slew margin so that no incremental route follows it, route the repair stage's new nets with
their neighbours' wires destroyed, and narrow the hold margin to the scan inputs.

Second try of the repair stage (commit c664f1b)
-----------------------------------------------

The repair stage was run again on the same routed database with the hook's change: the hook legalizes the cells
itself and destroys the wires of the cells that abut a moved or new cell in its row. The repairs repeated those of
the first try (460 hold buffers, the lockup tap, 20 slew pins left), and the hook reported:

.. code-block:: text

   route: 1375 cells moved or new, 2212 nets of their neighbours to be routed again
   route: 2595 nets routed again

The incremental global route of those nets was still running after 45 minutes on 8 threads, taking the clock nets'
non-default rules off to relieve congestion (``GRT-0273``), and the run was stopped there, before the detailed
route, at the end of the working session. Whether the neighbours' nets mend ``DRT-1231`` was therefore not seen.
The number of nets touched, which follows from the 15 ps hold margin on every endpoint, is what the next run has to
cut first.
