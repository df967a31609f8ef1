Release 2.1
===========

Release 2.1 is a base-layer revision that lowers the block's power by clock gating. The function,
ports, registers and testbench are release 2.0's, the revision stays 3, and the interface is
release 1.1's. It is built from candidate commit ``da45de4``. We cloned the repository afresh
into a folder beside the specification's locked limits, so that sign-off's ``lock`` check is
judged, linked an empty build folder and ran, one after the other, ``make signoff``,
``make handoff``, ``make handoff-readback`` and ``make signoff-release``. ``.ci/run`` ran in a
second fresh clone of the same commit, with an empty build folder and an empty HOME, started at
the same time. Layout ran at the pinned eight threads. The release commit changes only the README
and this record.

The partition is signed off: ``irl_pipe`` reads SIGNOFF PASS, the first level of this block to
do so. The top reads SIGNOFF OPEN on its mutant bar alone, the one row of ``signoff/pending``.

Verdicts
--------

``make signoff`` on ``da45de4`` (72 min 39 s, exit 0) built both levels from RTL, built release
1.1's final layouts from its commit, signed off both configurations and ran the project checks::

  SIGNOFF PASS irl_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN irl_top (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults

``lock`` (the testbench and model unchanged), ``frozen``, ``goals`` (``power_mw`` and
``ir_drop_pct`` among them), ``levels`` and ``record`` passed. The top is open on its mutant bar
over all modules: 25 of 30 caught where 26 are needed. The draw follows the RTL text, and the gate
groups' new text moved it. Five survivors stand, which the locked testbench does not catch: a
partition's ``mbist_op_write_q`` stuck at 1, the sequencer's down-count test stuck at 1, a profile
collar's ``check_q`` stuck at 0 in its compare, the clock of an age gate inverted at its pin, and an
age read address bit inverted. The control share is 16 of 20 at both levels (18 and 17 of 20 in
release 2.0); the partition's four control survivors change an age's value alone (the write
select of a word age stuck at 1 or 0, the saturation test), and the top's are a ring bridge
request term, two age clears stuck at 0 and a saturation test.

Figures
-------

Partition run 13 and top run 28 of the main build, which the release build gave again
(every figure of both reports equal but the bench's own simulation time, and the final DEFs and GDS files of both levels byte-equal). Release 2.0's are partition run 12 and top run 27, release 1.1's partition run 9 and
top run 24. Power is over the flood's window (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``irl_pipe`` 2.1
     - ``irl_pipe`` 2.0
     - ``irl_pipe`` 1.1
     - ``irl_top`` 2.1
     - ``irl_top`` 2.0
     - ``irl_top`` 1.1
   * - setup at SS, every mode
     - +33.7 ps
     - +23.0 ps
     - +17.3 ps
     - 0.0 ps, ``scan_lockup_0_0`` borrows 21.4 ps; next path +23.9 ps
     - 0.0 ps, 23.4 ps borrowed; next path +10.4 ps
     - 0.0 ps, 9.3 ps borrowed; next path +41.5 ps
   * - hold at FF, every mode
     - +16.3 ps
     - +14.2 ps
     - +13.4 ps
     - +12.9 ps
     - +9.7 ps
     - +10.2 ps
   * - flat timing, setup at SS and hold at FF
     -
     -
     -
     - +5.5 ps, +5.7 ps
     - +10.4 ps, +9.7 ps
     - +13.7 ps, +5.7 ps
   * - port-register skew across both levels, furthest from the mean, SS and FF
     -
     -
     -
     - 32.0 ps, 18.6 ps
     - 26.0 ps, 10.6 ps
     - 26.1 ps, 11.4 ps
   * - power at the flood
     - 79.20 mW
     - 83.49 mW
     -
     - 639.57 mW
     - 674.38 mW
     -
   * - power at rest (whole workload)
     - 78.94 mW
     - 83.50 mW
     - 83.0 mW
     - 637.48 mW
     - 674.37 mW
     - 672.0 mW
   * - IR drop VDD, VSS, at the flood
     - 0.274%, 0.279%
     - 0.274%, 0.279%
     -
     - 1.024%, 1.078%
     - 0.809%, 1.137%
     -
   * - clock latency, skew, port skew
     - 219 ps, 33.2 ps, 13.7 ps
     - 208 ps, 22 ps, 6.6 ps
     - 209 ps, 22.4 ps, 9.6 ps
     - 571 ps, 34.7 ps, 18.9 ps
     - 566 ps, 20.3 ps, 12.1 ps
     - 566 ps, 43.1 ps, 36.2 ps
   * - coverage of lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
     - 99.6%, 99.5%
     - 99.0%, 96.2%
     - 99.0%, 96.2%
     - 99.0%, 96.2%
   * - mutants, all and control
     - 29 of 30, 16 of 20
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - 25 of 30, 16 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - cells at synthesis
     - 25,633
     - 26,557
     - 26,770
     - 8,292
     - 8,892
     - 8,314
   * - cell area, utilisation
     - 4,633.2 um2, 57.4%
     - 4,670.6 um2, 57.7%
     - 4,632.0 um2, 57.4%
     - 2,091.3 um2
     - 2,193.9 um2
     - 2,162.8 um2

The partition gained 10.7 ps of setup and 2.1 ps of hold over release 2.0. Its flow now repairs
setup to a 20 ps margin and hold to 15 ps. The gates put the age and configuration flops a stage
earlier in the tree, so the skew over all registers rose from 22 to 33 ps, within every limit.

At the top, hold repair no longer pads endpoints that already meet (design review, section Review
of release 2.0), and hold at FF is +12.9 ps. Flat hold is back at release 1.1's +5.7 ps. The
lockup latch still borrows 21.4 ps, with +23.9 ps on the next path (``u_regs.chain_rdata[57]``),
and flat setup is +5.5 ps at the latch. These miss release 1.1's figures: the latch's scan input
keeps the delay cells for flat hold, whose size is a fixed 8 ps taken off its minimum input
delay, not a figure read from the partition. The top's synthesis gave 8,292 cells against the
partition's new views, the smaller of its two mappings of the aggregate arithmetic.

Power
-----

Sign-off's power check, mode func at TT, over the flood's window (``[power]`` from 7,260 to
10,570 ns of ``test=workload``, 3,973 edges with every descriptor valid high, proved by ``make
flood-window``) and at rest over the whole run (``make power-rest``). Release 2.0 was measured
again on the same window on its own layouts.

.. list-table::
   :header-rows: 1

   * - mW
     - ``irl_pipe`` 2.1 flood
     - 2.0 flood
     - 2.1 rest
     - 2.0 rest
     - ``irl_top`` own cells 2.1 flood
     - 2.0 flood
   * - total
     - 79.20
     - 83.49
     - 78.94
     - 83.50
     - 5.98
     - 6.37
   * - macro (SRAMs)
     - 66.29
     - 66.29
     - 66.25
     - 66.25
     -
     -
   * - standard cells
     - 12.91
     - 17.20
     - 12.69
     - 17.25
     - 5.98
     - 6.37
   * - sequential
     - 7.20
     - 10.46
     - 6.97
     - 10.38
     - 2.93
     - 2.94
   * - clock
     - 3.62
     - 4.68
     - 3.52
     - 4.68
     - 1.76
     - 2.05
   * - combinational
     - 2.09
     - 2.06
     - 2.20
     - 2.19
     - 1.29
     - 1.39
   * - leakage
     - 1.05
     - 1.06
     - 1.05
     - 1.06
     - 0.04
     - 0.04

The partition's standard cells draw 24.9% less at the flood than release 2.0's (12.91 against
17.20 mW), against the 12% of the goal (``power_mw`` at most 81.42 mW), and 26.4% less at rest.
The top is 639.57 mW at the flood, eight partitions at 79.20 mW and its own cells at 5.98 mW,
under its goal of 657.73 mW, and 637.48 mW at rest, under 8 x 80.5 + 6.36 = 650.36 mW. The
top's rest run takes each partition at the partition's own rest figure (78.94 mW). Release 2.0's
top at the flood drew the partition's recorded whole-run 83.50 mW; with its flood figure of
83.49 mW it would read 674.26 mW.

Where it was saved, by register group of the partition, sequential plus clock power in mW, from
``make power-groups`` on the sign-off folders of both releases (run record "Power by register group, release 2.0" has 2.0's
tables in full):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gates (RTL, synthesis)
     - Loads at the flood
     - 2.0 flood
     - 2.1 flood
     - 2.1 rest
   * - sketch word ages
     - 1,024
     - 32, 0
     - 12.5% of edges a gate (89.9% for the group)
     - 2.150
     - 0.401
     - 0.192
   * - bucket row ages
     - 512
     - 16, 0
     - 3.1%
     - 1.094
     - 0.183
     - 0.080
   * - configuration, thresholds, profile registers
     - 904
     - 0, 19
     - 1.2%
     - 1.939
     - 0.636
     - 0.638
   * - statistics and collision counters
     - 330
     - 0, 20
     - a counter's own increment
     - 0.712
     - 0.140
     - 0.113
   * - profile write buffers
     - 86
     - 0, 6
     - under 1%
     - in configuration
     - in configuration
     - in configuration

The stages IN to VO, both bypasses, the class buckets, the timebase, the MBIST collars and the
spare flops keep a free clock (Solvang-IRL plan, section Clock gating), and their power is within
a few percent of release 2.0's. The activity of the gated clocks comes from the workload's
simulation: the power check annotated 100% of the partition's 122,390 pins, and the gate of the
first 16 words of sketch row 0 (``g_row[0].u_sketch_row.g_age[0].u_gate.u_gate``) passes
3.18e8 edges a second at the flood against 2.40e9 at its clock pin, 13.2% of the edges, where a
write falls into its group in one edge of eight and the decay ticks open it besides.

The SRAMs' Liberty gives the same clock-pin energy for a read, a write and an idle edge, so
qualifying their enables saves nothing on these views, and their clocks stay free-running
(run record "Power by register group, release 2.0"); their share is unchanged.

IR drop
-------

At the flood's power, by sign-off's ``ir`` check: the partition 0.274% on VDD (1.92 mV) and
0.279% on VSS (1.95 mV), both at ``u_destination_table.u_profile_sram.u_macro``, under its goal
of 0.36% and the specification's 0.4%; the top 1.024% on VDD (7.17 mV at
``clkbuf_4_1__f_clock_top_root_net``) and 1.078% on VSS (7.55 mV at ``u_pipe0``), within 2.0%.
Release 2.0's figures at the flood were 0.274%, 0.279%, 0.809% and 1.137%, under the limits, so
the earlier releases' drop figures stand and no grid changed.

Frozen against release 1.1
--------------------------

``frozen`` starts from release 1.1's final DEF of each level and passes at both (``pins``,
``pin_order`` and ``outline``). ``make floorplan-check`` finds the die and the 8 SRAMs of the
partition, master, place and orientation, equal to release 1.1's, and ``floorplan-check-top`` the
die, the 8 partitions and all 1,624 bump feed points. Each comparison rejects its bad copy (an SRAM
moved 0.5 um, ``u_pipe3`` flipped to FS, one feed point moved 1 um). The 16 spare clusters of the
partition and 12 of the top stand at release 1.1's places, all unused (384 and 288 cells).

