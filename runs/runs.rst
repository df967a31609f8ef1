Runs
====

Every run of the partition ``irl_pipe`` that decided something. Slacks are in ps at SS (setup) and
FF (hold) with 5% derates, 10% on the SRAMs and 25 ps setup uncertainty, in the functional mode.
The capture and MBIST modes gave the same figures in every run. Runs that reached the tree give the
slack after setup and hold repair. No run has been detail-routed yet, so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Core (um2), utilization
   * - first placement, RTL of 5,968 registers
     - ``irl_pipe_outline.rst``
     - placement
     - +46.4
     - 0
     - +1.7
     - not routed
     - not run
     - 13,857, 44.5%
   * - outline sized to 56%
     - ``irl_pipe_outline.rst``
     - placement
     - +36.5
     - 0
     - +0.4
     - not routed
     - not run
     - 11,018, 56.0%
   * - SRAM clocks on leaf driver nets (A)
     - ``irl_pipe_sram_clock.rst``
     - trial tree
     - +10.3
     - 0
     - +0.1
     - not read
     - not run
     - 11,018, 57%
   * - SRAM clock buffer beside the pins (B)
     - ``irl_pipe_sram_clock.rst``
     - trial tree
     - +4.7
     - 0
     - +7.5
     - not read
     - not run
     - 11,018, 57%
   * - SRAM clock buffer beside the tap (C)
     - ``irl_pipe_sram_clock.rst``
     - trial tree
     - -14.9
     - -133.8
     - +6.6
     - not read
     - not run
     - 11,018, 57%
   * - as C with BUFx24 (D)
     - ``irl_pipe_sram_clock.rst``
     - trial tree
     - +3.8
     - 0
     - +6.5
     - not read
     - not run
     - 11,018, 57%
   * - RTL of 6,357 registers
     - ``irl_pipe_outline.rst``
     - trial tree
     - +1.5
     - 0
     - +10.1
     - 0
     - not run
     - 11,018, 59%
   * - outline sized again, RTL of 6,391 registers
     - ``irl_pipe_outline.rst``
     - trial tree
     - +16.9
     - 0
     - +10.3
     - 0
     - not run
     - 11,431, 57%
   * - current RTL (26,672 cells)
     - ``irl_pipe_trial_tree.rst``
     - trial tree
     - +1.5
     - 0
     - +4.9
     - 0
     - not run
     - 11,431, 57%

Runs A to D and the last run were timed after the tree with global-route parasitics, the two runs
between them with placement estimates. The worst path of the last run is the ``agg_grant`` input,
and its worst path between registers has +11.2 ps. Synthesis of the current RTL is recorded in
``irl_pipe_synthesis.rst``.
