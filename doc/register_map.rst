Solvang-IRL register map
========================

Registers are 32 bits wide and reached over the register ring (Solvang-IRL interface,
section Register ring). The 16-bit ring address splits into a target in ``[15:12]`` and
a word offset in ``[11:0]``.

.. list-table::
   :header-rows: 1

   * - ``ADDR[15:12]``
     - Target
   * - 0 to 7
     - partition of pipe 0 to 7
   * - 8
     - all eight partitions (broadcast); writes only, a read is answered ERROR
   * - 15
     - top registers
   * - 9 to 14
     - none; answered ERROR

A broadcast write is answered once, after all eight partitions have taken it, with
ERROR if any of them answered ERROR. An access to an offset that is not listed, a
write to a read-only register or a read of a write-only one is answered ERROR and
changes nothing. Bits not listed read 0 and are ignored on write.

Partition registers
-------------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``OFFENDER_THRESHOLD``
     - RW
     - ``0x0000FFFF``
     - ``[15:0]`` estimate above which a descriptor is an offender
   * - ``0x001``
     - ``DECAY_CONTROL``
     - RW
     - 0
     - ``[4:0]`` ``DECAY_SHIFT``, ``[8]`` decay enable
   * - ``0x002``
     - ``REFILL_SHIFT``
     - RW
     - 0
     - ``[4:0]`` refill tick every 2^s cycles
   * - ``0x003``
     - ``STATS_CLEAR``
     - WO
     -
     - writing ``[0]`` = 1 clears every statistics counter
   * - ``0x004``
     - ``TIME``
     - RO
     - 0
     - refill ticks since reset, low 32 bits
   * - ``0x005``
     - ``VERDICT_CONTROL``
     - RW
     - 0
     - ``[0]`` ``MONITOR``, every verdict of the pipe allowed and its reason kept
   * - ``0x010 + i``
     - ``CLASSIFIER_MATCH[i]``
     - RW
     - 0
     - ``[7:0]`` ``TYPE``, ``[15:8]`` ``TYPE_MASK``, ``[23:16]`` ``CODE``,
       ``[31:24]`` ``CODE_MASK``; i = 0 to 7
   * - ``0x018 + i``
     - ``CLASSIFIER_GROUP[i]``
     - RW
     - 0
     - ``[2:0]`` ``GROUP``, ``[8]`` enable
   * - ``0x020 + c``
     - ``CLASS_BUCKET[c]``
     - RW
     - 0
     - ``[15:0]`` ``RATE`` per refill tick, ``[31:16]`` ``BURST``; c = 0 to 7
   * - ``0x028 + c``
     - ``CLASS_LEVEL[c]``
     - RO
     - 0
     - ``[15:0]`` level of class c
   * - ``0x040 + k``
     - ``VERDICT_COUNT[k]``
     - RO
     - 0
     - verdicts with reason k, k = 0 to 7, wrapping at 2^32
   * - ``0x048``
     - ``SOURCE_COLLISIONS``
     - RO
     - 0
     - source accesses whose tag differed from a live row's
   * - ``0x049``
     - ``DESTINATION_COLLISIONS``
     - RO
     - 0
     - the same for the destination table
   * - ``0x100 + x``
     - ``SOURCE_PROFILE[x]``
     - WO
     - invalid
     - ``[11:0]`` ``COST`` in ticks, ``[27:12]`` ``BURST`` in ticks;
       x = ``{class, group}``, 0 to 63
   * - ``0x200 + x``
     - ``DESTINATION_PROFILE[x]``
     - WO
     - invalid
     - as ``SOURCE_PROFILE``

Profiles are write-only because the profile memory is read by the pipeline in every
cycle. A profile write is answered when it enters the table's buffer (Solvang-IRL
interface, section Profile writes), and is answered ERROR while MBIST runs or drains.
A verdict counter counts at the edge that registers the verdict. A read returns the
counter as it stood at some edge while the request was in progress.

``MONITOR`` puts the partition's pipe in monitor mode (Solvang-IRL
interface, section Monitor mode), where the edge at which a write acts is also given.
The bit is a register of its own, so no write of a policy register can change it, and a
broadcast write sets or clears it in all eight partitions.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x1C1D0003``
     - ``[31:16]`` block number ``0x1C1D``, ``[15:0]`` revision ``0x0003`` (``0x0001`` in
       release 1.1, ``0x0002`` in release 1.2)
   * - ``0x001``
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - ``0x002``
     - ``AGG_REFILL_SHIFT``
     - RW
     - 0
     - ``[4:0]`` aggregate refill tick every 2^s cycles
   * - ``0x010 + c``
     - ``AGG_BUCKET[c]``
     - RW
     - 0
     - ``[15:0]`` ``RATE`` per tick, ``[31:16]`` ``BURST``
   * - ``0x018 + c``
     - ``AGG_LEVEL[c]``
     - RO
     - 0
     - ``[15:0]`` level of aggregate class c
