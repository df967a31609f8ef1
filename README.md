# Solvang-IRL

Solvang-IRL is the hierarchical ICMP rate limiter of one half of a router chip. Each of its
eight packet pipes sends one descriptor per cycle of the 1.2 GHz core clock and gets back,
13 cycles later, a verdict that gates the ICMP reply. A descriptor passes an offender filter
(a count-min sketch with decay), a source and a destination time-credit bucket, a class
bucket of its pipe and an aggregate class bucket shared by all pipes. The block is built in
ASAP7 as eight hardened partitions (`irl_pipe`) and a top level (`irl_top`) with the
aggregate buckets, a register-ring bridge, an IEEE 1149.1 TAP and the MBIST sequencer.

<img src="runs/irl_pipe_routed.png" width="240" alt="routed irl_pipe partition">
<img src="runs/irl_pipe_spares.png" width="240" alt="spare clusters of irl_pipe in red">
<img src="runs/irl_pipe_monitor_eco.png" width="360" alt="release 1.2 patch: used spares in red, rerouted nets in yellow">

The routed partition, its 16 spare clusters in red (sketch memories on the north edge, the
bucket tables and profile memories on the south edge), and the release 1.2 patch: the 33 used
spares of clusters 6 and 7 in red and every rerouted net in yellow (partition ECO run 1). The routed top of top run 24 is in
`runs/irl_top_routed.png`, and its spare clusters and revision tie cells in `runs/irl_top_spares.png`.

**Status: not signed off.** Neither level reads SIGNOFF PASS, in release 1.2 as in 1.1. The partition's whole run is OPEN
on one item, its mutant bar over all modules (25 of 30 caught, 26 needed). The five survivors
change a bucket row's age only at an age tick, which comes 2^30 core cycles after reset at the
fastest refill setting, about 28 hours of simulation at the testbench's rate. A sixth, which
moved every key of sketch row 3 from word w to w^2, is now caught by the `mbist_fault` run with
one defective sketch word (`runs/irl_pipe_mutants.rst`). The design and the mutant draw stay as
they are. The top's whole run is OPEN only on `levels`, which waits for the partition to say
PASS. Both rows stand in `signoff/pending`. Everything else that sign-off checks passes at both
levels.

**Release 1.2** (candidate `1752931`, records `runs/release_1_2.rst` and `runs/eco_1_2.rst`)
adds monitor mode (Solvang-IRL interface, section Monitor mode) as a change in metal alone on
release 1.1's layouts. With a pipe's `VERDICT_CONTROL.MONITOR` bit set (partition offset
0x005), every valid verdict of that pipe is allowed and keeps its reason. Make builds release
1.1's layouts first and then runs the change on their final databases: 33 partition spares wired
as the register, its decode and the verdict term, and four revision bits moved at the top, so
that `ID` reads 0x1C1D0002 and IDCODE 0x21C1D001. No cell was added, removed, resized or moved,
and the masks from V6 up are release 1.1's (sign-off's `frozen`). What changed:

- the RTL, bench and model as patches in `eco/`, applied by make to a copy; `rtl/`, `tb/` and
  `model/` stay release 1.1's, so make still builds release 1.1;
- sign-off configurations `signoff/irl_pipe_eco.toml` and `signoff/irl_top_eco.toml`, with the
  same limits, a `[frozen]` table and goals of no cell added, removed, resized or moved;
- `make signoff` signs off the changed layouts, and `make signoff-1.1` release 1.1's;
- the project checks take the used spares, the new revision and the monitor register on chain 3
  (`make eco-checks`), and the hand-off is that of release 1.2, with the used spares marked.

What did not change: every cell and fill instance, the clock tree, the pins, the outline, the
timing, drop and power figures of the table below, and the mutant figures. The partition's clock
skew reads 21.5 ps in place of 22.4 ps (`runs/release_1_2.rst`).

**Release 1.1** (candidate `9aab161`, record `runs/release_1_1.rst`) adds spare cells and a
metal-programmable revision to release 1.0 while the base layers are open. The function is that
of release 1.0: the same RTL but for the revision bits, which now come from kit tie cells with the
same values (proved equal to the 1.0 RTL by `make rev-equiv`), and every testbench run passes as
before. What changed:

- 16 spare clusters of 24 cells in each partition and 12 at the top, fixed from the floorplan,
  tied, with open outputs and clocked flops off the chains (Solvang-IRL plan, section Spare
  cells), listed in the hand-off and checked by `make spare-check`;
- the revision field of `ID` and the version field of IDCODE from one tie cell per bit, each
  with a partner of the other value beside it (`make revision-check`);
- the memory models take a fault at one word, and `mbist_fault` uses it to catch partition
  mutant 9;
- the hand-off read-back opens the GDS files and reports TT, and the hand-off SDCs are written
  from SS alone;
- the top's ECO puts a delay cell before a scan input whose hold flat timing reads short.

Release 1.0 (candidate `76ed6ae`, `runs/release_1_0.rst`) stays buildable from its own commit.

**RTL freeze** is declared on the RTL of commit `c1bcdf8`, with the partition outline of
108.0 x 105.84 um and the die of 239.98 x 463.86 um that it fixes (Solvang-IRL plan,
section RTL freeze). A later RTL change needs a reason from a report, a review finding or a failing
test.

## Targets and results

"Partition run 9" and "top run 24" are the whole sign-off runs of the release 1.1 layouts at
eight threads (`runs/runs.rst`). The release 1.2 change and its whole sign-off runs (partition
and top ECO run 1, and again in the release build of `runs/release_1_2.rst`) gave every figure of
this table again but for the entries marked 1.2. The release 1.1 build of candidate commit `9aab161` in a fresh
clone rebuilt both layouts byte for byte and gave every figure below again
(`runs/release_1_1.rst`). Slacks and power rest on memory views that are typical-only, and are
estimates. The run records under `runs/` give the report lines behind each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup at SS, every mode | 833 ps, WNS >= 0 | +17.3 ps | partition run 9 |
| Partition hold at FF, every mode | >= 0 | +13.4 ps | partition run 9 |
| Partition DRC, LVS, routing, electrical | clean | pass | partition run 9 |
| Partition IR drop at the workload | 0.4% per rail | 0.384% VDD, 0.279% VSS | partition run 9 |
| Partition clock skew, port skew, latency | sign-off's clock limits | 22.4 ps, 9.6 ps, 209 ps; 1.2: 21.5 ps, 9.5 ps, 209 ps | partition run 9, ECO run 1 |
| Top setup at SS, every mode | WNS >= 0 | 0.0 ps where a lockup latch borrows 9.3 ps, next path +41.5 ps | top run 24 |
| Top hold at FF, every mode | >= 0 | +10.2 ps | top run 24 |
| Top DRC, LVS, routing, electrical | clean | pass | top run 24 |
| Top IR drop with the partitions' power | 2.0% | 1.13% | top run 24 |
| Top clock skew, port skew, latency | sign-off's clock limits | 43.1 ps, 36.2 ps, 566 ps | top run 24 |
| Flat timing over both netlists | WNS >= 0 | +13.7 ps setup at SS, +5.7 ps hold at FF | `make top-flat`, top run 24 |
| Port-register skew across both levels | 41.6 ps from the mean | 26.1 ps at SS, 11.4 ps at FF | `make port-skew`, top run 24 |
| Flow's final timing against sign-off | equal | partition +16.8 / +13.4 ps against +17.3 / +13.4 ps; top 0.0 / +10.2 ps both | final timing, runs 9 and 24 |
| Throughput | 1 descriptor per pipe per cycle | 1.0 | testbench workload run |
| Verdict latency | at most 17 cycles | 13 | testbench workload run |
| Coverage of lines and branches | 90% | pass at both levels | partition run 9, top run 24 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition **25** / 18; top 27 / 17 | partition run 9, top run 24 |
| Outline | 11,425 to 11,436 um2; 111,250 to 111,380 um2 | 11,431 um2; 111,315 um2 | partition run 9, top run 24 |
| Partition utilization | 56% | 56.5% final (108.0 x 105.84 um) | `make floorplan-check`, partition run 9 |
| SLVT share | at most 32% | 6.0% partition, 14.3% top | `make vt-share`, top run 24 |
| Spare cells | 16 clusters a partition, 12 at the top, every cell within 20 um of one in the partition | 16 x 24, 12 x 24; 19.3 um | `make spare-check`, runs 9 and 24 |
| Revision bits | tie cell with a partner beside it | 20 bits; 1.2: `ID` 0x0002 and IDCODE 0x2 | `make revision-check`, top ECO run 1 |
| 1.2: change in metal | no cell added, removed, resized or moved | 0, 0, 0, 0; 62 and 8 nets rerouted; masks from V6 up held | `frozen`, ECO runs 1 |
| 1.2: spares used | | 33 in clusters 6 and 7 of the partition, none at the top | `make eco-checks`, `runs/eco_1_2.rst` |
| Scan chains | 8 a partition, 4 at the top, within 5% | 1.2: 798 to 800; 523 to 524 | `runs/production_test.rst`, `make eco-checks` |
| Scan shift, reset, MBIST on netlists | pass | 68 chains at the die and the partition's 8 shift; no unknown control output; March C- passes from the TAP pins, stuck memory reported | `make test-netlists`, top run 24 |
| Channels and edge strips | at most 8 um | 7.82 um channels, 7.99 um strips | `make floorplan-check-top`, `runs/irl_top_place.rst` |
| Size | about 220,000 cells, 64 memories | 222,348 at synthesis, 259,658 placed with 3,360 spares; 64 | partition run 9, top run 24 |

