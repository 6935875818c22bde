Trial placement of both levels
==============================

Both levels were synthesized and placed at full size with scan flops swapped in, clock gates
instanced and the chains stitched (``make part``, ``make top``). Timing is at the slow corner with
ideal clocks, wire parasitics estimated from placement, 5% derates and 22 ps of setup uncertainty.
The target at this stage is a worst slack no worse than -37 ps (5% of 741 ps).

.. list-table:: Worst setup slack by path group (ps)
   :header-rows: 1

   * - Run
     - Level
     - reg to reg
     - input
     - output
     - TNS
   * - first placement, RTL of commit ``5710844``
     - partition
     - +18.0
     - +68.2
     - +29.2
     - 0
   * - first placement, RTL of commit ``5710844``
     - top
     - -10.6
     - **-75.5**
     - -31.8
     - not recorded
   * - clean checkout of commit ``3991be7`` (RTL of ``e0eeaa3``)
     - partition
     - -12.2
     - +58.8
     - -4.8
     - -82.1
   * - clean checkout of commit ``3991be7`` (RTL of ``e0eeaa3``)
     - top
     - -2.5
     - **-62.9**
     - +41.7
     - -961.2

The partition met the target in both runs; its cells moved from 72,967 to 72,890 placed, at 62.4% and
62.5% utilization, with 8.5% and 7.7% super-low threshold cells.

Top-level ports
---------------

In the first run the worst input path ran from ``cov_ready`` at the south pins up the column into the
output buffer of the smoothing stage, and the worst output paths ran from the reset synchronizer in the
middle of the die to the AND gates of ``grid_ready``, ``est_ready`` and ``cov_valid``::

    370.0 input external delay / cov_ready (in) / 4 buffers / ... / 794.2 u_smooth.unusable_count[8]/D
    required 719.0  slack -118.5   (an earlier top run; -75.5 in this one)

Commit ``e0eeaa3`` added a two-entry output stage at the south pins whose ready toward the column is a
register, a second reset synchronizer at the south edge for the pin handshakes, and moved the unusable
counter to the pins. The outputs then closed (+41.7 ps), but ``cov_ready`` still reached the counter's
16-bit increment::

    370.0 v input external delay / 372.9 v cov_ready (in) / 394.5 input61/Y / ... rebuffer16829/Y (16 loads)
    / 733.7 ^ unusable_count[9]$_DFFE_PP_/D   required 670.8   slack -62.9

Commit ``62364bf`` registers the handshake of an unusable bundle before the counter counts it, so
``cov_ready`` reaches one register. The placement of that commit is recorded in runs/runs.rst.
