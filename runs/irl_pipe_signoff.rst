irl_pipe sign-off of the routed partition
=========================================

The routed and filled partition of the run record "irl_pipe detailed route" (route 3 with its ECO) went through
sign-off in parts and then twice whole. Sign-off read the DEF and the merged GDS in
``build/irl_pipe/final``. The configuration still names ``build/irl_pipe/final.def`` and
``final.gds``, so these runs used a copy of ``signoff/irl_pipe.toml`` that differs only in those
two paths.

Timing
------

Every mode passed at every corner. The first timing run read the database before the ECO, and the
second the one after it, which only raised hold at FF::

  PASS  slack        72 of 72 items passed, 244 s
  PASS  clocks       20 of 20 items passed, 563 s
  PASS  sdc          38 of 38 items passed, 563 s
  figures: period_ns=0.833 setup_slack_ns=0.026721 hold_slack_ns=0.013999 timed_endpoints=53604

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func, capture, mbist
     - +26.7
     - +72.8
     - +89.6
     - +14.0
   * - shift (10 ns)
     - +1,877
     - +1,906
     - +1,923
     - +14.0

The worst setup path is the class bucket level loop (``u_class_buckets.level_q[5][4]`` to
``level_q[5][15]``), and the worst hold path ends on a scan input in ``u_regs``. The tree has
207 ps of latency at SS, 14.6 ps of skew and 23.3 ps of clock slew at TT, and the port registers
lie within 7.3 ps of the mean arrival. The router's own extraction read setup 14 ps worse than
sign-off and hold within 0.1 ps. Slacks rest on typical-only SRAM views and are estimates.

Layout and decks
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - placement
     - pass
     - 29,938 cells, 4,603 um2 of cells, 57.1% utilization
   * - macros, grid
     - pass
     -
   * - routing
     - pass
     - 0 markers, 162,568 um of wire, 285,584 vias
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - drc
     - pass
     - 36 of 121 windows, 26,481 markers in rules that stock blocks break too
   * - lvs
     - pass
     - SRAMs taken as black boxes drawn as their LEF pins
   * - power
     - pass
     - 83.2 mW at the workload, SRAM power as the configuration states (estimate)
   * - ir
     - fail
     - 0.428% on VDD and 0.435% on VSS, over the specification's 0.4%

IR drop
-------

Both rails drop most at the two profile SRAMs::

  fail drop/VSS: 0.43543 % (at most 0.4), 3.05 mV at u_destination_table.u_profile_sram.u_macro (71.635, 2.736)

The solver feeds an SRAM's current into the middle of its M4 supply stripes. A 64x28 SRAM is 6 um
tall, so three pairs of M6 straps cross it, and with the SRAM grid's M5 straps at a 1.08 um pitch
only two of them lie near its middle. Six V5 arrays carry its whole current, up to 0.66 mA through
one. The 128x64 SRAMs, under 15 pairs of M6 straps, drop 0.18%.

We ran the whole flow again outside the repository with the SRAM grid's M5 pitch halved to 0.54 um
and left everything else as it was. The drop fell to 0.274% and 0.279% at the same place. That
route also closed with no marker, and sign-off's grid, routing, slack, drc and lvs passed on it,
at +21.2 ps setup and +14.3 ps hold. The pitch is now in ``flow/irl_pipe/settings.tcl``. The
partition rebuilt with it by ``make pipe`` in a second build folder passed sign-off's layout group
(placement, macros, grid, routing, power, ir; antenna N/A)::

  PASS  ir  drop/VDD: 0.274 % (at most 0.4), 1.92 mV at u_destination_table.u_profile_sram.u_macro (71.635, 3.12)
  PASS  ir  drop/VSS: 0.27857 % (at most 0.4), 1.95 mV at u_destination_table.u_profile_sram.u_macro (71.635, 2.736)
  figures: utilisation_pct=56.9 placed_cells=29563 router_violations=0 power_mw=83.129

.. list-table::
   :header-rows: 1

   * - SRAM grid M5 pitch
     - VDD drop
     - VSS drop
   * - 1.08 um (first route)
     - 0.428%
     - 0.435%
   * - 0.54 um (flow as it stands)
     - 0.274%
     - 0.279%

Whole run
---------

The second whole run, on the database that these scripts rebuild, gave::

  SIGNOFF FAIL irl_pipe_final (not signed off): 24 passed; failed: mutants, gatesim, structure, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: bench_pipe_throughput=1 bench_verdict_latency_cycles=13 ... power_mw=83.221 period_ns=0.833 setup_slack_ns=0.026721 hold_slack_ns=0.013999

