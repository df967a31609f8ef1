Release 2.1 mutant tables
=========================

These are sign-off's ``mutants/mutants.csv`` of both levels for release 2.1's RTL and testbench,
written by ``signoff run signoff/LEVEL.toml --only mutants,coverage`` on the sources of commit
``454a73d``, whose RTL, testbench, models and bench list are those of release commit ``7318a74``.
They are not edited. ``make mutants-compare`` reads them against a whole run's tables and fails
when a mutant that release 2.1 caught is no longer caught.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``irl_pipe``
     - 29 of 30 caught
     - 16 of 20 caught
   * - ``irl_top``
     - 25 of 30 caught
     - 16 of 20 caught
