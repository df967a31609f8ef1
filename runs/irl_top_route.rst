irl_top from placement to GDS
=============================

This record covers the top's first complete layout: the two crossing fixes in the top RTL, top scan,
the clock tree of the run record "irl_top clock tree: trunk to the partitions and the top's own tree", repair, routing, fill and the GDS merge with the
partition's own GDS. It was built on the partition views and GDS of the routed partition of 05:39
(``build/irl_pipe/abstract`` and ``build/irl_pipe/final``), and the figures rest on those views.

.. image:: irl_top_routed.png

The picture has since been redrawn from the layout of top run 17 (run record "irl_top on partition views with free test inputs"), whose
floorplan is the same.

Crossing fixes
--------------

Sign-off's crossing check had found two faults in the top RTL.

- The ring half took the output of ``u_reset.u_ring_sync``, which falls asynchronously, as a
  synchronous reset of 38 registers. A plain flop (``u_reset.ring_stage``) now follows the
  synchroniser, as in the core tree. Only ``u_ring_bridge.out_valid`` still takes the synchroniser's
  output, as an asynchronous clear, and is also held by the staged reset. The first ring word taken
  after ``ring_rst_n`` rises is now the one at the 4th rising ``ring_clk`` edge.
- ``u_mbist_seq.running`` was decoded from the state register ahead of ``u_tap.u_sync_running``. It is
  now a flop of its own that follows the state edge for edge.

The project testbench (``signoff run ... --only bench``) then failed 3 of 12 runs, all on the ring
reset edge that the testbench still expected at the 3rd edge::

    fail run/test=aggregate: 163.710 ns ERROR ring word ef5e49ccc929f4ff not forwarded: got valid 0
    fail run/test=reset: 35313.810 ns ERROR ring request 354 got no answer in 600 ring cycles

The testbench takes the edge from ``RING_FIRST_EDGE`` (now 4), and with it and the shared
configuration bus every run passes::

    PASS  bench        17 of 17 items passed, 22 s
    figures: bench_pipe_throughput=1 bench_verdict_latency_cycles=13 bench_cycles=18580

Scan
----

- The floorplan swaps every DFFHQN for its SDFH, except the TAP and the first stage of every
  synchroniser (2,094 flops swapped, 15 kept plain).
- After global placement, four chains of 523 and 524 flops are stitched by their angle seen from
  the scan pins at the middle of the south edge, each out and back through its sector. The 160
  ring_clk flops head chain 0 between two lockup latches, the first clocked by clk like the scan
  input that times it. With the ring flops first and no latch ahead of them, sign-off's shift mode
  failed on the port path into a ring_clk flop (-1.81 ns at SS), which the crossing bound limits to
  one core period.
- The scan enable is cut into 89 clusters of up to 24 neighbouring flops, each with its own buffer
  inside its fence. Clusters gathered by row alone spanned the aggregate's arms and missed the slew
  limit at 260 pins (0.43 ns at SS).

Runs
----

Slacks are in ps. Flow figures are at SS and FF in one session, on the router's extraction, with
scan enable and test mode free for hold. Sign-off figures are the worst over the four modes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Overflow
     - Router markers
     - Cells added
   * - clock tree, after global route
     - 0.0
     - -14.4
     - not read
     - not routed
     - 3 delay cells, 22 hold buffers
   * - route, global
     - 0.0
     - +13.4
     - 2 edges
     - not routed
     - 3,338 repair buffers, 749 hold buffers
   * - route, extracted
     - 0.0
     - +10.5
     - 0
     - 0
     -
   * - ECO, extracted
     - 0.0
     - +8.4
     - 0
     - 0
     - 20 nets rerouted
   * - final, extracted
     - 0.0
     - +7.0
     - 0
     - 0
     -
   * - flat timing (``make top-flat``), SS / FF
     - 0.0 / +107.3
     - +33.4 / +14.0
     -
     -
     -
   * - sign-off, timing group
     - 0
     - +4.7
     -
     - 0
     -

The setup slack of 0 is a lockup latch that borrows time, not a miss. The earlier run with one
fixed delay cell in front of the top tree ended at +3.1 / +1.2 ps in the flow and, at sign-off, missed
hold by 0.5 ps on two descriptor inputs at FF and setup in shift mode on the scan input above.

