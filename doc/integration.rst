Integration notes
=================

Sistrum-KCD is delivered to the NIC's top level as one hardened block, ``kcd``, that contains four copies of the
pipeline partition and one directory partition. This chapter lists what the NIC's top level must provide and what
it receives.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - West
     - ``req<i>_valid``, ``req<i>_ready``, ``req<i>_data``
     - the packet parser, abutted
   * - East
     - ``verdict<i>_valid``, ``verdict<i>_data``
     - the DMA engine, beyond a channel
   * - North
     - ``fill_req_*``, ``fill_rsp_*``
     - the DMA engine's fill channel
   * - South
     - ``upd_*``, ``ahb_*``, ``clk_core``, ``clk_fab``, resets and scan
     - the command processor and the fabric

Each edge holds its pins in one order, the same in both revisions and listed pin by pin in the hand-off set's
``kcd_pins.csv`` (edge, place along it, pin, layer and centre). Along the west and east edges the order runs
from south to north, along the north and south edges from west to east:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins in order
   * - West
     - M6
     - ``req2_data[0:171]``, ``req2_ready``, ``req2_valid``, then the same for pipelines 3, 1 and 0 (696 pins)
   * - North
     - M7
     - ``fill_req_data[0:39]``, ``fill_req_ready``, ``fill_req_valid``, ``fill_rsp_data[0:159]``,
       ``fill_rsp_valid`` (203 pins)
   * - East
     - M6
     - ``verdict3_data[0:87]``, ``verdict3_valid``, then the same for pipelines 2, 0 and 1 (356 pins)
   * - South
     - M7
     - ``upd_data[0:167]``, ``upd_ready``, ``upd_valid``, ``clk_core``, ``clk_fab``, ``rst_core_n``,
       ``rst_fab_n``, ``scan_en``, ``test_mode``, ``scan_in[0:4]``, ``scan_out[0:4]``, then the AHB-Lite port
       (``ahb_haddr`` to ``ahb_hwrite``, 87 pins), 272 pins in all

The requests and verdicts of ``u_vpipe2`` and ``u_vpipe3``, the pipelines of the south half, take the southern
half of the west and east edges, and those of ``u_vpipe0`` and ``u_vpipe1`` the northern half. Bits 7:4 and
167:32 of ``upd_data`` are not read and have no load inside the block.

The block routes signals on M1 to M7. M8 and M9 carry its power grid, and the parent's grid connects to the M9
straps. The input and output delays that the block was closed against are the specification's port budgets
(445 ps on requests and updates, 555 ps on verdicts with an 8 fF load, 500 ps on the fill ports, 1.0 ns on
AHB-Lite), each counted from the mean clock arrival at the block's registers.

Obligations of the neighbours
-----------------------------

- The DMA engine answers every fill request exactly once, in any order, and its fill channel is idle or reset
  together with ``rst_core_n``, because fill IDs restart after a core reset.
- The command processor makes a new context, or its removal, visible to DMA reads before it raises ``upd_valid``.
- ``scan_en`` and ``test_mode`` are held low in functional operation.
- ``rst_core_n`` and ``rst_fab_n`` are each asserted for at least 20 ns, 18 core cycles and 10 fabric cycles.

Clocks
------

``clk_core`` (900 MHz) and ``clk_fab`` (500 MHz) are asynchronous and enter at the middle of the south edge. The
block contains its own clock trees. The timing views give the clock insertion delay of each port's registers, and
the parent's clock tree balances against it.

Mean clock arrival at the top's registers, from the clock pin, on sign-off's parasitics of the release build (the
same in both modes and both revisions):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 637.3 ps
     - 471.9 ps
     - 376.4 ps
   * - ``clk_fab``
     - 87.6 ps
     - 64.9 ps
     - 52.7 ps

The port budgets count from these arrivals. In the release build's sign-off run the port registers' arrivals spread
28.8 ps at SS (55.5 ps allowed) and every port budget is met at every corner in both modes.

Power
-----

