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
- The kit has one RC corner (``rcx_patterns.rules``). The flow extracts each level once, and
  sign-off copies its own extraction to SS, TT and FF, so each level hands off one SPEF.
- The top's figures are timing on partition views, not flat timing. Paths through the partition
  pins are timed as the views model them. Flat timing over both netlists is ``make top-flat``.

A run on a scratch copy wrote 27 files (243 MB) in under 30 seconds, and the read-back of the
eight sessions took under 20 seconds::

  handoff sdc check: 8 files, 22843 commands, 0 findings
  handoff: 27 files, 243M in /var/cache/handoff-views/handoff
  readback irl_pipe func: setup 9.7 ps at SS, hold 10.9 ps at FF, setup TNS 0.0 ps
  readback irl_top func: setup 17.6 ps at SS, hold 9.7 ps at FF, setup TNS 0.0 ps

Figures
-------

Slacks in ps, against the partition's run 6 and the top's run 18 (``clean_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS
     - Hold at FF
     - Sign-off setup, hold
   * - irl_pipe
     - func, capture, mbist
     - +9.7
     - +10.9
     - +12.7, +10.8
   * - irl_pipe
     - shift
     - +1843.4
     - +10.9
     - +1865.5, +10.8
   * - irl_top
     - func, capture, mbist
     - +17.6
     - +9.7
     - +18.4, +6.4
   * - irl_top
     - shift
     - +483.8
     - +9.7
     - +488.3, +6.4

Differences from sign-off
-------------------------

Two causes account for the differences. We checked each in a scratch session.

- The hand-off SPEF is the flow's extraction from the finish stage, while sign-off extracts the
  layout itself. With sign-off's SPEF in place of the hand-off one, the partition reads
  +12.7 ps and +10.8 ps, exactly the sign-off figures. The worst setup path is the same in both
  (``u_class_buckets.level_q[5][14]``), 3 ps apart.
- A port budget is written against one reference register, which is chosen when the mode's SDC is
  read with SS and FF loaded together. Sign-off reads the SDC once for each corner and picks a
  register for each. The worst hold path at the top, ``scan_in[64]`` to ``scan_lockup_0_0``, reads
  +6.4 ps in sign-off and +10.1 ps here. With sign-off's SPEF the top still reads +15.3 ps and
  +8.2 ps. With that SPEF and the project's SDC read in one session a corner, as sign-off does, it
  reads +18.5 ps at SS and +6.0 ps at FF, within 0.4 ps of sign-off. Reading the project's own
  mode SDC in the read-back session gives the same figures as the hand-off SDC, so the written file
  holds what the project's constraints say in a session with both corners.

An integrator who times the top against these SDCs should therefore keep about 4 ps of hold margin
on the scan and port inputs beyond what the read-back shows.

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
- The integration notes in the scratch run were a placeholder, since the real file had not landed.
