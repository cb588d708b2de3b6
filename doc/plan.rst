Sistrum-KCD design specification
================================

Sistrum-KCD is the key-context coherence engine of a four-pipeline RDMA NIC. Each of four validation pipelines
checks the memory key of one scatter-gather element per core cycle against a cached key context and returns a
verdict. A directory keeps the four caches coherent with the context updates of the command processor. The engine
is built in ASAP7 for a 900 MHz core clock at the SS corner (0.63 V, 100 C). What is seen at the ports and registers
is specified in the interface chapter. This chapter gives the partitioning, the pipelines, the coherence rules, the
floorplan, the clocks and the budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - SRAMs
   * - Validation pipeline
     - ``kcd_vpipe``
     - ``u_vpipe0`` to ``u_vpipe3``
     - 22,000 each
     - 2 x ``fakeram7_256x32`` (tags), 2 x ``fakeram_256x128`` (contexts)
   * - Directory
     - ``kcd_dir``
     - ``u_dir``
     - 22,000
     - 4 x ``fakeram_256x64``
   * - Top
     - ``kcd``
     -
     - 10,000 of its own
     -

The partitions are hardened once each, and the pipeline is placed four times. The sign-off configurations are
``signoff/kcd_vpipe.toml``, ``signoff/kcd_dir.toml`` and ``signoff/kcd.toml``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 1.111 ns
     - 10 ns
     - 33 ps
     - 8 ps
   * - ``clk_fab`` (top only)
     - 2.0 ns
     - 10 ns
     - 60 ps
     - 8 ps

The fabric clock is asynchronous to the core clock. The modes are ``func`` and ``shift``. In ``shift`` mode both
clocks run at 100 MHz and ``scan_en`` and ``test_mode`` are high. Every level has the ports ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out``. In the partitions the RTL ties the scan outputs low and the flow
stitches the chains. At the top the RTL already links the partitions' chains, and the flow adds only the top's own
flops (see Clocks, scan and power).

The resets ``rst_core_n`` and ``rst_fab_n`` are asynchronous at the pins. Each is sampled by a two-flop
synchronizer in its own domain and then used as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The partitions receive the synchronized core reset. In ``test_mode`` the synchronizer is
bypassed so that reset is controlled from the pin.

Validation pipeline
-------------------

The pipeline holds a 512-context, 2-way cache. The set is key index bits 7:0 and the tag is bits 23:8. The tag SRAM
word holds the tag, the four access bits and a no-context bit. Valid bits (512) and replacement bits (256) are
flip-flops, so an invalidation never takes an SRAM cycle. The SRAMs are single-port, so one access slot per cycle is
shared by a new request, a replay and a fill install, in the priority install, replay, new request.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - E1
     - S0
     - request register at the partition pins, slot arbitration, SRAM address and enables
   * - E2
     - S1
     - SRAMs capture the address, data out about 240 ps later with the 10% derate of the typical-only view
   * - E3
     - S2
     - tag compare on both ways with the valid bits, hit way, 128-bit way mux, registered
   * - E4
     - S3
     - variant, domain and access checks, offset as address minus base
   * - E5
     - S4
     - bounds check, verdict register

The top registers every verdict again in the east channel (E6), so a hit seen at the west pins in cycle 0 leaves
the east pins in cycle 6, one cycle inside the limit of 7.

A miss joins an outstanding fill of its key, or allocates a fill-table entry and a victim way, and then waits in
the replay queue. The fill table and the replay queue have ``FILLS`` entries each, the sizing parameter (11, legal
from 8 to 24). The victim is never a way held by an outstanding fill. When both ways of a set are being filled, a
third miss on the set waits in the replay queue until one installs or frees. The victim's valid bit is cleared at once, and
the fill request names the victim key and the way, so that the directory drops the pipeline as a sharer of the
victim. A lookup whose set matches an install in the same or the previous slot read tags older than the install.
It replays as a raced request and never allocates a fill, so a key is never held in both ways.

