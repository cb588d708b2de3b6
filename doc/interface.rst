Sistrum-KCD interface specification
===================================

Sistrum-KCD checks the memory key of each scatter-gather element of an RDMA NIC against a cached key context and
returns a verdict. Four validation pipelines each take one request per core cycle. A directory keeps the four
pipeline caches coherent with the context updates of the command processor, and a DMA port fetches contexts that
are not cached. This chapter specifies everything that is seen at the ports and registers of the top level
``kcd``. Bit positions are given with bit 0 as the least significant bit of each bus. All widths and positions
are also declared in ``rtl/kcd_pkg.sv``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - Core clock, 900 MHz (1.111 ns) in functional mode, 100 MHz in scan shift. Every port except AHB-Lite is
       synchronous to it.
   * - ``clk_fab``
     - Fabric clock, 500 MHz (2.0 ns), asynchronous to ``clk_core``. The AHB-Lite port is synchronous to it.
   * - ``rst_core_n``
     - Core-domain reset, asynchronous, active low.
   * - ``rst_fab_n``
     - Fabric-domain reset, asynchronous, active low.
   * - ``scan_en``, ``test_mode``
     - Scan shift enable and test mode. Both must be low in functional operation.
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - Four core scan chains and one fabric chain.

Each reset is synchronized in its own domain by two flip-flops and then acts as a synchronous reset. With A+1 and
D+1 the first rising edges of its clock after the pin's assertion and deassertion, the reset acts on the registers
from edge A+3 to edge D+2. The minimum assertion time of either reset is 20 ns, which covers 18 core cycles and
10 fabric cycles. That length clears the synchronizers, the core pipelines and the four-phase handshake between the
domains. The two resets may be asserted together or alone, in any order, and at any time.

Either clock may run slower than its rated frequency, at any ratio to the other. Each reset then lasts at least
18 core and 10 fabric cycles as well as 20 ns, and the wait-state bounds apply at 900 and 500 MHz only.

A core-domain reset alone clears the four pipelines, the directory, the top's fill, invalidation and verdict paths
and the event counters. Counted in ``clk_core`` edges, ``req<i>_ready`` and ``upd_ready`` are low at edges A+3 to
D+4, and ``verdict<i>_valid`` and ``fill_req_valid`` at edges A+4 to D+4. A fill response sampled at edges A+3 to
D+2 is dropped without being counted. The directory then clears its four banks in 256 core cycles, and
``upd_ready`` is first high at edge D+260. A request held valid through the reset is accepted at edge D+5, and its
miss waits until the directory is ready. The fabric domain keeps its registers. An AHB-Lite access to a
core-domain register that is in progress, or that starts while the core domain is in reset, ends with an ERROR
response.

A fabric-domain reset alone clears the AHB-Lite slave and the ``SCRATCH`` register. The core domain is not
disturbed, and a counter read that was in progress is abandoned without effect (see the AHB-Lite section for a
clear in progress). While the fabric domain is in
reset ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. A transfer whose address phase ends at ``clk_fab`` edge
D+3 or later is served normally.

Fill IDs restart after a core reset. The DMA engine's fill channel must therefore be idle or reset together with
``rst_core_n``. A response that arrives after the reset for a fill issued before it is dropped and counted as a
dropped return, but it can match a new fill with the same ID, which the system must prevent.

Port summary
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Width
     - Handshake
     - Edge
   * - Requests 0 to 3
     - ``req<i>_valid``, ``req<i>_ready``, ``req<i>_data``
     - 172
     - valid/ready
     - west
   * - Verdicts 0 to 3
     - ``verdict<i>_valid``, ``verdict<i>_data``
     - 88
     - valid only
     - east
   * - Fill request
     - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_data``
     - 40
     - valid/ready
     - north
   * - Fill response
     - ``fill_rsp_valid``, ``fill_rsp_data``
     - 160
     - valid only
     - north
   * - Context update
     - ``upd_valid``, ``upd_ready``, ``upd_data``
     - 168
     - valid/ready
     - south
   * - AHB-Lite slave
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - 32
     - AHB-Lite on ``clk_fab``
     - south

A valid/ready transfer takes place at a rising edge of ``clk_core`` at which both valid and ready are high. A sender
must hold valid and data until the transfer. ``req<i>_ready`` and ``upd_ready`` are each a register gated by the
synchronized core reset, and no output depends combinationally on an input.

