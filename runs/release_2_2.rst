Release 2.2
===========

Release 2.2 is a verification and closure release. The function, RTL, ports, registers, revision
(3), interface and partition layout are release 2.1's. The testbench grows, and the top's
constraints and layout change for its margins. It is built from candidate commit ``273217f``, whose only change from ``4392266``, the commit of
the first release build, is one ``[[crossing]]`` entry in the top's configuration. We
cloned the repository afresh into a folder beside the specification's locked limits, linked an
empty build folder and ran, one after the other, ``make signoff``, ``make handoff``, ``make
handoff-readback`` and ``make signoff-release``. ``.ci/run`` ran in a second fresh clone of the
same commit, with an empty build folder and an empty HOME, started 20 minutes later. Layout ran at
the pinned eight threads. The release commit changes only the README and this record.

The partition reads SIGNOFF PASS in the release build and passes its release bar. The top's whole
run on ``4392266`` failed one check, ``crossings``: with setup from ``scan_in`` false in the
core-clock modes, sign-off's crossing check took the scan inputs as asynchronous inputs to the
partitions' scan inputs and the lockup latch, which no ``[[crossing]]`` named (65 crossings in each
of func, capture and mbist). Every other check of the top passed, the goals on its margins among
them. Commit ``273217f`` adds the entry, and the crossing check passes on the same layout (18 of
18). On ``273217f`` the top reads SIGNOFF PASS in its whole run and in its release run, and the
partition's runs of ``4392266`` stand for it, since nothing that they read changed. Both levels
are signed off, and both release bars pass. ``signoff/pending`` has no row.

Verdicts
--------

``make signoff`` on ``4392266`` (2 h 29 min, from 00:38 to the end of its project checks; the stop of the step script lost its exit code, exit 1, since the top failed) built both levels from
RTL, built release 1.1's final layouts from its commit, signed off both configurations and ran the
project checks::

  SIGNOFF PASS irl_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL irl_top (not signed off): 30 passed; failed: crossings; not applicable: antenna, rebuilt, faults
  FAIL  crossings    14 of 17 items passed, 200 s
          fail unlisted/func: 65 crossings with no [[crossing]] entry: scan_in[63] (asynchronous) to u_pipe7.scan_in[7] (clk)

The top's whole run on ``273217f`` (``signoff run signoff/irl_top.toml``, the command of ``make
signoff-top``, into a folder of its own)::

  SIGNOFF PASS irl_top: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff-release``, its two runs started by hand with the target's own commands and
folders, the partition's on ``4392266`` beside the top's whole run and the top's on ``273217f``,
to save time::

  SIGNOFF PASS irl_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS irl_top: 31 passed; not applicable: antenna, rebuilt, faults

The release runs' mutant tables equal the whole runs': the top 30 of 30 and 17 of 20, the
partition 29 of 30 and 19 of 20, and ``scripts/mutant_compare.py`` finds no catch of release 2.1
lost in either.

Mutants
-------

Both draws are release 2.1's, since the RTL did not change (``git diff 7318a74 -- rtl/`` is
empty), with the same seed, count and no new kept module. Release 2.1's tables are in
``runs/mutants_2_1``.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Release 2.1
     - Release 2.2
     - Bar
   * - ``irl_top``, all modules
     - 25 of 30
     - 30 of 30
     - 26
   * - ``irl_top``, control logic
     - 16 of 20
     - 17 of 20
     - 14 (release 2.0: 17)
   * - ``irl_pipe``, all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - ``irl_pipe``, control logic
     - 16 of 20
     - 19 of 20
     - 14 (release 2.0: 18)

Release 2.1's survivors and what became of them, with the run that catches each in the release
build's tables:

