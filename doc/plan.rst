Solvang-IRL plan
================

Solvang-IRL is the ICMP rate limiter of one half of the router chip. Each of its eight
packet pipes sends one descriptor per cycle of the 1.2 GHz core clock, and gets back,
13 cycles later, a verdict that gates the ICMP reply. The block is built as eight
hardened partitions (``irl_pipe``, instances ``u_pipe0`` to ``u_pipe7``) and a top
level (``irl_top``) that holds what the pipes share.

This plan is the specification of the implementation. The behaviour at the ports and
registers is specified in the Solvang-IRL interface and the Solvang-IRL register map,
and the review of this plan in the Solvang-IRL design review.

Checks
------

A descriptor passes five checks in order. The first failing check gives the reason of
the verdict, and a bucket is debited only when the descriptor passes it and all checks
before it.

#. Offender filter: a count-min sketch of four rows over the source prefix and VRF,
   with periodic decay.
#. Source bucket: a time-credit bucket per hashed source prefix and VRF.
#. Destination bucket: the same per hashed destination prefix and VRF.
#. Class bucket of the partition, one of eight, in flops.
#. Aggregate class bucket at the top, shared by all eight pipes.

We keep the bucket level as time credit (ticks) rather than tokens. Each profile gives
the credit one packet costs and the most credit a row may hold. All keys and profiles
that hash to one row share its credit, and since every access adds only the elapsed
time, no profile can refill a row faster than time passes. A tag mismatch is only
counted. This replaces the token buckets of the first plan, which let a fast profile
refill a row for a slow one (see the design review).

Partition pipeline
------------------

Edges are counted from the edge that registers the descriptor (edge 0). Every
partition input is registered at its pin and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - IN
     - descriptor and its cycle count registered
   * - 1
     - H1
     - first half of the H3 hash trees, ICMP type group lookup
   * - 2
     - H2
     - sketch, bucket and profile addresses registered
   * - 3
     - RD
     - sketch, source bucket and source profile memories sample their read addresses
   * - 4
     - RQ
     - read data registered; destination memories sample their addresses
   * - 5
     - SK
     - sketch word updated with its bypass and registered for the write; bucket
       credit refill and row matches against in-flight entries
   * - 6
     - MN
     - minimum over the rows and offender flag; sketch write lands
   * - 7
     - SB
     - source bucket loop
   * - 8
     - DB
     - destination bucket loop
   * - 9
     - CB
     - class bucket loop, aggregate request registered at the partition edge
   * - 10
     - AI
     - request and per-class request count registered at the top
   * - 11
     - AG
     - aggregate loop, grant registered
   * - 12
     - GI
     - grant registered at the partition edge
   * - 13
     - VO
     - verdict and statistics registered

The latency is 13 cycles against the limit of 17. The four spare cycles are kept for
timing repair, and every pipe has the same latency.

Bypass depths
~~~~~~~~~~~~~

A sketch row samples its read address at edge 3 and its updated word is written at
edge 6. The three descriptors behind one therefore read the memory before its write
lands, and the sketch bypass holds three whole words: the write register and two older
copies, matched on the word address alone, youngest first. Read during write returns
the old word, which the bypass covers.

The source table reads at edge 3 and writes at edge 8, and the destination table reads
at edge 4 and writes at edge 9. Both give five descriptors that read before the write
lands, so each bucket bypass is five entries deep. The row matches are computed at SK
and MN, off the loop, so the loop itself only selects, refills by a few ticks, compares
and debits.

Decay and ages
~~~~~~~~~~~~~~

Each sketch word and each bucket row has a 2-bit age in flops. Age 3 means that the
memory content is not to be trusted: it is set by a core reset and when MBIST ends, so
the memories need no initialisation. Sketch ages step on decay ticks. Bucket ages step
each time the tick count passes a multiple of 2^30, so a 32-bit timestamp cannot wrap
unseen.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - ``clk``
     - ``clk``
     - 833 ps
     - func, capture, mbist
   * - ``clk``
     - ``clk``
     - 10 ns
     - shift
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - all
   * - ``tck``
     - ``tck``
     - 40 ns
     - all

