Whole run of commit 2d00c8f
===========================

Both levels were built from an empty build folder in a clean checkout of commit ``2d00c8f`` with
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``. The run records its figures in runs/signoff.csv,
which the sign-off command refuses together with the release bars, so the release bars were not applied
in this run. The build is byte for byte the one of runs/port_buffers_vias.rst (both levels' ECO DEF
files compared equal).

Verdicts
--------

::

    SIGNOFF PASS nce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a recording run: each run wrote its figures (14 per level) to
runs/signoff.csv instead of comparing them.

.. list-table:: Partition figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +19.4 ps (func SS)
   * - Hold slack, worst
     - +10.3 ps (FF)
   * - Standard-cell area, utilization
     - 10,755 um2, 64.3%
   * - Wire length
     - 546,370 um, none on M1
   * - Power (TT, the bench's workload)
     - 65.3 mW, 43.9 mW of it in the SRAMs (estimate)
   * - Static drop, VDD and VSS
     - 0.73% (5.13 mV) and 0.69% (4.80 mV) (estimate)
   * - Clock skew at port registers, latency
     - 13.8 ps, 307.5 ps (SS)
   * - DRC on the default draw (76 of 380 windows), LVS
     - no judged marker (25,441 markers in 9 rules that stock blocks break too), clean
   * - Mutants caught, all and control; line and branch coverage
     - 96.7% and 85.0%; 100% and 100%

.. list-table:: Top figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +23.1 ps (func SS, ``est_data[387]`` to ``u_est_fifo.spare_data[414]``)
   * - Recovery and output setup on the reset paths
     - +39.2 ps (``rst_n`` to ``u_port_reset``), +69.1 ps (``u_port_reset`` to ``cov_valid``)
   * - Hold slack, worst
     - +4.5 ps (FF, ``grid_data[17]`` to ``u_grid_fifo.spare_data[52]``)
   * - Standard-cell area, utilization
     - 11,966 um2, 90.3% with the partitions as macros
   * - Wire length
     - 1,095,100 um
   * - Power (TT, the bench's workload)
     - 301.3 mW, 281.8 mW of it in the partitions and SRAMs (estimate)
   * - Static drop at the bumps, VDD and VSS
     - 1.45% (10.1 mV) and 1.56% (10.9 mV) (estimate)
   * - Clock skew at port registers
     - clk 28.5 ps, aclk 7.3 ps (SS; at most 37.1 and 74.1 ps)
   * - DRC on the default draw (362 of 1,806 windows), LVS
     - no judged marker (192,087 markers in 15 rules that stock blocks break too), clean
   * - Mutants caught, all and control; line and branch coverage
     - 96.7% and 90.0%; 99.9% and 99.3%
   * - Levels
     - the partition's report of this run says PASS

The top's exception audits (func and shift at SS) ran for about 130 minutes and set the top's wall time; the
configuration's patience of 6 allows them six times the default time-out.

Own scripts
-----------

Run by ``make signoff`` on the same build after the two sign-off runs::

    PASS  scan-sim-part (6 s)
    PASS  scan-sim-top (47 s)
    PASS  equiv-part (62 s)
    PASS  equiv-top (41 s)
    PASS  reset-sim (0 s)
    PASS  flat timing func.ss: func SS: setup worst 6.8 ps, total 0.0 ps, 0 failing endpoints; hold worst 27.0 ps, ...
    PASS  flat timing func.ff: func FF: hold worst 12.1 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  flat timing shift.ss: shift SS: setup worst 7128.4 ps, total 0.0 ps, 0 failing endpoints; hold worst 27.0 ps, ...
    PASS  flat timing shift.ff: shift FF: hold worst 12.1 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  port skew clk SS: 10.9 ps, limit 60.0 ps        (partition; FF 7.4 ps)
    PASS  port skew clk SS: 32.3 ps, limit 60.0 ps        (top; aclk 3.7 ps; FF 17.5 and 3.3 ps)
    PASS  clock means SS: clk against aclk -0.6 ps, limit 15.0 ps
    PASS  budgets SS: 42 port groups, 41 timed, reference arrival 308.1 ps; untimed: cfg_drain_ctx
    PASS  budgets FF: 42 port groups, 41 timed, reference arrival 190.5 ps; untimed: cfg_drain_ctx

The floorplan and scan checks passed at both levels (partition utilization 62.6% placed, SLVT 10.0%; top
SLVT 7.8%, channels 10.80 um, latency at most 4 registers, 16,850 scan flops on unbroken chains). The
hand-off step wrote build/handoff with its checksums.

DRC draws
---------

- nce_part, ``--only drc --seed 2 -j 3`` (own output folder), 22:01 to 22:34, beside the whole run:
  PASS, no judged marker on the second draw's 76 windows (24,211 markers in the 9 stock rules).
- nce_top, ``--only drc --seed 2`` (own output folder), started at 22:34 at ``-j 3``, stopped at
  00:08 after 83 of 362 windows when the whole run's DRC had finished, and run again at ``-j 11``
  from 00:08 to 01:40: PASS, no judged marker on the second draw's 362 windows (192,784 markers in the
  15 stock rules).

Flat setup margin
-----------------

Flat timing's worst setup path runs from ``est_data[746]`` through its port buffer, the two OAI21 gates
of the pin FIFO's spare multiplexer and two hold buffers (HB3xp67 98.6 ps, HB2xp67 65.7 ps) into
``u_est_fifo.out_data[773]``::

                      370.0  830.6 v input external delay
                             1061.7   data arrival time
                             1068.5   data required time
                                6.8   slack (MET)

Three things set it. The input budget counts from the mean clock arrival over every register of the
flat design, 428.1 ps at SS, while the top's own constraints count from the mean over its 16,199
registers, 412.6 ps. The partitions pull the mean 15.5 ps later, u_part1 most (its registers 44.5 ps
after the top's, the others 5.9 to 18.9 ps). The path's own delay is mostly the 164 ps of hold
buffers, which the routed hold repair inserted for the minimum input delay of 0 ps at FF. The margin would widen with the partitions' clock pins reached earlier, u_part1's above all, so that
the flat mean falls back toward the top's, or with a capture clock for the estimate FIFO's head that
needs fewer hold buffers; neither was tried here, and the budgets stay as they are.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Partition, synthesis to GDS
     - 5.6 min
   * - Partition timing views, three corners
     - 0.3 min
   * - Top, synthesis to GDS
     - 7.3 min
   * - Floorplan checks, memory views, reset simulation
     - 0.1 min
   * - Sign-off of nce_part (``-j 12``, beside its second DRC draw at ``-j 3``)
     - 37.3 min
   * - Sign-off of nce_top (``-j 12``, beside its second DRC draw)
     - 148.5 min
   * - Scan simulations, equivalence, flat timing, clock checks, hand-off views
     - 6.2 min
   * - Whole run
     - 205 min

Release bars on the same build
------------------------------

With runs/signoff.csv committed (``20bf1db``, whose stage inputs equal those of ``2d00c8f``), the
partition was run under the release bars on the same build, ``signoff run signoff/nce_part.toml
--release -j 4`` with its own output folder, 01:10 to 02:21 (beside the top's second DRC draw)::

    SIGNOFF PASS nce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the figures with runs/signoff.csv and passed (16 items).

Not run
-------

- The top under the release bars. Its run takes about 150 minutes, most of it the exception audits,
  and was not made, so release 1.0 is not made.
- DRC on the windows that neither draw took. The two draws cover at most 152 of the partition's 380
  windows and 724 of the top's 1,806.
