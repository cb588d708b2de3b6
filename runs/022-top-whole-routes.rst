Top with whole routes after every repair
========================================

The run of commit ce74a24 takes the changes of run record "Top repair stage routed again, and a last whole route":
the routing stage routes the whole top once more after its last slew repair, and the repair stage on extracted
wires routes every signal net again, around the clock nets' wires, before the detailed route. It was made by make
from the tree step of commit 3295b78 (whose inputs are unchanged) in a second build folder, on 8 threads; the
stages from the routing stage on ran at commits fda1090 to ce74a24, whose flow inputs for those stages are those of
commit ce74a24. Its repair stage first stopped in the slew repair at commit 80b4396 (``invalid command name
"NULL"``, the net-name lookup fixed in commit ce74a24) and was run again.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS / hold at FF (ps, flow)
     - Notes
   * - first global route (resistance-aware, 31 min 12 s)
     - -18.3 / -4.1
     - the same as in the run of commit 3295b78, step for step, up to the last route
   * - repairs, whole reroute (34 min 12 s), slew repair (121 nets) and its incremental route
     - -111.2, then -330.3 / +4.4
     - as in the run of commit 3295b78 (-402.1 there after the same steps)
   * - whole top routed once more (32 min 57 s, no overflow)
     - -2.8 / +3.7
     - the trial on the run of commit 3295b78 read -2.0
   * - detailed route, extracted
     - -16.4 / -3.2
     - 8,506 violations after the first iteration, 0 at the end, 595,567 um (619,783 um in the run of commit
       a915a23)
   * - repairs on extracted wires
     - setup repair left 6 endpoints
     - 72 slew nets (30 buffers), 457 hold buffers at the 15 ps margin, 26 delay buffers (groups 43.7 ps apart at
       SS, 23.2 at FF), lockup tap fall 737.1 -> 645.1 ps against the flops' mean 661.3 ps, slew on extracted
       wires 40 -> 21 -> 2 pins (25 drivers sized up, 27 buffers)
   * - every signal net (17,213) routed again around the clock nets, 22 min 49 s; wires destroyed, detailed route
     - 6_final report -10.6 / -1.1
     - 7,755 violations after the first iteration, 0 at the end

Sign-off (``signoff run signoff/kcd.toml -j 8``) gave SIGNOFF FAIL with 27 checks passed, slack and electrical
open on their pending rows and the record failed on the figures of the run of commit a915a23 (power, setup, wire
length), which ``scripts/record/record.py`` then wrote from this run. DRC (0 markers outside the 17 rules that stock
blocks break), LVS, equivalence, the IR drop (1.59%, 11.1 mV), port skew (35.0 ps against 55.5 ps), the levels,
goals, benches, coverage and mutants (27 of 30, 19 of 20) pass. A first sign-off run in this build folder had no
partition runs beside it: the levels check failed on both partitions ("no run of its own has judged this GDS") and
power counted the top alone (14.4 mW, so its IR drop was too low); the folder was given the partitions' runs of
this build and sign-off run again, and only that run is reported here.

The ECO revision's configuration (``signoff run signoff/kcd_eco.toml -j 6``) on this layout, read again with the ECO
pipeline's abstract and streamed with its layout by ``make eco-kcd``, gave 28 checks passed, among them frozen (25
items: nothing of the top's own changed), macros, LVS, DRC, equivalence and the levels; slack and electrical open on
the same misses as the base, and the record failed on the older run's setup and wire length until it was written
from this run. With the records written, every check that fails in either revision is on a pending row.

The project's checks on this layout, against those of the run of commit a915a23:

.. list-table::
   :header-rows: 1

   * - Check
     - Run of commit a915a23
     - Run of commit ce74a24
   * - setup at SS (sign-off)
     - -783.2 ps, 59 endpoints
     - internal paths met; one output, ``verdict2_data[56]``, -11.0 ps
   * - hold at FF (sign-off)
     - +2.2 ps
     - -1.05 ps at 2 endpoints (``u_counters.count[220]`` to ``count[221]``, registers in two clock regions 35 ps
       apart)
   * - pins over the 0.32 ns slew limit at SS (sign-off)
     - 142 (worst 3.214 ns), one over the capacitance limit
     - 48 (worst ``_12179_/A2`` 0.406 ns), none over the capacitance limit
   * - port skew (sign-off clocks)
     - pass
     - pass
   * - flat timing, functional mode
     - -776.5 ps at SS, hold +1.4 ps at FF
     - -18.7 ps at SS, hold -1.1 ps at FF
   * - clock tree across the levels
     - 90.6 ps at SS, 65.2 ps at FF
     - 110.3 ps at SS, 75.3 ps at FF; the top's own pins span 552.1 to 646.9 ps at SS
   * - four-state reset, cell mix
     - pass
     - pass (18,059 cells, SLVT 3.1%)
   * - scan shift through every chain
     - pass
     - pass (chains of 7,005, 7,007, 7,006, 7,007 and 86 flops)

The clock-tree check takes the rising edge at every register's clock pin, the lockup latches' too. The four
latches behind the scan input ports are clocked from an earlier tap so that their falling edge meets the flops'
mean, and their rising edge then comes about 90 ps early; they are probably the top's earliest pins here (not
traced).

The whole routes did what the trials said: the repaired crossing nets no longer go round the directory, and the
top's setup misses shrank from 59 endpoints and 783.2 ps to one output 11.0 ps short. The misses left are small
and local: a driver and the output buffer of ``verdict2_data[56]``, a delay cell at each of the two counter
endpoints, and drivers to size up at 48 pins, which sign-off reads up to 86 ps over where the flow's extraction
read two pins over. They are the work of a scripted ECO stage on this routed database, which does not exist yet.