.. list-table::
   :header-rows: 1

   * - Survivor of 2.1
     - Change
     - 2.2
   * - top 0 (all)
     - ``u_pipe3.mbist_op_write_q`` stuck at 1, so that pipe's MBIST never reads
     - caught by ``mbist_fault``: the coupling fault in pipe 3's eight memories is not flagged
   * - top 2 (all)
     - the sequencer's ``down`` stuck at 1, so every element descends
     - caught by ``mbist_fault``: only the ascending element 1 finds the coupling fault
   * - top 12 (all)
     - ``check_q`` of ``u_pipe0.u_source_table.u_profile_sram`` stuck at 0 in its compare
     - caught by ``mbist_fault``: that memory's flag stays low
   * - top 17 (all)
     - the clock of the age gate of pipe 2, row 0, group 2 inverted at its pin
     - caught by ``reset`` (by ``mbist_abort`` in an earlier run): a lookup on the group's age
       edge sees the age half a cycle early
   * - top 26 (all)
     - pipe 7, row 1: a word's saturation test reads its neighbour's age
     - caught by ``reset``
   * - top 95 (control)
     - pipe 3, row 3: a clear that does not block the decay step
     - caught by ``mbist_abort``: the row's clear now falls on a decay tick
   * - top 94 (control)
     - the ring bridge's request address loads whenever the core side is idle with a request seen
     - stands; no test was written for it
   * - top 106 (control)
     - pipe 1, destination table: a row age's saturation test stuck at 1
     - stands: it shows at the first age tick, 2^30 = 1,073,741,824 core cycles after the core
       reset at the fastest refill (``REFILL_SHIFT`` = 0), against some 420,000 cycles that
       the bench's 40 s allow (run record "irl_pipe mutant survivors")
   * - top 109 (control)
     - pipe 4, destination table: a clear that does not block a row write
     - stands: the core reset holds the partition's reset low for at least two edges, and a
       write in flight is cleared at the first, so the second sets age 3; the clear at the end
       of MBIST follows the drain with no write in flight. Only a one-edge reset in test mode
       could show it. This is an argument from the RTL, not a proof.
   * - pipe 93, 96, 102 (control)
     - a word age's write select stuck at 1 (twice) or at 0
     - caught by ``reset``
   * - pipe 26 (all)
     - the destination table's row age step, bit 0 stuck at 0
     - stands: shows at the third age tick after a write, 3 x 2^30 cycles at the earliest
   * - pipe 92 (control)
     - the source table's row age saturation test inverted
     - stands: shows at the first age tick, 2^30 cycles

Each new catch was also shown by hand before the whole runs: the top's mutated netlist from
release 2.1's mutant folder, run with the bench that carries the new tests and ``+signoff_mutant=N``, fails for 0, 2,
12, 17, 26 and 95 and passes with no mutant. Applied by hand to scratch copies of the RTL, the
pipe mutant fails ``mbist_fault`` in each of the eight pipes, the collar mutant in each of the 16
profile collars, and an inverted age-gate clock in all 32 row and group places of pipe 0 and in
samples of pipes 3 and 6.

Row by row, ``make mutants-compare`` read release 2.1's tables against the release build's:

  mutant compare irl_pipe: passed, 54 earlier rows, 45 caught before and 48 now, 0 lost, 3 gained
  mutant compare irl_top: passed, 52 earlier rows, 41 caught before and 47 now, 0 lost, 6 gained

