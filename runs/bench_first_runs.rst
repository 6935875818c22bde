First testbench runs on the full RTL
====================================

The twelve runs of the top-level testbench were first run on the RTL of commit ``5710844`` (with the
smoothing change that followed it), in Verilator as the sign-off command runs them. Five runs
failed, and the workload missed the throughput goal.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After (commit ``e0eeaa3``)
   * - workload
     - ``FIGURE pass_cycles 430``, goal at most 416
     - pass, 414
   * - contexts, contexts with 20% gaps
     - every LTE bundle of the second context unusable
     - pass
   * - sources
     - data-free bundle 0 wrong (4725 expected, 3196 read), bundle 1 unusable
     - pass
   * - backpressure, seeds 7 and 11
     - wrong sums, then the watchdog: the held slot's output never came
     - pass
   * - order_commit
     - a slot without COMMIT ran with half-written settings, then the watchdog
     - pass
   * - the other five runs
     - pass apart from the CFG3 read-back below
     - pass

Causes and fixes
----------------

The slot-first beat of a context was activated and forwarded in the cycles between the forwarding of
the last beat of that context's previous slot and the previous slot's drain request, which waits for
the credits to return. The partition then took the beat as the start of a new slot and cleared the
valid bits of sums that the drain had not read yet, and the drain copy took the new settings. For
example, in the contexts run the LTE context was activated at cycle 3054, its last port-B pass only
started at cycle 3062, and its drain request came at cycle 3238. A per-context closing flag now holds
the slot-first beat from the last beat of the slot's final pass until the drain request, after which
the drain itself holds it.

The extra 16 cycles of the estimate pass came from the spine taking port-B beat 0 at the pins while
the grid pass of the same symbol was still being written (cycle 1807 against 1824). ``est_ready`` now
stays low after the last beat of a port-A pass until the pilot buffer is full and every partition has
written it, so the port-B pass then flows at one beat per cycle.

The smoothing centre weight became derived (``256 - 2*w_side``), which the bench's read-back mask of
CFG3 now follows. The pass control also now frees both trackers on a discarded port-B pass, takes
port-A beats without the inactive check, and a CFG write without strobes no longer clears COMMIT.

Two latent partition faults that no run reached were fixed on the way: a new symbol now restarts the
sequence generator even during a fast-forward, and the valid-bit clear count no longer overflows at
127 resource blocks.

Sign-off's bench check on commit ``e0eeaa3``: ``PASS bench 16 of 16 items``, figure
``bench_pass_cycles=414``.
