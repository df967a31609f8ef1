Solvang-IRL integration notes
=============================

Solvang-IRL decides, for each packet of one half of the router chip that would trigger an ICMP
reply, whether the reply may be sent. Eight packet pipes each send at most one descriptor per
cycle of the 1.2 GHz core clock and get a verdict exactly 13 cycles later. The block is built in
ASAP7 as eight copies of one hardened partition (``irl_pipe``, instances ``u_pipe0`` to
``u_pipe7``), each with eight SRAMs, and a top level (``irl_top``) that holds the aggregate class
buckets, the register-ring bridge, an IEEE 1149.1 TAP and the MBIST sequencer. The behaviour at
the ports is specified in the Solvang-IRL interface, and the test program in the Solvang-IRL
production test. These notes give what the chip team needs to place, supply, clock and test the
block.

Figures name the run that gave them. Top run 32 and partition run 16 are the whole sign-off runs
of the layouts whose final databases these notes describe (run record "Runs"). Those layouts keep
the outline, pins, SRAM places, partition places and bump feed points of top run 24 and partition
run 9. The IR study of the top grid is the run "top: grid alone" of the run table.

Outline
-------

The die holds two columns of four partitions, pipes 0 to 3 on the west from
north to south and pipes 4 to 7 on the east. The east column is the same abstract mirrored about
the vertical axis, so every partition's east edge faces the centre channel.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Run
   * - die
     - 239.98 x 463.86 um
     - top run 24
   * - partition
     - 108.0 x 105.84 um
     - partition run 9
   * - west and east edge strips
     - 7.99 um
     - top run 24
   * - centre channel
     - 7.99 um
     - top run 24
   * - channels between partitions of a column
     - 7.82 um
     - top run 24
   * - south strip (ring bridge, TAP, MBIST sequencer, reset synchronisers)
     - 15.94 um
     - top run 24
   * - north margin above pipes 0 and 4
     - 1.09 um
     - top run 24

Each partition is placed by the lower left corner of its outline, in the orientation that the
final DEF of top run 24 gives it (``FN`` is mirrored about the vertical axis). Standard cell rows
keep 1.08 um clear of the die edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - ``u_pipe0``
     - 7.992
     - 356.928
     - N
   * - ``u_pipe1``
     - 7.992
     - 243.264
     - N
   * - ``u_pipe2``
     - 7.992
     - 129.600
     - N
   * - ``u_pipe3``
     - 7.992
     - 15.936
     - N
   * - ``u_pipe4``
     - 123.984
     - 356.928
     - FN
   * - ``u_pipe5``
     - 123.984
     - 243.264
     - FN
   * - ``u_pipe6``
     - 123.984
     - 129.600
     - FN
   * - ``u_pipe7``
     - 123.984
     - 15.936
     - FN

Pins
----

Every signal pin lies on the die edge. The pins of a pipe's descriptor, verdict and scan ports
face that partition's outer edge, at the height and on the layer of the partition pin that they
feed, so their wires cross the edge strip straight. The layers and positions below were read from
the final DEF of top run 24 and the partition LEF of partition run 9.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``desc_*``, ``verdict_*``, ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]`` of pipes 0 to 3
     - west
     - M4, and M6 for ``desc_valid`` and part of each wide bus
     - beside the partition, y 366.4 to 452.8 (pipe 0), 252.7 to 339.1, 139.0 to 225.4,
       25.4 to 111.8 (pipe 3)
   * - the same ports of pipes 4 to 7
     - east
     - as on the west
     - the same heights, pipe 4 with pipe 0
   * - ``clk``
     - south
     - M5
     - x 120.01, the middle of the edge
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - south
     - M5
     - x 43.0 to 79.8 (``ring_clk`` at 63.52)
   * - ``scan_in[64]``, ``scan_in[65]``
     - south
     - M5
     - x 80.03, 80.22
   * - ``scan_en``, ``test_mode``, ``rst_n``
     - south
     - M5
     - x 89.63, 108.06, 110.56
   * - ``scan_out[67:64]``
     - south
     - M5
     - x 138.20 to 138.78
   * - ``scan_in[66]``, ``scan_in[67]``
     - south
     - M5
     - x 159.71, 159.90
   * - ``tck``, ``tdi``, ``tms``, ``trst_n``, ``tdo``, ``tdo_en``
     - south
     - M5
     - x 160.09 to 162.20
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - 40 straps a net, 2.0 um wide

