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

The expected length of each chain comes from ``build/<level>/reports/scan_chains.txt``. At the top a partition
named in a chain adds that partition's chain of the same number. Before the run the check also counts the scan
flops in the netlist, partitions included, and requires that every one of them is on a reported chain and that no
flop without scan is left.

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
