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

Survivors at both levels
------------------------

The partition's check draws its mutants in partition 0 of the top's bench. Its first passing run
(commit ``017aece``) left six survivors and the top's run above left three. Two of the partition's
now have a test. The other seven were simulated against the design under the sequences that come
closest to showing them, and no outcome that the interface specification fixes tells them apart.
Both levels' mutation checks were run again with the extended bench (``--only mutants``, each in
its own output folder), and both benches passed (``--only bench``).

.. list-table::
   :header-rows: 1

   * - Level
     - Over all modules
     - In control logic
     - Survivors
     - Run time
   * - nce_part, before
     - 28 of 30 caught
     - 16 of 20 caught, 1 set aside
     - 22, 29, 98, 101, 102, 106
     -
   * - nce_part, after
     - 29 of 30 caught
     - 17 of 20 caught, 1 set aside
     - 22, 98, 102, 106
     - 328 s
   * - nce_top, before
     - 29 of 30 caught, 2 set aside
     - 18 of 20 caught, 1 proved equivalent
     - 17, 90, 103
     - 587 s
   * - nce_top, after
     - 29 of 30 caught, 2 set aside
     - 18 of 20 caught, 1 proved equivalent
     - 17, 90, 103
     - 705 s

Tests added
~~~~~~~~~~~

Survivor 29 never clears the valid bit of store word 27 in partition 0
(``nce_accum``, line 151), so a slot that reuses the word starts from the sums that the previous
slot left. No run used word 27 twice without a reset between. The events run now places its
context at store words 25 to 27, and its second slot fails on the mutant::

    BENCH FAIL events: cov ctx 0 bundle 1: 16 fields differ, field 0 expected 291, got 294

Survivor 101 takes the reset off the delay line that carries the accumulator's valid flags
(``nce_part_ctrl``, line 302). A partition reset lasts three cycles when rst_n is low over one clock
edge, so up to three beats that were in flight at the assertion reach the accumulator after the
release. The resets run now ends with a data-free slot whose counts clip at 255 in its sixth pass.
rst_n is low over one clock edge in the middle of the seventh pass, a write clears ERROR.OVERFLOW
during the reset, and a short slot of the same context follows. Beats taken before the assertion
and not yet processed are discarded (Sweetgum-NCE interface, "Resets"), and the aclk side raises no
event while the clk domain is in reset ("Signals between clk and aclk"), so ERROR must read 0 at
the end. The mutant adds the dropped beats to a count of 255 and raises OVERFLOW::

    BENCH FAIL resets: ERROR: register 0x008 read 0x00000004, expected 0x00000000 (mask 0xffffffff)

The mutant is caught with the bench's mark anywhere from beat 6 to beat 18 of the seventh pass, and
the case sets it at beat 12. The resets run grows from 3,507 to 4,179 cycles (about 0.1 s), and no
other run changes length. Both runs are in the benches of both levels, so no run was added.

Remaining survivors
~~~~~~~~~~~~~~~~~~~

Each remaining mutant was applied by hand to a copy of the RTL, in the instance that sign-off drew
it in, and the bench was built with Verilator 5.046 (``--binary --timing``) together with a
monitor that prints every output of the top and of partition 0 in every cycle. 85 runs were
compared cycle by cycle with the design's. They are the 13 runs of the two benches, three directed
sequences, and 69 runs with random gaps on both buses or other seeds: sources and saturation with
gaps of 10, 30 and 60% and eight seeds each, backpressure with six more seeds, and contexts, carrier
edge, grid half rate, order and commit and the drain sequence with gaps and three seeds each. The
directed sequences are:

- a data-free slot and a port-B pass, each cut by rst_n over one clock edge and followed at once by
  a new slot of the same context
- 16 pairs of back-to-back inactive grid beats, with a write-one-to-clear of ERROR.INACTIVE issued
  0 to 15 cycles after the first beat is taken
- drains in which partition 0 holds one bundle, short (D_last) or full, and two bundles with a
  short last one

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Survivor
     - Change
     - Result of the comparison
   * - 22, ``nce_part_ctrl`` line 301, ``item_d[4]`` stuck at 1
     - holds the lanes' clock gate open
     - all 85 runs identical
   * - 98, ``nce_part_ctrl`` line 118, no reset of ``history``
     - a short reset leaves ones in the idle history, which delay the next stream start and drain
       start
     - all 85 runs identical
   * - 102, ``nce_bias`` line 75, ``issued_last`` inverted
     - inverts the register's output, its own hold path included
     - all 85 runs identical
   * - 106, ``nce_elem_buf`` line 36, ``read_q`` stuck at 1
     - the estimate buffer's output register loads in every cycle
     - all 85 runs identical
   * - 17, ``nce_cdc_event`` line 20, no pending INACTIVE event
     - a second event within two cycles of the first merges into it
     - differs only in the inactive pair with the write issued at once
   * - 90, ``nce_ctx_active`` line 135, ``derive_pending`` inverted
     - derived values of an activated context follow one cycle later
     - all 85 runs identical
   * - 103, ``nce_accum`` line 221, ``!end_9`` stuck at 1
     - a flush after a bundle's last beat writes the bundle word again with the same data
     - top ports identical in all 85 runs; in one gap run (sources, gaps 10, seed 3) partition 0
       drains one cycle later

Survivor 22 drives only the enable of the lanes' clock gate. The lanes then reload the output of
the regenerator, which holds while no beat passes, so their terms do not change, and the
accumulator takes them only with a valid beat.

Survivor 98 matters only in the first cycles after a short reset. After the one-edge pulse of the
data-free sequence, the history's last set bit left the six-cycle quiet window in cycle 351 and the
history was clear in cycle 355, the cycle in which the first beat of the new slot reached the
lanes. After any rst_n
every context is off, so the first beat to reach a partition is a slot-first beat, which the spine
forwards four or more cycles after its activation.

Survivor 102 makes the register alternate after each load. The drain reads it exactly one clock
edge after the load, at which the two inversions cancel, and the clock gate is open at that edge
whenever a read was issued.

Survivor 106 reloads the register from the memory's output, which changes only on a read, and the
regenerator takes the register one cycle after each read.

Survivor 17 changes ERROR only when the write-one-to-clear lands after the first event has crossed
and before the second. In the directed pair with the write issued at once, both beats were
discarded in cycles 28 and 29, and the write landed in cycle 33 on the same aclk edge as the
design's second event, so the design read 0x2 and the mutant 0x0. Both discards came before the
write, and the specification fixes no latency for the crossing, so 0x0 is also a correct outcome.
A test would need that latency specified.

Survivor 90 updates the derived values two cycles after the activation instead of one, and the
slot-first beat waits at least four cycles after the activation. In the order and commit run the
activation came in cycle 1,188. The partitions' registers held the new values from cycle 1,191 in
the design and from cycle 1,192 in the mutant, and partition 0 popped the slot-first beat in cycle
1,196 and cleared its valid bits in cycle 1,198. Drains latch the derived values long after.

Survivor 103 repeats a write with unchanged data, because the accumulator's registers are not
changed between the bundle's last beat and the flush. The extra write can only delay the partition's
drain start, by one cycle in the gap run above. The specification fixes no latency for a drain or
for the output.