The three clocks are asynchronous to each other. Every crossing goes through the
synchroniser wrapper and is bounded with ``set_max_delay -ignore_clock_latency``, never
with clock groups. ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through their own synchronisers. Synchronous resets take a synchroniser's output only
after a plain register stage, so that no asynchronous assertion reaches a data pin. Only
the ring output valid takes the ring synchroniser's output directly, as an asynchronous
clear. ``trst_n`` resets the TAP controller directly, because IEEE 1149.1 requires the
controller to follow TMS from the first rising TCK edge after TRST rises. The core reset
reaches every partition and the top's own logic through a tree of equal depth, so all
pipes and the aggregate buckets leave reset on one edge.
Inside the partitions the reset is synchronous, since ASAP7 scan flops have no
asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - MBIST
     - Notes
   * - func
     - 0
     - 0
     - idle
     -
   * - shift
     - 1
     - 1
     - idle
     - ``clk`` and ``ring_clk`` at 100 MHz
   * - capture
     - 0
     - 1
     - idle
     - at-speed capture at 833 ps
   * - mbist
     - 0
     - 0
     - running
     - March C- at 833 ps, started and read through the TAP

Budgets
-------

Latency
~~~~~~~

Descriptor to verdict is 13 edges: 2 for the hash, 2 for the memory read, 2 for the
sketch update and minimum, 3 for the local bucket loops, 3 for the round trip to the
aggregate buckets and 1 for the verdict. The limit is 17.

Input and output
~~~~~~~~~~~~~~~~

At the top, the descriptor input delay of 375 ps and the 25 ps setup uncertainty leave
433 ps in the 833 ps period for the port buffer, the wire to the partition pin and the
setup of the pin register. The verdict output delay of 330 ps leaves 478 ps for the
clock-to-output, the wire and the port buffer. We give the top 60 ps of each for its
buffers and wires, so the partition's own budgets are:

.. list-table::
   :header-rows: 1

   * - Partition port
     - Budget outside the partition
     - Reason
   * - ``desc_*``
     - 435 ps input delay
     - 375 ps at the top plus 60 ps of top buffer and wire
   * - ``verdict_*``
     - 390 ps output delay
     - 330 ps at the top plus 60 ps
   * - ``agg_req_*``, ``agg_grant``
     - 500 ps
     - the wire across the die to the centre channel, about 170 um with repeaters
       (100 ps), the per-class count at the top and its setup
   * - ``cfg_*``, ``mbist_*``, ``rst_n``
     - 500 ps
     - pipelined at the top, registered at both ends
   * - ``scan_*``
     - shift mode only
     - 10 ns period

Every partition port is registered at the pin, so each budget leaves a register, a
buffer and wire inside the partition.

Area and outline
~~~~~~~~~~~~~~~~

The memories of one partition take 6 x 8.36 x 33.6 + 2 x 14.63 x 6.0 = 1,861 um2. At
26,000 cells of 0.155 um2 the logic takes about 4,000 um2, so at 56% utilization the
partition needs (4,000 + 1,861) / 0.56 = 10,500 um2, about 105 x 100 um. The outline is
set from the first placement's cell area by the same rule and fixed at RTL freeze.

The die holds two columns of partitions with a centre channel and two edge strips, each
no wider than 8 um, which gives 2 x 105 + 3 x 8 = 234 um. Four partitions, three
channels and a south strip of about 16 um give 4 x 100 + 3 x 8 + 16 = 440 um.

The first placement came to 26,700 cells at synthesis and 4,600 um2 of cells, so the partition
outline is 108.0 x 105.84 um (56.9% with taps and memories, run record
"irl_pipe sign-off of the routed partition"). The die built on it is 239.98 x 463.86 um, with rows kept 1.08 um
clear of the die edge (run record "irl_top floorplan and placement").

RTL freeze
~~~~~~~~~~

