Release 1.2
===========

Release 1.2 adds monitor mode to the partition and moves the revision to 2, in metal alone on
release 1.1's layouts (run record "Release 1.2 change in metal"). It is built from candidate commit ``1752931``. We cloned
the repository afresh into a folder beside the specification's locked limits, so that
sign-off's ``lock`` check is judged, linked an empty build folder, checked out the candidate and
ran, one after the other, ``make signoff``, ``make handoff``, ``make handoff-readback`` and
``make signoff-release``, and ``make ci`` in a second fresh clone of the same commit with an
empty build folder and an empty HOME. Layout ran at the pinned eight threads. The release commit
changes only the README and this record.

The release is not signed off. Both changed levels read SIGNOFF OPEN, on the same items as
release 1.1.

Verdicts
--------

``make signoff`` on ``1752931`` (70 min 47 s, exit 0) rebuilt release 1.1's layouts, ran the
change on them and signed off the changed configurations::

  SIGNOFF OPEN irl_pipe-eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN irl_top-eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

``lock``, ``goals`` and ``record`` passed at both levels. The partition is open on its mutant
bar over all modules, 25 of 30 caught where 26 are needed, with the same five age-tick
survivors as release 1.1, and the top on ``levels``, which reads the partition's run as OPEN.
Release 1.1's and the changed layouts came out as in the main build: the four final DEFs are
equal to the main build's without their date lines. The two changed GDS files have the main
build's sizes and differ in 1,230 and 1,542 bytes, which we did not trace further.

The partition's clock skew reads 21.5 ps against release 1.1's 22.4 ps. Sign-off's clocks check
on release 1.1's layout in the main build gave 22.4 ps and 9.6 ps port skew again, and the clock
tree is unchanged (``frozen``), so the change lies in the registers that the skew is taken
over, among them the monitor register, now a sink with a path. It was not traced further.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``irl_pipe``
     - ``irl_top``
   * - setup at SS, func, capture and mbist
     - +17.3 ps
     - 0.0 ps (``scan_lockup_0_0`` borrows, as in release 1.1)
   * - hold at FF, every mode
     - +13.4 ps
     - +10.2 ps
   * - IR drop
     - 0.384% VDD, 0.279% VSS
     - 0.645% VDD, 1.13% VSS
   * - power at the workload
     - 83.0 mW
     - 672.0 mW
   * - clock skew, port skew, latency
     - 21.5 ps, 9.5 ps, 209 ps (release 1.1: 22.4 ps, 9.6 ps)
     - 43.1 ps, 36.2 ps, 566 ps
   * - coverage of lines and branches
     - 99.6%, 99.5%
     - 99.0%, 96.2%
   * - mutants, all and control
     - 25 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - cells at synthesis, placed
     - 26,557 (resynthesis), 30,344
     - 8,314, 16,906

The frozen, equiv and rtl items of the changed configurations:

.. list-table::
   :header-rows: 1

   * - Item
     - ``irl_pipe``
     - ``irl_top``
   * - ``frozen``
     - pass: base layers, clock tree, pins, outline and V6 to V9, M7 to M9 with 0 changes;
       0 cells added, removed, resized or moved; 62 nets rerouted
     - pass: the same items with 0 changes; 0 cells added, removed, resized or moved; 8 nets
       rerouted
   * - ``equiv`` against the resynthesized 1.2 RTL
     - pass: 51 of 51 outputs, 6,392 of 6,392 registers, 950 of 950 memory inputs
     - pass: 107 of 107 outputs, 2,197 of 2,197 registers, 1,848 of 1,848 macro inputs
   * - ``rtl`` against the 1.2 RTL
     - pass: 6,327 of 6,392 registers proved, 65 hash registers on 64 random runs of 20,000
       cycles with no difference
     - pass: every point proved

Project checks
--------------

The project checks of ``make signoff`` ran on the changed layouts and netlists
(``make eco-checks``), each with its bad input, and all passed:

* ``test-netlists``: chain order (partition 798 to 800 flops, top 523 to 800), scan shift of the
  partition's 8 chains and the die's 68, the four-state reset checks, MBIST on the netlists and
  ``tap-mbist`` (18 passed), each bad copy rejected (a crossed fail flag, a register out of
  reset, a broken chain);
* ``vt-share`` with ``vt-bad``, ``floorplan-check`` and ``floorplan-check-top`` with their bad
  fixtures, ``port-skew`` (26.1 ps at SS, 11.3 ps at FF from the mean) with its bad report,
  ``age-unit`` (652 cases) with its broken increment;
* ``spare-check``: partition 33 used and 351 unused, top 288 unused; it rejects a floating
  input (``spare_c05_nand2_1/B unconnected``), a loaded output (``spare_c05_inv_0/Y drives
  hold4969/A``) and a used spare with its output open (``spare_c06_inv_0/Y drives no pin``);
* ``revision-check``: 20 bits, every value as expected; it rejects ID bit 0 on a gate
  (``ID[0] has no tie cell``) and on its old cell (``giving 1 where 0 is expected``).

Monitor mode and revision
-------------------------

