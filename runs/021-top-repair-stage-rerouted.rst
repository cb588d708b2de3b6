Top repair stage routed again, and a last whole route
=====================================================

The run of run record "Top routed again in full after the repairs" (commit 3295b78) stopped in the repair stage on
extracted wires with ``DRT-1231``, and its routing stage ended at -402.1 ps on global-route parasitics after the
incremental route of its last slew repair. This record holds two scratch trials on that run's databases, the run of
commit a915a23 (the repair stage alone, by make, on 8 threads, on the routed database of commit 3295b78) with its
sign-off run and the project's checks, and the changes that went into the next run.

Trials
------

Each trial is a scratch session in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS / hold at FF (ps, global-route parasitics)
     - Pins over the slew limit
     - Notes
   * - the routing stage's saved database (after the slew repair and its incremental route), as read
     - -402.1 / +4.4 (setup -82.0 at FF)
     - not read
     - the worst endpoints are fill-return registers and ``u_vpipe1/req_data[135]``
   * - that database routed again in full with the top's options, 6 threads, 30 min 3 s, no overflow
     - -2.0 / +4.5
     - 27 (worst ``_10954_/A2`` 0.717 ns)
     - ``net2849`` 127.2 um for a span of 112 um
   * - the repair stage on the routed database, its changed nets (2,595) routed by a plain global route around
       the other nets' wires, 4 threads
     - -111.6 / -27.8 (hold -35.9 at SS)
     - 185
     - 2 min 22 s, no overflow; the plain route routes only the nets without wires and keeps every other net's
       guides

The second trial went into the routing stage's hook (commit fda1090): after the slew repair that follows the first
whole reroute, the whole top is routed once more and nothing is routed incrementally after it.

The run of commit a915a23
-------------------------

The repair stage destroys every signal wire after its incremental global route and keeps the guides, so that the
detailed router finds each pin's access from the placement, as in the first detailed route.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - detailed route of commit 3295b78, extracted
     - setup -239.0 ps at SS, hold -8.4 ps at FF
   * - repairs (as in the first try of that record)
     - 51 slew nets (28 buffers, 7 sized), setup left -189.5 ps, 460 hold buffers, lockup tap fall 780.9 ->
       688.9 ps against the flops' mean 681.1 ps, 34 drivers sized up and 28 buffers for slew on extracted wires
   * - incremental global route of 2,595 nets
     - about 45 minutes; ``GRT-0273`` took the non-default rule off ``clkregion_7_net`` and
       ``clknet_0_clkregion_7_net``
   * - wires destroyed, detailed route from the guides
     - 16,991 nets; 11,166 violations after the first iteration, 0 at the end, 619,108 um
   * - sign-off (``signoff run signoff/kcd.toml -j 8``)
     - SIGNOFF FAIL: 24 checks passed; failed crossings, drc (stale pending row), clocks (stale pending row) and
       record; open slack and electrical

What passed: equivalence and the RTL check in full, LVS, DRC (0 markers outside the 17 rules that stock blocks
break, 171 of 851 windows), the IR drop (1.58%, 11.1 mV, against 2%), port skew (24.4 ps against 55.5), hold
(+2.2 ps at FF, +21.0 at SS), the levels and goals, the benches, coverage and mutants. The tool's lines for the
misses:

.. code-block:: text

   fail setup/func/SS: -0.78321 ns (at least 0), u_vpipe2/verdict_data[22] to verdict_data[2][22]$_DFF_P_/D;
        59 of 7299 endpoints miss, by 12.4 ns in all
   fail slew/func/SS: 142 pins over; worst verdict_data[2][22]$_DFF_P_/D 3.214 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst place3291/Y 100.1 fF (at most 92.16)
   fail unlisted/shift: 452 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to verdict_valid[3]
        (clk_core), rst_fab_n (asynchronous) to u_ahb_slave.state[3] (clk_fab)

The worst path leaves ``u_vpipe2`` through its repeater into ``wire7541`` (``BUFx16f``), which drives 117 fF with
1.07 ns of wire delay to the verdict register at the east edge: the incremental route sent the repaired net round
the directory, as in the routing stage of commit 3295b78. The crossings in the shift mode are the reset ports
through the reset synchronizers' test bypass, which ``test_mode`` selects there; they are now listed as a
crossing of their own in the shift mode (scheme ``other``), and the crossings group passes on this layout with the
entry (``--only crossings``). The record check compares with the figures of an older run in ``runs/signoff.csv``.

The project's checks on the final netlists of this run (commit a915a23):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset, synthesized and final netlists
     - pass, 12 control bits known from edge 6
   * - flat timing, shift mode
     - pass at SS and FF (hold +7.7 ps and +1.4 ps)
   * - flat timing, functional mode
     - fail: setup -776.5 ps at SS and -396.8 ps at FF on the same verdict path, hold +7.7 ps and +1.4 ps. The
       script had stopped on ``get_property NULL`` at a ``set_max_delay`` path to an internal pin, which has no
       capturing clock; it now prints ``none`` for it.
   * - clock tree across the levels
     - fail: 90.6 ps at SS (588.2 to 678.8 ps over 28,069 pins; the top's own registers 76.7 ps, each pipeline
       60.2 ps), 65.2 ps at FF, against 60
   * - cell mix
     - pass: 18,064 cells routed, SLVT 3.3%, 6 channels
   * - scan shift through every chain
     - pass: 28,111 flops in 5 chains of 7,005, 7,007, 7,006, 7,007 and 86, 7,071 shift cycles in 2,103 s

Changes for the next run
------------------------

- Routing stage (commit fda1090): the whole top is routed again after the last slew repair, as in the second
  trial.
- Repair stage (commit 80b4396): after the repairs every signal net loses its wire and is routed again in full by a
  plain global route around the clock nets' wires, which keep the balance made on extracted wires; then every wire
  is destroyed and the detailed router routes from the guides. Routing only the changed nets, incrementally or
  around the others' wires, is what sent the repaired crossing nets round the directory.
- Sign-off (commit f5d07e8): the shift mode's reset crossings listed.
- Repair stage (commit ce74a24): the slew repair on extracted wires takes each violating net from OpenSTA. The run
  of commit 80b4396 stopped in it (``invalid command name "NULL"``): OpenSTA prints the nets of the directory's
  pins as ``done_index[50]``, a name that the database does not find.
