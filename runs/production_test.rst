Production test checks on the netlists
======================================

We ran the scan shift, the four-state reset check and the testbench's MBIST runs on the
final netlists of both levels with ``make -k test-netlists``, in the simulator, from registers and
memories that start unknown. The cells are the kit's RVT models without delays, with the LVT and
SLVT cells as wrappers of them, and the memories are the testbench's models. The whole set takes
about 30 s on four CPUs. The netlists are those of ``make all`` on commit ``0ad9694`` and later,
in which every chain end passes an AND gate with ``scan_en`` ahead of its port buffer, at both
levels.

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
     - 2, around its ``ring_clk`` flops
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
     - top and eight partitions
     - 68 passed, 0 failed
   * - ``scan-shift-bad``
     - partition with one flop dropped from chain 3
     - fails on chain 3 alone, as it must
   * - ``reset-rtl``, ``reset-pipe``, ``reset-top``
     - RTL, partition, top and eight partitions
     - no unknown control output, every scan output held at 0 with ``scan_en`` low
   * - ``reset-bad``
     - partition whose ``verdict_valid`` register lost its reset
     - fails on ``verdict_valid``, as it must
   * - ``scan-gate-bad``
     - partition whose eight scan output gates are ORs
     - fails on all eight scan outputs, as it must
   * - ``mbist-netlist``
     - top and eight partitions
     - ``mbist``, ``mbist_fault`` and ``mbist_abort``: BENCH PASS
   * - ``age-unit``, ``age-bad``
     - RTL of one bucket table
     - 652 cases passed; the table that saturates at 2 fails after three ticks, as it must

The broken chain shows as a mismatch from its second compared bit on::

  chain 3: 799 flops, 54 of 96 bits wrong (0 unknown), first at bit 1
  scan shift: 7 passed, 1 failed

In ``mbist_fault`` the stuck bit of ``u_pipe5.u_destination_table.u_profile_sram`` was
found in the netlist memory, and ``MBIST_STATUS`` read exactly the flag the testbench
expected (``fail`` = ``0000800000000000``, bit 45).

Scan outputs after reset
------------------------

The first pass of the reset check failed on nine scan outputs, since those chains ended on a
register without a reset that nothing loads after reset (``first_word_q[37]`` of a sketch row in
the partition, the ring request word at the top). Every chain end now passes an AND gate with
``scan_en`` in front of its port buffer, so with ``scan_en`` low each scan output is 0 from the
first edge on. The check asserts exactly that, and the top's functional constraints rely on it for
the partitions' gated outputs, which their timing views cannot show.

Not checked
-----------

- The simulations have no delays. Shift timing through the lockup latches and the scan ports'
  budgets are a matter of the shift mode's timing, not of these runs.
- The fixed 40-cycle wait of the MBIST test program in the Solvang-IRL production test
  was tried once on the RTL with a short bench of its own that is not kept. ``done`` read 1
  after waits of 28 to 40 ``tck`` cycles. On the netlists the testbench polls instead.
