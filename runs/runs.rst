Runs
====

Every run of the partition ``irl_pipe`` that decided something. Slacks are in ps at SS (setup) and
FF (hold) with 5% derates, 10% on the SRAMs and 25 ps setup uncertainty, in the functional mode.
The capture and MBIST modes gave the same figures in every run. Runs that reached the tree give the
slack after setup and hold repair. Routed runs give the slack on extracted wires and the router's own
marker count.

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
     - "irl_pipe outline from the first placement"
     - placement
     - +46.4
     - 0
     - +1.7
     - not routed
     - not run
     - 13,857, 44.5%
   * - outline sized to 56%
     - "irl_pipe outline from the first placement"
     - placement
     - +36.5
     - 0
     - +0.4
     - not routed
     - not run
     - 11,018, 56.0%
   * - SRAM clocks on leaf driver nets (A)
     - "irl_pipe SRAM clock taps"
     - trial tree
     - +10.3
     - 0
     - +0.1
     - not read
     - not run
     - 11,018, 57%
   * - SRAM clock buffer beside the pins (B)
     - "irl_pipe SRAM clock taps"
     - trial tree
     - +4.7
     - 0
     - +7.5
     - not read
     - not run
     - 11,018, 57%
   * - SRAM clock buffer beside the tap (C)
     - "irl_pipe SRAM clock taps"
     - trial tree
     - -14.9
     - -133.8
     - +6.6
     - not read
     - not run
     - 11,018, 57%
   * - as C with BUFx24 (D)
     - "irl_pipe SRAM clock taps"
     - trial tree
     - +3.8
     - 0
     - +6.5
     - not read
     - not run
     - 11,018, 57%
   * - RTL of 6,357 registers
     - "irl_pipe outline from the first placement"
     - trial tree
     - +1.5
     - 0
     - +10.1
     - 0
     - not run
     - 11,018, 59%
   * - outline sized again, RTL of 6,391 registers
     - "irl_pipe outline from the first placement"
     - trial tree
     - +16.9
     - 0
     - +10.3
     - 0
     - not run
     - 11,431, 57%
   * - current RTL (26,672 cells)
     - "irl_pipe trial clock tree and size projection"
     - trial tree
     - +1.5
     - 0
     - +4.9
     - 0
     - not run
     - 11,431, 57%
   * - route 1: SRAM pin columns open
     - "irl_pipe detailed route"
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 1,486
     - 11,431, 57%
   * - route 2: M5 blocked over the SRAM pin columns
     - "irl_pipe detailed route"
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 1 (clock pin)
     - 11,431, 57%
   * - route 3: clock pin cut to one track, ECO
     - "irl_pipe detailed route"
     - GDS
     - +12.5
     - 0
     - +14.1
     - 0
     - 0
     - 11,431, 57.1%
   * - route 3 in sign-off (IR drop 0.435%, over 0.4%)
     - "irl_pipe sign-off of the routed partition"
     - sign-off
     - +26.7
     - 0
     - +14.0
     - 0
     - 0
     - 11,431, 57.1%
   * - SRAM grid M5 at 0.54 um, outside the repository (IR drop 0.279%)
     - "irl_pipe sign-off of the routed partition"
     - GDS
     - +14.1
     - 0
     - +14.3
     - 0
     - 0
     - 11,431, 57%
   * - rebuild with free test inputs in the views, fourth whole sign-off (IR drop 0.279%)
     - "irl_pipe sign-off of the routed partition"
     - sign-off
     - +12.7
     - 0
     - +10.8
     - 0
     - 0
     - 11,431, 56.8%
   * - run 7: final timing by corner, ECO setup judged with scan enable held (timing, layout and logic groups)
     - "Flow timing against sign-off"
     - sign-off
     - +12.8
     - 0
     - +10.8
     - 0
     - 0
     - 11,431, 56.8%
   * - run 8: OpenROAD extraction for the ECO, final timing and views; whole sign-off
     - "Flow timing against sign-off"
     - sign-off
     - +12.8
     - 0
     - +10.8
     - 0
     - 0
     - 11,431, 56.8%; OPEN on mutants alone
   * - run 9: 16 spare clusters fixed in the floorplan, XOR spares of ``XOR2xp5``; whole sign-off
       (IR drop 0.384%, mutants 25 of 30)
     - "Release 1.1"
     - sign-off
     - +17.3
     - 0
     - +13.4
     - 0
     - 0
     - 11,431, 57.4%; OPEN on mutants alone
   * - ECO run 1: release 1.2 monitor mode on run 9's layout in metal alone, 33 spares wired;
       whole sign-off of ``irl_pipe_eco.toml`` (IR drop 0.384%, mutants 25 of 30)
     - "Release 1.2 change in metal"
     - sign-off
     - +17.3
     - 0
     - +13.4
     - 0
     - 0
     - 11,431; FAIL on mutants alone, which the new configuration had no pending row for yet
   * - run 10: release 2.0 RTL (monitor mode, revision 3) on release 1.1's flow; the pin placer
       moved 284 of 292 pins against release 1.1
     - "Release 2.0"
     - final timing
     - +16.9
     - 0
     - +10.2
     - 0
     - 0
     - 11,431
   * - run 11: every signal pin from release 1.1's table; route hold +7.9, so the ECO added hold
       cells, and one at an SRAM pin left 3 markers, cleared by blocking the pin columns on M5
       in the ECO as in the route stage
     - "Release 2.0"
     - final timing
     - +15.0
     - 0
     - +14.1
     - 0
     - 0
     - 11,431
   * - run 12: M5 straps at 1.08 um; whole sign-off (IR drop 0.274% VDD, 0.279% VSS, goal 0.36%;
       mutants 25 of 30)
     - "Partition drop, release 2.0", "Release 2.0"
     - sign-off
     - +23.0
     - 0
     - +14.2
     - 0
     - 0
     - 11,431, 57.7%; OPEN on mutants alone
   * - run 13: release 2.1, 48 RTL age gates and 45 inferred gates, flow margins 20 ps setup and
       15 ps hold; whole sign-off with power over the flood's window (79.20 mW, goal 81.42;
       78.94 mW at rest; IR 0.279%; mutants 29 of 30, control 16 of 20)
     - "Release 2.1"
     - sign-off
     - +33.7
     - 0
     - +16.3
     - 0
     - 0
     - 11,431, 57.4%; every check passes but the pending row of mutants, which no longer fails
   * - run 14: the four mends of release 2.3 (128 BURST registers, 4 tick registers), 28,267 cells
       at synthesis; whole sign-off passes but the record (cell area, cells, wire length)
     - "Release 2.3"
     - final
     - +34.7
     - 0
     - +16.0
     - 0
     - 0
     - 11,431, 60.1%; placed at 58.8%, over the floorplan rules' 56 +- 2%
   * - run 15: the sketch's written age folded into each word's increment, 26,340 cells; the ECO's
       hold repair puts a hold cell on a class level's D pin
     - "Release 2.3"
     - final
     - +11.8
     - 0
     - +16.3
     - 0
     - 0
     - 11,431; placed at 56.5%
   * - run 16: the ECO's hold repair keeps the 20 ps setup margin; whole sign-off
     - "Release 2.3"
     - sign-off
     - +29.9
     - 0
     - +16.3
     - 0
     - 0
     - 11,431, 58.3%; release 2.3's layout
   * - top: grid alone, static IR at 400 mW (VDD 1.12%, VSS 0.70%)
     - "irl_top power grid alone, static IR"
     - power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - die 111,315
   * - top 1: south units fenced into the south strip
     - "irl_top floorplan and placement"
     - placement
     - +43.9
     - 0
     - +17.1
     - 107,181
     - not run
     - die 104,788
   * - top 2: registers at one partition pin left free
     - "irl_top floorplan and placement"
     - placement
     - +6.8
     - 0
     - +22.7
     - 68,956
     - not run
     - die 104,788
   * - top 3: south strip in thirds
     - "irl_top floorplan and placement"
     - placement
     - -81.8
     - -3,602
     - +29.6
     - 81,658
     - not run
     - die 104,788
   * - top 4: partition abstract
     - "irl_top floorplan and placement"
     - placement
     - -47.4
     - -1,248
     - +20.9
     - 61,373
     - not run
     - die 111,315
   * - top 5: aggregate configuration with the aggregate
     - "irl_top floorplan and placement"
     - placement
     - +30.8
     - 0
     - +18.8
     - 53,595
     - not run
     - die 111,315
   * - top 6: as 5, current top RTL
     - "irl_top floorplan and placement"
     - placement, trial route at one edge
     - +29.3
     - 0
     - +20.3
     - 57,240
     - 8 (partition clk pins)
     - die 111,315, rows 11.7%
   * - top 7: shared configuration bus, row stages
     - "irl_top congestion: shared configuration bus and the aggregate crossing"
     - placement
     - not read
     - not read
     - not read
     - 68,957
     - not run
     - die 111,315
   * - top 8: aggregate at the channel crossing, with its gates
     - "irl_top congestion: shared configuration bus and the aggregate crossing"
     - placement
     - +27.1
     - 0
     - +16.4
     - 40
     - not run
     - die 111,315
   * - top 10: partition views read by every stage
     - "irl_top congestion: shared configuration bus and the aggregate crossing"
     - placement
     - -24.2
     - -101.7
     - +12.1
     - 1,138
     - not run
     - die 111,315
   * - top 14: scan enable clusters, repair cells in fences, 120 um crossing
     - "irl_top congestion: shared configuration bus and the aggregate crossing"
     - placement
     - +27.9
     - 0
     - +14.3
     - 0
     - 0 (partition outer edge)
     - die 111,315
   * - top 15: enable clusters by tile, lockup latch ahead of the ring flops
     - "irl_top congestion: shared configuration bus and the aggregate crossing"
     - placement
     - +55.6
     - 0
     - +10.1
     - 5
     - 0 (partition outer edge)
     - die 111,315
   * - top 15: clock tree, route, ECO, fill
     - "irl_top from placement to GDS"
     - GDS
     - 0.0
     - 0
     - +7.0
     - 0
     - 0
     - die 111,315, rows 85.5% with macros
   * - sign-off of top 15, timing and layout groups
     - "irl_top from placement to GDS"
     - sign-off
     - 0
     - 0
     - +4.7
     - 0
     - 0
     - die 111,315, cells 2,077 um2
   * - top 16: partition views of 09:10, south pin buffers fenced, to GDS
     - "irl_top from placement to GDS"
     - GDS
     - +11.8
     - 0
     - +6.5
     - 0
     - 0
     - die 111,315, rows 85.4% with macros
   * - whole sign-off of top 16
     - "irl_top from placement to GDS"
     - sign-off
     - see record
     - 0
     - see record
     - 0
     - 0
     - die 111,315
   * - top 17: partition views with scan enable and test mode free, setup exception at the gated chain ends
     - "irl_top on partition views with free test inputs"
     - GDS
     - +6.6
     - 0
     - +7.3
     - 0
     - 0
     - die 111,315
   * - whole sign-off of top 17
     - "irl_top on partition views with free test inputs"
     - sign-off
     - 0 (latch borrowing)
     - 0
     - +9.2
     - 0
     - 0
     - die 111,315; OPEN on levels alone
   * - top 18: both levels rebuilt from committed files at eight threads
     - "make signoff from committed files"
     - GDS
     - +20.8
     - 0
     - +6.1
     - 0
     - 0
     - die 111,315
   * - whole sign-off of top 18
     - "make signoff from committed files"
     - sign-off
     - +18.4
     - 0
     - +6.4
     - 0
     - 0
     - die 111,315; OPEN on levels alone
   * - top 19: final timing by corner, ECO takes hold cells off setup misses (timing, layout and logic groups)
     - "Flow timing against sign-off"
     - sign-off
     - 0.0
     - 0
     - +9.5
     - 0
     - not run
     - die 111,315
   * - top 20: tree allowance -10 ps, ECO hold margin 2 ps (timing, layout and logic groups)
     - "Flow timing against sign-off"
     - sign-off
     - +12.5
     - 0
     - -3.9
     - 0
     - not run
     - die 111,315; hold missed at ``scan_lockup_0_0``
   * - top 21: OpenROAD extraction, tree allowance -10 ps
     - "irl_top cell growth by net class"
     - GDS
     - 0.0
     - 0
     - +8.2
     - 0
     - 0
     - die 111,315; 2,760 hold cells
   * - top 22: tree allowance -20 ps
     - "Flow timing against sign-off"
     - GDS
     - 0.0
     - 0
     - +1.6
     - 0
     - 0
     - die 111,315; flat hold -1.3
   * - top 23: ECO hold margin 5 ps, whole sign-off
     - "Flow timing against sign-off"
     - sign-off
     - 0.0
     - 0
     - +9.1
     - 0
     - 0
     - die 111,315; OPEN on levels alone
   * - top 24: 12 spare clusters, revision tie pairs, delay cells on scan inputs whose hold is
       short in flat timing; whole sign-off (flat FF hold +5.7)
     - "Release 1.1"
     - sign-off
     - 0.0
     - 0
     - +10.2
     - 0
     - 0
     - die 111,315; OPEN on levels alone
   * - top ECO run 1: release 1.2 revision moved in metal on top 24's layout, with the changed
       partition's views and GDS; whole sign-off of ``irl_top_eco.toml`` (flat FF hold +5.7)
     - "Release 1.2 change in metal"
     - sign-off
     - 0.0
     - 0
     - +10.2
     - 0
     - 0
     - die 111,315; FAIL on levels alone, which found no run of the changed partition until its
       report was named in the configuration
   * - top 25: release 2.0 on partition run 10, the pin placer moving the top's pins with the
       partition's; flat FF hold -7.4 ps at ``scan_lockup_0_0`` and the descriptor inputs
     - "Release 2.0"
     - final timing
     - +14.5
     - 0
     - +7.4
     - 0
     - 0
     - die 111,315
   * - top 26: every pin from release 1.1's table, on partition run 11 (flat +15.0 ps setup,
       +3.8 ps hold)
     - "Release 2.0"
     - final timing
     - 0.0
     - 0
     - +10.1
     - 0
     - 0
     - die 111,315
   * - top 27: on partition run 12, 8 ps off the scan inputs' hold in the ECO; whole sign-off
       (flat +10.4 ps setup, +9.7 ps hold; IR 0.809% VDD, 1.137% VSS with the partition's own
       83.5 mW; power 674.4 mW)
     - "Release 2.0"
     - sign-off
     - 0.0
     - 0
     - +9.7
     - 0
     - 0
     - die 111,315; OPEN on levels alone; ``scan_lockup_0_0`` borrows 23.4 ps, next path
       +10.4 ps
   * - top 28: on partition run 13, hold repair without padding, tree balanced at FF against the
       partition's views; sign-off without bench, coverage, mutants and drc (flat +5.5 ps setup at
       ``scan_lockup_0_0``, +5.7 ps hold; power 639.6 mW at the flood, IR 1.078%)
     - "Release 2.1"
     - sign-off
     - 0.0
     - 0
     - +12.9
     - 0
     - 0
     - die 111,315; 24 checks pass, goals wait for the bench's figures
   * - top 29: trial on partition run 13, setup from ``scan_in`` false in the core-clock modes,
       the tree placed where the worst hold into and out of the partitions is equal (top
       registers 83 ps before the partitions' at SS); flat setup -20.0 ps at the descriptor ports
     - "Release 2.2"
     - final
     - +42.3
     - 0
     - +12.9
     - 0
     - 0
     - die 111,315; not kept
   * - top 30: on partition run 13, the tree balanced to the partitions' mean register arrival
       from their insertion tables, hold cells off paths under the ECO's 45 ps margin (flat
       +27.6 ps setup, +13.0 ps hold; port-register skew 24.4 ps); sign-off of design, bench,
       size, placement, routing, power and timing
     - "Release 2.2"
     - sign-off
     - +59.9
     - 0
     - +13.0
     - 0
     - 0
     - die 111,315; release 2.2's layout
   * - top 31: on partition run 14 (flat +34.7 ps setup, +13.1 ps hold)
     - "Release 2.3"
     - final
     - +62.0
     - 0
     - +13.0
     - 0
     - 0
     - die 111,315
   * - top 32: on partition run 16 (flat +29.9 ps setup, +13.0 ps hold); whole sign-off
     - "Release 2.3"
     - sign-off
     - +80.8
     - 0
     - +13.0
     - 0
     - 0
     - die 111,315; release 2.3's layout