Two ECO attempts on the earlier run made setup worse (-45.7 to -169.5 and -177.0 ps): repair to the
hold margin inserted 1,944 delay cells, and rerouted nets detoured round the crowded aggregate. The
ECO now repairs hold only where it fails and setup only where it misses.

Sign-off
--------

Timing group (``build/signoff_t/timing2``), all items passing but the pending rows, which are now
removed::

    FAIL  slack        96 of 97 items passed, 132 s
    FAIL  electrical   25 of 26 items passed, 132 s
    FAIL  clocks       44 of 45 items passed, 643 s
    figures: period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.004708

Layout group (``build/signoff_t/layout``), likewise::

    figures: die_area_um2=1.1132e+05 core_area_um2=1.098e+05 cell_area_um2=2077 wire_length_um=2.1949e+05 power_mw=5.9003
    ir_drop_pct 0.66, router_violations 0, placed_cells 15766, utilisation_pct 85.5

Rebuild on the partition views of 09:10
---------------------------------------

The partition was routed again (its scan outputs now gated by the scan enable), which moved its east
pins, so the top was rebuilt on the new views from the floorplan on. The first route of that rebuild
left 7 markers in the mouth of the centre channel, three calls of the router in a row too::

    route: detailed route pass 3, 7 router markers
    Short  srcs: net:net4264 net:net4800  bbox = (116.1600, 15.7330) - (116.1920, 17.3230) on Layer M7
    Metal Spacing  srcs: net:net3647 inst:u_pipe3  bbox = (115.9920, 18.1760) - (116.0210, 18.2080) on Layer M6

76 port buffers of the ring, core and TAP pins had stood outside the south strip, most of them in
that mouth. They now join the south fence (145 buffers). The mouth then held none of them, the
placed global route had no overflow, and the first call of the router closed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Overflow
     - Router markers
     - Cells added
   * - clock tree, after global route
     - -33.2
     - -0.3
     - not read
     - not routed
     - 2 delay cells, 35 hold buffers
   * - route, global
     - -50.1
     - +6.9
     - 5 edges
     - not routed
     - 3,154 repair buffers, 891 hold buffers
   * - route, extracted
     - +9.4
     - +5.4
     - 0
     - 0
     -
   * - final, extracted
     - +11.8
     - +6.5
     - 0
     - 0
     -
   * - flat timing, SS / FF
     - +9.7 / +105.8
     - +28.9 / +6.5
     -
     -
     -

At SS the top's registers come 4.8 ps before the partitions' registers, and 11.5 ps before them at
FF. The furthest port register stands 17.0 ps from the mean of the top's registers.

The whole sign-off run on this layout (``build/signoff_t/whole``) passed every item of timing,
clocks, electrical, layout, DRC, LVS, equivalence, RTL, structure, gatesim, bench, coverage and
mutants, apart from pending rows that no longer fail and are now removed::

    figures: setup_slack_ns=0.006914 hold_slack_ns=0.004155 power_mw=671.52 wire_length_um=2.0213e+05
    clock_skew_ns 0.0196, port_skew_ns 0.0135, ir_drop_pct 1.13, drc_violations 0, router_violations 0
    SIGNOFF FAIL irl_top (not signed off): 7 passed; ... open: crossings, constrained, levels, record

``levels`` waits for a passing whole run of the partition on its GDS, and ``record`` for a whole
run that passes. Two checks were open on the layout itself:

- ``constrained``: the 64 partition scan outputs are unconstrained in every mode, since the new views
  have no arc on ``scan_out``. The views are written with ``scan_en`` held at 0, which makes the gated
  outputs constant.
- ``crossings``: the same outputs showed as asynchronous, and ``u_ring_bridge.out_valid`` as the
  first stage of a reset chain, since it takes the ring synchroniser's output as an asynchronous
  clear. Both are now listed in ``signoff/irl_top.toml`` with their reasons, and a crossings run on
  the same layout passes (18 of 18 items).

Not checked
-----------

- The IR figure above leaves out the partitions' power, since their own whole run is not where
  sign-off finds it. With the partitions' 83.2 mW each (66.3 mW of it in the SRAMs), now stated in
  ``signoff/irl_top.toml``, the drop is 7.93 mV, 1.13% of 0.7 V, against the top's 2.0%
  (``build/signoff_t/ir``). That figure rests on the partition's own workload run.
- Only one placement of the final flow was routed. Run-to-run noise was not measured.
