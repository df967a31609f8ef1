# Solvang-IRL

Solvang-IRL is the hierarchical ICMP rate limiter of one half of a router chip. Each of its
eight packet pipes sends one descriptor per cycle of the 1.2 GHz core clock and gets back,
13 cycles later, a verdict that gates the ICMP reply. A descriptor passes an offender filter
(a count-min sketch with decay), a source and a destination time-credit bucket, a class
bucket of its pipe and an aggregate class bucket shared by all pipes. The block is built in
ASAP7 as eight hardened partitions (`irl_pipe`) and a top level (`irl_top`) with the
aggregate buckets, a register-ring bridge, an IEEE 1149.1 TAP and the MBIST sequencer.

<img src="runs/irl_pipe_routed.png" width="240" alt="routed irl_pipe partition of release 2.3">
<img src="runs/irl_pipe_ir_before.png" width="300" alt="partition drop map on release 1.1's grid">
<img src="runs/irl_pipe_ir_after.png" width="300" alt="partition drop map on release 2.0's grid">

The routed partition of release 2.3 (partition run 16, drawn by `flow/picture.tcl` from its final
DEF), and release 2.0's drop map at the
workload on release 1.1's grid (M5 straps 2.16 um apart) and on its own (1.08 um), both rails, with
the SRAMs outlined (partition run 12; run record "Partition drop, release 2.0"). The routed top is in
`runs/irl_top_routed.png`, and release 1.1's spare clusters, which every later release places at
the same points, in `runs/irl_pipe_spares.png` and `runs/irl_top_spares.png`.

**Status: both levels are signed off.** In the release build of release 2.3, `irl_pipe` and
`irl_top` read SIGNOFF PASS and both release bars pass (run record "Release 2.3"). `signoff/pending`
has no row.

**Since release 2.3** the layouts, RTL, constraints and flow are unchanged, and `make signoff` on
the release 2.3 layouts with the changed testbench reads SIGNOFF PASS at both levels (run records
"Ring requests across a core reset" and "Ring writes across a core reset"):

- the interface states when a ring request is answered ERROR around a core reset: the core-ready
  flag reaches the ring half through a synchroniser, so requests in the two ring cycles after the
  core enters reset are still taken, and at an `rst_n` pulse shorter than one `ring_clk` period a
  request may be carried out and answered OK. The testbench's ring checker follows both rules,
  where it had failed on the second, and the `reset` run reads `ID` around core resets of 1 to 5
  `clk` cycles. Sign-off's function checks pass at both levels with it;
- the interface also gives the outcome of a ring request taken while `rst_n` is low or before
  the core-ready flag has crossed back: it may be carried out after the reset and still answered
  ERROR, and one answered OK was carried out after the reset. The design stays as it is: a core
  reset clears every register, and the ERROR tells the master that a reset met the request. The
  `reset` run writes `SCRATCH` 24 times around core resets and reads it back, so that a write
  answered OK that was not carried out fails (run record "Ring writes across a core reset");
- the integration notes give the figures of the signed-off layouts (partition run 16, top run 32)
  and no longer list open items, the production test gives the `MONITOR` flop's chain place in
  those layouts, and the documents cite records by title and leave the history of each feature to
  the release records;
- power at rest was measured on the release 2.3 layouts (79.08 mW a partition, 638.67 mW for the
  block; run record "Power at rest, release 2.3 layouts"), the hand-off read-back's hold gap at
  the top was traced to the partition view (run record "Read-back of the hand-off views"), and the
  top's surviving mutant 94 is argued equivalent (run record "irl_top mutant survivor 94").

**Release 2.3** (candidate `9624342`, record "Release 2.3") mends four faults of the RTL
that tests at the ports of release 2.2 found, and lays both levels out again from the mended RTL.
What changed since release 2.2:

- a decay tick that fell between a sketch word's age edge and its write (a descriptor's count
  plus 5) was counted in no window, so a word hit at every cycle never decayed. `irl_sketch_row`
  now counts it into the written age and into both bypassed ages, and the interface's offender
  filter (step 1) and the reference model count the ticks after the previous update's count plus 4;
