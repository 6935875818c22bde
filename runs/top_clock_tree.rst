Top clock tree
==============

The first clock trees of the top were built in scratch runs, runs 1 to 3 on the placement of commit
572a9ef and run 4 on that of commit 750ac4c, each with the clock-tree script as it then stood and the
partition's views of the same day. Each finding below changed a script, the constraints or the RTL,
and the partition was rebuilt with the changed clock-tree script too (commit e7d6818).

Macros on the tree
------------------

The tree builder put the four partitions on a macro tree of its own, with their insertion delay taken
from the timing views. The registers of clk then lay between 176 and 534 ps, and the partitions' clock
pins between 102 and 167 ps, so that their registers came about 100 ps before the top's. The stage
already took the memories' clock pins off before the tree and hung them back on the register tree, and
now does the same for the partitions.

A partition's pin must lead the top's registers by the mean clock arrival at its own registers, which
the views' run writes beside each timing view (about 296 ps at SS). The first version fed each pin from
the tree net whose estimated arrival came nearest its goal, wherever that net was. Its long wire on the
upper levels of the tree delayed every register below it, and the mean arrival moved by 100 ps during
the stage, so that P2 ended 106 ps early. Each macro's buffer now stands at the driver of the nearest
net that is early enough, drives the wire to the pin itself, and gets delay buffers in front of it until
the pin reaches its goal. A pin that comes late is fed again from an earlier net, and each keeps the
feed that came least late.

On the partition the same change first left the bias outputs' registers 13 ps after the mean, through
a memory buffer on their leaf net, and the flow's extracted report missed setup by 36.1 ps on
``bun_data`` outputs. With the buffers at the drivers the registers sit 3 ps from the mean.

clk and aclk
------------

The register file's tree is short, so aclk reached its registers at 228 ps against about 470 for clk,
and every crossing needed hold buffers. The stage now adds buffers between the aclk port and its tree
until the mean arrivals meet (16 buffers, 476.6 and 480.0 ps).

Scan enable hold
----------------

The two-cycle exception on ``scan_en`` moved its hold by one clk period, while the setup moved by one
period of the capturing clock, which is aclk in the register file. The repair left a 410 ps hold miss
at the register file's scan-enable pins after adding about 10,000 hold buffers. With ``-end`` on the
hold the worst hold after the same repair was +1.2 ps.

Clock gates of the base
-----------------------

The base FIFOs' clock gates sit 150 to 265 ps ahead of their registers, because each gates a bank that
spans a third of the south edge. The gate enables came from ``grid_valid`` and ``est_valid``, after
input delays of 330 and 370 ps, and missed setup by 57 to 132 ps. The RTL now opens a bank whenever it
is free, beat or not, and the valid flags alone mark the loads that hold a beat. The gates then depend
on the FIFOs' own state, and the bench's twelve runs pass unchanged (414 cycles a pass).

.. list-table:: Trial clock trees of the top
   :header-rows: 1

   * - Run
     - Change
     - Setup after the tree (ps)
     - Hold after repair (ps)
     - Hold buffers
   * - 1
     - partitions on the tree builder's macro tree
     - -22.1
     - -280.7
     - 12,066
   * - 2
     - partitions fed by the nearest estimate, aclk balanced
     - -52.7 (base FIFO gate enable)
     - -409.9 (scan_en hold)
     - 10,179
   * - 3
     - ``-end`` on the scan holds
     - -57.1 (base FIFO gate enable)
     - +1.2
     - about 10,000
   * - 4
     - base banks open when free
     - -2.2
     - +0.7
     - about 6,000

Run 3 was also routed in a scratch run. Detailed routing with the routed repair took 17 minutes, left
3 router violations, setup +0.7 ps and hold -25.9 ps on four ``est_data`` inputs of the estimate FIFO.
The repair's last round, which mended those four, was undone because its incremental route failed.
