Partition drop, release 2.0
===========================

Release 1.1 and 1.2 read the partition's VDD drop as 0.384% against the partition's 0.4% share
(partition run 9), with the worst node at ``sram_clock_buffer_4`` at (97.0, 32.1) um, the BUFx12f
that clocks the south SRAMs. Release 2.0 must keep 10% of the share as margin: at most 0.36% on
each rail at the workload, on the figure as sign-off takes it, which counts the SRAMs' Liberty
power in addition to the specification's 3 mW and 1 mW a memory.

Cause
-----

The grid had M1 and M2 rails, M5 straps of 0.12 um at a pitch of 2.16 um and M6 straps at
2.16 um. The rows beside the two east-flush SRAMs (sketch row 3 and the destination bucket SRAM)
end at x = 97.632 um. The VDD M5 strap of that pattern lies at 97.632 to 97.752 um and only
touches the rail ends, so it gets no via, and the VDD rails of those 132 rows are fed from
x = 95.53 um alone, with 2.1 um of open end. VSS is fed at 97.5 um. Other lane ends had the same
fault, 1.1 to 2.05 um open on one or both nets (x = 16.6, 29.0, 43.6, 62.3, 81.0, 83.0 and
108 um). The SRAM clock buffers stand at their SRAM's clock pin, which is at exactly these row
ends. In release 1.1 the legaliser put ``sram_clock_buffer_4`` at x = 96.552 um, deep into the
open end, which gave its 2.69 mV.

Changing the buffer's drive would help little: 29.6 of its 36.2 uW is the switching of its load.
No offset of the 2.16 um pattern closes every lane end: for each offset some end stays 1.9 to
2.2 um open.

Trials
------

Each trial was a rebuild from the floorplan in a copy of the flow, with the pins still placed by
the pin placer (before the pin tables), and a sign-off run of ``power`` and ``ir``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Sign-off figure VDD / VSS
     - Worst standard cell VDD / VSS
     - 99.9th percentile VDD
   * - release 1.1's grid
     - 0.274% / 0.279%
     - 1.426 / 1.161 mV
     - 0.834 mV
   * - A: M5 pitch 1.08 um
     - 0.274% / 0.279%
     - 1.055 / 0.880 mV
     - 0.430 mV
   * - B: one more strap pair beside each open row end (10 places)
     - 0.274% / 0.279%
     - 1.318 / 1.227 mV
     - 0.592 mV

On the 2.0 netlist the sign-off figure was already under 0.36% with release 1.1's grid: its worst
nodes are those of the destination table's profile SRAM at (71.635, 3.12) um, 1.92 mV VDD and
1.95 mV VSS, and the buffer landed at x = 95.418 um. In trial B the buffer landed at x = 97.04 um,
where release 1.1 had it, and read 1.31 mV in place of 2.69 mV, which confirms the open rail end
as the cause. Trial A was taken: it gives the lowest drop over the rows, no row end lies more than
1.02 um from a strap of either net, and it holds wherever the legaliser puts a buffer. Its M5
routing use fell from 14.5% to 12.4%, with no overflow.

M6 is unchanged, since the partition's supply pins are its M6 strap shapes and the top drops its
M7 to M6 vias onto them: the M6 shapes and all 292 pin shapes of trial A equal the baseline's.

Release 2.0
-----------

The same comparison on the flow of release 2.0, with every pin from release 1.1's table, in the
main build:

.. list-table::
   :header-rows: 1

   * - Grid
     - Run
     - VDD
     - VSS
     - Worst standard cell VDD / VSS
     - ``sram_clock_buffer_4`` VDD / VSS
   * - M5 pitch 2.16 um (release 1.1's)
     - ``--only power,ir`` on the 2.0 layout before the grid change
     - 0.274%, 1.92 mV at ``u_destination_table.u_profile_sram`` (71.635, 3.12)
     - 0.279%, 1.95 mV at the same SRAM (71.635, 2.736)
     - 1.179 mV ``sram_clock_buffer_7`` (17.23, 6.21) / 0.982 mV ``sram_clock_buffer_0``
       (15.44, 104.22)
     - 1.008 / 0.803 mV at (95.53, 32.67)
   * - M5 pitch 1.08 um
     - partition run 12
     - 0.274%, 1.92 mV at the same SRAM node
     - 0.279%, 1.95 mV at the same SRAM node
     - 0.877 mV ``sram_clock_buffer_0`` (15.44, 104.49) / 0.666 mV ``sram_clock_buffer_4``
       (96.44, 31.86)
     - 0.874 / 0.666 mV at (96.44, 31.59)

The pictures ``irl_pipe_ir_before.png`` and ``irl_pipe_ir_after.png`` are these two runs' maps,
drawn by ``scripts/ir_map.py`` from sign-off's own ``ir`` files: each 1.08 um square shows its
worst node, each SRAM its own node, and the colour scale ends at the 0.36% bar (2.52 mV).

In partition run 12 the legaliser put ``sram_clock_buffer_4`` at x = 96.44 um, within 0.11 um
of its release 1.1 place, where it now reads 0.87 mV against release 1.1's 2.69 mV. The worst
standard cell of each rail fell from 1.18 to 0.88 mV (VDD) and from 0.98 to 0.67 mV (VSS).

The figure that sign-off takes is the SRAMs' own node, so the grid change does not move it; it
moves the rows' drop, which had set release 1.1's figure. Sign-off refuses
``[limits] ir_drop_pct = 0.36`` in ``signoff/irl_pipe.toml`` ("already set, to another value,
by an included file"), so a goal on the run's own figure ``ir_drop_pct``, which is the worse
rail, holds the bar (``signoff/pending`` has the row).