Of the 1,280 descriptor bits, 952 are on M4 and 328 on M6. Within a partition the descriptor,
verdict and scan pins sit on its outer edge, and the aggregate, configuration, MBIST, reset,
``scan_en``, ``test_mode`` and ``clk`` pins on the edge that faces the centre channel. The
partition draws its pins on M4 and M6, and its abstract blocks M1 to M6 and leaves M7 and above
to the top.

Power
-----

The top's grid starts from M1 and M2 rails in its own rows, which stacked vias join to M7. The top
draws no M5 or M6 straps, since over a partition those layers are the partition's own and in the
channels they carry the wiring to the partition pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch a net
     - Joined to
   * - M6 (partition pins)
     - horizontal
     - 0.288 um
     - 2.16 um, 49 straps a net
     - M7 through V6 arrays at a 0.34 x 0.08 um cut pitch
   * - M7
     - vertical
     - 0.288 um
     - 4.8 um
     - the rails below and the partition pins
   * - M8
     - horizontal
     - 2.0 um
     - 6.0 um
     - M7
   * - M9
     - vertical
     - 2.0 um
     - 6.0 um
     - M8 through V8 arrays at a 0.114 um cut pitch, and the bumps

M8 and M9 are at their widest, and straps of that width need 1.0 um of space, so 6.0 um a net is as
dense as the two layers go. The chip's own grid must meet the block on M9.

Bumps
~~~~~

The IR runs assumed bump sites on a 25 um grid centred on the die. VDD
takes the sites of even column and odd row, VSS those of odd column and even row, so each net has a
50 um square lattice and the two lattices are half a pitch apart in both directions. A site is
used when its 16 um pad lies wholly on the die. Each pad feeds every M9 strap of its net under it,
at points 2 um apart along the strap. ``flow/irl_top/bumps.toml`` holds these points (832 for VDD
and 792 for VSS), and sign-off reads its supply from there.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Pad centres x (um)
     - Pad centres y (um)
   * - VDD
     - 40
     - 19.988 + 50i, i = 0 to 4
     - 56.93 + 50k, k = 0 to 7
   * - VSS
     - 36
     - 44.988 + 50i, i = 0 to 3
     - 31.93 + 50k, k = 0 to 8

The corner sites of the 25 um grid are left empty, so both nets reach each die corner from about
48 um (top: grid alone). A chip bump plan that moves a bump or drops one must be run through the
IR check again.

.. list-table::
   :header-rows: 1

   * - IR drop
     - Limit
     - Result
     - Run
   * - top grid alone, 400 mW spread over the die, M8 and M9 at 0.40 Ohm a square
     - 2.0% a rail
     - 1.22% VDD, 0.78% VSS
     - top: grid alone
   * - routed top, each partition at its own run's 79.40 mW, sign-off
     - 2.0% a rail
     - 0.813% VDD, 1.081% VSS
     - top run 32
   * - partition alone at its workload, sign-off
     - 0.4% a rail (0.36% with 10% margin)
     - 0.274% VDD, 0.279% VSS
     - partition run 16

The supply is the typical corner's 0.7 V. The two drops add, and the limit of 3% at 1.25 times
the flood's power leaves 2.4% at the flood's power, of which the partitions have 0.4% and the top
2.0%. Sign-off's power for the whole block over the workload's flood is 641.25 mW (top run 32),
of which 635.2 mW are the eight partitions at the 79.40 mW of the partition's own sign-off run
(partition run 16). The SRAMs' power is what their Liberty and the specification state, so it is
an estimate.

Clocks
------

The three clocks are asynchronous to each other. Every crossing is a two-flop synchroniser or a
word held stable under a synchronised handshake, and is bounded to one core cycle
(``set_max_delay 833 -ignore_clock_latency``) with no hold check.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Drives
   * - ``clk``
     - 833 ps, 10 ns in scan shift
     - middle of the south edge
     - the partitions and the top's own registers
   * - ``ring_clk``
     - 10 ns
     - south edge, x 63.52 um
     - the ring bridge in the south strip
   * - ``tck``
     - 40 ns
     - south edge, x 160.09 um
     - the TAP only

