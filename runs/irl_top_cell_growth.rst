irl_top cell growth by net class
================================

The top holds eight hardened irl_pipe partitions, the aggregate, the register file with its row
stages, the ring bridge, the TAP, the MBIST sequencer and the resets. Synthesis gives it 8,169
cells. The final database of the committed flow holds 17,340, with the 8 partitions, 10,360 tap
cells and 488,667 fillers left out. Layout inserted 9,351 cells, and repair's remapping took 180
synthesized gates out again.

``flow/irl_top/buffer_classes.tcl`` reads a database and sorts every inserted cell by where it
came from and by the class of the net that it drives. The layout tool runs it like the flow's other
scripts, with ``START_DB`` naming the database and ``REPORT`` the report. ``CELL_LIST`` also writes
every inserted cell with its class and place, and ``LONGEST`` sets how many signals a class lists. ``make top-cell-classes``
runs it on the final database.

All figures below come from a rebuild of the committed top flow in a build folder of its own,
whose final DEF is byte for byte that of ``build/irl_top/final`` at the time. The top flow rebuilt
from the floorplan to the final database in about 90 seconds at 8 threads.

How cells are sorted
--------------------

The origin of a cell is read from its instance name, as the flow and the repair steps name them.
A name that fits no rule stops the script, so that a new kind of inserted cell is never counted as
synthesis logic.

.. list-table::
   :header-rows: 1

   * - Origin
     - Instance names
     - Made by
   * - port
     - ``inputN``, ``outputN``, ``port_bufferN``
     - port buffers of placement (BUFx4, kept by set_dont_touch)
   * - repair
     - ``load_slewN``, ``rebufferN``, ``max_capN``, ``max_lengthN``
     - repair_design and repair_timing -setup
   * - remap
     - ``remapN``
     - logic rebuilt by setup repair
   * - hold
     - ``holdN``
     - repair_timing -hold (HB delay cells)
   * - clock
     - ``clock_*``, ``clkbuf_*``
     - the trunk, the delay cells ahead of the top tree, and the tree builder
   * - scan
     - ``chain_port_buffer_*``, ``scan_enable_buffer_*``, ``scan_lockup_*``, ``scan_out_gate_*``
     - scan stitching
   * - tie
     - every TIE cell
     - repair_tie_fanout, which replaces the two ties of synthesis

The 2,094 scan flops are swapped in place under their synthesis names and count as synthesis
cells.

A net and the chain of buffers, delay cells and synthesized inverters below it form one signal,
from its logic driver to its logic loads. A cell takes the class of the net that it drives, judged
by that signal's driver and by the loads below the cell, in this order:

- clock: a clock port (``clk``, ``ring_clk``, ``tck``) or a clock net,
- reset: a reset port, ``core_rst_n`` or a ``u_reset`` register drives it, or it reaches only
  reset pins,
- scan: a scan port drives it, or it reaches only scan pins (SI, SE, partition scan pins, lockup
  latches, the chain end gates),
- the partition pin or port that it meets: ``cfg_*``, ``mbist_*``, ``agg_*``, ``desc_*`` and
  ``verdict_*``,
- the row stage registers of the shared buses (``u_regs.row_*``, ``up_*``, ``chain_*`` and the wait
  flags count as configuration, ``u_mbist_seq.row_*`` and ``fail_in`` as MBIST),
- other.

Wire is the routed length of each net, counted in the net's own class. A repair cell counts as a
repeater where the net into it or out of it is longer than 25 um.

Classes in the final database
-----------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Port
     - Repair
     - Remap
     - Hold
     - Clock
     - Scan
     - Tie
     - Cells
     - Repeaters
     - Area (um2)
     - Wire (mm)
   * - configuration bus
     - 0
     - 1,144
     - 0
     - 316
     - 0
     - 0
     - 0
     - 1,460
     - 972
     - 115.0
     - 45.3
   * - MBIST bus
     - 0
     - 493
     - 2
     - 152
     - 0
     - 0
     - 0
     - 647
     - 445
     - 54.1
     - 24.0
   * - aggregate request and grant
     - 0
     - 140
     - 0
     - 0
     - 0
     - 0
     - 0
     - 140
     - 116
     - 13.1
     - 6.4
   * - descriptor and verdict ports
     - 1,320
     - 0
     - 0
     - 2,028
     - 0
     - 0
     - 0
     - 3,348
     - 0
     - 253.1
     - 13.1
   * - scan
     - 130
     - 328
     - 0
     - 176
     - 0
     - 101
     - 0
     - 735
     - 129
     - 60.9
     - 12.2
   * - clock
     - 0
     - 0
     - 0
     - 0
     - 158
     - 0
     - 0
     - 158
     - 0
     - 31.0
     - 5.0
   * - reset
     - 3
     - 146
     - 0
     - 3
     - 0
     - 2
     - 90
     - 244
     - 109
     - 18.5
     - 5.3
   * - other
     - 140
     - 2,241
     - 201
     - 36
     - 0
     - 0
     - 1
     - 2,619
     - 1,383
     - 230.1
     - 90.0
   * - total
     - 1,593
     - 4,492
     - 203
     - 2,711
     - 158
     - 103
     - 91
     - 9,351
     - 3,154
     - 775.7
     - 201.4