A fill return installs tag and context in one slot and sets the valid bit. The requests that wait for it then replay
in arrival order, and the pipeline sends the directory a fill-done notice. A return that answers a fill marked for
replay may hold a context older than the update that marked it. It is written into both SRAMs as a stale install,
which leaves the valid bit clear and is counted as a dropped return. Only the requests that already waited on the
fill when its issue was first marked replay then, as forced hits on the stored way, whose tag must still match.
They were transferred inside the update's window, so the old context is allowed for them, and no other lookup can
hit the stale entry. The rest wait for the next issue, so a lookup is answered by the second or third return after
it joins at most, however often the key is updated. A notice is sent for every return. Each slot has at most one
issue outstanding. After its stale install and its notice, a fill marked for replay is issued again with the next
generation and without a victim while a request waits on it in the replay queue or in S1 or S2. Otherwise its slot
frees, and the requests that wait for a way of a full set replay. A pipeline has at most one issue of a key
outstanding and every context comes from a DMA read, so a port answers from the contexts of a key in the order in
which memory held them, stale installs included.

An invalidation carries the key index, the way and the transaction number. It clears the valid bit of that set and
way in one cycle, marks any outstanding fill of the same key for replay, and returns an acknowledgment. The
invalidation port cannot be refused.

``req_ready`` is a register in the pipeline and is registered again in the top beside the west pins, so requests
keep arriving for two cycles after the pipeline lowers it. The top gates its copy, and the directory's
``upd_ready``, with the synchronized core reset, so that neither port takes a transfer at the first edge of a core
reset. The synchronizer's first stage is not used for this, because it can be metastable. The skid in front of S0 and the free-entry threshold
are sized for those requests and for the ones already in S0 to S2.

An invalidation that meets a fill install on the same set in the same cycle is handled in one small module
(``kcd_vpipe_tag_we``) beside the tag SRAM wrappers. In the base revision the fill installs and its valid bit is
cleared in the next cycle, before any lookup can read it. In the ECO revision the install is cancelled and the fill
is marked for replay.

Directory
---------

The directory has four banks of one ``fakeram_256x64`` each. The bank is key index bits 1:0 and the word bits 9:2.
Each word holds two entries (two ways), for 2,048 entries in all. An entry of 29 bits holds a valid bit, a state
(stable, update pending, evicting), the tag (index bits 23:10), a 4-bit sharer vector, the cache way of each sharer
and a pending bit for each sharer. A pending bit is set when that pipeline's fill is forwarded to DMA and cleared by
its fill-done notice. The directory is inclusive of the four caches.

The crossbar takes the four pipelines' misses and the update input, and the four notice inputs, onto the four
banks. Each bank takes one operation per cycle. Retirement write-backs come first, then notices, then the other
requesters in round-robin order. A miss that names a victim becomes two operations in its bank, the victim drop
and then the fill. The victim shares key index bits 7:0 with the miss, so it lies in the same bank. An operation
that cannot go on waits in a hold register at its crossbar input and is retried when a transaction retires or a
pending bit clears.

The bank pipeline reads in D1, compares and merges in D2 on the registered bank data, and writes back in D3. The
SRAM port takes one read or one write per cycle. An operation on the word of the operation ahead of it takes that
operation's merged result from the bypass and issues in the next cycle, so the bypass compare and sharer merge
stay in one cycle. Retirement write-backs pass through D1 to D3 in the same way, so no write-back is lost.

Eight transactions serve updates and evictions. An update looks up its key and sends one targeted invalidation to
each sharer, marks the entry update pending, and collects the acknowledgments. A fill that reaches an entry under
update is held at its crossbar input like a fill that meets an eviction. When every acknowledgment is in, the
retirement write-back makes the entry stable with no sharers, and the held fills are retried. Every fill registers
its pipeline as a sharer before it is forwarded to DMA, so every context comes from a DMA read and memory's order
is the order in which a pipeline sees the contexts of a key. An update's own context is not used. An update of a key that has a
transaction in flight waits at the update input with ``upd_ready`` low. A fill for a new key on a full set takes
the way of a victim at once. The victim has no transaction and no pending bit, and has the fewest sharers. Its
sharers are invalidated through a transaction. A fill that finds no victim waits, so a fill still at DMA is never
evicted. After reset the directory clears its banks in 256 cycles.

Top
---

The top holds the fill arbiter (a two-entry queue from each bank onto ``fill_req``), the fill-return distribution
(``fill_rsp`` registered at the north edge and sent to the pipeline that its fill ID names), the invalidation
spine (one register beside each pipeline in each
direction), the ready registers at the west pins, the verdict registers at the east pins, the AHB-Lite slave and
its registers on ``clk_fab``, and the event counters on ``clk_core`` with their clock crossing.

Coherence models
----------------

The message protocol and the directory bank pipeline were model-checked before the coherence RTL was written. The
models chapter gives their contents, what they leave out and their results.

