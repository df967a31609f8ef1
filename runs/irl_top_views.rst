irl_top on partition views with free test inputs
================================================

The whole top run of the run record "irl_top from placement to GDS" failed ``constrained`` on the 64 partition scan
outputs. The partition views had been written with ``scan_en`` held at 0, under which the gate at
each chain end makes ``scan_out`` constant, so the views carried no arc to it::

  fail unconstrained: ... u_pipe0/scan_out[0] ... (64 pins)

.. image:: irl_top_routed.png

The routed top: eight partitions, the aggregate and the clock trunk in the centre channel, port
buffers in the edge strips, and the ring bridge, TAP and MBIST sequencer in the south strip. The
picture has since been redrawn from the layout of top run 18 (run record "make signoff from committed files"), which
replaces run 17.

Views
-----

The partition's constraints now skip the case analysis on ``scan_en`` and ``test_mode`` when the
views are written, one corner a session as before. The views then carry the lockup latch's arc to
``scan_out`` and the scan inputs' setup arcs. In the functional, capture and MBIST modes the top
then timed the chain end through the partition, a half-cycle path from the latch that opens on
the falling edge, and missed setup::

  Startpoint: u_pipe3 (falling edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[24] (output port clocked by clk)
  ...
  -15.70   slack (VIOLATED)

With ``scan_en`` low the gate holds that output at 0, which the view cannot show. The top's
constraints therefore drop the setup check through ``u_pipe*/scan_out*`` in the modes where
``scan_en`` is 0 and keep hold. The four-state reset check asserts the fact it rests on: every
scan output is 0 from the first edge with ``scan_en`` low, on the RTL, the partition and the top
netlists, and ``scan-gate-bad`` fails on a partition netlist whose gates are ORs
(run record "Production test checks on the netlists"). In shift mode the path is timed at 10 ns.

Layout
------

``make all`` rebuilt the partition from the floorplan and the top from synthesis on the new
views, in about 4 minutes at four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - top routed, before the setup exception
     - -15.7 ps (``scan_out[24]``)
     - +5.9 ps
   * - top final, with it
     - +6.6 ps
     - +7.3 ps
   * - flat timing over both netlists, SS and FF sessions
     - +9.7 ps
     - +7.3 ps

The clock report of the final top gives the partitions' effective arrival at 545.2 to 551.8 ps
(mean 548.6) and the top's 1,942 registers at 545.5 to 569.1 ps (mean 559.0) at SS; at FF
314.2 to 319.1 ps and 305.1 to 320.0 ps. A partial sign-off run on this layout
(``--only`` with the layout, timing and deck checks) passed everything but ``crossings``, whose
``static`` entry for the partition scan outputs no longer matched anything once they had arcs. The
entry is removed.

Whole run
---------

``signoff run signoff/irl_top.toml -j 12 --record`` on this layout, with the partition's fourth
whole run under ``build/signoff/irl_pipe``, gave::

  SIGNOFF OPEN irl_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=8222 cell_area_um2=2095.3 wire_length_um=2.0522e+05 power_mw=671.64
    period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.009248

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, worst over modes
     - 0 ps, the lockup latch at the start of chain 64 borrowing; next worst +21.4 ps
   * - Hold at FF
     - +9.2 ps
   * - IR drop, partitions at their own workload power
     - 1.13% (2.0% allowed)
   * - Clock skew, port skew, latency at SS
     - 25.7 ps, 14.9 ps, 544 ps
   * - Mutants, all and control
     - 27 of 30, 17 of 20
   * - Cells placed at the top, across levels at synthesis
     - 16,193, 222,296

- ``levels`` stays open: it needs the partition's whole run to say PASS, and that run is open on
  its mutant bar over all modules (run record "irl_pipe sign-off of the routed partition").
- ``record`` wrote the top's 16 figures into ``runs/signoff.csv``.
- ``drc`` ran on 226 of the die's 1,128 windows, as sign-off draws them for this size.
- The mutant proof of equivalence did not finish (``yosys exited with -9``), so the three
  survivors were not tried; the bars pass without them.
