Mutants and coverage
====================

Sign-off's mutation and coverage checks ran with the bench of each commit named below
(``signoff run signoff/nce_top.toml --only mutants``, then ``--only coverage``).

.. list-table::
   :header-rows: 1

   * - Check
     - Commit ``e0eeaa3``
     - Commit ``7bd3aaa`` (clean checkout, CI)
     - Bar
   * - mutants over all modules
     - 28 of 30 caught, 2 set aside by rule and redrawn
     - 29 of 30 caught, 2 set aside by rule and redrawn
     - 26 of 30
   * - mutants in control logic
     - 17 of 20 caught
     - 18 of 20 caught, 1 proved equivalent and redrawn
     - 14 of 20
   * - line coverage
     - 99.9%
     - 99.9%
     - 90%
   * - branch coverage
     - 99.3%
     - 99.3%
     - 90%
   * - run time, mutants and coverage
     - 591 s and 116 s
     - 587 s and 82 s
     -

Both checks pass in both runs. The first run left five survivors, and commit ``6eded8c`` added
tests for two of them:

- The aclk reset synchronizer's first stage stuck at 1 releases the aclk domain one edge early. The
  resets run now offers an AXI write and read before the first aclk edge after aresetn rises and
  checks that none is taken before the fourth edge, which follows from the two-edge release, the
  synchronous resets and the ready outputs gated by the released reset.
- The usable flag of a drained bundle latched on every beat rather than the first shows only when
  partition 0 holds the carrier's short last bundle. The carrier-edge run adds a context of 11
  resource blocks held wholly by partition 0, whose usable bundle 4 stands beside the unusable short
  bundle 5.

Three survivors remain, and no test was added for them, because no outcome at the ports that the
specification fixes tells them from the design:

- The INACTIVE event's sender keeping no second event pending (``nce_cdc_event``, line 20) loses an
  event only when it arrives within about two cycles of the previous one, which is then merged into
  it. ERROR is sticky, so the loss would show only if a write-one-to-clear landed between the two, and
  the specification fixes no latency for the crossing. A test would need that latency specified.
- ``derive_pending`` inverted (``nce_ctx_active``, line 135) updates an activated context's derived
  values one cycle later. The slot-first beat is forwarded at least five cycles after the activation
  and the drain copy is latched long after it, so nothing reads them in that cycle. This rests on
  reading the RTL, and no simulation of a targeted sequence was run.
- ``!end_9`` stuck at 1 (``nce_accum``, line 221) makes a flush write the bundle word a second time
  with the same data, which changes only when partition 0's drain starts. This also rests on reading
  the RTL.