The other class splits by unit as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Wire (mm)
   * - register file writes to the bucket registers in the aggregate fence
     - 757
     - 23.4
   * - ring bridge
     - 675
     - 26.0
   * - synthesized gates with no unit in their name
     - 672
     - 21.1
   * - aggregate
     - 458
     - 16.3
   * - MBIST sequencer, register file root, TAP
     - 57
     - 3.2

The longest signals of each class::

    configuration  300.6 um  9 cells   u_regs.row_addr[7]   -> u_pipe7/cfg_req_addr[7], next row stage
    MBIST          443.7 um  8 cells   u_mbist_seq.fail_in[35] (row 3) -> fail logic in the south strip
    aggregate      284.7 um  5 cells   u_pipe3/agg_req_class[0] -> 30 loads in the aggregate
    descriptor      17.1 um  3 cells   desc_dst[90] -> u_pipe1/desc_dst[26]
    scan          4013.5 um  114 cells scan_en -> 2,106 loads
    clock         4463.2 um  141 cells clk -> trunk, partitions and top tree
    reset         3607.4 um  107 cells core_rst_n -> 736 loads
    other         1195.7 um  23 cells  u_agg.tick_ahead -> 147 loads
                   639.5 um  16 cells  u_ring_bridge.req_wdata[11] -> 13 loads, south strip and aggregate

Growth by stage
---------------

.. list-table::
   :header-rows: 1

   * - After
     - Port
     - Repair
     - Remap
     - Hold
     - Clock
     - Scan and tie
     - Inserted
     - Repeaters
   * - placement
     - 1,593
     - 1,525
     - 65
     - 0
     - 0
     - 194
     - 3,377
     - 1,428
   * - clock tree
     - 1,593
     - 1,400
     - 203
     - 165
     - 158
     - 194
     - 3,713
     - 1,309
   * - route
     - 1,593
     - 4,487
     - 203
     - 837
     - 158
     - 194
     - 7,472
     - 3,149
   * - ECO and final
     - 1,593
     - 4,492
     - 203
     - 2,711
     - 158
     - 194
     - 9,351
     - 3,154

Two steps make most of the growth. Repair on global routes adds 3,087 buffers, 1,840 of them
repeaters on long wires, and the ECO's hold repair adds 1,874 delay cells, 1,738 of them on
descriptor ports. The route stage's own hold repair had added 672.

Causes by class
---------------

- Descriptor and verdict ports. Every port has its BUFx4 by rule (1,320), and each descriptor pin on
  the die edge sits level with its partition pin, so the nets are 10 um long and need no repeater.
  The 2,028 delay cells are hold, not wire. The descriptor budget counts from the mean clock
  arrival of the top's registers, while these ports meet only partition registers. At FF the top's
  registers come 16.7 ps before the partitions' ones. Each port path must make up that offset, with
  the 8 ps hold uncertainty and the 5 ps margin on top, which takes one or two delay cells.
- Configuration bus. The shared request bus climbs the centre channel through a register stage a
  row, and responses come back the same way, so each bit crosses one row pitch (113.7 um) a stage.
  Repair spaces repeaters some 30 to 45 um apart in the 8 um channel, about four a hop and five on
  the hop across the aggregate between rows 1 and 2. The 316 delay cells are hold on short paths
  that end at the row stage registers behind synthesized gates.
- MBIST bus. The request bus climbs like the configuration bus. The 64 fail flags are registered
  beside their row and then run singly down the channel to the sequencer in the south strip, up to
  444 um with 6 to 8 repeaters each, 384 cells for the fail flags alone. The 152 delay cells are
  hold from the partitions' fail pins into those row registers.
