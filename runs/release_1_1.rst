Release 1.1
===========

Release 1.1 adds spare cells at both levels and a revision that a change of metal alone can
alter, with the function of release 1.0. It is built from candidate commit ``9aab161``. We cloned
the repository afresh into a folder beside the specification's locked limits, so that sign-off's
``lock`` check is judged, linked an empty build folder and ran ``make all`` on commit ``68dabc0``.
The later commits add records, notes and check fixes only, so after moving the clone to commit
``2636f43`` the content stamps of every stage matched and ``make signoff`` rebuilt nothing. Layout ran at the pinned eight threads. Both
layouts came out byte for byte as in the main build of partition run 9 and top run 24 (DEF
compared without its date line). The release commit changes only the README and this record.

The release is not signed off. Both whole runs read SIGNOFF OPEN, on the same items as in
release 1.0.

Verdicts
--------

``make signoff`` on ``2636f43`` (50 min 52 s)::

  SIGNOFF OPEN irl_pipe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN irl_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

``lock``, ``goals`` and ``record`` passed at both levels. The target itself failed (exit 2) on
one project check, ``reset-rtl``: the simulator found no model for the revision's tie cells,
which the RTL now instantiates, and the check had only read the memory models. Commit
``9aab161`` gives that check the kit's cell models, and moves the include of the release
equivalence job into the tool settings. Neither change touches a file that sign-off or a layout
stage reads. On the clone moved to ``9aab161`` we ran the project checks of ``make signoff``
again (2 min 36 s, exit 0), then ``make handoff`` (28 s) and ``make handoff-readback`` (23 s),
both exit 0. The sign-off runs were not repeated on ``9aab161``.

The partition is open on its mutant bar over all modules, 25 of 30 caught where 26 are needed
(83.3% against 85%), and the top on ``levels``, which requires the partition's run to pass. The
partition's figure rose from 24 of 30: mutant 9, which moved every key of sketch row 3 from word
w to w^2, is now caught by ``mbist_fault`` with one defective sketch word
(run record "irl_pipe mutant survivors"). The five age-tick survivors stay as recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``irl_pipe``
     - ``irl_top``
   * - setup at SS, func, capture and mbist
     - +17.3 ps
     - 0.0 ps (``scan_lockup_0_0`` borrows 9.3 ps; next path +41.5 ps)
   * - setup at SS, shift
     - +1,867.6 ps
     - +501.6 ps
   * - setup at TT, func, capture and mbist
     - +155.4 ps
     - +71.2 ps
   * - hold at FF and TT, every mode
     - +13.4 ps, +22.1 ps
     - +10.2 ps, +16.2 ps
   * - IR drop
     - 0.384% VDD, 0.279% VSS
     - 1.13%
   * - power at the workload
     - 83.0 mW (66.3 mW in the SRAMs)
     - 672.0 mW (665.6 mW in the partitions)
   * - clock skew, port skew, latency
     - 22.4, 9.6, 209 ps
     - 43.1, 36.2, 566 ps
   * - mutants caught, all and control
     - 25 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - cells at synthesis, placed
     - 26,770, 30,344
     - 8,314, 16,906 (222,348 across the levels at synthesis)
   * - die area
     - 11,431 um2
     - 111,315 um2

Against release 1.0 (partition run 8, top run 23), partition setup rose from +12.8 to +17.3 ps
and hold from +10.8 to +13.4 ps, and top hold from +9.1 to +10.2 ps. The partition's VDD drop
rose from 0.274% to 0.384%, within the partition's 0.4% share of the IR budget. Its worst node is
the rail under an SRAM clock buffer at (97.0, 32.1) um, where the placement moved, not a spare
cluster. The top's port skew rose from 29.9 to 36.2 ps, inside sign-off's limit.

Spare cells
-----------

Cells by kind in the final databases, from the final DEFs (fill, taps and macros left out):

.. list-table::
   :header-rows: 1

   * - Kind
     - ``irl_pipe`` 1.1
     - ``irl_pipe`` 1.0
     - ``irl_top`` 1.1
     - ``irl_top`` 1.0
   * - flops
     - 6,391
     - 6,391
     - 2,197
     - 2,197
   * - latches
     - 8
     - 8
     - 2
     - 2
   * - logic
     - 14,467
     - 14,447
     - 4,281
     - 4,203
   * - inverters
     - 6,969
     - 6,993
     - 1,938
     - 1,914
   * - buffers
     - 892
     - 762
     - 6,334
     - 6,313
   * - delay cells
     - 849
     - 678
     - 1,735
     - 2,156
   * - ties
     - 384
     - 384
     - 131
     - 91
   * - spares
     - 384
     - 0
     - 288
     - 0
   * - all
     - 30,344
     - 29,663
     - 16,906
     - 16,876

The top's ties include the 40 revision tie cells. ``make spare-check`` on the final layouts:

::

  irl_pipe: 16 clusters, 384 cells; 768 inputs on their own cluster's tie nets, 352 outputs open
  irl_pipe: 32 flops on 22 nets of the clock tree, none on a scan net, all 384 FIXED
  PASS placement/reach: 29960 cells, the farthest _46423_ at 19.3 um, at most 20
  utilization: 54.42% with the spares, 53.93% without, of 8635 um2 of rows clear of macros (42.9 um2 of spares)
  irl_top: 12 clusters, 288 cells, 576 inputs tied, 264 outputs open, 24 flops on 15 nets of the tree
  utilization: 14.84% with the spares, 14.64% without, of 16615 um2 of rows clear of macros (32.2 um2 of spares)
  the spare check rejects the floating input: spare_c05_nand2_1/B unconnected
  the spare check rejects the loaded output: spare_c05_inv_0/Y drives hold4969/A

