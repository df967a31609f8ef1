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
optimistic side. Both causes are gone from the flow (run record "Flow timing against sign-off"), and the
hand-off SPEF is now OpenROAD's extraction, the same as sign-off's.

Not checked
-----------

- Timing at TT. The TT views are read and linked, but no figure is reported.
- The GDS files. They are the final GDS of each level, copied, and no layout check reads them back.
- The LEF abstracts are read but not placed or routed against.
- The chain order is not simulated from the hand-off netlists. The shift test runs on the build's
  own netlists (run record "Production test checks on the netlists"), from which the hand-off netlists are copied.
- The top's Liberty view leaves out the exceptions with ``-through`` or ``-to`` (the setup false
  path through ``u_pipe*/scan_out*`` and the bounds between clocks), so it is tighter than the
  SDCs. The views are written with ``scan_en`` and ``test_mode`` free, as the partition's are.
- The top's SPEF names four scan-out nets with escaped brackets (``scan_out\[64\]_chain``), which
  the timer matches by their pins, with a warning.

GDS, typical corner and reference register
------------------------------------------

The read-back now also reads both GDS files and reports setup and hold at TT beside SS setup and
FF hold. The hand-off SDCs are now written from a session with SS alone. The figures below come
from the build of commit ``76ed6ae``, the release 1.0 candidate. Its final DEFs, databases,
netlists and partition views equal those of the release 1.0 build byte for byte, and its SPEFs
differ only in the date line. On that build ``make handoff`` took 28 s and wrote 27 files
(278,769,706 bytes, ``MANIFEST`` SHA-256 ``a572c785...32959``, the same in two runs), and
``make handoff-readback`` took 27 s::

  the read-back check rejects tests/cases/readback_bad.rpt
  the GDS read-back rejects build/handoff_logs/gds_bad: gds readback: 2 files, 4 findings
  readback irl_pipe func: setup 12.8 ps at SS, 155.0 ps at TT, hold 10.8 ps at FF, 20.4 ps at TT, setup TNS 0.0 ps
  readback irl_pipe shift: setup 1843.5 ps at SS, 1883.4 ps at TT, hold 10.8 ps at FF, 20.4 ps at TT, setup TNS 0.0 ps
  readback irl_top func: setup -0.0 ps at SS, 67.8 ps at TT, hold 9.0 ps at FF, 16.0 ps at TT, setup TNS 0.0 ps
  readback irl_top shift: setup 471.7 ps at SS, 586.7 ps at TT, hold 9.0 ps at FF, 16.0 ps at TT, setup TNS 0.0 ps
  gds readback: 2 files, 0 findings

Capture and MBIST read as func at both levels.

GDS read-back
~~~~~~~~~~~~~

``scripts/gds_readback.py`` reads each level's GDS from the hand-off folder with KLayout and writes
``gds.rpt`` beside the timing reports. It checks the top cell's name, its outline on the kit's
``DIEAREA`` layer (235/0) against the LEF's ``SIZE`` and ``FOREIGN``, how far the bounding box
stands past the LEF box, the cells without layout, and every layer/datatype pair against the kit's
layer table. At the top it finds every reference to ``irl_pipe`` and compares the lower left corner
and orientation of each with the placement table of the integration notes and with the
``COMPONENTS`` of ``build/irl_top/final/irl_top.def``. GDS instances carry no names, so each is
matched to a row by place. The partition cell inside the top must also equal ``irl_pipe.gds`` in
its instance count, shape count and bounding box. A finding, an unreadable file or a missing
source fails the target.

.. list-table::
   :header-rows: 1

   * - GDS
     - Top cell
     - Outline on 235/0 and LEF SIZE (um)
     - Bounding box past the LEF box
     - Layer/datatype pairs
     - Cells without layout
   * - ``irl_pipe.gds``
     - ``irl_pipe``
     - 108 x 105.84, equal
     - 0.023 um, south and north
     - 34
     - the two SRAM masters
   * - ``irl_top.gds``
     - ``irl_top``
     - 239.976 x 463.86, equal
     - none
     - 44
     - the two SRAM masters

