First whole sign-off of both levels
===================================

Both levels were built to GDS from commit ``e7d6818`` and the sign-off command was run on each in full
(``signoff run signoff/NAME.toml -j 8``), the partition first. Neither run was made with ``--record``,
so both fail the record check, which compares a run's figures with the row that an earlier recorded
run left in runs/signoff.csv.

Partition
---------

The run took 60 minutes, most of it in the exception audit of the func and shift modes at SS. It passed
25 checks and failed coverage and mutants besides record::

    FAIL  coverage     2 of 3 items passed, 226 s
            fail branches: 87.391 % (at least 90), 201 of 230 covered
    FAIL  mutants      1 of 2 items passed, 3025 s
            fail all: 50 % (at least 85), 15 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL nce_part (not signed off): 25 passed; failed: coverage, mutants, record

Both misses came from the partition's bench, which ran the workload alone. The top's twelve runs
reach nearly every branch of the partition, and a new run drives the saturation cases that none of
them reached (commit ``258d2ea``). With eleven of the top's runs beside it (commit ``017aece``),
sign-off's bench, coverage and mutants checks on the partition (``--only bench,coverage,mutants``)
passed: coverage 100% of lines and branches, mutants 28 of 30 caught. Two survivors of all and four
of the control set stay without a test:

    survivor 22 (all): rtl/nce_part_ctrl.sv:301: u_ctrl.item_d[4] stuck at 1
    survivor 29 (all): rtl/nce_accum.sv:151: 'clear && 7'(w) >= {1'b0, clear_base}' stuck at 0
    survivor 98 (control): rtl/nce_part_ctrl.sv:118: reset_n_q stuck at 1 as the condition of 'if (reset) begin'
    survivor 101 (control): rtl/nce_part_ctrl.sv:302: reset_n_q stuck at 1 as the condition of 'if (reset) begin'
    survivor 102 (control): rtl/nce_bias.sv:75: u_bias.issued_last inverted
    survivor 106 (control): rtl/nce_elem_buf.sv:36: u_estimate_buffer.read_q stuck at 1

.. list-table:: Partition figures of the whole run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +1.0 / +92.5 / +129.6 ps
   * - hold slack, func, SS / TT / FF
     - +28.3 / +19.1 / +12.0 ps
   * - clock arrival at SS, skew, port skew, clock slew at TT
     - 302 ps, 25.1 ps, 14.3 ps, 32.5 ps
   * - power at TT, of it the memories
     - 65.0 mW, 43.9 mW (estimate: typical-only memory views)
   * - static IR drop, fed at the top's 408 landing points per rail
     - 0.91%, 6.4 mV (estimate)
   * - DRC, LVS, router violations
     - 0 violations (27,132 markers in the 12 rules that stock blocks break too), LVS passed
       (metal and vias traced to the cells' pins, no device extracted), 0
   * - synthesized cells, cell area, utilization, wire length
     - 69,035, 10,904 um2, 64.7%, 556 mm

Top
---

The top's run read the routed database before the ECO stage existed, so its slack figures are those of
the routed top in runs/top_route.rst. It was stopped after 107 minutes, while DRC had run 143 of its 362 windows, so it gave no verdict and no figures file. Up to then, in sign-off's words::

    PASS  design       14 of 14 items passed
    FAIL  structure    4 of 6 items passed
            fail constant_output: 4 constant outputs not listed under [[allow]]: axi_bresp[0], ...
            fail unread_input: 12 unread inputs not listed under [[allow]]: axi_araddr[0], ...
    PASS  bench, coverage, placement, grid, crossings, equiv, rtl, parasitics, electrical
    FAIL  slack        47 of 48 items passed
            fail setup/func/SS: -0.003627 ns (at least 0), u_ctx_active.g_active[0].copy5[6]$_DFF_P_/QN
            to u_part2/cfg_seq_offset[6]; 1 of 54198 endpoints miss
    PASS  macros, corners, gatesim (24 of 24), power, mutants, lvs
    FAIL  ir           0 of 2 items passed
    FAIL  routing      5 of 7 items passed
            fail rules/Corner_Spacing/M1: 1 ... net665 at 214.047 2.803 um
            fail rules/Metal_Spacing/M4: 2 ... at the pins of u_reorder.g_macro[0] and [1]
    ERROR sdc, exceptions, constrained, clocks
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The structure check found the AXI response outputs constant (every response is OKAY) and the AXI
address bits 1:0 and protection inputs unread, as doc/interface.rst states; they are now listed under
``[[allow]]`` with that reason. The slack miss is one endpoint, mended by the ECO stage (runs/top_route.rst)
but not yet checked again by sign-off. The routing check found the three router violations of the
routed top. The exception audit at func SS ran past sign-off's time-out of 60 minutes, so the sdc,
exceptions, constrained and clocks checks could not run; the configuration now sets a patience of 6.
The levels check needs a passing run of the partition on the same GDS, and the partition's run failed.

The drop analysis fed at the bumps failed on both rails:

    fail drop/VDD: 3.5483 % (at most 2), 24.8 mV at u_part2 (94.026, 319.656)
    fail drop/VSS: 213.3 % (at most 2), 1.49e+03 mV at _059450_ (427.059, 0)

The VSS figure comes from the bottom row, whose VSS rail lies on the die's edge, because the top's core
is the whole die: half of that rail is outside the die and the rail is joined to the straps only through
itself. The core needs a margin inside the die, as the partition has. The VDD figure is the top's M8 and
M9 mesh (1.6 um straps every 16 um) carrying the four partitions' current from bumps 50 um apart, which
is more than the 2% share of the limit; wider straps or a denser mesh at the top are the next step.
