Release 2.3
===========

Release 2.3 mends four faults of release 2.2's RTL that tests at the ports found against the
interface and the register map, and nothing else: a lost sketch decay tick, a ring answer and the
MBIST status across a core reset, and a class bucket write. Both levels are laid out again from
the mended RTL. The ports, registers, revision (3), constraints, outlines, pins, SRAM and
partition places, bump feed points, grids and modes are release 2.2's.

The release build is commit ``9624342``. We cloned the repository afresh into a folder beside the
specification's locked limits, linked an empty build folder, built both levels and release 1.1's
layouts at the pinned eight threads, and ran ``make signoff``. Its partition run read SIGNOFF PASS
on commit ``a7aedf6``. While its top run went on, the clone was brought forward to ``9624342``,
which changes only the mutant comparison's script, its make rule's comment and the design review,
none of them read by sign-off or the layout, so the top's run and the project checks ran there.
The release bars ran by hand with ``make signoff-release``'s own commands and folders, the
partition's beside the partition's whole run and the top's after the top's whole run. ``make
handoff`` and ``make handoff-readback`` followed. ``.ci/run`` ran in a second fresh clone of
``a7aedf6``, with an empty build folder and an empty HOME, beside the top's whole run. The release
commit changes only the README, the run table, two rows of the design review and this record.

Both levels read SIGNOFF PASS in the release build, and both release bars pass.
``signoff/pending`` has no row. Every project check passed with its bad input.

Verdicts
--------

``make all release-1.1`` (12 min 17 s) built both levels from RTL and release 1.1's final
layouts from its commit. ``make signoff`` (92 min 18 s, from 15:54 to 17:27) found them current,
signed off both configurations and ran the project checks, and exited 0::

  SIGNOFF PASS irl_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS irl_top: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff-release``, its two runs started by hand with the target's own commands and
folders::

  SIGNOFF PASS irl_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS irl_top: 31 passed; not applicable: antenna, rebuilt, faults

The release runs' mutant counts equal the whole runs' at both levels (the tables differ only in
which run catches a mutant first).

Two earlier release builds were stopped. The first, of partition run 14, was stopped after its
partition run, which failed only the record check. The second, with the record renewed, was
stopped during its partition runs when the floorplan rules' failure in CI led to runs 15 and 16.

Faults and tests
----------------

Each fault has a directed test inside an existing bench run, and each test fails on release 2.2's
RTL (``afc36b0``) and passes on the mended RTL. The design review, section Review of release 2.2,
has the rows.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and what release 2.2's RTL gives
   * - A decay tick at a descriptor's count plus 5, between the sketch word's age edge and its
       write, fell in no window.
     - ``irl_sketch_row`` registers that tick with the write word; a write restarts the word's
       age from it, and the tick at the write counts as at any other edge; a word taken from
       the write register or about to be written gets the same ticks. Interface (Offender
       filter, step 1) and reference model count the ticks after the previous update's count
       plus 4.
     - ``sketch``: one key in every pipe at each phase of a tick every 8 edges (thresholds 3
       and 1), and one at every edge for 7,000 cycles (thresholds 5,000 and 2,048). 57 and 59
       offender verdicts in pipe 2; 2,000 in pipe 0 and 4,952 in each other pipe at full rate.
       The old reference model agrees with the old RTL throughout, so the direct checks, not the
       model, find it.
   * - A core reset cleared the ring bridge's response word while the ring half still saw the
       acknowledge.
     - ``core_error`` and ``core_rdata`` have no reset and change only as the acknowledge rises.
     - ``reset``: 61 reads of ``ID`` with a core reset falling 0 to 60 ns after the slot.
       Answers OK with data 0 from 25.5 to 36.5 ns (11 errors, seed 1).
   * - A core reset cleared the MBIST fail flags while the TAP still saw ``done``.
     - ``fail`` has no reset and changes only at the edge that sets ``done``.
     - ``mbist_fault``: nine March runs, each followed by an ``MBIST_STATUS`` read with a core
       reset 0 to 90 ns before Capture-DR. ``done`` with no flag at 7 of 9 leads.
   * - A ``CLASS_BUCKET`` write gave one refill of the old RATE under the new BURST.
     - BURST is registered beside the refill.
     - ``registers``: RATE 0 with 16 BURST values from 5 to 24 over a level of 4, each class
       read in two partitions. Levels of 5 to 7 (16 errors).