The partition's overhang is its M5 power straps, which its own DEF runs 23 nm past the south and
north edges. Rails, wire ends, vias and fill cells at those edges stand past them by up to 22 nm.
The limit is 0.05 um. The top holds the partition's 34 pairs and adds the M5 and M9 labels and
pins, V6, M7, V7, M8, V8 and M9. Every pair is in the kit's layer table, and the whole list stands
in ``gds.rpt``. The eight partitions agree in all three sources::

  irl_pipe instances: 8, against the doc's placement table and irl_top.def, matched in the GDS by place since its instances carry no names
    instance   doc                        DEF                        GDS
    u_pipe0    7.992 356.928 N            7.992 356.928 N            7.992 356.928 N
    u_pipe1    7.992 243.264 N            7.992 243.264 N            7.992 243.264 N
    u_pipe2    7.992 129.600 N            7.992 129.600 N            7.992 129.600 N
    u_pipe3    7.992 15.936 N             7.992 15.936 N             7.992 15.936 N
    u_pipe4    123.984 356.928 FN         123.984 356.928 FN         123.984 356.928 FN
    u_pipe5    123.984 243.264 FN         123.984 243.264 FN         123.984 243.264 FN
    u_pipe6    123.984 129.600 FN         123.984 129.600 FN         123.984 129.600 FN
    u_pipe7    123.984 15.936 FN          123.984 15.936 FN          123.984 15.936 FN
  irl_pipe inside the top: 519093 instances, 291466 shapes, bounding box (0,-0.023;108,105.863)

The first read-back of the 1.0 hand-off folder failed, because its integration notes gave the
corners in a sentence and the orientation only in words. The Outline section of the notes now has
a placement table, with the figures of top run 23 unchanged.

``make gds-readback-bad``, which ``handoff-readback`` runs first, writes a hand-off folder of bare
outlines placed from that table, with three faults: the partition's GDS has the top cell
``irl_pipe_old``, ``u_pipe5`` is moved 0.5 um east and the top draws layer 255/0. The target
passes only when the check fails and reports all three::

  finding: irl_pipe/irl_pipe.gds has the top cells ['irl_pipe_old'], not irl_pipe alone
  finding: irl_top: layer 255/0 is not in the kit's layer table
  finding: u_pipe5: no irl_pipe instance in the GDS at 123.984 243.264 FN
  finding: the GDS places irl_pipe at 124.484 243.264 FN, where the doc has none

By hand we also saw it fail on a truncated GDS, on a missing one and on a DEF that turns
``u_pipe2`` to ``FS``.

Typical corner
~~~~~~~~~~~~~~

Each session now reports setup at SS and TT and hold at FF and TT on its ``readback`` line, and
the slack check reads every figure on it. A line whose only negative figure is at TT is rejected.
Slacks in ps, against sign-off's runs of the same layout, one corner a run:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup at TT
     - Hold at TT
     - Sign-off at TT, setup and hold
   * - irl_pipe
     - func, capture, mbist
     - +155.0
     - +20.4
     - +156.0, +20.4
   * - irl_pipe
     - shift
     - +1883.4
     - +20.4
     - +1896.7, +20.4
   * - irl_top
     - func, capture, mbist
     - +67.8
     - +16.0
     - +68.2, +16.0
   * - irl_top
     - shift
     - +586.7
     - +16.0
     - +586.9, +16.0

Hold at TT equals sign-off at both levels. Setup at TT is 0.2 to 13.3 ps below sign-off. Three of
the four worst paths are port paths (``mbist_op_valid`` in, ``scan_out[0]`` out, ``scan_in[64]``
in), whose budgets count from the reference register. The fourth, the top's in shift, is the
bounded crossing from ``clk`` to ``ring_clk`` into ``u_ring_bridge.answer_data[14]``. The read-back
session loads SS, TT and FF together, so we ran every level and mode again with one corner a
session. Every figure came out the same.

Reference register
~~~~~~~~~~~~~~~~~~

In 1.0 the hand-off SDCs were written with SS and FF loaded, and each clock's reference register
was the one whose worst distance from the mean arrival over both corners was smallest. We wrote
every SDC again with SS alone, FF alone and TT alone, and dumped the rising-edge arrival of every
register in the func and shift sessions of each kind. The arrivals with two corners loaded equal
those of the one-corner sessions exactly, so the second corner did not disturb the choice. The
register does differ by corner, at both levels and for every clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Chosen with
     - Register (clock pin)
     - Off the mean at SS, TT, FF (ps)
   * - ``clk`` of irl_pipe
     - SS alone
     - ``u_source_table.compare_tag_q[15]``
     - 0.00, +0.96, +1.38
   * - ``clk`` of irl_pipe
     - FF alone
     - ``g_row[2].u_sketch_row.age_q[77][1]``
     - +2.82, +0.78, 0.00
   * - ``clk`` of irl_pipe
     - SS and FF (1.0)
     - ``u_destination_table.refill_credit_q[1]``
     - -0.53, +0.06, +0.50
   * - ``clk`` of irl_top
     - SS alone
     - ``u_agg.in_class[9]``
     - 0.00, +0.68, +1.35
   * - ``clk`` of irl_top
     - FF alone
     - ``u_agg.cycle[10]``
     - -0.21, -0.07, 0.00
   * - ``clk`` of irl_top
     - SS and FF (1.0)
     - ``u_regs.chain_rdata[73]``
     - -0.10, -0.14, +0.01

