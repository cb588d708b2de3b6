Netlist checks outside sign-off
===============================

Two checks simulate the gate-level netlists of every level in places that sign-off does not judge. The scan shift
check proves that each stitched chain connects its own ``scan_in`` to its own ``scan_out`` through exactly the
flops that the flow reported, and the reset check proves that no control output is unknown once the reset has
acted from an unknown start. Both run in Icarus Verilog 13 with the kit's four-state cell models from
``$PLATFORM_DIR/verilog/stdcell`` and the SRAM models in ``tb/models/``. Sign-off's gate simulation starts from
random two-state values and does not exercise the scan paths, so neither question is answered there.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``scan-shift-<level>``
     - The scan shift check on the netlists of ``SCAN_STAGE`` (default ``3_place``)
   * - ``reset-xcheck-<level>``
     - The reset check on each stage of ``RESET_STAGES`` (default ``1_synth 3_place``), also as
       ``reset-xcheck-<level>-<stage>``
   * - ``scan-shift-<level>-broken``, ``reset-xcheck-<level>-<stage>-broken``
     - The same check on a faulty copy of the netlist, which must fail
   * - ``project-checks``
     - Every scan shift and reset check of ``kcd``, ``kcd_vpipe`` and ``kcd_dir``

The targets are in ``scripts/scripts.mk``. Each check prints one line that starts with ``PASS`` or ``FAIL`` and
exits non-zero on failure. A missing netlist, report or model is a failure. Work files go to
``$(CHECKS_DIR)/<level>/`` (default ``build/checks``). ``make -k -j3 project-checks`` runs all checks to the end
even when one fails.

Netlists and models
-------------------

A stage of ``3_place`` or later is read from the layout database and written out as Verilog by OpenROAD
(``read_db``, ``write_verilog``). ``1_synth`` and ``6_final`` are read as Verilog. At the top the partitions are
macros in the database, so the netlists of ``kcd_vpipe`` and ``kcd_dir`` at the same stage are read with it.

The kit models only the RVT cells. Each check writes a copy of the models into its work folder in which every
module is repeated under its LVT and SLVT names, since the function of a cell does not depend on its threshold
voltage. Icarus reports that it does not support ``ifnone`` on edge-sensitive paths in a few specify blocks.
The message is expected, because specify blocks are not used in a zero-delay run.

Verilator must not be used for these checks. It accepts the kit's sequential primitives, but on the placed
``kcd_vpipe`` it measured chains of 634 to 685 flops where Icarus measured 1,345 and 1,346, so the kit's flops are
not simulated correctly there.

Scan shift
----------

The netlist is held in shift mode and a random bit sequence is shifted into every chain at once.

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - ``test_mode``, ``scan_en``
     - 1
   * - ``clk_core``, ``clk_fab``
     - One 100 MHz clock on both, so the fabric chain shifts with the core chains
   * - ``rst_core_n``, ``rst_fab_n``
     - 1
   * - ``scan_in``
     - An independent random bit for each chain in each cycle, seed 1, changed at the falling edge
   * - Other inputs
     - 0

``scan_out`` is sampled at each falling edge for the longest chain's length plus 64 cycles. Every flop starts
at x, so a chain's output first becomes known after exactly as many cycles as the chain has flops. From then on
it must repeat its own ``scan_in`` delayed by that count, inverted when the count is odd, because ``SDFHx*``
drives only ``QN``. The lockup latches at the top are open while the clock is low and add no cycle.

The expected length of each chain comes from the placement's list ``build/<level>/reports/scan_chains.txt``, or
for the tree stage and later from the tree step's ``scan_chains_4_cts.txt``, since the tree step stitches the chains
again. ``SCAN_STAGE`` picks the stage (``6_final`` by default). ``make signoff`` runs the check on ``4_cts`` and
``6_final``. At the top a partition
named in a chain adds that partition's chain of the same number. The top's report lists each core chain's
partitions in chain order ahead of the top's own flops, and does not list the lockup latches. Before the run the
check also counts the scan flops in the netlist, partitions included, and requires that every one of them is on a
reported chain and that no flop without scan is left.