RTL against release 2.0
-----------------------

``make rtl-equiv`` proved all 22 modules of release 2.1 equal to release 2.0's RTL (``rtl/`` of
commit ``0871b37``), each module synthesized from one release with the others as black boxes and
proved against the other's RTL, both ways, 46 proofs. ``irl_sketch_row`` and
``irl_bucket_table``, whose ages moved into the gate groups under new names, were proved at their
outputs from a reset held two edges, with registers unpaired; the others register by register.
The new ``irl_clock_gate`` is read with the modules that instantiate it, and release 2.0's copy
takes the unread ``scan_en`` port of the two gated modules before any proof
(``scripts/rtl_equiv_ports.py``). ``irl_top``, ``irl_reset`` and ``irl_ring_bridge`` were proved
once more with the glitch rule on for all their clocks (6 proofs). The bad copies were found:
``verdict_allow`` without the monitor term unequal both ways, a class level that misses a BURST
write unequal at its outputs both ways, and a ring output valid cleared by two resets refused by
the control rule. Sign-off's ``equiv`` proved the partition's netlist, with its 45 inferred gates,
equal to the 2.1 RTL.

Project checks
--------------

``make signoff`` ran the project checks on the final layouts and netlists, each with its bad
input, and all passed:

* ``test-netlists``: chain order (partition 8 chains of 799 flops, every gate's test enable on
  ``scan_en``; die 68 chains of 523 to 799), scan shift of the partition's 8 chains and the die's
  68, the four-state reset checks with the gates in, MBIST on the netlists and ``tap-mbist`` (18
  passed, the abort on a read and the clean run after it among them); rejected: a broken chain, a
  register out of reset, ungated scan outputs, a crossed fail flag, compare registers held while
  MBIST is idle, and a gate with its test enable cut or made an AND (``chain-gate-bad``);
