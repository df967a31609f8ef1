make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone (commit ``c17712d`` with the route fix of the next commit),
rebuilding both levels from RTL to GDS and then running sign-off on each.

- The first try stopped at the top's global route: the router writes no congestion report when no
  edge is over capacity, and ``route.tcl`` failed to open it. Fixed in ``flow/irl_top/route.tcl``.
- The second try reached GDS at both levels. The partition's run gave exactly the figures of the main
  build (setup +12.7 ps, hold +10.8 ps, power 82.96 mW) and read
  ``SIGNOFF OPEN irl_pipe (not signed off): 27 passed; open: mutants``.
- The top came out with other slacks than the main build on the same partition (flow: setup
  +20.8 ps, hold +6.1 ps; flat timing +8.8 ps at SS, +9.3 ps hold at FF), so the top's stages do not
  repeat exactly across builds. Its run read::

    SIGNOFF FAIL irl_top (not signed off): 24 passed; failed: gatesim, size, equiv, record; open: levels

  ``record`` failed because its cell area (2,151.5 um2) is 2.7% over the row of the main build and
  ``synth_cells`` was not measured. ``size``, ``equiv`` and one ``gatesim`` item ended in ERROR. These
  were not diagnosed before this record was written and are the next work, as is the step of the
  top that does not repeat.
- The project's own checks after the runs did not all pass in the clone. The floorplan rule check
  was among the failures. Those logs were not read either.