- Aggregate request and grant. 40 nets from the partition pins into the aggregate at the crossing,
  up to 285 um from the outer rows. Small.
- Scan. The enable tree (89 cluster buffers and 25 repair buffers over 2,106 pins) and the test mode
  net are most of the wire. Chain hops are short (median 3 um, 23 of 2,091 over 40 um). Most repair
  buffers of this class sit on short SI branches, where repair takes the SI pin off a loaded
  functional net.
- Clock. The trunk, the row taps and the trees of clk, ring_clk and tck, as designed.
- Reset. ``core_rst_n`` is a synchronous reset of 736 flops over the whole die. Synthesis gives it a
  tree of inverters, and repair adds 107 buffers over 3.6 mm. The 90 ties are repair_tie_fanout's
  copies, most of them in the TAP.
- Other. The register file writes 32 data bits from the south strip to the bucket registers in the
  aggregate fence (13 loads, about 500 um and 10 cells a bit), and 32 read bits come back from the
  aggregate's read register. The aggregate itself is spread over the whole middle row gap (224 x
  6.8 um), so its own nets run long: signals from the gap to the gap carry 21.3 mm and 665 inserted
  cells.

Of the 4,492 repair buffers, 3,154 are repeaters. They stand almost all in the centre channel, the
aggregate fence and the south strip, because the partitions block M1 to M6 and all top wiring runs
in the 8 um channels. M7 over the partition columns stays nearly empty (0.4 mm of the 23 mm of M7
wire).

Geometry and pin placement
--------------------------

We looked at every class for wire that better pins would shorten.

- Descriptor, verdict and partition scan ports are already level with their partition pins.
  Nothing to gain.
- The east pin field of the partition holds every cfg, mbist, agg, clk, rst_n, scan_en and test_mode
  pin between 34.7 and 71.2 um of the 105.84 um edge, and the east column is mirrored, so the two
  partitions of a row face each other across the channel. The row stages stand beside these
  fields. The configuration and MBIST wire is the row pitch itself, which no pin order shortens.
- The agg pins (56.8 to 60.5 um, grant at 40.6 um) could move to the partition end nearest the
  aggregate only for one half of the rows, since all eight partitions share one abstract, and the
  north rows would need a mirror about x. At best that saves about 50 um on 20 nets, some 1 mm and
  20 repeaters. Not worth a partition rebuild.
- The ring bridge's core side already stands in the middle third of the south strip, under the
  channel mouth. Moving the ring pins there too was tried (below) and changed no repeater count.
- A placement tree for ``core_rst_n`` in place of the synthesized inverters could save some 60
  buffers. The scan enable already has its clusters.

The wire that costs repeaters follows from the shared bus topology, the 64 single MBIST fail
flags, the bucket registers in the aggregate fence, and the aggregate's spread along the row gap.
None of these is a pin placement matter.

Runs
----

Each run rebuilt the top from the floorplan on the same partition views. Cells are inserted
cells. Slacks are the finish stage's, on extracted wires, in ps. A setup slack of -0.0 is the
lockup latch that borrows time. The FF offset is the mean arrival of the top's registers against
the partitions' registers, from the clock report on the final extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Inserted
     - Repair
     - Hold
     - Descriptor hold
     - Wire (mm)
     - FF offset (ps)
     - Setup
     - Hold slack
     - Overflow after repair
   * - committed flow
     - 9,351
     - 4,492
     - 2,711
     - 2,028
     - 201.4
     - -16.7
     - +20.8
     - +6.1
     - 0
   * - placement seed 3
     - 8,680
     - 4,418
     - 2,125
     - 1,667
     - 198.0
     - -15.4
     - -0.0
     - +6.3
     - 1
   * - placement seed 2
     - stopped at route
     -
     -
     -
     -
     -
     -
     -
     - 20
   * - ring pins in the middle third
     - 7,853
     - 4,490
     - 1,069
     - 394
     - 201.9
     - -10.7
     - -0.0
     - +6.9
     - 1
   * - ECO hold margin 0 ps
     - 8,745
     - 4,492
     - 2,105
     - 1,510
     - 201.0
     - -16.7
     - +20.8
     - +6.1
     - 0
   * - top tree allowance -10 ps
     - 7,537
     - 4,563
     - 779
     - 85
     - 200.7
     - -4.7
     - +20.7
     - +2.5
     - 1