``clk`` climbs the centre channel as a trunk of four buffers to a root between the two middle rows
of partitions. The root drives a branch for each half of the die and a tap beside each row's pair
of partition clock pins, so every partition pin is three equal stages below the root. The top's
registers hang on a tree of their own, rooted beside the trunk root behind delay buffers that the
flow adds and sizes to meet the partitions' registers at the fast corner. In the routed top they
come 2.1 ps before the partitions' registers on average at the slow corner and 15.5 ps before at
the fast one (top run 32).

.. list-table::
   :header-rows: 1

   * - Clock figure at SS
     - Value
     - Run
   * - latency from the ``clk`` port, skew and port-register skew at the top
     - 556 ps, 27.5 ps, 16.2 ps
     - top run 32
   * - insertion inside a partition, skew and port-register skew
     - 217 ps, 23.5 ps, 8.9 ps
     - partition run 16
   * - ``clk`` at the registers of the chip's descriptor and verdict ports
     - mean 587.9 ps, all within 7.4 ps of it
     - top run 32, flat timing

The port budgets below count from the clock edge at a reference register of the top's own tree,
the one nearest the mean arrival, and not from the ``clk`` pin. At SS that edge comes about 594 ps
after the pin, so the chip must balance its clock to the block's registers rather than to the
block's clock pin.

Port budgets
------------

The block's constraints give the chip these budgets outside the die edge. Every input is driven
by a BUFx4 in timing, every output sees 5 fF (10 fF on ``ring_out_*``, ``tdo`` and ``tdo_en``),
the setup and hold uncertainty is 25 ps and 8 ps, and delays are derated by 5% each way.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``desc_*``
     - ``clk``
     - 375 ps / 0
     -
   * - ``verdict_*``
     - ``clk``
     -
     - 330 ps / 0
   * - ``ring_in_*``, ``ring_node_id``
     - ``ring_clk``
     - 5,000 ps / 0
     -
   * - ``ring_out_*``
     - ``ring_clk``
     -
     - 5,000 ps / 0
   * - ``tms``, ``tdi``
     - ``tck``
     - 20,000 ps / 0
     -
   * - ``tdo``, ``tdo_en``
     - ``tck``, falling edge
     -
     - 20,000 ps / 0
   * - ``scan_in*``, ``scan_en``, ``test_mode``
     - ``clk``
     - 20% of the period / 0
     -
   * - ``scan_out*``
     - ``clk``
     -
     - 20% of the period / 0
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - none
     - at most 833 ps of wire, no hold check
     -

The descriptor and verdict budgets stay at 375 ps and 330 ps in scan shift. Every output comes
from a register, and every input is sampled on the rising edge of its clock.

Resets
------

Each reset can be asserted and released alone, in any order. All three are asserted
asynchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Release
     - First transfer after release
   * - ``rst_n``
     - through a two-flop synchroniser and plain register stages of equal depth, so all eight
       partitions and the top's logic leave reset on one edge
     - the descriptor at the 6th rising ``clk`` edge after ``rst_n`` rises
   * - ``ring_rst_n``
     - through its own synchroniser and then one plain stage, except the ring output valid, which
       the synchroniser clears directly
     - the ring word at the 4th rising ``ring_clk`` edge after ``ring_rst_n`` rises
   * - ``trst_n``
     - at the TAP controller directly, with ``tms`` held high while it rises
     - the ``tms`` value at the first rising ``tck`` edge after ``trst_n`` rises

At power-up we expect all three to be asserted together. The ring answers ERROR to every request
for this node until the core has left reset and its ready flag has crossed into ``ring_clk``,
which takes at most four ring cycles, so the ring master may release ``ring_rst_n`` first and
retry. An MBIST start needs the core out of reset, because a start that meets a core reset is
dropped. In mission mode ``trst_n`` can be held low, which keeps the TAP in Test-Logic-Reset and
MBIST idle. With ``test_mode`` high, ``rst_n`` and ``ring_rst_n`` pass their synchronisers, so the
tester controls both resets directly.

