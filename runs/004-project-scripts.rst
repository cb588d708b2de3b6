Scan shift and reset checks on the synthesized and placed netlists
===================================================================

The first runs of ``scan-shift-<level>`` and ``reset-xcheck-<level>`` (``scripts/scripts.mk``, described in the
chapter Netlist checks outside sign-off) read the netlists below. The RTL is that of commit 363b54c, unchanged up
to 90918b8, and the synthesis hashes of all three levels match that tree. The partitions' placed databases match
the flow of commit 830510c by their stage hashes. The top's placed database was built before the top SDC of
commit 6dc64db, and its floorplan hash does not match the present tree. The top's results therefore hold for the
netlist in that database, which the hashes below identify.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
   * - ``build/kcd_vpipe/1_synth.v``
     - 206a035441538259
   * - ``build/kcd_vpipe/3_place.odb``
     - 535456fdddef5c12
   * - ``build/kcd_dir/1_synth.v``
     - 7d459b814d96c041
   * - ``build/kcd_dir/3_place.odb``
     - ca7f9b6d17c2b8e1
   * - ``build/kcd/1_synth.v``
     - 98a5da5f71dc8aa8
   * - ``build/kcd/3_place.odb``
     - 8f45ab075495b801

Scan shift
----------

Every chain of every level passes. At the top, the four partitions' and the directory's placed netlists were linked
under the top's, so the five chains were simulated through all 28,099 scan flops and the 20 lockup latches.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chain lengths (report and measured)
     - Parity
     - Cycles
     - Time
   * - ``kcd_vpipe``
     - 5,383
     - 1,345, 1,346, 1,346, 1,346
     - 1, 0, 0, 0
     - 1,410
     - 47 to 73 s
   * - ``kcd_dir``
     - 3,910
     - 977, 978, 977, 978
     - 1, 0, 1, 0
     - 1,042
     - 32 to 48 s
   * - ``kcd``
     - 28,099
     - 6,999, 7,005, 7,004, 7,005, 86
     - 1, 1, 0, 1, 0
     - 7,069
     - 1,732 s

Times are for compiling and simulating in Icarus on a shared machine, and they varied with its load. The top's
run is the longest check by far. A top chain is its own 642 or 643 core flops followed by one chain of each
partition in the order ``u_vpipe2``, ``u_vpipe0``, ``u_dir``, ``u_vpipe1``, ``u_vpipe3``. The fabric chain holds
86 flops.

The broken copies failed as intended. On ``kcd_vpipe`` the swap made chain 0 start on ``scan_in[1]``, and chain 1
became longer than the run::

    broken copy: scan inputs of u_check.s3_offset[52]$_SDFF_PP0_ (chain 0) and u_fill.g_entry[7].stored_key[31]$_DFF_P_ (chain 1) swapped
    chain  expected  measured     source  parity
        0      1345      1009 scan_in[1]       1
        1      1346         -          -       -
        2      1346      1346 scan_in[2]       0
        3      1346      1346 scan_in[3]       0
      scan_out[0] follows scan_in[1]
      scan_out[0] is 1009 flops from its input, the report gives 1345
      scan_out[1] stays unknown for 1410 cycles
    FAIL scan-shift kcd_vpipe (broken copy): 3 chain faults

``kcd_dir`` gave the same picture with 733 flops from ``scan_in[1]`` to ``scan_out[0]``. At the top the swap of
``u_counters.count[67]`` (chain 0) and ``u_fill_return.ret_data[528]`` (chain 1) left 6,838 flops from
``scan_in[1]`` to ``scan_out[0]``, with the wrong parity, and chain 1 unknown for all 7,069 cycles (1,788 s).

Reset
-----

No control output is x or z from the last edge of the reset on, at any level or stage. The partitions' control
outputs are known from the first core edge, because their reset is synchronous and reaches every control flop in
one edge. At the top they are known from edge 6, since the reset passes the two-flop synchronizer first.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Control bits
     - Known from edge
     - Data bits x at the end
     - Time
   * - ``kcd_vpipe``
     - ``1_synth``
     - 10
     - 1
     - 174 of 183
     - 3 s
   * - ``kcd_vpipe``
     - ``3_place``
     - 10
     - 1
     - 177 of 183
     - 6 s
   * - ``kcd_dir``
     - ``1_synth``
     - 20
     - 1
     - 413 of 420
     - 4 s
   * - ``kcd_dir``
     - ``3_place``
     - 20
     - 1
     - 417 of 420
     - 6 s
   * - ``kcd``
     - ``1_synth``
     - 12
     - 6
     - 388 of 429
     - 17 s
   * - ``kcd``
     - ``3_place``
     - 12
     - 6
     - 391 of 429
     - 35 s

The broken copies failed on the cut flop and nothing else::

    broken copy: D of u_ingress.req_ready$_SDFF_PN0_, the flop behind req_ready, tied to its own QN
      req_ready unknown at 301 edges, first 18, last 318
    FAIL reset-xcheck kcd_vpipe 1_synth (broken copy): 1 control bits x or z after reset

    broken copy: D of u_transactions.ans_valid$_SDFFE_PN0P_, the flop behind ans_valid, tied to its own QN
      ans_valid unknown at 301 edges, first 18, last 318
    FAIL reset-xcheck kcd_dir 3_place (broken copy): 1 control bits x or z after reset

    broken copy: D of u_ahb_slave.ahb_hreadyout$_SDFFE_PN1P_, the flop behind ahb_hreadyout, tied to its own QN
      ahb_hreadyout unknown at 301 edges, first 18, last 318
    FAIL reset-xcheck kcd 3_place (broken copy): 1 control bits x or z after reset

Verilator
---------

The scan shift was first built in Verilator 5.046 with the same kit models, which it accepts. On the placed
``kcd_vpipe`` it measured chains of 634, 664, 680 and 685 flops against the reported 1,345 and 1,346, so the kit's
flops are not simulated correctly there. Both checks use Icarus alone.

Not checked
-----------

The final netlists do not exist yet, so ``6_final`` was not run. The checks are zero-delay and cover neither scan
capture, nor hold along the chains and at the lockup latches, nor a reset of one domain alone or during traffic.
