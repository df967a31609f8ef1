Solvang-IRL design review
=========================

The plan was reviewed against the requirements by working concrete cases through it.
Each row gives the failing case, its severity, the fix taken into the plan and the
interface, and the testbench run (``+test=NAME``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Sketch bypass against decay. A word at age 1 is hit on lane 0 and, one cycle
       later, on lane 1. With a bypass that matched word and lane, the second access
       misses the first one's decayed word and either loses the decay or the first
       increment.
     - high
     - Every access writes the whole word. The bypass holds three whole words, matched
       on the word address alone, youngest first. A bypassed word takes its age from
       the bypass, and a tick on the write edge leaves age 1.
     - ``sketch``: sets of three keys on one word in every row, on the same and on other
       lanes, sent at random gaps with a decay tick every fourth edge and then at every
       edge, against the reference model; a flood with a short decay period; counters
       driven to saturation.
   * - Bucket collisions. Two keys on one row with different tags: if a mismatch starts
       a full bucket, alternating keys get a fresh burst each time; with the tag
       compared on stale data, a second key within five cycles sees a hit that an
       in-flight write has replaced.
     - high
     - All keys of a row share its credit and time. A tag mismatch only counts a
       collision. Only an entry of age 3 starts full. The loop bypasses on the row
       alone, matched off the loop.
     - ``buckets``: colliding pairs on both tables, 1:1 and 1:10, gaps 1 to 6, each
       key's allows held to the model.
   * - Profile port steal. After 256 busy cycles a profile write takes the port; a
       descriptor of the same row one cycle later bypassed the unrefilled entry and
       ended with no credit after a long idle time.
     - medium
     - The descriptor of the steal cycle gets reason 6, its access to that table writes
       nothing and is not offered to the bypass.
     - ``steal``: a flood of over 256 cycles, one profile write per table, a long-idle
       key in the steal cycle and in the cycles after it, in both tables.
   * - Ring bridge across one reset alone. A write taken while the core is in reset is
       either executed after reset or waits forever; after a ring reset during a stalled
       write, a new request is completed by the old acknowledge.
     - medium
     - Core-ready and ring-ready flags cross through synchronisers; while the core is
       not ready the node answers ERROR at once; after a reset the ring half waits for
       the acknowledge to be low and the core half drops a transfer whose request falls.
     - ``reset``: ``rst_n`` alone in mid-traffic and mid-access, with ring requests
       during reset and a read in the first ring cycle after release; ``ring_rst_n``
       alone during a stalled profile write, then a read at the first ring edge that
       takes a word.
   * - Leaving MBIST. A TAP reset past address 64 ended MBIST with ages cleared to 0, so
       all-ones words read as counters of 65,535; in-flight writes could revalidate test
       patterns.
     - medium
     - Leaving MBIST, by completion or abort, sets every age to 3 and makes every
       profile invalid, held for a drain of 16 cycles after the memories are released;
       descriptors in that time get reason 7.
     - ``mbist_abort``: abort by ``trst_n`` and by TMS through Test-Logic-Reset past
       address 64; ``mbist``: a complete run; both followed by traffic against a model
       that starts empty.
   * - IR share of the top. About 3.2 W/mm2 against a kit case of 1.3% at 1.6 W/mm2
       scales to 2.6%, over the top's share, with M8 and M9 capped at 2.0 um.
     - high
     - 0.4% for the partitions and 2.0% for the top; dense M8 and M9 straps at full
       width, M7 straps over every partition, each bump fed at points spread over its
       pad.
     - Static IR run of the top grid alone at 1.25 x 320 mW spread by area, before the
       top's placement; then the IR check at both levels.
   * - Sizing rule and hold cells. The units give about 201,000 cells at synthesis, so
       the nearest count at synthesis would be five rows; the memory inputs and scan
       shift also need hold delay.
     - high
     - Project the synthesis count to the placed count, keep four rows unless the
       placed total misses 220,000 by more than one row; clock each memory about 50 ps
       early; budget the hold cells.
     - One partition through placement, tree and hold repair with cells counted by kind.
       Once both levels had routed, the planned size was corrected from the measured
       counts by kind (Solvang-IRL plan, section Sizing), and four rows stand.
   * - Die edge. Partitions touching the die edges leave no rows for port buffers and no
       way to reach a partition's outer M4 pins.
     - medium
     - A strip of top rows, no wider than 8 um, along the west and east edges.
     - Top floorplan with pins, port buffers and a global route at one partition edge,
       then the early sign-off run on the placed top.
   * - Aggregate stage depth. Counting requests per class and updating the level in one
       cycle comes to about 1,100 ps against 833.
     - medium
     - The per-class count is formed in the AI cycle, after the wire, and registered
       with the requests.
     - Synthesis of the aggregate unit alone at SS and 833 ps.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Two keys on one row, alternating 1 ms apart with a refill of several tokens per
       ms, are denied forever if a tag mismatch discards the elapsed time.
     - high
     - Every access refills by the elapsed time whatever the tag; the tag feeds only the
       collision counter.
     - ``buckets``: alternating colliding keys with idle gaps.
   * - A fast profile refills a shared row for a slow one, so the slow limit is exceeded
       without end.
     - high
     - Rows hold time credit: each access adds the elapsed ticks, caps at its own
       profile's burst and debits its own cost.
     - ``buckets``: fast and slow profiles on one row, one source on two classes.
   * - A second ring request that arrives while the node is busy is lost.
     - medium
     - A request that arrives while another is in progress is answered BUSY in its own
       slot, and the master repeats it.
     - ``reset``: a second request while one is in progress is answered BUSY.
   * - A synchronised release of ``trst_n`` makes the TAP miss the first TMS bits after
       reset.
     - medium
     - ``trst_n`` resets the controller directly; TMS is held high while ``trst_n``
       rises.
     - ``mbist``: Shift-IR reached straight after ``trst_n`` rises.
   * - An idle bucket looks empty after its 32-bit timestamp wraps.
     - medium
     - A 2-bit age per row, cleared on write and stepped each time the tick count
       passes a multiple of 2^30; at age 3 the row is full. Bursts stay below 2^16
       ticks, far below half the range.
     - The full-at-age-3 rule is exercised by every first access after reset and after
       MBIST. The stepping needs 2^30 ticks in the partition, so ``age-unit`` drives
       ``age_tick`` of one bucket table directly: a row is live after one and two ticks,
       full after three, and live again after a write (``age-bad`` shows the bench failing
       on a table that saturates at 2).
   * - A descriptor with an unwritten profile writes a row with a zero burst, and so
       empties the bucket that a valid profile uses.
     - medium
     - An unwritten profile fails that table's check (reason 2 or 3), and its access
       writes nothing and is not offered to the bypass.
     - ``buckets``: a written and an unwritten class alternating on one source.

Mutant check
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A hash that places every key of sketch row 3 in word ``w ^ 2`` instead of ``w``
       (partition mutant 9) passes every run, since with healthy memories a consistent renaming
       of the words of one row changes no verdict. With a counter bit stuck at 0 in word A, the
       keys that the hash names for A must stop counting in row 3 and stay below the threshold,
       while under the mutant they count in a healthy word and become offenders.
     - medium
     - The memory models take a fault at one address and bit (``+word_fault``), and the
       reference model holds the same defect in the word that the specification's hash names,
       read from the memory only and not from the bypass. The design is unchanged.
     - ``mbist_fault``: bit 19 of word 37 of ``u_pipe0`` sketch row 3 at 0, reported by MBIST
       as flag 3, then a flood on word 37 and on the seven words one address bit away from
       it, checked verdict by verdict and through the offender count. It fails on a copy of
       the RTL with mutant 9.


Review of release 1.0
---------------------

Release 1.0 was read as a block going to tapeout, where the base layers are fixed first and
any later fix must be made in metal.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A logic fix found after the base layers are fixed has no gates or flops to use,
       so even a one-gate change needs new base layers.
     - high
     - Spare clusters of 24 cells at both levels (plan, section Spare cells): 16 on a
       grid in the partition, so that no row site lies more than 20 um from one, and 12
       along the top's own logic. Inputs are tied within the cluster, outputs open, the
       flops on the clock tree and off the chains, and every step leaves them alone.
     - ``spare-check`` on both final databases (mix, ties, open outputs, clocks, reach,
       keep-outs), seen to fail on a copy with one spare input floating and on one with a
       spare output loaded (``spare-bad``); the floorplan stops if a row site is out of
       reach.
   * - The revision that software reads in ``ID`` and the tester reads in IDCODE is a
       synthesized constant, so a new revision number also needs new base layers.
     - medium
     - Each revision bit (``ID[15:0]``, IDCODE ``[31:28]``) comes from its own kit tie cell
       with a tie cell of the other value beside it, kept by synthesis and layout, so a
       change of the metal above them flips the bit. The values are unchanged.
     - ``revision-check`` on the final top (every bit, its cell, value and partner), seen to
       fail on a copy where one bit is driven by synthesized logic (``revision-bad``);
       ``rev-equiv`` proves the changed RTL equal to that of release 1.0 with each tie
       cell as its value; the testbench and ``tap-mbist`` read ``ID`` and IDCODE.
   * - The hand-off GDS files were never read back, the hand-off gave no figure at the
       typical corner, and its SDCs chose their reference register with SS and FF loaded
       together.
     - low
     - The read-back opens both GDS files (top cell, outline, layers, the eight partitions
       against the integration notes) and reports TT beside SS and FF. The SDCs are
       written from a session with SS alone, because with both corners loaded they named
       the SS library and a TT or FF session could not read them.
     - ``handoff-readback`` with ``gds-readback-bad`` (run record "Read-back of the hand-off
       views").

Review of release 1.1
---------------------

Release 1.2 adds monitor mode (Solvang-IRL interface, section Monitor mode) after the RTL
freeze, as a change in metal alone on release 1.1's layouts. Its reason is that functional
change. The plan of the change was reviewed before the patch was made, and release 1.1 was read
again as a release. Figures that rest on the release build are in the run record "Release 1.2".

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The monitor bit put in a free bit of a policy register would be cleared or set by
       every write of a trial threshold, and a broadcast of the bit would force one policy
       on all eight pipes.
     - high
     - ``VERDICT_CONTROL`` at partition offset ``0x005`` holds ``MONITOR`` alone, in a
       register of its own, and the offset's decode and its acceptance are part of the
       patch.
     - The ``mbist`` run writes ``OFFENDER_THRESHOLD`` with bit 0 opposite to each pipe's
       monitor bit during a trial and reads the bit back; the ``registers`` run checks the
       offset's reset, read, write and broadcast.
   * - The write crosses from the ring clock and reaches the pipes at different edges, so
       a bench that checks allow against the model's edge fails on a correct design, and
       one that skips the verdicts around a change misses a pipe that switches back.
     - medium
     - The specification gives the edge at which the write acts, which the model uses.
       The bench checks allow by the model outside the window from the request's slot to
       its response, and inside it requires each pipe to switch exactly once and never
       back. Reasons are checked against the model throughout.
     - The ``mbist`` run's mid-traffic set and clear, broadcast and single-pipe; seen to
       fail on a copy that forces allow only for reasons other than 7 and on one whose
       bit survives a core reset.
   * - A monitor term after the verdict register would drive ``verdict_allow`` through a
       gate and move the port registers and their skew.
     - medium
     - The term goes before the verdict register. The register's input carries
       ``agg_grant_q`` from the east pins, so its slack was measured before and after.
     - ``make eco-paths``: ``agg_grant_q`` to ``verdict_allow`` at SS, setup 509.1 ps
       before and 434.0 ps after, hold 131.9 and 165.6 ps (run record "Release 1.2 change in metal").
   * - An incremental route of the patch can move clock trunks next to it, which
       ``[frozen]`` clock_tree does not see, while flat hold at FF has only +5.7 ps.
     - high
     - The patch nets are routed with every other net held as special wiring, then
       returned to ordinary nets. The clock nets keep their wires.
     - ``[frozen]`` (62 and 8 nets rerouted, none of them a clock net); the partition's
       insertion delay from its 1.2 views is within 0.1 ps of release 1.1's at SS and FF;
       flat hold at FF +5.7 ps as before.
   * - Release 1.1's sign-off runs were made on ``2636f43``, not on the candidate
       ``9aab161``, which only reran the project checks.
     - medium
     - A ``make signoff`` in a fresh clone of ``07a2c21`` gave the same verdicts and
       figures (57 min, exit 0). For release 1.2 the verdicts come from one
       ``make signoff`` on the candidate commit itself, in a fresh clone.
     - The release 1.2 build (run record "Release 1.2").
   * - ``signoff run --release`` and ``make ci`` on a fresh clone were not run for
       release 1.1.
     - low
     - Both are run on the release 1.2 candidate. The release bars fail while
       ``signoff/pending`` has rows, which is expected and recorded.
     - ``make signoff-release`` and ``make ci`` in the release build
       (run record "Release 1.2").
   * - The partition's VDD drop rose to 0.384% against its 0.4% share, at an SRAM clock
       buffer at (97.0, 32.1) um, which leaves less than 10% of the share as margin.
     - low
     - Not changed in release 1.2, whose base layers are fixed. What the grid would need
       and whether metal alone can give it is in the run record "Release 1.2".
     - Sign-off's ir check in the release build.
   * - The release 1.1 record does not say whether ``v1.1`` was tagged.
     - low
     - The tags made with release 1.1 did not reach the landed repository. ``v1.0``,
       ``v1.1`` and ``v1.2`` are set on the release commits, and the records name the
       commits, which hold whether or not a copy keeps its tags.
     - ``git tag -l`` in the release build.

Review of release 1.2
---------------------

Release 2.0 is the next base-layer revision. Its RTL changes after the freeze, and the reason
is the fold of release 1.2 into the base layers: monitor mode, made in metal on release 1.1's
spares, goes into the RTL, and the revision moves to 3. The function is release 1.2's. Release
1.2 was read again as a release, its plan for release 2.0 was reviewed, and the layouts of 2.0
were read against release 1.1's. Figures that rest on the release build are in
the run record "Release 2.0".

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The RTL changes after freeze (``rtl/irl_pipe.sv``, ``irl_pipe_regs.sv``,
       ``irl_verdict.sv``, ``irl_regs.sv``, ``irl_tap.sv``), so a change beyond release
       1.2's would reach the base layers unreviewed.
     - high
     - The change is the fold of release 1.2's patches and the revision alone. Every
       module of 2.0 is proved equal to release 1.2's RTL, taken from the release 1.2
       commit by git with its patch applied, in both directions, with the revision and
       version of 1.2's copy set to 2.0's values by edits that must each change one line.
     - ``make rtl-equiv``: 22 modules, 46 proofs, all equal; ``rtl-equiv-bad``: a copy with
       the monitor term taken out of ``verdict_allow`` is found unequal both ways.
   * - The partition's clock skew moved from 22.4 ps to 21.5 ps in release 1.2 with no clock
       change, and the cause was not traced.
     - low
     - Traced: the spread of register arrivals is sign-off's skew. Three clock nets gained
       capacitance from rerouted patch wires beside them, most ``clknet_4_9__f_clk``
       (13.63 to 14.33 fF; coupling 3.02 to 3.90 fF, from the ``cfg_address_q[6]`` tap and
       ``eco_monitor_allow_d``). Its 453 sinks came 0.94 to 1.07 ps later at SS, and the
       block's earliest register hangs there, so the spread shrank by 0.90 ps. Release 1.1's
       SPEF sections of the three nets put into release 1.2's SPEF give 22.37 ps at SS and
       17.08 ps at FF again. The monitor register was already a sink and is never an extreme.
       For release 2.0 the same comparison against release 1.1 is ``make clock-compare``.
     - ``make clock-compare`` on release 2.0 against release 1.1 (partition run 12): the tree
       is built anew on the new placement, 116 of 432 clock nets exist in one layout only and
       6,403 of 6,439 sinks moved by 0.05 ps or more (-15.2 to +13.2 ps at SS), while the
       register insertion's mean moved from 209.1 to 207.8 ps at SS and from 110.2 to 111.4 ps
       at FF and the spread from 22.37 to 22.48 ps at SS and from 17.08 to 15.31 ps at FF; the
       SRAM clock pins come 6.5 ps later on average at SS (173.7 to 180.2 ps).
   * - The release build's two changed GDS files differed from the main build's in 1,230
       and 1,542 bytes, and the difference was not traced.
     - low
     - Traced: two writes of one DEF differ only in the date words of the library header
       and of every structure header (205 and 257 records of 6 differing bytes, which is
       1,230 and 1,542). Both merge scripts now write the dates as zero, so two writes of
       one DEF are byte-equal.
     - The release build's GDS files against the main build's (run record "Release 2.0").
   * - The partition's patch of release 1.2 routed its tapped nets again whole, which
       changed M5 and M6, so the change cut M1 to M6 and V1 to V5.
     - low
     - Not changed. Of its 62 nets, 33 were new, 21 tapped, 4 tapped and cut, 3 cut and one
       removed. A tap from the point of the old wire nearest each new pin needs M1 to M4 and
       V1 to V3, so M5, M6, V4 and V5 could have stayed release 1.1's; a tap from the nearest
       point reachable on M3 or below needs M1 to M3 and V1 to V2, which would also have held
       M4 and V3. That count uses the layer directions alone; free M2 and M3 tracks for the
       runs of 10 to 29 um were not tried. The stage would have to keep the old wire of a net
       that only gains or loses pins as held wiring, route each new pin alone to it on
       M2 and M3 and merge the wires, cut a lost pin by its own V1 via, and then check
       connectivity, DRC and antennas, which the router did not see. The clock nets run on
       M4 to M6, so patch wiring kept on M1 to M3 would also avoid most of the coupling of
       the skew finding above.
     - The tap count over release 1.2's layouts; no layout of it was made.
   * - The partition's VDD drop of 0.384% left less than 10% of its 0.4% share as margin,
       at ``sram_clock_buffer_4`` at (97.0, 32.1) um.
     - medium
     - The rows beside the east-flush SRAMs end at x = 97.632 um, where the VDD M5 strap of
       the 2.16 um pattern only touches the rail ends and gets no via, so those 132 rows
       were fed from x = 95.53 um with 2.1 um of open end, and the SRAM clock buffers stand
       at such row ends. Other lane ends had 1.1 to 2.05 um open. M5 now runs at 1.08 um,
       half the M6 pitch, so no row runs more than 1.02 um past a strap of either net. M6,
       the pins and the SRAM places are unchanged. The bar of 0.36% is held by a goal on
       sign-off's figure (see the tool row below).
     - Sign-off's ir check before and after (run record "Partition drop, release 2.0"): the figure stays
       0.274% VDD and 0.279% VSS at the destination profile SRAM, under the 0.36% bar, and the
       worst standard cell falls from 1.18 to 0.88 mV (VDD) and from 0.98 to 0.67 mV (VSS);
       ``sram_clock_buffer_4`` reads 0.87 mV, within 0.11 um of its release 1.1 place.
   * - The hand-off and release targets read release 1.2's ECO databases and
       configurations, which 2.0 no longer builds: left so, they stop on a missing file, and
       after a stray metal change they would ship a top with the old revision and a
       partition with two monitor terms.
     - high
     - ``make handoff``, ``handoff-readback``, ``signoff-release`` and the project checks
       read the final databases of make and ``signoff/irl_pipe.toml`` and
       ``signoff/irl_top.toml``. The metal change stage keeps its own folder,
       ``build/change``, and loads no change.
     - The release build's hand-off and read-back (run record "Release 2.0").
   * - The top stated each partition's power as 83.2 mW (``macro_mw``), so its power and
       drop had not followed the partition since release 1.1.
     - medium
     - The setting is gone; the top draws the power of the partition's own sign-off run.
     - The top's whole run (top run 27; run record "Release 2.0").
   * - An IR fix that moves the partition's M6 straps would move its supply pins, which
       ``frozen`` holds, and the top's M7 to M6 vias.
     - high
     - The fix is on M5 alone. M6 shapes and every pin are equal to release 1.1's.
     - ``frozen`` with ``pins`` and ``pin_order`` against release 1.1's final DEF.
   * - ``frozen`` started from a floorplan DEF would miss the top's grid pins and joins, and
       would need release 1.1's routed partition views anyway.
     - medium
     - ``start`` is each level's release 1.1 final DEF, which ``make release-1.1`` builds
       from the release 1.1 commit taken by git, with its own make at eight threads; the
       rebuilt DEFs equal those of the release 1.2 build.
     - ``frozen`` at both levels; ``make floorplan-check`` and ``floorplan-check-top`` for
       the SRAM and partition places and the bump feed points, each with a bad copy.
   * - The top's setup margin was not listed among the margins to keep.
     - low
     - Listed: release 1.1 had the lockup latch ``scan_lockup_0_0`` borrow 9.3 ps at SS, with
       +41.5 ps on the next path. Release 2.0 does not keep it: the latch borrows 23.4 ps, since
       its scan input carries one more delay cell for flat hold (+9.7 ps flat at FF, against
       +3.8 ps without it), and the next path, ``u_pipe1`` to ``u_agg.in_count[10]``, has
       +10.4 ps, since the aggregate requests carry hold cells (an HB3xp67 of 83 ps on
       ``agg_req_class[0]``): at FF the top's registers stand 0.2 ps after the partitions'
       registers, where release 1.1 had them 4.7 ps before. Both still meet.
     - The top's whole run (top run 27; run record "Release 2.0").
   * - With the new netlist the pin placer moved 284 of the partition's 292 pins and 1,564 of
       the top's 1,606, although the names, sides and layers' rules all still held, so the
       chip's floorplan would no longer fit.
     - high
     - Both floorplans place every signal pin from a table of release 1.1's final DEF
       (``flow/irl_pipe/pins.txt``, ``flow/irl_top/pins.txt``, written by
       ``make pin-tables``), in place of the pin placer.
     - ``frozen`` at both levels (pins, pin order, outline).
   * - Sign-off refuses ``[limits] ir_drop_pct = 0.36`` in ``signoff/irl_pipe.toml``
       ("already set, to another value, by an included file"), although its help says a
       configuration's ``[limits]`` can tighten a bar.
     - medium
     - A ``[[goal]]`` on the run's own figure ``ir_drop_pct`` (the worse rail) with
       ``max = 0.36`` holds the bar, and sign-off's goals check judges it; the limits item
       stays open as a row that starts with 'tool:' in ``signoff/pending``.
     - The partition's whole run (goals).
   * - The partition's ECO on the routed database left three markers at an SRAM pin that one
       of its hold cells drives, through three router calls.
     - medium
     - The ECO blocks the SRAM pin columns on M5 while routing, as the route stage does
       (one shared procedure), so the router enters the pin on M4 from the lane.
     - The ECO stage's router markers (0).

Review of release 2.0
---------------------

Release 2.1 lowers the partition's power by clock gating, with release 2.0's function, ports,
registers and testbench (Solvang-IRL plan, section Clock gating). Release 2.0 was read again as a
release, and its plan for 2.1 was reviewed. Figures that rest on the release build are in
the run record "Release 2.1".

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The pending row ``irl_pipe_config:limits:ir_drop_pct`` named no failing item. Sign-off
       refuses to set a limit a second time over a locked file's value, and ``signoff help
       limits`` allows a limits file only to set a bar in one direction.
     - low
     - The row is gone, and the README's Tools paragraph says that the project's tighter bars
       (drop 0.36%, power at the flood) stand as goals on the runs' figures.
     - The partition's whole run (goals; pending list).
   * - Top margins lost against release 1.1 (lockup latch 23.4 ps borrowed, next path
       +10.4 ps, flat setup +10.4 ps, top hold +9.7 ps). The 83 ps HB3xp67 on
       ``agg_req_class[0]`` did not come from the 5 ps clock move: replayed on top run 27's
       tree, the path met hold by 15.1 ps at FF before repair, and the repair went on past
       its margin (322 cells at +7.8 ps, 945 in all), padding 623 endpoints that already met.
       The delay-cell loop balanced at SS only, so the FF offset followed the number of cells
       it took (+0.2 ps with 3 cells, -4.7 ps with 5 in release 1.1).
     - high
     - Hold repair at every top stage runs with a margin just under zero and carries the real
       margin as hold uncertainty while it runs, so it pads no endpoint that meets. The loop
       reads both corners from the partition's own views and balances at FF, then sizes its
       last cell to trim the lead (``top_tree_lead`` -6 ps, chosen from a trial run). The ECO
       margin goes from 5 to 12 ps, since without padding it sets sign-off's hold. Top hold at
       FF and flat hold return; the lockup latch, its next path and flat setup stay short of
       release 1.1, listed in the release record.
     - The top's whole run; flat timing (``make all``).
   * - The top's synthesis grew from 8,314 to 8,892 cells without a trace.
     - low
     - Traced: 558 more inverters, 500 cells in the aggregate's bucket arithmetic. The top's
       RTL differs only in constants; 2.0's RTL with 1.1's partition view gives 8,314 cells
       and 1.1's RTL with 2.0's view 8,892, so synthesis maps the arithmetic two ways and the
       partition's pin timing picks one.
     - Run record "irl_top cell growth by net class".
   * - Release 2.0's CI ran ``make ci`` directly, not through ``.ci/run``.
     - medium
     - ``.ci/run`` was run in a fresh clone of release 2.0 with an empty build folder and an
       empty HOME (1,440 s, 17 of 17), and again for release 2.1.
     - Run record "CI time"; run record "Release 2.1".
   * - ``irl_top``, ``irl_reset`` and ``irl_ring_bridge`` were proved with the checker's
       control rule off, so glitches on their clocks and resets went unchecked.
     - medium
     - ``make rtl-equiv`` proves these three once more with the rule on for all their clocks,
       registers paired by name against a word-level netlist of the other release. Proofs
       with one clock and the others held give no answer in the checker. A copy whose ring
       output valid is cleared by the AND of two resets is refused.
     - ``make rtl-equiv``, ``rtl-equiv-controls-bad``.
   * - CI took 21 min 24 s against its 20-minute aim, and release 2.0's CI lost the top's
       mutant proof model to memory, so that check passed without its proofs.
     - medium
     - Not brought under 20 minutes: the top's single-threaded proof model (669 s) and the
       verdicts after it (about 530 s) run one after the other, and no schedule shortens them.
       The top's configuration sets ``patience = 2``, so a slow model is not cut off; a CI
       beside another large job can still lose one to memory.
     - Run record "CI time".
   * - Plan review: power and drop averaged over a run four fifths without traffic, so a gate
       enabled by the stage valid could save in the idle part alone.
     - high
     - ``[power]`` window over the flood at both levels (7,260 to 10,570 ns), proved by
       ``make flood-window`` with a window into the drain as its bad input. Release 2.0 was
       measured again on it (83.49 mW, standard cells 17.20 mW; drop 0.279% and 1.137%,
       both under the specification's limits, so the earlier drop figures stand). The power
       at rest comes from its own run (``make power-rest``).
     - Both levels' ``power`` and ``ir``; run record "Power by register group, release 2.0".
   * - Plan review: an MBIST collar gated on the active bit alone would keep ``check_q`` at 1
       after an abort on a read, and flag a good memory on the next run.
     - high
     - The collars stay ungated (their compare registers load at every edge). ``tap-mbist``
       gains an abort by ``trst_n`` on a read and a clean run after it, and a netlist whose
       ``check_q`` holds while MBIST is idle fails it.
     - ``make tap-mbist``, ``tap-mbist-idle-bad``.
   * - Plan review: an enable of "tick or debit" on a class level misses a BURST write's cut at
       the next edge.
     - medium
     - No hand-written enable on a level: the class and aggregate levels keep a free clock,
       and synthesis gates only from each register's own load condition. A copy whose level
       loads only on a debit or refill is found unequal at its outputs.
     - ``make rtl-equiv``, ``rtl-equiv-outputs-bad``.
   * - Plan review: the SRAM clock taps and the chain tracer assumed no gate in the tree.
     - medium
     - Taps come only from leaves with no gate above them (each SRAM pin listed in the tap
       report, the stage fails on a gated tap). The tracer follows a gate from CLK to GCLK
       when its test enable comes from ``scan_en`` and refuses any other cell; a DEF copy with
       a gate's SE cut and one with a gate made an AND are refused.
     - CTS stage report; ``make chain-order``, ``chain-gate-bad``.
   * - Plan review: a partition at 80.5 mW puts the top over 650 mW, and gated top nets would
       escape the top's tree build.
     - medium
     - The top's goal is eight times the partition's goal plus the top's own 6.37 mW at the
       flood. The top has no gates, so its tree build lists the same nets.
     - The top's whole run (goals).
   * - The age gates' new RTL brings four control mutants that the locked testbench does not
       catch (the write select of a word age stuck at 1 or 0, and an age's saturation test
       inverted), so the control share falls from 18 of 20 to 16 of 20, while the share over
       all modules rises to 29 of 30.
     - medium
     - Listed, since the testbench is locked. Each changes only an age's value, seen at a
       decay or age tick as a counter or bucket that is not reset.
     - The partition's whole run (mutants).

Review of release 2.1
---------------------

Release 2.2 is a verification and closure release with release 2.1's function, RTL, ports,
registers and partition layout. Release 2.1 was read again as a release, and the plan for 2.2
was reviewed. Figures that rest on the release build are in the run record "Release 2.2".

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The top's lockup latch ``scan_lockup_0_0`` borrowed 21.4 ps at SS on a path from
       ``scan_in[64]``, and flat setup was +5.5 ps at the same latch. The scan ports' budget
       names no mode, so the constraints timed ``scan_in`` against the 0.833 ns clock in the
       functional, capture and MBIST modes, where ``scan_en`` is low and every scan input is
       deselected. Case analysis cannot remove the path, since the latch's D pin comes
       straight from the port buffer.
     - high
     - A setup false path from ``scan_in*`` in those modes, with its comment, and hold still
       checked. Its premise is proved on the flat netlist, with each partition copy linked
       in: every endpoint reached from the 68 scan inputs, through buffers and lockup
       latches, is the scan input of a scan flop whose scan enable lies in the cone of
       ``scan_en`` (68 flops, one latch). Copies with a scan input also on a functional D
       pin, in a partition and in the top, and with a scan enable tied low, are refused.
     - ``make scan-input-cone``, ``scan-input-cone-bad``; the top's whole run (exceptions,
       goals); ``make top-flat``.
   * - The next functional path, ``u_regs.chain_rdata[57]``, fell from +41.5 ps in release
       1.1 to +23.9 ps. It carried two HB3xp67 hold cells, 166 ps at SS, where its hold at
       FF needed about 8 ps. The cells came from hold repair on placement and global-route
       estimates, with the top's tree balanced late against the partitions. Release 1.1
       left the route stage with this path at -16.7 ps, so its ECO took the hold cells off
       and put back what hold needed. Release 2.1's route stage ended at -0.0 ps, and the
       ECO, which took hold cells only off paths that missed setup, kept them.
     - medium
     - The ECO takes hold cells off every path under its setup margin (45 ps) and repairs
       setup to that margin before hold repair puts back what hold needs. The route and tree
       stages repair setup to 50 ps, release 1.1's +41.5 ps with room for extracted wires.
       The tree is balanced as below, which puts the top's registers about 24 ps earlier than
       in 2.1, and the tree stage's hold repair inserted 69 cells where 2.1's inserted 244.
     - The top's whole run (slack, goals on setup at SS in the func, capture and mbist modes).
   * - The top tree's lead of -6 ps was chosen from a trial run, and the scan inputs' hold
       allowance was a fixed 8 ps. Both came from one cause: the tree was balanced to each
       partition's largest insertion (its view's ``max_clock_tree_path``), about 20 ps after
       the mean of the partition's registers, while every port budget counts from the
       register nearest the mean arrival, over the top's registers in the views and over
       both levels in flat timing.
     - medium
     - The partition's flow writes the mean insertion of its registers beside its views,
       one corner a session. The top's registers are balanced to the mean arrival of the
       partitions' registers at FF (offset 0), so that the two references agree. The ECO
       derives the scan inputs' hold allowance from the same two means (0 ps when the top's
       registers lie before the mean over both levels). A trial that balanced hold between
       the levels instead put the top's registers 83 ps early at SS and failed flat setup at
       the descriptor ports by 20 ps, which showed that the two references must agree.
     - ``make top-flat``, ``port-skew``; the top's whole run (clocks, slack).
   * - Sign-off reads 0.0 ps wherever a latch borrows, so release 2.1's release bar passed on
       the top's timing with every margin missed.
     - medium
     - Goals in the top's configuration: setup at SS of at least +41.5 ps in the func,
       capture and mbist modes, and hold of at least +10.2 ps. ``make top-flat``, run by
       ``make signoff``, fails below +13.7 ps setup at SS or +5.7 ps hold at FF, and
       rejects release 2.1's flat report. ``make port-skew`` holds the port registers of
       both levels within 41.6 ps of each set's mean, as before.
     - The top's whole run (goals); ``make top-flat``, ``top-flat-bad``, ``port-skew``,
       ``port-skew-bad``.
   * - The top's synthesis stamp held ``func.sdc`` but not ``common.sdc``, which every mode
       file sources, so a change there left the synthesized netlist in place in an existing
       build while a fresh build would synthesize again.
     - low
     - The stamp holds every mode file.
     - ``make top-synth`` (stamp).
   * - A project-check target rebuilt the main build's partition floorplan and placement at
       four threads, since ``make ci`` sets four and the thread count is part of every
       stage's content stamp.
     - low
     - CI lays out in a build folder of its own (``build/ci/layout``), and its early sign-off
       runs take that folder as a variable.
     - ``make ci`` then ``make signoff`` in one checkout (record).
   * - ``irl_clock_gate`` was proved only inside its modules.
     - low
     - A unit test with the kit's cell model: the enable is taken while the clock is low,
       with no glitch or cut pulse when it changes while the clock is high, and the test
       enable forces the clock through (20,043 cycles). A plain AND of clock and enable and a
       gate with its test enable tied low are refused.
     - ``make gate-unit``, ``gate-unit-bad``; CI.
   * - Release 2.1's top caught 25 of 30 mutants over all modules, against 26 needed, and the
       control share fell to 16 of 20 at both levels (18 and 17 in release 2.0). Each survivor
       sits in one instance: ``u_pipe3.mbist_op_write_q`` stuck at 1, the sequencer's
       down-count test stuck at 1, ``check_q`` of one profile collar stuck at 0 in its compare,
       the clock of one age gate inverted, an age read from the neighbouring word, and in
       control logic the write select of a word age, a clear that does not block the decay
       step, a row age's saturation test and a ring bridge request term.
     - high
     - The testbench grows, and no check was removed. The ``mbist_fault`` run places a
       coupling fault in all 64 memories that only the ascending read-0, write-1 element
       finds, and checks that every one of the 64 fail flags reads 1. The ``reset`` run gains
       a pass that looks up each word of every row in every pipe on its own age edge, and
       ``mbist_abort`` rotates its aligned abort so that every row's clear falls on a decay
       tick. Results: the top catches 30 of 30 over all
       modules and 17 of 20 in control logic, the partition 29 of 30 and 19 of 20 (17 of 20
       in a run on a loaded machine, where one replacement was not drawn, see below). The
       survivors that stand: the partition's row age step (shown only at an age tick, at
       least 2^30 core cycles after reset) and a row age's saturation test (the first age
       tick); the top's row age saturation test (the first age tick), a bucket row's clear
       that a write cannot reach in the functional mode, and the ring bridge's request term,
       which no test was written for.
     - Both levels' whole runs (mutants, coverage); ``make mutants-compare``,
       ``mutants-compare-bad``; run record "Release 2.2".
   * - Plan review: a survivor sits in one instance, so a defect in ``u_pipe0``'s memories
       leaves a collar's mutant in another pipe alive.
     - high
     - The coupling fault goes into every memory of every pipe, each flag is checked, and the
       age tests run in all eight pipes and every row. Applied by hand in each of the eight
       pipes and each of the 16 profile collars, the two MBIST mutants fail the run every time.
     - The top's whole run (mutants).
   * - Plan review: with the down-count test stuck at 1 every element descends and the run
       keeps its length, so a fault that only a descending element finds is still found.
     - high
     - The coupling fault's aggressor (word 22) lies below its victim (word 41) at bit 12, so
       only the ascending element 1 reads the victim after the aggressor rises. The fault is
       armed for the aggressor's first five writes, one March pass.
     - The top's whole run (mutants); ``mbist_fault``.
   * - Plan review: counts alone cannot show that no catch was lost, since a merged run can
       lose a catch that a new test hides.
     - medium
     - ``make mutants-compare`` reads release 2.1's tables (``runs/mutants_2_1``) against a
       whole run's, row by row, and fails on a lost catch. ``make bench-models`` runs
       release 2.1's bench with its own twelve runs on both sets of memory models and fails
       unless every log matches. Each refuses its bad input.
     - ``make mutants-compare``, ``bench-models`` and their bad inputs.
   * - An equivalence proof of a mutant that runs out of time leaves the mutant a survivor
       and draws no replacement. On a loaded machine the proof of the partition's control
       mutant 106 (a collar's lost reset) did so, and the control draw lost its caught
       replacement 112 (17 of 20 where a quiet run gave 19 of 20).
     - low
     - The partition's configuration sets ``patience = 2``, as the top's does, which doubles
       the proofs' time-outs.
     - The partition's whole run (mutants); ``make mutants-compare``.

Review of release 2.2
---------------------

Release 2.3 mends four faults that tests at the ports of release 2.2 found against the
interface and the register map, and nothing else. Both levels are laid out again from the
mended RTL. Figures that rest on the release build are in the run record "Release 2.3".

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A decay tick at a descriptor's count plus 5 fell between the sketch word's age edge
       (count plus 4) and its write (count plus 6) and was counted in no window. A word hit
       at every cycle was never decayed, and a steady flow became an offender or not by its
       phase against the tick. The interface's window and the reference model had the same
       gap.
     - high
     - ``irl_sketch_row`` registers the tick with the write word and counts it into the
       written age and into both bypassed ages. The interface and the model count the ticks
       after the previous update's count plus 4.
     - ``sketch`` run: one flow at the decay rate in every phase, one at full rate, with no
       offender verdict allowed.
   * - A core reset cleared the ring bridge's response word on the edge that dropped the
       acknowledge, which the ring half still saw through its synchroniser, so a read was
       answered OK with data 0.
     - high
     - The response word has no reset and changes only as the acknowledge rises. The
       interface bounds the time after ``rst_n`` falls within which a response can be OK.
     - ``reset`` run: a core reset swept in 1 ns steps across an ``ID`` read.
   * - A core reset cleared the MBIST fail flags on the edge that cleared ``done``, while the
       TAP still saw ``done`` through its synchroniser, so ``MBIST_STATUS`` could read a
       failed run as a pass.
     - high
     - The fail flags have no reset and change only at the edge that sets ``done``.
     - ``mbist_fault`` run: a core reset swept before the Capture-DR of a status read.
   * - A ``CLASS_BUCKET`` write gave one refill of the old RATE under the new BURST, since
       the refill was registered from RATE a cycle ahead and BURST was not.
     - low
     - BURST is registered beside the refill, as the aggregate buckets do.
     - ``registers`` run: RATE 0 with 16 BURST values over a level of 4.
   * - A probe of the other tick windows found one more: a bucket row's age samples at the
       lookup and is set to 0 at the write, so an age tick (a 2^30 crossing of the refill
       count) between the two is dropped.
     - low
     - Not mended. Ticks come 2^30 refill ticks apart, so at most one is lost and the fourth
       crossing still ages the row to 3. Before that the elapsed time ``T - TS`` is exact and
       exceeds every ``BURST``, so the credit and the verdicts equal the interface's. The
       argument is a reading of the RTL and a unit probe, not a proof.
     - No test at the ports can show it.
   * - ``make rtl-equiv`` proves the RTL equal to release 2.0, and the four mended modules
       now differ from it by design.
     - medium
     - The ring bridge and the MBIST sequencer are proved equal with ``rst_n`` held high,
       which leaves what a core reset does to them unproved, and must be found unequal with
       it free. The sketch row and the class buckets must be found unequal both ways and
       have no proof against release 2.0: with ``decay_tick`` held at 0 the checker gave
       no answer for the sketch row, whose new ``write_tick_q`` has no reset.
     - ``make rtl-equiv``; the directed tests above for what it leaves out.
   * - ``make mutants-compare`` matched release 2.1's mutant rows by their change text, which
       names the line, and the mends move lines and change expressions in four modules, so rows
       of the sketch row went missing.
     - medium
     - Rows are matched without their line numbers. An earlier row that the new draw lacks is
       listed as not drawn and not compared, and the check fails when no earlier row is drawn
       at all. The not-drawn rows and their verdicts before are in the release record.
     - ``make mutants-compare``, ``mutants-compare-bad``.
   * - The first layout of the mends placed the partition at 58.8% of its frozen outline, over
       the floorplan rules' 56 +- 2%: the sketch row's written age, a sum of two ticks, gave
       each of the 512 words of a partition a next-state function of its own (28,267 cells at
       synthesis against 25,641).
     - medium
     - A write restarts the age from the first tick and the second counts as an ordinary
       increment, proved equal to the sum by the equivalence checker: 26,340 cells, placed at
       56.5%.
     - CI's ``floorplan`` step; the release build's whole runs.
   * - The partition's ECO then put a hold cell on a class level's D pin, needed by the short
       path from the registered BURST and shared by the level loop, and setup at SS fell to
       +11.8 ps, under release 2.0's +23.0 ps.
     - medium
     - The ECO's hold repair keeps the 20 ps setup margin: +29.9 ps setup, +16.3 ps hold.
     - The partition's whole run (slack); the README's setup target.
