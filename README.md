# Solvang-IRL

Solvang-IRL is the hierarchical ICMP rate limiter of one half of a router chip. Each of its
eight packet pipes sends one descriptor per cycle of the 1.2 GHz core clock and gets back,
13 cycles later, a verdict that gates the ICMP reply. A descriptor passes an offender filter
(a count-min sketch with decay), a source and a destination time-credit bucket, a class
bucket of its pipe and an aggregate class bucket shared by all pipes. The block is built in
ASAP7 as eight hardened partitions (`irl_pipe`) and a top level (`irl_top`) with the
aggregate buckets, a register-ring bridge, an IEEE 1149.1 TAP and the MBIST sequencer.

<img src="runs/irl_pipe_routed.png" width="240" alt="routed irl_pipe partition of release 2.1">
<img src="runs/irl_pipe_ir_before.png" width="300" alt="partition drop map on release 1.1's grid">
<img src="runs/irl_pipe_ir_after.png" width="300" alt="partition drop map on release 2.0's grid">

The routed partition of release 2.1 (partition run 13, drawn by `flow/picture.tcl` from its final
DEF), and release 2.0's drop map at the
workload on release 1.1's grid (M5 straps 2.16 um apart) and on its own (1.08 um), both rails, with
the SRAMs outlined (partition run 12; `runs/irl_pipe_ir_2_0.rst`). The routed top is in
`runs/irl_top_routed.png`, and release 1.1's spare clusters, which releases 2.0 and 2.1 place at
the same points, in `runs/irl_pipe_spares.png` and `runs/irl_top_spares.png`.

**Status: the partition is signed off, the top is not.** In the release build of release 2.1,
`irl_pipe` reads SIGNOFF PASS, for the first time: its pending row went once the gate groups' new
RTL text gave a mutant draw of which the testbench catches 29 of 30. The top's whole run is OPEN
on its mutant bar over all modules alone (25 of 30 caught, 26 needed), since its draw moved with
the same new text and five survivors stand that the locked testbench does not catch
(`runs/release_2_1.rst`). That row stands in `signoff/pending`. Everything else that sign-off
checks passes at both levels, `levels` included.

**Release 2.1** (candidate `da45de4`, record `runs/release_2_1.rst`) is a base-layer revision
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

**Release 2.0** (candidate `e96e79f`, record `runs/release_2_0.rst`) is a base-layer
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
release 2.0 at `0871b37` (candidate `e96e79f`), release 1.2 at `3fe9426` (candidate `1752931`), release 1.1 at `07a2c21` (candidate `9aab161`)
and release 1.0 at `10b6366` (candidate `76ed6ae`). Their records are `runs/release_2_0.rst`, `runs/release_1_2.rst`,
`runs/release_1_1.rst` and `runs/release_1_0.rst`.

**RTL freeze** is declared on the RTL of commit `c1bcdf8`, with the partition outline of
108.0 x 105.84 um and the die of 239.98 x 463.86 um that it fixes (Solvang-IRL plan,
section RTL freeze). Release 2.0's RTL change after the freeze is the fold of release 1.2, with
its row in the design review (section Review of release 1.2).

## Targets and results

"Partition run 13" and "top run 28" are the sign-off runs of the release 2.1 layouts at eight
threads in the main build (`runs/runs.rst`), and the release build of the candidate in a fresh
clone gave every figure below again (`runs/release_2_1.rst`). The release 2.0 column is
partition run 12 and top run 27. Power and drop are over the flood's window unless said. Slacks
and power rest on memory views that are typical-only, and are estimates. The run records under
`runs/` give the report lines behind each figure.