.. list-table::
   :header-rows: 1

   * - Fault
     - Reported as
   * - Broken chain, or a chain longer than the run
     - ``scan_out`` stays unknown
   * - Swapped chains
     - ``scan_out[i]`` follows another ``scan_in``
   * - Shortened or lengthened chain
     - Measured length differs from the report
   * - Extra or missing inversion
     - Wrong parity
   * - Flop left off every chain
     - Count of scan flops differs from the report

``--break`` swaps the ``SI`` connections of the flop halfway along chain 0 and the flop a quarter along chain 1,
among the level's own flops, so that the two chains exchange their tails.

Reset
-----

Every flop and latch starts at x. Both resets are held low from time zero for the specification's minimum of
20 ns, which covers the first 18 rising edges of ``clk_core``, and every other input is 0.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - First rising edge
   * - ``clk_core``
     - 1.111 ns
     - 0.556 ns
   * - ``clk_fab`` (top only)
     - 2.0 ns
     - 1.3 ns

The control outputs are sampled 0.1 ns after each of 318 rising edges of ``clk_core``. They must be 0 or 1 from
edge 18, the last edge of the reset, to the end, which is 300 edges after the release and past the directory's
256-cycle bank clear. Control outputs are chosen by name.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
   * - ``kcd_vpipe``
     - ``req_ready``, ``verdict_valid``, ``miss_valid``, ``done_valid``, ``ack_valid``, ``event_*``
   * - ``kcd_dir``
     - ``miss_ready``, ``done_ready``, ``upd_ready``, ``fwd_valid``, ``ans_valid``, ``inv_valid``, ``event_*``
   * - ``kcd``
     - ``req<i>_ready``, ``verdict<i>_valid``, ``fill_req_valid``, ``upd_ready``, ``ahb_hreadyout``,
       ``ahb_hresp``

The partitions take a synchronous reset, so data flops without a reset keep x and data outputs may stay unknown.
The check prints how many data output bits are unknown at the end. A count near the full width shows that the
simulation is four-state and that the pass is not an artefact of two-state values.

``--break`` looks for the flop nearest to each control output in turn, through the level's own cells, and ties
the ``D`` pin of the first one found to its own ``QN``, so that the flop no longer sees the reset.
``--break OUTPUT`` names the output.

Not covered
-----------

Both checks are zero-delay, so hold and setup along the chains and at the lockup latches are left to static timing.
The scan shift does not test capture cycles, the clock gates with ``scan_en`` low, or the fabric chain on a
clock of its own phase. The reset check covers one sequence only: both resets together from power-up with idle
inputs. It does not judge the values of the control outputs, which the testbench does, nor a reset asserted during
traffic or a reset of one domain alone. The SRAMs are the behavioural models of ``tb/models/``, not the kit's.

Chain check
~~~~~~~~~~~

``scripts/check_chains.tcl`` is the chain walk of the floorplan check, which sources it on the placed database.
``make check-chains-<level>-<stage>`` runs it alone on ``4_cts`` or ``6_final``, where the chains have been
stitched again. From each ``scan_in`` it follows buffers, lockup latches and, at the top, each partition's chain to
the next scan flop, and fails unless every chain reaches its own ``scan_out`` through exactly one successor at each
step, ends on no synchronizer's first stage, and every scan flop lies on exactly one chain. The broken copy
(``-broken``) feeds chain 0's first own flop from ``scan_in[1]`` and fails. It was seen to fail on the directory's
tree stage with three findings.

Layout checks
-------------