A probe of every other tick window, every crossing word that a reset clears and every register
with two fields found no other instance that the ports can see. It found that a bucket row's age
drops a 2^30 crossing that falls between the row's lookup and its write; this is not mended, and
the design review gives the argument that no verdict shows it.

The interface, the integration notes and the production test notes gained the words that a
testbench author needs (commit ``4a6ba6e``): IDCODE ``32'h31C1_D001`` in both TAP tables, the
DATA field of every request and response, ERROR while the core is not ready, the edge of count 0,
empty slots, the 12 ring-cycle bound, ring words before the 4th edge, short ``rst_n`` pulses, the
source row refreshed by an offender, a start during the drain, an abort with no run or at the
completion, and the first descriptor with reason 7. The interface also states that a response
leaving after the 4th ``ring_clk`` edge that follows the 4th ``clk`` edge after ``rst_n`` falls
is ERROR, and that ``MBIST_STATUS`` can read the last run's ``done`` and flags for three ``tck``
edges after a core reset.

Layout
------

Both levels were rebuilt from RTL by the flow. Three partition layouts and two top layouts decided
something (run table "Runs"):

* Partition run 14, the first mends: the partition synthesized to 28,267 cells (release 2.2:
  25,633), placed at 58.8% of the frozen outline and failed the floorplan rules (56 +- 2%) in CI.
  Its whole sign-off failed only the record check (cell area, cells, wire length). Trials of the
  synthesis showed the cost in the sketch row's written age: a two-tick sum beside each word's own
  increment gave each of the 512 words of a partition a next-state function of its own (old
  sketch row with the other mends: 25,835 cells). Sharing the sum changed nothing.
* Partition run 15: the write restarts the age from the first tick and the second counts as an
  ordinary increment. The equivalence checker proves this sketch row equal to run 14's both ways
  (registers free), the partition synthesizes to 26,340 cells and places at 56.5%. The ECO's hold
  repair then put a hold cell (HB1xp67, 30 ps) on the D pin of ``u_class_buckets.level_q[3][7]``,
  which the short path from ``burst_q[7]`` needed, its flop on a clock leaf about 40 ps before
  the level's at SS, and the level loop shares. Setup at SS fell from +29.9 ps before the ECO to
  +11.8 ps, under release 2.0's +23.0 ps.
* Partition run 16: the ECO's hold repair keeps the 20 ps setup margin. No hold cell lands on the
  loop, and the partition ends at +29.9 ps setup and +16.3 ps hold.

Top run 31 was built on partition run 14 and top run 32 on partition run 16; the top's flow and
constraints are unchanged. The release build's final DEFs and GDS of both levels are byte-equal
to the main build's (partition ``9af66dde...`` and ``8c70ff2c...``, top ``9bc59362...`` and
``4abc11d2...``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.2
   * - Partition cells at synthesis, registers
     - 26,340; 6,564
     - 25,633; 6,432
   * - Partition cell area, utilisation at sign-off
     - 4,738.6 um2; 58.3%
     - 4,633.2 um2
   * - Partition setup at SS, hold at FF
     - +29.9 ps, +16.3 ps
     - +33.7 ps, +16.3 ps
   * - Partition power at the flood, drop
     - 79.40 mW; 0.274% VDD, 0.279% VSS
     - 79.20 mW; 0.274%, 0.279%
   * - Partition clock latency, skew, port skew
     - 217 ps, 23.5 ps, 8.9 ps
     - 219 ps, 33.2 ps, 13.7 ps
   * - Scan chains of the partition
     - 815 and 816 flops
     - 799 flops
   * - Top setup at SS (func, capture, mbist), hold at FF
     - +80.8 ps, +13.0 ps
     - +59.9 ps, +13.0 ps
   * - Top power at the flood (own cells), drop
     - 641.25 mW (6.05 mW); 0.813% VDD, 1.081% VSS
     - 639.94 mW (6.35 mW); 0.704%, 1.078%
   * - Top clock latency, skew, port skew
     - 556 ps, 27.5 ps, 16.2 ps
     - 549 ps, 33.1 ps, 25.3 ps
   * - Cells over both levels at sign-off
     - 218,973
     - 

