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
- ``rst_core_n`` and ``rst_fab_n`` are each asserted for at least 20 ns.

Clocks
------

``clk_core`` (900 MHz) and ``clk_fab`` (500 MHz) are asynchronous and enter at the middle of the south edge. The
block contains its own clock trees. The timing views give the clock insertion delay of each port's registers, and
the parent's clock tree balances against it.

Hand-off views
--------------

The hand-off set of each revision is GDS, LEF abstract, Liberty timing views at the slow, typical and fast corners
(each written in its own session), the final netlist, SPEF for each corner, the SDC of each mode, the timing and
IR-drop reports and the pin order. None of these files is committed. The base and ECO revisions have the same
outline, pins and power grid. ``make handoff-<revision>-<level>`` builds one set under ``build/handoff/`` from the
level's final database and its sign-off run, and fails when that run is missing.

The pipeline's sets of both revisions are built from their sign-off runs of commit b417ef5, both SIGNOFF PASS. The
directory's set comes from its sign-off run of commit 16823e3, whose layout make rebuilt byte for byte at commit
b417ef5. The ECO set of the directory is the base's, since the ECO leaves the directory untouched. The set of ``kcd``, the block that the
NIC's top level receives, is not built, because the top has no sign-off run of its layout at the outline, so the
insertion delays, port budgets at the pins, feed points and IR share of the delivered block are not given here.
