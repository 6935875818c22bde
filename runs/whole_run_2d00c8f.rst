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

DRC draws
---------

- nce_part, ``--only drc --seed 2 -j 3`` (own output folder), 22:01 to 22:34, beside the whole run:
  PASS, no judged marker on the second draw's 76 windows (24,211 markers in the 9 stock rules).

The top
-------

The top's sign-off run (``-j 12 --record``) started at 22:28 after the partition's. When this record was
first written every check that had finished had passed (lock, size, design, structure, bench, coverage,
crossings, equiv, placement, rtl, grid, gatesim, parasitics, electrical, macros, slack, corners, power,
mutants, ir, routing, lvs, and drc on its 362 default windows after 97 minutes); the exception audits of
func and shift at SS were still running.
