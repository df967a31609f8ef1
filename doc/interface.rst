Solvang-IRL interface
=====================

Solvang-IRL decides, for each packet that would trigger an ICMP reply, whether the
reply may be sent. It serves eight packet pipes. Each pipe sends one descriptor per
cycle of ``clk`` at most and receives one verdict per descriptor, exactly 13 cycles
later. This document gives what is seen at the ports and registers of ``irl_top``,
fully enough to build a reference model and a testbench from. The register map is in
the Solvang-IRL register map, and the implementation in the Solvang-IRL plan.

Ports
-----

Pipe ``p`` (0 to 7) owns bits ``[W*p+W-1:W*p]`` of every descriptor and verdict bus,
where ``W`` is the field width below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``desc_valid``
     - in
     - 8
     - clk
     - descriptor present
   * - ``desc_src``
     - in
     - 8 x 64
     - clk
     - source prefix
   * - ``desc_dst``
     - in
     - 8 x 64
     - clk
     - destination prefix
   * - ``desc_vrf``
     - in
     - 8 x 12
     - clk
     - VRF
   * - ``desc_class``
     - in
     - 8 x 3
     - clk
     - traffic class
   * - ``desc_icmp``
     - in
     - 8 x 16
     - clk
     - ICMP type in ``[15:8]``, code in ``[7:0]``
   * - ``verdict_valid``
     - out
     - 8
     - clk
     - verdict present
   * - ``verdict_allow``
     - out
     - 8
     - clk
     - reply may be sent
   * - ``verdict_reason``
     - out
     - 8 x 3
     - clk
     - first failing check
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring slot holds a word
   * - ``ring_in_data``
     - in
     - 64
     - ring_clk
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring slot holds a word
   * - ``ring_out_data``
     - out
     - 64
     - ring_clk
     - ring word
   * - ``ring_node_id``
     - in
     - 6
     - static
     - this node's number on the ring (strap)
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - tck
     - IEEE 1149.1 TAP, 40 ns
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - tck
     - TAP output and its enable, change on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - scan controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 68
     - clk
     - scan chains: bits 8p to 8p+7 for pipe p, 64 to 67 for the top

Every output is driven from a register. All inputs of one clock are sampled on the
rising edge of that clock.

Descriptor and verdict
----------------------

A descriptor is taken on each rising edge of ``clk`` at which ``desc_valid[p]`` is
high and the core is out of reset. There is no backpressure. Its verdict is driven for
exactly one cycle, with ``verdict_valid[p]`` high, after the 13th rising edge that
follows the edge that took the descriptor. Verdicts of one pipe come in the order of
their descriptors, one cycle apart when the descriptors were. When ``verdict_valid`` is
low, ``verdict_allow`` and ``verdict_reason`` are 0.

.. list-table::
   :header-rows: 1

   * - ``verdict_reason``
     - ``verdict_allow``
     - Meaning
   * - 0
     - 1
     - allowed
   * - 1
     - 0
     - offender: the sketch estimate is above the threshold
   * - 2
     - 0
     - source bucket empty, or the source profile is not written
   * - 3
     - 0
     - destination bucket empty, or the destination profile is not written
   * - 4
     - 0
     - class bucket empty
   * - 5
     - 0
     - aggregate bucket empty
   * - 6
     - 0
     - profile port busy: a profile write took the port in this descriptor's cycle
   * - 7
     - 0
     - unavailable: MBIST is running or its drain is not over

Reason 7 takes precedence over all others, then 6, then the checks in the order 1 to 5.
The allow values in the table hold while monitor mode is off.

Monitor mode
~~~~~~~~~~~~

Monitor mode lets an operator bring a new rate policy into
service by first watching what the policy would deny, with no ICMP reply dropped. Each
partition has a ``MONITOR`` bit of its own in ``VERDICT_CONTROL`` (Solvang-IRL register
map). While the bit of pipe ``p`` is set, every verdict of that pipe has
``verdict_allow[p]`` = 1, whatever its reason, reason 7 during MBIST included. All else
is as with the bit clear: ``verdict_valid``, ``verdict_reason`` and the latency of 13
cycles, every sketch counter, every bucket and aggregate debit, and every statistics and
collision counter. A verdict with a reason other than 0 and ``verdict_allow`` = 1 tells
the reply path what enforcement would have done. When ``verdict_valid`` is low,
``verdict_allow`` and ``verdict_reason`` stay 0.

