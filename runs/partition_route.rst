Partition routing after the store fix
=====================================

The first routing of the partition left 2,896 router violations at the pin face of the bundle store
(runs/partition_first_route.rst). A closer look at the store's pins showed the cause. Each store macro
has two blocks of 256 data pins on consecutive M4 tracks, the read port in the bottom 12.3 um and the
write port from 19.5 to 31.8 um. With both macros upright, the lower macro's read port sat where the
logic of the south-east corner (47 x 48 um between the pilot buffer and the store) has its only exit,
the gap at x 137 to 151 um, y 43 to 62 um. That spot held 2,807 of the 2,896 violations.

Commit ``df4a701`` mirrors the lower store macro about x, so that both corners face the store's few
address and control pins and the two read ports meet at the middle of the band; the macros stand
0.072 um apart, M4's spacing to wide metal, because a mirrored macro snaps 24 nm off an upright one.
Rows end 10 um short of the store's edge, which leaves about 270 M3 and 200 M5 tracks free of cells and
rails for the middle pins to turn. Rows were cut rather than blocked, so that taps and row ends are
not placed under a blockage. A control run with both macros upright and the same band still overflowed
at global route (29 gcells at x 145 to 155 um, y 45 to 55 um), so the mirroring is what fixes it.
Global routing no longer tolerates overflow, and its setup repair runs twice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``34f1f39``)
     - After (``df4a701``)
   * - global route overflow
     - 32 gcells, 20 after repair
     - 0 in all three routes
   * - setup / hold at global route, SS, estimates (ps)
     - -321.8 (TNS -12,389) / -0.8
     - -26.7 (TNS -73) / -4.3
   * - router violations
     - 2,896
     - 0, and 0 after fill
   * - wiring check
     - 23 faults
     - 0
   * - routed and filled, extracted, SS setup / hold (ps)
     - -124.7 at sign-off
     - +5.9 / +19.3
   * - same, FF setup / hold (ps)
     - not run
     - +89.9 / +7.0
   * - utilization, floorplan / placed / routed
     - 61.8 / 62.4 / not run
     - 61.8 / 62.6 / 64.3 %
   * - detailed route run time
     - 24.5 min
     - 5.0 min

The whole chain from macro placement to GDS took 8 minutes 22 seconds and gave the same figures twice;
the CI run of ``df4a701`` in a clean checkout reproduced them exactly.

Sign-off on the routed partition
--------------------------------

``signoff run signoff/nce_part.toml --only timing,layout,logic`` on this database (54 minutes, most of
it in the timing sessions) ended ``SIGNOFF FAIL``: 17 checks passed, structure and slack failed, frozen
and antenna were not applicable, and the rest were not in the run. It passed size, crossings, grid,
equiv, placement, macros, parasitics, electrical, corners, rtl, routing, power, ir, exceptions,
constrained, clocks and sdc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +26.6 / +71.1 / +95.7 ps
   * - hold slack, func, SS / TT / FF
     - +5.0 / +3.7 / -0.4 ps
   * - clock latency at SS, skew, clock slew at TT
     - 309 ps, 54 ps, 33 ps
   * - power at TT, of it the memories
     - 64.8 mW, 43.9 mW (estimate: typical-only memory views)
   * - static IR drop
     - 0.68%, 4.8 mV (estimate: fed over every M5 strap, not at the top's landings)
   * - utilization, wire length
     - 64.3%, 553 mm

The two failures, in sign-off's words::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000366 ns (at least 0), est_data[36] to u_est_fifo.in_data_q[49]$_DFF_P_/D;
            6 of 39111 endpoints miss, by 0.000931 ns in all
    FAIL  structure    5 of 6 items passed
            fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input":
            cfg_drain_ctx[0], cfg_drain_ctx[1], est_index[0], est_index[12], est_index[13] and 12 more

The unread inputs are index bits that the partition has no use for (the end-of-slot flags, the
estimate's slot-first bit, slot and symbol, and the drain's context), and commit ``a9ae6ba`` lists
them under ``[[allow]]`` with that reason. The hold miss is on six paths from the estimate bus's input
ports to the input FIFO's port registers, where the flow's own extraction read +7.0 ps, so sign-off's
extraction reads about 7 ps less hold there. The hold margin of the routed repair was raised from 5 to
12 ps to cover that difference.

After the margin change (commit ``ec34ca4``) the partition was routed again with no router violation,
and the flow's own FF hold read +9.7 ps. Sign-off's slack and structure checks on that database
(``--only slack,structure``) passed every mode and corner: setup +26.2 ps at SS, hold +18.0 ps at SS,
+12.7 ps at TT and +6.3 ps at FF, and the unread inputs with their reason. The two pending rows were
then removed.
