Ring writes across a core reset
===============================

The interface's section Register ring says that a request taken while ``rst_n`` is low, or
after it rises and before the core-ready flag has crossed back, may be carried out after the
reset and still be answered ERROR, and that one answered OK was carried out after the reset. The
bench had read only ``ID`` around short core resets, which cannot tell whether a request was
carried out. The bench ran on the release 2.3 RTL (``clk`` 833 ps, ``ring_clk`` 10 ns, node
0x3C, one request at a time).

Scratch probe
-------------

A scratch test, not committed, wrote ``SCRATCH`` 240 times at each of bench seeds 1, 2 and 3,
with a core reset of 1 to 40 ``clk`` cycles falling 0.3 to 9.2 ns before the write's slot, after
a random idle of 0 to 12 cycles. Before each write ``SCRATCH`` held a value of its own, and a
read after the answer showed whether the write was carried out.

.. list-table::
   :header-rows: 1

   * - Pulse
     - OK, carried out
     - ERROR, carried out
     - ERROR, not carried out
   * - 1 to 12 cycles (under one ``ring_clk`` period)
     - 65
     - 142
     - 9
   * - 13 to 40 cycles
     - 0
     - 57
     - 447

Every write was taken: each slot came before the core-ready flag fell, so none was answered in
its own slot. No write answered OK was lost, and every read returned 0 or the written value.

Committed check
---------------

The ``reset`` run now writes ``SCRATCH`` 24 times after its short-reset reads (production test,
section Core reset during a ring request): 16 pulses of 1 to 12 cycles and 8 of 13 to 34 cycles,
falling 0.3 to 9.2 ns before the slot. A write answered OK must have been carried out, a write
answered ERROR in its own slot must not, every read must return 0 or the written value, and the
three outcomes above must each come at least once.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``reset`` at bench seeds 1 to 12, RTL of the commit that adds the check
     - BENCH PASS at each seed; 6 OK, 11 ERROR carried out and 7 ERROR not carried out at
       each seed
   * - Scratch RTL whose register block ignores ``SCRATCH`` writes in the 63 cycles after a
       core reset and still answers OK
     - BENCH FAIL: six "write answered OK ... was not carried out" errors, the first errors of
       the run, and the three outcomes not all seen (6 OK, 0, 18)
   * - Scratch RTL whose core reset leaves ``SCRATCH`` as it was
     - BENCH FAIL: earlier ``check_read`` errors of the run, then seven reads of the value held
       before the reset, and no write ERROR and not carried out (6, 11, 0)

The check judges what the written register holds after the reset. It does not see when, within
the window, the core carried the write out, and no write of the sweep is answered ERROR in its
own slot, so that line of the check never fires here.

Sign-off
--------

Sign-off's function group (``--only function``, the two levels side by side at 7 cores each) on
commit ``beaaedf``, which adds the check:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Coverage, lines / branches
     - Mutants, all / control
   * - ``irl_pipe``
     - PARTIAL, the five function checks pass
     - 99.625% / 99.528%
     - 29 of 30 / 18 of 20
   * - ``irl_top``
     - PARTIAL, the five function checks pass
     - 99.514% / 96.38%
     - 30 of 30 / 17 of 20

The mutant verdicts equal those of the whole run on ``6a6df1d`` row by row, except partition rows
20 (caught there, hung here) and 108 (hung there, caught here); both count as caught. The
partition's bench took 41 s in all, and sign-off notes that over 40 s slows gatesim and mutants.

``make signoff`` in the main build on commit ``cc04db2`` (the testbench of ``beaaedf``, release
2.3's layouts) took 3,957 s and exited 0: ``irl_pipe`` SIGNOFF PASS (30 checks), ``irl_top``
SIGNOFF PASS (31), and every project check with its bad input. Slack, power and drop equal the
release's: partition setup +29.9 ps and hold +16.3 ps, 79.40 mW, 0.279%; top +80.8 ps and
+13.0 ps, 641.25 mW, 1.081%. Partition mutant rows 2 and 20, hung in the function run above,
were caught here; the counts are the same.