The parent connects VDD and VSS to the block's M9 straps, which run north to south every 20 um. Sign-off's IR run
feeds each strap every 40 um (108 points a net, listed in ``signoff/kcd.power.toml``, written by
``scripts/power_sources/power_sources.tcl``). In the release build the static drop was 1.53% (10.7 mV) at the top
against its 2%, with 0.28% in the pipeline and 0.53% in the directory from their own runs against 1% each, which
sums to at most 2.06% against the specification's 3%.

Sign-off's IR run draws a block's current at the middle of each of its supply pin shapes, so a strap written as
one shape would take a whole partition's share at a single point. The timing views' LEF abstracts, which
sign-off and the top's flow read, therefore write each VDD and VSS strap as overlapping 2 um pieces a micron
apart, and the current spreads along the strap as it does along the rails. The hand-off sets carry the straps
whole: ``make handoff`` joins the pieces of each strap into one rectangle, so an integrator's tools see one shape
per strap with the outline of its pieces.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are asynchronous, active low, and each is asserted for at least 20 ns, 18 core
cycles and 10 fabric cycles. Each is synchronized by two flops in its own domain and acts as a synchronous reset.
With A+1 and D+1 the first rising edges of its clock after the pin's assertion and deassertion, it acts on the
registers from edge A+3 to edge D+2. They may be asserted together or alone, in any order. After a core reset the
directory clears its banks in 256 core cycles, and ``upd_ready`` is first high at edge D+260. The fill channel must
have been idle or reset with ``rst_core_n`` (interface specification, "Clocks and resets").

Scan
----

Core chain ``c`` (``scan_in[c]`` to ``scan_out[c]``, ``c`` from 0 to 3) runs through chain ``c`` of ``u_vpipe2``,
``u_vpipe0``, ``u_dir``, ``u_vpipe1`` and ``u_vpipe3`` and then through a quarter of the top's own core flops, with a
lockup latch in front of each partition and after the last. A chain holds 4 x 1,346 pipeline flops, 978 or 979
directory flops, six latches and 643 or 644 of the top's flops (the stitch list of the top's placement stage in the
run of commit 3295b78). The fabric chain (``scan_in[4]`` to ``scan_out[4]``) holds the 86 fabric flops. Shift
runs at 100 MHz with ``scan_en`` high and ``test_mode`` high; both are held low in functional operation.

Estimates
---------

The SRAM macros have a typical-corner timing view only. Every level's timing at SS and FF uses it with a 10% derate
(design specification, pipeline stages), and their power in the IR run is the specification's figure for each
macro. Timing through the SRAMs and the IR share of the SRAMs are therefore estimates, not characterized figures.

Hand-off sets
-------------

``make handoff-<revision>-<level>`` builds the set of one level and revision under ``build/handoff/`` from the
level's final database and a whole sign-off run of it that gives SIGNOFF PASS on the same GDS, and fails when that
run or any part of the set is missing. None of these files is committed. A set of ``kcd`` contains:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``kcd.gds``
     - the layout with the partitions' layouts merged in; each SRAM is an empty cell of its macro's name, since
       the kit gives the SRAM macros no layout, and the integrator's stream-out places the memories' own layouts
   * - ``kcd.lef``
     - the abstract, with the signal pins on M6 and M7, the M9 supply straps whole and the obstructions
   * - ``kcd_slow.lib``, ``kcd_typical.lib``, ``kcd_fast.lib``
     - timing views at SS, TT and FF, each written in its own session
   * - ``kcd.v``
     - the top's final netlist, in which the partitions are instances of ``kcd_vpipe`` and ``kcd_dir``, whose
       netlists are in the partitions' sets
   * - ``SS.spef``, ``TT.spef``, ``FF.spef``
     - sign-off's parasitics at each corner
   * - ``kcd_func.sdc``, ``kcd_shift.sdc``
     - the constraints of each mode as plain SDC, read back by OpenSTA
   * - ``kcd_pins.csv``
     - the pin order, edge by edge
   * - ``reports/``
     - sign-off's timing and IR reports, its ``report.json`` and a summary, and a map of the static drop on VDD

The partitions' sets hold the same files under their own names.