Sign-off judges each level on its own, and at the top it times the partitions through their Liberty views, so
paths inside a partition and the partitions' clock latencies are not seen together. Three further checks read
the layouts directly: flat timing of the top through every partition's netlist, the clock tree's insertion delay
and skew at every level, and the cell mix, utilization and channel widths. The flat timing and clock tree checks
run in OpenSTA with one corner to a session, as sign-off times them. The cell mix check reads the layout database
in OpenROAD.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``flat-timing``
     - Flat timing of ``kcd`` in both modes at both corners
   * - ``flat-timing-<level>``, ``flat-timing-<level>-<corner>``, ``flat-timing-<level>-<corner>-<mode>``
     - Flat timing from that level down, in both modes at both corners, in both modes at one corner, or in one
       mode at one corner
   * - ``clock-tree``, ``clock-tree-<level>``, ``clock-tree-<level>-<corner>``
     - The clock tree figures of every level, of one level, or of one level at one corner
   * - ``cell-mix``, ``cell-mix-<level>``, ``cell-mix-<level>-<stage>``
     - The cell mix of each stage of ``CELL_MIX_STAGES`` (default ``3_place 6_final``)
   * - ``flat-timing-<level>-<corner>-<mode>-broken``, ``clock-tree-<level>-<corner>-broken``,
       ``cell-mix-<level>-<stage>-broken``
     - The same check on a faulty copy, which must fail (``flat-timing-<level>-<corner>-broken`` is the
       ``func`` one)
   * - ``layout-checks``
     - ``flat-timing``, ``clock-tree`` and ``cell-mix``

Each session prints one line that starts with ``PASS`` or ``FAIL``, names the level, the corner or stage (and the
mode, for flat timing) and the figures, and exits non-zero on failure. A missing netlist, parasitics file, Liberty file or database is a failure,
and so is any warning while the netlists are linked or the parasitics and constraints are read. A tool error ends
the session with the tool's message and a non-zero exit. Reports go to ``$(CHECKS_DIR)/<level>/`` and those of the
faulty copies to ``$(CHECKS_DIR)/<level>/broken/``. The sessions use ``CHECK_THREADS`` threads (default 2).