Floorplan
---------

The die holds two rows of two pipelines with the directory as a column between them. ``u_vpipe0`` and
``u_vpipe1`` form the north row and are placed R0, ``u_vpipe2`` and ``u_vpipe3`` the south row and are placed MX,
so that every pipeline's signal pins face the middle channel. Requests enter on the west edge and verdicts leave
on the east edge, fill ports are on the north edge and the update and AHB-Lite ports on the south edge. The
directory column stops short of the north and south edges, where the fill logic and the update and AHB-Lite logic
sit next to their pins.

The outlines follow from synthesis at the specification's starting utilization of 53% (standard cells, taps and
macros over the core area): the pipeline's from the first synthesis, the directory's from the one without update
contexts in its transactions. They are set on the grid of 0.432 um tracks and 2.16 um row pairs, and the top
follows from them with 10 um channels and 4.7 um edge bands. The figures below are those of the placed partitions
of the layout in run record "Directory at its outline and the ECO fill ID check".

.. list-table::
   :header-rows: 1

   * - Block
     - Standard cells (um2)
     - Macros (um2)
     - Outline (um)
     - Utilization at the start of placement
   * - ``kcd_vpipe``
     - 3,694
     - 3,511
     - 133.920 x 103.680 (13,884.8 um2)
     - 53.9%
   * - ``kcd_dir``
     - 2,762
     - 2,809
     - 65.664 x 168.480 (11,063.1 um2)
     - 52.7%
   * - ``kcd``
     - 1,886
     - the five partitions
     - 363.312 x 226.800 (82,399.2 um2)
     -

The pipeline's ``fakeram_256x128`` is 16.72 by 84 um with every pin on one long side, and partitions route only up
to M5, so nothing crosses it inside a pipeline. The two context SRAMs therefore stand against the west and east
edges with their pins facing inward. The two tag SRAMs stand back to back against the north edge, 10 um inside the
east context SRAM and 4.2 um apart, so that nothing stands behind either of them. The east one faces the east
context SRAM's pins across the channel, and the west one faces the lookup logic. Their read data leaves at their
south end, towards the context SRAMs' read pins and the way mux, and their address and control pins line up at the
north end with the context SRAMs' own. The pair with its halos is 24.7 um wide, wider than a clock leaf cluster
(20 um), so no leaf net spans it, and 8 um stays open in front of every SRAM's pins. The middle of the pipeline
holds logic only, and the band along the inner edge carries the pipeline from the request pins in the west half to
the verdict pins in the east half. The tag write-enable module is fenced beside the west tag SRAM's write-enable
pin, in front of its pins, with a partial placement blockage of 27 um2 at 50% right below it, which leaves room for
the ECO's logic. The directory's four SRAMs are two facing pairs, one near each end of the column,
with the crossbar and the transactions between them. The north pair stands five rows below the partition's edge, so
that the fill pins above it have room to leave, and the column ends about 12 um short of the top's
north and south edges.

Partitions route on M1 to M5, with signal pins on M5 along horizontal edges and on M4 along vertical ones. Their
power is M1 rails and M5 straps that cross the SRAMs' M4 supply stripes, and the straps are the partitions' supply
pins. The top routes on M1 to M7 and crosses the partitions on M6 and M7, with repeaters only in the channels.

The requests to the east pipelines and the verdicts of the west pipelines follow the middle channel. A request to
``u_vpipe1`` or ``u_vpipe3`` is repeated at the middle of the west pipeline, in the west channel and in the east
channel, so that only the directory is crossed without a repeater, and its ready takes the same points back. A
west pipeline's verdict is repeated in the west channel, registered in the east channel and repeated again at the
middle of the east pipeline before its pin. The repeaters stand at these points by script before placement
repair, which may not remove them. The pins follow the same topology: the far pipelines' requests and verdicts
sit next to the middle channel on the west and east edges, and the near pipelines' farther out. With the far
pipelines' pins outermost, their nets crossed the near pipeline diagonally and the global router took some of
them twice their length. M8 and M9 carry the top's power grid, with via stacks to the partitions' M5 straps and
to the top's own channel rails. The kit's generate rule for V7 arrays gives them no M7 enclosure, so the top's grid
script, and the flow library's grid for a top with partitions, add 11 nm of M7 above and below each array, which
the rule V7.M7.EN.1 asks for on two opposite sides.

Budgets
-------

