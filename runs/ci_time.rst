CI time
=======

``make ci`` runs three lanes side by side: the partition's function run (testbench, coverage and
mutants), the top's function run, and the layout lane at four threads, which takes the partition
through placement, its gate checks and early sign-off runs and the top through synthesis. The
last run before this note took 29 minutes against an aim of 20, and the top's function run alone
took 1,693 s of it.

Where the time goes
-------------------

Sign-off runs the checks of one function run side by side. In the top's run the mutant check
sets the time, and within it the proof model of the mutated top. Each mutant verdict starts with a
short proof against that model, so no mutant run can start before the model is built. The times
below are from the log folders of that CI run.

.. list-table::
   :header-rows: 1

   * - Step of the top's function run
     - Seconds
     - Notes
   * - bench check
     - 28.6
     - RTL build 2.5 s to C++ and 17 s to compile, twelve runs of 20.4 s together
   * - coverage
     - 39.7
     - beside the bench check
   * - mutants, elaboration and insertion
     - 53
     -
   * - mutants, proof model
     - 669
     - one thread, the critical path
   * - mutants, build and unmutated runs
     - 141
     - 33 s to C++ and 29 s to compile, each run twice; all beside the proof model
   * - mutants, verdicts
     - 969
     - 50 mutants at 6 jobs, after the proof model

The partition's function run (429 s) and the layout lane (265 s) end within the time the top
waits for its proof model. From then on only the top's mutants run, at 6 jobs on 15 cores.

Each mutant costs a proof of about 20 s, then its runs in order of their length until one fails.
A survivor goes through all twelve runs (172 s in the mutated top) and is then tried for
differences that no output uses, which took 30 to 280 s. Survivor 102 of the top, a ring bridge
mutant that reloads ``req_addr`` while nothing reads it, is the last to finish. It is the
43rd of 50 verdicts and its own chain is about 490 s.

The twelve runs
~~~~~~~~~~~~~~~

Core cycles are the simulated time over the 833 ps period. Seconds are wall time in the CI run,
for the RTL testbench and for the mutant builds of both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - RTL (s)
     - Partition mutants (s)
     - Top mutants (s)
     - Mostly spent on
   * - ``registers``
     - 123,700
     - 4.30
     - 11.29
     - 37.09
     - 1,171 ring requests (91%) and 239 TCK cycles (9%)
   * - ``sketch``
     - 99,100
     - 3.15
     - 10.28
     - 30.51
     - 65,700 descriptors a pipe to saturate the 16-bit counters, 74%
   * - ``mbist_abort``
     - 67,000
     - 2.71
     - 6.31
     - 20.42
     - 372 ring requests (53%) and 527 TCK cycles (38%)
   * - ``mbist_fault``
     - 52,000
     - 1.88
     - 4.79
     - 16.81
     - 550 TCK cycles (51%) and 228 ring requests (42%)
   * - ``mbist``
     - 52,100
     - 1.96
     - 4.87
     - 15.20
     - as ``mbist_fault``
   * - ``reset``
     - 49,700
     - 1.29
     - 5.33
     - 14.59
     - 406 ring requests (78%)
   * - ``random`` seed 1
     - 38,600
     - 1.51
     - 3.66
     - 12.26
     - 335 ring requests (83%)
   * - ``random`` seed 2
     - 39,200
     - 1.74
     - 4.09
     - 11.86
     - 338 ring requests (83%)
   * - ``workload``
     - 18,700
     - 0.67
     - 1.79
     - 5.34
     - traffic, with its ring requests beside it
   * - ``steal``
     - 10,100
     - 0.56
     - 1.10
     - 2.95
     - floods and the 256-edge buffer waits
   * - ``aggregate``
     - 8,900
     - 0.36
     - 0.84
     - 2.68
     - traffic
   * - ``buckets``
     - 8,700
     - 0.41
     - 0.85
     - 2.49
     - traffic
   * - all twelve
     - 568,000
     - 20.5
     - 55.2
     - 172.2
     -

A ring request takes about 8 ring cycles (96 core cycles) from the slot that carries it to the
next request, and a TCK cycle takes 48 core cycles. The shares above are counted at those rates.
Requests answered BUSY and repeated count as requests. Most of the rest is traffic that a check
needs. We found two stretches that check little:

- In ``mbist_abort`` each of the two aborts on a decay tick idles 40 TCK cycles (1,920 core cycles)
  to measure the TCK period, where a few would do.
- The end of ``mbist`` and ``mbist_fault`` (9,400 core cycles, 18% of each) repeats traffic and
  profile writes that the abort case just before it has made.

Together they come to about 7 s of the 172 s that a survivor spends in the top's runs, which is
under 1% of the CI time. We left them, since any change to the testbench means new mutant runs at
both levels for so small a gain.

Fix
---

``ci.mk`` now gives the top's function run 15 jobs and the partition's 4. The partition's run
still ends within the top's wait for the proof model, and the top's mutant verdicts then have
every core.

A model of the verdict phase from the times above, with each mutant's proof, runs and survivor
tries, gives 934 s at 6 jobs against the 969 s measured, and 593 s at 15 jobs. It also shows why
the aim of 20 minutes is out of reach. The phase cannot end before survivor 102 has gone through
its proof, all twelve runs and its tries, about 490 s, and the proof model takes 669 s before it.
Halving every one of the twelve runs still leaves 485 s for the phase, which gives about 20 minutes
with the rest of the run. Running more jobs than cores gains nothing either, because the survivors'
chains then share the cores with the other mutants.

Results
-------

We ran ``make ci`` on a fresh clone of the last commit with ``ci.mk`` of this change and an empty
build folder. The machine was quiet but for a sign-off run of other work in the last six minutes::

  CI steps, 1300 s in all
  pass  bucket-age         1 s
  pass  pipe-function    558 s
  pass  top-function    1300 s
  ...
  17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, 6 and 6 jobs
     - After, 4 and 15 jobs
   * - ``make ci``
     - 1,693 s (28 min 13 s)
     - 1,300 s (21 min 40 s)
   * - partition's function run
     - 429 s
     - 558 s
   * - layout lane, all steps
     - 265 s
     - 247 s
   * - top's function run
     - 1,693 s
     - 1,300 s
   * - top, elaboration and insertion
     - 53 s
     - 50 s
   * - top, proof model
     - 669 s
     - 669 s
   * - top, mutant verdicts
     - 969 s
     - 579 s
   * - top mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - partition mutants caught, all and control
     - 24 of 30, 18 of 20
     - 24 of 30, 18 of 20

Every step passed and the sign-off coverage item passed at both levels. The top's verdict phase
ended with the tries of survivors 92 and 102, whose last runs had ended 275 s and 221 s before.
The CI time is now the top's proof model and the survivors' chains, and neither depends on the
jobs or on the testbench beyond the 172 s of the twelve runs.

What failed and what was not checked
------------------------------------

Two earlier runs of ``make ci`` were stopped. In the second, a whole sign-off run of other work
shared the machine and the kernel ended the top's proof model for want of memory. The mutant check
then ran without it, and the run said nothing about CI. The top's mutant check builds its proof
model and its model of differences that no output uses at the same time, at 18 GB and 17 GB, which
fits a machine of 47 GB only while no other large job runs.

The testbench is unchanged, so the mutant counts of both levels are those of the runs above. A
separate run of the top's bench and mutant checks at 12 jobs caught 27 of 30 and 17 of 20 with the
same survivors. Its proof model took 660 s, so that figure does not come from the load of the
other lanes. Its verdict phase took 837 s while two whole sign-off runs of other work shared the
machine, so it is not a figure for 12 jobs.

Release 2.1
-----------

Release 2.0's CI was recorded at 1,284 s, and a fresh run of ``make ci`` through ``.ci/run`` on
release 2.0 took 1,440 s. Both miss the aim of 20 minutes, and in neither did the top's mutant
check get its proof model. The CI's lanes are left as they are, since no change of scheduling or
jobs brings it under 20 minutes while sign-off runs the top's mutants as it does.

Where the time goes
~~~~~~~~~~~~~~~~~~~

The three runs below are the run of the fix above, release 2.0's CI (its log folder was kept) and
the fresh run, each from an empty build folder. The phases of the top's mutant
check are read from the dates of its tool logs.