Inputs
~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Files
   * - Netlists
     - ``build/<level>/6_final.v`` of the level and of every partition in it
   * - Parasitics
     - ``build/<level>/6_final.spef``, and at the top each partition's own file once for every instance
       (``read_spef -path u_vpipe0`` to ``u_vpipe3`` and ``u_dir``)
   * - Liberty
     - The kit's LVT, RVT and SLVT views of the corner from ``$(LIB_DIR)`` and the SRAM views of every level
       (``slow`` reads SS and the SRAMs' typical views, ``fast`` reads FF and their ``_fast`` copies)
   * - Constraints
     - ``constraints/<level>.sdc`` with ``clock_tree_built`` set and every clock propagated, in the ``func``
       mode (``SIGNOFF_MODE``) for the clock tree and in the run's ``MODE`` for flat timing
   * - Databases
     - ``build/<level>/<stage>.odb``

The partitions and SRAM masters of each level are taken from ``flow/<level>/setup.tcl``. The top's constraints
carry no SRAM derate, because the partitions' views include it, so the flat session applies the partitions'
10% cell-delay derate to every ``fakeram*`` cell.

Flat timing
~~~~~~~~~~~

The level's netlist is linked with the netlists of its partitions and timed with the parasitics of every level.
Each run covers one mode of the constraints (``func`` or ``shift``, from ``MODE``) at one corner of
``LAYOUT_CORNERS`` (``slow`` and ``fast``), so a level takes four runs. The check fails when the worst setup or
hold slack of the run is negative, or when no path is constrained. Sign-off already times each partition alone, so
``flat-timing`` runs the top only, and the partitions' targets serve to try the script on a routed partition before
the top is routed.

The port budgets in the constraints count from a reference pin that ``at_mean_arrival`` picks from the mean clock
arrival at the registers the session sees. Sign-off times the top with the partitions as Liberty views, so its
mean covers the top's own registers only. Flat, the same procedure would also average the registers inside the
partitions, whose own trees make them later, and the port budgets would then be counted from a different time
than at sign-off. The flat session therefore replaces ``at_mean_arrival`` with its own once the constraints have
read ``/opt/signoff/sdc.tcl``. For each clock it averages the rising-edge arrival, midway between early and late,
at the clock pin of every register outside the partition instances (SRAMs excluded, as at sign-off), and returns
the rising-edge flop nearest that mean as the reference pin. The choice is made afresh at each corner. A run in
which the constraints never ask for a reference fails.

.. list-table::
   :header-rows: 1

   * - Mean arrival of ``clk_core``
     - Registers
     - SS
     - FF
   * - Sign-off of the top (``clock_arrival_clk_core_func_*_ns``)
     - 2,595
     - 551.0 ps
     - 328.9 ps
   * - Flat, the top's own registers (used)
     - 2,595
     - 550.6 ps
     - 328.8 ps
   * - Flat, every register (``at_mean_arrival`` as sourced)
     - 28,065
     - 586.1 ps
     - 356.4 ps

The figures are from sign-off and from flat sessions in the ``func`` mode on the layouts of run record "First full
run of the top". Sign-off extracts its own parasitics and the flat session reads the flow's, and the two means
differ by at most 0.4 ps. For ``clk_fab`` both give 90.7 ps at SS and 53.5 ps at FF. At SS the late clock arrival is 625.7 ps at the pin that the
sourced ``at_mean_arrival`` picks flat and 583.7 ps at the pin used, so the input budgets gain 42 ps and the output
budgets lose as much.

``LEVEL=kcd_eco`` (``make flat-timing-kcd_eco``) times the ECO revision: the top's own netlist and parasitics,
the ECO pipeline's netlist and parasitics in all four pipeline places, and the directory's. ``make flat-timing``
runs both revisions. The report begins with every netlist and parasitics file read, each with its instance.

``flat_timing_<mode>_<corner>.rpt`` lists the reference pin and the mean of each clock, a summary of the worst three
setup and hold paths of each path group, and the worst setup and the worst hold path in full with the clock paths
expanded, followed by the verdict line. The scan lockup latches at the top borrow time and read 0.0 ps of setup,
which hides every other endpoint, so the verdict line also gives the worst setup slack of any endpoint but a latch
(a flop, an SRAM pin or a port) with its name. The run fails when none is found among the worst 500 endpoints.

``BREAK`` picks the endpoint of the worst setup path and assigns one period of its capture clock (1,111 ps in
``func``, 10,000 ps in ``shift``) to the wire into its data pin.

The top's ECO stage runs the same script in each round on the round's own netlist and parasitics (``TOP_NETLIST``
and ``TOP_SPEF``, both named at the head of the report). With ``FLAT_LIST`` it also writes every endpoint within
``SETUP_MARGIN`` or ``HOLD_MARGIN`` of its check, one line each: ``miss`` or ``near``, ``flat_setup`` or
``flat_hold``, the endpoint, its slack, and the top's own cells on the path (setup) or the top's pin nearest the
endpoint, which for a path into a partition is the partition's input pin (hold). A path that lies wholly inside a
partition is listed with ``-``. In that use the script exits 0 after writing the list, and the stage judges it.

View accuracy
~~~~~~~~~~~~~

``make view-accuracy`` (``view-accuracy-kcd_eco`` for the ECO revision) times every boundary pin of the pipelines
and the directory twice, flat as above and through the partitions' views as sign-off and the ECO stage read them,
setup at SS and hold at FF, and reports view-based less flat slack by port group and direction: worst, mean and
spread, with every pin in ``view_accuracy_<mode>_pins.txt``. A pin's slack is the worst of the paths through it,
taken flat at the leaf loads beyond the partition's pin. ``PARTITION_DIRS`` (pairs of a partition and a folder)
reads another build's partitions, and ``TRACE_PINS`` adds the full clock paths through the named pins. It runs four
sessions of ``boundary_slacks.tcl``, two at a time, and fails on a missing file, a warning in any read, a session
that does not finish, a pin timed on one side only, or no boundary path at all. A missing view, a view that warns
on reading and tables with no boundary path were each seen to fail it.

Tree groups and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tree-groups-<level>`` reports the clock arrival of a level's stage (``TREE_STAGE``, ``6_final`` by default,
on its parasitics; a placed or tree stage on the estimates, with the clock on M5 in a partition and M6 at the top)
by group: the free tree, each clock gate, the SRAMs' clock pins, the leaves split across the SRAMs and, at the top,
each region of the top's own registers and the partitions' clock pins, with the clock paths of the earliest and
latest pins buffer by buffer. ``make hold-buffers-<level>`` counts the hold cells (``hold*`` and the ECO stage's
``fixhold*``) by where their edge ends: scan inputs only, an SRAM pin, a partition's functional input at the top,
or a functional pin, and splits the functional ones by where their edge starts, through any buffers ahead: an
input port or a cell.