Runs A to D and the run of the current RTL were timed after the tree with global-route
parasitics, the two runs between them with placement estimates. The worst path of the run of the
current RTL is the ``agg_grant`` input, and its worst path between registers has +11.2 ps.
Synthesis of the current RTL is recorded in the run record "irl_pipe synthesis".

The routed runs are timed on the router's extraction with scan enable and test mode free, and the
sign-off row gives sign-off's own slacks, the worst over the modes at SS and FF. From partition run 8
and top 21 on, routed runs give the flow's final timing on OpenROAD's extraction, one corner a
session with the modes held, which equals sign-off's (run record "Flow timing against sign-off").

The top's placement rows (``irl_top``) are timed with placement estimates, before the clock tree,
each mode in its own session, and the capture and MBIST modes gave the functional figures. Their
overflow is the total of the global route after placement, and their DRC count is that of a detailed
route of the nets at one partition's outer edge. Top rows before top 10 were timed without the
partition's Liberty view and leave out every path at a partition pin. The routed top row is timed
on the router's extraction, and the top's sign-off row gives sign-off's own slacks.

The clean-checkout ``make signoff`` is recorded in the run record "make signoff from committed files".

Work on the release 2.3 layouts after the release, with no new layout, is in the run records
"Ring requests across a core reset", "Ring writes across a core reset", "Power at rest, release
2.3 layouts" and "irl_top mutant survivor 94", and in the run record "Read-back of the hand-off
views".