- Between two placement seeds the repair count moved by 1.6% and the wire by 1.7%. Seed 2 left 20
  gcell edges over capacity after repair, over the route stage's limit of 10, and stopped.
- Ring pins in the middle third of the south edge, beside the core pins, left the repair count and
  the wire where they were. Its hold cells fell only because the tree builder happened to add a
  third delay cell ahead of the top tree. We keep the pin placement as it is.
- With no hold margin in the ECO, the ECO still added 1,268 delay cells, against 1,874 at 5 ps.
- Requiring the top's registers to come 10 ps after the partitions' at SS (``top_tree_allowance``
  -10 in place of 5) gives a third delay cell at the top root. At FF the top's registers then come
  4.7 ps before the partitions' ones instead of 16.7 ps. Descriptor hold fell from 2,028 to 85
  delay cells, and all hold cells from 2,711 to 779. The top placed 1,814 fewer cells (19% of the
  inserted cells) with the same setup slack, and 2.5 ps of hold slack at finish against 6.1.

Across the runs the descriptor delay cells follow the FF offset, from 85 at -4.7 ps to 2,028 at
-16.7 ps. That offset, and not wire, decides a fifth of the inserted cells. The clock tree step
balances the top against the partitions at SS only, where the offset came out 6 to 17 ps smaller
than at FF.

Taken into the flow
-------------------

The tree allowance went into the flow at -20 ps, together with the OpenROAD extraction and the
ECO's hold margin of 5 ps (run record "Flow timing against sign-off"). The allowance had to grow from the
trial's -10 ps, because with the partition views written from OpenROAD's extraction, -10 ps left
the top's registers 15.2 ps before the partitions' at FF again (top run 21). The figures below are
from the final databases of top run 18 and top run 23, with the same classes as above.

.. list-table::
   :header-rows: 1

   * - Top run
     - Inserted
     - Repair
     - Hold
     - Descriptor hold
     - Wire (mm)
     - FF offset (ps)
     - Setup
     - Hold slack
     - Flat hold
   * - 18
     - 9,351
     - 4,492
     - 2,711
     - 2,028
     - 201.4
     - -16.7
     - +20.8
     - +6.1
     - +9.3
   * - 23
     - 8,749
     - 4,382
     - 2,169
     - 1,263
     - 197.6
     - -3.7
     - 0.0
     - +7.7
     - +7.7

Slacks are the flow's final timing (run 18 on the router's extraction, run 23 on OpenROAD's), in
ps. The ECO added 1,305 of run 23's hold cells, most on descriptor ports whose hold slack lay
between 0.7 and 5 ps, the ECO's margin. Without that margin flat timing missed hold by 1.3 ps
(top run 22). The remaining repeaters are needed where they stand: the bus topology, the 64 single
MBIST fail flags and the aggregate's spread along the row gap set the wire, and no pin placement
shortens it.

Not checked
-----------

- No sign-off run and no flat timing on any of the trial layouts. The hold slack of 2.5 ps with the
  changed allowance is the flow's own figure, and the paths from the top into the partitions
  lose about 23 ps of setup at SS with it.
- Each setting was built once. Two placement seeds moved the repair count by 1.6%, so differences
  under about 2% are noise, and the hold counts swing far more between runs.
- The partition pin field was not rebuilt, since its gain was estimated at about 1 mm of wire.
- Repeater spacing was not checked against routing on M7 over the partitions, which the global
  router leaves nearly unused.

Synthesis growth of release 2.0
-------------------------------

The top's synthesis gives 8,314 cells in release 1.1 (``07a2c21``) and 8,892 in release 2.0
(``0871b37``), the 8 partitions left out. We rebuilt both with ``make top-synth`` in copies of each
commit taken by ``git archive`` into a scratch folder of the build folder. The rule first builds
that commit's partition to its abstract, so each top was synthesized against its own partition's
slow view, at the pinned eight threads. Both counts came out as recorded.

