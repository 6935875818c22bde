Mutants and coverage
====================

Sign-off's mutation and coverage checks ran on commit ``e0eeaa3`` with the bench of the same
commit (``signoff run signoff/nce_top.toml --only mutants``, then ``--only coverage``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - mutants over all modules
     - 28 of 30 caught (2 set aside by rule and redrawn)
     - 26 of 30
   * - mutants in control logic
     - 17 of 20 caught
     - 14 of 20
   * - line coverage
     - 99.9%
     - 90%
   * - branch coverage
     - 99.3%
     - 90%

The mutation run took 591 s and coverage 116 s. Both checks pass. Five mutants survived and each needs
a better test:

- the aclk reset synchronizer's first stage stuck at 1, which releases the aclk domain one edge early;
- the INACTIVE event sender never holding a second event while the first toggle is in flight;
- the derivation of an activated context's per-partition values at the wrong time;
- the usable flag of a drained bundle latched on every beat rather than the first;
- the accumulator's open-bundle state at the end of a pass.
