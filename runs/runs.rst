Runs
====

Every run of the partition ``irl_pipe`` that decided something. Slacks are in ps at SS (setup) and
FF (hold) with 5% derates, 10% on the SRAMs and 25 ps setup uncertainty, in the functional mode.
The capture and MBIST modes gave the same figures in every run. Runs that reached the tree give the
slack after setup and hold repair. No run has been detail-routed yet, so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Core (um2), utilization
   * - first placement, RTL of 5,968 registers
     - ``irl_pipe_outline.rst``
     - placement
     - +46.4
     - 0
     - +1.7
     - not routed
     - not run
     - 13,857, 44.5%
   * - outline sized to 56%
     - ``irl_pipe_outline.rst``
     - placement
     - +36.5
     - 0
     - +0.4
     - not routed
     - not run
     - 11,018, 56.0%
   * - SRAM clocks on leaf driver nets (A)
     - ``irl_pipe_sram_clock.rst``
     - trial tree
     - +10.3
     - 0
     - +0.1
     - not read
     - not run
     - 11,018, 57%
   * - SRAM clock buffer beside the pins (B)
     - ``irl_pipe_sram_clock.rst``
     - trial tree
     - +4.7
     - 0
     - +7.5
     - not read
     - not run
     - 11,018, 57%
   * - SRAM clock buffer beside the tap (C)
     - ``irl_pipe_sram_clock.rst``
     - trial tree
     - -14.9
     - -133.8
     - +6.6
     - not read
     - not run
     - 11,018, 57%
   * - as C with BUFx24 (D)
     - ``irl_pipe_sram_clock.rst``
     - trial tree
     - +3.8
     - 0
     - +6.5
     - not read
     - not run
     - 11,018, 57%
   * - RTL of 6,357 registers
     - ``irl_pipe_outline.rst``
     - trial tree
     - +1.5
     - 0
     - +10.1
     - 0
     - not run
     - 11,018, 59%
   * - outline sized again, RTL of 6,391 registers
     - ``irl_pipe_outline.rst``
     - trial tree
     - +16.9
     - 0
     - +10.3
     - 0
     - not run
     - 11,431, 57%
   * - current RTL (26,672 cells)
     - ``irl_pipe_trial_tree.rst``
     - trial tree
     - +1.5
     - 0
     - +4.9
     - 0
     - not run
     - 11,431, 57%
   * - top: grid alone, static IR at 400 mW (VDD 1.12%, VSS 0.70%)
     - ``irl_top_ir_grid.rst``
     - power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - die 111,315
   * - top 1: south units fenced into the south strip
     - ``irl_top_place.rst``
     - placement
     - +43.9
     - 0
     - +17.1
     - 107,181
     - not run
     - die 104,788
   * - top 2: registers at one partition pin left free
     - ``irl_top_place.rst``
     - placement
     - +6.8
     - 0
     - +22.7
     - 68,956
     - not run
     - die 104,788
   * - top 3: south strip in thirds
     - ``irl_top_place.rst``
     - placement
     - -81.8
     - -3,602
     - +29.6
     - 81,658
     - not run
     - die 104,788
   * - top 4: partition abstract
     - ``irl_top_place.rst``
     - placement
     - -47.4
     - -1,248
     - +20.9
     - 61,373
     - not run
     - die 111,315
   * - top 5: aggregate configuration with the aggregate
     - ``irl_top_place.rst``
     - placement
     - +30.8
     - 0
     - +18.8
     - 53,595
     - not run
     - die 111,315
   * - top 6: as 5, current top RTL
     - ``irl_top_place.rst``
     - placement, trial route at one edge
     - +29.3
     - 0
     - +20.3
     - 57,240
     - 8 (partition clk pins)
     - die 111,315, rows 11.7%

Runs A to D and the last run were timed after the tree with global-route parasitics, the two runs
between them with placement estimates. The worst path of the last run is the ``agg_grant`` input,
and its worst path between registers has +11.2 ps. Synthesis of the current RTL is recorded in
``irl_pipe_synthesis.rst``.

The top's rows (``irl_top``) are timed at placement with placement estimates, before the clock tree,
each mode in its own session, and the capture and MBIST modes gave the functional figures. Their overflow is the total of a
global route that did not close, and their DRC count is that of a detailed route of the nets at one
partition's outer edge.
