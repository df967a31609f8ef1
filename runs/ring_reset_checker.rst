Ring requests across a core reset
=================================

The interface bounds a response to a request in progress at a core reset: it is ERROR when it
leaves after the 4th rising ``ring_clk`` edge that follows the 4th rising ``clk`` edge after
``rst_n`` falls. Its reset section also lets a request in progress at a pulse shorter than one
``ring_clk`` period be carried out and answered OK. The bench's ring checker held the node to the
bound with no such exception, and to ERROR in a request's own slot from the rise of ``rst_n`` to 5
``clk`` cycles after it. We ran the bench on the release 2.3 RTL with a scratch test, not
committed, that drives ``rst_n`` pulses by hand around ID reads (``ring_clk`` 10 ns, ``clk``
833 ps, node 0x3C, one read at a time).

Runs
----

.. list-table::
   :header-rows: 1

   * - Case
     - Reads
     - Answers
     - Old checker
     - New checker
   * - A: pulse of 1.0 to 9.5 ns, falling 0.1 to 2.8 ns after the read's slot
     - 60
     - 23 OK with 0x1C1D0003 (10 at 1.0 ns, 9 at 2.7 ns, 4 at 4.4 ns), 37 ERROR
     - fails on each of the first 12 reads, all OK
     - passes
   * - B: pulse of 1 to 25 ns, rising 0.3 to 8.4 ns before the read's slot
     - 250
     - 32 taken and answered OK (pulses up to 7 ns), 147 taken and answered ERROR later,
       71 ERROR in their own slot (pulses of 15 ns and more)
     - fails on each request taken less than 5 ``clk`` cycles after the rise
     - passes
   * - C: pulse of 120 ns, falling 0.2 to 29.7 ns before the read's slot
     - 60
     - 46 taken and answered ERROR later (slot up to 22.7 ns after the fall), 14 ERROR in
       their own slot
     - passes
     - passes

In case C we also logged the 4th rising ``clk`` edge after the fall. Every read whose slot was the
1st or 2nd rising ``ring_clk`` edge after it was taken, and every one from the 3rd on was answered
ERROR in its own slot (a slot 19.47 ns after that edge was taken, one 20.39 ns after it answered
ERROR). The core-ready flag falls with the core's registered reset and reaches the ring half through a
two-flop synchroniser, so a request can be taken for two ring cycles after the core has entered
reset. The interface said that ring requests during a core reset are answered ERROR at once.

Fix
---

- The checker takes either answer in a slot within 41 ns after a fall of ``rst_n``, also when
  ``rst_n`` has risen again by then, and drops the bound on a response when the pulse was shorter
  than one ``ring_clk`` period.
- The interface gives the bound for requests in section Register ring: the core is not ready at
  the latest from the 4th rising ``ring_clk`` edge after the 4th rising ``clk`` edge after
  ``rst_n`` falls, if ``rst_n`` is still low then. We wrote the 4th edge, one more than the RTL
  simulation shows, since the synchroniser's first stage can miss a flag that falls just before
  a ``ring_clk`` edge. The reset table and the table of cases refer to it, and the reset section
  says that at a shorter pulse the core may stay ready for the ring throughout.
- The production test describes what the checker allows (section Core reset during a ring request).

Checks of the change
--------------------

- The twelve bench runs of ``design.json`` pass with the new checker.
- Bad input, each on a scratch copy of the RTL with the ``reset`` run: with the ring bridge
  taking requests whatever the core-ready flag, the checker fails on requests answered outside
  their own slot ("request 3c1bf... for this node (in progress 0, readiness 0) answered in its
  slot by valid 0"); with the ERROR override of a held response removed, it fails on "ring
  response bc08f00000000001 after a core reset during the request is not ERROR".

``make signoff`` in the main build, started on commit ``6a6df1d`` (the checker and interface
change, on the release 2.3 layouts of partition run 16 and top run 32), took 4,185 s and exited 0.
Commits that changed documents and run records alone landed while it ran::

  SIGNOFF PASS irl_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS irl_top: 31 passed; not applicable: antenna, rebuilt, faults
  mutant compare irl_top: passed, 52 earlier rows, 48 of them drawn now, 38 of those caught before, 0 lost, 5 gained; 4 not drawn now, 3 of them caught before

The mutant verdicts equal release 2.3's row by row, except the partition's row 97 (a profile
write that never completes), which the ``aggregate`` run now catches where it timed out (hung)
before; both count as caught. Bench time, with ``make power-rest`` and the hand-off beside it part
of the time: 34.8 s at the partition and 28.6 s at the top.

Committed test
--------------

The ``reset`` run now reads ``ID`` 20 times around pulses of 1 to 5 ``clk`` cycles, aligned like
the bench's other resets a quarter period after a falling ``clk`` edge: ten falling 0.2 to 1.6 ns
after the read's slot (case A) and ten of 1 or 2 cycles rising 0.3 to 1.2 ns before it (case B).
Each answer must be ERROR or OK with 0x1C1D0003, and each group must give OK at least once::

  ID reads around short core resets: 10 and 8 OK of 10

With the checker of commit ``3137e33`` the run fails on both groups ("ring response bc00f0001c1d0003
after a core reset during the request is not ERROR", "request 3c0af00000000000 for this node
(in progress 0, readiness 0) answered in its slot"), so the checker's allowances are exercised.
On a scratch copy of the RTL whose core-ready flag rises 16 ``clk`` cycles after reset, so that
the ring half sees every short pulse, the run fails on the new check alone::

  ID reads around short core resets: 0 and 0 OK of 10
  ERROR no ID read with a short core reset after the slot was answered OK
  ERROR no ID read with a short core reset before the slot was answered OK

Sign-off's function group (``design``, ``bench``, ``coverage``, ``gatesim``, ``mutants``) on
commit ``c20544c``, which adds these reads, with both levels side by side at seven threads each::

  SIGNOFF PARTIAL irl_pipe (not signed off): 5 passed; not run: lock, size, equiv, ...
  SIGNOFF PARTIAL irl_top (not signed off): 5 passed; not run: lock, size, equiv, ...

Coverage reads 99.63% of lines and 99.53% of branches at the partition and 99.51% and 96.38% at
the top. Every mutant verdict equals that of the whole run on ``6a6df1d`` but two of the
partition's that swap between caught and hung (rows 20 and 108), both counted as caught. The bench
took 33.3 s at the partition and 41.5 s at the top, where sign-off notes that over 40 s slows
``gatesim`` and ``mutants``. The other checks read no part of the bench but the ``workload`` run,
whose stimulus is unchanged, and were not run again on this commit.

Not checked
-----------

- The bench's resets of 10 to 12 ``clk`` cycles (8.33 to 9.996 ns) in the ``reset``, ``mbist``,
  ``mbist_fault`` and ``mbist_abort`` runs are shorter than one ``ring_clk`` period, so the bound
  on their responses is no longer checked.
- Cases B and C beyond the 20 committed reads rest on the scratch runs.
- The bound of the 4th ``ring_clk`` edge was not simulated on the gate-level netlists.
