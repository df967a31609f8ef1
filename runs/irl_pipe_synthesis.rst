irl_pipe synthesis
==================

The partition was synthesized at the slow corner (SS, 0.63 V, 100 C) against the functional
constraints, with every register kept under its RTL name and polarity and DFFHQx4 barred, so that
every flop has a scan twin. RVT is the default flavor, and LVT and SLVT are taken only where a path
needs them. ``make synth`` repeats it and writes the reports into ``build/irl_pipe/synth``.

Cells by kind
-------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - flip-flops (DFFHQN)
     - 6,391
     - 1,863.6
   * - logic gates
     - 13,599
     - 1,577.4
   * - full and half adders
     - 826
     - 165.9
   * - inverters
     - 5,838
     - 258.2
   * - buffers
     - 8
     - 0.6
   * - tie cells
     - 2
     - 0.1
   * - standard cells in all
     - 26,664
     - 3,865.8
   * - SRAMs
     - 8
     - 1,801.6

Most inverters follow a flop, since the kit's flops have an inverted output only. By flavor the
standard cells are 89.4% RVT, 6.2% LVT and 4.4% SLVT, well under the specification's 32% for SLVT.

We expected 23,700 cells and 4,000 um2 from the plan's unit table. The count is 12% over it and the
area 3% under it, because the registers are many and small.

One sketch row, measured by synthesizing the same RTL with three rows, costs 2,853 standard cells
and one SRAM at this stage.

Timing at SS
------------

With ideal clocks and wires by fan-out, the worst path misses by 39.4 ps (total negative slack
1,380 ps). It is the class bucket level loop::

  Endpoint u_class_buckets.level_q[7][11]$_SDFF_PP0_/D, slack -39.3927
  Startpoint u_class_buckets.level_q[7][0]$_SDFF_PP0_/CLK, rising edge of clk

The loop has 20 cell levels, two more than the plan's budget of about 18 gate levels a cycle. This
timing has no placement and no repair, and after placement every path meets (see
the run record "irl_pipe outline from the first placement"). The equivalence check of this netlist against the RTL passed.