| Target | Limit | Measured | Release 2.0 | Run |
|---|---|---|---|---|
| Partition setup at SS, every mode | 833 ps, WNS >= 0; keep 2.0's +23.0 ps | +33.7 ps | +23.0 ps | partition run 13 |
| Partition hold at FF, every mode | >= 0; keep 2.0's +14.2 ps | +16.3 ps | +14.2 ps | partition run 13 |
| Partition DRC, LVS, routing, electrical | clean | pass | pass | partition run 13 |
| Partition power at the flood | goal 81.42 mW (standard cells 12% under 2.0's 17.20 mW) | 79.20 mW (cells 12.91 mW) | 83.49 mW (17.20 mW) | partition run 13, goal `power_mw` |
| Partition power at rest | 80.5 mW | 78.94 mW | 83.50 mW | `make power-rest` |
| Partition IR drop at the flood | 0.36% a rail (goal), 0.4% limit | 0.274% VDD, 0.279% VSS | 0.274%, 0.279% | partition run 13, goal `ir_drop_pct` |
| Partition clock latency, skew, port skew | sign-off's clock limits | 219 ps, 33.2 ps, 13.7 ps | 208 ps, 22 ps, 6.6 ps | partition run 13 |
| Top setup at SS, every mode | WNS >= 0; 1.1's latch borrow 9.3 ps, next path +41.5 ps | 0.0 ps where a lockup latch borrows 21.4 ps, next path **+23.9 ps** | 0.0 ps, borrow 23.4 ps, next +10.4 ps | top run 28 |
| Top hold at FF, every mode | >= 0; 1.1's +10.2 ps | +12.9 ps | +9.7 ps | top run 28 |
| Top DRC, LVS, routing, electrical | clean | pass | pass | release build |
| Top power at the flood | goal 657.73 mW (8 partitions at 81.42, own cells at 2.0's 6.37 mW) | 639.57 mW (own 5.98 mW) | 674.38 mW (own 6.37 mW) | top run 28, goal `power_mw` |
| Top power at rest | 8 x 80.5 + 6.36 = 650.36 mW | 637.48 mW | 674.37 mW | `make power-rest` |
| Top IR drop at the flood | 2.0% | 1.024% VDD, 1.078% VSS | 0.809%, 1.137% | top run 28 |
| Top clock latency, skew, port skew | sign-off's clock limits | 571 ps, 34.7 ps, 18.9 ps | 566 ps, 20.3 ps, 12.1 ps | top run 28 |
| Flat timing over both netlists | WNS >= 0; 1.1's +13.7 ps setup, +5.7 ps hold | **+5.5 ps** setup at SS, +5.7 ps hold at FF | +10.4 ps, +9.7 ps | `make top-flat` |
| Port-register skew across both levels | 41.6 ps from the mean | 32.0 ps at SS, 18.6 ps at FF | 26.0 ps, 10.6 ps | `make port-skew` |
| Throughput | 1 descriptor per pipe per cycle | 1.0 | 1.0 | testbench workload run |
| Verdict latency | at most 17 cycles | 13 | 13 | testbench workload run |
| Coverage of lines and branches | 90% | 99.6%, 99.5% partition; 99.0%, 96.2% top | 99.6%, 99.5%; 99.0%, 96.2% | runs 13 and 28 |
| Mutants caught, all / control | 26 of 30 / 14 of 20; keep 2.0's | partition 29 / **16**; top **25** / 16 | partition 25 / 18; top 27 / 17 | runs 13 and 28 |
| Outline and pins | release 1.1's | pins, pin order, outline unchanged at both levels | unchanged | `frozen` |
| SRAM places, partition places, bump feed points | release 1.1's | 8 SRAMs, 8 partitions, 1,624 feed points unchanged | unchanged | `make floorplan-check`, `floorplan-check-top` |
| RTL against release 2.0 | equal | 22 modules, 46 proofs (2 at their outputs) and 6 glitch proofs, equal | | `make rtl-equiv` |
| Revision | `ID` 0x1C1D0003, IDCODE 0x31C1D001 | unchanged, on the RTL, the final netlists and their 20 tie cells | the same | bench, `gatesim`, `tap-mbist`, `make revision-check` |
| Spare cells | 16 clusters a partition, 12 at the top, all unused | 16 x 24, 12 x 24, all unused, at release 1.1's places | the same | `make spare-check` |
| Scan chains | 8 a partition, 4 at the top, within 5% | 8 of 799; 523 to 524; every gate's test enable on `scan_en` | the same | `make chain-order`, `chain-gate-bad` |
| Scan shift, reset, MBIST on netlists | pass | 68 chains at the die and the partition's 8 shift; no unknown control output; March C- passes from the TAP pins, also after an abort on a read | pass | `make test-netlists` |
| Size | about 220,000 cells, 64 memories | 213,356 at synthesis (25,633 a partition, 8,292 at the top); 64 memories | 221,348 | runs 13 and 28 |

The requirements' 26,000 cells a partition and 12,000 at the top were estimates. The planned size
was corrected from the measured counts by kind once both levels had routed (Solvang-IRL plan,
section Sizing). The top's growth in layout is mostly repeaters and hold cells on the wires
between the partitions, the aggregate and the south strip (`runs/irl_top_cell_growth.rst`). The
same record traces the top's growth at synthesis since release 1.1 to the partition's timing view,
not to the RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and the self-checking top-level testbench; `tb/models/` memory models |
| `sdc/` | constraints by level and mode (func, shift, capture, mbist) |
| `flow/` | one Tcl script per layout stage, OpenROAD commands; `flow/*/pins.txt` release 1.1's pins |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | plan, interface, register map, design review, integration notes, production test |
| `runs/` | run table and run records |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |

## Tools

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`/opt/orfs/flow/platforms/asap7`),
OpenROAD, KLayout, Verilator, git and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`. Sign-off is the machine's `signoff` command, which the project needs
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
    make rtl-equiv      # every module proved equal to release 2.0's RTL, both ways, with glitch checks on the modules with several clocks
    make signoff-pipe   # the partition to GDS, then its sign-off run
    make test-netlists  # chain order, scan shift, four-state reset and MBIST on the netlists
    make port-skew      # port-register skew across both levels, from the flat timing run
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
through `.ci/run` on release 2.1's candidate with an empty build folder and an empty HOME, beside
the release build's `make signoff`, passed all 17 steps in 14 min 0 s (`runs/release_2_1.rst`).
The top's mutant check sets the pace: its proof model is built on one thread, and on a loaded
machine it can take longer or run out of memory, when the check passes without its proofs with a
note only (`runs/ci_time.rst`).