Both runs of ``make signoff`` in this session that ran the partition's mutants beside other
large jobs (one in the main checkout and CI's) left the partition's control mutant 106 a survivor:
its equivalence proof did not finish in time, so its replacement 112 was not drawn, and the
comparison there reported 112 as lost (17 of 20). The release build proved 106 equivalent, as
release 2.1 did, and drew and caught 112. ``patience = 2`` in the partition's configuration did
not prevent it in CI, which ran beside the release build.

Testbench
---------

No check was removed, loosened or skipped, and the twelve runs are the same runs with the same
names. ``test=workload`` is unchanged, and ``make flood-window`` passes on it (3,973 edges, none with a descriptor valid low).

.. list-table::
   :header-rows: 1

   * - Run
     - Gain
   * - ``mbist_fault``
     - New plusargs ``+coupling_fault=u_pipe +coupling_fault_aggressor=22
       +coupling_fault_victim=41 +coupling_fault_bit=12``. The run opens with an MBIST pass of
       its own, before any profile or descriptor, in which a rise of bit 12 of word 22 sets bit
       12 of word 41 in all 64 memories, and checks that all 64 fail flags read 1. The fault is
       armed for the aggressor's first five writes, one March C- pass, so the existing stuck
       bit, word fault and traffic checks that follow run as before.
   * - ``reset``
     - An age-edge pass after the age sweep: a decay tick at every odd edge, and each row and
       word of every pipe looked up on its own age edge, after a write that lands on a tick and
       after a tick with no write in any row, at an offender threshold of 1 so that each check
       decides the verdict.
   * - ``mbist_abort``
     - The aligned MBIST abort is repeated three times with the row under test rotated, so that
       every row's clear falls on a decay tick (words 0 to 63, which hold MBIST ones at the
       abort).

The memory models' behaviour with no fault plusargs is unchanged. ``make bench-models`` ran
release 2.1's bench (commit ``7318a74``) with its own twelve runs on release 2.1's models and on
this release's::

  own models: PASS  bench        15 of 15 items passed
  other models: PASS  bench        15 of 15 items passed
  bench models: passed, 12 runs of 7318a74 give the same logs on both sets of models
  the bench models check rejects the bad models: 8 runs differ

The simulated time of the twelve runs grew from about 518 us to 538 us (4%). The runs took
70 s in all in the release build's partition run, over sign-off's 40 s. Release 2.1's
bench took 46 s and 48 s in the two runs of ``make bench-models`` on this machine, so the 40 s
were not met before this release either.

Coverage: lines 99.6% and branches 99.5% at the partition, 99.0% and 96.2% at the top, equal to release 2.1's.

Top margins
-----------

The constraint change: in the func, capture and mbist modes, ``set_false_path -setup -from
[get_ports scan_in*]``, with its comment, beside the existing exception through
``u_pipe*/scan_out*``. Hold from the scan inputs stays checked in every mode, and the shift mode
times them at both corners. Its proof is ``make scan-input-cone`` on the flat netlist, each
partition copy linked to the partition's final netlist::

  scan_input_cone: PASS 68 scan inputs followed, 64 partition scan inputs crossed, 69 endpoints, 68 scan flops, 1 lockup latches, 0 failures

It refuses a partition copy in which ``scan_in[0]``'s port buffer also drives a functional D pin
(in all eight copies), a top in which ``scan_in[66]`` also drives a D pin, and a top whose first
flop after ``scan_in[65]`` has its scan enable tied low. Sign-off's ``exceptions`` check passes
with 14 exceptions over 2,412 endpoints (13 over 2,208 in release 2.1).

The cause of each short margin, and the fix (design review, section Review of release 2.1):

* The lockup latch path was timed at the core clock in modes where ``scan_en`` deselects it. It is
  now false there.
* ``u_regs.chain_rdata[57]`` carried two HB3xp67, 166 ps at SS, where its hold at FF needed
  about 8 ps. Release 1.1's route stage left this path at -16.7 ps and its ECO took the cells off;
  release 2.1's left it at -0.0 ps and its ECO kept them. The ECO now takes hold cells off every
  path under 45 ps, and the tree and route stages repair setup to 50 ps. In this layout the
  route stage ended at +67.7 ps and the ECO found no path under its margin.
