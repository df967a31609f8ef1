Power by register group, release 2.0
====================================

Release 2.0's partition draws 83.5 mW at the workload and the top 674.4 mW, of which 668.0 mW are
the eight partitions. Four fifths of the partition's power is its eight memories, and most of the
rest is the clock of registers that hold their value. This note splits the power of both levels
by register group, by clock tree level and by memory, at the flood and at rest, and estimates
what clock gating and suppressed memory accesses could save. Release 2.1's gating rests
on it (Solvang-IRL plan, section Clock gating).

Runs
----

The power figures come from four sign-off runs on release 2.0's layouts:

- at rest, partition run 12 and top run 27, sign-off's whole runs, with the power of the whole
  ``test=workload`` run (18,737 core edges, 15,608.7 ns);
- at the flood, the power and drop items of sign-off on the same two layouts, with the activity
  counted from 7260 to 10570 ns of the same run (3,973 core edges), called the flood-window runs
  of the partition and of the top below.

Every pipe's descriptor valid is high from 7244.7 to 10575.9 ns, so the window holds a descriptor
in every stage of every pipe at every edge. Outside it the workload sends little: of the 4,000
descriptors of each pipe, 3,973 fall in the window, so at rest a stage holds a descriptor in
21.3% of the edges.

The load shares come from the simulator on the RTL with the kit's cell models, the testbench's
workload at seed 1 and the probes of ``make power-groups`` (below). The simulator counts 18,738
core edges over the run, one more than sign-off, since it also counts the edge at the end.

Power at the flood and at rest
------------------------------

=========================  ==================  ================  ===============  =============
Figure (mW)                Partition, flood    Partition, rest   Top, flood       Top, rest
=========================  ==================  ================  ===============  =============
power                      83.486              83.501            674.382          674.371
internal                   57.717              57.679            4.550            4.587
switching                  4.712               4.767             1.781            1.732
leakage                    1.057               1.055             0.043            0.042
clock                      4.679               4.679             2.045            2.045
sequential                 10.464              10.381            2.943            2.924
combinational              2.055               2.189             1.385            1.392
macro                      66.288              66.252            668.009          668.009
drop (%, worst rail)       0.279               0.279             1.137            1.137
drop (mV)                  1.95                1.95              7.957            7.958
=========================  ==================  ================  ===============  =============

The flood and the rest differ by 15 uW in the partition. The block draws the same power idle as
at its busiest, because every register is clocked at every edge, the pipeline registers take new
data at every edge whether a descriptor is valid or not, and the memories' clock pins cost the
same in every edge.

The partition's macro figure is the memories' own Liberty power, 46.3 mW, plus the power that
the sign-off limits state for them (3.0 mW a 128x64 register file and 1.0 mW a 64x28 RAM), 20.0 mW
in all. The top's macro figure is the eight partitions.

Method
------

Groups are taken from the register names of the final netlists. In the partition, the stages IN
to VO follow the pipeline table of the Solvang-IRL plan (section Partition pipeline): a register
that carries a descriptor from edge k belongs to the stage of edge k. The descriptor's time
(``time_q``) moves with the stages, the bucket tables' stages are counted from the source table's
address stage, and the destination table runs one stage later. The sketch bypass is the write
register and its two older copies, the bucket bypass the three in-flight entries of each table.
The configuration group holds ``irl_pipe_regs``, the configuration pin registers and the profile
buffers. The MBIST group holds the collars, the MBIST pin registers and the drain count. At the
top, the port registers are the aggregate's request registers (stage AI) and its grant register,
and the spares and lockup latches count as other.

A group takes a new value at an edge when any of its flops changes there. The probe of every
group is written from the netlist by ``scripts/power_groups.py`` and bound into ``irl_pipe`` and
``irl_top``, and it samples each group on the falling edge of its own clock. The partition's
shares are the mean over the eight pipes, which differ by at most 0.7 points.

Sequential power is the flops' and latches' own instance power from sign-off's table. Clock power
is the power of the tree's buffers and inverters, traced from each clock port. Each buffer's power
is split over the groups in proportion to the clock pin capacitance of the sinks below it, so a
leaf goes to the groups it drives and a trunk buffer to all of them. The memories' clock pins
(25 fF each) and the partitions' ``clk`` pins take their share of the tree as rows of their own.
The group sums equal sign-off's sequential and clock figures to the last digit.

The enable status is read from the synthesized netlist. A flop whose synthesis name carries an
enable (``$_DFFE_``, ``$_SDFFE_``, ``$_SDFFCE_``) has a load enable in the RTL, and the others
load at every edge.

Partition groups
----------------

Load shares in % of the core edges. Power in mW, sequential (seq) and clock.

