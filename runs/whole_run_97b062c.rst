Whole run of commit 97b062c
===========================

Both levels were built from an empty build folder at commit ``97b062c`` with ``make signoff``, which
applies the release bars (``--release``), and the sign-off command gave SIGNOFF PASS at each level. The
own scripts passed on the same build. A second draw of DRC windows then found two markers in the
partition, so this layout is not released. The cause is fixed at commit ``16dfe6a`` (runs/whole_run_16dfe6a.rst).

Verdicts
--------

::

    SIGNOFF PASS nce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with runs/signoff.csv and passed the record check. The sign-off
command refuses ``--record`` together with ``--release`` (a release compares with the record), so the
file was not rewritten. Its top rows equal this run's figures. Its partition rows come from an earlier
run of the same partition layout and lie within the tolerance (setup slack 0.00104 ns recorded against
0.004156 ns, hold 0.011978 ns against 0.011219 ns). A recording run of the partition was started
beside the release run and stopped after the second DRC draw, since the partition's layout is to
change.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - nce_part
     - nce_top
   * - Setup slack, worst over modes and corners
     - +4.2 ps (func SS, ``cfg_store_base[3]`` to ``store_base_q[3]``)
     - +27.6 ps (func SS, ``grid_credits[10]`` to the grid FIFO's head gate)
   * - Hold slack, worst
     - +11.2 ps (FF)
     - +5.2 ps (FF)
   * - Static drop, VDD and VSS
     - 0.73% and 0.70% (5.08 and 4.91 mV)
     - 1.34% and 1.55% (9.41 and 10.9 mV)
   * - Power (TT, the bench's workload)
     - 65.0 mW
     - 299.6 mW with each partition at 65 mW
   * - Die area
     - 35,679 um2 (goal at most 35,680)
     - 178,234 um2 (goal at most 178,240)
   * - Standard-cell area, utilization
     - 10,904 um2, 64.7%
     - 11,866 um2, 90.2% with the partitions as macros
   * - Synthesized cells
     - 69,035
     - 54,765 (spine)
   * - Port skew, clock skew
     - 14.3 ps, 25.1 ps
     - 20.6 ps, 39.6 ps
   * - Mutants caught, all and control
     - 96.7% and 85.0%
     - 96.7% and 90.0%
   * - Line and branch coverage
     - 100% and 100%
     - 99.9% and 99.3%
   * - Estimate pass
     - 414 cycles
     - 414 cycles
   * - DRC on the drawn windows, LVS
     - clean on 76 of 380 windows, clean
     - clean on 362 of 1,806 windows, clean

The partition's GDS and the top's DEF and GDS are byte for byte those of the earlier builds of
``28ececd``, so the top's figures equal those of its sign-off run of ``c879906``.

Own scripts
-----------

The make target ran the floorplan checks and the reset simulation before the sign-off runs. It was
stopped after the partition's run, while the top's sign-off run went on to its end, so the remaining
steps were run afterwards as the same make targets on the same build::

    floorplan check of nce_part: 9 passed, 0 failed
    floorplan check of nce_top: 13 passed, 0 failed
    PASS  reset-sim (1 s)
    PASS  scan-sim-part (2 s)
    PASS  scan-sim-top (7 s)
    PASS  equiv-part (50 s)
    PASS  equiv-top (29 s)
    PASS  flat timing func.ss: func SS: setup worst 0.7 ps, total 0.0 ps, 0 failing endpoints; hold worst 19.2 ps, ...
    PASS  flat timing func.ff: func FF: hold worst 12.0 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  flat timing shift.ss: shift SS: setup worst 7021.0 ps, total 0.0 ps, 0 failing endpoints; hold worst 19.2 ps, ...
    PASS  flat timing shift.ff: shift FF: hold worst 12.0 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  port skew clk SS: 15.4 ps, limit 60.0 ps          (partition)
    PASS  port skew clk FF: 14.6 ps, limit 60.0 ps          (partition)
    PASS  port skew clk SS: 19.5 ps, limit 60.0 ps          (top)
    PASS  port skew aclk SS: 9.1 ps, limit 60.0 ps
    PASS  clock means SS: clk against aclk -3.7 ps, limit 15.0 ps
    PASS  port skew clk FF: 22.3 ps, limit 60.0 ps
    PASS  port skew aclk FF: 8.6 ps, limit 60.0 ps
    PASS  budgets SS: 42 port groups, 41 timed, reference arrival 301.9 ps; untimed: cfg_drain_ctx
    PASS  budgets FF: 42 port groups, 41 timed, reference arrival 189.1 ps; untimed: cfg_drain_ctx

The scan shift simulations flushed all 20 chains (partition chains of 3,144 and 3,145 flops). The
clock check judges the mean arrivals of clk and aclk at SS only. At FF the flat report gives aclk 16.1
ps ahead of clk at the top's registers (248.6 against 264.6 ps), which is over the 15 ps held at SS.
Timing at every corner includes this offset, and it passed.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Partition, synthesis to GDS
     - 9.6 min
   * - Partition timing views, three corners
     - 0.4 min
   * - Top, synthesis to GDS
     - 7.4 min
   * - Floorplan checks, memory views, reset simulation
     - 0.1 min
   * - Sign-off of nce_part (``-j 8``)
     - 44 min
   * - Sign-off of nce_top (``-j 8``)
     - 127 min
   * - Scan simulations, equivalence, flat timing, clock checks, hand-off views
     - 4 min

The top's run is bounded by the exception and constraint audits of the func and shift modes at SS,
which took 7,600 s. Its DRC took 7,300 s beside them, with the drc check of the second draw running
alongside on three cores.

Earlier attempts
----------------

The first two attempts, at ``6410a26`` and ``a8d5653``, failed at the top's clock tree stage
(``STA-1000``, the partition's FF view could not be read). The target wrote the partition's TT and FF
views only after the top, and the stage had no dependency on them, which an existing build hid.
Commit ``97b062c`` adds the dependency and builds the views right after the partition. The first
attempt also asked for ``--release`` with ``--record``, which the sign-off command refuses.

DRC draws
---------

The drc check alone was run on the same build with ``--seed 2``, each with its own output folder:

- nce_part, seed 2 (``-j 4``): FAIL, two V0.M1.AUX.3 markers in nce_part, at (74.06, 139.45) and
  (74.17, 141.89) um. Both lie where the router had put an M1 patch on a cell pin across the cell's
  own V0 contact, the class that the top showed before its routing was moved off M1. The partition
  still routed signals from M1. Commit ``16dfe6a`` routes it from M2, as the top.
- nce_top, seed 2 (``-j 3``): started beside the partition's draw and stopped unfinished at 293 of its
  362 windows, with the machine; it gave no verdict. It is repeated on the layout of ``16dfe6a``.

Flat setup margin
-----------------

Flat timing gave +0.7 ps of setup at func SS, on the path from the input ``grid_index[23]`` into the
top's grid FIFO, against +22.9 ps for the same path in the top's own timing. Flat timing counts the
input budgets from the mean clock arrival over every register of the flat design, the partitions'
included, which lies about 22 ps later than the mean over the top's own registers, which the top's
run counts from. What sets the margin and what would widen it is worked out on the layout of
``16dfe6a`` in its run record.

Not run
-------

- The partition's recording run was stopped, so runs/signoff.csv kept its earlier partition rows.
- DRC covers the drawn windows only: two draws at the partition (up to 152 of 380 windows, some of
  them drawn twice) and one whole draw at the top; the top's second draw did not finish.
- No release is made from this commit, because of the partition's markers.