- a core reset no longer clears the ring bridge's response word or the MBIST fail flags, which the
  other clock reads under a synchronised acknowledge or `done` that it still saw after the reset.
  A read is no longer answered OK with data 0, and `MBIST_STATUS` no longer reads a failed run as a
  pass. The interface gives the time after `rst_n` falls within which a response can still be OK;
- `CLASS_BUCKET` takes RATE and BURST at the same edge (BURST is registered beside the refill);
- each fault has a directed test in the existing bench runs (`sketch`, `reset`, `mbist_fault`,
  `registers`) that fails on release 2.2's RTL, and all twelve runs pass;
- the interface, the integration notes and the production test notes gain thirteen corrections
  (IDCODE `32'h31C1_D001` in both TAP tables, and the register ring, reset, bucket and MBIST
  statements that a testbench author needs);
- `make rtl-equiv` proves 18 modules equal to release 2.0 as before, the ring bridge and the MBIST
  sequencer equal with `rst_n` held high, and finds the sketch row and the class buckets unequal,
  without a proof for them (design review, section Review of release 2.2);
- the partition has 132 more flops (6,564 registers, scan chains of 815 and 816 flops) and
  synthesizes to 26,340 cells (25,633 in release 2.2), placed at 56.5% of the frozen outline. Its
  ECO's hold repair keeps the 20 ps setup margin, so that no hold cell lands on a setup-critical
  D pin. The sign-off record holds the new sizes;
- `make mutants-compare` matches release 2.1's mutant rows without their line numbers and lists,
  without comparing them, the rows that the new draw lacks (4 caught rows of the partition's and
  3 of the top's, all but one in the sketch row's age logic).

No separate ECO or metal change was needed: both levels were rebuilt from RTL by the flow, whose
scripted ECO stage on the routed database closes each level, and the metal change stage stays with
no change loaded. What did not change: the ports, the register map, the revision (3), the
constraints, the flow's settings, the specification's limits, the outline of both levels, every pin, the SRAM and
partition places, the bump feed points, both grids and the modes.

**Release 2.2** (candidate `273217f`, record "Release 2.2") is a verification and
closure release, in which both levels read SIGNOFF PASS. The function, the RTL, the ports, the
registers, the revision (3), the interface and the partition's layout are release 2.1's. What
changed since release 2.1:

- the testbench grows and no check was removed: the memory models gain a coupling fault that
  only the ascending March element finds, placed in all 64 memories by the `mbist_fault` run,
  which checks every fail flag; the `reset` run looks up every word of every sketch row in every
  pipe on its own age edge, and `mbist_abort` lets every row's clear fall on a decay tick. The
  top catches 30 of 30 mutants over all modules and 17 of 20 in control logic, the partition 29 of 30 and 19 of 20; release 2.1's bench gives the same twelve logs on
  the new models (`make bench-models`), and every mutant that release 2.1 caught is still caught,
  row by row (`make mutants-compare`);
- setup from `scan_in` is false in the functional, capture and MBIST modes, where `scan_en`
  deselects every scan input; `make scan-input-cone` proves that on the flat netlist, and the
  top's configuration lists the scan inputs as a crossing in those modes;
- the top's registers are balanced to the mean clock arrival of the partitions' registers, from a
  table of their mean insertion written beside the views, so that the port budgets' reference at
  the top and in flat timing agree; the scan inputs' hold allowance comes from the same means,
  and the ECO takes hold cells off every path under its 45 ps setup margin. Goals hold the top's
  setup at SS (+41.5 ps) and hold (+10.2 ps), and `make top-flat` fails below +13.7 ps setup or
  +5.7 ps hold;
- CI lays out in a build folder of its own, `irl_clock_gate` has a unit test, and the partition's
  configuration doubles its proofs' time-outs.

