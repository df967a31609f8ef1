irl_pipe SRAM clock taps
========================

The SRAMs' clock pins are taken off the clock net before the tree is built and joined to the register
tree afterwards, so that they arrive about 50 ps before the registers that drive their inputs. The
SRAM views ask 50 ps of hold at every corner, and that lead covers most of it without delay cells on
the SRAM inputs. The question was where on the tree to join them. A clock pin of either SRAM loads
25 fF, as much as 25 register clock pins, and the tree at SS has four stages of about 50 to 60 ps
each (latency 213 to 218 ps before the SRAMs are joined).

All four variants ran on the 106.272 x 103.68 um outline with the RTL of 5,968 registers, through the
tree, setup and hold repair and a global route. Lead is the mean clock arrival at the registers that
drive an SRAM's inputs, less the arrival at its clock pin, at SS.

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ps)
     - Hold (ps)
     - Hold cells
     - Lead (ps)
   * - A: pins on the input net of the nearest leaf buffer, its driver upsized to BUFx24
     - +10.3
     - +0.1
     - 683
     - -3 to 49, mean 28
   * - B: a BUFx12f beside the pins, fed two stages above the registers
     - +4.7
     - +7.5
     - 409
     - 3 to 57, mean 30
   * - C: as B, with the buffer beside the tap's driver
     - -14.9
     - +6.6
     - 509
     - 6 to 53, mean 24
   * - D: as C, with a BUFx24
     - +3.8
     - +6.5
     - 630
     - mean 19

In A the SRAM pins and their long wires hung on the leaf drivers' nets, and the registers behind
those nets came up to 40 ps later than the rest (setup skew of 142 ps in the skew report), which cost
both setup and hold. In C and D the long wire moved to the SRAM buffer's output, and the lead fell.
B keeps the register tree as built, since its nets see only one buffer input, and it needed the
fewest hold cells, so ``cts.tcl`` does B.

On the final outline and RTL (108.0 x 105.84 um, 6,391 registers) B gives these leads::

  pin                                              registers   arrival      sram      lead
  g_row[0].u_sketch_row.u_sram.u_macro/rclk               90     241.1     198.1      42.9
  g_row[3].u_sketch_row.u_sram.u_macro/rclk               90     251.6     216.7      34.9
  u_destination_table.u_bucket_sram.u_macro/rclk          90     237.7     191.1      46.6
  u_source_table.u_profile_sram.u_macro/clk               61     243.8     189.8      54.0

The leads run from 33 to 58 ps, with a mean of 41 ps, and hold repair added 326 delay cells in all.

Open
----

- The lead is not set to a number. A sketch SRAM in the north band, far from its tap, gets about
  35 ps. Finer control would need the tree builder to offset single sinks, which our flow does not
  use.
- The leads are at SS with global-route parasitics and typical-only SRAM views, so they are
  estimates. Hold at FF after routing is not checked yet.
