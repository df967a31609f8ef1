# Solvang-IRL

Solvang-IRL is the hierarchical ICMP rate limiter of one half of a router chip. Each of its
eight packet pipes sends one descriptor per cycle of the 1.2 GHz core clock and gets back,
13 cycles later, a verdict that gates the ICMP reply. A descriptor passes an offender filter
(a count-min sketch with decay), a source and a destination time-credit bucket, a class
bucket of its pipe and an aggregate class bucket shared by all pipes. The block is built in
ASAP7 as eight hardened partitions (`irl_pipe`) and a top level (`irl_top`) with the
aggregate buckets, a register-ring bridge, an IEEE 1149.1 TAP and the MBIST sequencer.

<img src="runs/irl_pipe_routed.png" width="240" alt="routed irl_pipe partition">

The routed partition: sketch memories on the north edge, the bucket tables and profile memories on
the south edge. The routed top of top run 23 is in `runs/irl_top_routed.png`.

**Status: not signed off.** Neither level reads SIGNOFF PASS. The partition's whole run is OPEN
on one item, its mutant bar over all modules (24 of 30 caught, 26 needed). Five survivors change
a bucket row's age only at an age tick, which comes 2^30 core cycles after reset at the fastest
refill setting, about 28 hours of simulation at the testbench's rate. The sixth moves every key
of sketch row 3 from word w to w^2, which no port or register shows (`runs/irl_pipe_mutants.rst`).
The design and the mutant draw stay as they are. The top's whole run is OPEN only on `levels`,
which waits for the partition to say PASS. Both rows stand in `signoff/pending`. Everything else
that sign-off checks passes at both levels. Release 1.0 (candidate `76ed6ae`) reads SIGNOFF OPEN
in the whole runs and SIGNOFF FAIL under the release bars, on exactly these two items.

**RTL freeze** is declared on the RTL of commit `c1bcdf8`, with the partition outline of
108.0 x 105.84 um and the die of 239.98 x 463.86 um that it fixes (Solvang-IRL plan,
section RTL freeze). A later RTL change needs a reason from a report, a review finding or a failing
test.

## Targets and results

"Partition run 8" and "top run 23" are the whole sign-off runs of a build from commit `0bd66b9`
at eight threads (`runs/flow_timing.rst`, `runs/runs.rst`). The release 1.0 build of candidate
commit `76ed6ae` in a fresh clone rebuilt both layouts byte for byte and gave every figure below
again (`runs/release_1_0.rst`). Slacks and power rest on memory views
that are typical-only, and are estimates. The run records under `runs/` give the report lines
behind each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup at SS, every mode | 833 ps, WNS >= 0 | +12.8 ps | partition run 8 |
| Partition hold at FF, every mode | >= 0 | +10.8 ps | partition run 8 |
| Partition DRC, LVS, routing, electrical | clean | pass | partition run 8 |
| Partition IR drop at the workload | 0.4% per rail | 0.279% | partition run 8 |
| Partition clock skew, port skew | sign-off's clock limits | 19.0 ps, 9.7 ps | partition run 8 |
| Top setup at SS, every mode | WNS >= 0 | 0.0 ps where a lockup latch borrows 15 ps, next path +23.4 ps | top run 23 |
| Top hold at FF, every mode | >= 0 | +9.1 ps | top run 23 |
| Top DRC, LVS, routing, electrical | clean | pass | top run 23 |
| Top IR drop with the partitions' power | 2.0% | 1.13% | top run 23 |
| Top clock skew, port skew, latency | sign-off's clock limits | 41.5 ps, 29.9 ps, 562 ps | top run 23 |
| Flat timing over both netlists | WNS >= 0 | +12.8 ps setup at SS, +7.7 ps hold at FF | `make top-flat`, top run 23 |
| Port-register skew across both levels | 41.6 ps from the mean | 30.5 ps at SS, 17.5 ps at FF | `make port-skew`, top run 23 |
| Flow's final timing against sign-off | equal | partition +12.8 / +10.8 ps both; top 0.0 / +9.1 ps both | `runs/flow_timing.rst` |
| Throughput | 1 descriptor per pipe per cycle | 1.0 | testbench workload run |
| Verdict latency | at most 17 cycles | 13 | testbench workload run |
| Coverage of lines and branches | 90% | pass at both levels | partition run 8, top run 23 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition **24** / 18; top 27 / 17 | partition run 8, top run 23 |
| Outline | 11,425 to 11,436 um2; 111,250 to 111,380 um2 | 11,431 um2; 111,315 um2 | partition run 8, top run 23 |
| Partition utilization | 56% | 56.8% final (108.0 x 105.84 um) | `make floorplan-check`, partition run 8 |
| SLVT share | at most 32% | 5.4% partition, 12.5% top | `make vt-share`, top run 23 |
| Scan chains | 8 a partition, 4 at the top, within 5% | 798 to 799; 523 to 524 | `runs/production_test.rst` |
| Scan shift, reset, MBIST on netlists | pass | 68 chains at the die and the partition's 8 shift; no unknown control output; March C- passes from the TAP pins, stuck memory reported | `make test-netlists`, top run 23 |
| Channels and edge strips | at most 8 um | 7.82 um channels, 7.99 um strips | `make floorplan-check-top`, `runs/irl_top_place.rst` |
| Size | about 220,000 cells, 64 memories | 222,331 at synthesis, 254,180 placed; 64 | partition run 8, top run 23 |

The requirements' 26,000 cells a partition and 12,000 at the top were estimates. The planned size
was corrected from the measured counts by kind once both levels had routed (Solvang-IRL plan,
section Sizing): 26,800 and 8,300 cells at synthesis, 29,700 and 16,900 as placed. At synthesis
the chip is within 1.1% of the estimate. The top's growth in layout is mostly repeaters and hold
cells on the wires between the partitions, the aggregate and the south strip
(`runs/irl_top_cell_growth.rst`).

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
    make signoff        # every level to GDS, sign-off on each and the project's own checks
    make signoff-pipe   # the partition to GDS, then its sign-off run
    make test-netlists  # chain order, scan shift, four-state reset and MBIST on the netlists
    make port-skew      # port-register skew across both levels, from the flat timing run
    make age-unit       # the bucket row age, stepped by a unit testbench
    make handoff        # views, standalone SDCs, chain order, notes and manifest in build/handoff
    make handoff-readback  # every level and mode timed from the hand-off folder alone
    make top-cell-classes  # the top's inserted cells by origin and net class

`make ci` runs the testbench, coverage and mutants at both levels, the partition through
placement with its gate checks, the equivalence of the placed netlist, the early sign-off
runs and the floorplan rules, and ends with a count of passed and failed steps. Its last run on a
fresh clone, with the partition's function run at 4 jobs and the top's at 15, passed all 17 steps
in 21 min 40 s, and on a fresh clone of the release commit in 23 min 54 s (the top's function run
1,434 s of it). That misses the aim of 20 minutes: the top's mutant check waits 669 s for its
proof model on one thread, and its last survivor then takes about 490 s (`runs/ci_time.rst`).