* ``vt-share`` with ``vt-bad``; ``floorplan-check`` and ``floorplan-check-top`` (25 and 26
  passed) with their bad copies; ``port-skew`` (32.0 ps at SS, 18.6 ps at FF) with its bad report;
  ``age-unit`` (652 cases) with ``age-bad``;
* ``spare-check`` (384 and 288 spares, all unused) with a floating input and a loaded output;
  ``revision-check`` (20 bits) with ID bit 0 on a gate and on its partner;
* ``rtl-equiv`` with ``rtl-equiv-bad``, ``rtl-equiv-enables``, ``rtl-equiv-outputs-bad`` and
  ``rtl-equiv-controls-bad``, above;
* ``flood-window`` (3,973 edges, none with a descriptor valid low) with a window run 100 ns into
  the drain (112 edges low).

Hand-off
--------

``make handoff`` (43 s) wrote 29 files, 285,527,773 bytes, in ``build/handoff`` with their
manifest; both levels' ``spares.txt`` list every spare as unused. ``make handoff-readback``
(31 s) timed every level and mode from the folder alone::

  readback irl_pipe func: setup 27.6 ps at SS, 151.4 ps at TT, hold 16.3 ps at FF, 25.4 ps at TT, setup TNS 0.0 ps
  readback irl_pipe shift: setup 1834.8 ps at SS, 1874.9 ps at TT, hold 16.3 ps at FF, 25.4 ps at TT, setup TNS 0.0 ps
  readback irl_top func: setup -0.0 ps at SS, 57.6 ps at TT, hold 12.9 ps at FF, 19.4 ps at TT, setup TNS 0.0 ps
  readback irl_top shift: setup 488.1 ps at SS, 598.6 ps at TT, hold 12.9 ps at FF, 19.4 ps at TT, setup TNS 0.0 ps
  gds readback: 2 files, 0 findings

