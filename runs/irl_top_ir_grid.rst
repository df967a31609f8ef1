irl_top power grid alone, static IR
===================================

This is the static IR run of the top grid that the Solvang-IRL design review (IR share of the top)
asks for before the top is placed. It decided the bump lattice and confirmed the strap plan of the
Solvang-IRL plan (section IR drop).

Grid
----

The top draws no M5 or M6 straps, because over a partition those layers are its own and in the
channels they carry the wiring to the partition pins. The top rows' M1 and M2 rails join M7 through
stacked vias.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch a net (um)
     - Joined to
   * - M7
     - vertical
     - 0.288
     - 4.8
     - rails below, each partition's M6 pins (V6 cut pitch 0.34 x 0.08 um)
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - M7
   * - M9
     - vertical
     - 2.0
     - 6.0
     - M8 (V8 cut pitch 0.114 um)

The M7 pitch puts a strap of each net into every 8 um channel. M8 and M9 are at their 2.0 um maximum
width, and 2.0 um straps of 1.8 um run or more need 1.0 um of space, so 6.0 um a net is as dense as
the layers go.

Bumps
-----

Bump sites lie on a 25 um grid centred on the die. VDD takes the sites of even column and odd row,
VSS those of odd column and even row, so each net has a 50 um square lattice and the two are half a
pitch apart each way. A bump is kept when its 16 um pad lies wholly on the die. Each pad feeds every
M9 strap of its net under it, at points 2 um apart. ``make top-bumps-update`` writes the points into
``flow/irl_top/bumps.toml`` for sign-off's ``power.sources``, and the build fails when the grid has
moved away from that file.

Load and method
---------------

The load is 1.25 x (160 mW of SRAM + 160 mW of logic) = 400 mW, spread evenly over the die. Each
partition draws its area's share at its own M6 pins, and an array of DECAPx10 placeholders, one
every 2.376 um along every top row, draws the rest. The supply is the typical corner's 0.7 V, which
sign-off takes for power. M1 to M7 have the platform's resistances, and M8 and M9 the extraction
rules' 8.4 and 8.9 Ohm/um at minimum width (0.34 and 0.36 Ohm a square). Each net is solved with
analyze_power_grid, fed only at its bump points (``make top-ir``, report in
``build/irl_top/ir_grid/ir_grid.rpt``).

Results
-------

The first two rows ran on a stand-in partition of 105 x 100 um with M6 supply pins every 5.4 um,
before the partition's abstract existed (die 234.0 x 439.8 um). The others ran on the abstract of
the 108.0 x 105.84 um partition (die 240.0 x 463.9 um).

.. list-table::
   :header-rows: 1

   * - Case
     - Bumps VDD / VSS
     - VDD drop
     - VSS drop
   * - lattice corners to VDD (even column, even row)
     - 45 / 32
     - 2.61 mV, 0.37%
     - 7.61 mV, 1.09%
   * - lattice corners to neither net
     - 40 / 36
     - 5.82 mV, 0.83%
     - 5.27 mV, 0.75%
   * - as above, partition abstract
     - 40 / 36
     - 7.84 mV, 1.12%
     - 4.93 mV, 0.70%
   * - as above, M8 and M9 at sign-off's 0.40 Ohm a square
     - 40 / 36
     - 8.51 mV, 1.22%
     - 5.44 mV, 0.78%
   * - as above, partitions at their SRAMs and cell share (48.6 mW each)
     - 40 / 36
     - 6.73 mV, 0.96%
     - 4.01 mV, 0.57%

With the lattice's corner sites on VDD, the VSS bumps nearest a die corner stood 61 um from it and
VSS dropped 1.09% there. Leaving the corner sites empty costs VDD five bumps and gives VSS four, and
brings both nets' nearest bump to a corner within about 48 um, so the worse net fell from 1.09% to
0.83%. We kept that lattice.

On the partition abstract the worst points are the corner rows of the top (VDD at the south-west
corner, VSS at the north-east). At the partition pins the worst drops are 6.14 mV (0.88%, u_pipe0)
on VDD and 4.20 mV (0.60%, u_pipe4) on VSS. The top's share is 2.0% at the flood's power, which is
2.5% at 1.25 times that power. The worst case here, 1.22%, leaves half of it.

Not checked
-----------

- The partitions' own drop, which has its own 0.4% and comes on top.
- Sign-off's IR check, which needs the workload's power on the routed top. It reads the bump points
  only once ``signoff/irl_top.toml`` includes ``flow/irl_top/bumps.toml``.
- The DRC of the grid's vias. The cut pitches follow the kit notes and are first judged at sign-off.
- Current density, for which the kit gives no limit.