Keys and contexts
-----------------

A memory key has 32 bits. Bits 23:0 are the key index, which names the context, and bits 31:24 are the variant,
which must match the context's variant. A context has 128 bits and a separate 4-bit access field.

.. list-table::
   :header-rows: 1

   * - Context bits
     - Field
   * - 63:0
     - Base virtual address of the region
   * - 95:64
     - Length of the region in bytes
   * - 119:96
     - Protection domain
   * - 127:120
     - Variant

Request port
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Tag, returned in the verdict
   * - 47:16
     - Key (index 39:16, variant 47:40)
   * - 111:48
     - Virtual address
   * - 143:112
     - Length in bytes
   * - 147:144
     - Requested access
   * - 171:148
     - Protection domain

Each accepted request receives exactly one verdict on the verdict port of the same number. Tags are not
interpreted and need not be unique. The data buses of valid-only outputs (``verdict<i>_data``,
``fill_req_data`` while ``fill_req_valid`` is low, ``ahb_hrdata`` outside a read data phase) carry no defined value
when not valid.

``req<i>_ready`` is driven by a register beside the west pins. It is low, two cycles late, while the pipeline's skid
holds a request or fewer than six entries of its fill table or of its replay queue are free. A fill install or a
replay takes the pipeline's access slot ahead of a new request, which then waits in the skid. A sender may keep
``req<i>_valid`` high at any time.

Verdict port
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Tag of the request
   * - 19:16
     - Status
   * - 23:20
     - Granted access
   * - 87:24
     - Offset of the address from the region base

``verdict<i>_valid`` is high for one cycle for each verdict. The port cannot be stalled.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Condition
   * - 0
     - pass
     - every check below passes
   * - 1
     - no context
     - the key index has no context
   * - 2
     - variant mismatch
     - request variant differs from the context variant
   * - 3
     - domain mismatch
     - request protection domain differs from the context's
   * - 4
     - access denied
     - a requested access bit is not granted
   * - 5
     - out of bounds
     - offset bits 63:32 are not zero, or offset bits 31:0 plus the length exceed the region length

The first condition that holds, in the order of the table, gives the status. The offset is the virtual address
minus the base, modulo 2\ :sup:`64`. The sum of offset bits 31:0 and the length is formed in 33 bits, so a region of
length L admits the byte range from the base up to the base plus L. For the status no context, the granted access
and the offset are zero. For every other status, the granted access is the context's access field and the offset
is computed as stated.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A request that hits, with no fill install or replay waiting in its pipeline, is transferred at edge E and has its
verdict valid from edge E+5 to edge E+6, where the receiver samples it. The verdict is therefore seen at the east
pins six cycles after the request was seen at the west pins. Each pipeline accepts one request per cycle and returns one verdict per cycle on hits, so the engine
serves four lookups per core cycle. It does so while the context-update port accepts one update every eight cycles,
provided that the updates name keys that the lookups do not use. A miss, a raced request and a request that waits
for a set return their verdicts later. Verdicts of one port may therefore come in another order than their
requests.

Fill request and response ports
-------------------------------

A miss is sent to the DMA engine as a fill request. The DMA engine reads the context from memory and returns it on
the fill response port.

.. list-table::
   :header-rows: 1

   * - Fill request bits
     - Field
   * - 0
     - Generation
   * - 5:1
     - Slot
   * - 7:6
     - Pipeline
   * - 39:8
     - Key of the lookup that allocated the fill, variant included

.. list-table::
   :header-rows: 1

   * - Fill response bits
     - Field
   * - 7:0
     - Fill ID, as in the fill request
   * - 11:8
     - Status. 0 means the context is valid. Any other value means that the key has no context.
   * - 15:12
     - Access
   * - 31:16
     - Reserved, ignored
   * - 159:32
     - Context

The DMA engine returns exactly one response for each fill request, with the same fill ID, after any latency of
one cycle or more and in any order. At most 44 fills are outstanding at once (11 for each pipeline).
``fill_rsp_valid`` cannot be refused, and at most one response can be given in each cycle. A response whose fill
ID is not outstanding, or which carries the other generation, is dropped and counted as a dropped return. The
engine never sends two fill requests with the same fill ID while the first is outstanding.

Context update port
-------------------

