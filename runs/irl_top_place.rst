irl_top floorplan and placement
===============================

The top holds the eight partitions as macros, pipes 0 to 3 down the west column from the north and
pipes 4 to 7 down the east column mirrored (MY), so that every partition's east edge faces the
centre channel. With the partition abstract of 108.0 x 105.84 um, the 8 um edge strips, centre
channel and row channels and a 16 um south strip give a die of 240.0 x 463.9 um (0.111 mm2).
Partition origins lie on the 0.192 um grid where the M4 and M6 tracks meet, and no rows come within
1.08 um of the die edge, so that no stacked supply via stands beside a pin and no rail crosses the
edge.

- Each of the 1,448 descriptor, verdict and partition scan ports has its pin on the die edge at the
  height and on the layer of the partition pin that it meets, so its wire crosses the edge strip
  straight. The ring, core and TAP pins take the west, middle and east thirds of the south edge, and
  ``clk`` its middle.
- Every data port has a BUFx4 port buffer, kept by ``set_dont_touch`` through repair (1,592 in all). The
  buffer insertion leaves out inputs that meet only partition pins, so the script inserts those.
- The aggregate registers, with the configuration registers that feed its level loop, are fenced
  into 120 um of the centre channel about the die middle. The ring bridge, TAP, MBIST sequencer,
  resets and configuration root are fenced into the south strip, except the registers that meet a
  single partition pin, which stand beside their partitions.

.. image:: irl_top_place.png

Green is the aggregate, yellow the configuration registers, cyan the ring bridge, red and magenta
the MBIST sequencer and TAP, and purple the port buffers in the edge strips.

Runs
----

Slacks are in ps at SS with 5% derates and 25 ps setup uncertainty, before the clock tree, after
``repair_design`` and ``repair_timing``. Hold is read at FF with ideal clocks. The capture and MBIST
modes gave the functional mode's figures in every run. Overflow is the total of the global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition view
     - WNS
     - TNS
     - Hold
     - Overflow
     - WNS after global route
   * - 1: all south-unit registers fenced south
     - stand-in
     - +43.9
     - 0
     - +17.1
     - 107,181
     - -206
   * - 2: registers at a single partition pin left free
     - stand-in
     - +6.8
     - 0
     - +22.7
     - 68,956
     - -289
   * - 3: as 2, south strip split into ring, root and TAP thirds
     - stand-in
     - -81.8
     - -3,602
     - +29.6
     - 81,658
     - -343
   * - 4: as 2
     - abstract
     - -47.4
     - -1,248
     - +20.9
     - 61,373
     - -367
   * - 5: as 4, aggregate configuration fenced with the aggregate
     - abstract
     - +30.8
     - 0
     - +18.8
     - 53,595
     - -187
   * - 6: as 5, current top RTL
     - abstract
     - +29.3
     - 0
     - +20.3
     - 57,240
     - -235

The stand-in view was written from an early placement of the partition (105.19 x 101.52 um). Run 1
used the top RTL of an hour before runs 2 to 5, and run 6 the RTL as it stands, which is the flow's
present state.

Centre channel (runs 1 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 1 the global route overflowed by 11,205 in the centre channel's vertical layers alone. The
configuration and MBIST units keep one register for each partition, and with every one of them
fenced into the south strip the channel carried eight copies of the request and MBIST buses. A
register that meets exactly one partition pin, directly or through one inverter (the flops have an
inverted output only), is now left out of the south fence. Those 800 registers stand beside their
partitions, the channel carries one shared bus fanning out to them, and the channel's vertical
overflow fell to 1,997 (run 2). Splitting the south strip into thirds (run 3) crowded the root under
the channel and lost 88 ps, so we dropped it.

Aggregate configuration (runs 4 and 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the partition abstract, run 4 missed by 47 ps. Next to paths inside the aggregate, the bucket
configuration registers fed the aggregate level loop across the die::

    -47.4 u_agg.first[0]$_SDFFE_PP0P_/QN -> u_agg.grant[6]$_SDFF_PP0_/D
    -40.8 u_agg.rate_now[48]$_SDFF_PP0_/QN -> u_agg.level_q[63]$_SDFF_PP0_/D
    -33.2 u_regs.bucket[208]$_SDFFE_PP0P_/QN -> u_agg.level_q[99]$_SDFF_PP0_/D

The ``bucket`` and ``refill_shift`` registers now share the aggregate's fence. Run 5 met by 30.8 ps
in the functional, capture and MBIST modes. Its worst paths are the aggregate's level update, from
``rate_now`` and ``level_q`` into ``level_q``. A fence that also reached 40 um into the row channels
beside the die middle, tried together with this change, gave -87.4 ps and an overflow of 83,932, so
the fence stays in the centre channel alone.

Edge strip
----------

In run 6 the 362 nets between the outer edge of u_pipe0 and the die edge (181 ports, their buffers
and the partition pins) were routed in detail, with every other signal net left out. They took
4,845 um of wire and left no violation. The 8 violations that remain are ``Rect Only`` on M4 at the ``clk`` pin of
each partition, which the abstract draws as a 48 nm square. The early sign-off on
``build/irl_top/placed.def`` gave SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passed.

Open
----

- The global route does not close. In run 6 about 27,000 of its overflow is horizontal demand in the
  gcells on the partitions' east edges, where the abstract's obstructions leave no capacity, and 3,300
  is vertical in the centre channel. Both peak between y = 140 and 240 um, where the pin fields of
  pipes 2 and 6 meet the aggregate. After global routing the worst slack is -235 ps. A partition pin
  field spread over more of the east edge, and responses from the partitions merged near them rather
  than carried to the root one bus a partition, would both relieve the channel. Neither was tried.
- 67 partition outputs that cross the die, such as ``agg_req_class``, miss the slew limit at the
  partition pin itself, which no top buffer can mend.
- 15 port buffers, most of them on ring ports, drift up to 56 um out of the south strip into the
  centre channel. Fencing the port buffers into their strips kept them there but took the slack to
  -235 ps, so it was dropped.
- The top was synthesized with the asynchronous set and reset flop allowed, which the TAP controller
  and the reset synchronisers need and the shared synthesis settings bar.
- Hold was not repaired and there is no clock tree, so these hold figures are with ideal clocks.
- The four top scan chains are not stitched.