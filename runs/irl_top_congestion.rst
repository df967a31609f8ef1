irl_top congestion: shared configuration bus and the aggregate crossing
=======================================================================

The placed top of the run record "irl_top floorplan and placement" did not route globally. Run 6 there left an overflow of
57,240, about 27,000 of it in the gcells beside the partitions' east pin fields and 3,300 in the
centre channel, peaking between y = 140 and 240 um. These runs found the cause and closed the global
route. All of them start from the same partition views (build of 05:39) and place with the flow of
``make top-place``.

Shared configuration bus
------------------------

Each partition had its own 46-bit request pipeline and 34-bit response, so about 8 x 109 wires
climbed the centre channel. The configuration path now shares its wires:

- One request bus (write, address, data, target and broadcast flag) climbs the channel through a
  register stage beside each row of two partitions. Each stage drives both partitions' pins and keeps
  a valid flop for each of them.
- Each row waits for its own partitions and for the rows north of it that the request reached, and
  then sends one response south. Responses are gated by their valid and ORed, since only one
  partition answers a unicast request and a broadcast write answers with data 0.
- The MBIST bus keeps its single top stage, now one register set a row, and the fail flags are
  registered beside their row.

A partition request now takes up to six more core cycles than before, well inside the 40 that the
interface allows. Each row stage is fenced into the channel beside its row's pin fields.

Run 7 shows that this alone did not help: the overflow rose to 68,957. The congestion report named
the culprit. The nets over capacity were almost all the aggregate's own::

    1275 ('rebuffer', 'u_agg')
     827 ('load_slew', 'rebuffer')
     480 ('remap', 'u_agg')

The aggregate fence held only the 1,145 registers. Synthesis leaves its 4,309 gates without a module
name, so they stood outside the fence, and repair buffers joined no fence either. Together that is
about 890 um2 of cells for the 840 um2 of the fence, and the gates spilled along the channel and into
the row channels. A horizontal cut through the channel at y = 130 to 180 um was crossed by 1,100 to
1,400 nets against about 420 vertical tracks.

Aggregate at the crossing
-------------------------

- Every fence now also takes the gates whose fan-out cone ends only on its own registers.
- The aggregate takes the crossing of the centre channel with the row channel between the two
  middle rows of partitions (2,900 um2, 44% used), since the 7 um of the centre channel alone cannot
  carry its wiring. Every requester is still within about half the die height.
- Cells that repair adds join the fence in which they were put, or else the fence of every cell that
  they connect to. Legalisation keeps cells of no fence out of a fence's rows, which had pushed the
  aggregate's repair buffers into the edge strips.
- The bucket and level read mux now stands beside the aggregate and registers one word, so that 32
  wires run south instead of 384. Top register reads take two more cycles.
- The scan enable is split into clusters of 24 neighbouring flops with a buffer each, inside their
  fences. Before that, repair built one tree for 2,000 enable pins whose buffers landed in the edge
  strips and crossed the partitions.

Results
-------

Slacks are in ps at SS before the clock tree. Runs 7 to 9 were timed without the partition's Liberty
view, which the flow did not read before run 10, so they leave out every path at a partition pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS placed
     - WNS global route
     - Overflow
   * - 6
     - per-partition configuration pipelines (run record "irl_top floorplan and placement")
     - +29.3
     - -235
     - 57,240
   * - 7
     - shared configuration bus, row stages fenced
     - not read
     - -156
     - 68,957
   * - 8
     - aggregate at the crossing with its gates, read mux beside it
     - +27.1
     - +12.8
     - 40
   * - 9
     - as 8, with scan flops and chains
     - +24.2
     - -212
     - 4
   * - 10
     - as 9, partition views read by every stage
     - -24.2
     - -52.6
     - 1,138
   * - 11
     - as 10, scan enable clusters
     - -69.8
     - -98.0
     - 621
   * - 12
     - as 11, repair cells join fences by place
     - +30.4
     - -15.8
     - 141
   * - 13
     - as 12, 120 um of centre channel for the aggregate instead of 80 um
     - +0.4
     - -247
     - 15
   * - 14
     - as 13, aggregate word offset registered beside the aggregate
     - +27.9
     - -63.3
     - 0
   * - 15
     - as 14, scan enable clusters by tile, lockup latch ahead of the ring flops (current)
     - +55.6
     - -75.9
     - 5

The global-route slack of a placed run is with ideal clocks and without the repair that the route
stage makes on global routes, which took run 14 to -18.1 ps at global route and +4.0 ps on extracted
wires, and run 15 to 0.0 ps on extracted wires with no router marker (run record "irl_top from placement to GDS"). Run 10 showed the worst path that the missing view had hidden, from the partitions'
aggregate requests through the aggregate's request count::

    -364.36 u_pipe0 agg_req_class -> u_agg.in_count[2]$_SDFF_PP0_/D   (ideal wires, before repair)

Repair with the view read closes it. The partitions' east pin fields were not spread: with the
shared bus the gcells beside them carry no overflow, so the partition floorplan stays as it is.

Not checked
-----------

- Runs 7 to 9 are not comparable in slack with the later runs, as said above.
- Each run is one placement. Run-to-run noise of the placer was not measured.
