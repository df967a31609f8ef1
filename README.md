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

Figures come from the runs named in the last column, on commit `HEAD` of this file unless
the run record names another. Slacks and power rest on memory views that are typical-only,
and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition setup at SS | 833 ps, WNS >= 0 | +26.7 ps | `runs/irl_pipe_signoff.rst` |
| Partition hold at FF | >= 0 | +14.0 ps | `runs/irl_pipe_signoff.rst` |
| Top setup at SS (placed, ideal clocks) | WNS >= -42 ps at placement | +29.3 ps | `runs/irl_top_place.rst` |
| Throughput | 1 descriptor per pipe per cycle | 1.0 | testbench workload run |
| Verdict latency | at most 17 cycles | 13 | testbench workload run |
| Partition utilization | 56% | 57.1% (108.0 x 105.84 um) | `runs/irl_pipe_signoff.rst` |
| Partition IR drop | 0.4% | 0.435% (fix in flow, rerun open) | `runs/irl_pipe_signoff.rst` |
| Top grid alone, 1.25 x 320 mW | 2.0% at 1 x | 1.12% VDD, 0.70% VSS | `runs/irl_top_ir_grid.rst` |
| SLVT share | at most 32% | 4.4% (partition synthesis) | `runs/irl_pipe_synthesis.rst` |
| Scan chains per partition | 8, within 5% of the mean | 8 of 798 to 799 flops | `runs/irl_pipe_trial_tree.rst` |
| Channels and edge strips | at most 8 um | 8 um | `runs/irl_top_place.rst` |
| Size | about 220,000 cells, 64 memories | about 249,000 projected, 64 | `runs/irl_pipe_trial_tree.rst` |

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

    make            # both levels from RTL to GDS and views
    make ci         # the checks of every landing (the test command)
    make signoff    # every level to GDS, then sign-off

`make ci` runs the testbench, coverage and mutants at both levels, the partition through
placement with its gate checks, the equivalence of the placed netlist, the early sign-off
runs and the floorplan rules, and ends with a count of passed and failed steps.