.. list-table::
   :header-rows: 1

   * - Update bits
     - Field
   * - 3:0
     - Opcode. 1 writes the context, 2 invalidates the key. Other codes are accepted, counted and have no effect.
   * - 7:4
     - Access (not used)
   * - 39:8
     - Key (the variant bits 39:32 are not used)
   * - 167:40
     - Context (not used)

The command processor must make the new context, or its removal, visible to DMA reads before it raises
``upd_valid``. The engine never writes memory and takes every context from DMA reads. An update invalidates the
cached copies of its key index, and a fill that meets the update in the directory waits until the update has
retired and then goes to the DMA engine. The access and context fields of an update are therefore not used, and a
fill that the DMA engine serves after the update has been offered returns the new context or a later one.

An update takes effect at every request port within 256 core cycles of its transfer. A lookup of the same key index
that is transferred before the update, or inside the window (up to edge U+256 for an update transferred at edge U),
may be answered from the old or the new context. A lookup transferred later is answered from the new context. At
each port, a lookup is never answered from an older context of its key index than a lookup of that key index whose
verdict came before its transfer. An "invalidate key" update makes later lookups of the key return no context until
a later "write context" update of that key. Updates of one key take effect in the order of their transfers.

``upd_ready`` is low while the update input register is occupied, during and after a core reset until the
directory has cleared its banks, and while all eight update transactions are busy.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[11:0]`` when ``ahb_hsel`` is high. Whenever no transfer to the slave is in its data
phase, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. A read of ``SCRATCH`` right behind a write returns the
written value without a wait state. It accepts only 32-bit transfers at word-aligned addresses. A transfer of
another size, to an unmapped address, or a write to a read-only register in either domain ends at once with the
two-cycle ERROR response. ``BUSY`` transfers are answered with a zero-wait OKAY response. Registers in the fabric
domain answer without wait states. Registers in the core domain are reached by a four-phase request and acknowledge
handshake with a held data word, and ``ahb_hreadyout`` stays low until the acknowledgment returns. Such an access
takes 5 to 11 wait states at 900 and 500 MHz, and 5 to 7 when no core-domain access ended in its address phase or in
the four fabric cycles before it.

A core-domain access whose address phase sees the core domain in reset ends with ERROR. The fabric domain sees the
core reset two to three fabric cycles late, so an access whose address phase ends up to three fabric cycles after
``clk_core`` edge D+3 can also end with ERROR. Core-domain registers are served while the directory clears its
banks. An access in progress when the core reset takes effect ends with ERROR, unless its acknowledgment was already
crossing, in which case it ends OKAY with the value read before the reset. A fabric reset in mid-access drops the
access. A ``COUNTER_CLEAR`` write whose request had already been raised (its first data-phase cycle was complete)
may still clear the counters.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Description
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - Reads 0x4B434430
   * - 0x004
     - ``STATUS``
     - RO
     - fabric
     - Bit 0 is high when the core domain is out of reset and the directory has cleared its banks. It passes
       through a two-flop synchronizer into the fabric domain and follows the core domain within one core cycle and
       three fabric cycles. Other bits read 0.
   * - 0x008
     - ``SCRATCH``
     - RW
     - fabric
     - 32 bits with no effect, reset to 0
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO
     - core
     - Writing 1 to bit 0 clears every event counter. Other bits, and 0 in bit 0, have no effect. Reads pass
       through the core-domain handshake and return 0, or end with ERROR while the core domain is in reset.
   * - 0x010 to 0x02C
     - ``COUNTER0`` to ``COUNTER7``
     - RO
     - core
     - Event counters, 32 bits, wrapping

.. list-table::
   :header-rows: 1

   * - Counter
     - Offset
     - Counts
   * - 0
     - 0x010
     - lookups that hit a valid entry, including hits on an entry with no context, replays that hit, and
       replays answered from the return of a fill marked for replay
   * - 1
     - 0x014
     - misses that allocate or join a fill
   * - 2
     - 0x018
     - fill returns installed in a cache, including returns with status no context
   * - 3
     - 0x01C
     - replays issued from the replay queues
   * - 4
     - 0x020
     - invalidations delivered to the pipelines
   * - 5
     - 0x024
     - updates accepted at the update port
   * - 6
     - 0x028
     - directory entries evicted while they had sharers
   * - 7
     - 0x02C
     - fill returns dropped (not outstanding, other generation, or answering a fill marked for replay)

