Solvang-IRL production test
===========================

Solvang-IRL is tested in production in two ways. Every register of the eight partitions
and all but 103 registers of the top are scan flops on 68 chains, which the tester loads
and unloads through ``scan_in`` and ``scan_out``. The 64 memories are tested by a March
C- pass that the MBIST sequencer at the top runs in all of them at once, started and read
out through the TAP. The ports are given in the Solvang-IRL interface (section Ports). This
note gives what the test program needs beyond them.

The chains, their order and the register counts were read from the final netlists and DEFs of
partition run 16 and top run 32 (``make chain-order``). ``make test-netlists`` shifts every chain
and runs the reset checks on those netlists in each build (run record "Production test checks on
the netlists").

Scan
----

Modes
~~~~~

The tester holds ``test_mode`` high for the whole scan test. In test mode the core and
ring reset pins bypass their synchronisers, so that the tester controls the resets.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - shift
     - 1
     - 1
     - ``clk`` and ``ring_clk`` with one 100 MHz waveform, ``tck`` low
   * - capture
     - 0
     - 1
     - ``clk`` at 833 ps, ``ring_clk`` at 10 ns

During shift we hold ``rst_n`` and ``ring_rst_n`` high and ``trst_n`` low. The TAP is not
scanned, and with ``trst_n`` low it stays in Test-Logic-Reset and cannot start MBIST.
The other inputs may take any value, since every scan flop takes ``SI`` while
``scan_en`` is high.

Chains
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Flops a chain
     - Lockup latches
   * - ``irl_pipe``
     - 8
     - ``scan_in[7:0]``, ``scan_out[7:0]`` of the partition
     - 815 in the even chains, 816 in the odd ones
     - one at the end of every chain
   * - ``irl_top``, through the partitions
     - 64
     - bits 8p to 8p+7 for ``u_pipe<p>``
     - as the partition's chain
     - the partition's own
   * - ``irl_top``, its own
     - 4
     - bits 64 to 67
     - 523 (chains 64 and 66) and 524
     - two in chain 64, none in the others

A partition chain runs from its ``scan_in`` pin through 815 or 816 flops to a lockup
latch (``DLLx1``, named ``scan_lockup_<chain>``), then through an AND gate with
``scan_en`` and a port buffer to its ``scan_out`` pin. At the top, the partition's scan
pins are wired to the die's ports through port buffers alone, so chains 0 to 63 are the
partition chains. The top's own 2,094 scan flops form chains 64 to 67, each ending in the
same AND gate and port buffer. Chain 64 starts with its ``ring_clk`` part:

#. the lockup latch ``scan_lockup_0_0``, clocked by ``clk`` like the scan input that
   feeds it,
#. the 160 ``ring_clk`` flops of the ring bridge,
#. the lockup latch ``scan_lockup_0_1``, clocked by ``ring_clk``,
#. 363 ``clk`` flops.

The other top chains hold ``clk`` flops only.

The flops of the spare cell clusters (two a cluster, 32 in the partition and 24 in the top)
are not on the chains. Their inputs are tied low and their outputs are open. The ``MONITOR``
bit of ``VERDICT_CONTROL`` is a register of the RTL, ``u_regs.monitor``, stitched by placement
like any other: it stands at bit 260 of the partition's chain 3, between ``u_regs.threshold[12]``
and ``u_verdict.u_destination_collisions.value[6]``.

A lockup latch is transparent while its clock is low, and its clock is that of the flop or
port before it. It holds the bit through the high half of the cycle, so the flop after it
may be clocked up to half a period early or late, and it adds no shift cycle. The chain
length in shift cycles is therefore the number of flops. No lockup latch lies on a
functional path.

The 103 registers of the top that are not on a chain are the TAP (91 registers, with
its synchronisers), the four flops of the core and ring reset synchronisers, the
asynchronously cleared ``u_ring_bridge.out_valid``, and the first stage of the seven
other synchronisers into ``clk`` and ``ring_clk``.

Shifting
~~~~~~~~

The tester drives ``scan_in`` in the first fifth of each cycle after the rising edge and
strobes ``scan_out`` in the last fifth before the next rising edge. These are the scan
ports' budgets in the constraints. A partition chain changes ``scan_out`` after the falling
edge, through its latch, and a chain of the top after the rising edge.

ASAP7 scan flops (``SDFHx*``) have a ``QN`` output only, so every flop inverts. For a
chain of L flops:

- The bit that enters at rising edge m is strobed at ``scan_out`` just before edge m + L,
  inverted when L is odd.
- After L shift cycles, the flop at bit position k (counted from ``scan_in``, 1 to L)
  holds the bit that entered at cycle L - k, counting cycles from 0. Its ``QN`` carries
  that bit inverted when the table's ``inverted`` column is 1.

Chains of 815 and 523 flops therefore return their data inverted, and those of 816 and 524 flops
return it true. ``make chain-order`` writes the length and polarity of every chain
into ``build/test/chains/irl_pipe.log`` and ``irl_top.log``, and prints the summary line of
each level.

Capture
~~~~~~~

After the last shift edge the tester stops both clocks, lowers ``scan_en`` and waits for its
buffer tree to settle. ``scan_en`` and ``test_mode`` are constants of each mode in the
constraints, so a change of either is not timed and must fall while the clocks are stopped.
The capture then runs with ``test_mode`` still high, ``trst_n`` low, ``clk`` at 833 ps and
``ring_clk`` at 10 ns, as the capture mode is timed. Afterwards the clocks stop again,
``scan_en`` rises, and the unload begins with the strobe before the first shift edge.

- With ``scan_en`` low every flop takes ``D``, and every ``scan_out`` reads 0 through its AND
  gate, so nothing can be strobed during the capture.
- With ``test_mode`` high, ``rst_n`` and ``ring_rst_n`` pass their synchronisers, so a
  pattern can drive both resets directly. Inside the partitions the reset acts through the
  scanned pin register of ``rst_n``.
- When ``scan_en`` rises, a partition chain shows its last flop at ``scan_out`` through the
  lockup latch, which is open while ``clk`` is low, and a top chain shows its last flop
  directly.
- The 64 memories are not scanned and have no bypass. The registers that take their read
  data capture an unknown word unless the pattern has written that word first.
- The 103 registers off the chains keep whatever they held, and the first stage of each
  synchroniser between ``clk`` and ``ring_clk`` is among them.

No patterns have been generated yet, so this note gives no fault coverage.

Chain order
~~~~~~~~~~~

``make chain-order`` reads the final DEF of both levels and writes one table a level,
``build/test/chains/irl_pipe.chains`` and ``build/test/chains/irl_top.chains``. The
top's table follows each partition chain through the partition's own DEF, so it lists all
68 chains with names ``u_pipe<p>/<instance>`` inside the partitions. The script fails when
a chain is open, forks, loops, leaves a scan flop out or changes clock without a lockup
latch. A spare flop counts as a scan flop once its output drives a pin.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``chain``
     - scan port bit
   * - ``position``
     - place on the chain from ``scan_in``, latches counted
   * - ``bit``
     - flops up to and including this one, which a latch shares with the flop before it
   * - ``instance``
     - cell instance
   * - ``kind``
     - ``flop`` or ``lockup``
   * - ``clock``
     - clock port behind the cell's ``CLK`` pin
   * - ``inverted``
     - 1 when the cell's output carries the complement of the bit as it entered

Scan input cones
~~~~~~~~~~~~~~~~

In func, capture and mbist, ``scan_en`` is held at 0 by case analysis, which deselects every
``SI`` pin but leaves the path from ``scan_in[64]`` into the D pin of ``scan_lockup_0_0``
timed. A setup false path from ``scan_in*`` in those modes is only safe when no scan input
reaches anything but a deselected ``SI`` pin. ``make scan-input-cone`` proves this on the
flat netlist, the top's final netlist with each ``u_pipe<p>`` linked to the partition's
final netlist as flat timing links them.

From each of the 68 scan inputs the check walks forward through buffers, inverters and the
D to Q path of the ``scan_lockup_*`` latches, and into a partition at its ``scan_in`` pins
only. Every pin that it reaches must be the ``SI`` pin of a scan flop whose ``SE`` pin is
fed from the ``scan_en`` port through buffers and an even number of inverters, the
partition's ``scan_en`` port included. The cells are sorted by the functions in the kit's
Liberty files, so a scan flop is a flip-flop whose next state follows ``SI`` only while
``SE`` is 1. Any other pin reached fails the check by name, for example a functional D pin,
a gate input, a clock pin, an output port or another partition pin. The check also fails
on a missing file, a netlist statement it cannot read, a cell without Liberty or LEF pin
directions, fewer than 68 scan inputs, fewer than 8 partition copies and fewer than 68
first flops. On the final netlists each scan input reaches exactly one ``SI`` pin, with
``scan_lockup_0_0`` before the one of chain 64. The report is
``build/test/scan_cone/irl_top.rpt``.

``make scan-input-cone-bad`` runs the check on three copies made from the real netlists.
In the partition, the port buffer of ``scan_in[0]`` also drives a functional D pin, which
must fail in all eight copies. In the top, the port buffer of ``scan_in[66]`` drives a
functional D pin, and in a third copy the first flop of chain 65 has its ``SE`` pin on a
tie-low cell.

The check follows the structure alone. It does not read the constraints, so the case
analysis on ``scan_en`` in each mode is checked by timing. The chains past their first flop
are the subject of ``make chain-order``.

Memory BIST
-----------

TAP registers
~~~~~~~~~~~~~

The TAP has a 4-bit instruction register, which captures ``0001``. Every register is shifted
bit 0 first, in at ``tdi`` and out at ``tdo``. ``tdo`` changes on the falling edge of ``tck``,
and ``tdo_en`` is high in Shift-DR and Shift-IR only.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Length
     - Capture
     - Update
   * - ``IDCODE``, selected in Test-Logic-Reset
     - ``0001``
     - 32
     - ``32'h31C1_D001``
     -
   * - ``MBIST_CTRL``
     - ``1000``
     - 2
     - bit 0 ``done``, bit 1 ``running``
     - bit 0 = 1 with bit 1 = 0 starts a run, bit 1 = 1 aborts it
   * - ``MBIST_STATUS``
     - ``1001``
     - 66
     - bit 0 ``done``, bit 1 ``running``, bit 2 + i ``fail[i]``
     -
   * - ``BYPASS``
     - ``1111`` and the other 12 codes
     - 1
     - 0
     -

The fail flags read 0 while ``done`` is 0.

Memories
~~~~~~~~

Each partition holds eight memories, each behind a wrapper with a collar that
multiplexes the test operations onto the macro's ports, compares every read and keeps a
sticky fail flag. The flag of memory j of ``u_pipe<p>`` is ``fail[8p + j]``.

.. list-table::
   :header-rows: 1

   * - j
     - Memory
     - Macro instance in the partition
     - Macro
   * - 0 to 3
     - sketch row j
     - ``g_row[j].u_sketch_row.u_sram.u_macro``
     - ``fakeregfile_128x64``
   * - 4
     - source bucket table
     - ``u_source_table.u_bucket_sram.u_macro``
     - ``fakeregfile_128x64``
   * - 5
     - source profiles
     - ``u_source_table.u_profile_sram.u_macro``
     - ``fakeram7_64x28``
   * - 6
     - destination bucket table
     - ``u_destination_table.u_bucket_sram.u_macro``
     - ``fakeregfile_128x64``
   * - 7
     - destination profiles
     - ``u_destination_table.u_profile_sram.u_macro``
     - ``fakeram7_64x28``

The collar compares the 64-bit words in eight groups of eight bits and the 28-bit words in
four groups of seven, over two edges, and any group that differs sets the flag. The flag
names the memory but not the address or bit.

Sequence and run length
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer runs March C- over addresses 0 to 127 with words of all zeros or all ones.
A read and its write at one address take two cycles. The profile memories ignore the
addresses from 64 up.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
     - ``clk`` cycles
   * - 0
     - up
     - w0
     - 128
   * - 1
     - up
     - r0, w1
     - 256
   * - 2
     - up
     - r1, w0
     - 256
   * - 3
     - down
     - r0, w1
     - 256
   * - 4
     - down
     - r1, w0
     - 256
   * - 5
     - up
     - r0
     - 128

The March takes 1,280 cycles. A wait of 16 cycles before it lets descriptors already in
the pipeline finish, and another 16 after it let the last compares land, so ``done``
rises 1,312 ``clk`` cycles after the sequencer takes the start. The start request is set
on the falling ``tck`` edge in Update-DR and is taken at the third rising ``clk`` edge after
it, and ``done`` reaches the TAP through two ``tck`` flops. At 833 ps and 40 ns the run
takes 1.1 us, or 28 ``tck`` cycles.

On the netlists ``u_pipe0`` sees ``mbist_active`` for 1,312 cycles, the first of the
1,280 operations 17 cycles after it rises and the last 16 cycles before it falls, in the
order of the table above. The partitions deny descriptors with reason 7 for 1,328 cycles,
which adds their drain of 16. A Capture-DR of ``MBIST_STATUS`` reads ``done`` 1 from the
30th rising ``tck`` edge after the edge that entered Update-DR, and 0 at the 29th.

Test program
~~~~~~~~~~~~

``rst_n`` must be high and ``clk`` running before the start, since a start that meets a
core reset is dropped.

#. Hold ``trst_n`` low with ``tms`` high, then release it, and go to Run-Test/Idle. The TAP
   selects IDCODE. Optionally shift out IDCODE and compare.
#. Load ``MBIST_CTRL`` into the instruction register, and shift in 1 and then 0, so that
   bit 0 (start) is 1 and bit 1 (abort) is 0. Update-DR starts the run.
#. Stay in Run-Test/Idle for 40 ``tck`` cycles, or poll by shifting two zeros through
   ``MBIST_CTRL``, which starts nothing, until it captures ``running`` 0 and ``done`` 1.
#. Load ``MBIST_STATUS`` and shift out its 66 bits. The first bit out is ``done``, the
   second ``running``, and bit 2 + 8p + j, counting the first bit out as bit 0, is the flag
   of memory j of ``u_pipe<p>``.

The device passes when ``done`` is 1, ``running`` 0 and all 64 flags 0. With the wait of 40
cycles the status is captured at the 54th rising ``tck`` edge after Update-DR, 24 edges
after ``done`` is first seen. The program takes 139 ``tck`` cycles from Test-Logic-Reset,
5.6 us at 25 MHz, and 37 more with the IDCODE read.

When MBIST ends, by completion or abort, the memories hold test patterns, and the design
treats every sketch word, bucket row and profile as after a core reset. A test that runs
traffic after MBIST must write the profiles again.

Abort
~~~~~

An update of ``MBIST_CTRL`` with bit 1 set, Test-Logic-Reset or ``trst_n`` ends a run at
once. ``done`` stays clear and the fail flags then read 0, even when the run before had
set some, so an aborted run can never be read as a pass. A core reset also ends a run and
clears ``done``, after which the flags read 0. A start during a run is ignored. Each of these was seen on
the netlists.

An abort can fall on a read, and the collar's compare register then holds the read's check
as MBIST stops. The next run needs no core reset before it, so every collar register must
follow its inputs while MBIST is idle, and a clock gate that holds the compare registers
closed outside MBIST would make that run flag good memories. On the netlists three March
operations still reach ``u_pipe0`` after ``trst_n`` falls.

Memory faults in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's memory models can hold three kinds of fault, chosen by plusargs, in RTL and
netlist runs alike. The stuck bit and the word fault act on the data that a read returns, and the
coupling fault on the stored words.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Fault
   * - ``+mbist_stuck=PATTERN``
     - bit 0 of every word reads 1 in each memory that matches
   * - ``+word_fault=PATTERN``
     - one bit of one word reads a fixed value in each memory that matches
   * - ``+word_fault_address=A``, ``+word_fault_bit=B``, ``+word_fault_value=V``
     - the word, the bit (0 to 63, or 0 to 27 in a profile memory) and the value of the word
       fault, all three required
   * - ``+coupling_fault=PATTERN``
     - a write that takes bit B of the aggressor word from 0 to 1 sets bit B of the victim word,
       in each memory that matches, for the aggressor's first five writes
   * - ``+coupling_fault_aggressor=A``, ``+coupling_fault_victim=V``, ``+coupling_fault_bit=B``
     - the two words and the bit of the coupling fault, all three required

A pattern is a list of instance names separated by dots. Each name must appear, in order, in the
instance path once everything but letters and digits is removed, so ``u_pipe0.g_row_3.u_sketch_row``
matches ``g_row[3]`` in the RTL and the flattened names of a netlist. A matching memory that is
given no complete word fault, or an address or bit that it does not hold, prints so and gets none.

A March C- pass writes every word five times, so the coupling fault lasts for one pass. With the
aggressor below the victim, only the ascending r0, w1 element (element 1) reads the victim after
the aggressor has risen. A pass with every element descending, or one that never reads, misses it.

The ``mbist_fault`` run of the testbench places all three kinds:

- a stuck bit in ``u_pipe5.u_destination_table.u_profile_sram``, which the reference model does
  not hold, so pipe 5 gets no traffic apart from the start of the first MBIST run;
- bit 19 of word 37 at 0 in sketch row 3 of ``u_pipe0``, which is bit 3 of the lane 1 counter.
  The reference model holds this defect, so pipe 0 keeps its traffic;
- a coupling fault in all 64 memories, from bit 12 of word 22 to bit 12 of word 41.

The run starts with an MBIST pass of its own, before any profile or descriptor writes a memory,
and that pass must report all 64 flags. The coupling fault is then spent.

The later MBIST runs must report flags 3 and 47 and no others. The word fault shows only in a word
read from the memory, because the row's bypass serves a word written up to three edges before its
read, and the model follows the same rule. Then pipe 0 gets decay off, an offender threshold of
12 and 20 rounds of eight keys on lane 1 of row 3, one on word 37 and one on each word
that differs from it in one address bit. Each word comes round every eighth cycle. The key of word
37 never counts past 8 in that row and is never an offender, and every other key is an offender
from its 13th descriptor, 56 in all, which the run also checks through the offender count. A design
that puts a key of row 3 in another word than the hash names gives other verdicts for the keys
involved, and the run fails on them.

The run ends with nine MBIST runs, each read through ``MBIST_STATUS`` with a core reset of 10 to 15
``clk`` cycles that falls 90, 80, 70, 60, 50, 30, 10, 4 or 0 ns before the Capture-DR edge. Each
read must give ``done`` 1 with flags 3 and 47, or ``done`` 0 with no flag, and both must occur.
Because ``done`` reaches the TAP through two ``tck`` flops, every read but the one with the fall at
90 ns gives ``done`` 1.

Monitor mode in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``mbist`` run goes on after its MBIST checks with trials of monitor mode
(Solvang-IRL interface, section Monitor mode). Every pipe sends in every cycle from one script of
512 cycles, with one hot key in three and a configuration under which each check can deny.
Each verdict's reason is checked against the reference model. So is its allow bit, except
between the slot of a ``VERDICT_CONTROL`` write and the slot of its response, where each pipe
may change mode once and never back.

#. After a core reset every ``VERDICT_CONTROL`` reads 0. A broadcast write sets ``MONITOR``,
   and all eight partitions read it back.
#. The script runs with a profile write that takes the port in every pipe (reason 6). An
   ``OFFENDER_THRESHOLD`` write with bit 0 clear follows, after which ``MONITOR`` must still
   read 1, and the script runs again through an MBIST run (reason 7). The pass fails unless it
   gives verdicts of all eight reasons. The verdict, collision and level counters are read.
#. A core reset must clear the bit, and the same pass runs with ``MONITOR`` clear.
#. In mid-traffic a broadcast write sets ``MONITOR`` and another clears it. Then it is set in
   pipe 3 alone and later in pipe 4 alone, with the neighbours enforcing.
#. With pipe 4 monitoring, a broadcast ``OFFENDER_THRESHOLD`` write with bit 0 set and a
   write to pipe 4 with bit 0 clear must leave every bit as it was.

The ``reset`` run sets ``MONITOR`` in the odd pipes before its core reset in mid-traffic, and
reads 0 after it. The ``registers`` run reads the reset value, writes and reads the register
with all bits set and at random, reads a broadcast write back, and runs its statistics traffic
with the odd pipes monitoring. Offset ``0x006`` takes the place of ``0x005`` among the
offsets that must be answered ERROR.

Core reset during a ring request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring half takes a read's answer at the third ``ring_clk`` edge after the core's acknowledge,
about 40 ns after the request's slot. The ``reset`` run reads ``ID`` 61 times with a core reset of
10 to 15 ``clk`` cycles that falls from the slot to 60 ns after it, in steps of 1 ns. Each answer
must be ERROR or OK with 0x1C1D0003, and both must occur. It then reads ``ID`` 20 times around
core resets of 1 to 5 ``clk`` cycles: ten that fall 0.2 to 1.6 ns after the read's slot, and ten
of 1 or 2 cycles that rise 0.3 to 1.2 ns before it. Each answer must be ERROR or OK with
0x1C1D0003, and each group must give OK at least once.

The ``reset`` run then writes ``SCRATCH`` 24 times with a core reset that falls 0.3 to 9.2 ns
before the write's slot: 16 pulses of 1 to 12 ``clk`` cycles, shorter than one ``ring_clk``
period, and 8 of 13 to 34 cycles. Before each, ``SCRATCH`` holds a value of its own, which the
reset clears, and a read after the answer tells whether the write was carried out. The read must
return 0 or the written value. A write answered OK must have been carried out, and one answered
ERROR in its own slot must not; each slot comes before the core-ready flag falls, so no write of
this sweep is answered in its own slot. OK, ERROR carried out and ERROR not carried out must each
come at least once (run record "Ring writes across a core reset").

In every run the bench's ring checker holds the node to the interface's section Register ring.
A request in a slot within 41 ns after ``rst_n`` falls may be taken or answered ERROR. In a later
slot it must be answered ERROR in its own slot while ``rst_n`` is low and until 5 ``clk`` cycles
after it rises; after that either answer may come until 6 ``clk`` cycles and 42 ns after the
rise. A response to a request taken before the fall that leaves more than 41 ns after it must be
ERROR, unless the ``rst_n`` pulse was shorter than one ``ring_clk`` period. Besides the
1- to 5-cycle pulses above, the ``reset``, ``mbist``, ``mbist_fault`` and ``mbist_abort`` runs
drive core resets of 10 to 12 ``clk`` cycles (8.33 to 9.996 ns), which are that short too.

Sketch decay and class bucket writes in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before its saturation phase the ``sketch`` run sends one key in every pipe with everything
but the offender check open. The decay alone bounds the estimate here, so we check that no
verdict has reason 1, as well as checking each verdict against the reference model.

- With ``DECAY_CONTROL`` at 0x103, pipe p sends the key at the counts n with n mod 8 = p,
  60 descriptors each. Across the pipes the decay tick falls at every edge between a
  descriptor's read and its write-back. One tick falls between two descriptors of a pipe, so
  every estimate is 1. The pass runs twice, at thresholds 3 and 1.
- With ``DECAY_CONTROL`` at 0x10A, every pipe sends the key at every edge for 7,000 cycles.
  Halved at each tick, the estimate never exceeds 2,048, which is the threshold of pipes 1
  to 7. Pipe 0 has a threshold of 5,000.

After its single refill the ``registers`` run sets ``REFILL_SHIFT`` to 0 and every class to
RATE 3 and BURST 4. Once a level reads 4, a broadcast write sets RATE 0 with a BURST from 5 to
24, and the level must still read 4. This is done twice with other BURST values, and each class
is read in two partitions.

Checks
------

The make fragment ``test.mk`` and the script ``scripts/tap_mbist_check.sh`` hold our own checks
of these facts on the netlists. They read the final netlists and DEFs and never rebuild them,
and a missing input fails the check. For a change in metal, the same targets run on the
changed netlists and DEFs with ``TEST_PIPE_FINAL`` and ``TEST_TOP_FINAL`` pointing at them
(Solvang-IRL plan, section Metal changes).

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``chain-order``
     - the chain tables of both levels from their final DEFs
   * - ``scan-shift-pipe``, ``scan-shift-top``
     - 96 pseudo-random bits through every chain of the partition netlist and of the top
       netlist with eight partition netlists, compared at ``scan_out`` after exactly the
       chain's length with its polarity
   * - ``scan-shift-bad``
     - the same on a partition netlist copy with one flop dropped from chain 3, which must
       fail on chain 3 alone
   * - ``reset-rtl``, ``reset-pipe``, ``reset-top``
     - four-state run from unknown registers and memories through the three resets, a
       burst of descriptors and two TAP scans, which fails on any unknown control output
   * - ``reset-bad``
     - the same on a partition netlist copy whose ``verdict_valid`` register lost its reset,
       which must fail on ``verdict_valid``
   * - ``scan-gate-bad``
     - the reset check on a partition netlist copy whose scan output gates are ORs, which must
       name the scan outputs that are not held at 0
   * - ``mbist-netlist``
     - the testbench's ``mbist``, ``mbist_fault`` and ``mbist_abort`` runs on the top and
       partition netlists
   * - ``scripts/tap_mbist_check.sh``
     - the facts of the TAP and MBIST sections on the top and partition netlists, driven
       through the die's TAP pins: instruction capture, IDCODE, the length of the register
       behind each of the 16 codes, the March C- operations at ``u_pipe0``'s pins, the reason 7
       window, the least wait that reads ``done``, the three aborts, a core reset and a start
       during a run, then an abort by ``trst_n`` on a read of the March followed by a run with no
       core reset between, which must read no flag. Then one run a memory position with a stuck
       bit in that memory of every partition, and one a partition with a stuck bit in all its
       memories, each of which must read exactly its flags
   * - the same script, last run
     - a copy of the top netlist whose ``u_pipe5`` fail flags 5 and 7 are crossed, which must
       read flag 45 where 47 is expected
   * - ``tap-mbist-idle-bad``
     - the same script's first run on a partition netlist copy whose collar ``check_q`` registers
       keep their value while ``mbist_active`` is low, which must fail the run after the abort on
       a read
   * - ``age-unit``
     - one bucket table with ``age_tick`` driven by the testbench, since the partition steps
       the row age once in 2^30 refill ticks
   * - ``age-bad``
     - the same on a copy of the table that saturates the age at 2, which must fail after the
       third tick
   * - ``port-skew``
     - the ``clk`` arrival at every register on a port path, traced flat through both levels
       by the flat timing run at SS and FF: the chip's descriptor and verdict registers, which
       stand inside the partitions, and for each partition copy the registers on both sides of
       its pins (clock, reset, test and scan pins left out); each set within 5% of the period or
       30 ps of its mean, whichever is larger (41.6 ps), as sign-off holds one level's port
       registers
   * - ``port-skew-bad``
     - the same on a report with one chip port register 55 ps from the mean, which must fail
       on that set

The reset check reads the verdict outputs from the fourth rising ``clk`` edge after
``rst_n`` falls (the second at a partition's own pins), ``ring_out_valid`` and ``tdo_en``
from their resets on, ``tdo`` while ``tdo_en`` is high, and ``scan_out`` from the 16th edge
after ``rst_n`` rises with ``scan_en`` low. With ``scan_en`` low every scan output must also be
0 from the first edge on, reset or not, since the top leaves the partitions' gated chain ends
out of its functional setup checks.

The netlists are simulated with the kit's RVT cell models without delays. The LVT and
SLVT cells have the same function, and ``scripts/cell_flavors.py`` writes them as wrappers
of the RVT models into the build folder. The memories use the testbench's models. Results
are kept in the run record of the production test checks.
