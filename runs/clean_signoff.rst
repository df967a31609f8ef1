make signoff from committed files
==================================

``make signoff`` rebuilds both levels from RTL to GDS, runs sign-off on the partition and then
on the top, and ends with the project's own checks. Its first run in a fresh clone (commit
``c17712d`` with the route fix of the next commit) read::

  SIGNOFF OPEN irl_pipe (not signed off): 27 passed; open: mutants
  SIGNOFF FAIL irl_top (not signed off): 24 passed; failed: gatesim, size, equiv, record; open: levels

Cause
-----

- ``size``, ``equiv`` and one ``gatesim`` item ended in ERROR because ``build/irl_top/synth.v``,
  the netlist that ``signoff/irl_top.toml`` names under ``[files]``, was never written. Only
  ``make top-synth`` copied it, and neither ``make all`` nor ``signoff-top`` asked for it; the main
  build had an old copy from an earlier session. A sign-off run with ``--only size,equiv,gatesim``
  on a fresh build repeated the three errors::

    error run: files.synth: there is no file build/irl_top/synth.v

  ``top`` and ``signoff-top`` now depend on it.
- ``record`` failed on the cell area (2,151.5 against 2,095.3 um2) and the setup slack (+18.4 ps
  against 0). The recorded top was run 17 (run record "irl_top on partition views with free test inputs"), which was built at four threads,
  while the fresh builds ran at eight. From the same RTL and synthesis script the fresh builds gave
  8,169 cells at synthesis against run 17's 8,222. The thread count is the only difference in the
  build that we know of, but no top was built at four threads to show it, so the cause is not
  established. Either way a result must not hang on a setting outside the committed files: the
  thread count is now pinned at 8 in the Makefile and is part of every stage's input hash, and the
  top's row in ``runs/signoff.csv`` was renewed from run 18 below.
- The project checks that seemed to fail in that clone were the floorplan rule check's fixture,
  whose ``FAIL`` lines are its expected output, and the missing ``synth.v`` above. In this build
  every one of them passed.

Build from committed files
--------------------------

The build cache was empty at the start of this run, so ``make all`` at eight threads rebuilt
every stage of both levels in about 14 minutes (partition 4, top 10). Both levels came out as in
the first fresh clone to the last digit: partition sign-off figures equal to its fourth and fifth
runs, and the top's flow and flat figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition run 6
     - Top run 18
   * - verdict
     - OPEN, open only on ``mutants``
     - OPEN, open only on ``levels``
   * - setup at SS, worst over modes
     - +12.7 ps
     - +18.4 ps
   * - hold at FF
     - +10.8 ps
     - +6.4 ps
   * - flow's final extraction, setup / hold
     - -1.7 / +10.8 ps
     - +20.8 / +6.1 ps
   * - IR drop
     - 0.279%
     - 1.13%
   * - clock skew, port skew, latency at SS
     - 19.0 ps, 9.7 ps, 212 ps
     - 29.9 ps, 21.0 ps, 536 ps
   * - mutants, all / control
     - 24 of 30 / 18 of 20
     - 26 of 30 / 17 of 20
   * - cells placed
     - 29,663
     - 17,340
   * - run time at 8 jobs, beside another run
     - 16 minutes, mutants most of it
     - 26 minutes, drc and mutants most of it

The top's run read::

  SIGNOFF OPEN irl_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=8169 cell_area_um2=2151.5 wire_length_um=2.0118e+05 power_mw=671.84
    period_ns=0.833 setup_slack_ns=0.018356 hold_slack_ns=0.006449

The same layout's run within ``make signoff`` failed only ``record``, against run 17's row. A second
run with ``--record`` gave the same verdict and figures and wrote the top's row, and a later
``make signoff`` in a fresh clone compares against it (below). In run
17 a lockup latch borrowed to give 0 ps of setup; in run 18 the worst setup path has +18.4 ps
without borrowing.

Flat timing over both netlists gave +8.8 ps of setup at SS and +9.3 ps of hold at FF. The flat run
now also writes the ``clk`` arrival at every register on a port path, traced through both levels,
and ``make port-skew`` holds each set to 41.6 ps from its mean ("Solvang-IRL production test", section Checks):

.. list-table::
   :header-rows: 1

   * - Set
     - SS mean, furthest from it
     - FF mean, furthest from it
   * - chip descriptor and verdict ports, 1,320 registers inside the partitions
     - 559.6 ps, 9.9 ps
     - 323.0 ps, 8.7 ps
   * - pins of each partition copy, 423 registers on both sides
     - 553.8 to 561.6 ps, at most 16.9 ps
     - 315.2 to 320.6 ps, at most 20.1 ps

Fresh clone
-----------

``make signoff THREADS=8`` in a fresh clone of commit ``e4713d9`` (the fixes above and the renewed
record, before the thread count became the Makefile's default) rebuilt both levels and took 57
minutes, beside a CI run. It read::

  SIGNOFF OPEN irl_pipe (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN irl_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passed at the top, 18 of 18 figures within 2% of the renewed row, with the figures of
run 18 to the last digit, so the top now repeats across builds. ``lock`` had nothing to compare in
a clone that has no copy of the specification's locked files beside it, so it was not judged
there. It passed in runs 6 and 18. The target exited 0, as it does when every miss is listed.

The project's checks after the runs all passed in both builds: chain order (8 chains of 798 to 799 flops, 68
of 523 to 799 at the top), scan shift through 76 chains, the four-state reset check at three levels,
MBIST on the netlists, the threshold share (5.4% and 12.3% SLVT), the partition's floorplan rules
and the port skew, each with its bad fixture seen to fail. The top's floorplan rules (channels of
7.82 um and edge strips of 7.99 um against 8) joined ``make signoff`` after the clone was taken and
passed in this build, and their bad copy, with ``u_pipe0`` moved 2 um north, failed on its 9.82 um
channel.

Flow procs
----------

After these runs the steps that both levels repeat (scan flop swap, the finish stage's row and chain
checks, the ECO's placement lock and net unwiring, the router marker count and the cell reports)
became shared procs. ``make all`` then rebuilt every stage of both levels, and the DEFs, netlists,
extractions and views came out byte for byte as before. The GDS files of both levels equal those of
the fresh clone once the date fields of their library and structure records are cleared. The
sign-off figures above therefore stand for the flow as it now is; no sign-off run was repeated on
it.