Clock tree
~~~~~~~~~~

The latency of the rising edge of ``clk_core`` is measured at the clock pin of every register and SRAM, with the
on-chip variation derate removed so that the figures describe the tree itself. Clock gates are not sinks.
Insertion delay is the latency at a pin, and skew is the largest minus the smallest insertion delay over all pins
of the level. At the top the pins inside the partitions are included. ``clock_tree_<corner>.rpt`` gives the
figures for the level's own registers, for each partition instance, for the SRAMs alone and for all pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - Skew of ``clk_core`` over all register and SRAM clock pins, at each corner
     - 60 ps (``SKEW_LIMIT``)

The specification states no skew or insertion budget, so the 60 ps limit is the project's own. Insertion delay is
reported and not judged.

The four lockup latches behind the scan input ports are left out of the spread and listed apart by name. They are
clocked from an earlier point of the top's tree on purpose, so that their falling (opening) edge meets the mean
arrival of the top's flops, and their rising edge is therefore the top's earliest. The report gives each one's
rising arrival, its falling arrival less half a period and the top's mean. They are found as the flow finds them,
by a ``D`` that traces back through buffers to an input port, and a latch found without a clock arrival fails the
check. The summary line gives the spread across the levels and the top's, the pipeline's and the directory's own
spreads (a partition's is the widest of its copies).

``BREAK`` assigns 150 ps to the clock wire into the first SRAM's ``clk`` pin.

Cell mix
~~~~~~~~

Standard cells are every instance other than macros, taps, end caps and fillers. Utilization is the area of the
standard cells, the taps and the macros over the core area, with fillers excluded, so that the placed and final
stages compare with the starting utilization of the floorplan. At the top the partitions are the macros, and the
channels are measured between every two partitions that face each other with no other partition between them.
The figures go to ``cell_mix_<stage>.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - Share of SLVT cells among the level's standard cells
     - 32% (``SLVT_LIMIT``)
   * - Width of each channel between partitions at the top
     - 12 um (``CHANNEL_LIMIT``)
   * - Overlap of two partitions
     - None

The SLVT and channel limits are the specification's. The SLVT limit is applied to every level alone, which also
holds it for the whole die. Utilization is reported for the record. The specification's 53% applies at the start of placement,
which the floorplan check already holds.

``BREAK`` swaps every standard cell that has an SLVT twin to that twin and, at the top, moves the first partition
15 um east.

Not covered
~~~~~~~~~~~

The clock figures use the ``func`` mode only, not scan shift. The SRAMs are timed through their
typical views with the derate above. The skew figure is global over all pins and does not follow launch and capture
pairs, so a tree can fail it while every path meets hold. Channel widths do not include the gaps between the
partitions and the die edge, which the top's floorplan check measures.

Power grid of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-grid-kcd_vpipe`` reads the pipeline's base and ECO databases side by side and compares the special
wiring of every supply net shape by shape: layer, rectangle, shape and wire type, and for a via its name, place
and boxes. Any shape in one database and not the other, a supply net missing from either, or a net without shapes
fails. The run also lists the ECO's added, moved, resized and removed cells (fillers aside) and fails when more
than 200 are added or moved. ``BREAK`` moves one VDD strap of the ECO copy a track east in memory.
``make layout-checks`` runs it.

Via enclosure
-------------

The kit's rules for an upper via cut want its metal to enclose it by 5 nm (V2 in M2, V3 in M3), 11 nm (V3 in M4,
V4 to V7 in their lower metals) or 20 nm (V8 in M8 and M9) on at least two opposite sides. The flow's KLayout deck
measures these with projection edges and passes a cut that a 32 nm wide metal column ends at without enclosure;
sign-off reads its deck in some windows of a large die only. ``signoff/decks/via_enclosure.drc`` measures every
cut of the whole layout in KLayout's deep mode: a cut passes when its metal holds the cut grown by the enclosure
left and right, or below and above. Sign-off runs it at every level as an own deck (``[decks] own``, items
``own/via_enclosure/RULE``). ``make via-enclosure-<level>`` runs it alone on ``build/<level>/6_final.gds`` and
counts the markers by rule from its report (``scripts/via_enclosure/markers.py``); any marker, an unreadable report
or a report without its items section fails. Markers are counted once per cell in which deep mode finds them, not
once per placed copy. ``make via-enclosure-kcd-broken`` (and ``-kcd_eco-broken``) cuts the M7 around every V7 cut
back to the cut's outline and must give V7.M7.EN.1 markers. ``make via-enclosure-lib-grid`` floorplans the top
again in a scratch folder with the flow library's grid for a top with partitions, which no level builds
(``scripts/via_enclosure/lib_grid.sh``), streams it with the partitions' layouts and runs the deck on it; its
``-broken`` target cuts the M7 back as above and must give V7.M7.EN.1 markers.

