irl_pipe mutant survivors
=========================

The partition's mutant check catches 24 of the 30 mutants drawn over all modules, against a bar
of 26, and 18 of 20 in control logic. The six survivors of the last whole run are given below.
We looked at each again for a port, a register or a run of the top-level testbench that could
see it. None of the six changes any output or register that a run can reach, so the testbench is
unchanged for them and the item stays open in the pending list. A new run of the bench and
mutant checks drew the same mutants and gave the same result::

  PASS  bench        15 of 15 items passed, 25 s
  OPEN  mutants      1 of 2 items passed, 437 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
        control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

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
   * - 9
     - source key bit 44 inverted in the high half-parity of source hash bit 30 in ``u_hash``,
       which is bit 3 of the sketch index of row 3
     - nothing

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

No port or register sees a consistent renaming of words in one sketch row, for these reasons.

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

What was not checked
--------------------

The idle rates come from a wrapper outside the project, built from the mutated partition netlist
of the last whole run. The run times above were measured while other jobs shared the machine.
