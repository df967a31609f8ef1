irl_top mutant survivor 94
==========================

Sign-off's mutant check on the top's control logic leaves row 94 alive in release 2.3 and again
on commit ``6a6df1d`` (the same draw, 17 of 20 caught)::

  94,control,survived,,"rtl/irl_ring_bridge.sv:246: 'core_state == CORE_IDLE && request_seen' stuck at 1, in the logic of u_ring_bridge.req_addr"

The mutant loads ``req_write``, ``req_addr`` and ``req_wdata`` of the ring bridge from the held
ring request at every ``clk`` edge, where the design loads them only at the edge that takes a
request out of the idle state. We read the RTL for a cycle in which the two could differ at a
port and found none:

- ``irl_regs``, the only reader of the three, uses them at the edge after ``req_valid`` rises
  (``issue_*``, ``local_error``, ``local_read``, ``local_select``), and ``req_valid`` is high only
  in the cycle after the edge that leaves the idle state. Its other registers take them at every
  edge, but only their value at that one edge reaches a response or a partition, through
  ``issue_valid`` and ``local_valid``.
- At that edge the design loads the fields, and the mutant loads the same held word, so both
  present the same values while ``req_valid`` is high.
- The held word changes only when the ring half takes a new request, which needs ``held`` low,
  and a request taken after that is seen at the core only through ``u_sync_request`` and then
  loaded again at its own idle edge.

The mutant is therefore equivalent at the ports as far as this argument goes. It is an argument
from the RTL, not a proof: the equivalence checker was not run on the bridge and the register
block together, and no test can catch an equivalent mutant.