RTL freeze is declared on the RTL of commit ``c1bcdf8``, after the first full pass of both levels
to GDS and sign-off. That pass asked for no RTL change: its misses were in the constraints, the
partition views, the scan stitch and the testbench. From here the outlines are fixed:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Rule
   * - ``irl_pipe``
     - 108.0 x 105.84 um
     - rectangular, 56.9% utilization with taps and memories
   * - ``irl_top``
     - 239.98 x 463.86 um
     - channels and edge strips of 8 um, pipes 0 to 3 west and 4 to 7 east, ring and TAP
       south

A later RTL change needs a reason from a report, a review finding or a failing test, and the
commit that makes it names that reason.

Sizing
~~~~~~

The requirements' figures of 26,000 cells a partition and 12,000 at the top were estimates made
before synthesis, and the 220,000 cells of the chip follow from them. We planned four sketch rows,
which give the 64 memories, and corrected the planned size from the measured counts once both
levels had routed. The correction changes no function and adds no cells.

The counts below are from the final databases of partition run 8 and top run 23, sorted by the
step that made each cell. Taps and fill cells are left out, and so are the macros (the eight
memories of a partition and the eight partitions at the top). Scan flops replace the synthesized
flops one for one under the same names, so they count with synthesis.

.. list-table::
   :header-rows: 1

   * - Cells
     - ``irl_pipe``
     - ``irl_top``
   * - synthesis
     - 26,770
     - 8,257
   * - of these kept after repair
     - 26,689
     - 8,127
   * - of these scan flops
     - 6,391
     - 2,094
   * - scan lockup latches, chain buffers and output gates
     - 24
     - 103
   * - port buffers
     - 279
     - 1,593
   * - repair buffers and remapped logic
     - 1,477
     - 4,565
   * - hold cells
     - 481
     - 2,169
   * - clock tree
     - 330
     - 228
   * - tie cells
     - 383
     - 91
   * - placed
     - 29,663
     - 16,876

The planned size is therefore 26,800 cells a partition and 8,300 at the top at synthesis, or
222,331 across the levels, and 29,700 and 16,900 as placed, or 254,180. At synthesis the chip is
within 1.1% of the estimate. The top's count at synthesis moves by about 1% with the partition's
views, which it reads as a black box. Layout adds 11% to a partition and 104% to the top, whose growth is
mostly the repeaters and hold cells of the long wires between the partitions, the aggregate and
the south strip (run record "irl_top cell growth by net class").

The specification's ``cells`` limit, 52,000 for the partition and 24,000 for the top, is a
different figure. It is set at twice each level's estimate, because synthesis settings alone
can move the count by half, and the size check allows 1.5 times it at synthesis (78,000 and
36,000). It bounds runaway growth and is not the size target.

The plan's rule for the sketch rows, three rows if the projected placed total missed 220,000 by
more than one row's 22,000 cells, was made against the uncorrected estimate. At the first
placement it pointed to three rows by about 3,750 cells, and we kept four, because three would
leave 56 memories where the requirements fix 64 in the block's size, in the MBIST pass and in
the eight macros of each partition (run record "irl_pipe trial clock tree and size projection").

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the flood's power. Static drop scales with the
current, so this is 2.4% at the flood's power, which is what sign-off measures. We give
0.4% to the partitions and 2.0% to the top, since the two drops add. The memories draw
48 x 3 mW + 16 x 1 mW = 160 mW and we expect about as much again in logic, so the die
runs near 3.2 W/mm2. A grid fed from bumps 50 um apart in each rail must therefore win
on strap density: dense M8 and M9 straps at their 2.0 um maximum width, M7 straps over
every partition, and each bump fed at points spread over its pad.

Floorplan
---------

Partition
~~~~~~~~~

Pipes 0 to 3 use the partition as laid out (R0), and pipes 4 to 7 the same abstract
mirrored (MY), so that every partition's east edge faces the centre channel.

- West edge: ``desc_*``, ``verdict_*`` and the scan chain ports, on M4 and M6.
- East edge, facing the centre channel: ``agg_*``, ``cfg_*``, ``mbist_*``, ``rst_n``,
  ``scan_en``, ``test_mode``, with ``clk`` at the middle.