Bench on the netlists of the whole engine
-----------------------------------------

``make sim-netlist-<run>`` runs one bench run on the top's netlist with the netlists of the pipeline and the
directory in their places, from ``NETLIST_STAGE`` (default ``6_final``), and ``make sim-netlist`` runs workload,
basic and races. ``REVISION=eco`` takes the ECO pipeline's netlist and the patched bench that ``make eco-rtl``
writes. Sign-off's gate simulation of the top puts the partitions' RTL in their places, so only this target runs
the engine's final netlists together. It runs in Verilator with zero delay and two-state values from 0. The kit's
flop models update in the wrong scheduling region there, so the flops, scan flops, clock gate and lockup latch are
replaced by models from ``$PLATFORM_DIR/verilog/stdcell/dff.v``, ``scripts/sim_netlist/scan_flops.v`` and
``tb/models/``, and a cell with only the kit's sequential model fails the target. A run passes on the bench's own
``BENCH PASS`` and prints its ``FIGURE`` lines. ``make sim-netlist-<run>-broken`` inverts ``verdict0_data[16]`` in a
copy of the top's netlist and must fail.

Sign-off record
---------------

Sign-off's record check compares a run's main figures with ``runs/signoff.csv``. ``python3
scripts/record/record.py LEVEL REPORT_JSON [CSV]`` writes the rows of one level (for example ``kcd_eco``) from the
``report.json`` of a whole sign-off run of that level and keeps the other levels' rows, and a figure that the level
records of its own, such as the ECO's ``eco_cells``, as well. It fails when the report is
of another level or lacks one of the seventeen figures that the level has recorded (the partitions record no
``max_delays_ns``), and it was seen to fail on a report of ``kcd`` given as ``kcd_dir``.

