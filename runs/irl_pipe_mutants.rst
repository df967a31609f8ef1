irl_pipe mutant survivors
=========================

The partition's mutant check catches 25 of the 30 mutants drawn over all modules, against a bar
of 26, and 18 of 20 in control logic. Six mutants survived the earlier runs. Mutant 9, a hash bit
of sketch row 3, is now caught by the ``mbist_fault`` run, which places a defective word in that
row (section Defective sketch word). The five other survivors change a bucket row age only at an
age tick, and no run of the top-level testbench gets that far, so the item stays open in the
pending list. The run of the bench and mutant checks with the extended testbench gave::

  PASS  bench        15 of 15 items passed, 22 s
  OPEN  mutants      1 of 2 items passed, 407 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control item passed at 90 %, 18 of 20 caught. The draw is the same as before, since the RTL did
not change.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Visible from
   * - 16
     - the age step of ``u_destination_table`` reads the age of row ``row ^ 2``
     - the third age tick after a write
   * - 19
     - a write of row 30 in ``u_destination_table`` leaves it at age 2 instead of 0
     - the first age tick after that write
   * - 21
     - the same for row 80
     - the first age tick after that write
   * - 23
     - in ``u_destination_table`` only rows at age 3 take the age step, and wrap to 0
     - the first age tick
   * - 25
     - the age step of ``u_destination_table`` reads bit 0 of the age as 1, so a row at age 2
       never becomes full
     - the third age tick after a write
   * - 9 (now caught)
     - source key bit 44 inverted in the high half-parity of source hash bit 30 in ``u_hash``,
       which is bit 3 of the sketch index of row 3
     - a defective word of row 3, in ``mbist_fault``

Bucket row age
--------------

The row age is read in one place only, as ``row_age_q[row] != 3`` when a descriptor fetches the
row. Before the first age tick every row holds 0 or 3 in the design and 0, 2 or 3 in mutants 19
and 21, and 2 reads as live exactly like 0. Mutants 16, 23 and 25 change only the branch that
steps the age. Up to the first age tick, every mutant therefore gives the same verdicts,
statistics and register values as the design.

An age tick falls when the refill time passes a multiple of 2^30 (Solvang-IRL interface,
section Source and destination buckets). The refill time counts refill ticks since the core
reset, and neither MBIST, a ring reset nor a register write can set it. The fastest setting is
``REFILL_SHIFT`` = 0, a refill tick at every core edge, so the first age tick comes 2^30 =
1,073,741,824 core cycles after the core leaves reset. No other input moves it.

We measured the cycle rate on this machine with the partition mutants compiled in, as the mutant
check builds them, and with the RTL alone.

.. list-table::
   :header-rows: 1

   * - Build
     - Run
     - Core cycles
     - Seconds
     - Core cycles per second
   * - top RTL, partitions with the mutants
     - ``+test=registers``
     - 123,600
     - 13.7
     - 9,000
   * - top RTL, partitions with the mutants
     - ``+test=workload``
     - 19,200
     - 2.1
     - 9,300
   * - top RTL, partitions with the mutants
     - idle, reset released, ``REFILL_SHIFT`` = 0
     - 200,000
     - 19.0
     - 10,500
   * - top RTL
     - idle, reset released, ``REFILL_SHIFT`` = 0
     - 400,000
     - 6.1
     - 66,000

The idle runs used a plain wrapper around ``irl_top`` with no testbench model, so they are the
fastest any run could go. At 10,500 cycles per second the first age tick needs 102,000 s, or
28 hours, for one run. All twelve runs of the testbench must stay under 40 s together, which
allows about 420,000 cycles at that rate, 2,500 times too few. Even the RTL alone would take
16,000 s. The unit testbench of the bucket table (``make age-unit``) steps ``age_tick`` directly
and does fail on a table that saturates the age at 2 (``make age-bad``), but the mutant check
runs only the top-level testbench against the partition.

Hash bit
--------

Mutant 9 inverts the parity of source hash bit 30 for every key, because bit 44 of mask 30 is 1.
That bit is bit 1 of the word address in sketch row 3, so every key of word ``w`` in row 3 is
moved to word ``w ^ 2``. Lanes, the other rows and both bucket tables are untouched.

With healthy memories, no port or register sees a consistent renaming of words in one sketch
row, for these reasons.

- Every state of the row that depends on the word is reached through the same hash: the read and
  write addresses, the three bypass entries, which match on the word address, and the word's age.
  Keys that shared a word still share one, and keys that did not still do not.