Register ring and node number
-----------------------------

The block is one node of the chip's register ring. It takes a request whose ``NODE`` field (bits
61 to 56) equals ``ring_node_id`` and forwards every other word unchanged one ``ring_clk`` cycle
later. Its responses carry ``ring_node_id`` in the same field. ``ring_node_id`` is compared in
every ring cycle and timed as a ``ring_clk`` input, so it can be strapped to constants or driven
from a static register of the ring clock. Every node on one ring needs its own number. A change of
the number is safe only while ``ring_rst_n`` is asserted, since a request in flight would otherwise
be answered under the wrong number or not at all.

Test controls
-------------

``scan_en`` and ``test_mode`` are static in every mode and must be 0 in functional use. The
constraints hold them constant in each mode, so no path from them is timed, and they should change
only while the clocks are stopped.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional, MBIST
     - 0
     - 0
     - ``clk`` 833 ps, ``ring_clk`` 10 ns, ``tck`` 40 ns
   * - scan shift
     - 1
     - 1
     - ``clk`` and ``ring_clk`` as one 10 ns waveform
   * - scan capture
     - 0
     - 1
     - ``clk`` 833 ps, ``ring_clk`` 10 ns

The block has 68 scan chains on ``scan_in[67:0]`` and ``scan_out[67:0]``. Bits 8p to 8p+7 belong to
``u_pipe<p>`` and sit on its outer edge, 815 or 816 flops each, and bits 64 to 67 are the top's
own, 523 or 524 flops each, on the south edge (chain order of partition run 16 and top run 32). The
chip will usually not bring 68 chains to pins, so it needs its own scan access, a compressor or a
chain concatenation, designed to the 20% budgets above. Every ``scan_out`` is ANDed with ``scan_en``
inside the block and reads 0 in functional use. The scan and MBIST procedures are in the
Solvang-IRL production test.

TAP
---

The block has its own IEEE 1149.1 TAP controller with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0001``, selected in Test-Logic-Reset
     - 32 bits, ``32'h31C1_D001``
   * - ``MBIST_CTRL``
     - ``1000``
     - 2 bits
   * - ``MBIST_STATUS``
     - ``1001``
     - 66 bits
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit

The TAP has no boundary register and no EXTEST, SAMPLE or PRELOAD, so it cannot stand as the
chip's own compliant TAP. It can sit behind the chip's TAP in one of two ways:

- In series, with the chip's TDI path through ``tdi`` and ``tdo``. The chain's instruction register
  grows by 4 bits and the block adds 1 bit in BYPASS. ``tck``, ``tms`` and ``trst_n`` are shared.
- Behind a chip-level selector that drives the block's ``tms`` and ``trst_n`` only while the block
  is selected and holds it in Test-Logic-Reset otherwise.

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high in Shift-DR and
Shift-IR only, so ``tdo`` can feed the next device's ``tdi`` directly or a shared line through a
tristate enabled by ``tdo_en``. The manufacturer field of the IDCODE (bits 11 to 1) is 0, a code
that JEDEC assigns to no manufacturer, so the chip team has to decide whether the block's IDCODE may
be seen from the chip's pins.

Timing across the levels
------------------------

The top's sign-off timed the top against the partition's timing views (Liberty at SS, TT and FF
with the LEF abstract), in all four modes at all three corners. The views were written with
``scan_en`` and ``test_mode`` free, so they carry the arcs of the scan ports. The gate that holds
each partition ``scan_out`` at 0 while ``scan_en`` is low cannot be seen through a view, so the
top drops the setup check through ``u_pipe*/scan_out*`` in the modes where ``scan_en`` is 0 and
keeps hold. The four-state reset check asserts the fact this rests on, on the netlists of both
levels (run record "Production test checks on the netlists").

The flat run links both final netlists with their extractions, each partition copy reading the
partition's own, and times the functional mode at SS for setup and FF for hold. Shift, capture,
MBIST and the typical corner were timed on the views only.

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup at SS
     - Hold at FF
     - Run
   * - partition sign-off, worst over the modes
     - +29.9 ps
     - +16.3 ps
     - partition run 16
   * - top sign-off on the partition views, worst over the modes
     - +80.8 ps
     - +13.0 ps
     - top run 32
   * - flat, functional mode
     - +29.9 ps
     - +13.0 ps
     - top run 32
   * - port-register skew across both levels, furthest from the mean (limit 41.6 ps)
     - 12.6 ps
     - 17.8 ps
     - top run 32, flat timing

