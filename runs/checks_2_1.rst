Equivalence against release 2.0 and the MBIST abort on a read
============================================================

Release 2.1 gates clocks from the enables of the RTL, and some registers gain enables. We moved
``make rtl-equiv`` from release 1.2 to release 2.0 (commit ``0871b37``, its ``rtl/`` as it stands),
added a proof at the outputs from reset for modules whose registers may differ, added glitch checks
of the three modules with several clocks, and added an abort on a read to the TAP check. The runs
below used four threads for the proofs and four CPUs for the simulations. They were run on the
unchanged ``rtl/`` and on release 2.0's final netlists of both levels.

Proofs against release 2.0
--------------------------

The default proof relates the registers of both sides. On a module whose stage registers load
only behind the valid it gives no answer, because those registers part in cycles that no output
shows. The checker names the register and a reachable state where it parts. The outputs proof
holds the core reset low for two edges and compares only the outputs and the black-box pins, so it
passes on such a module and still fails on an enable that misses a case seen later.

The registers proofs of ``irl_top``, ``irl_reset`` and ``irl_ring_bridge`` run with the glitch rule
off, as in release 2.0. Each of them now also gets a proof with its registers paired by name
against the word-level netlist of the other release, where the glitch rule runs on all clocks at
once. A run per clock with the other clocks held was tried first and gave no answer, since the
registers of a held clock found no partner. Clock crossings stay with sign-off's ``crossings``
item.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
     - Time
   * - ``rtl-equiv``
     - ``rtl/`` against release 2.0
     - 22 modules, 46 proofs, and 6 glitch proofs, all pass
     - 257 s, with the four targets below
   * - ``rtl-equiv-bad``
     - ``verdict_allow`` without the monitor term
     - unequal both ways
     - 5 s
   * - ``rtl-equiv-enables``
     - ``tests/cases/irl_verdict_stage_enables.sv``, reason registers behind the stage valid
     - registers proof without an answer, on ``reason_q[10][2]``; outputs proof passes both ways
     - 97 s
   * - ``rtl-equiv-outputs-bad``
     - ``tests/cases/irl_class_buckets_burst_bad.sv``, level that misses a lowered BURST
     - outputs proof unequal both ways at ``levels[54]``, in a trace of 10 cycles
     - 10 s
   * - ``rtl-equiv-controls-bad``
     - ``out_valid`` of the ring bridge cleared by ``ring_clear_n && rst_n``
     - glitch proof refuses the clear of ``out_valid``
     - 3 s

No module is in ``RTL_EQUIV_OUTPUTS`` yet, since ``rtl/`` is still release 2.0's. With
``RTL_EQUIV_OUTPUTS="irl_verdict irl_pipe"`` both modules pass their outputs proofs on it.

The memories are compared at their pins in every proof. An enable qualified inside a memory
wrapper changes the macro's pins and would fail every kind of proof, so such a change needs the
memory's model in place of the black box. This case was not tried.

Abort on a read
---------------

The TAP check's first run now ends with a further run. ``trst_n`` falls a quarter cycle after the
write that comes three operations before a read in element 1 of the March, and the last operation
to reach ``u_pipe0`` is then that read (operation 305). After ``trst_n`` rises, a new run with no
core reset between must end with ``done`` 1 and no flag.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlists
     - Result
     - Time
   * - ``tap-mbist``
     - release 2.0's final ``irl_top.v`` and ``irl_pipe.v``
     - 18 passed, 0 failed; the run after the abort reads no flag
     - 163 s
   * - ``tap-mbist-idle-bad``
     - ``irl_pipe.v`` with the 8 collar ``check_q`` registers held while ``mbist_active_q`` is low
     - abort on a read, then flags ``5f5f5f5f5f5f5f0f``
     - 62 s

The held copy also fails the run that follows the three earlier aborts. Its flags are ``5f`` in
pipes 1 to 7 (sketch rows and bucket tables) and ``0f`` in pipe 0 (sketch rows), and no profile
memory is flagged. The locked testbench's ``mbist_abort`` run and ``mbist-netlist`` were not rerun,
since neither input changed.