The netlist is flat. Registers and tie cells keep their hierarchical names, and the 6,077 and
6,655 gates are numbered. We gave each gate the unit of the registers that its output reaches
through other gates, and counted a gate that reaches registers of two units as shared.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 2.0
     - Change
     - Of which inverters
   * - aggregate (``u_agg``)
     - 4,283
     - 4,783
     - +500
     - +494
   * - register file (``u_regs``)
     - 2,042
     - 2,094
     - +52
     - +48
   * - TAP (``u_tap``)
     - 347
     - 376
     - +29
     - +27
   * - MBIST sequencer (``u_mbist_seq``)
     - 390
     - 402
     - +12
     - +9
   * - ring bridge (``u_ring_bridge``)
     - 688
     - 696
     - +8
     - 0
   * - resets (``u_reset``, ``core_rst_n``)
     - 26
     - 26
     - 0
     - 0
   * - gates shared by two or more units
     - 350
     - 327
     - -23
     - -20
   * - gates that reach only top ports
     - 188
     - 188
     - 0
     - 0
   * - total
     - 8,314
     - 8,892
     - +578
     - +558

.. list-table::
   :header-rows: 1

   * - Cell class
     - Release 1.1
     - Release 2.0
     - Change
   * - flops
     - 2,197
     - 2,197
     - 0
   * - inverters
     - 1,939
     - 2,497
     - +558
   * - buffers
     - 4
     - 4
     - 0
   * - AND, OR
     - 1,199
     - 1,305
     - +106
   * - NAND, NOR
     - 220
     - 181
     - -39
   * - AO, OA
     - 1,816
     - 1,899
     - +83
   * - AOI, OAI
     - 345
     - 250
     - -95
   * - full adders and majority gates
     - 449
     - 423
     - -26
   * - XOR, XNOR
     - 103
     - 94
     - -9
   * - tie cells
     - 42
     - 42
     - 0
   * - total
     - 8,314
     - 8,892
     - +578

Of the aggregate's extra inverters, 246 feed ``level_q``, 131 ``headroom`` and 65 ``capped_rate``.
This bucket arithmetic and the grant logic beside it hold the top's worst paths at synthesis
(``u_agg.in_count[*]`` to ``u_agg.level_q[*]`` and ``u_agg.first[2]`` to ``u_agg.grant[*]``). Flops and ties are the same
in both, 21 TIEHI and 21 TIELO cells.

Cause
~~~~~

The top's RTL differs between the two commits only in the values of ``REVISION`` and ``VERSION``.
Monitor mode lies inside the partition, which the top's synthesis sees as a black box, and every
revision bit keeps its own tie cell. We synthesized each commit's top RTL against the other
commit's partition view, with the synthesis script as the Makefile runs it.

.. list-table::
   :header-rows: 1

   * - Top RTL
     - Partition view
     - Cells
     - Worst slack (ps)
   * - release 1.1
     - release 1.1
     - 8,314
     - -92.0
   * - release 2.0
     - release 1.1
     - 8,314
     - -92.0
   * - release 1.1
     - release 2.0
     - 8,892
     - -77.7
   * - release 2.0
     - release 2.0
     - 8,892
     - -77.7

The count follows the view alone. With release 2.0's RTL it is the same at one, four and eight
threads against either view. Release
2.0's partition has other pin timing from its own layout. Its ``agg_req_*`` outputs, for example,
come 10 to 13 ps later after the clock (343.3 ps against 330.1 ps at SS) and its clock pin has
7.35 fF against 9.27 fF. We also synthesized against mixed views, release 2.0's with one pin group
taken from release 1.1's. Mixed views are not exact (all groups taken from release 1.1 gave 8,283,
not 8,314), but they show the behaviour:

- ``agg_req_*`` from release 1.1: 8,322 cells,
- ``cfg_*`` from release 1.1: 8,388 cells,
- the clock pin from release 1.1: 8,278 cells,
- ``mbist_*``, ``desc_*`` or ``agg_grant`` from release 1.1: 8,892 cells,
- ``verdict_*`` from release 1.1: 8,889 cells,
- release 1.1's view with release 2.0's ``agg_*`` pins: 8,283 cells.

The growth is therefore not the RTL fold of release 2.0, nor monitor mode or the revision-3 tie
cells of release 1.2. Synthesis maps the aggregate's bucket arithmetic in one of two ways, of about
8,300 and 8,900 cells, and a change of a few picoseconds at one group of partition pins switches
between them. Against release 2.0's view it uses non-inverting gates with 558 more inverters,
where it used inverting gates and adders against release 1.1's.

Not checked
~~~~~~~~~~~

- Which of the two mappings gives the smaller top after layout was not built. Release 2.0's
  layout and its sign-off stand on the 8,892 cells.
- The attribution of gates by their output cone was not checked by a hierarchical synthesis.