``python3 scripts/record/slack_table.py BEFORE AFTER [MODE]`` prints the setup, hold and output items of the slack
check of two sign-off runs of one level (whole runs, or ``--only slack``) side by side as an RST table, for the
run records' before-and-after slacks. It fails when a run has no slack check, when the runs are of two levels or
list other items, or when an item's text does not start with a slack; it was seen to fail on the pipeline's report
given against the directory's.

Hand-off constraints
--------------------

``make handoff-<revision>-<level>`` writes the constraints of each mode with ``scripts/handoff/write_sdc.tcl``:
OpenROAD reads the level's final database, sign-off's parasitics of each corner and ``constraints/<level>.sdc``,
and ``write_sdc`` writes them out as plain SDC, in which every port delay names its reference pin. The read-back
check ``scripts/handoff/read_sdc.tcl`` then reads each written file into a plain OpenSTA session with the set's
netlist, Liberty views and parasitics, and fails on any error or warning, a name that matches nothing among them.
``make handoff-<revision>-<level>-broken`` renames one input port in a copy of the ``func`` file and must fail.


The hand-off abstract's supply straps are written whole by ``scripts/handoff/whole_straps.py``. The timing views'
LEF, which sign-off reads, writes each VDD and VSS strap as overlapping 2 um pieces a micron apart (Integration
notes, Power). The script joins the pieces of each strap, those on one layer with one x span that overlap or abut
in y, into one rectangle and copies every other line unchanged. It fails when the abstract has no VDD or VSS pin,
or when a supply pin has no pieces to join. ``make handoff-<revision>-<level>-straps-broken`` runs it on the set's
own abstract, whose straps are already whole, and must fail.

Repeat of a build
-----------------

``make repeat-<level> TRIAL_BUILD=<folder>`` compares a partition (``kcd_vpipe``, ``kcd_dir`` or
``kcd_vpipe_eco``) in ``$(BUILD)`` with the same level in an earlier build folder. The final netlist and DEF must be
the same bytes and the final parasitics the same apart from the SPEF's ``*DATE`` line. The GDS carries a time stamp
in its header, so ``scripts/repeat/gds_xor.py`` reads both files with KLayout's database module, flattens each top
cell and XORs the two on every layer. It prints the shape count and the shapes that differ on each layer, and fails
when any layer differs, a layer is in one file only, or the top cells differ. ``make repeat-<level>-broken``
compares a GDS with itself plus one box outside the die and must fail.

Stage times
-----------

``python3 scripts/record/stage_times.py BUILD_DIR MAKE_LOG...`` lists each stage of every level in a build folder
with its thread count, read from the command lines in make's logs, and its wall time, from the moment make wrote the
stage's ``.hash`` file to the last write of its log. A stage that was stopped and started again counts from its
first start, so the run record names the stop beside it.

Layout pictures
---------------

``make layout-view-kcd`` draws three pictures of the top's final database with OpenROAD's viewer off screen
(``scripts/layout_picture/layout_view.tcl``) into ``runs/img/``. The partitions are abstracts at the top, so their
outlines are drawn as rulers, which the viewer labels with their lengths in um, and their SRAMs as placement
blockages at the places that each partition's own DEF gives them. ``kcd.png`` shows the whole die with the top's
cells and its signal routing on M1 to M7, without the M8 and M9 straps or fill; ``kcd_m6_m7.png`` shows M6 and M7
alone over the middle channel and the directory; ``kcd_cells.png`` shows the top's cells with M1 where the west
channel between ``u_vpipe0`` and ``u_vpipe2`` meets the middle channel. The viewer exits 0 after an error too, so
the target checks that each picture was written.

Partition pictures
------------------