The requirements' 26,000 cells a partition and 12,000 at the top were estimates. The planned size
was corrected from the measured counts by kind once both levels had routed (Solvang-IRL plan,
section Sizing): 26,800 and 8,300 cells at synthesis, 29,700 and 16,900 as placed. At synthesis
the chip is within 1.1% of the estimate. The top's growth in layout is mostly repeaters and hold
cells on the wires between the partitions, the aggregate and the south strip
(`runs/irl_top_cell_growth.rst`). The spares of release 1.1 add 384 placed cells a partition and
288 at the top, 3,360 in all, 1.3% and 1.7% of each level's placed cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and the self-checking top-level testbench; `tb/models/` memory models |
| `sdc/` | constraints by level and mode (func, shift, capture, mbist) |
| `flow/` | one Tcl script per layout stage, OpenROAD commands |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | plan, interface, register map, design review, integration notes, production test |
| `runs/` | run table and run records |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |

## Tools

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`/opt/orfs/flow/platforms/asap7`),
OpenROAD, KLayout, Verilator and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`. Sign-off is the machine's `signoff` command, which the project needs and
does not contain.

## Use

    make                # both levels from RTL to GDS and views
    make ci             # the checks of every landing (the test command)
    make signoff        # release 1.1 to GDS, the release 1.2 change, sign-off on each changed level and the project's own checks
    make signoff-1.1    # release 1.1's layouts, sign-off on each and the project's own checks
    make signoff-release  # the release bars of the changed levels (fail while signoff/pending has rows)
    make eco            # the release 1.2 change on release 1.1's final databases, with its timing and views
    make eco-checks     # the project's checks on the changed layouts and netlists
    make signoff-pipe   # the partition to GDS, then its sign-off run
    make test-netlists  # chain order, scan shift, four-state reset and MBIST on the netlists
    make port-skew      # port-register skew across both levels, from the flat timing run
    make age-unit       # the bucket row age, stepped by a unit testbench
    make spare-check    # every spare of both final layouts by cluster and kind, with its ties
    make revision-check # every revision bit, its tie cell and its partner
    make rev-equiv      # the changed RTL proved equal to release 1.0's
    make handoff        # release 1.2's views, standalone SDCs, chain order, spare lists, notes and manifest in build/eco/handoff
    make handoff-readback  # every level and mode timed from the hand-off folder alone, GDS read back
    make top-cell-classes  # the top's inserted cells by origin and net class

`make ci` runs the testbench, coverage and mutants at both levels, the partition through
placement with its gate checks, the equivalence of the placed netlist, the early sign-off
runs and the floorplan rules, and ends with a count of passed and failed steps. Its last run on a
fresh clone of release 1.2's candidate, with the partition's function run at 4 jobs and the
top's at 15, passed all 18 steps in 23 min 42 s (the top's function run 1,422 s of it,
`runs/release_1_2.rst`). That misses the aim of 20 minutes: the top's mutant check waits 669 s for its
proof model on one thread, and its last survivor then takes about 490 s (`runs/ci_time.rst`).