============================  =====  ===========  =====  =====  =========  ===========  ========  ==========
Group                         Flops  Enable/none  Flood  Rest   Seq flood  Clock flood  Seq rest  Clock rest
============================  =====  ===========  =====  =====  =========  ===========  ========  ==========
stage IN                      160    0 / 160      100.0  100.0  0.447      0.106        0.477     0.106
stage H1                      207    0 / 207      100.0  100.0  0.487      0.139        0.484     0.139
stage H2                      125    0 / 125      100.0  100.0  0.265      0.084        0.279     0.084
stage RD                      133    0 / 133      100.0  100.0  0.283      0.090        0.299     0.090
stage RQ                      498    0 / 498      100.0  100.0  0.853      0.336        0.830     0.336
stage SK                      330    0 / 330      100.0  100.0  0.574      0.222        0.549     0.222
stage MN                      252    0 / 252      100.0  100.0  0.422      0.169        0.418     0.169
stage SB                      144    0 / 144      100.0  100.0  0.241      0.096        0.236     0.096
stage DB                      42     0 / 42       100.0  99.9   0.071      0.028        0.070     0.028
stage CB                      6      0 / 6        12.1   2.6    0.009      0.004        0.008     0.004
stage AI                      4      0 / 4        12.1   2.6    0.006      0.003        0.006     0.003
stage AG                      4      0 / 4        12.1   2.6    0.006      0.003        0.006     0.003
stage GI                      5      0 / 5        12.0   2.6    0.008      0.003        0.007     0.003
stage VO                      5      0 / 5        12.0   2.6    0.008      0.003        0.007     0.003
sketch ages                   1024   1024 / 0     89.9   19.2   1.438      0.712        1.427     0.712
bucket row ages               512    512 / 0      3.1    0.7    0.742      0.352        0.682     0.352
sketch bypass                 832    0 / 832      100.0  100.0  1.292      0.571        1.310     0.571
bucket bypass                 320    0 / 320      100.0  100.0  0.634      0.217        0.634     0.217
class buckets                 389    0 / 389      100.0  90.4   0.574      0.272        0.567     0.272
configuration, thresholds     904    824 / 80     1.2    2.4    1.314      0.625        1.301     0.625
statistics counters           330    330 / 0      100.0  21.4   0.484      0.228        0.480     0.228
timebase                      67     32 / 35      100.0  99.1   0.106      0.046        0.105     0.046
MBIST collars                 98     13 / 85      0.0    0.0    0.143      0.067        0.143     0.067
spare flops                   32     0 / 32       0.0    0.0    0.047      0.022        0.047     0.022
other                         9      0 / 9        0.0    0.0    0.011      0.020        0.010     0.020
memory clock pins             \-     \-           \-     \-     \-         0.260        \-        0.260
total                         6432   2735 / 3697                10.464     4.679        10.381    4.679
============================  =====  ===========  =====  =====  =========  ===========  ========  ==========

The shares of the partition's sequential and clock power are nearly the same at the flood and at
rest. The largest are the sketch ages (13.7% of sequential, 15.2% of clock), the configuration
and threshold registers (12.6%, 13.4%), the sketch bypass (12.3%, 12.2%), stage RQ (8.2%, 7.2%)
and the bucket row ages (7.1%, 7.5%). The memories' clock pins take 5.6% of the clock power.

Stages IN to DB and both bypasses change at nearly every edge, also at rest. Their registers have
no enable, and the testbench drives new descriptor fields at every edge whether the valid is high
or not, so the pin registers and everything computed from them change. The descriptor time also
steps at every edge. Stages CB to VO change only with a verdict or a class bucket request.

Top groups
----------

======================================  =====  ===========  =====  =====  =========  ===========  ========  ==========
Group                                   Flops  Enable/none  Flood  Rest   Seq flood  Clock flood  Seq rest  Clock rest
======================================  =====  ===========  =====  =====  =========  ===========  ========  ==========
aggregate buckets                       724    3 / 721      100.0  99.1   1.068      0.641        1.061     0.641
ring bridge and irl_regs, ``clk``       870    380 / 490    13.0   17.1   1.258      0.843        1.255     0.843
ring bridge and irl_regs, ``ring_clk``  162    92 / 70      100.0  93.5   0.021      0.010        0.021     0.010
TAP, ``tck``                            91     76 / 15      0.0    0.8    0.003      0.002        0.003     0.002
MBIST sequencer                         204    83 / 121     0.0    0.0    0.315      0.215        0.315     0.215
port registers                          128    0 / 128      100.0  99.1   0.219      0.120        0.211     0.120
other, ``clk``                          40     0 / 40       0.0    0.0    0.058      0.057        0.058     0.057
other, ``ring_clk``                     4      0 / 4        0.0    0.3    0.000      0.001        0.000     0.001
partition clock pins                    \-     \-           \-     \-     \-         0.157        \-        0.157
total                                   2223   634 / 1589                 2.943      2.045        2.924     2.045
======================================  =====  ===========  =====  =====  =========  ===========  ========  ==========

