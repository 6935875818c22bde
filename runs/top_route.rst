Top routing and its ECO
=======================

The top of commit ``e7d6818`` was routed on M1 to M7 over the partitions' abstracts. Global routing
ended without overflow at setup +12.8 ps, and detailed routing with the routed repair took 38 minutes
to GDS. The repair kept six rounds and undid two, whose incremental routes failed. The flow's own
extracted report then read::

    corner SS
    setup worst slack 4.8 ps, total 0.0 ps
    hold worst slack 24.4 ps, total 0.0 ps
    corner FF
    hold worst slack 1.7 ps, total 0.0 ps
    cells 89865 (taps included), cell area 11513 um2, macros 148335 um2, fillers 16741 um2

Three router violations stayed: a corner spacing on M1 beside the south edge and two M4 spacings at
pins of the reorder buffer's macros, where the router reports pins that it can enter only beside a
blockage. A script that destroyed the three nets' wires and routed them again from new global routes
left all three open, so it was not kept, and the violations are listed in signoff/pending.

Sign-off's slack check missed setup at SS on a single endpoint::

    fail setup/func/SS: -0.003627 ns (at least 0), u_ctx_active.g_active[0].copy5[6]$_DFF_P_/QN to
    u_part2/cfg_seq_offset[6]; 1 of 54198 endpoints miss, by 0.003627 ns in all

The path runs from a context register through three buffers to P2's configuration pins, and the flow's
extraction read it a few ps better than sign-off's. The ECO stage (``flow/eco.tcl``, commit
``a8375bf``) times the filled database at SS and moves every cell of the setup paths within 25 ps one
threshold lower. The flavours share their footprint and pins, so no wire moves. It swapped 175 cells
on 41 paths, among them the path's two RVT buffers, 166 to LVT and 9 to SLVT.

.. list-table:: Before and after the ECO (flow extraction, and flat timing)
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - flow setup at SS, worst
     - +4.8 ps
     - +29.5 ps
   * - flow hold at FF, worst
     - +1.7 ps
     - +1.7 ps
   * - flat setup, func SS
     - -26.1 ps, 35 endpoints
     - +0.9 ps
   * - flat hold, func FF
     - +1.7 ps
     - +1.7 ps

Flat timing reads both netlists with their extracted parasitics, so the mean clock arrival that the
port budgets count from takes in the partitions' registers. These arrive 13 to 45 ps after the top's
(P1 +13.3, P0 +19.4, P2 +34.3, P3 +45.1 ps at SS), which moved that mean by 21 ps and put the flat
miss on the est_data inputs. The clock-tree stage had placed the partitions within 9 ps of their goal
on its placement estimates, and the routed clk tree came out faster than estimated. For the same
reason aclk reaches its registers 21.9 ps after clk at SS on extracted wires (own limit 15 ps), where
the stage had balanced them within 2 ps. Both offsets are open; a balance on extracted wires would
remove buffers from the partitions' and aclk's delay chains.

The ECO's database was not run through the sign-off command again in this pass.