- The four sketch memories along the north edge and the two bucket tables with their
  profile memories along the south edge, flush with the core edge, ordered west to east
  as the data flows. Every pin field faces a logic lane at least 14 um wide, which
  holds that memory's loop logic, and a soft blockage in front of each pin field keeps
  the placer from filling it.
- Hash at the west, class buckets and verdict in the middle band, the aggregate
  interface at the east edge.
- Signals route up to M6. Power has M1 and M2 rails, dense M5 and M6 straps with the
  block pins on M6, and an M5 grid over each memory's M4 supply stripes.

Top
~~~

- Two columns of partitions, pipes 0 to 3 on the west from north to south and 4 to 7
  on the east, with a centre channel and channels between partitions no wider than
  8 um. The aggregate buckets sit where the centre channel crosses the row channel
  between the two middle rows of partitions, in 120 um of the centre channel and the
  whole of that row channel. The centre channel alone is too narrow for their logic.
- A strip of top rows, no wider than 8 um, along the west and east die edges holds the
  port buffers and the top's wiring to the partitions' outer pins, since M5 and M6 over
  a partition are the partition's own.
- A south strip holds the ring bridge, TAP, MBIST sequencer, reset synchronisers and
  the configuration root, next to the ring and TAP ports on the south edge. ``clk``
  enters at the middle of the south edge.
- The configuration and MBIST buses are shared by all partitions. Each runs up the centre
  channel as one bus, with a register stage beside every row of two partitions. A
  configuration request passes one stage a row, with a valid for each partition, and each
  row sends one response south once its own partitions and the rows north of it have
  answered. Responses are gated by their valid and ORed. The MBIST bus has exactly one
  stage for every row, so all 64 collars act on one edge.
- The top routes signals up to M7, which crosses the partitions. M8 and M9 carry power
  only.

Spare cells
-----------

