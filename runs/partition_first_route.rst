First clock tree and routing of the partition
=============================================

The partition's clock tree, global and detailed routing, fill and GDS stages were first run by hand
with the Makefile's settings on the placed partition synthesized from the RTL of commit ``5710844``
(the stage scripts as committed in ``34f1f39``). Sign-off then ran its timing, layout and logic groups
on the filled database (``signoff run signoff/nce_part.toml --only timing,layout,logic``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - one tree on clk, insertion 358 to 365 ps at SS, 7 ps of skew; each memory clocked 13 to 95 ps
       ahead of its input registers; 3,116 hold buffers at a 10 ps margin
   * - after the tree
     - setup +6.8 ps, hold +10.0 ps (placement parasitics, SS and FF)
   * - global route
     - 15 to 32 gcell edges short by less than a track, at 23.9% use; setup -322 ps on the global
       routes, from a few detoured nets (one flop output at 53 fF for two loads)
   * - detailed route
     - 24.5 minutes, 2,896 violations, 2,807 of them at x 120 to 160 um, y 40 to 60 um; one open net
   * - fill and GDS
     - written; the memories are black boxes in the GDS

Sign-off's findings on that database, in its words::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.12467 ns (at least 0), g_lane[0].u_lane.k3_upper[0][9]$_DFF_P_/QN to
            g_lane[0].u_lane.terms[102]$_DFF_P_/D; 50 of 39111 endpoints miss, by 2.525 ns in all
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 38 pins over; worst _087126_/A 0.6083 ns (at most 0.32)
    FAIL  routing      3 of 36 items passed
            fail opens: 1 of 85093 signal nets open: net1286
    FAIL  rtl          5 of 6 items passed
            fail registers: 9 of 12579 registers' next states differ from the RTL: u_ctrl.clear_count[5],
            u_ctrl.clear_count[6], u_seq_gen.iteration[0], ...

Every hold item passed. The routing check also listed spacing and cut markers at the same place as the
router's violations. The rtl item compares with the RTL of the checkout, which by then had the fixes of
commit ``e0eeaa3`` to exactly those registers, so it shows that the layout was older than the RTL
rather than a fault of the flow; equiv, which compares with the layout's own netlist, passed.

Diagnosis
---------

The violations sit at the pin face of the bundle store, whose two macros stand stacked at the east
end of the middle band with about 1,040 pins on M4 facing the lanes. Those pins can leave only on M2
and M4 while M5 runs parallel to that edge, and the placer filled the band in front of them with lane
cells. The setup and slew misses are on the nets that the router detoured around that spot. The fix
belongs in the floorplan: room in front of the store's pin face for the fan-out.
