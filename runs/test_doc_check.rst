Production test description checked against the final netlists
===============================================================

We checked every statement of the Solvang-IRL production test against the final netlists and
DEFs of partition run 6 and top run 18 (``build/irl_pipe/final`` and ``build/irl_top/final``) and
against the RTL, and corrected the description where it differed or was silent. The netlists were
simulated with the kit's RVT cell models without delays and the testbench's memory models.

What was compared
-----------------

.. list-table::
   :header-rows: 1

   * - Statement
     - Compared against
     - Result
   * - chain count, lengths, polarity, lockup latches and their clocks
     - chain tables written again from ``irl_pipe.def`` and ``irl_top.def``
     - 8 chains of 798 to 799 flops and 68 of 523 to 799, in tables equal to those of the last
       ``make chain-order``
   * - scan shift through every chain
     - ``scan-shift-pipe``, ``scan-shift-top`` and ``scan-shift-bad`` on ``irl_pipe.v`` and
       ``irl_top.v``
     - 8 and 68 chains pass, the broken copy fails on chain 3 alone
   * - scan flops, unchained registers and their names
     - cell counts of ``irl_top.v`` and ``irl_pipe.v``
     - 2,094 scan flops and 103 other registers at the top (91 TAP, 4 reset synchroniser, 1
       ring output valid, 7 first synchroniser stages), 6,391 scan flops and no other register
       in the partition
   * - scan cells, lockup latch cells and their connections
     - ``irl_top.v``, ``irl_pipe.v``, the kit's cell models
     - ``SDFHx1`` and ``SDFHx2`` with ``QN`` only, and ``DLLx1``, transparent while its clock is
       low, driving only a scan input or a scan output gate
   * - reset check, scan output gates, MBIST runs of the testbench
     - ``reset-*``, ``scan-gate-bad``, ``mbist-netlist`` on the same netlists
     - all pass, each bad copy fails as it must
   * - TAP codes, register lengths, IDCODE, control and status fields, bit order
     - ``scripts/tap_mbist_check.sh`` on ``irl_top.v`` with eight ``irl_pipe.v``
     - as the RTL, 16 codes each with the expected length
   * - March C- order, addresses, data, run length, lead and drain
     - the same script, at ``u_pipe0``'s pins and its verdicts
     - 1,280 operations in order on 1,280 cycles, ``mbist_active`` for 1,312 cycles, reason 7
       for 1,328
   * - fail map by memory
     - the same script, 16 runs with stuck bits
     - every memory position and every partition reads exactly its flags
   * - abort, core reset, start during a run
     - the same script
     - as described
   * - macro instance names and types
     - ``irl_pipe.v``
     - as described
   * - collar compare groups, start crossing, sequencer states
     - ``rtl/irl_sram_*.sv``, ``rtl/irl_mbist_seq.sv``, ``rtl/irl_tap.sv``
     - as described, apart from the crossing (below)

The script's own lines::

  ok: u_pipe0 pins see 1280 March C- operations in 1280 cycles, 0 out of order
  u_pipe0 pins: mbist_active for 1312 cycles, first operation 17 cycles after it rises, last 16 cycles before it falls
  ok: pipe 0 gives reason 7 for 1328 cycles
  wait 15, capture at tck edge 29 after Update-DR: done 0 running 1
  wait 16, capture at tck edge 30 after Update-DR: done 1 running 0
  wait 40, capture at tck edge 54 after Update-DR: done 1 running 0
  bad: crossed fail flags found, wrong: fail flags 0000200000000000, expected 0000800000000000
  tap mbist: 18 passed, 0 failed

The last check runs on a copy of the top netlist whose ``u_pipe5`` fail flags 5 and 7 are crossed,
and fails on flag 45 as it must. The whole script takes about 2.5 minutes on four CPUs.

Corrections
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - chain 64
     - 160 ``ring_clk`` flops in the middle of the chain, every top chain starts and ends on a
       ``clk`` flop
     - the chain starts with a ``clk`` lockup latch behind ``scan_in[64]``, then the 160
       ``ring_clk`` flops, a ``ring_clk`` lockup latch and 363 ``clk`` flops
   * - chain ends
     - latch straight to ``scan_out``
     - every chain, at both levels, ends in an AND gate with ``scan_en`` and a port buffer, and
       the top's latch names are given
   * - capture
     - not described
     - the sequence, the scan output gates, resets in test mode, memories and unchained
       registers
   * - TAP registers
     - referred to the interface
     - codes, lengths, capture and update fields and the bit order, as seen on the netlist
   * - start crossing
     - two to four ``clk`` cycles
     - taken at the third rising ``clk`` edge after the request
   * - wait before the status
     - 28 ``tck`` cycles, 40 enough
     - ``done`` read from the 30th ``tck`` edge after Update-DR, the program's capture at the
       54th
   * - program length
     - about 135 ``tck`` cycles, 5.4 us
     - 139 cycles, 5.6 us, and 37 more with IDCODE
   * - start bits and flag places
     - "bit 0 = 1 and bit 1 = 0", "place 2 + 8p + j"
     - shift 1 then 0, and bit 2 + 8p + j counting the first bit out as bit 0
   * - start during a core reset
     - not stated
     - dropped, so ``rst_n`` must be high before the start
   * - ``make chain-order`` output
     - prints every chain
     - prints one summary line a level, the chains are in the logs beside the tables
   * - runs
     - figures without a run
     - partition run 6 and top run 18 named

Not checked
-----------

- Timing. The simulations have no delays, so the scan port budgets, the shift through the lockup
  latches and the capture at 833 ps rest on sign-off's shift and capture modes in partition run 6
  and top run 18, not on these runs.
- The ``tck`` edge at which ``done`` is first read (the 30th) was seen in 31 runs of one
  simulation, in which the phase of ``clk`` against ``tck`` moves little from run to run. Another
  phase can move it by one edge. The program's wait keeps 24 edges over it.
- The stuck bit of the memory models is bit 0, so only the first compare group of each collar
  failed. The other groups, the two-edge compare and the addresses from 64 up in the profile
  memories were read in the RTL, and rest on the equivalence of the netlists with the RTL that
  sign-off proved in both runs.
- The March order was traced at ``u_pipe0``'s pins. The other partitions take the same broadcast
  from their row registers, which the RTL drives from one source.
- The capture description comes from the netlists and the constraints. No pattern has been
  generated or simulated, so nothing gives a fault coverage.
- The 40 ns ``tck`` and 833 ps ``clk`` are the only frequencies simulated.
