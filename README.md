# Solvang-IRL

Solvang-IRL is the hierarchical ICMP rate limiter of one half of a router chip. Each of its
eight packet pipes sends one descriptor per cycle of the 1.2 GHz core clock and gets back,
13 cycles later, a verdict that gates the ICMP reply. A descriptor passes an offender filter
(a count-min sketch with decay), a source and a destination time-credit bucket, a class
bucket of its pipe and an aggregate class bucket shared by all pipes. The block is built in
ASAP7 as eight hardened partitions (`irl_pipe`) and a top level (`irl_top`) with the
aggregate buckets, a register-ring bridge, an IEEE 1149.1 TAP and the MBIST sequencer.

<img src="runs/irl_pipe_routed.png" width="240" alt="routed irl_pipe partition">

The routed partition (run record `runs/irl_pipe_route.rst`): sketch memories on the north
edge, the bucket tables and profile memories on the south edge.

**Status: not signed off.** The open items stand in `signoff/pending` and in the table below.

## Targets and results

Slacks and power rest on memory views that are typical-only, and are estimates. The run records
under `runs/` give the report lines behind each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup at SS, every mode | 833 ps, WNS >= 0 | +25.1 ps | third whole run, `runs/irl_pipe_signoff.rst` |
| Partition hold at FF, every mode | >= 0 | +12.9 ps | third whole run, `runs/irl_pipe_signoff.rst` |
| Partition DRC, LVS, routing | clean | pass, 0 router markers | third whole run, `runs/irl_pipe_signoff.rst` |
| Partition IR drop at the workload | 0.4% per rail | 0.274% VDD, 0.279% VSS | `runs/irl_pipe_signoff.rst` |
| Top setup at SS, every mode | WNS >= 0 | +6.9 ps, whole run on the current partition views | `runs/irl_top_route.rst` |
| Top hold at FF | >= 0 | +4.2 ps, same run; DRC, LVS and routing clean | `runs/irl_top_route.rst` |
| Top IR drop with the partitions' power | 2.0% | 1.13% | `runs/irl_top_route.rst` |
| Top grid alone, 1.25 x 320 mW | 2.0% at 1 x | 1.12% VDD, 0.70% VSS | `runs/irl_top_ir_grid.rst` |
| Throughput | 1 descriptor per pipe per cycle | 1.0 | testbench workload run |
| Verdict latency | at most 17 cycles | 13 | testbench workload run |
| Coverage of lines and branches | 90% | pass at both levels | third whole run; `signoff run --only coverage` at the top |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | partition 24 / 17; top 27 / 17 | `signoff run --only coverage,mutants` at each level |
| Partition utilization | 56% | 56.9% (108.0 x 105.84 um) | third whole run |
| SLVT share | at most 32% | 5.0% partition, 14.2% top | `make vt-share` |
| Scan chains | 8 a partition, 4 at the top, within 5% | 798 to 799; 523 to 524 | `runs/production_test.rst` |
| Scan shift, MBIST on netlists | pass | 76 chains shift; March C- passes, stuck memory reported | `runs/production_test.rst` |
| Channels and edge strips | at most 8 um | 8 um | `runs/irl_top_place.rst` |
| Size | about 220,000 cells, 64 memories | about 252,000 as placed, 64 | `runs/irl_pipe_trial_tree.rst` |

What is closed: the partition passes sign-off's timing, layout and deck checks, the top's whole run
passes every check but three, and the testbench passes on the RTL and on the netlists. What is open:
the partition's mutant bar over all modules (six survivors that no port shows within a simulation)
and its record row; at the top, the partition scan outputs that the partition views leave without a
timing arc, the levels check that waits for a passing partition run, and the record row; the chip
size. Each stands in `signoff/pending`.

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

`make ci` runs the testbench, coverage and mutants at both levels, the partition through
placement with its gate checks, the equivalence of the placed netlist, the early sign-off
runs and the floorplan rules, and ends with a count of passed and failed steps.
