irl_pipe detailed route
=======================

The partition was routed from the clock tree database (108.0 x 105.84 um, 6,391 registers, 57%
utilization after the tree and hold repair) on M2 to M6. Each run repaired setup and hold on global
routes, routed in detail and was then timed on extracted wires. The global route ended with no
overflow in every run. Its tightest place is the south lane beside the source table's bucket SRAM::

  [INFO GRT-9011] Tightest area (41.0, 0.0) (43.3, 2.3) um: 117% of what detailed routing can fill; 1.9% of the die is above 100%.

SRAM pin fields
---------------

The first detailed route did not close. It stopped with 1,486 markers, and OpenROAD's checker found
1,811 on the same DEF. All but a few lay in the pin fields of four of the six 128x64 SRAMs, those of
sketch rows 0 to 2 and of the source table's bucket SRAM::

  Violations left: 627 Metal Spacing on M4, 269 Short on M4, 178 Lef58EolKeepOut on M4, 164 Lef58EolKeepOut on M5, ...
  violation type: Short
          srcs: net:VDD net:_06979_
          bbox = (35.3280, 10.4630) - (35.3530, 10.4650) on Layer M4

The SRAM's M4 pins are 24 nm long at its edge, and its own VDD and VSS stripes start 48 nm inside
it, in the gap that its M4 obstruction leaves. The four SRAMs in question stand on the 48 nm grid,
so an M5 track runs right over their pin column. The router then entered each pin through a via
from M5 and padded the M4 landing into the supply stripe beside it. The sketch row 3 and destination
table SRAMs are flush with the east edge, off that grid, and the router entered their pins on M4
from the lane. They were clean.

We block M5 over a 0.1 um column at the pin edge of every SRAM during the detailed route and remove
the blockage after it, so that every pin is entered on M4. The second route left one marker, a
width table fault on the clock pin::

  violation type: Width Table
          srcs: net:clk
          bbox = (107.9520, 52.8840) - (108.0000, 52.9320) on Layer M4

The floorplan places ``clk`` as a 48 nm square on M4, and 48 nm is not among the widths of M4's
width table. ``route.tcl`` now cuts that pin to the 24 nm of a track wire on the same track, before
the global route. The third route closed with no marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - OpenROAD's checker
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - pin columns open
     - 1,486
     - 1,811
     - not timed (extraction refused 319 shorts)
     - not timed
   * - M5 blocked over the pin columns
     - 1
     - routing check passed
     - not timed
     - not timed
   * - clock pin cut to one track
     - 0
     - routing check passed
     - +12.5
     - +9.9

Slacks are those of the router's extraction, with scan enable and test mode left free, so that the
shift paths are timed at the functional period. They rest on typical-only SRAM views and are
estimates.

ECO stage
---------

The ECO stage times the routed database on extracted wires and repairs only what misses its margin
(0 ps setup, 10 ps hold). On the third route it found hold at +9.9 ps, just under the margin. The
hold repair then also pads endpoints that meet the margin narrowly, and it added 355 delay cells, 318
of them in front of scan inputs, which took hold to +14.1 ps. The stage destroyed the wires of the
710 nets on new or moved cells and routed them again, with no marker left. A database that meets
both margins passes through the stage unchanged.

.. image:: irl_pipe_routed.png

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Final
   * - router markers
     - 0
   * - wire length
     - 162,568 um (M2 33,639, M3 60,060, M4 37,913, M5 18,248, M6 12,709)
   * - vias
     - 285,584
   * - placed cells (no taps or fill)
     - 29,938
   * - utilization (cells, taps and SRAMs)
     - 57.1%
   * - scan chains
     - 8 chains of 798 and 799 flops, traced from port to port in the final database

Not checked here
----------------

- ASAP7 has no antenna rules, so the antenna repair and check find nothing by construction.
- The SRAMs are black boxes in the GDS, so nothing inside them is checked.
