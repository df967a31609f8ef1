Read-back of the hand-off views
===============================

``make handoff-readback`` reads the folder that ``make handoff`` writes, as an integrator would
receive it. The folder is first compared with its ``MANIFEST``. Then every level and mode is read in
a fresh session that takes the ASAP7 kit from the platform and everything of the design from the
folder alone: the technology and cell LEFs, the LEFs of ``irl_pipe`` and ``irl_top``, the kit's
Liberty and both blocks' views at SS, TT and FF, the level's netlist and SPEF, and the mode's SDC.

- At the top, ``irl_top.v`` is linked with the partition as its Liberty cell, and ``irl_top.spef``
  is read. The partition's SPEF cannot be attached there, because its nets lie inside the Liberty
  cell, so it is read in the partition's own sessions.
- The kit has one RC corner (``rcx_patterns.rules``). The flow extracts each level once, as
  sign-off does for SS, TT and FF alike, so each level hands off one SPEF.
- The top's figures are timing on partition views, not flat timing. Paths through the partition
  pins are timed as the views model them. Flat timing over both netlists is ``make top-flat``.

On the build of commit ``0bd66b9`` (partition run 8, top run 23) ``make handoff`` wrote 27 files
(267 MB) in 38 seconds, and the read-back of the eight sessions took under 20 seconds::

  handoff sdc check: 8 files, 22843 commands, 0 findings
  handoff: 27 files, 267M in build/handoff
  readback irl_pipe func: setup 12.8 ps at SS, hold 10.8 ps at FF, setup TNS 0.0 ps
  readback irl_top func: setup -0.0 ps at SS, hold 9.1 ps at FF, setup TNS 0.0 ps

Figures
-------

Slacks in ps, against the sign-off runs of the same build.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS
     - Hold at FF
     - Sign-off setup, hold
   * - irl_pipe
     - func, capture, mbist
     - +12.8
     - +10.8
     - +12.8, +10.8
   * - irl_pipe
     - shift
     - +1833.5
     - +10.8
     - +1865.5, +10.8
   * - irl_top
     - func, capture, mbist
     - 0.0
     - +9.1
     - 0.0, +9.1
   * - irl_top
     - shift
     - +471.7
     - +9.1
     - +472.1, +9.1

The top's setup of 0.0 ps is the lockup latch ``scan_lockup_0_0``, which borrows 15 ps of its open
phase; the check reads it as met. The read-back equals sign-off on every figure of the
functional, capture and MBIST modes. In shift mode its setup is 32 ps (partition) and 0.4 ps (top)
below sign-off's. A hand-off SDC holds one reference register for its port budgets, chosen with SS
and FF loaded together, while sign-off chooses one for each corner, and the scan ports' budget of
3 ns at the 10 ns shift clock shows the difference. It is on the safe side. On the earlier
build of top run 18 it did not: the hand-off SPEF was then the router's own extraction, and the
SDCs took their reference register from estimated wires, which left the top's hold 3.3 ps on the
optimistic side. Both causes are gone from the flow (run record ``flow_timing.rst``), and the
hand-off SPEF is now OpenROAD's extraction, the same as sign-off's.

Not checked
-----------

- Timing at TT. The TT views are read and linked, but no figure is reported.
- The GDS files. They are the final GDS of each level, copied, and no layout check reads them back.
- The LEF abstracts are read but not placed or routed against.
- The chain order is not simulated from the hand-off netlists. The shift test runs on the build's
  own netlists (``production_test.rst``), from which the hand-off netlists are copied.
- The top's Liberty view leaves out the exceptions with ``-through`` or ``-to`` (the setup false
  path through ``u_pipe*/scan_out*`` and the bounds between clocks), so it is tighter than the
  SDCs. The views are written with ``scan_en`` and ``test_mode`` free, as the partition's are.
- The top's SPEF names four scan-out nets with escaped brackets (``scan_out\[64\]_chain``), which
  the timer matches by their pins, with a warning.