The bit is 0 after a core reset, and MBIST leaves it as it is. A write of
``VERDICT_CONTROL`` acts at the edge at which the partition takes the write and
registers its answer to it. Let ``w`` be the partition's count at that edge. The
verdict of a descriptor of count ``n`` follows the new setting when ``n + 13 > w`` and
the old one otherwise.

The edge ``w`` falls after the ring slot that brings the request and before the slot
that carries its response, and a broadcast write reaches the eight partitions at
different edges, so the testbench cannot see it. What it can check is this. Verdicts
driven before the request's slot follow the old setting, and those driven after the
response's slot the new one. In between, each pipe whose bit the write changes switches
exactly once and never switches back.

Keys and hashing
----------------

Two 76-bit keys are formed from each descriptor:

- the source key ``Ks = {desc_vrf, desc_src}``, with the VRF in bits 75 to 64;
- the destination key ``Kd = {desc_vrf, desc_dst}``.

Every index and tag bit is the parity of the key ANDed with a fixed 76-bit mask
(an H3 hash). The masks come from the xorshift generator below, in this order.

.. code-block:: text

   x = 64'h2545_F491_4F6C_DD1D
   next():  x = x ^ (x << 13);  x = x ^ (x >> 7);  x = x ^ (x << 17);  return x
   mask m, for m = 0, 1, 2, ...:  lo = next();  hi = next();  mask[m] = {hi[11:0], lo}

.. list-table::
   :header-rows: 1

   * - Masks
     - Key
     - Gives
   * - ``9*r + i`` for sketch row r = 0 to 4, bit i = 0 to 8
     - ``Ks``
     - sketch index of row r: word ``idx[8:2]``, lane ``idx[1:0]``
   * - 45 to 51
     - ``Ks``
     - source bucket row, bits 0 to 6
   * - 52 to 67
     - ``Ks``
     - source tag, bits 0 to 15
   * - 68 to 74
     - ``Kd``
     - destination bucket row, bits 0 to 6
   * - 75 to 90
     - ``Kd``
     - destination tag, bits 0 to 15

Masks for row 4 are reserved for a fifth sketch row and are not used with four rows.

The ICMP type group comes from eight classifier entries. Entry ``i`` matches when it
is enabled, ``(type & TYPE_MASK) == (TYPE & TYPE_MASK)`` and
``(code & CODE_MASK) == (CODE & CODE_MASK)``. The group is the ``GROUP`` field of the
lowest-numbered matching entry, or 0 when none matches. The profile index of both
tables is ``{desc_class, group}``, 6 bits.

Time base
---------

Each partition and the top keep a cycle count ``n``: 0 at the first rising edge after
the core leaves reset (the edge that can take the first descriptor), and one more at
each edge after it. A descriptor's count is ``n`` at the edge that takes it. Every
other event below is placed by its count at that edge plus a fixed number of cycles.

A refill tick falls at each edge whose count ``n`` satisfies
``n mod 2^s = 2^s - 1``, where ``s`` is ``REFILL_SHIFT`` (so ``s = 0`` ticks at every
edge). A decay tick follows the same rule with ``DECAY_SHIFT``, and only while decay is
enabled. The top's aggregate buckets use their own ``AGG_REFILL_SHIFT``. A descriptor's
time ``T`` is the number of refill ticks at edges before the one that took it, which is
``floor(n / 2^s)`` while ``s`` is unchanged. Shifts should be written before traffic
starts. A change in mid-traffic takes effect at an edge that the register write fixes
and the testbench cannot see.

Checks
------

A descriptor passes five checks, in order. A bucket is debited only when the
descriptor passes it and every check before it, and no check is made at all for a
descriptor that gets reason 6 or 7. The checks of one pipe are made in descriptor
order, each seeing every state change made by all earlier descriptors, whatever the
gap between them. Pipes share only the aggregate buckets.

Offender filter
~~~~~~~~~~~~~~~

Each sketch row ``r`` holds 128 words of four 16-bit counters, and a 2-bit age for
each word. A valid descriptor that does not get reason 7 updates word ``idx[8:2]`` in
every row:

1. The age is the number of decay ticks, at most 3, at the edges after the previous
   update's count plus 4, up to the descriptor's count plus 4 (included). A word not
   updated since reset or since MBIST ends has age 3.
2. The four counters are shifted right by the age, and an age of 3 clears them.
3. The counter in lane ``idx[1:0]`` is incremented, saturating at 65535.
4. The word is written back.

The estimate is the minimum over the rows of the incremented counters. The descriptor
is an offender when the estimate is greater than ``OFFENDER_THRESHOLD``. The sketch
counts every valid descriptor that does not get reason 7, reason 6 and denied ones
included.

Source and destination buckets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each table has 128 rows. A row holds a time credit ``C`` in ticks (16 bits), the time
``TS`` of its last write, the tag of its last key, and an age. A profile holds
``COST``, the ticks of credit that one packet takes (12 bits), and ``BURST``, the most
credit a row can hold (16 bits). A profile that was not written since reset or MBIST
is invalid. Storing time rather than tokens means that no profile can add credit faster
than time passes, whatever mix of profiles and keys share a row.

An access by a descriptor of time ``T`` with profile ``(COST, BURST)``:

1. If the row's age is 3 (never written since reset or MBIST, or stale), the credit is
   ``BURST``. Otherwise it is ``min(BURST, C + ((T - TS) mod 2^32))``. This refill
   applies whether or not the tag matches.
2. The descriptor passes when the credit is at least ``COST``.
3. If it passes and every earlier check passed, ``COST`` is subtracted.
4. The row is written with the credit, ``TS = T``, the descriptor's tag and age 0.
5. If the row's age was not 3 and its tag differs from the descriptor's, the table's
   collision counter is incremented. The tag has no other effect.

A row's age is incremented, saturating at 3, at each edge where the refill tick count
passes a multiple of 2^30. A row last written more than 2^31 ticks before is
therefore taken as full, which is correct since ``BURST`` is below 2^16 ticks.

With an invalid profile the descriptor fails that table's check (reason 2 or 3), and
the access writes nothing, so the row keeps its credit and time for valid profiles. An
access that writes nothing counts no collision.

The destination check is made only for its debit: a descriptor that failed an earlier
check still refreshes the destination row (steps 1, 4 and 5) without a debit. An
offender likewise refreshes the source row (steps 1, 4 and 5) without a debit.

Class buckets
~~~~~~~~~~~~~

Each partition has eight class buckets, one per ``desc_class``, with a level (16 bits),
``RATE`` and ``BURST``. At each edge the level of class ``c`` becomes
``min(BURST, level - d + r)``, where ``d`` is 1 when a descriptor of class ``c`` is
debited at this edge, and ``r`` is ``RATE`` when a refill tick falls at this edge. The
edge of a descriptor's class check is its count plus 9. The descriptor passes when the
level before that edge is at least 1. Levels are 0 after reset.

Aggregate buckets
~~~~~~~~~~~~~~~~~

The top holds eight aggregate buckets, one per class, shared by all pipes. A
descriptor that passed all four local checks requests its class's aggregate bucket.
Requests of all pipes for one class at one edge (count plus 11) are served together.
With ``k`` requests and a level ``L`` before the edge, the first ``min(k, L)``
requesters are granted, in the order ``P, P+1, ..., P+7`` (mod 8) of pipe numbers,
and the level becomes ``min(BURST, L - min(k, L) + r)`` with ``r`` as for the class
buckets, from ``AGG_REFILL_SHIFT``. ``P`` is 0 after reset and steps by one (mod 8)
after each edge at which any request, of any class, is made. A descriptor denied here
keeps the debits of its local buckets.

Profile writes
~~~~~~~~~~~~~~

Profiles are read every cycle, so a profile write first goes into a buffer of one
entry for each table. From the edge after it enters, a descriptor that reads that index
sees the new profile. The buffer writes the profile memory at the first edge at which
no descriptor reads it, the read edge being the descriptor's count plus 3 for the
source table and plus 4 for the destination table. When the buffer has waited 256
such edges, it takes the port at the next one. The descriptor that would have read the
profile at that edge gets reason 6. Its access to that table writes nothing, and no
later descriptor sees it. Its access to the other table refreshes the row without a
debit, as for a failed check. A second profile write to the same table waits until
the buffer is empty, and is answered only then.