The partition's spares are 1.3% of its placed cells, the top's 1.7%. The pictures
``irl_pipe_spares.png`` and ``irl_top_spares.png`` mark them in red, and the revision ties in
blue, over the final placement. Sign-off needed no entry for the spares: structure, equivalence,
crossings, gate-level simulation and power passed with them at both levels.

Utilization is that of the standard-cell rows clear of the macros: 54.4% with the spares and
53.9% without in the partition, and 14.8% and 14.6% at the top, whose rows are its channels and
strips. The floorplan check, which counts cells, taps and macros over the core, reads 56.5% for
the partition (target 56 +- 2). The outline and the die are those fixed at RTL freeze.

Revision
--------

``make revision-check`` lists the 20 bits, each with its tie cell, its value, its partner and
their distance. Every tie drives one pin and is the only driver of its net, and every partner
stands against its tie cell in the same row with its output open::

  ID[15:0]: 0x0001 from the tie cells, 0x0001 expected of 0x1C1D0001
  IDCODE[31:28]: 0x1 from the tie cells, 0x1 expected of 0x11C1D001
  7 passed, 0 failed
  the revision check rejects the gate on ID bit 0: ID[0] has no tie cell
  rev-equiv-bad: the changed revision and version are found unequal to release 1.0
  rtl: 20 files as in release 1.0 (10b6366), changed: rtl/irl_regs.sv rtl/irl_tap.sv, new: rtl/irl_revision.sv
  rev-equiv: irl_regs irl_tap of release 1.1 proved equal to release 1.0 both ways

``rev-equiv`` synthesizes each changed module of one release and proves it against the other
release's RTL, both ways, with each tie cell taken as its value. The first legalisation had left
three partners one row from their tie cells; the place stage now moves each partner into its
tie cell's row and fixes both. The testbench reads ``ID`` and the TAP check on the final
netlists reads IDCODE as in release 1.0.

Checks and their bad inputs
---------------------------

Every project check of ``make signoff`` passed on the final databases of the clone, and each
check with a bad input was seen to reject it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input rejected
   * - scan shift, reset, MBIST on netlists, TAP MBIST
     - 8 and 68 chains shift; no unknown control output; 18 TAP MBIST items pass
     - a chain with a skipped flop; a verdict register out of reset; a crossed fail flag
   * - threshold share
     - 6.0% and 14.3% SLVT
     - ``tests/cases/vt_bad.def``
   * - floorplan rules, partition and top
     - 22 and 21 passed
     - the bad partition DEF and a moved partition
   * - port-register skew
     - 26.1 ps at SS, 11.4 ps at FF
     - ``tests/cases/port_skew_bad.rpt``
   * - bucket age unit bench
     - 652 cases
     - a table that saturates at 2
   * - spare check
     - 16 and 15 passed
     - a floating input, a loaded output
   * - revision check
     - 7 passed
     - ID bit 0 driven by a gate
   * - equivalence with release 1.0
     - proved both ways
     - revision and version changed

Hand-off
--------

``make handoff`` wrote 29 files, 279,667,416 bytes, with the spare lists of both levels beside
release 1.0's 27 files. ``make handoff-readback``::

  the read-back check rejects tests/cases/readback_bad.rpt
  the GDS read-back rejects build/handoff_logs/gds_bad: gds readback: 2 files, 4 findings
  readback irl_pipe func: setup 16.8 ps at SS, 154.3 ps at TT, hold 13.4 ps at FF, 22.1 ps at TT, setup TNS 0.0 ps
  readback irl_pipe shift: setup 1838.7 ps at SS, 1881.5 ps at TT, hold 13.4 ps at FF, 22.1 ps at TT, setup TNS 0.0 ps
  readback irl_top func: setup -0.0 ps at SS, 73.7 ps at TT, hold 7.6 ps at FF, 16.3 ps at TT, setup TNS 0.0 ps
  readback irl_top shift: setup 501.5 ps at SS, 606.5 ps at TT, hold 7.6 ps at FF, 16.3 ps at TT, setup TNS 0.0 ps
  gds readback: 2 files, 0 findings

Capture and MBIST read as func. The GDS read-back found both top cells with their LEF outlines,
34 and 44 layer/datatype pairs all in the kit's table, and the eight partitions where the
integration notes place them. The top's ``-0.0`` is the lockup latch that borrows. The read-back
gives the top's hold at FF 2.6 ps under sign-off's +10.2 ps and the partition's shift setup
29 ps under sign-off's, both on the safe side, since the SDCs hold plain numbers against one
reference register chosen at SS.

Run times
---------

- ``make all`` in the empty clone: 6 min 42 s.
- ``make signoff``: 50 min 52 s, of which the partition's sign-off run took about 16 min and the
  top's about 33 min at 8 jobs.
- Project checks again on ``9aab161``: 2 min 36 s. ``make handoff``: 28 s.
  ``make handoff-readback``: 23 s.

Not run or open
---------------

- ``signoff run --release`` was not run on this candidate, for lack of time in the session. The
  whole runs are OPEN on the items above, and the release bars fail an open item.
- The sign-off runs were made on ``2636f43`` and not repeated on ``9aab161``, whose changes sign-off
  does not read.
- ``make ci`` was not run on a fresh clone of this candidate.
- The partition's mutant bar (25 of 30, 26 needed) stays open, and with it the top's ``levels``.
- The flow's final setup slack of the partition reads 16.8 ps against sign-off's 17.3 ps. In
  release 1.0 they were equal to 0.1 ps. The cause was not traced.
- The partition's power in the top's configuration stays at release 1.0's 83.2 mW, 0.2 mW over
  the partition's own run.
- The spare check and the revision check read the final DEF and netlist. The bad copies are
  written from the final databases at run time, so these targets need a built layout.