SRAM views
----------

The 64 SRAMs are the kit's fake memories, ``fakeregfile_128x64`` (two ports, six a partition) and
``fakeram7_64x28`` (one port, two a partition). They stand in for real memories of the same
size and pins, and every result that involves them is an estimate.

- Timing comes from one typical Liberty view, with a clock-to-output of 218 ps and a setup and
  hold of 50 ps that change with neither slew nor load. The constraints derate their delays by
  10% each way at every corner.
- The LEF gives the outline, the pins and M4 supply stripes, and blocks M1 to M4. Each has an
  empty cell in the GDS, so DRC does not see them and LVS takes them as black boxes at their LEF
  pins.
- Power and IR use the SRAM power that the sign-off configuration states, and no SRAM has a
  current map of its own.
- Simulation uses the testbench's behavioural models, which return the old word on a write cycle
  and can plant a stuck bit for the MBIST runs. No bit cell, retention, redundancy or timing
  failure is modelled.

A real memory of another size or pin layout changes the partition's floorplan, its timing and the
MBIST collars, so the partition has to be built again around it.

Spare cells and revision
------------------------

Both levels carry spare clusters for metal-only changes (Solvang-IRL plan, section Spare cells).
Each cluster holds 24 fixed RVT cells: two ``SDFHx1`` flops, four each of ``NAND2x1``,
``NOR2x1`` and ``INVx1``, two each of ``BUFx2``, ``AOI22x1``, ``OAI22x1`` and ``XOR2xp5``, and
one ``TIEHIx1`` and one ``TIELOx1`` whose nets ``spare_cNN_high`` and ``spare_cNN_low`` tie every
spare input of the cluster. Outputs are open. The flops' clock pins are leaves of the clock tree,
and their D, SE and SI are tied low, off the scan chains. Cells are named
``spare_cNN_KIND_I``, and the hand-off lists each one by cluster and kind with its place
(``irl_pipe/spares.txt`` and ``irl_top/spares.txt``).

Cluster boxes, lower left and upper right corner in um, from the final DEFs:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Boxes
   * - ``irl_pipe``
     - 16, ``c00`` to ``c15``
     - rows at y = 12.69, 39.15, 65.61 and 92.07, each 3.67 x 0.81 um, near x = 11, 38 to 46,
       65 and 92; every standard cell lies within 19.3 um of one
   * - ``irl_top``
     - 12, ``c00`` to ``c11``
     - ``c00`` to ``c05`` in the centre channel at x = 118.10 (y = 68.58, 125.28, 174.96,
       302.94, 352.62, 409.32), ``c06`` and ``c07`` in the aggregate band at (60.10, 238.95)
       and (176.09, 238.95), ``c08`` to ``c11`` in the south strip at y = 7.56
       (x = 28.08, 88.07, 146.99, 208.06)

A metal-only change takes a spare by removing its input pins from the tie nets and routing them,
and its output, to the logic that changes. Only the metal and via layers above the cells change.
The spare flops need no change to the clock tree.

Every spare is unused, at the points of partition run 9 and top run 24, and the hand-off's
``spares.txt`` of each level lists them.

The revision field of ``ID`` (bits 15 to 0) and the version field of IDCODE (bits 31 to 28) come
from one tie cell per bit, ``u_regs.u_revision.g_bit[i]`` and ``u_tap.u_revision.g_bit[i]``, in the
south strip. Each ``u_tie`` drives its bit, and the ``u_partner`` of the other value stands
against it in the same row with its output open. A new revision moves the bit's wire from one
cell's output to the other's. ``ID`` reads ``0x1C1D0003`` and IDCODE ``0x31C1D001``.

Open items
----------

The sign-off configuration lists no pending item, and both levels pass sign-off (partition run 16,
top run 32). Every figure that involves the SRAMs rests on their typical-only views and is an
estimate (section SRAM views).