``make layout-view-kcd_vpipe`` and ``make layout-view-kcd_dir`` draw a partition's database with OpenROAD's viewer
off screen (``scripts/layout_picture/partition_view.tcl``) into ``runs/img/<partition>.png``, 1,200 pixels wide.
The die and each SRAM are outlined by rulers labelled with their lengths in um, and the viewer writes each SRAM's
instance name along it. Routing is left out. Every logic cell is coloured by its unit, and the clock leaves are
drawn as yellow flight lines from each leaf buffer, outlined in yellow, to the registers it clocks. A legend under
the die names the unit of each colour, and the script prints each unit's colour and cell count. For ``kcd_vpipe``
a second picture, ``kcd_vpipe_srams.png``, shows the tag SRAMs close up with only the leaves that clock a register
within 5 um of either SRAM, and the SRAMs' own clock nets.

``PARTITION_STAGE`` (default ``6_final``) and ``BUILD`` select the database, and ``PICTURE_DIR`` (default
``runs/img``) the folder the pictures go to. ``make picture-<partition>`` brings the final database up to date and
runs the same target.

.. list-table::
   :header-rows: 1

   * - Colour
     - ``kcd_vpipe``
     - ``kcd_dir``
   * - green
     - ``u_lookup``
     - ``gen_bank[0]``
   * - yellow
     - The pipeline's own registers
     - The directory's own registers
   * - cyan
     - ``u_replay``
     - ``u_transactions``
   * - magenta
     - ``u_fill``
     - ``gen_bank[1]``
   * - red
     - ``u_ingress``
     - ``gen_miss[0]`` to ``gen_miss[3]``
   * - dark green
     - ``u_tag_we``
     - ``u_update``
   * - dark magenta
     - ``u_resolve``
     - ``gen_bank[2]``
   * - blue
     - ``u_check``
     - ``gen_bank[3]``

A register belongs to the unit that begins its name, and any other register to the partition's own logic. Each
bank of the directory is a unit of its own, since it stands beside its own SRAM, and the miss registers of the four
pipelines are one. Synthesis flattened the logic, so a combinational cell, buffer or clock buffer takes the unit
that is most common among the cells it drives: first the registers, then, a level at a time, the cells that have
already taken one. The nearest registers ahead of a cell therefore decide. A cell that reaches no register takes
its unit in the same way from the cells that drive it, and any cell still left belongs to the partition's own
logic. A tie goes to the unit higher in the table. The pipeline's ``u_tag_we`` is kept whole by synthesis, so its
cells carry its name.

A leaf net is any net that reaches the clock pin of a flop or latch; clock gates are not counted as registers. The
viewer draws a selected net by its wires, or from global routing on by its guides, so the script sets the viewer's
``Flywires only`` control, and a routed database shows the same stars as a placed one. Before the clock tree is
built, the leaf nets are the clock gates' outputs and the clock port's net, each with hundreds of registers.

The viewer's highlight groups give eight colours, so a partition can show at most eight units. The leaves use the
selection colour, yellow, which the viewer draws under the cells' fill, so a yellow line across coloured cells takes
on a blend of both colours. The viewer exits 0 after an error too, so the target checks that each picture was
written.

Cells by kind
-------------

``make cell-kinds`` counts the cells of each level's final database (``kcd_vpipe``, ``kcd_vpipe_eco``,
``kcd_dir``, ``kcd``) by kind with ``scripts/record/cell_kinds.tcl``, from the instance names that synthesis and
each flow step give. Logic and registers are the cells that synthesis and the pipeline's ECO name, with the top's
lockup latches. Hold buffers are ``hold*`` and the ECO stage's delay cells (``fixhold*``). Timing and port buffers
are the top's channel repeaters and every buffer or cell that the flow's repairs and the ECO stage add. The clock
tree holds its buffers and inverters (``clk*``, ``delaybuf*``) and the clock gates, and taps and end caps are the
TAPCELL masters. Fillers and macros are left out. A cell that no rule names is listed and fails the script, and
``make cell-kinds-broken`` renames one synthesized cell in memory and must fail. The kinds rest on the tools'
naming, so a cell that a repair step renamed after synthesis would be counted under that step.