Shares are of each group's own clock edges (18,738 core, 1,561 ``ring_clk`` and 390 ``tck`` edges
over the run). The aggregate buckets take 36% of the top's sequential power and 31% of its clock
power, the ring bridge and register block 43% and 41%. The aggregate's refill registers and
cycle count change at every edge, also at rest.

Clock trees by level
--------------------

Level 1 is the buffer at the clock port. Power in mW.

=========  =====  =======  ======  ==========================  ======  ======
Tree       Level  Buffers  Leaves  Cells                       Flood   Rest
=========  =====  =======  ======  ==========================  ======  ======
partition  1      1        0       BUFx12f                     0.021   0.021
partition  2      4        0       BUFx12f                     0.103   0.103
partition  3      31       8       BUFx12f                     0.724   0.724
partition  4      380      380     3 BUFx12f, 377 BUFx8        3.830   3.830
top clk    1-4    4        0       BUFx16f                     0.067   0.067
top clk    5-8    11       4       BUFx16f, BUFx4f             0.178   0.178
top clk    9-12   20       0       BUFx12f, BUFx8, BUFx4f      0.430   0.430
top clk    13     92       92      91 BUFx12f, 1 BUFx4f        1.357   1.357
ring_clk   1-2    11       10      BUFx12f, 10 BUFx8           0.010   0.010
tck        1-3    7        5       BUFx12f, INVx11             0.001   0.001
=========  =====  =======  ======  ==========================  ======  ======

The partition's eight level 3 leaves are the memories' clock buffers. The leaves take 82% of the
partition's tree power and 66% of the top's. The tree's power is the same at the flood and at rest,
since no buffer is gated. The table of ``make power-groups`` gives the top's levels one by one.

Memories
--------

The memories' Liberty views give their clock pins 1.345 pJ a rising and a falling edge each,
with no ``when`` condition, so a clock edge costs the same with a read, a write or neither. The
only conditions are on ``wdata_in`` and ``wd_in`` (write enable high or low), with equal values
both ways, and the enable, address and data pins cost 0.013 pJ a transition. The split below
therefore divides each clock pin's power by the edges in which its port reads, writes or does
neither. It is an estimate: a real memory gates its array with its enables, and its idle edge
costs far less than its access.

One memory of a partition, in mW. A register file has a read clock (``rclk``) and a write clock
(``wclk``), the RAM one clock. Reads and writes in % of the edges.

==========================  =====  ===========  ============  ======  =====  =======  ======  =====
Memory, run                 Reads  Writes       Read clock    Write   Idle   Leakage  Stated  Total
==========================  =====  ===========  ============  ======  =====  =======  ======  =====
sketch row, flood           100.0  100.0        3.229         3.229   0.000  0.129    3.000   9.590
sketch row, rest            21.3   21.3         0.689         0.689   5.080  0.129    3.000   9.588
bucket table, flood         100.0  100.0        3.229         3.229   0.000  0.129    3.000   9.606
bucket table, rest          21.3   21.3         0.689         0.689   5.080  0.129    3.000   9.591
profile RAM, flood          100.0  0.0          3.229         0.000   0.000  0.129    1.000   4.358
profile RAM, rest           21.3   0.2          0.689         0.006   2.534  0.129    1.000   4.358
==========================  =====  ===========  ============  ======  =====  =======  ======  =====

The other pins and outputs add at most 0.020 mW a memory. Each of the six register files reads and
writes in nearly the same edges (every descriptor reads its row and writes it back nine edges later
at most), and the profile RAMs
are written only by configuration, 32 times a partition before the flood. At rest 35.6 mW of a
partition's memory power are clock edges with no access, 42% of its 83.5 mW.

Accesses whose result goes unused
---------------------------------

We read the sketch row, the bucket table and the memory wrappers for accesses that no later stage
needs, and counted them with the probes of ``scripts/power_sram_probe.sv``. Counts are over the
eight partitions, in the window and over the whole run.

==================================================================  ======  ======
Access                                                              Flood   Rest
==================================================================  ======  ======
sketch lookups (each reads and writes its row), per row             31,784  32,000
sketch writes of the word the memory already holds, per row         26,072  26,093
sketch reads of a word of age 3 (data replaced by zero), per row    856     968
sketch reads replaced by a bypass entry, per row                    0       0
source bucket reads of a row of age 3 (never written or stale)      856     968
destination bucket reads of a row of age 3                          864     968
bucket reads replaced by one of the five in-flight entries          0       0
bucket reads dropped (stolen port or unwritten profile)             0       0
profile reads forwarded from the buffer or of an unwritten profile  0       0
source accesses of an offender (read and write, refill only)        1,920   1,927
destination accesses of a failed descriptor (refill only)           1,919   1,927
bucket writes of the word the memory already holds                  0       0
==================================================================  ======  ======