Mutants
-------

The draws come from the RTL's text, and the mends changed four modules, so both draws moved in
the sketch row's age logic and the partition's control draw took in other sites. The bars hold at
both levels.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Release 2.2
     - Release 2.3
     - Bar
   * - ``irl_top``, all modules
     - 30 of 30
     - 30 of 30
     - 26
   * - ``irl_top``, control logic
     - 17 of 20
     - 17 of 20
     - 14
   * - ``irl_pipe``, all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - ``irl_pipe``, control logic
     - 19 of 20
     - 18 of 20
     - 14

Survivors, with the reason each stands:

* top 94 (control): the ring bridge's request fields load whenever the core side is idle with a
  request seen; no test was written for it.
* top 106 and partition 91 (control), partition 27 (all): a bucket row age's saturation test or
  step, which shows at an age tick, 2^30 refill ticks after a write at the earliest.
* top 109 (control): a destination row write that a clear does not block; the core reset holds
  the partition's reset for at least two edges and the end of MBIST follows the drain, so only a
  one-edge reset in test mode could show it. This is an argument from the RTL, not a proof.
* partition 110 (control), new in this draw: ``refill_tick``'s reset value inverted. The first
  edge after reset then adds no refill tick to the time ``T``, which shifts every descriptor's
  time by one. Credits use only differences of times, so no verdict changes until the row age
  tick, which comes one edge later, 2^30 refill ticks on. This is an argument from the RTL, not a
  proof, and no test was written.

``make mutants-compare`` matched release 2.1's rows against the release build's tables without
their line numbers::

  mutant compare irl_pipe: passed, 54 earlier rows, 47 of them drawn now, 41 of those caught before, 0 lost, 0 gained; 7 not drawn now, 4 of them caught before
  mutant compare irl_top: passed, 52 earlier rows, 48 of them drawn now, 38 of those caught before, 0 lost, 5 gained; 4 not drawn now, 3 of them caught before

The seven caught rows of release 2.1 that this draw lacks are the partition's all 30 (the
timebase's ``age_tick`` inverted, a replacement draw), control 90, 98 and 111, and the top's all
5 and 22 and control 104, all but the first in the sketch row's age logic, whose expressions the
mend changed. They are not compared, which the check lists.

Testbench
---------

No check was removed or loosened, and the twelve runs keep their names. ``test=workload`` is
unchanged, and ``make flood-window`` passes on it. The ``sketch`` run grows by 9,600 cycles,
``registers`` by about 6,400, ``reset`` by about 11,000 and ``mbist_fault`` by about 62,000
(mostly TAP time). Sign-off's ``rtl_simulation_s`` reads 37.0 s at the partition and 40.5 s at the top, against
the 40 s that sign-off asks of the twelve runs together (release 2.2: 70 s at the partition). Coverage: lines 99.6% and branches 99.5% at the partition, 99.5% and 96.4% at the top (release 2.2: 99.6%, 99.5%; 99.0%, 96.2%).

RTL equivalence
---------------