Revisions
---------

Both revisions ship. They differ only inside the four pipeline copies: the ECO revision cancels the install of a
fill when an invalidation from an update arrives for the same cache set in the same cycle, and the base revision
installs it and clears its valid bit a cycle later (interface specification, "Deviation of the ECO revision").

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - Pipeline layout
     - ``kcd_vpipe`` built from its RTL
     - the base's routed pipeline changed by script, 31 cells added or moved, the same power grid shape by shape
   * - Pipeline function
     - installs a fill and clears its valid bit a cycle after an update's invalidation of the same set
     - cancels the install when the invalidation arrives in the same cycle
   * - Directory
     - ``kcd_dir``
     - the base's set
   * - Top layout and GDS
     - the top's own layout
     - the same layout with the ECO pipeline in the four places
   * - Top's views and SDC
     - written with the base pipeline's views
     - written from the same layout and parasitics with the ECO pipeline's views
   * - Outline, pins, pin order, power grid, clock trees, port budgets
     - the same in both
     - the same in both

The partitions' views are written by ``write_timing_model`` and then corrected in the same session. Each setup
and hold value is timed again with the partition's derates in place and written as a table over data transitions
of 0, 80 and 320 ps, and the fast view's clock-to-output arcs carry the early arrival, divided by the top's early
derate of 0.95, which the top applies to the arc again. The slow view keeps the late arrival. The fast view is used
for setup at FF too, where its registered outputs read 9 to 16 ps optimistic against more than 189 ps of slack.
On the release build (``make view-accuracy-kcd`` and ``view-accuracy-kcd_eco``, 6,320 boundary paths in each
revision, the two revisions within 0.1 ps of each other) the views read at most 19.9 ps optimistic for setup at
SS, at the directory's ``ack_valid`` and the pipelines' ``inv_valid`` inputs, whose paths have more than 630 ps of
slack, and 11.3 ps at ``miss_ready``; every other port group reads within 2.9 ps optimistic. For hold at FF they
read at most 6.8 ps optimistic, at the pipelines' invalidation and return inputs (``inv_evict``, ``inv_index``,
``ret_data``, ``inv_txn``, ``inv_way``), all with more than 40 ps of slack. So a parent that times the block
through them should keep 20 ps of setup and 7 ps of hold margin at the partition boundaries, which the top's ECO
stage does by also timing flat. The earlier measurement, on the layout of commit 78ca268 (run record "Partition views against
flat timing"), by port group, view-based slack less flat slack:

.. list-table::
   :header-rows: 1

   * - Check and pins
     - Worst (ps)
     - Mean (ps)
     - Spread (ps)
   * - setup at SS, inputs of the pipeline (``req_data``, ``ret_data``, ``inv_index``)
     - +2.8
     - -3.8 to -4.2
     - 6.5 to 8.0
   * - setup at SS, outputs of the pipeline (``verdict_data``)
     - -5.1
     - -6.6
     - 2.3
   * - setup at SS, inputs of the directory (``upd_data``)
     - -0.8
     - -2.8
     - 5.5
   * - setup at SS, pipeline to directory (``miss_data``)
     - -2.3
     - -12.6
     - 77.6
   * - hold at FF, inputs of the pipeline (``req_data``)
     - +4.0
     - +2.5
     - 4.4
   * - hold at FF, registered outputs of both partitions
     - -0.2
     - -0.3 to -1.2
     - 0.3 to 1.0
   * - hold at FF, pipeline to directory (``miss_data``)
     - -0.8
     - -39.2
     - 46.7

A positive figure is optimistic. On that layout the views were within 4 ps of flat timing on the optimistic side, so a parent that
times the block through them keeps that margin. Paths between two partitions pass two views and read pessimistic.
The slow view's hold and the clock slew at the partition's clock pin are not corrected. The block's own views,
which the NIC's top level receives, are written the same way, from constraints without the input driving cell.
Each clock-to-output arc of the fast view carries the early arrival from its own clock (``clk_fab`` for
``ahb_h*`` and ``scan_out[4]``, ``clk_core`` for the rest). ``make handoff-hold-kcd`` and ``handoff-hold-kcd_eco``
time hold at the block's outputs through the fast view, as the one instance of a parent with 8 ps of hold
uncertainty, against flat timing of the whole hierarchy, and give the margin that remains by port group. On the
release 1.1 layout (run record "Directory at its outline and the ECO fill ID check") both revisions give the same
figures. The view reads 1.9 to 3.8 ps pessimistic at every output but one, so 9.9 to 11.8 ps of margin remain:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - View less flat (ps)
     - Margin of 8 ps (ps)
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_out[4]``
     - ``clk_fab``
     - -2.0 to -1.9
     - 9.9 to 10.0
   * - ``fill_req_*``, ``req<i>_ready``, ``upd_ready``, ``verdict<i>_*``
     - ``clk_core``
     - -3.8 to -2.4
     - 10.4 to 11.8
   * - ``scan_out[0]``, ``scan_out[2]``, ``scan_out[3]``
     - ``clk_core``
     - -3.5 to -3.4
     - 11.4 to 11.5
   * - ``scan_out[1]``
     - ``clk_core``
     - +66.1
     - -58.1

At ``scan_out[1]`` the fast view is optimistic: the parent reads 143.1 ps of hold slack where flat timing gives
77.0 ps, so ``make handoff-hold-kcd`` and ``handoff-hold-kcd_eco`` fail there. Its earliest path runs from
``verdict_data[3][14]`` through a BUFx16f repeater and 51.6 ps of wire to the port, with no port buffer at the pin.
The view gives that output a pin capacitance of 26.13 fF, the wire's, where every other output has 0.07 to 0.11 fF.
A parent adds it to its own load although the arc's tables already hold the wire, so it reads the arc at about
30 fF instead of 4. A parent that times hold at ``scan_out[1]`` through the fast view must not rely on it: flat,
the output has 77.0 ps of hold slack, which covers the 8 ps of uncertainty.

Each mode's SDC is written by the timing tool on the level's final database and is plain SDC. Every port delay
names a reference pin, the clock pin of the register whose arrival is nearest the mean clock arrival at the block's
registers, and a plain OpenSTA session reads each file back with the set's netlist, views and parasitics without a
warning. The reference pins and their arrivals against the mean, on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock and reference pin
     - SS
     - TT
     - FF
   * - ``kcd``
     - ``clk_core``, ``u_fill_arbiter.fill_req_data[4]$_DFFE_PP_/CLK``
     - 637.0 ps (mean 637.3)
     - 471.9 ps (471.9)
     - 376.5 ps (376.4)
   * - ``kcd``
     - ``clk_fab``, ``u_ahb_slave.scratch[1]$_SDFF_PN0_/CLK``
     - 87.6 ps (87.6)
     - 64.9 ps (64.9)
     - 52.7 ps (52.7)
   * - ``kcd_dir``
     - ``clk_core``, ``gen_bank[1].u_bank.d1_index_q[15]$_DFFE_PP_/CLK``
     - 273.6 ps (273.6)
     - 203.0 ps (202.9)
     - 163.3 ps (163.3)
   * - ``kcd_vpipe``
     - ``clk_core``, ``u_replay.g_entry[5].stored[12]$_DFF_P_/CLK``
     - 268.0 ps (268.0)
     - 197.3 ps (197.4)
     - 158.3 ps (158.3)

One pin serves every corner, so the written budgets count from an arrival up to 0.3 ps away from the mean. The figures are from the
base sets. The ECO pipeline's set takes ``u_ingress.g_skid[1].stored[165]$_DFF_P_/CLK`` at 268.4, 197.5 and
158.5 ps, and the ECO sets of the top and the directory take the base's pins.

Every set of release 1.0 is built from the release build's whole sign-off run of its level and revision, each
SIGNOFF PASS on the set's own GDS (run record "Release build"). The ECO set of the directory is the base's, since the
ECO leaves the directory untouched. The ECO revision's top has timing views of its own, written from the same layout
and parasitics with the ECO pipeline's views in the four pipeline places.
