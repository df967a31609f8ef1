irl_pipe outline from the first placement
=========================================

The outline is (cell area + SRAM area) / 0.56 of the first placement, where the cell area counts the
standard cells after scan swap, port buffers and repair, and the taps. We placed the partition once
in a loose outline to measure it, sized the outline from that, and sized it again when the RTL grew.

Floorplan
---------

The four sketch SRAMs stand along the north edge in row order, each R0 with its pin field facing
west into its own lane, the last one flush with the east edge. Along the south edge each table's
profile SRAM (mirrored, pins east) and bucket SRAM (pins west) face one shared lane, the source
table at the west edge and the destination table flush with the east edge. Every SRAM has a 1 um
halo, and a 3 um soft blockage stands in front of each pin field. The descriptor, verdict and scan
pins take the west edge on M4 and M6, the aggregate, configuration, MBIST and test pins the part of
the east edge between the SRAMs, and ``clk`` the middle of the east edge.

.. image:: irl_pipe_placed.png

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL registers
     - Outline (um)
     - Utilization
     - WNS func (ps)
     - Hold (ps)
   * - first placement
     - 5,968
     - 118.8 x 116.64
     - 44.5%
     - +46.4
     - +1.7
   * - sized to 56%
     - 5,968
     - 106.272 x 103.68
     - 56.0%
     - +36.5
     - +0.4
   * - RTL grown
     - 6,357
     - 106.272 x 103.68
     - 58%
     - +21.2
     - +0.4
   * - sized again
     - 6,391
     - 108.0 x 105.84
     - 55.9%
     - +22.9
     - +0.4

Slacks are at SS with 5% derates, 25 ps setup uncertainty and ideal clocks. The capture and MBIST
modes give the same figures as the functional mode, and TNS was 0 in every run. Hold is at FF.

The first placement gave 6,172 um2 of cells, taps and SRAMs, so the core became 11,021 um2. The
RTL then gained the pipelined statistics counters (6,357 and later 6,391 registers), and the
placement of that RTL gave 6,375 um2, or 11,384 um2 of core. The outline of 108.0 x 105.84 um
(11,431 um2) keeps the width a whole number of sites and the height a multiple of 2.16 um, so that
rows and the SRAMs' M4 pins both lie on their grids. It gives lanes of 18.6 um in the north band and
20.7 um in the south band, over the 14 um that the plan asks.

Fix on the way
--------------

In the run sized to 56% the port buffers came out as HB delay cells (337 of them), since the delay
cells were freed for the whole flow. They are now freed for hold repair alone, which took WNS from
+31.1 to +36.5 ps.

Open
----

- The core fills the die, so the M1 and M2 rails of the outer rows reach 9 nm past the die edge. The
  router warns of it. A margin that keeps both grids needs 2.16 um a side, which we did not spend.
- The outline follows the RTL of these runs. It has to be derived again at RTL freeze.
- No detailed route was run, so there is no DRC count.