Capture and MBIST read as func. The read-back's partition setup (+27.6 ps) is the flow's final
timing, below sign-off's +33.7 ps; hold agrees. The bad read-back report and the bad GDS fixture
(4 findings) were rejected.

Release bars and CI
-------------------

``make signoff-release`` (57 min 58 s) ran ``signoff run --release`` on both configurations. The
partition passes its release bar, and the top fails it on its pending row, as it must, since the
release bars leave nothing open::

  SIGNOFF PASS irl_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL irl_top (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

``.ci/run`` in a second fresh clone of ``da45de4``, with an empty build folder and an empty HOME,
installed its packages and passed all 17 steps in 840 s (14 min 0 s), started beside the release
build's ``make signoff``. The top's function run read OPEN on its pending mutant row, with its
proof models built (no note of a lost model). An earlier ``.ci/run`` on ``507e6ba``, without that
row, failed on it (16 of 17), which is how the row was found.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff`` (both levels from RTL, release 1.1's layouts, both sign-off runs, project
       checks)
     - 72 min 39 s
   * - ``make handoff``
     - 43 s
   * - ``make handoff-readback``
     - 31 s
   * - ``make signoff-release``
     - 57 min 58 s
   * - ``.ci/run`` (second clone, beside ``make signoff``)
     - 14 min 0 s

Not run or open
---------------

* The top is not SIGNOFF PASS: ``irl_top:mutants:all`` (25 of 30, 26 needed) stands in
  ``signoff/pending``. The control share fell to 16 of 20 at both levels against release 2.0's 18
  and 17. The new survivors are listed above; the testbench is locked, so no test was added.
* Top margins short of release 1.1 after one fix: the lockup latch borrows 21.4 ps (9.3 ps), the
  next path has +23.9 ps (+41.5 ps) and flat setup is +5.5 ps (+13.7 ps), all at the latch's scan
  input, whose delay cells for flat hold are a fixed 8 ps off its minimum input delay. Top hold
  (+12.9 ps) and flat hold (+5.7 ps) are back. The top's tree lead of -6 ps was chosen from a trial
  run, not derived.
* The SRAM enables were not qualified further: the memories' views cost the same at a read, a write
  and an idle edge. The pipeline stages were not gated on their valid; the rest target was met
  without it.
* ``make power-groups`` needed two fixes to read release 2.1 (a clock gate is not a memory; the
  age groups' new names), made after the candidate; the group tables above come from it with those
  fixes, on the sign-off folders of the main build, which equal the release build's.
* The main build's partition floorplan and placement stages were rebuilt at four threads by a run
  of the project checks at four threads; the released layouts are the eight-thread ones of the
  release build.
* ``irl_clock_gate`` is not proved alone; it holds the kit's gate cell, read from its Liberty in the
  proofs of the two modules that use it.
* Slacks, power and drop rest on typical-only memory views and are estimates.
