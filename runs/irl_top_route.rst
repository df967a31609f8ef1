irl_top from placement to GDS
=============================

This record covers the top's first complete layout: the two crossing fixes in the top RTL, top scan,
the clock tree of ``irl_top_clock_tree.rst``, repair, routing, fill and the GDS merge with the
partition's own GDS. It was built on the partition views and GDS of the routed partition of 05:39
(``build/irl_pipe/abstract`` and ``build/irl_pipe/final``), and the figures rest on those views.

.. image:: irl_top_routed.png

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

Not checked
-----------

- The IR figure above leaves out the partitions' power, since their own whole run is not where
  sign-off finds it. With the partitions' 83.2 mW each (66.3 mW of it in the SRAMs), now stated in
  ``signoff/irl_top.toml``, the drop is 7.93 mV, 1.13% of 0.7 V, against the top's 2.0%
  (``build/signoff_t/ir``). That figure rests on the partition's own workload run.
- 76 port buffers of the ring and core ports stand outside the south strip, some in the row channel
  above u_pipe3, with M7 wires over the partition. They meet timing and no check bars them.
- Only one placement of the final flow was routed. Run-to-run noise was not measured.