* The tree lead (-6 ps by trial) and the scan inputs' hold allowance (8 ps fixed) both came from
  balancing against the partitions' largest insertion (``max_clock_tree_path``), some 20 ps after
  the mean of their registers, while the port budgets count from the register nearest the mean
  arrival: over the top's registers in the views, over both levels in flat timing. The partition's
  flow now writes its registers' mean insertion beside the views (6,432 registers, 105.5 ps at FF
  and 192.8 ps at SS), the tree brings the top's registers to the partitions' mean at FF (+1.0 ps
  on placement estimates), and the ECO derives the allowance from the two means: on the routed
  top, 311.9 ps over the top's 1,965 registers and 320.8 ps over both levels, so 0 ps. A trial
  that placed the tree where the worst hold into and out of the partitions was equal (top run 29)
  put the top's registers 83 ps before the partitions' at SS and missed flat setup at the
  descriptor ports by 20 ps, since the two references then differed by as much.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 2.2
     - 2.1
     - 1.1
     - Held by
   * - top setup at SS, func, capture and mbist
     - +41.5 ps, no latch borrowing
     - +59.9 ps (``desc_dst`` into a partition); no latch borrows
     - 0.0 ps (latch borrows 21.4 ps), next path +23.9 ps
     - 0.0 ps (9.3 ps), next path +41.5 ps
     - goals ``setup_slack_func_SS_ns``, ``_capture_``, ``_mbist_`` (at least 0.0415)
   * - top hold at FF
     - +10.2 ps
     - +13.0 ps
     - +12.9 ps
     - +10.2 ps
     - goal ``hold_slack_ns`` (at least 0.0102)
   * - flat setup at SS, hold at FF
     - +13.7 ps, +5.7 ps
     - +27.6 ps, +13.0 ps
     - +5.5 ps, +5.7 ps
     - +13.7 ps, +5.7 ps
     - ``make top-flat``
   * - port-register skew, SS and FF
     - 41.6 ps
     - 22.5 ps, 24.4 ps
     - 32.0 ps, 18.6 ps
     - 26.1 ps, 11.4 ps
     - ``make port-skew``

No lockup latch is timed at the core clock any longer: the one latch on a scan input cone is
reached only from ``scan_in[64]``. ``make top-flat`` rejects release 2.1's flat report (+5.5 ps
against +13.7 ps), and ``make port-skew`` its bad report, as before. The goals are sign-off's own
check; release 2.1's figures (0.0 ps setup) would have failed them.

Partition layout
----------------

The partition's inputs did not change, and the release build's final DEF and GDS are byte-equal
to those built in this session's main build from commit ``454a73d``, whose partition inputs are
release 2.1's (sha256 ``aa84da2b...`` and ``38019d12...``). Release 2.1's own release files were
not kept, so the comparison with them is through that build. The top's final DEF and GDS of the
release build are byte-equal to the main build's (top run 30).

Power and drop
--------------

The partition's layout is release 2.1's, and its power and drop are the same: 79.20 mW at the
flood, 0.274% on VDD and 0.279% on VSS. The top draws 639.94 mW at the flood, eight partitions at
79.20 mW and its own cells at 6.35 mW (release 2.1: 639.57 mW, 5.98 mW), under the goal of 657.73
mW; its drop is 0.704% on VDD and 1.078% on VSS (1.024% and 1.078%). The top's own cells draw
0.37 mW more with the layout's new tree and repair. Power at rest was not measured for this
release.

Frozen and floorplan
--------------------

``frozen`` passes at both levels against release 1.1's final DEFs (pins, pin order, outline).
``make floorplan-check`` and ``floorplan-check-top`` pass and reject their bad copies, and the
spare checks find all 384 and 288 spares unused.

Project checks
--------------

