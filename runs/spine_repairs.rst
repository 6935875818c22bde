Spine repairs and the final SLVT share
======================================

Four faults of the spine lost or corrupted covariance data on traffic that the interface specification
allows. Each was mended at its cause in the spine, and each has a test in the top-level testbench that
fails on the RTL before the repair and passes after it. The partition's RTL did not change, so its
layout is the same. The top was laid out again from synthesis, and both levels were judged by one
``make signoff`` from an empty build.

The bench allows twelve runs a level in sign-off, and both lists were full. A run can now name several
tests (``+test=a,b``), each started from a reset of both domains with its own case files, watchdog and
bench state, so each new test joins an existing run at both levels. The output check now also fails a
bundle of one context that comes before the last bundle of another context's output. The case files
load after the sources have started, which made ``+gaps`` take effect in the simulator as it already did
in Verilator (``contexts +gaps=20 +seed=4`` now takes 7,633 cycles in both). Every other run kept its
cycle count.

Last bundle lost behind a stalled output
----------------------------------------

The smoothing stage told the drain control that an output had finished its reads as soon as the read of
the last reorder word was issued. The flush step, which produces bundle NB-1, still waited for room in
the output buffer, and a second drain that was due then restarted the stage, so bundle NB-1 of the first
output was never sent. It happened whenever an output stalled with several bundles unsent while another
drain was due. The stage now reports its reads as finished only once the last bundle has passed the
weight stage, which also keeps the context and side weights that this bundle reads.

Test ``drain_stall`` (in the run ``carrier_edge,drain_stall``): two data-free contexts of 20 and 4 bundles
back to back with ``cov_ready`` low for 124 cycles after bundle 8 of the first, then an 11-bundle context
whose output stalls before its first bundle. On the RTL before the repair::

    cov ctx 1 bundle 0 sent while the output of ctx 0 has not sent its last bundle
    output group 0: 19 of 20 bundles after 2000 cycles
    cov ctx 1 bundle 0 sent while the output of ctx 2 has not sent its last bundle
    output group 2: 10 of 11 bundles after 2000 cycles

Activation at the take at the pins
----------------------------------

A slot's activation sampled COMMIT and the pending copy when the slot-first beat reached the head of the
spine's grid FIFO and was let go, which in pipelined traffic is often hundreds of cycles after the beat
was taken at the pins. Register writes issued once a slot had begun therefore decided that slot. The
clk domain now keeps a staged copy of each context's pending copy and COMMIT, one clk edge behind them.
The take of a slot-first beat at the pins freezes it, so it holds the values from before the take edge,
and COMMIT is cleared from that take. The activation at the head loads the staged copy into the active
copy, so the previous slot's passes and its drain still run with their own settings. The repair adds
567 registers (540 staged copy bits) and four clock gates to the spine.

Test ``activation_edge`` (in the run ``events,activation_edge``): context 0's slot-first beat is taken
behind a symbol of context 1 whose port-B pass comes 300 cycles late. With the second settings pending
and COMMIT set at the take, writes of third settings follow at once. With COMMIT clear at the take, a
write of COMMIT follows 10 cycles later. The settings that each slot used are checked through its
covariance values. On the RTL before the repair the first slot came out with the first settings and the
second with the third (16 bundles each, for example ``field 0 expected 216, got 73407``), and
``register 0x11c read 0x00000000, expected 0x00000001``.

Residual slot lost on a change to data-free
-------------------------------------------

A data-free slot-first beat was activated without waiting for the pilot buffer, so when software switched
a residual context to data-free, the new slot's first beat was activated while the residual slot's last
port-B pass still ran. That pass was processed with the data-free settings and no drain was requested
for the residual slot. A data-free slot-first beat now also waits while the pilot buffer holds a symbol
of its own context. Any later port-B pass releases the buffer, also one discarded for its order, so the
wait ends when both buses carry the same symbols again.