The SS registers of ``ring_clk`` (``u_ring_bridge.ring_out_data[58]``) and ``tck``
(``u_tap.dr_shift[24]``) lie within 0.22 ps of the mean at every corner.

One file a mode cannot hold each corner's own register, so the SDC now holds the one nearest the SS
mean. What decided it was another fault of the two-corner session. Its writer named the SS library
in every driving cell (231 lines in each partition SDC, 1,429 in each top SDC), and a session with
TT or FF alone stopped on the first of them::

  [ERROR STA-0115] set_driving_cell: no library is named asap7sc7p5t_INVBUF_RVT_SS_nldm_211120.

Written from SS alone, the SDCs name no library and read in a session of any one corner, and the
hand-off SDC check finds nothing in them (8 files, 22827 commands). The change moves these
read-back figures:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SDC from SS and FF
     - SDC from SS alone
     - Sign-off
   * - irl_pipe shift, setup at SS
     - +1833.5
     - +1843.5
     - +1865.5
   * - irl_pipe shift, setup at TT
     - +1875.5
     - +1883.4
     - +1896.7
   * - irl_pipe func, setup at TT
     - +149.4
     - +155.0
     - +156.0
   * - irl_top func, setup at TT
     - +68.5
     - +67.8
     - +68.2
   * - irl_top, hold at FF
     - +9.1
     - +9.0
     - +9.1

The top's hold at FF is the path from ``tms`` to ``u_tap.state[2]``, whose budget counts from the
``tck`` register. The SS register sits 0.22 ps before the FF mean and takes 0.17 ps off the slack,
on the safe side. Every other figure of the read-back is unchanged.

The 32 ps gap between the read-back and sign-off in the partition's shift setup, put down above to
the register alone, is mostly the two timers. With sign-off's own SS register pasted into the SDC,
the read-back still gives +1843.5 ps. On the worst path (``scan_lockup_0`` to ``scan_out[0]``) the
read-back takes the capture edge at the reference register 193.3 ps after the clock edge, with
15.1 ps of reconvergence credit, while sign-off's report puts that edge at 230.7 ps with none. The
register still moves port paths through the clock path that it shares with the launching register.
The partition's func setup at TT reads +149.4, +155.0 and +149.3 ps with the register of 1.0, that
of SS alone and that of sign-off's TT run.

Top hold at FF on the release 2.3 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the build of commit ``6a6df1d`` (partition run 16, top run 32, the release 2.3 layouts) ``make
handoff handoff-readback`` took 71 s, and the top read +11.5 ps of hold at FF against sign-off's
+13.0 ps. The two figures are on different paths:

- The read-back's worst hold is at the partition pin ``u_pipe2/desc_class[2]``, timed against the
  partition's FF view (298.65 ps required, 310.15 ps arrival, +11.51 ps). The next four lie
  within 0.1 ps of it, each at a descriptor input of another copy.
- Flat timing of the same layouts (``build/irl_top/flat/flat_FF_crossing.rpt``) reads the path
  through that pin, from ``desc_class[8]`` to ``u_pipe2/desc_class_q[2]``, at +16.4 ps, and the
  worst path through each copy's input pins at +16.4 to +17.2 ps.
- Sign-off's and flat timing's worst hold, +13.02 ps, is inside the top, at
  ``u_mbist_seq.fail[60]`` (scan input). The read-back, asked for that endpoint, gives the same
  +13.02 ps.

So the partition's view reads hold at its descriptor inputs about 4.9 ps more pessimistically than
the partition's own cells and wires do, and that is the whole gap. The read-back loads SS, TT and FF
in one session and reads the SPEF once: a copy that reads it once for each corner (``read_spef
-corner``) gave the same figures to 0.01 ps.

Still not checked
~~~~~~~~~~~~~~~~~

- The GDS is not compared shape by shape with the DEF, nor run through DRC or LVS from the hand-off
  folder. The read-back covers names, outlines, placements, cells and layers.
- The DEF that the placements are compared with is the build's own, since the hand-off folder holds
  no DEF.
- The read-back still times all three corners in one session, so it would not notice an SDC that
  reads only with SS loaded. The one-corner runs above were made by hand.
- The router's timer and sign-off time port paths differently, by up to 22 ps in the partition's
  shift setup at SS. Sign-off stays the reference.