``make signoff`` ran the project checks on the release build's layouts, each with its bad input:
``test-netlists`` (with ``scan-input-cone`` and its three bad netlists), ``vt-share``, the
floorplan checks, ``port-skew`` (22.5 ps at SS, 24.4 ps at FF), ``top-flat`` (+27.6 ps setup at
SS, +13.0 ps hold at FF; release 2.1's report rejected), ``bench-models``, ``mutants-compare``,
``age-unit`` (652 cases), ``gate-unit`` (20,043 cycles; the AND copy and the tied copy rejected),
``spare-check``, ``revision-check``, ``rtl-equiv`` and ``flood-window``. All passed, and the target's one failure was the top's sign-off run.

Thread count
------------

CI lays out in ``build/ci/layout``. In the main checkout, with both levels built at eight threads,
``make ci`` passed 18 of 18 steps in 1,374 s; the content stamps of all 19 layout stages of the
main build were unchanged afterwards, and ``make all``, the first step of ``make signoff``, redid
nothing (6.7 s, no stage's inputs changed). A whole ``make signoff`` was not run in that checkout.

Hand-off
--------

``make handoff`` (69 s) wrote 29 files, 286,491,916 bytes, with their manifest. ``make
handoff-readback`` (44 s) timed every level and mode from the folder alone::

  readback irl_pipe func: setup 27.6 ps at SS, 151.4 ps at TT, hold 16.3 ps at FF, 25.4 ps at TT, setup TNS 0.0 ps
  readback irl_top func: setup 60.0 ps at SS, 201.8 ps at TT, hold 10.8 ps at FF, 19.5 ps at TT, setup TNS 0.0 ps
  readback irl_top shift: setup 463.0 ps at SS, 583.6 ps at TT, hold 10.8 ps at FF, 19.5 ps at TT, setup TNS 0.0 ps
  gds readback: 2 files, 0 findings

The read-back's top hold (+10.8 ps) is 2.2 ps under sign-off's +13.0 ps, where release 2.1's
agreed. The hand-off SDC takes its reference register at SS; the cause of the gap was not traced.
It is above the +10.2 ps target.

CI
--

``.ci/run`` in a second fresh clone of ``4392266``, with an empty build folder and an empty HOME,
passed all 18 steps in 1,432 s (23 min 52 s), over the 20-minute aim. It ran beside the release
build's partition sign-off, and its two mutant runs took 1,297 s and 1,426 s. The new clock gate
step took 2 s. The only change from ``4392266`` to ``273217f`` is the crossing entry in the top's
configuration, which neither CI's function checks nor its early runs judge.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff`` on ``4392266`` (both levels from RTL, release 1.1's layouts, both
       sign-off runs, project checks)
     - 2 h 38 min 49 s
   * - ``make handoff``
     - 69 s
   * - ``make handoff-readback``
     - 44 s
   * - the partition's release run (by hand, beside the top's whole run)
     - 47 min 40 s
   * - the top's release run on ``273217f`` (by hand)
     - 66 min 4 s
   * - the top's whole run on ``273217f`` (started 25 min after the release run)
     - 66 min 0 s
   * - ``.ci/run`` (second clone, beside the release build)
     - 23 min 52 s

Not run or open
---------------

* The top's whole run on ``4392266`` failed ``crossings``, which no ``--only`` run before the
  candidate had included; the fix is ``273217f``. ``make signoff`` as one command was not run
  again on ``273217f``: its top run was run by its command, and the partition's runs, the project
  checks, the hand-off and CI are those of ``4392266``. A first start of the top's whole run on
  ``273217f`` was stopped to keep memory free while the project checks still ran.
* The twelve runs took 49 to 70 s in the release build's runs (53 to 67 s in other runs of this
  session), over sign-off's 40 s. Release 2.1's bench took 46 and 48 s here. The runs were not regrouped.
* CI took 23 min 52 s beside the release build, over its 20-minute aim.
* The partition's control mutant 106 can stay undecided on a loaded machine, which costs the
  control draw its replacement 112; ``patience = 2`` did not prevent it in CI.
* Survivors that stand: top control 94 (ring bridge request term, no test written), 106 and 109;
  partition 26 and 92 (age ticks 2^30 cycles away). 109 rests on an argument, not a proof.
* The coupling fault covers the ascending order only; a fault that only a descending element
  finds is not placed. The age edge pass relies on exact tick phases.
* Power at rest was not measured for release 2.2. The top's own cells draw 6.35 mW at the flood
  against release 2.1's 5.98 mW; the partition's figures are release 2.1's.
* ``make signoff`` was not run after ``make ci`` in one checkout; ``make all``, its first step, was.
* Slacks, power and drop rest on typical-only memory views and are estimates.