Apart from ``ir``, nothing that failed comes from the layout:

- ``mutants`` stops because the workload test does not pass on the RTL as Yosys reads it
  (``ERROR verdict at count 8547 (descriptor count 8534) pipe 1``).
- ``gatesim`` fails one test alike on the synthesized and the final netlist: the stuck bit that
  ``+mbist_stuck`` plants in ``u_pipe5``'s profile SRAM is not reported
  (``expected fail flags 0000800000000000``). The other eleven tests pass on both netlists.
- ``structure`` needs the eight scan lockup latches and the unread ``test_mode`` input listed under
  ``[[allow]]``.
- ``record`` has no row for this configuration in ``runs/signoff.csv`` yet.

``equiv`` and ``rtl`` passed, so the final netlist equals the synthesized one and the RTL. The first
whole run also failed ``bench``, ``coverage``, ``rtl`` and ``goals``, because at that time the
testbench did not build and the design's file list left out ``rtl/irl_pipe_counter.sv``.

Not checked
-----------

- The DRC deck ran on 36 of 121 windows, as sign-off chooses for this size.
- Power and IR rest on the SRAM power that the configuration states, and are estimates.
- ``levels`` applies to the top, which has not yet read these views.

Third whole run
---------------

After the grid change, the part-select rewrite of the RTL and the scan output gates, ``make all``
rebuilt the partition and ``signoff run signoff/irl_pipe.toml -j 6`` gave::

  SIGNOFF FAIL irl_pipe (not signed off): 25 passed; failed: gatesim, electrical; open: mutants, record
  figures: bench_pipe_throughput=1 bench_verdict_latency_cycles=13 synth_cells=26770 cell_area_um2=4605.7
    power_mw=82.975 period_ns=0.833 setup_slack_ns=0.025084 hold_slack_ns=0.01285 timed_endpoints=53580

- ``gatesim`` now passes all 24 runs on both netlists, the stuck-bit run included; it failed only on
  its stale pending row, which is removed.
- ``electrical`` failed on the new scan output gates::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...

  Placement's port buffering does not buffer a scan output that the stitch has rewired, so the stitch
  now puts a port buffer after each gate itself. The partition was rebuilt with it; that build was
  timed again (next section) but not run whole.
- ``mutants`` caught 24 of 30 mutants over all modules (85% needed) and passed the control draw.
  The survivors are answered by testbench work that is still open.
- ``ir`` passed at 0.274% and 0.279%, ``drc`` and ``lvs`` passed, and ``slack`` passed in every mode at
  every corner (+25.1 ps setup at SS, +12.9 ps hold at FF).

Fourth whole run
----------------

The partition views now leave ``scan_en`` and ``test_mode`` free, which changed the shared
constraints file, so ``make all`` rebuilt the partition from the floorplan with the scan output port
buffers in place. ``signoff run signoff/irl_pipe.toml -j 12 --record`` then gave::

  SIGNOFF FAIL irl_pipe (not signed off): 27 passed; failed: record; open: mutants
  figures: ... synth_cells=26770 cell_area_um2=4569.5 wire_length_um=1.6027e+05 power_mw=82.956
    period_ns=0.833 setup_slack_ns=0.012696 hold_slack_ns=0.010792

- ``record`` wrote the row of ``runs/signoff.csv`` and failed only on its pending row, which is
  removed, so the next run reads OPEN.
- ``electrical``, ``gatesim``, ``crossings``, ``coverage``, ``ir``, ``drc`` and ``lvs`` pass. Setup is
  12.4 ps below the third run (+12.7 ps against +25.1 ps), on a rebuild whose placement differs.
- ``mutants`` is still 24 of 30 over all modules (26 needed). The control draw passes, and mutant
  106 (a sketch row's clear under a decay tick) is now caught by the aborted MBIST run of
  ``mbist_abort``. Of the six survivors over all modules, five change the bucket row age only on an
  age tick, once in 2^30 refill ticks, and one inverts one hash bit for every key. The age stepping
  is tested by ``make age-unit`` on one bucket table, which the sign-off bench cannot reach.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
   * - Setup at SS
     - +25.1 ps
     - +12.7 ps
   * - Hold at FF
     - +12.9 ps
     - +10.8 ps
   * - Cell area
     - 4,605.7 um2
     - 4,569.5 um2
   * - Power
     - 82.98 mW
     - 82.96 mW
   * - Checks passed
     - 25
     - 27

A fifth whole run on the same layout, with the record row in place and its pending row removed,
reads::

  SIGNOFF OPEN irl_pipe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed: the figures lie within 2% of the row that the fourth run wrote.