``make rtl-equiv`` compares every module with release 2.0 both ways. 18 modules are proved equal
as before. The ring bridge and the MBIST sequencer are proved equal with ``rst_n`` held high (the
ring bridge's glitch proof too) and are found unequal with it free, at ``ring_out_data`` and
``fail``. The sketch row and the class buckets are found unequal both ways and have no proof
against release 2.0: with ``decay_tick`` held at 0 the checker gave no answer for the sketch row
under nine settings (the tools' notes). What a core reset does in the two proved modules, and the
two unproved modules, rest on the bench's directed tests. A copy of the check run on release 2.2's
RTL fails: its six unequal proofs are not found unequal.

Project checks
--------------

``make signoff`` ran the project checks on the release build's layouts, each with its bad input,
and all passed: ``test-netlists`` (scan shift of the partition's 8 chains and the die's 68, the
four-state reset checks, ``tap-mbist`` 18 of 18, ``scan-input-cone`` with its three bad
netlists), ``vt-share``, the floorplan checks, ``port-skew`` (12.6 ps at SS, 17.8 ps at FF),
``top-flat`` (+29.9 ps setup at SS, +13.0 ps hold at FF; release 2.1's report rejected),
``bench-models`` (12 runs of release 2.1's bench give the same logs on both sets of models),
``mutants-compare``, ``age-unit`` (652 cases), ``gate-unit`` (20,043 cycles), ``spare-check``,
``revision-check``, ``rtl-equiv`` and ``flood-window`` (3,973 edges, none with a descriptor valid
low)::

  rtl-equiv: 22 modules compared with release 2.0 (0871b37) both ways in 46 proofs, 2 of them at their outputs alone: 18 equal, 2 equal with an input held (irl_ring_bridge with rst_n=1, irl_mbist_seq with rst_n=1) and unequal without it, 2 unequal (irl_sketch_row irl_class_buckets); 3 with several clocks checked for glitches in 6 more (irl_ring_bridge with rst_n=1 held)
  flat timing: setup at SS +29.9 ps, target +13.7 ps: pass
  flat timing: hold at FF +13.0 ps, target +5.7 ps: pass

CI
--

``.ci/run`` in a fresh clone of ``a7aedf6`` (the candidate less the mutant comparison's change,
which CI does not run), with an empty build folder and an empty HOME, beside the release build's
top run: 18 of 18 steps in 1,270 s (21 min 10 s), over the 20-minute aim. Its first run, on
``f825d2d`` with the layout of partition run 14, failed one step, ``floorplan`` (utilization
58.8% against 56 +- 2%), which partition run 15 answered. After the release commit (``e1c9f76``), ``.ci/run`` in a third
fresh clone of it, on an idle machine, passed 18 of 18 steps in 826 s (13 min 46 s).

Hand-off
--------

``make handoff`` (46 s) wrote 29 files with their manifest, 287,643,707 bytes. ``make
handoff-readback`` (33 s) timed every level and mode from the folder alone::

  readback irl_pipe func: setup 29.9 ps at SS, 142.0 ps at TT, hold 16.3 ps at FF, 25.6 ps at TT, setup TNS 0.0 ps
  readback irl_top func: setup 80.7 ps at SS, 210.3 ps at TT, hold 11.5 ps at FF, 19.1 ps at TT, setup TNS 0.0 ps
  readback irl_top shift: setup 498.9 ps at SS, 605.7 ps at TT, hold 11.5 ps at FF, 19.1 ps at TT, setup TNS 0.0 ps
  gds readback: 2 files, 0 findings

The read-back's top hold (+11.5 ps) is 1.5 ps under sign-off's +13.0 ps, as in release 2.2
(2.2 ps); the cause was not traced.

Misses and weaknesses
---------------------

- ``make signoff`` ran its partition run on ``a7aedf6`` and its top run and project checks on
  ``9624342``; the clone was brought forward during the top run. The commits differ only in the
  mutant comparison's script, a make comment and the design review.
- ``make rtl-equiv`` no longer proves the sketch row and the class buckets against release 2.0,
  and proves the ring bridge and the MBIST sequencer only with ``rst_n`` held high. Their changes
  rest on the directed tests.
- ``make mutants-compare`` no longer compares the rows that the new draw lacks: seven caught rows
  of release 2.1 at the two levels.
- The bucket row age drops a 2^30 crossing between a row's lookup and its write. It is not
  mended, and the argument that no verdict shows it is not a proof.
- Survivors with no test: top 94 (ring bridge request fields) and partition 110 (the reset value
  of ``refill_tick``, new in this draw, argued unobservable before the age tick).
- CI took 21 min 10 s beside the release build, over the 20-minute aim (13 min 46 s alone on the
  release commit).
- The twelve bench runs take 40.5 s at the top's whole run, over sign-off's 40 s.
- Power at rest was not measured for releases 2.2 and 2.3.
- The read-back's top hold is 1.5 ps under sign-off's; not traced.
- The RTL's IDCODE and ``ID`` keep revision 3 although the function changed; the register map and
  the revision are unchanged by this release.
- Slacks, power and drop rest on typical-only memory views and are estimates.
