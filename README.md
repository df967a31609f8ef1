# Solvang-IRL

Solvang-IRL is the hierarchical ICMP rate limiter of one half of a router chip. Each of its
eight packet pipes sends one descriptor per cycle of the 1.2 GHz core clock and gets back,
13 cycles later, a verdict that gates the ICMP reply. A descriptor passes an offender filter
(a count-min sketch with decay), a source and a destination time-credit bucket, a class
bucket of its pipe and an aggregate class bucket shared by all pipes. The block is built in
ASAP7 as eight hardened partitions (`irl_pipe`) and a top level (`irl_top`) with the
aggregate buckets, a register-ring bridge, an IEEE 1149.1 TAP and the MBIST sequencer.

<img src="runs/irl_pipe_routed.png" width="240" alt="routed irl_pipe partition">

The routed partition (`runs/irl_pipe_signoff.rst`): sketch memories on the north edge, the bucket
tables and profile memories on the south edge. The routed top of run 18 is in
`runs/irl_top_routed.png`.

**Status: not signed off.** The top's whole sign-off run reads OPEN on one item, `levels`, which
waits for the partition's run to say PASS. The partition's run is open on its mutant bar over all
modules. The open items stand in `signoff/pending` and in the table below.

**RTL freeze** is declared on the RTL of commit `c1bcdf8`, with the partition outline of
108.0 x 105.84 um and the die of 239.98 x 463.86 um that it fixes (Solvang-IRL plan,
section RTL freeze). A later RTL change needs a reason from a report, a review finding or a failing
test.

## Targets and results

Slacks and power rest on memory views that are typical-only, and are estimates. The run records
under `runs/` give the report lines behind each figure. "Partition run 6" and "top run 18" are the
whole sign-off runs of a build from committed files at eight threads (`runs/clean_signoff.rst`);
the partition's figures equal those of its fourth and fifth runs (`runs/irl_pipe_signoff.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup at SS, every mode | 833 ps, WNS >= 0 | +12.7 ps | partition run 6 |
| Partition hold at FF, every mode | >= 0 | +10.8 ps | partition run 6 |
| Partition DRC, LVS, routing, electrical | clean | pass | partition run 6 |
| Partition IR drop at the workload | 0.4% per rail | 0.274% VDD, 0.279% VSS | partition run 6 |
| Top setup at SS, every mode | WNS >= 0 | +18.4 ps | top run 18 |
| Top hold at FF | >= 0 | +6.4 ps; DRC, LVS and routing clean | top run 18 |
| Top IR drop with the partitions' power | 2.0% | 1.13% | top run 18 |
| Top clock skew, port skew | sign-off's clock limits | 29.9 ps, 21.0 ps | top run 18 |
| Flat timing over both netlists | WNS >= 0 | +8.8 ps setup at SS, +9.3 ps hold at FF | `make top-flat`, `runs/clean_signoff.rst` |
| Port-register skew across both levels | 41.6 ps from the mean | 16.9 ps at SS, 20.1 ps at FF | `make port-skew`, `runs/clean_signoff.rst` |
| Throughput | 1 descriptor per pipe per cycle | 1.0 | testbench workload run |
| Verdict latency | at most 17 cycles | 13 | testbench workload run |
| Coverage of lines and branches | 90% | pass at both levels | partition run 6, top run 18 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition **24** / 18; top 26 / 17 | partition run 6, top run 18 |
| Partition utilization | 56% | 56.1% placed, 56.8% final (108.0 x 105.84 um) | `make floorplan-check`, partition run 6 |
| SLVT share | at most 32% | 5.4% partition, 12.3% top | `make vt-share` |
| Scan chains | 8 a partition, 4 at the top, within 5% | 798 to 799; 523 to 524 | `runs/production_test.rst` |
| Scan shift, reset, MBIST on netlists | pass | 76 chains shift; no unknown control output; March C- passes, stuck memory reported | `runs/production_test.rst` |
| Channels and edge strips | at most 8 um | 7.82 um channels, 7.99 um strips | `make floorplan-check-top`, `runs/irl_top_place.rst` |
| Size | about 220,000 cells, 64 memories | 222,243 across levels at synthesis, 254,644 placed; 64 | top run 18, `runs/irl_pipe_trial_tree.rst` |

What is closed: both levels pass sign-off's timing, layout, deck, power, crossing and gate
simulation checks, and the testbench passes on the RTL and on the netlists. What is open: the
partition's mutant bar over all modules (six survivors: five act only on a bucket age tick, once in
2^30 refill ticks, which a unit testbench of the bucket table steps directly, although the mutant
runs do not use it, and one inverts a hash bit for every key); the top's `levels`, which waits for it; the chip size as placed; and the
specification's cell limits, which are twice the requirements' estimates. Each stands in
`signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and the self-checking top-level testbench; `tb/models/` memory models |
| `sdc/` | constraints by level and mode (func, shift, capture, mbist) |
| `flow/` | one Tcl script per layout stage, OpenROAD commands |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | plan, interface, register map, design review |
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
    make handoff        # GDS, LEF, Liberty, netlists, extraction, SDCs and chain order in build/handoff

`make ci` runs the testbench, coverage and mutants at both levels, the partition through
placement with its gate checks, the equivalence of the placed netlist, the early sign-off
runs and the floorplan rules, and ends with a count of passed and failed steps. Its last run on a
fresh clone, with the two levels' function runs side by side at six jobs each, passed all 17
steps in 29 minutes. That misses the aim of 20 minutes: the top's mutant runs alone take 29.
