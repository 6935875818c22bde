Whole run of commit 80b3e8c
===========================

Both levels were built from an empty build folder in a clean clone of commit ``80b3e8c``, the commit
with the repaired spine (run record "Spine repairs and the final SLVT share"), with
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``. The run started at 23:54 on 2026-12-23 and took
91 minutes on 15 cores. It wrote runs/signoff.csv, so the release bars were not applied in it. The
partition's RTL and flow are those of ``830e285``, and its sign-off figures equal those measured on that
build with single checks.

The clone lay outside the folder that holds the locked limits, so the lock check had nothing to compare
and reported N/A at both levels. In the working copy of the same commit the lock check passed
(``--only lock,design,bench``, 3 of 3 items at each level).

Verdicts
--------

::

    SIGNOFF PASS nce_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Partition figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +18.1 ps (func SS, inside ``u_regen``)
   * - Hold slack, worst
     - +4.5 ps (FF)
   * - Standard-cell area, utilization
     - 10,501 um2, 63.6%
   * - Wire length
     - 564,024 um, none on M1
   * - Power (TT, the bench's workload)
     - 64.9 mW, 43.9 mW of it in the SRAMs (estimate)
   * - Static drop, VDD and VSS
     - 0.73% (5.1 mV) and 0.69% (4.8 mV) (estimate)
   * - Clock skew at port registers, mean arrival
     - 10.4 ps, 310.3 ps (SS)
   * - DRC on the default draw (76 of 380 windows), LVS
     - no judged marker (26,130 markers in 9 rules that stock blocks break too), clean
   * - Mutants caught, all and control; line and branch coverage
     - 96.7% and 85.0%; 100% and 100%

.. list-table:: Top figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +3.9 ps (func SS, ``est_data[306]`` to ``u_est_fifo.out_data[333]``)
   * - Hold slack, worst
     - +2.5 ps (FF, scan link ``u_reorder.g_hold[3].segment[158]`` to ``u_reorder.write_data[63]``)
   * - Recovery on the reset paths
     - +96.7 ps (``rst_n`` to ``u_port_reset``)
   * - Standard-cell area, utilization
     - 11,118 um2, 89.8% with the partitions as macros
   * - Wire length
     - 1,140,793 um
   * - Power (TT, the bench's workload)
     - 299.8 mW, 280.2 mW of it in the partitions and SRAMs (estimate)
   * - Static drop at the bumps, VDD and VSS
     - 1.50% (10.5 mV) and 1.55% (10.9 mV) (estimate)
   * - Mean clock arrival at the registers, clk and aclk
     - 457.2 and 460.9 ps (SS), 294.5 and 277.1 ps (FF)
   * - Clock skew at port registers
     - clk 15.2 ps, aclk 9.7 ps (SS; at most 37.1 and 74.1 ps)
   * - DRC on the default draw (362 of 1,806 windows), LVS
     - no judged marker (199,267 markers in 16 rules that stock blocks break too), clean
   * - Mutants caught, all and control; line and branch coverage
     - 96.7% and 90.0%; 99.9% and 99.3%
   * - Synthesized cells
     - 54,583
   * - Levels
     - the partition's report of this run says PASS

Own scripts
-----------

Run by ``make signoff`` on the same build after the two sign-off runs::

    PASS  scan-sim-part (2 s)
    PASS  scan-sim-top (5 s)
    PASS  equiv-part (28 s)
    PASS  equiv-top (21 s)
    PASS  reset-sim (0 s)
    PASS  slvt-share-part: 12.8% of 75813 cells (9738 SLVT, at most 28%) in build/part/eco.def
    PASS  slvt-share-top: 11.4% of 75658 cells (8601 SLVT, at most 28%) in build/top/eco.def
    PASS  flat timing func.ss: func SS: setup worst 3.8 ps, total 0.0 ps, 0 failing endpoints; hold worst 18.2 ps, ...
    PASS  flat timing func.ff: func FF: hold worst 2.5 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  flat timing shift.ss: shift SS: setup worst 7070.9 ps, total 0.0 ps, 0 failing endpoints; hold worst 18.2 ps, ...
    PASS  flat timing shift.ff: shift FF: hold worst 2.5 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  port skew clk SS: 14.2 ps, limit 60.0 ps        (partition; FF 12.3 ps)
    PASS  port skew clk SS: 21.7 ps, limit 60.0 ps        (top; aclk 9.8 ps; FF 14.7 and 8.6 ps)
    PASS  clock means SS: clk against aclk -3.5 ps, limit 15.0 ps
    PASS  budgets SS: 42 port groups, 41 timed, reference arrival 310.2 ps; untimed: cfg_drain_ctx
    PASS  budgets FF: 42 port groups, 41 timed, reference arrival 192.7 ps; untimed: cfg_drain_ctx

The floorplan and scan checks passed at both levels (8 checks at the partition, 12 at the top: top
utilization 89.5% with the partitions as macros, channels 10.80 um, latency at most 4 registers, 17,417
scan flops on unbroken chains). The hand-off step wrote build/handoff with its checksums.

Flat timing's worst setup path is the one that sign-off reports at the top, from ``est_data[306]``
into ``u_est_fifo.out_data[333]`` (+3.8 ps), and its worst hold path the scan link from
``u_reorder.g_hold[3].segment[158]`` into ``u_reorder.write_data[63]`` (+2.5 ps at FF).

A second DRC draw of the partition on the same build (``--only drc --seed 3 -j 3``, own output folder,
beside the top's sign-off) passed: no judged marker on its 76 windows (24,149 markers in the 9 stock
rules). A second draw of the top (``--only drc --seed 3 -j 3``, own output folder, from 01:53 to 03:24
beside the release-bars run and CI) passed too: no judged marker on its 362 windows (195,592 markers in
the 16 stock rules).

Release bars on the same build
------------------------------

Commit ``e782cf4`` adds the runs/signoff.csv of this run and changes no input of the build. In a clone of
it, with build/ linked to this run's build folder, ``signoff run signoff/NAME.toml --release -j 12`` ran
for each level in turn from about 01:32 to 02:56::

    SIGNOFF PASS nce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels there (3 of 3 items), and the record check compared the 16 figures
of each level with the file and passed them all. Sign-off's RTL comparison of the partition rested 2,866
of its 39,263 compare points on 20,000 random cycles rather than a proof.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Partition, synthesis to GDS, and its timing views
     - 4.4 min
   * - Top, synthesis to GDS
     - 6.4 min
   * - Sign-off of nce_part (``-j 12``)
     - 17.9 min
   * - Sign-off of nce_top (``-j 12``), its clocks check 56.5 min of it
     - 56.7 min
   * - Scan simulations, equivalence, SLVT share, flat timing, clock checks, hand-off views
     - 5.6 min
   * - Whole run
     - 91 min