- The word contents are never read before a descriptor has written them. A core reset and the
  end of MBIST set every age to 3, so the first access clears the counters. This also holds after
  an aborted MBIST run, which leaves ones in only part of the memory.
- Decay ticks, the core reset and the end of MBIST act on all words alike.
- MBIST addresses the memory directly, not through the hash, with words of all zeros or all ones,
  so its compares and fail flags do not depend on which word a key uses.
- The estimate is the minimum over the rows of the incremented counters, and the counter of a key
  in row 3 holds the same value in word ``w ^ 2`` as it would in word ``w``.
- No register reads the sketch memories or the sketch index.

Sign-off sets aside a mutant that inverts one RAM address bit at every access, but only at the
RAM's own pins. Here the inversion lies before the pipeline registers and the bypass compare, so
the rule does not apply and the mutant counts as a survivor.

Defective sketch word
---------------------

The renaming shows once one word of the row is defective. With a counter bit stuck at 0 in word
A of row 3, the keys that the specification's hash puts in A stop counting in row 3, and their
estimate stays low. Under mutant 9 the same keys count in the healthy word ``A ^ 2`` and become
offenders, while the keys of ``A ^ 2`` move into A and stop counting instead.

Both memory models now take a fault at one address and bit (``+word_fault``, with
``+word_fault_address``, ``+word_fault_bit`` and ``+word_fault_value``) beside the existing
``+mbist_stuck``, which is unchanged. The ``mbist_fault`` run puts bit 19 of word 37 of
``u_pipe0`` sketch row 3 at 0, which is bit 3 of the lane 1 counter. The reference model holds
the same defect, so pipe 0 keeps its traffic, and MBIST must now report flag 3 beside flag 47.
The defect shows only when the word is read from the memory, because the row's bypass serves a
word written up to three edges before its read, and the model follows that rule too.

At the end of the run, pipe 0 gets decay off, a threshold of 12 and a flood of eight keys on
lane 1 of row 3, one on word 37 and one on each word that differs from it in one address bit,
each key once every eight cycles for 20 rounds. The key of word 37 never passes 8 in row 3 and is
never an offender, and each other key becomes an offender from its 13th descriptor, 56 in all.
The run reads the offender count before and after the flood and checks that figure as well.

A copy of the RTL with mutant 9 written into ``irl_hash.sv`` passed eleven runs and failed
``mbist_fault``, and the mutant check's own run of mutant 9 failed with the same lines::

  pipe 0 sketch row 3 word 37 bit 19 stuck at 0
  stuck bit in u_pipe5.u_destination_table.u_profile_sram, expected fail flags 0000800000000008
  ERROR verdict at count 49940 (descriptor count 49927) pipe 0: expected valid 1 allow 1 reason 0, got valid 1 allow 0 reason 1
  ERROR verdict at count 49942 (descriptor count 49929) pipe 0: expected valid 1 allow 0 reason 1, got valid 1 allow 0 reason 3
  ...
  BENCH FAIL

Descriptor 49927 is the 13th of the key of word 37, which the mutant places in the healthy word 39,
and descriptor 49929 is the 13th of the key of word 39, which it places in the defective word.

.. list-table::
   :header-rows: 1

   * - Testbench
     - ``mbist_fault`` on the RTL
     - Mutant 9
     - Caught, all modules
     - Caught, control
     - Bench, 12 runs
   * - before
     - pass, 43 us simulated
     - survived
     - 24 of 30
     - 18 of 20
     - 25 s
   * - with the defective word
     - pass, 44 us simulated
     - caught by ``mbist_fault``
     - 25 of 30
     - 18 of 20
     - 22 s

The bench times were measured while other jobs shared the machine, so only their order matters.

What was not checked
--------------------

The idle rates come from a wrapper outside the project, built from the mutated partition netlist
of the last whole run. The run times above were measured while other jobs shared the machine.

The mutant check of the defective word ran on a copy of commit ``2304e2b`` with the testbench,
model and run list changed, away from other edits in progress. The bench checks of both levels
passed again on a copy of ``fa4d897``, whose partition RTL is the same but whose top reads its
revision from tie cells. The top's bench check passed, 17 of 17 items in 20 s, and the top's
mutant check was not run again.

The sign-off's gate simulation group was not run. In its place, ``mbist_fault`` passed on the
flattened final partition netlist of the last whole run under Verilator, from all ones and from
three random starts. ``make mbist-netlist`` passed its ``mbist`` and ``mbist_fault`` runs on the
final netlists of both levels, and ``scripts/tap_mbist_check.sh`` passed 18 of 18, so the stuck
bit of ``+mbist_stuck`` acts as before.