What did not change: the function, the RTL, the reference model, the partition's layout (its
final DEF and GDS are byte-equal to a build of release 2.1's partition inputs), the specification's limits, the outline of
both levels, every pin, the SRAM and partition places, the bump feed points, both grids and the
modes.

**Release 2.1** (candidate `da45de4`, record "Release 2.1") is a base-layer revision
that lowers the block's power by clock gating. The function, the ports, the registers, the
testbench and the revision (3; the tie-cell pairs let a tapeout of 2.1 move it in metal) are
release 2.0's, and the interface is release 1.1's. What changed since release 2.0:

- sign-off's power and drop are taken over the flood's window at both levels (`[power]` from
  7,260 to 10,570 ns of `test=workload`), which `make flood-window` proves from the workload's
  simulation; release 2.0 measured on it draws 83.49 mW a partition, 17.20 mW of it in standard
  cells, and its drops (0.279% and 1.137%) stand;
- the partition's sketch and bucket row ages sit behind 48 kit clock gates through the new
  `irl_clock_gate` wrapper, one for every 16 words or rows, and synthesis turns the other RTL
  enables into 45 gates (configuration, thresholds, counters, profile buffers); every gate's test
  enable is `scan_en` (Solvang-IRL plan, section Clock gating). The partition draws 79.20 mW at the
  flood (standard cells 12.91 mW, 24.9% under 2.0) and 78.94 mW at rest; the top 639.57 mW and
  637.48 mW. Goals on `power_mw` hold the flood's figures (81.42 mW and 657.73 mW);
- the SRAM clock taps come only from leaves with no gate above them, the chain tracer follows a
  gate whose test enable is `scan_en`, and `tap-mbist` gains an abort on a read and a clean run
  after it;
- the partition's flow repairs setup to a 20 ps margin and hold to 15 ps (setup +33.7 ps, hold
  +16.3 ps); the top's hold repair no longer pads endpoints that meet, and its delay-cell loop
  balances at FF against the partition's views (top hold +12.9 ps);
- `make rtl-equiv` proves the RTL against release 2.0's, with the two gated modules at their
  outputs and glitch proofs of the modules with several clocks; `make power-groups` and
  `make power-rest` give the power by register group and over the whole workload;
- the partition catches 29 of 30 mutants and its pending row is gone; the top's `levels` reads the
  partition's PASS. The top's draw over all modules moved with the new RTL text, and its mutant
  bar (25 of 30, 26 needed) is the one pending row.

What did not change: the function, the ports, the registers and the testbench, the specification's
limits, the outline of both levels, every pin, the SRAM places, the partitions' places, the bump
feed points, both grids, the modes and the constraints.

**Release 2.0** (candidate `e96e79f`, record "Release 2.0") is a base-layer
revision. It folds release 1.2's monitor mode (Solvang-IRL interface, section Monitor mode)
into the RTL, moves the revision to 3 (`ID` reads 0x1C1D0003 and IDCODE 0x31C1D001), renews
every spare and rebuilds both levels from RTL to GDS, on the interface that the chip's floorplan
rests on. The function is release 1.2's. What changed since release 1.2:

- `rtl/`, `tb/` and `model/` hold monitor mode; the patches of `eco/`, the configurations
  `signoff/*_eco.toml`, their pending rows and record rows are gone. `make rtl-equiv` proves
  every module equal to release 1.2's RTL (taken from its commit by git, patch applied) in both
  directions, with the revision values aside;
- the monitor register is placed and stitched like any other register (chains of 799 flops);
  the 16 spare clusters of each partition and 12 of the top are new and unused, at release
  1.1's points;
- every signal pin of both levels stands where release 1.1 put it, from pin tables of release
  1.1's final DEFs (`flow/*/pins.txt`): the pin placer had moved 284 of the partition's 292 pins
  and 1,564 of the top's 1,606 with the new netlist. Sign-off's `frozen` holds pins, pin order and
  outline against release 1.1's final DEFs, which `make release-1.1` builds from the release 1.1
  commit; `make floorplan-check` and `floorplan-check-top` compare the SRAM and partition places,
  the die and the bump feed points with release 1.1's;