The same-value sketch writes are 82% of the sketch writes at the flood. The decay halves a counter
and the lookup adds one, so a counter of 1 or 2 at age 1 is written back unchanged. The age flops
still change at such a write. A read of age 3 returns a word that the update stage replaces by
zero, and a bucket read of age 3 is replaced by the full burst. The accesses of a descriptor that
an earlier check has failed only refill the row and rewrite its tag, so suppressing them would
change the collision counts, which count a tag mismatch. No read enable is high without a valid
descriptor at its stage, since every read enable is the stage's live bit.

Where the saving can come from
------------------------------

A gate costs the ASAP7 ICGx1 cell's own clock power, 1.38 fJ in an enabled edge at 8 fF of load
and 0.34 fJ in a stopped edge, against 1.21 fJ for each SDFHx1 flop that holds its value (1.45 uW
at 1.2 GHz, which sign-off gives an idle spare flop to within 0.2%). A gate with a few flops behind it
therefore pays for itself when the flops hold their value in most edges, and never when they load
in nearly every edge. We estimated one gate a leaf cluster of each
group, with the flops stopped in the edges in which the group takes no new value, and with the
group's share of its leaf buffers stopped as well. The load share counts edges with a change, so
an enable that is high with no change is not seen, and the figures are upper bounds for a gate
driven by the RTL's own enables.

=============================  =====  =====  =========  ========
Group with RTL enables         Flops  Gates  Net flood  Net rest
=============================  =====  =====  =========  ========
sketch ages                    1024   81     0.089      1.648
bucket row ages                512    47     0.995      1.022
configuration, thresholds      824    108    1.626      1.604
statistics counters            330    33     -0.054     0.510
timebase                       32     7      -0.012     -0.011
MBIST collars                  13     7      0.024      0.024
top ring bridge and irl_regs   380    51     0.686      0.649
top MBIST sequencer            83     6      0.198      0.198
top TAP                        76     5      0.003      0.003
=============================  =====  =====  =========  ========

The net saving in mW counts only the groups that gain, 2.73 mW a partition at the flood and
4.81 mW at rest, and 0.89 mW and 0.85 mW at the top. For the block that is 22.8 mW at the flood
(3.4% of 674.4 mW) and 39.3 mW at rest (5.8%). The configuration registers and the bucket row
ages hold their value in nearly every edge at the flood and at rest, and the sketch ages and the
statistics counters at rest. The statistics counters and the timebase load at every edge at the
flood and must not be gated there.

Two larger savings need more than the existing enables:

- the memories' clocks stopped in the edges without an access would save 35.6 mW a partition at
  rest on these views (284 mW for the block) and nothing at the flood, for 14 gates a partition;
- stages IN to DB and both bypasses, gated by their own stage's valid, would save about 6 mW a
  partition at rest (79% of their 7.6 mW) and nothing at the flood.

Of the memory accesses, the sketch write of an unchanged word can be suppressed when the update
stage took the word from the memory (no bypass hit) and the updated word equals it, which at the
flood is 82% of the sketch writes. Reads of a row or word of age 3 can be suppressed, since the
age flops already give the answer, and the bucket accesses of a failed descriptor can be
suppressed only if the collision counts may change. With these memory views a suppressed access
saves only its pin transitions, unless the memory's clock is stopped in that edge as well.

Reproduction and checks
-----------------------

``make power-groups`` writes the tables of both levels into ``build/power`` from the final
netlists, the synthesized netlists and four sign-off folders (``POWER_PIPE_REST``,
``POWER_PIPE_FLOOD``, ``POWER_TOP_REST``, ``POWER_TOP_FLOOD``), with the window in
``POWER_FROM_NS`` and ``POWER_TO_NS``. It simulates the workload once (3 s) and takes about two
minutes. The script stops with a message on a missing file, an unparsed netlist statement,
Liberty group or simulation line, a row of ``instances.tsv`` that does not parse or whose parts do
not add up, and a netlist cell without a row. ``make power-groups-bad`` cuts the partition's table
inside row 90,001 and passes only when the script refuses it, which it does:

.. code-block:: text

   cut-off table rejected: power_groups: build/power/bad/rest/power/instances.tsv:90001: unparsed line 'FILLER_320_1146	FILLER_ASAP7_75t_L	0.0'

Not checked: the load shares come from the RTL, not the netlist, and a flop that synthesis added
without an RTL name (the spares and lockup latches) is taken as never changing. The gating figures
are estimates from the Liberty tables and do not include the enable logic that a gate replaces,
the gate's own wiring or a rebuilt tree. The memory split rests on typical-only views that state
no access power.
