irl_top clock tree: trunk to the partitions and the top's own tree
=================================================================

The partitions are timed at the top by their views, whose clock arcs start at the ``clk`` pin and
include the partition's own insertion (``max_clock_tree_path``, about 205 ps at SS and 113 ps at FF
at the slews seen here). The top's registers must therefore arrive about that much after the
partition pins. The tree builder ignores a latency set on pins, so the trunk to the partitions is
built by the flow and the builder only makes the top's own tree.

Structure
---------

- ``clk`` enters at the middle of the south edge. Four BUFx16f climb the centre channel to a root
  between the two middle rows. The root drives a branch buffer between each pair of outer rows, and
  each branch drives a tap buffer beside the two clock pins of its row. Every partition pin is thus
  three equal stages below the root.
- The top's 1,942 clk registers hang on one tree of their own, built with ``-clk_nets`` on its root
  net and ``-no_timing``. Its root buffer stands beside the trunk root.
- ``make top-clocks`` (``flow/irl_top/clock_report.tcl``) reports, one corner a session, each
  partition pin's arrival plus its insertion from the view, the top's registers, and the port
  registers that sign-off's skew check counts at this level.

Runs
----

Arrivals are means in ps at the register clock pins, with placement parasitics unless marked.
The offset is the top's registers against the partitions' registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Top registers on
     - Skew of the top tree
     - Offset at SS
     - Offset at FF
     - Hold buffers
   * - A
     - the tap of the nearest row, one tree a tap
     - 149 (tap 1), 132 (tap 2)
     - not read
     - not read
     - 2,206
   * - B
     - one tree from the root, builder's timing-driven skew
     - 286
     - not read
     - not read
     - 2,206
   * - C
     - one tree from the root, ``-no_timing``
     - 9.4
     - -9.6
     - -14.7
     - 23
   * - D
     - as C, one BUFx4f in front, final extraction
     - 19.4
     - +1.3
     - -16.0
     - 609
   * - E
     - as D after another placement
     - 7.3
     - +34.9
     - +2.8
     - 1,117

Run A balanced each tap on its own, with no tie between taps, and the builder did not delay the
registers to the partitions' insertion (latencies of 80 to 340 ps). In run B the builder spent skew
on the data paths, which the limit of ``-max_skew 30`` did not bound. ``-no_timing`` gave a tree of
9 ps skew, and its depth happened to match the partitions' insertion.

The depth of the top tree moves with placement, by about 35 ps between runs D and E, and the
offset moves with it. A later top helps the partition outputs into the top (the aggregate requests
have the least setup slack) and costs hold on the same paths, where the partitions' early insertion
(``min_clock_tree_path``, 73 ps at FF) is 36 ps below the late one. Run E took 1,117 hold buffers,
which crowded the channel mouth at the south strip so that the detailed route left markers there.
The top tree is now rooted one trunk stage earlier, and the clock tree stage adds BUFx4f delay cells
in front of it until the top's registers come no more than 5 ps before the partitions' at SS.
Since top run 23 they must come 20 ps after them at SS, so that at FF the offset stays within a
few ps (run record "irl_top cell growth by net class").

Sign-off of run D (timing group, ``build/signoff_t/timing``)::

    FAIL  clocks       44 of 45 items passed, 600 s
            fail pending/run: nothing fails under the pending row irl_top:clocks:run: remove the row
    figures: clock_latency_ns 0.5456, clock_skew_ns 0.0307, clock_slew_ps 27.069

Not checked
-----------

- Only the functional mode was balanced. The shift mode runs the same tree at 10 ns.
- ring_clk and tck get ordinary trees from the builder (skew 1.8 and 3.9 ps).