The top's port budgets are the specification's. The partition budgets below are derived from them and from the
top's own wiring, as delays outside the partition measured from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Partition port
     - Budget outside (ps)
     - Derivation
   * - ``kcd_vpipe`` requests in
     - 780
     - 445 at the west pins plus up to 335 of repeated M6 and M7 wiring to the far pipeline, leaving 298 ps to S0
   * - ``kcd_vpipe`` ready and verdicts out
     - 700
     - one top register beside the west pins or in the east channel, 378 ps left for clock-to-output and wiring
   * - ``kcd_vpipe`` misses and notices out, ``kcd_dir`` misses and notices in
     - 600 and 550
     - a direct link across the middle channel, split between the two partitions
   * - ``kcd_vpipe`` fill returns in
     - 650
     - from the top's register for that pipeline
   * - ``kcd_dir`` invalidations out, ``kcd_vpipe`` invalidations in
     - 650 and 450
     - one spine register in the channel beside each pipeline
   * - ``kcd_dir`` update port in and out
     - 550
     - 445 at the south pins plus about 105 of wiring to the column's south end
   * - ``kcd_dir`` forwarded fills out
     - 600
     - the fill arbiter's queues in the top near the north edge

The minimum budgets count from the same mean arrival. Each level's tree is balanced to its own mean, and the
top holds every group mean within 10 ps of the others, so a partition's input can see the top's fastest path less
those 10 ps. That path is a top register's clock-to-output at FF, at least 27 ps (``SDFHx1`` and ``DFFHQNx1`` at
their smallest load, derated by 0.95), or a top input port's buffer and wire, which the top's own input budget of
0 ps leaves at about 15 ps. The partitions therefore take 15 ps at inputs from top registers or from the other
partition and 5 ps at the request and update inputs, which come straight from the top's ports. Scan, reset and
test inputs keep 0. With 0 ps everywhere, the pipeline's hold repair put three delay cells on every request input.

.. list-table::
   :header-rows: 1

   * - Partition inputs
     - Minimum budget outside (ps)
   * - ``kcd_vpipe`` fill returns, invalidations, miss and notice ready
     - 15
   * - ``kcd_dir`` misses and notices, acknowledgments, forward ready
     - 15
   * - ``kcd_vpipe`` requests, ``kcd_dir`` updates
     - 5
   * - scan, reset and test inputs
     - 0

The verdicts of the west pipelines travel about 230 um to the east edge, which the 555 ps output budget does not
allow after the partition's clock insertion, so the top registers every verdict again in the east channel. A hit
therefore takes 6 cycles from the west pins to the east pins, against the specification's limit of 7. In the S2
stage the SRAM read data arrives about 240 ps after the clock with the 10% derate of its typical-only view, which
leaves about 840 ps for the 16-bit tag compares, the valid bits and the 128-bit way mux.

The static IR-drop limit of 3% is shared as 1% in each partition and 2% at the top, since the drops of the levels
add. The top is fed at points every 40 um along each of its M9 straps, which stand 20 um apart for each supply. A
partition's supply pins are its M5 straps, written in its LEF as 2 um pieces a micron apart, so that the
sign-off IR run draws the partition's current along each strap instead of at the strap's middle. With whole straps
the top read 4.6% at the directory's centre in its first run, nearly all of it in the last stretch of M5 and the
via stacks above that one point. In the IR run each SRAM carries at least the specification's power (4 mW per 256x128, 2.5 mW per 256x64 and
1.5 mW per 256x32).

Clocks, scan and power
----------------------

