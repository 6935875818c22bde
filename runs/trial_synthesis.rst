Trial synthesis and the choice of L
===================================

The first synthesis at full size, at the slow corner with the 741 ps clock, sets L. Each level was
synthesized with every module kept (the flow's synthesis script with ``KEEP_HIERARCHY`` set, which
also writes the count of each module; a separate copy of the script did the same at the time) on the
RTL of commit ``e0eeaa3``. The flat synthesis of the flow gives about 4% fewer cells,
because it shares logic across module borders.

.. list-table:: Cells by unit, partition (L = 2)
   :header-rows: 1

   * - Unit
     - Cells
   * - outer-product lanes (two)
     - 14,822 and 15,014
   * - regeneration
     - 13,766
   * - bias correction
     - 9,154
   * - bundle accumulation and store
     - 7,364
   * - input FIFOs (grid, estimates)
     - 3,424 and 3,162
   * - partition top (port registers)
     - 2,509
   * - sequence generator
     - 1,483
   * - pass control
     - 726
   * - pilot and estimate buffer wrappers
     - 631 and 595
   * - total
     - 72,694

.. list-table:: Cells by unit, spine
   :header-rows: 1

   * - Unit
     - Cells
   * - smoothing and output
     - 25,558
   * - reorder buffer
     - 4,974
   * - pin FIFOs (grid, estimates, covariance)
     - 4,794, 4,752 and 1,680
   * - foot and channel stations
     - 1,611, 1,596, 835 and 827
   * - active contexts
     - 4,552
   * - register file
     - 3,566
   * - bundle stations, pass and drain control, crossings, resets
     - 2,500
   * - total
     - 57,316

Decision
--------

L stays at 2. The partition comes to 72,700 cells against the estimate of 66,000 (10% over), and
the two lanes are 30,000 of them, so L = 1 would give about 50,000 cells (24% under) and halve
the throughput, whose goal then moves to 830 cycles. L = 2 is the nearer of the two and keeps the
416-cycle goal. A partition of 72,700 cells lies well inside the machine's fit of about 110,000
cells for one level, and inside the size bar of 1.5 x 132,000.

The spine comes to 57,300 cells against its estimate of 30,000. Smoothing takes 25,600 of them,
mostly the 16 products a cycle and the seven-bundle output buffer of 332 bits a word. The spine is
within the size bar of 1.5 x 60,000, and no function was cut to reach a count.