Both levels carry spare gates and flops from their floorplan on, so that a logic fix after
the base layers are fixed needs new metal only. A cluster is 24 cells in three rows of
3.78 um:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs tied to
   * - ``dff``
     - ``SDFHx1`` (the chains' flop)
     - 2
     - low (D, SE, SI)
   * - ``nand2``
     - ``NAND2x1``
     - 4
     - high
   * - ``nor2``
     - ``NOR2x1``
     - 4
     - high
   * - ``inv``
     - ``INVx1``
     - 4
     - low
   * - ``buf``
     - ``BUFx2``
     - 2
     - low
   * - ``aoi22``
     - ``AOI22x1``
     - 2
     - high
   * - ``oai22``
     - ``OAI22x1``
     - 2
     - low
   * - ``xor2``
     - ``XOR2xp5``
     - 2
     - low
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -

All cells are RVT. ``XOR2xp5`` stands in for ``XOR2x1``, whose arcs differ between the kit's slow
and fast libraries, so that the fast corner would not time them. Each spare is named ``spare_cNN_KIND_I`` after its cluster, kind and index
(``spare_c03_nand2_1``). Every input is tied to the cluster's own nets ``spare_cNN_high``
and ``spare_cNN_low``, 24 pins each, and every output is left open. The flops' clock pins are
on the block clock, so the tree builder takes them as sinks and a fix that uses one never
changes the tree. Their D, SE and SI are tied low, and they stay off the scan chains, which
keep their lengths and balance.

- Partition: 16 clusters (384 cells, 1.3% of the placed cells), one for each point of a
  4 x 4 grid over the core. A point that falls on an SRAM, its 1 um halo or the soft
  blockage in front of a pin field moves to the nearest free room. The floorplan fails
  if any row site lies more than 20 um from a cluster.
- Top: 12 clusters (288 cells) along the top's own logic. Six stand in the centre channel
  (at the two outer partition rows, at the channels between rows and beside both ends of
  the aggregate), one in each arm of the aggregate band and four across the south strip
  beside the ring bridge, TAP and MBIST sequencer.

The clusters are placed as fixed cells in the floorplan, before global placement, so the
placer and legaliser work around them. The gates and ties are also marked dont_touch, as
are the tie nets, so repair, tie fan-out repair, the tree and the ECO leave them as they
are. The flops are fixed but not dont_touch, because the tree builder stops at a
dont_touch sink.

A metal-only change uses a spare by cutting its pins from the tie nets and routing them to
the logic that is changed. The ``spares`` table of the hand-off lists every spare by
cluster and kind with its position.

Metal changes
~~~~~~~~~~~~~

Make keeps the stage for such a change with no change loaded (``flow/eco.mk``), and
``make change-pipe`` or ``make change-top`` without one stops and says so. A change brings:

- its RTL, bench and model as patches (``CHANGE_PATCHES``), which make applies to a copy
  in ``build/change/src``; ``make change-synth`` synthesizes that copy, and
  ``make change-cones`` lists the registers and ports whose fan-in support moved, with
  the cells of each cone, as the list of logic to build from spares;
- a script of edits for each level it alters (``CHANGE_PIPE_SCRIPT``,
  ``CHANGE_TOP_SCRIPT``). ``flow/metal_change.tcl`` reads the level's final database,
  sources the script, routes every changed net with all other nets held as special wiring,
  checks placement and the chains, and writes the layout, its netlist and the list of
  spares used. The script builds the logic from the procedures of ``flow/metal_eco.tcl``:
  ``eco_gate`` takes the nearest free spare of a kind, ``eco_connect`` rewires a pin,
  ``eco_join_chain`` splices a used spare flop into the nearest chain link, and
  ``eco_set_revision`` moves revision bits to their partner tie cells;
- sign-off configurations of its own whose ``[frozen]`` table starts from the final DEFs
  and keeps ``base_layers``, ``clock_tree``, ``pins`` and ``outline``, with goals of no
  cell added, removed, resized or moved, and the layers that must not change.

``make change-masks`` lists the metal and via layers whose routing differs from the
final layout's. The project's checks run on the changed layouts with ``TEST_PIPE_FINAL``,
``TEST_TOP_FINAL``, ``TOP_PARTITION_DIR`` and ``SPARE_USED`` pointing at them, and
``REVISION_ID`` and ``REVISION_IDCODE`` at the new values.

Revision
~~~~~~~~

The revision field of ``ID`` (bits 15 to 0) and the version field of IDCODE (bits 31 to 28)
come from one kit tie cell per bit (module ``irl_revision``), instantiated in the RTL and
kept by synthesis and layout. Beside each stands a tie cell of the other value with its
output open, fixed in the same row after the first legalisation, so that moving the bit's
wire from one cell to the other in the metal above them changes the bit. The RTL sets
``ID`` = ``0x1C1D0003`` and IDCODE = ``0x31C1D001``.

Clock tree
----------

A trunk up the centre channel feeds each partition's ``clk`` pin at the same point,
balanced to the partitions' insertion delay from their timing views. The trunk climbs
from the clock pin to a root between the two middle rows, which drives one branch for
each half of the die and a tap beside each row's pair of clock pins, so every partition
pin is three equal stages below the root. The top's own registers hang on one tree of
their own, rooted beside the trunk root and built for balance alone. Delay cells in front
of it bring the mean clock arrival of the top's registers to that of the partitions'
registers at the fast corner. A partition's registers arrive at its pin's arrival plus their
mean insertion, which the partition's flow writes beside its views for each corner. Every
port budget counts from the register
nearest the mean arrival. The top's sign-off takes that mean over the top's registers alone
and flat timing over both levels, where the partitions' registers are the many, so the two
references and the port budgets measured from them agree only when the means do. The same
gap, if the top's registers end up later than the mean over both levels, is taken off the
scan inputs' minimum input delay when the ECO checks their hold. In a partition,
the memory clock pins hang on the register tree rather than a separate macro tree,
tapped so that they arrive about 50 ps before the registers that drive their inputs.
The memory views hold 50 ps of hold at every corner, more than a fast-corner
clock-to-output, and this skew covers most of it without a delay cell on each of the
936 memory inputs of a partition. The memory input paths have the setup slack to pay
for it.

Clock gating
------------

With every flop clocked at every edge, the partition's standard cells drew 17.2 mW at the flood,
most of it in the clock pins of flops that hold their value and in the tree that drives them (run
record "Power by register group, release 2.0"). The partition therefore gates the groups that hold
their value in most cycles.
A gate is the kit's integrated clock gate ``ICGx2_ASAP7_75t_R``. Its test enable is ``scan_en``,
so shift clocks every flop, and in capture the enables act as in function.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Flops per gate
     - Enable
     - Made by
   * - Sketch word ages
     - 32 (8 a row)
     - 32
     - ``clear``, ``decay_tick``, or ``write_valid_q`` with the write address in the gate's
       16 words
     - RTL, ``irl_clock_gate``
   * - Bucket row ages
     - 16 (8 a table)
     - 32
     - ``clear``, ``age_tick``, or ``write_valid_q`` with the write row in the gate's 16 rows
     - RTL, ``irl_clock_gate``
   * - Configuration, thresholds and profile registers (``irl_pipe_regs``)
     - 19
     - up to 32
     - the register's own write enable or reset
     - synthesis
   * - Statistics and collision counters
     - 20
     - 16
     - the counter's own increment, clear or reset
     - synthesis
   * - Profile write buffers
     - 6
     - 9 to 17
     - the buffer's own load or reset
     - synthesis

An age changes only on a clear, a tick or a write of its own word, and each of these opens its
gate, so the group enable covers every edge at which release 2.0's age register loads. Inside the
group each word keeps its own select, and its register holds exactly release 2.0's value. The
clear holds the core reset and the end of MBIST, whether by completion or abort. Synthesis forms
the other gates from the load condition of each register, reset included, so these registers also
load at exactly the edges of release 2.0. A register write with a later effect, such as a BURST
write that cuts a level at the next edge, is therefore never held back, and the class and
aggregate levels, which load at every edge, keep their free clock. A set of fewer than 8 bits
behind one enable gets no gate, since the gate's own clock power would cost about what it saves.

Ungated: the pipeline stages, both bypasses, the class buckets and the timebase, which load at
every edge at the flood; the MBIST collars, whose compare registers load at every edge so that an
abort on a read leaves no stale ``check_q``; the descriptor, verdict and aggregate port registers,
which carry the port-register skew across both levels; and the spare flops, which a metal change
may need. The top has no gates, and its tree build lists the same nets as in release 2.0.

Gates stand in the tree where the placer puts them, beside their flops. The tree builder balances
the branches behind them against the free ones. The memories' clock taps are taken only from
leaves with no gate above them, so every SRAM keeps the free-running clock, and the tap report
says so for each pin. The gates' setup and hold checks are timed by sign-off in every mode at both
corners. The gate enables come from registers through at most a comparator and an OR.

The RTL of release 2.1 is proved equal to release 2.0 module by module with ``make rtl-equiv``. The
two modules with RTL gates are proved at their outputs from reset, since their age registers moved
into the gate groups. Sign-off's ``equiv`` proves the netlist with its inferred gates equal to the
2.1 RTL.

Four modules have since changed function on purpose, and ``make rtl-equiv`` proves the ring bridge
and the MBIST sequencer equal to release 2.0 only with the core reset ``rst_n`` held high, so what a
core reset does to them is not proved. The sketch row and the class buckets must be found unequal,
and neither has a proof against release 2.0.

Production test
---------------

- Scan: eight chains per partition and four at the top, each within 5% of its level's
  mean length, stitched by placement after global placement. A lockup latch stands
  where a chain passes between ``clk`` and ``ring_clk`` registers and at the end of
  every partition chain. The TAP is not scanned, and no chain ends on a synchroniser's
  first stage. In the functional, capture and MBIST modes ``scan_en`` is low, so a scan
  input reaches only deselected scan inputs of flops. Setup from ``scan_in`` is false in
  those modes, and hold stays checked. ``make scan-input-cone`` proves the premise on the
  flat netlist.
- Memory BIST: a March C- pass over all 64 memories in parallel at the core clock,
  broadcast from the sequencer at the top over a pipelined bus to a collar in every
  memory wrapper. Each collar keeps a sticky fail flag. MBIST is started and read out
  through the TAP.