``clk_core`` and ``clk_fab`` enter at the middle of the south edge. Two core trunks run along the south band and up
the directory's west and east channels to a hub in each at the middle channel, and branch from there to the clock
pins at the middle of each partition's inner edge. A single trunk up the west channel, as first planned, fed the
east half over a net that the global router took under the directory, 290 um long and 150 ps late. The top's
own registers lie in the channels and edge bands. They are clocked by small local trees, one for each stretch of
about 55 um of channel or band, whose roots are fed from the nearer hub along the channels. The trunks and the feeds
have a buffer every 30 um, so that their delay is mostly cells and follows the partitions' trees from corner to
corner. A single tree over the die spread its lower levels across the partitions and was then mostly wire delay,
which does not. Each partition's branch and each local root is delayed until its group's mean latency is within 10
ps of the latest group's at SS, unless the group is already within 4 ps of the latest at FF, counting a partition's
insertion delay from its timing view at each corner. The groups are balanced on placement parasitics, again on
global-route parasitics, and a last time on extracted parasitics after detailed routing. A delay buffer moves a
group by some 30 ps at SS, so on global-route parasitics each group's mean is then tuned toward the partitions'
mean, within 5 ps at SS, by a threshold-voltage flavour step of one cell of its own branch at a time (its root or
branch buffer, a region's feed buffers, its delay buffers), either way, unless the step would take its FF mean
more than 25 ps from the partitions'. The flavours share one layout, so the routes stand. The top's own leaves
are then trimmed the same way toward that mean.

The skew allowed across the levels is 60 ps over every register and SRAM clock pin at SS and at FF. It is split
into about 35 ps inside each partition, 10 ps between the groups' means, and the rest for the top's own local trees
and the corner mismatch between the levels. Partition trees are built with the clock wires estimated on M5, the
SRAM clock pins are hung on the register tree at leaf level, and gated branches are brought within 5 ps of the free
tree's mean. Clock gates are ICG cells with the test enable on ``scan_en``.

Each partition has four core chains. The top has four core chains and one fabric chain. Core chain ``c`` runs
from ``scan_in[c]`` through chain ``c`` of every partition in the order ``u_vpipe2``, ``u_vpipe0``, ``u_dir``,
``u_vpipe1``, ``u_vpipe3``, and then through a quarter of the top's own core flops to ``scan_out[c]``. A lockup
latch (``DLLx1_ASAP7_75t_L``, open while ``clk_core`` is low) is placed in front of each partition and after the
last one, so that a chain crosses the partitions' clock skew without losing a cycle. The partition links and the
latches are part of the top's RTL, so the layout changes only the top's own flops and its scan ports. The latches
are named as follows.

.. list-table::
   :header-rows: 1

   * - Position on chain ``c``
     - Instance after synthesis
   * - In front of ``u_vpipe2``, ``u_vpipe0``, ``u_dir``, ``u_vpipe1``, ``u_vpipe3``
     - ``u_<partition>_lockup<c>.u_latch``
   * - After ``u_vpipe3``, in front of the top's own flops
     - ``u_core_lockup<c>.u_latch``

The fabric chain holds the fabric flops alone, from ``scan_in[4]`` to ``scan_out[4]``. Flops are swapped to scan
flops by an odb script after floorplan, because scan replacement fails on ASAP7. After global placement each
partition's flops, and the top's own, are ordered along a serpentine of 5.4 um bands and cut into four equal shares.
In a partition each share makes a chain, and at the top each share is stitched between ``u_core_lockup<c>`` and
``scan_out[c]``, starting at its end nearer the latch. Once the clock tree is built, each chain, or at the top each
chain's own segment, keeps its flops and is stitched again by clock leaf. The leaves follow one another as each
first appears along the serpentine, and inside a leaf each flop is the nearest to the one before. Most hops then
join two flops on one leaf, whose clock pins are within a few picoseconds of each other, so they need no hold
buffer. The new order is written to ``reports/scan_chains_4_cts.txt`` beside the placement's own list. No chain ends
on a synchronizer's first stage.

Each latch is placed at the scan input pin of the partition that it feeds, and ``u_core_lockup<c>`` at the scan
output pin of ``u_vpipe3``. The first latch is the exception and is placed a quarter of the way from ``scan_in[c]``
to ``u_vpipe2``. Next to the port its hold from the input could not be repaired, because its setup slack to the
opening edge was only 20 ps, and at the pin the wire after the 500 ps input delay made the partition's setup fail
by 103 ps.

The RTL parameter ``FILLS`` (outstanding fills per pipeline) is 11. At the planned 16 the pipeline synthesized to
26,274 cells against its estimate of 22,000, and 11 comes nearest the estimate (21,848 cells).

RTL freeze
----------

The RTL is frozen at commit 66281e3. The freeze rests on the first full run of the partitions: the pipeline
synthesizes to 21,853 cells and routes with +21.5 ps of setup slack at SS and +4.1 ps of hold at FF, the directory
synthesizes to 29,004 cells and routes with -5.0 ps and +3.8 ps, and the bench gives 4.000 lookups per cycle and a
hit latency of 6 cycles on the RTL and on both partitions' final netlists. After the freeze an RTL change needs a
reason from a report, a review or a failing test. The ECO revision is a patch applied to a copy of the frozen RTL
and a script on the frozen design's routed database.