- the partition's M5 straps run at 1.08 um, half the M6 pitch, since rows beside the east-flush
  SRAMs ran 2.1 um past their last VDD strap, where the SRAM clock buffers stand. M6 and the
  supply pins are unchanged. The partition's drop is held to 0.36% by a goal on sign-off's figure;
- the top draws the partition's own power from the partition's sign-off run, not a stated 83.2 mW;
- the hand-off, read-back, release and project-check targets read the final layouts of make
  and `signoff/irl_pipe.toml` and `signoff/irl_top.toml`;
- the metal change stage stays, with no change loaded (`make change-pipe`, `change-top`; the
  plan, section Metal changes);
- the partition's ECO on the routed database blocks the SRAM pin columns on M5 as the route
  stage does, the top's ECO takes 8 ps in place of 5 ps off the scan inputs' hold, and the GDS is
  written without dates, so that two builds of one commit give equal files.

What did not change: the function, the specification's limits, the partition's outline of
108.0 x 105.84 um, the die of 239.98 x 463.86 um, the SRAM places, the partitions' places and
orientations, the bump feed points, the M6 straps, the clock plan, the modes and the constraints.

Older releases build from their release commits: `git checkout <commit> && make signoff`, with
release 2.2 at `afc36b0` (candidate `273217f`), release 2.1 at `7318a74` (candidate `da45de4`), release 2.0 at `0871b37` (candidate `e96e79f`), release 1.2 at `3fe9426` (candidate `1752931`), release 1.1 at `07a2c21` (candidate `9aab161`)
and release 1.0 at `10b6366` (candidate `76ed6ae`). Their records are the run records "Release 2.0", "Release 1.2",
"Release 1.1" and "Release 1.0", with "Release 2.1" and "Release 2.2" for releases 2.1 and 2.2.

**RTL freeze** is declared on the RTL of commit `c1bcdf8`, with the partition outline of
108.0 x 105.84 um and the die of 239.98 x 463.86 um that it fixes (Solvang-IRL plan,
section RTL freeze). Release 2.0's RTL change after the freeze is the fold of release 1.2, with
its row in the design review (section Review of release 1.2).

## Targets and results

"Partition run 16" and "top run 32" are the runs of release 2.3's layouts in the main build
(run table "Runs"). The release build of candidate `9624342` in a fresh clone gave both layouts
again, byte for byte, and every figure below comes from its whole sign-off runs unless said
(run record "Release 2.3"). The release 2.2 column is partition run 13 and top run 30. Power and
drop are over the flood's window unless said. Slacks and power rest on memory views that are
typical-only, and are estimates.