Test ``source_change`` (in the run ``order_commit,source_change``): residual slot 20 with two symbols,
then a data-free copy with COMMIT, then data-free slot 21 whose first beat is taken while slot 20's eos
port-B pass runs. On the RTL before the repair only one output came, with slot 21's sums
(``field 0 expected 506, got 4712``), and ``output group 1: 0 of 12 bundles``.

A symbol of an off context put the buses out of step
----------------------------------------------------

The grid pass of a context that is off was discarded and left the pilot buffer free, its port-A pass was
forwarded, and ``est_ready`` then held its port-B pass until the pilot buffer was full with the next
symbol. By then the context had been switched on, so the port-B pass was discarded for its order and
took the next slot's grid pass with it, and so on for every later symbol until rst_n. The last beat of a
pilot grid pass of an inactive context now waits for the pilot buffer to be free and leaves it full with
its symbol. A port-B beat of an inactive context waits for the full buffer like any port-B beat, is
discarded with INACTIVE, and its last beat frees both trackers.

Test ``off_context`` (in the run ``resets,off_context``): context 2 is off after reset, one symbol of a
24-RB residual carrier goes on both buses, then its settings and COMMIT, then five one-symbol slots. On
the RTL before the repair::

    estimate bus stopped with 36 beats of the off context's symbol left
    output group 0: 0 of 12 bundles after 3000 cycles      (and groups 1 to 4)
    ERROR: register 0x008 read 0x00000003, expected 0x00000002

SLVT share of the final layouts
-------------------------------

The floorplan check counted SLVT cells in the placed database, before the clock tree, the routed repairs
and the ECO, which moves cells of setup paths to lower thresholds. ``verif/slvt_share.py`` now counts
them in each level's ECO DEF, taps and fill left out, in CI and in ``make signoff``. It failed as it
should on a DEF that was missing and on a small DEF with two SLVT cells of three.

Layout and sign-off
-------------------

The top was laid out again from synthesis with the repaired RTL and the flow of ``830e285`` unchanged,
and judged by the whole run of ``80b3e8c`` (run record "Whole run of commit 80b3e8c"). Both levels gave
SIGNOFF PASS, and every own script passed. The partition's figures did not change.

.. list-table:: Top before and after the repairs
   :header-rows: 1

   * - Figure
     - Build of ``830e285``, single checks
     - Run of ``80b3e8c``
   * - Setup (func SS), hold (FF), sign-off
     - +5.0 ps, +2.3 ps
     - +3.9 ps, +2.5 ps
   * - Flat setup (func SS), hold (FF)
     - +4.8 ps, +2.4 ps
     - +3.8 ps, +2.5 ps
   * - Synthesized cells
     - 54,254
     - 54,583
   * - Cell area (sign-off)
     - 10,849 um2
     - 11,118 um2
   * - Hold buffers
     - 4,641
     - 6,140
   * - Mean clk arrival at SS, sign-off
     - 522.7 ps
     - 457.2 ps
   * - SLVT share of the final layout
     - 17.7% (the same layout built again from ``41e621d``)
     - 11.4%
   * - Power at TT (the top's own cells and the SRAMs, with four partitions)
     - 299.6 mW, summed from single checks
     - 299.8 mW

The top's worst setup path is still an input path from ``est_data`` into the pin FIFO, and its worst
hold path a scan link inside ``u_reorder``. Neither path passes through the staged copies.

Checks run before the layout
----------------------------

On commit ``80b3e8c``, before the whole run, with sign-off's single checks: lock, design and bench
passed at both levels (16 and 15 items), coverage passed at the top, and mutants passed at the top in
626 s with the three survivors that the run record "Mutants and coverage" already explains (17, 90 and
103). The reset simulation, the top's equivalence proof, its scan shift simulation and its floorplan
checks passed on a layout of the same commit.

Known limits
------------

- A write of 1 to COMMIT that lands at or after the take of a slot-first beat and before the clear
  reads back 0. The interface specification states the clearing edge and this window.
- If a residual slot's eos estimate passes never come and no later port-B pass follows, a data-free slot
  of that context waits, with the grid behind it, until a port-B pass comes or rst_n.
- A pilot grid pass of an inactive context now occupies the pilot buffer until its port-B pass.