Reset and clock domains
-----------------------

The three clocks are asynchronous to each other, and each reset can be applied alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted
     - While in reset
     - First transfer taken after release
   * - ``rst_n``
     - asynchronously
     - no descriptor is taken, ``verdict_valid`` is low from the 4th rising ``clk``
       edge after ``rst_n`` falls, verdicts due before that are given;
       ring requests for this node are answered ERROR while the core is not ready
       (Register ring); MBIST is stopped
     - the descriptor at the 6th rising ``clk`` edge after ``rst_n`` rises
   * - ``ring_rst_n``
     - asynchronously
     - ring words are neither taken nor forwarded, ``ring_out_valid`` is low
     - the ring word at the 4th rising ``ring_clk`` edge after ``ring_rst_n`` rises;
       words at the earlier edges are neither taken nor forwarded
   * - ``trst_n``
     - asynchronously, at the TAP controller directly
     - the TAP is in Test-Logic-Reset; a running MBIST is aborted
     - the TMS value at the first rising ``tck`` edge after ``trst_n`` rises

Any ``rst_n`` pulse resets the core. The ring half sees a pulse of at least one
``ring_clk`` period. At a shorter one the core may stay ready for the ring throughout
(Register ring).

A core reset clears all state: every sketch age and bucket age becomes 3, every
profile becomes invalid, class and aggregate levels and all registers take their reset
values, and the statistics are cleared. Descriptors taken before the reset that would
get their verdict after ``verdict_valid`` falls get none. ``TMS`` must be held high
while ``trst_n`` rises.

Register ring
-------------

The ring carries 64-bit words in slots, one slot per ``ring_clk`` cycle. An empty slot
has ``ring_in_valid`` low. Every word that this node does not take is forwarded
unchanged, one ``ring_clk`` cycle later.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``RSP``
     - 0 request, 1 response
   * - 62
     - ``WRITE``
     - 1 write, 0 read
   * - 61:56
     - ``NODE``
     - requests: destination node; responses: the answering node
   * - 55:54
     - ``STATUS``
     - responses: 0 OK, 1 ERROR, 2 BUSY; requests: 0
   * - 53:48
     - ``TAG``
     - chosen by the master, returned in the response
   * - 47:32
     - ``ADDR``
     - register address (see the register map)
   * - 31:0
     - ``DATA``
     - write data in a write request, ignored in a read request; read data in an OK read
       response; 0 in every other response

A request with ``RSP`` = 0 and ``NODE`` equal to ``ring_node_id`` is taken by this
node. The node answers each request it takes with exactly one response, with the same
``WRITE``, ``TAG`` and ``ADDR``:

- While the core is not ready, the response is ERROR, also when an earlier request is
  in progress. It is sent in the request's own slot, and the core sees nothing. The
  core-ready flag crosses into ``ring_clk`` both ways: the core is not ready at the
  latest from the 4th rising ``ring_clk`` edge that follows the 4th rising ``clk`` edge
  after ``rst_n`` falls, if ``rst_n`` is still low at that edge (a request in an earlier
  slot may be taken), until the flag has crossed back, at most 4 ring cycles after the
  edge of count 0.
- While an earlier request of this node is still in progress, the response is BUSY,
  sent in the request's own slot, and the request is dropped. The master must repeat it.
- Otherwise the request is carried out and its response (OK or ERROR) is sent in the
  first empty slot after it completes. The ring must bring empty slots, since the node
  sends answers in no other slot.

A request is in progress from the slot that brought it until the slot that carries
its response. If the core enters reset during a request, or ``rst_n`` is low at its
slot, the request may or may not have been carried out. Its response is ERROR when it
leaves after the 4th rising ``ring_clk`` edge that follows the 4th rising ``clk`` edge
after ``rst_n`` falls, unless the ``rst_n`` pulse is shorter than one ``ring_clk``
period. An earlier response is OK or ERROR, and an OK read response carries the
register's value. A request taken after ``rst_n`` rises and before the core-ready flag
has crossed back may also be carried out and answered ERROR. A request taken after
``rst_n`` falls and answered OK was carried out after the reset. A request whose
response had not been sent when ``ring_rst_n`` fell may or may not have been carried
out, and gets no response. Writes and reads through the ring complete in order, so a
read after a write to the same register returns the new value. A profile write may take
up to 256 core cycles plus the crossing. Any other access is answered within 12 ring
cycles of its request's slot, given empty slots.