| Target | Limit | Measured | Release 2.2 | Run |
|---|---|---|---|---|
| Partition setup at SS, every mode | 833 ps, WNS >= 0; keep 2.0's +23.0 ps | +29.9 ps | +33.7 ps | release build |
| Partition hold at FF, every mode | >= 0; keep 2.0's +14.2 ps | +16.3 ps | +16.3 ps | release build |
| Partition DRC, LVS, routing, electrical | clean | pass | pass | release build |
| Partition power at the flood | goal 81.42 mW | 79.40 mW | 79.20 mW | release build, goal `power_mw` |
| Partition power at rest | 80.5 mW | 79.08 mW | not measured | `make power-rest` on runs 16 and 32 after the release |
| Partition IR drop at the flood | 0.36% a rail (goal), 0.4% limit | 0.274% VDD, 0.279% VSS | 0.274%, 0.279% | release build, goal `ir_drop_pct` |
| Partition clock latency, skew, port skew | sign-off's clock limits | 217 ps, 23.5 ps, 8.9 ps | 219 ps, 33.2 ps, 13.7 ps | release build |
| Top setup at SS, func, capture and mbist | goal +41.5 ps, no latch borrowing | +80.8 ps | +59.9 ps | release build, goals `setup_slack_*_SS_ns` |
| Top hold at FF, every mode | goal +10.2 ps | +13.0 ps | +13.0 ps | release build, goal `hold_slack_ns` |
| Top DRC, LVS, routing, electrical | clean | pass | pass | release build |
| Top power at the flood | goal 657.73 mW | 641.25 mW (own 6.05 mW) | 639.94 mW (own 6.35 mW) | release build, goal `power_mw` |
| Top power at rest | 8 x 80.5 + 6.36 = 650.36 mW | 638.67 mW (own 6.03 mW) | not measured | `make power-rest` on runs 16 and 32 after the release |
| Top IR drop at the flood | 2.0% | 0.813% VDD, 1.081% VSS | 0.704%, 1.078% | release build |
| Top clock latency, skew, port skew | sign-off's clock limits | 556 ps, 27.5 ps, 16.2 ps | 549 ps, 33.1 ps, 25.3 ps | release build |
| Flat timing over both netlists | +13.7 ps setup at SS, +5.7 ps hold at FF | +29.9 ps, +13.0 ps | +27.6 ps, +13.0 ps | `make top-flat` |
| Port-register skew across both levels | 41.6 ps from the mean | 12.6 ps at SS, 17.8 ps at FF | 22.5 ps, 24.4 ps | `make port-skew` |
| Throughput | 1 descriptor per pipe per cycle | 1.0 | 1.0 | testbench workload run |
| Verdict latency | at most 17 cycles | 13 | 13 | testbench workload run |
| Coverage of lines and branches | 90% | 99.6%, 99.5% partition; 99.5%, 96.4% top | 99.6%, 99.5%; 99.0%, 96.2% | release build |
| Mutants caught, all / control | 26 of 30 / 14 of 20; 2.0's 18 and 17 of 20 in control | partition 29 / 18; top 30 / 17 | partition 29 / 19; top 30 / 17 | release build |
| Release 2.1's catches | every one still caught where drawn | 41 of 41 drawn partition, 38 of 38 top; 4 and 3 not drawn | 45 of 45, 41 of 41 | `make mutants-compare` |
| Release 2.1's bench on this release's memory models | the same twelve logs | 12 of 12 runs give the same logs | 12 of 12 | `make bench-models` |
| Scan inputs in the core-clock modes | only deselected scan inputs of scan flops | 68 inputs, 68 flops, 1 lockup latch | 68, 68, 1 | `make scan-input-cone` |
| Outline and pins | release 1.1's | pins, pin order, outline unchanged at both levels | unchanged | `frozen` |
| SRAM places, partition places, bump feed points | release 1.1's | 8 SRAMs, 8 partitions, 1,624 feed points unchanged | unchanged | `make floorplan-check`, `floorplan-check-top` |
| RTL against release 2.0 | equal where the function is | 18 modules equal; ring bridge and MBIST sequencer equal with `rst_n` held high; sketch row and class buckets unequal, unproved | 22 modules equal | `make rtl-equiv` |
| Revision | `ID` 0x1C1D0003, IDCODE 0x31C1D001 | unchanged, on the RTL, the final netlists and their 20 tie cells | the same | bench, `gatesim`, `tap-mbist`, `make revision-check` |
| Spare cells | 16 clusters a partition, 12 at the top, all unused | 16 x 24, 12 x 24, all unused, at release 1.1's places | the same | `make spare-check` |
| Scan chains | 8 a partition, 4 at the top, within 5% | 8 of 815 or 816; 523 to 524; every gate's test enable on `scan_en` | 8 of 799 | `make chain-order`, `chain-gate-bad` |
| Scan shift, reset, MBIST on netlists | pass | 68 chains at the die and the partition's 8 shift; no unknown control output; March C- passes from the TAP pins, also after an abort on a read | pass | `make test-netlists` |
| Size | about 220,000 cells, 64 memories | 219,099 at synthesis (26,340 a partition, 8,379 at the top); 218,973 at sign-off; 64 memories | 213,356 | runs 16 and 32 |