Every counter sums the four pipelines. A counter read returns the value of some cycle between the start of the
access and its end. An update is counted from the third core edge after its transfer, and a lookup by the edge at
which its verdict is sampled. A clear and an event in the same cycle leave the counter at zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests of one port, same key
     - Both are answered. A request that arrives while a fill of its key is outstanding joins that fill.
   * - Requests of one port waiting on one fill
     - They are answered in the order of their transfers when the fill installs. The lookup of the key that takes
       the pipeline's access slot right after the install reads the new entry and can be answered before them. For
       a fill response sampled at edge R, that is a request transferred at edge R+3 or R+4, or an earlier one that
       waited in the skid or in the replay queue, such as a raced request. When the fill was marked for replay,
       the requests that waited on it at the mark are answered from its return, ahead of earlier requests of the
       key that were then in the pipeline or replaying, which wait for the next issue. If an earlier miss of
       another key that waits for a way of the set replays first and takes the new entry's way, they miss again,
       and their order is free.
   * - Requests of different ports, same key
     - Each pipeline fills and caches the key on its own.
   * - Lookup and update of the same key index
     - Old or new context up to edge U+256 of an update transferred at edge U, new context after it.
   * - Two updates of the same key
     - They take effect in transfer order. The second waits in the update input with ``upd_ready`` low until the
       first has retired.
   * - Update and fill of the same key
     - A fill that meets the update in the directory waits until the update has retired and then goes to the DMA
       engine. A fill issued before the update is invalidated. Its return answers the requests that waited on it
       when the invalidation arrived, from whatever context memory held when the DMA engine read it, and is not
       cached. The fill is then issued again if other requests wait on it. Otherwise its fill-table entry frees.
   * - Miss on a cache set (key index bits 7:0)
     - A miss takes the way of its set that was not hit or allocated last, unless a fill holds it. An invalid way
       is not preferred.
   * - Third miss on a cache set whose two ways are both being filled
     - It waits in the replay queue until one of the fills installs or frees its entry.
   * - Many keys on one directory set
     - A fill for a new key takes an empty way first (way 0 before way 1). On a full set it evicts the stable entry
       with no fill outstanding and the fewest sharers (way 0 on a tie), and the evicted key's caches are
       invalidated. A fill that finds no such entry waits. Every fill is eventually served.
   * - Eviction of a key while a fill of that key is outstanding at a pipeline
     - The eviction clears the cached line only. The fill is not issued again, and it installs the context that
       memory holds when the DMA engine reads it.
   * - Update of a key with no directory entry or no sharers
     - It takes effect at once, with no invalidation.
   * - Invalidation and fill install on the same cache set in one cycle, any ways
     - Base revision: the fill installs and is invalidated in the next cycle, before any lookup reads it, and its
       waiting requests replay and miss again. ECO revision: an invalidation from an update cancels the install and
       marks the fill for replay, as if it had arrived before the return, and one from an eviction keeps the base behaviour, because cancelling on evictions
       can repeat without end. The verdicts are the same in both revisions. The counters of installs, replays and
       dropped returns differ.
   * - Counter read and counted event in one cycle
     - The order is free.
   * - Counter clear and counted event in one cycle
     - The counter is zero.

Deviation of the ECO revision
-----------------------------

Requirement 7 asks the ECO revision to cancel an install when any invalidation on the same cache set arrives in
the same cycle. The ECO revision cancels it only for an invalidation from an update, which is a deviation from the
requirement's wording. Cancelling on every invalidation livelocks. In the message model's trace of 62 steps
("Protocol models", finding 3), the fills of two pipelines keep evicting each other's directory entries, and each
eviction invalidation cancels the install of a fill of another key in the same set, so that no fill installs. An
eviction changes no context, so keeping the base behaviour for it keeps every verdict of the set rule. The rule as
built is proved with two updates and two fill table entries, and with one update and three fill table entries.
Larger sizes are unproved.

Minimum lengths and tests of reset
----------------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Clears
   * - ``rst_core_n``
     - 20 ns, 18 core cycles and 10 fabric cycles
     - pipelines, directory, top core logic, counters, core side of the clock-crossing handshake
   * - ``rst_fab_n``
     - 20 ns, 18 core cycles and 10 fabric cycles
     - AHB-Lite slave, ``SCRATCH``, fabric side of the clock-crossing handshake
