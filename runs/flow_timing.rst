Flow timing against sign-off
============================

The flow's own final timing read the partition of partition run 6 at -1.7 ps setup, where sign-off
read +12.7 ps on the same layout, and the top of top run 18 at +20.8 ps, where sign-off read
+18.4 ps. A flow that can pass a layout that sign-off fails, or fail one that it passes, cannot
steer the ECO. We found three causes and removed each at its root. The flow's final timing now
equals sign-off's on both levels to the tenth of a picosecond (partition run 8, top run 23).

Causes
------

- **Mode.** The partition's ECO and finish stages timed the functional SDC with ``scan_en`` and
  ``test_mode`` free, so that hold repair covered the shift paths. With the enable free, the
  functional port budget of 250 ps lands on ``scan_lockup_0`` to ``scan_out[0]``, a path that only
  the 10 ns shift clock times (sign-off's shift mode reads +1,865 ps on it). That was the -1.7 ps::

      Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by clk)
      Endpoint: scan_out[0] (output port clocked by clk)
                -1.65   slack (VIOLATED)

  Setup is now judged and repaired with the two held as the SDC holds them, and hold with them
  free, as the top's ECO already did. Without the scan outputs the flow read +9.7 ps.
- **Reference register.** The port budgets count from the register whose clock arrival is nearest
  the mean, and the SDC picks it when it is read. The stages read the SDC before the SPEF, so the
  pick came from estimated wires. On top run 18 the flow's reference register sat 25.7 ps earlier
  than sign-off's, which put the top's worst path (``scan_in[64]`` to ``scan_lockup_0_0``) 2.4 ps on
  the optimistic side. Every stage now reads the SDC again after the SPEF (``read_extracted``), and
  the final timing runs one corner a session, as sign-off does.
- **Extractor.** The router's own extraction of the same DEF with the same rules file does not give
  sign-off's parasitics. Sign-off extracts with OpenROAD after giving the cut layers the platform's
  via resistances. Read into the same session, sign-off's SPEF moved the partition from +9.7 to
  +12.7 ps, exactly sign-off's figure. On the top the clock paths came out up to 22 ps slower in
  sign-off's extraction, so top run 20, which the flow passed at +2.6 ps hold, missed by 3.9 ps at
  sign-off on ``scan_in[64]`` to ``scan_lockup_0_0``. Setting the via resistances in the router's
  own session left its SPEF unchanged byte for byte. The flow now extracts the routed and the final
  DEF with OpenROAD (``flow/extract.tcl``), and that SPEF, identical to sign-off's except for its
  header, feeds the ECO, the final timing, the partition's views, the clock report and flat timing.

The top's ECO also takes hold cells off paths that miss setup. Top run 19 missed setup by 33 ps on
``u_pipe7`` to ``u_regs.chain_rdata[29]`` through four hold cells (173 ps at SS) whose hold slack
was 99 ps. With them taken off and hold repaired again, the ECO ended at 0.0 ps.

Margins
-------

With the extraction equal to sign-off's, the ECO's figures differ from sign-off's only by the
second corner loaded in its session. The partition's ECO keeps its 10 ps hold margin, which covers
the 4 to 6 ps by which flat timing reads hold inside a block worse than the block alone. The top's
ECO repairs hold to 5 ps, because flat timing read the partitions' descriptor registers 3 ps worse
than their views did (top run 22: +1.6 ps on the views, -1.3 ps flat at ``u_pipe2/desc_icmp_q[4]``).

Runs
----

Slacks in ps, setup at SS and hold at FF, worst over the modes. The flow figures are its final
timing with the modes held, as sign-off holds them. Runs 19 and 20 and partition run 7 were judged
by sign-off runs of the timing, layout and logic groups only. Partition run 8 and top run 23 are
whole runs of a build from commit ``0bd66b9``.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup
     - Flow hold
     - Sign-off setup
     - Sign-off hold
     - Flat hold
   * - partition run 6 (old flow)
     - -1.7
     - +10.8
     - +12.7
     - +10.8
     -
   * - partition run 7 (mode, reference register)
     - +9.8
     - +10.9
     - +12.8
     - +10.8
     -
   * - partition run 8 (OpenROAD extraction), whole run
     - +12.8
     - +10.8
     - +12.8
     - +10.8
     -
   * - top run 18 (old flow)
     - +20.8
     - +6.1
     - +18.4
     - +6.4
     - +9.3
   * - top run 19 (mode, reference register, hold cells off)
     - 0.0
     - +9.2
     - 0.0
     - +9.5
     - +8.8
   * - top run 20 (tree allowance -10 ps, ECO hold margin 2 ps)
     - +12.5
     - +2.6
     - +12.5
     - -3.9
     - +7.5
   * - top run 22 (OpenROAD extraction, tree allowance -20 ps, margin 2 ps)
     - 0.0
     - +1.6
     - not run
     - not run
     - -1.3
   * - top run 23 (ECO hold margin 5 ps), whole run
     - 0.0
     - +9.1
     - 0.0
     - +9.1
     - +7.7

A setup slack of 0.0 is the lockup latch ``scan_lockup_0_0``, which takes the scan input on the
low phase of the clock and borrows up to 15 ps of it. The next path has +23.4 ps in top run 23.

Not checked
-----------

- Why the router's extractor differs from OpenROAD's on the same rules was not traced further. The
  flow simply no longer uses it for timing.
- Run 21 (OpenROAD extraction with the tree allowance at -10 ps) was built but not signed off:
  its top registers came out 15.2 ps before the partitions' at FF again, with 2,760 hold cells.