.. list-table::
   :header-rows: 1

   * - Figure (s)
     - Run of the fix
     - Release 2.0's CI
     - Fresh run
   * - ``make ci``
     - 1,300
     - 1,284
     - 1,440
   * - partition's function run
     - 558
     - 659
     - 788
   * - partition's proof models
     -
     - 72
     - 118
   * - layout lane, all steps
     - 247
     - 310
     - 437
   * - top, start to its proof model
     - 50
     - 71
     - 99
   * - top, proof model
     - 669
     - stopped after 584, out of memory
     - stopped at 900, time-out
   * - top, model of differences that no output uses
     -
     - 781
     - stopped at 900, time-out
   * - top, mutant verdicts
     - 579
     - 629, without proofs
     - 441, without proofs or tries
   * - top mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20

The top's function run is the whole CI time in every run, and within it the single-threaded proof
model and the verdicts after it. The partition's run and the layout lane end before the top's
verdicts start.

In release 2.0's CI the kernel stopped the proof model at 17.9 GB, while the release build's
``make signoff`` ran beside it (``dmesg``: "Out of memory: Killed process 2458 (yosys.bin)").
Sign-off then judged the mutants without proofs and passed the check with the note::

  note: survivors were not tried for equivalence: yosys exited with -9: 7. Executing OPT_EXPR pass

The fresh run had the machine to itself apart from other work's layout and sign-off runs, but
single-threaded work ran about 1.6 times slower than in release 2.0's CI (the partition's proof
models took 118 s against 72 s). Both of the top's models were stopped at sign-off's time-out,
and the check passed with 26 of 30 caught, since survivor 9 was not tried::

  note: survivors were not tried for equivalence: yosys had not finished after 15 minutes (patience = 3 triples every time-out)
  note: survivors were not tried for differences that no output uses: yosys had not finished after 15 minutes (patience = 3 triples every time-out)

The two models peaked at 17.4 and 17.1 GB together, when the machine had 42.3 GB in use and 6.1 GB
available. The 1,284 s of release 2.0 and the 1,440 s here are therefore not times of the
whole check. The run of the fix, with proofs and tries, is the only figure for that.

Why 20 minutes is out of reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No mutant verdict starts before the proof model, which takes 669 s on one thread on a quiet
machine. The verdicts then end with survivor 102, the 43rd of 50. Its chain is its proof of about
20 s, all twelve runs (172 s), a wait of 130 to 160 s before its try and the try itself, which
sign-off limits to 79 s of CPU.

We modelled the verdict phase from release 2.0's CI, with the catching run and the run times of
every mutant, the survivors' waits and tries, a 20 s proof for each mutant and verdicts started in
number order on 15 shared cores. The model gives 624 s at 15 jobs, against the 579 s measured in
the run of the fix, 594 s at 25 jobs and 567 s with a job for every mutant. Even with every mutant
started at once, the top's run takes about 50 + 669 + 530 s, or some 1,250 s. We kept 15 jobs.
More jobs than cores stretch every run, and a run that sign-off takes for hung counts as a catch.

The rest of CI does not lie on this path. Starting the partition's run or the layout later, giving
them fewer threads or removing work from them shortens nothing, and no layout is built twice (the
partition is routed once, for the views that the top's synthesis reads). Making the top's proof
model or its verdicts faster would need a change to the RTL, the testbench or sign-off's
settings, which this work leaves as they are.

Hazard
~~~~~~

The proof model's 669 s leaves 231 s below sign-off's 15-minute time-out, and the two models need
some 35 GB together. On a loaded machine the top's mutant check can therefore lose its proofs and
still pass, with only a note to say so. CI's verdict is then weaker than it reads. The top's
configuration now sets ``patience = 2``, which doubles the time-out, so that a slow model is not
cut off. Memory is left to the machine: a CI beside another job of 10 GB or more can still lose a
model, and a CI result should be read together with the top's mutant notes in
``build/ci/logs/top-function.log``.

Not checked
~~~~~~~~~~~

- The fresh run was the only full CI run of this work. No run with proofs and tries was repeated,
  so the figures with proofs are those of the run of the fix.
- The model of the verdict phase was not checked against runs at 25 or more jobs.
