irl_agg alone at SS and 833 ps
==============================

The review found that counting the requests per class and updating the level in one cycle would
take about 1,100 ps. The count now forms in the AI cycle, after the wire, and is registered with
the requests; BURST, the refill and BURST minus the refill are registered one edge ahead. This run
synthesizes the aggregate unit alone to see whether the AG cycle fits (``make agg-synth``, with
``sdc/irl_agg/unit.sdc``: 210 ps of input delay on the requests for a partition register and
about 100 ps of wire, 5% derates, 25 ps of uncertainty).

Result
------

4,555 cells, 852 registers. Synthesis's layout estimate meets 833 ps with 5 ps to spare::

  Note: [FLOW-040] 4555 cells, 852 of them registers, area 623.4; the clock of 833 ps is met with
  5 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Its plain timing report, with fan-out wires and no buffering, reads -48 ps on the grant path,
where the rotating-order start register drives 19 loads unbuffered::

  Endpoint grant[1]$_SDFF_PP0_/D, slack -48.1452
  Startpoint first[2]$_SDFFE_PP0P_/CLK, rising edge of clk
    100.1410   100.1410 v     19    14.4475   116.6713  first[2]$_SDFFE_PP0P_/CLK -> QN (DFFHQNx1_ASAP7_75t_SL)
    ...          826.3578   arrival at grant[1]$_SDFF_PP0_/D

and -32 ps into the level registers. Placement repairs that fan-out: in the placed top
(run record "irl_top floorplan and placement") the aggregate's worst paths, from its configuration registers into the
level loop, have +29 ps at SS with ideal clocks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Structure
     - AG cycle at SS
   * - count, level update and grants in one cycle (the first plan)
     - about 1,100 ps, by the review's sum of stage delays
   * - count registered in AI, refill terms one edge ahead
     - met by synthesis's layout estimate (+5 ps); +29 ps placed in the top

Not checked: the unit alone was not placed, and the figures rest on synthesis's estimate and on
the placed top with ideal clocks.