The bench's twelve runs pass at both levels on the 1.2 RTL (``bench``) and on the final
netlists from four start states (``gatesim``, 24 of 24), the monitor trials among them: the
same script with the bit set and clear, every reason, reason 7 during MBIST included, a set and
a clear in mid-traffic checked by the window rule, one pipe monitoring beside an enforcing
neighbour, a broadcast write and read-back, a core reset that clears the bit and a threshold
write during a trial. The bench's simulation time was 15.5 s for the partition's
configuration and 20.2 s for the top's. ``ID`` reads ``0x1C1D0002`` in the bench, and IDCODE
``0x21C1D001`` in the bench and in ``tap-mbist`` on the netlists. ``revision-check`` finds bits 0
and 1 of both fields on their partner cells, and every other bit on its tie cell.

Hand-off
--------

``make handoff`` (35 s) wrote 29 files, 279,909,964 bytes, in ``build/eco/handoff`` with their
manifest, and ``spares.txt`` marks the 33 used spares. ``make handoff-readback`` (29 s) timed
every level and mode from the folder alone::

  readback irl_pipe func: setup 16.8 ps at SS, 145.2 ps at TT, hold 13.4 ps at FF, 22.1 ps at TT
  readback irl_pipe shift: setup 1837.0 ps at SS, 1878.7 ps at TT, hold 13.4 ps at FF, 22.1 ps at TT
  readback irl_top func: setup -0.0 ps at SS, 73.7 ps at TT, hold 7.6 ps at FF, 16.3 ps at TT
  readback irl_top shift: setup 501.5 ps at SS, 606.5 ps at TT, hold 7.6 ps at FF, 16.3 ps at TT
  gds readback: 2 files, 0 findings

Capture and MBIST read as func. The bad read-back report and the bad GDS fixture were rejected.

Release bars and CI
-------------------

``make signoff-release`` (57 min 5 s) ran ``signoff run --release`` on both changed
configurations. It fails, as it must while ``signoff/pending`` has rows, since the release bars
leave nothing open::

  SIGNOFF FAIL irl_pipe-eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL irl_top-eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The failing items are the two pending rows, with the figures of the ordinary runs: 25 of 30
partition mutants caught, and ``levels``, which reads the partition's run as OPEN.

``make ci`` in a second fresh clone of ``1752931``, with an empty build folder and an empty
HOME, passed all 18 steps in 1,422 s (23 min 42 s). The top's function run took 1,422 s of it
in its own lane and the partition's 625 s, so CI still misses its aim of 20 minutes by the
top's mutant check, as in release 1.1 (run record "CI time").

IR margin
---------

The partition's VDD drop is 0.384% against its 0.4% share of the limit, at
``sram_clock_buffer_4`` (97.0, 32.1) um, the BUFx12f that drives the clocks of the south SRAMs,
as in release 1.1. A margin of 10% of the share needs at most 0.36%, that is 2.52 mV in place of
2.69 mV, 6.3% less drop at that node. The drop there is local: the buffer's current enters
through the M1 rails of its rows between the M5 straps, which lie 2.16 um apart outside the
SRAMs. Halving that pitch over the buffer's rows, or a second rail on M2 over them, would lower
the rail's share of the path by about half, which we expect to give more than the 6.3% needed.
Both are changes of metal and vias alone, on layers that release 1.2 recuts anyway (M1 to M6,
V1 to V5), but the straps need the signal tracks above the buffer, so the nets there would be
routed again. This was not tried, and the figure stays as measured.

Tags
----

The tags ``v1.0`` and ``v1.1`` made with release 1.1 did not reach the landed repository,
which holds commits but not tags. They are set again on the release commits ``10b6366`` and
``07a2c21``, and ``v1.2`` on the release 1.2 commit. The records name the commits, which hold
whether or not a copy keeps its tags.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff`` (release 1.1 layouts, the change, both sign-off runs, project checks)
     - 70 min 47 s
   * - ``make handoff``
     - 35 s
   * - ``make handoff-readback``
     - 29 s
   * - ``make signoff-release``
     - 57 min 5 s
   * - ``make ci`` (second clone)
     - 23 min 42 s

Not run or open
---------------

* Neither changed level is SIGNOFF PASS: ``irl_pipe_eco:mutants:all`` (25 of 30, 26 needed)
  and ``irl_top_eco:levels`` stand in ``signoff/pending``, and the release bars fail on them.
* The first whole runs in the main build (ECO runs 1) read FAIL where these read OPEN: the
  partition's configuration had no pending row yet, and the top's ``levels`` found no run of the
  changed partition until the configuration named its report.
* Release 1.1's configurations were not signed off again in this build (``make signoff-1.1``
  was not run). Its layouts were rebuilt and are equal to the main build's.
* The partition's clock skew differs from release 1.1's by 0.9 ps, not traced.
* The IR margin of 10% of the share is not reached, and the grid change for it was not tried.
* The cone comparison is by support. That the patch changes nothing else rests on ``equiv``.
* The partition's M5 and M6 masks change, because the tapped nets are routed again whole
  rather than extended.
* CI takes 23 min 42 s against its aim of 20 minutes.