Memory BIST through the TAP
---------------------------

The TAP has a 4-bit instruction register that captures ``0001``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, ``32'h31C1_D001`` (``32'h11C1_D001`` in release 1.1, ``32'h21C1_D001`` in
       release 1.2); selected in
       Test-Logic-Reset
   * - ``MBIST_CTRL``
     - ``1000``
     - 2 bits: capture ``{running, done}``; update bit 0 = 1 starts, bit 1 = 1 aborts
   * - ``MBIST_STATUS``
     - ``1001``
     - 66 bits: capture ``{fail[63:0], running, done}``, bit 0 shifted out first
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit, captures 0

``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. ``tdo_en`` is high in
Shift-DR and Shift-IR only.

A start, in Update-DR of ``MBIST_CTRL`` with bit 0 set and bit 1 clear, is ignored
while a run is in progress. Otherwise it clears ``done`` and every fail flag and runs
March C- over all 64 memories in parallel, at the core clock:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), over addresses 0 to
127, with words of all zeros or all ones. The 64-word profile memories ignore
addresses 64 and above. ``done`` is set at the end, and each fail flag that is set
names a memory that read a wrong word. ``fail[8p + j]`` belongs to pipe ``p``, with
``j`` = 0 to 3 the sketch rows, 4 the source bucket table, 5 the source profiles, 6 the
destination bucket table, and 7 the destination profiles. The fail flags read 0 while
``done`` is clear. A run takes under 1,700 core cycles. The partitions' drain after
``done`` is not part of the run, so a start in it begins a new run.

An abort (``MBIST_CTRL`` bit 1, Test-Logic-Reset or ``trst_n``) ends the run at once
and leaves ``done`` clear. With no run in progress an abort changes nothing. An abort
that meets the completion may end the run either way, and the status and the verdicts
agree. A core reset also ends a run and clears ``done``, so the fail flags read 0. A
Capture-DR in the first three rising ``tck`` edges after the 4th rising ``clk`` edge
after ``rst_n`` falls can still read ``done`` with the last run's fail flags.

While MBIST runs and for the drain after it, each partition denies every descriptor
with reason 7 and changes no state for it. MBIST owns the memories from the edge it
starts, plus a lead of 16 cycles in which earlier descriptors finish. When it ends, by
completion or abort, the memories hold test patterns, so every sketch age and bucket
age becomes 3 and every profile becomes invalid, exactly as after a core reset. The
drain lasts 16 cycles after the memories are released. Class and aggregate buckets
and the registers keep their values. A profile write that arrives while MBIST runs or
drains is answered ERROR and not carried out; other register writes are carried out.
The start and end are seen in the core clock two to four ``clk`` cycles after the TAP
update, so the testbench cannot tell the exact first and last descriptor with reason
7; all descriptors between those edges get it. The first descriptor with reason 7 is the
one taken two edges after the edge at which the sequencer takes the start.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Descriptors on one sketch word in consecutive cycles, or a few apart
     - as if made one at a time in order, with the decay ticks placed as in the offender
       filter; never a lost increment or decay
   * - Descriptors on one bucket row, any gap, same or different keys
     - as if made one at a time in order; different tags only count collisions
   * - Keys of different profiles on one row
     - each access refills by elapsed time alone and caps at its own ``BURST``
   * - Eight aggregate requests of one class at one edge
     - the first ``min(k, L)`` in rotating order are granted, as in aggregate buckets
   * - Profile write and a read of the same index
     - reads from the edge after the write enters the buffer see the new profile
   * - Profile write and reads of other indexes
     - unaffected, except the one descriptor that gets reason 6 when the port is taken
   * - Two requests for this node on the ring while one is in progress
     - the second is answered BUSY in its own slot and must be repeated
   * - Configuration writes during MBIST
     - profile writes are answered ERROR; other registers are written
   * - ``VERDICT_CONTROL`` write during traffic
     - each pipe changes mode once, at the edge its partition takes the write, as in
       monitor mode
   * - Ring requests during a core reset
     - answered ERROR in their own slot while the core is not ready (Register ring)
   * - Descriptors during a core reset
     - not taken, no verdict
