Release 1.0
===========

Release 1.0 is built from candidate commit ``76ed6ae``. We cloned it afresh into a folder beside
the specification's locked limits, so that sign-off's ``lock`` check is judged, linked an empty
build folder, and ran in turn ``make signoff``, ``make handoff``, ``make handoff-readback`` and
``signoff run --release`` on each level. Layout ran at the pinned eight threads and sign-off at
15 jobs. The release commit changes only the README and this record.

The release is not signed off. Both whole runs read SIGNOFF OPEN, and the release bars, under
which an open item fails, read SIGNOFF FAIL at both levels on the same items.

Verdicts
--------

``make signoff`` (44 min 10 s, exit 0)::

  SIGNOFF OPEN irl_pipe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN irl_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the partition (12 min 1 s) and on the top (27 min 30 s)::

  SIGNOFF FAIL irl_pipe (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL irl_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The release runs failed on exactly the open items of the whole runs: the partition's mutant bar
over all modules (24 of 30, 80% against 85%) and the top's ``levels``, which requires the
partition's run to pass. The whole build took 84 min 33 s.

``lock``, ``goals`` and ``record`` passed at both levels. The layout of both levels came out
byte for byte as in the main build of partition run 8 and top run 23 (DEF compared without its
date line), and every sign-off figure equals theirs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``irl_pipe``
     - ``irl_top``
   * - setup at SS, worst over the modes
     - +12.8 ps
     - 0.0 ps (a lockup latch borrows 15 ps)
   * - hold at FF, worst over the modes
     - +10.8 ps
     - +9.1 ps
   * - IR drop
     - 0.279%
     - 1.13%
   * - clock skew, port skew, latency
     - 19.0, 9.7, 212 ps
     - 41.5, 29.9, 562 ps
   * - mutants caught, all and control
     - 24 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - cells at synthesis, placed
     - 26,770, 29,663
     - 8,257, 16,876 (222,331 across the levels)
   * - die area
     - 11,431 um2
     - 111,315 um2
   * - power at the workload
     - 83.0 mW
     - 671.8 mW

Project checks
--------------

Every project check of ``make signoff`` passed, and each bad input was seen to fail::

  scan shift: 8 passed, 0 failed
  scan shift: 68 passed, 0 failed
  broken chain found: chain 3: 799 flops, 54 of 96 bits wrong (0 unknown), first at bit 1
  register out of reset found: reset check: verdict_valid last unknown at  2999.353 ns
  ungated scan outputs found: 8 chains
  mbist: BENCH PASS on build/irl_top/final/irl_top.v and build/irl_pipe/final/irl_pipe.v
  mbist_fault: BENCH PASS on build/irl_top/final/irl_top.v and build/irl_pipe/final/irl_pipe.v
  mbist_abort: BENCH PASS on build/irl_top/final/irl_top.v and build/irl_pipe/final/irl_pipe.v
  tap mbist: 18 passed, 0 failed
  bad: crossed fail flags found, wrong: fail flags 0000200000000000, expected 0000800000000000
  PASS build/irl_pipe/final/irl_pipe.def: 29663 cells, RVT 25244, LVT 2822, SLVT 1597 (5.4%, at most 32%), 8 macros
  PASS build/irl_top/final/irl_top.def: 16876 cells, RVT 13227, LVT 1535, SLVT 2114 (12.5%, at most 32%), 8 macros
  the threshold share rejects tests/cases/vt_bad.def
  22 passed, 0 failed          (partition floorplan rules; the moved copy fails macros/keep_outs)
  21 passed, 0 failed          (top floorplan rules; the moved copy fails partitions/west/channels)
  port skew: passed, 0 failing sets or reports
  the port-register skew check rejects tests/cases/port_skew_bad.rpt
  age check: 652 cases passed
  broken age increment found: wrong: three ticks, row 10 at time 140: pass 0 collision 0, expected 1 0

The scan shift ran through all 76 chain runs (the partition's 8 on its own netlist, the die's 68
on the top with the partitions), and MBIST ran on the final netlists of both levels, from the
testbench and from the TAP pins alone.

Hand-off
--------

``make handoff`` took 33 s and wrote 27 files, 279,160,413 bytes, listed with their SHA-256 in
``MANIFEST`` (its own SHA-256 ``d04ae444...1126a``)::

  handoff sdc check: 8 files, 22843 commands, 0 findings
  handoff: 27 files, 267M in build/handoff

.. list-table::
   :header-rows: 1

   * - Level
     - Files
   * - ``irl_top``
     - GDS with the partitions merged (112.9 MB), LEF, Liberty at SS, TT and FF, netlist, SPEF,
       SDC for func, shift, capture and mbist, chain order
   * - ``irl_pipe``
     - GDS (48.0 MB), LEF, Liberty at SS, TT and FF, netlist, SPEF, four SDCs, chain order
   * - ``doc``
     - test description (MBIST and scan), register map, integration notes

``make handoff-readback`` took 18 s. It checked the folder against the manifest, saw its slack
check reject the bad fixture, and timed every level and mode from the folder alone::

  readback irl_pipe func: setup 12.8 ps at SS, hold 10.8 ps at FF, setup TNS 0.0 ps
  readback irl_pipe shift: setup 1833.5 ps at SS, hold 10.8 ps at FF, setup TNS 0.0 ps
  readback irl_top func: setup -0.0 ps at SS, hold 9.1 ps at FF, setup TNS 0.0 ps
  readback irl_top shift: setup 471.7 ps at SS, hold 9.1 ps at FF, setup TNS 0.0 ps

Capture and MBIST read as func at both levels.

Open and not run
----------------

- ``irl_pipe:mutants:all``: 24 of 30 caught, 26 needed. Five survivors change a bucket row's age
  only at an age tick, 2^30 core cycles after reset at the fastest refill setting, and one moves
  every key of sketch row 3 from word w to w^2 (run record "irl_pipe mutant survivors"). The design and the
  draw are unchanged.
- ``irl_top:levels``: waits for the partition's whole run to read PASS.
- ``make ci`` was not part of the release build. Run afterwards on a fresh clone of the release
  commit with an empty home folder, it passed 17 of 17 steps in 23 min 54 s, over the 20-minute
  aim (run record "CI time").
- The hand-off GDS files are copies of the signed-off ones and were not read back; timing at TT
  was not reported (run record "Read-back of the hand-off views").