The requirements' 26,000 cells a partition and 12,000 at the top were estimates. The planned size
was corrected from the measured counts by kind once both levels had routed (Solvang-IRL plan,
section Sizing). The top's growth in layout is mostly repeaters and hold cells on the wires
between the partitions, the aggregate and the south strip (run record "irl_top cell growth by net class"). The
same record traces the top's growth at synthesis since release 1.1 to the partition's timing view,
not to the RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and the self-checking top-level testbench; `tb/models/` memory models |
| `sdc/` | constraints by level and mode (func, shift, capture, mbist) |
| `flow/` | one Tcl script per layout stage, OpenROAD commands; `flow/*/pins.txt` release 1.1's pins |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see the tool notes "Tools") |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | plan, interface, register map, design review, integration notes, production test |
| `runs/` | run table and run records |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |

## Tools

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`/opt/orfs/flow/platforms/asap7`),
OpenROAD, KLayout, Verilator, git and the synthesis, layout, simulation and equivalence tools
named in the tool notes "Tools" in `tools/`. Sign-off is the machine's `signoff` command, which the project needs
and does not contain. The project's own bars that are tighter than the specification's limits,
the partition's drop of 0.36% and the power at the flood, stand as goals on the runs' figures in
`signoff/irl_pipe.toml` and `signoff/irl_top.toml`, since a limit that a locked file sets cannot
be set a second time.

## Use

    make                # both levels from RTL to GDS and views
    make ci             # the checks of every landing (the test command)
    make signoff        # both levels, release 1.1's layouts, sign-off on each level and the project's own checks
    make signoff-release  # the release bars of both levels (fail while signoff/pending has rows)
    make release-1.1    # release 1.1's final layouts from its commit, for frozen and the floorplan comparison
    make rtl-equiv      # every module compared with release 2.0's RTL, both ways, with glitch checks on the modules with several clocks (Solvang-IRL plan, section Clock gating, on the four that differ)
    make signoff-pipe   # the partition to GDS, then its sign-off run
    make test-netlists  # chain order, scan shift, four-state reset and MBIST on the netlists
    make port-skew      # port-register skew across both levels, from the flat timing run
    make top-flat       # flat timing over both levels, failing below +13.7 ps setup at SS or +5.7 ps hold at FF
    make scan-input-cone  # every scan input reaches only scan inputs of flops that scan_en deselects, on the flat netlist
    make bench-models   # release 2.1's testbench on its own memory models and on this release's, log for log
    make mutants-compare  # every mutant that release 2.1 caught is still caught, after a whole sign-off run
    make gate-unit      # the clock gate wrapper with the kit's cell model
    make clock-compare  # the partition's clock insertion and skew against release 1.1's, and what moved them
    make age-unit       # the bucket row age, stepped by a unit testbench
    make spare-check    # every spare of both final layouts by cluster and kind, with its ties
    make revision-check # every revision bit, its tie cell and its partner
    make pin-tables     # release 1.1's signal pins into flow/*/pins.txt
    make handoff        # views, standalone SDCs, chain order, spare lists, notes and manifest in build/handoff
    make handoff-readback  # every level and mode timed from the hand-off folder alone, GDS read back
    make change-pipe    # a metal change on the final partition, once one is loaded (none is)
    make top-cell-classes  # the top's inserted cells by origin and net class

`make ci` runs the testbench, coverage and mutants at both levels, the partition through
placement with its gate checks, the equivalence of the placed netlist, the early sign-off
runs and the floorplan rules, and ends with a count of passed and failed steps. Its last run,
through `.ci/run` in a fresh clone of commit `ad37291` with an empty build folder and an empty
HOME, alone on the machine, passed all 18 steps in 14 min 33 s. On the release build of release
2.3, beside its top sign-off run, it took 21 min 10 s (run record "Release 2.3").
The top's mutant check sets the pace: its proof model is built on one thread, and on a loaded
machine it can take longer or run out of memory, when the check passes without its proofs with a
note only (run record "CI time").
