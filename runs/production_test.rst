Production test checks on the netlists
======================================

We ran the scan shift, the four-state reset check and the testbench's MBIST runs on the
final netlists with ``make -k test-netlists``, in the simulator, from registers and memories
that start unknown. The cells are the kit's RVT models without delays, with the LVT and SLVT
cells as wrappers of them, and the memories are the testbench's models. The whole set takes
43 s on four CPUs.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist and DEF
     - Scan stitch
   * - ``irl_pipe``
     - ``build/irl_pipe/final``
     - 8 chains, one lockup latch at each end
   * - ``irl_top``
     - ``build/irl_top/final``
     - the stitch before the current one: the 160 ``ring_clk`` flops at the start of chain 64,
       one lockup latch after them
   * - ``irl_top``
     - ``build/irl_top/cts``
     - the current stitch: the ``ring_clk`` flops in the middle of chain 64 between two lockup
       latches

The top's route from the current stitch stopped in extraction and left no final database, so
the current stitch was checked on the clock tree netlist and DEF with
``TEST_TOP_FINAL=build/irl_top/cts``. The second partition build in
``build/v2/irl_pipe/final``, which has another placement and chain order, gave the same
results as the first in every check below.

Chains
------

``make chain-order`` traced every chain from the DEFs and found no open chain, fork, loop,
unchained scan flop or clock change without a lockup latch::

  scan_chains: 8 chains of 798 to 799 flops, 6391 in all, order in build/test/chains/irl_pipe.chains
  scan_chains: 68 chains of 523 to 799 flops, 53222 in all, order in build/test/chains/irl_top.chains

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - ``scan_out``
   * - partition chain 0 (top chains 8p)
     - 798
     - 1
     - true
   * - partition chains 1 to 7 (top chains 8p+1 to 8p+7)
     - 799
     - 1
     - inverted
   * - top chain 64
     - 523
     - 1 (final), 2 (clock tree netlist)
     - inverted
   * - top chain 65, 67
     - 524
     - 0
     - true
   * - top chain 66
     - 523
     - 0
     - inverted

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Netlists
     - Result
   * - ``scan-shift-pipe``
     - partition
     - 8 passed, 0 failed
   * - ``scan-shift-top``
     - top final and eight partitions
     - 68 passed, 0 failed
   * - ``scan-shift-top``
     - top clock tree netlist and eight partitions
     - 68 passed, 0 failed
   * - ``scan-shift-bad``
     - partition with one flop dropped from chain 3
     - fails on chain 3 alone, as it must
   * - ``reset-rtl``
     - RTL
     - no unknown control output
   * - ``reset-pipe``
     - partition
     - **fails**: ``scan_out[7]`` unknown, every other output known
   * - ``reset-top``
     - top final, and the clock tree netlist
     - **fails**: ``scan_out`` 7, 23, 31, 39, 47 and 64 to 67 unknown, every other output known
   * - ``reset-bad``
     - partition whose ``verdict_valid`` register lost its reset
     - fails on ``verdict_valid``, as it must
   * - ``mbist-netlist``
     - top final and eight partitions
     - ``mbist``, ``mbist_fault`` and ``mbist_abort``: BENCH PASS
   * - ``mbist-netlist``
     - top clock tree netlist and eight partitions
     - the same three: BENCH PASS

The broken chain shows as a mismatch from its second compared bit on::

  chain 3: 799 flops, 54 of 96 bits wrong (0 unknown), first at bit 1
  scan shift: 7 passed, 1 failed

In ``mbist_fault`` the stuck bit of ``u_pipe5.u_destination_table.u_profile_sram`` was
found in the netlist memory, and ``MBIST_STATUS`` read exactly the flag the testbench
expected (``fail`` = ``0000800000000000``, bit 45).

Unknown scan outputs
--------------------

The verdicts are known from the fourth rising ``clk`` edge after ``rst_n`` falls, as the
interface gives, and ``ring_out_valid``, ``tdo_en`` and ``tdo`` are known throughout, on the
RTL and on both netlists. The scan outputs are not. With ``scan_en`` low, a scan output shows
the last flop of its chain, and nine chains end on a register without a reset that
nothing loads after reset::

  reset check: scan_out[7] unknown
  ...
  reset check: scan_out[64] unknown

.. list-table::
   :header-rows: 1

   * - Chains
     - Last flop
     - Why it stays unknown
   * - partition chain 7
     - ``g_row[0].u_sketch_row.first_word_q[37]``
     - sketch data from a memory word that no descriptor has written
   * - top chains 64 to 67
     - ``u_ring_bridge.req_wdata[3]``, ``req_write``, ``req_addr[13]``, ``req_wdata[5]``
     - the ring request word, loaded only by a ring request

Chain 7 of pipes 1, 6 and 7 happened to be known at the end of the top run, since what the
register holds depends on which memory words the descriptors wrote. The RTL ties ``scan_out``
to 0 and cannot show this. The fault is in the stitch, not in the function. It can be fixed there by
gating every scan output with ``scan_en`` in front of its port buffer, or by ending every
chain on a flop with a reset. Until one of them is made, ``reset-pipe`` and ``reset-top``
fail.

Not checked
-----------

- The simulations have no delays. Shift timing through the lockup latches and the scan ports'
  budgets are a matter of the shift mode's timing, not of these runs.
- The top's final database from the current stitch, which does not exist yet. Its netlist
  before routing passed the same checks.
- The fixed 40-cycle wait of the MBIST test program in the Solvang-IRL production test note
  was tried once on the RTL with a short bench of its own that is not kept. ``done`` read 1
  after waits of 28 to 40 ``tck`` cycles. On the netlists the testbench polls instead.
