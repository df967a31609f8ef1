Release 2.0
===========

Release 2.0 is a base-layer revision: it folds release 1.2's monitor mode into the RTL, moves the
revision to 3, renews every spare and rebuilds both levels from RTL to GDS on release 1.1's
interface, with a partition grid that fixes the drop margin. It is built from candidate commit
``e96e79f``. We cloned the repository afresh into a folder beside the specification's locked
limits, so that sign-off's ``lock`` check is judged, linked an empty build folder, checked out the
candidate and ran, one after the other, ``make signoff``, ``make handoff``,
``make handoff-readback`` and ``make signoff-release``. ``make ci`` ran in a second fresh clone
of the same commit, with an empty build folder and an empty HOME, started at the same time.
Layout ran at the pinned eight threads. The release commit changes only the README and this
record.

The release is not signed off. Both levels read SIGNOFF OPEN, on the same items as release 1.1
and 1.2.

Verdicts
--------

``make signoff`` on ``e96e79f`` (75 min 10 s, exit 0) built both levels from RTL, built release
1.1's final layouts from its commit, signed off both configurations and ran the project checks::

  SIGNOFF OPEN irl_pipe (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN irl_top (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

``lock``, ``frozen``, ``goals`` (the partition's ``ir_drop_pct`` at most 0.36 among them) and
``record`` passed at both levels. The partition is open on its mutant bar over all modules, 25 of
30 caught where 26 are needed, with the five age-tick survivors of release 1.1, and the top on
``levels``, which reads the partition's run as OPEN. Every figure of both reports equals that of
partition run 12 and top run 27 in the main build.

Layouts
-------

The release build's final DEFs, netlists and GDS files of both levels are byte-equal to those of
the main build, which made partition run 12 and top run 27, and so are release 1.1's final DEFs
that ``make release-1.1`` built from commit ``07a2c21`` to the DEFs of the release 1.2 build.
The GDS files are now written without dates, so two builds of one commit give equal files:
release 1.2's release build differed from its main build only in the date words of the library
header and of every structure header (205 and 257 records of 6 bytes, the 1,230 and 1,542 bytes
recorded then).

Figures
-------

Partition run 12 and top run 27 (main build), which the release build gave again. Release 1.1's
are partition run 9 and top run 24.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``irl_pipe`` 2.0
     - ``irl_pipe`` 1.1
     - ``irl_top`` 2.0
     - ``irl_top`` 1.1
   * - setup at SS, every mode
     - +23.0 ps
     - +17.3 ps
     - 0.0 ps, ``scan_lockup_0_0`` borrows 23.4 ps; next path +10.4 ps
     - 0.0 ps, the latch borrows 9.3 ps; next path +41.5 ps
   * - hold at FF, every mode
     - +14.2 ps
     - +13.4 ps
     - +9.7 ps
     - +10.2 ps
   * - flat timing over both netlists, setup at SS and hold at FF
     -
     -
     - +10.4 ps, +9.7 ps
     - +13.7 ps, +5.7 ps
   * - port-register skew across both levels, furthest from the mean, SS and FF
     -
     -
     - 26.0 ps, 10.6 ps
     - 26.1 ps, 11.4 ps
   * - IR drop VDD, VSS
     - 0.274%, 0.279%
     - 0.384%, 0.279%
     - 0.809%, 1.137%
     - 0.645%, 1.13%
   * - power at the workload
     - 83.5 mW
     - 83.0 mW
     - 674.4 mW
     - 672.0 mW
   * - clock latency, skew, port skew
     - 208 ps, 22 ps, 6.6 ps
     - 209 ps, 22.4 ps, 9.6 ps
     - 566 ps, 20.3 ps, 12.1 ps
     - 566 ps, 43.1 ps, 36.2 ps
   * - coverage of lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
     - 99.0%, 96.2%
     - 99.0%, 96.2%
   * - mutants, all and control
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - cells at synthesis
     - 26,557
     - 26,770
     - 8,892
     - 8,314
   * - cell area, utilisation
     - 4,670.6 um2, 57.7%
     - 4,632.0 um2, 57.4%
     - 2,193.9 um2
     - 2,162.8 um2
   * - spares
     - 16 clusters of 24, all unused, at release 1.1's places
     -
     - 12 clusters of 24, all unused, at release 1.1's places
     -
   * - scan chains
     - 8 of 799 flops
     - 798 and 799
     - 4 of 523 and 524
     - 523 and 524

The partition gained 5.7 ps of setup and 0.8 ps of hold. The top lost 0.5 ps of hold at FF, and at
SS its lockup latch borrows 23.4 ps in place of 9.3 ps and the next path has +10.4 ps in place of
+41.5 ps. The latch's scan input carries one more delay cell, which the top's ECO now puts in for
flat hold (8 ps in place of 5 ps off the scan inputs' minimum input delay): flat hold at FF went
from +3.8 ps without it (top run 26) to +9.7 ps. The next path, ``u_pipe1`` to
``u_agg.in_count[10]``, carries hold cells on the aggregate request (an HB3xp67 of 83 ps on
``agg_req_class[0]``), since at FF the top's registers stand 0.2 ps after the partitions'
registers where release 1.1 had them 4.7 ps before (``irl_top/final/clocks_FF.rpt`` of both
builds). Flat setup at SS fell from +13.7 to +10.4 ps on the same two paths. Every figure still
meets its limit.

Power
-----

Sign-off's power at the workload (``test=workload``, mode func, TT), the baseline for later
releases. Release 1.2 recorded the totals alone, 83.0 mW and 672.0 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - ``irl_pipe`` 2.0 (run 12)
     - ``irl_top`` 2.0 (run 27)
   * - total
     - 83.50
     - 674.37
   * - internal
     - 57.68
     - 4.59
   * - switching
     - 4.77
     - 1.73
   * - leakage
     - 1.06
     - 0.04
   * - clock
     - 4.68
     - 2.05
   * - sequential
     - 10.38
     - 2.92
   * - combinational
     - 2.19
     - 1.39
   * - macro
     - 66.25 (the SRAMs)
     - 668.01 (the eight partitions)

The top no longer states the partition's power: it drew the 83.5 mW of the partition's own
sign-off run for each of the eight, 668.0 mW in all, where release 1.1 and 1.2 stated 83.2 mW.

IR drop
-------

The run record "Partition drop, release 2.0" gives the cause, the trials and the maps.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Drop
     - Worst node
   * - ``irl_pipe`` VDD
     - 0.274%, 1.92 mV (goal 0.36%)
     - ``u_destination_table.u_profile_sram.u_macro`` (71.635, 3.12)
   * - ``irl_pipe`` VSS
     - 0.279%, 1.95 mV (goal 0.36%)
     - the same SRAM (71.635, 2.736)
   * - ``irl_pipe`` worst standard cell VDD, VSS
     - 0.877 mV, 0.666 mV
     - ``sram_clock_buffer_0`` (15.44, 104.49), ``sram_clock_buffer_4`` (96.44, 31.86)
   * - ``irl_top`` VDD
     - 0.809%, 5.66 mV (limit 2%)
     - ``clkbuf_4_9__f_clock_top_root_net`` (117.126, 371.25)
   * - ``irl_top`` VSS
     - 1.137%, 7.96 mV (limit 2%)
     - ``u_pipe0`` (61.992, 409.268)

Frozen against release 1.1
--------------------------

``frozen`` starts from release 1.1's final DEF of each level and passes at both: ``pins``,
``pin_order`` and ``outline`` with 0 changes each. ``make floorplan-check`` finds the die and the
8 SRAMs of the partition, master, place and orientation, equal to release 1.1's, and
``floorplan-check-top`` the die, the 8 partitions and all 1,624 bump feed points of
``flow/irl_top/bumps.toml``. Each comparison rejects its bad copy: an SRAM moved 0.5 um
(``reference/macros``), ``u_pipe3`` flipped to FS (``reference/partitions``) and one feed point
moved 1 um (``reference/bumps``).

RTL against release 1.2
-----------------------

``make rtl-equiv`` proved all 22 modules of release 2.0 equal to release 1.2's RTL (release 1.1's
``rtl/`` with ``eco/rtl.patch``, both from commit ``3fe9426``), each module synthesized from one
release with the others as black boxes and proved against the other's RTL, in both directions,
46 proofs in all, with release 1.2's revision and version set to ``16'h0003`` and ``4'h3`` by two
edits that each changed one line. ``rtl-equiv-bad`` found a copy without the monitor term in
``verdict_allow`` unequal both ways. Modules with several clocks (``irl_top``, ``irl_reset``,
``irl_ring_bridge``) were proved with the checker's control rule off, so glitches on their clocks
and resets are not checked there.

``ID`` reads ``0x1C1D0003`` and IDCODE ``0x31C1D001`` in the bench on the RTL and in ``gatesim``
on the synthesized and final netlists of both levels (the ``registers`` run and the IDCODE reads),
``tap-mbist`` reads IDCODE from the TAP pins of the final netlists, and ``revision-check`` finds
every one of the 20 bits on its own tie cell with its partner beside it.

Project checks
--------------

``make signoff`` ran the project checks on the final layouts and netlists, each with its bad
input, and all passed:

* ``test-netlists``: chain order (partition 8 chains of 799 flops, the monitor register at bit 233
  of chain 3; top 523 to 799), scan shift of the partition's 8 chains and the die's 68, the
  four-state reset checks, MBIST on the netlists and ``tap-mbist`` (18 passed), each bad copy
  rejected (a broken chain, ungated scan outputs, a crossed fail flag);
* ``vt-share`` with ``vt-bad``; ``floorplan-check`` and ``floorplan-check-top`` (25 and 26
  passed) with ``floorplan-bad``, ``floorplan-bad-top`` and the three comparisons' bad copies
  above; ``port-skew`` with its bad report; ``age-unit`` (652 cases) with ``age-bad``;
* ``spare-check``: partition 384 and top 288 spares, all unused; it rejects a floating input
  (``spare_c05_nand2_1/B unconnected``) and a loaded output (``spare_c05_inv_0/Y drives
  hold5342/A``);
* ``revision-check``: 20 bits as expected; it rejects ID bit 0 on a gate (``ID[0] has no tie
  cell``) and on its partner (``giving 0 where 1 is expected``);
* ``rtl-equiv`` with ``rtl-equiv-bad``, above.

Clock against release 1.1
-------------------------

``make clock-compare`` (release 1.1's final partition against release 2.0's):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 SS
     - 2.0 SS
     - 1.1 FF
     - 2.0 FF
   * - register insertion, min / mean / max
     - 198.8 / 209.1 / 221.1 ps
     - 199.1 / 207.8 / 221.6 ps
     - 102.4 / 110.2 / 119.5 ps
     - 105.7 / 111.4 / 121.0 ps
   * - spread of register arrivals (sign-off's skew)
     - 22.37 ps
     - 22.48 ps
     - 17.08 ps
     - 15.31 ps
   * - SRAM clock pins, mean
     - 173.7 ps
     - 180.2 ps
     - 92.7 ps
     - 97.5 ps

The tree is built anew on the new placement: 116 of 432 clock nets are in one layout only and
6,403 of 6,439 sinks moved by 0.05 ps or more, -15.2 to +13.2 ps at SS, while the mean and the
spread stayed within 1.3 and 0.1 ps at SS. The largest moves are the sinks of sketch row 1, whose
leaf nets were regrouped. The root and its first branch carry more wire (``clknet_0_clk`` +4.4 fF,
``clknet_2_2_0_clk`` +5.4 fF), which with the regrouped leaves puts the SRAM clock pins 6.5 ps later
on average at SS. The partition's views give 212.5 ps of insertion at SS to the top, against
209 ps in release 1.1, and the top balanced its registers against that.

Hand-off
--------

``make handoff`` (37 s) wrote 29 files, 288,592,146 bytes, in ``build/handoff`` with their
manifest; both levels' ``spares.txt`` list every spare as unused. ``make handoff-readback``
(27 s) timed every level and mode from the folder alone::

  readback irl_pipe func: setup 22.7 ps at SS, 150.4 ps at TT, hold 14.2 ps at FF, 24.4 ps at TT, setup TNS 0.0 ps
  readback irl_pipe shift: setup 1836.4 ps at SS, 1876.7 ps at TT, hold 14.2 ps at FF, 24.4 ps at TT, setup TNS 0.0 ps
  readback irl_top func: setup -0.0 ps at SS, 58.7 ps at TT, hold 9.0 ps at FF, 14.4 ps at TT, setup TNS 0.0 ps
  readback irl_top shift: setup 452.3 ps at SS, 575.9 ps at TT, hold 9.0 ps at FF, 14.4 ps at TT, setup TNS 0.0 ps
  gds readback: 2 files, 0 findings

Capture and MBIST read as func. The top is timed there with the partition as its Liberty cell,
which gives 9.0 ps of hold where sign-off's run gives 9.7 ps. The bad read-back report and the bad
GDS fixture (4 findings) were rejected.

Release bars and CI
-------------------

``make signoff-release`` (57 min 0 s) ran ``signoff run --release`` on both configurations. It
fails, as it must while ``signoff/pending`` has rows, since the release bars leave nothing open::

  SIGNOFF FAIL irl_pipe (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL irl_top (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The failing items are the pending rows, with the figures of the ordinary runs: 25 of 30 partition
mutants caught, and ``levels``, which reads the partition's run as OPEN.

``make ci`` in a second fresh clone of ``e96e79f``, with an empty build folder and an empty HOME,
passed all 17 steps in 1,284 s (21 min 24 s), beside the release build's ``make signoff``. The
top's function run took 1,284 s of it in its own lane and the partition's 659 s.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff`` (both levels from RTL, release 1.1's layouts, both sign-off runs, project
       checks)
     - 75 min 10 s
   * - ``make handoff``
     - 37 s
   * - ``make handoff-readback``
     - 27 s
   * - ``make signoff-release``
     - 57 min 0 s
   * - ``make ci`` (second clone, beside ``make signoff``)
     - 21 min 24 s
   * - both levels and release 1.1's layouts to GDS alone (an earlier clone of ``2b0bb4d``)
     - 10 min 4 s

Not run or open
---------------

* Neither level is SIGNOFF PASS: ``irl_pipe:mutants:all`` (25 of 30, 26 needed; the five
  age-tick survivors of release 1.1) and ``irl_top:levels`` stand in ``signoff/pending``, and the
  release bars fail on them.
* ``irl_pipe_config:limits:ir_drop_pct`` stands in ``signoff/pending`` as a 'tool:' row: sign-off
  refuses a configuration's tighter ``ir_drop_pct``, and a goal on the run's figure holds the
  0.36% bar instead.
* Margins lost against release 1.1: the top's hold at FF (+9.7 ps against +10.2 ps), the lockup
  latch's borrow at SS (23.4 ps against 9.3 ps), the next path (+10.4 ps against +41.5 ps) and flat
  setup (+10.4 ps against +13.7 ps), for the reasons above. None was repaired.
* The drop trials of the run record "Partition drop, release 2.0" ran with the pins still placed by the pin placer; the
  chosen grid was measured again with release 1.1's pins (partition run 12).
* A tap that keeps a net's old wire in a metal change was counted, not routed (design review,
  section Review of release 1.2).
* ``make ci`` was run with ``make ci`` in an empty HOME, not through ``.ci/run``, which also
  installs its packages.
* CI's time misses its 20-minute aim: 21 min 24 s, while the release build's ``make signoff``
  ran beside it; the top's function run is the whole of it (1,284 s), as in release 1.1 and 1.2
  (run record "CI time").
* Release 1.0, 1.1 and 1.2 were not rebuilt from their commits here, beyond release 1.1's final
  layouts, which ``make release-1.1`` builds.
* The top's synthesis has 8,892 cells against 8,314 in release 1.1; the cause was not traced.
