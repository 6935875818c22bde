Top power grid, core edges and last router violations
=====================================================

The whole sign-off run of commit ``e7d6818`` failed the top's static drop with 3.55% on VDD and 213% on
VSS, against the top's 2% share, and left three router violations. Both were taken up on the top alone.
The partition and the RTL are unchanged.

Drop on VSS at the die edge
---------------------------

The VSS figure came from the bottom and top rows. The top's core was the whole die, so the first row's
VSS rail lay on the south edge and the last row's on the north edge. The grid generator placed no via
stack on either rail, because the stack would stand partly outside the die, and both rails were fed only
from their western end along the 18 nm M1 and M2 rails (1.49 V at the eastern end). The core now stops
two rows (0.54 um) short of the die at the south and north edges. The die is unchanged, the partitions
keep their rows, and the base between the south pins and the south partitions is 19.5 um tall instead
of 20.5 um.

Drop on VDD at the partitions
-----------------------------

The worst VDD node was P2's, 24.8 mV below the supply, against 12.8 mV at P0. The drop analysis takes a
partition's current at the centres of the pin shapes of its abstract. Each M5 strap is one pin shape
with two short end pieces, so the current enters at the middle and at both ends of every strap, and
reaches the top's grid only where an M8 strap lands. With the old 16 um M8 pitch the landings sat about
1.1 um from those points in the south pair and about 6 um in the north pair, which is a partition
height and a 10.8 um channel higher.

A drop analysis in OpenROAD of sign-off's own layout of ``e7d6818``, fed at the same bumps, with each
partition at 65 mW, each reorder memory at 5 mW and 19 mW spread over the other cells, read the same
24.8 mV. Setting one layer's resistance close to zero at a time showed where it was lost:

.. list-table:: VDD drop at P2 in that analysis, one change at a time
   :header-rows: 1

   * - Change
     - Worst drop (mV)
   * - none
     - 24.8
   * - M8 and M9 straps 4 um wide instead of 1.6 um
     - 22.5
   * - every M9 strap fed every 4 um
     - 22.2
   * - V5 to V7 without resistance
     - 23.2
   * - M1 to M4 and their vias without resistance
     - 24.8
   * - partition M5 straps without resistance
     - 5.5 (1.6 at P0)

The loss was on the partitions' 0.12 um M5 straps between the entry points and the landings, not in the
top's mesh. The M8 pitch is now one eighteenth of the partition's height (10.68 um), and each VSS and
VDD pair is centred on the lower edge of the south partitions. The pairs then cross every strap at its
ends and in its middle, within 0.5 um of each entry point, and the north partitions sit 0.12 um off the
same pattern. M9 runs at 8 um instead of 16 um and the spine's M5 straps at 5.4 um instead of 10.8 um.
Each partition strap now has 18 landings per rail instead of 12, so the partition's own analysis is fed
at 612 points per rail. The same analysis of the new grid at the grid stage (partitions and memories
only, as the spine's cells are not placed there) read 7.0 mV on VDD and 10.0 mV on VSS at the
partitions.

Router violations
-----------------

Two of the three violations were M4 spacings at the lowest output pin of the upper reorder memory in
each column. The pin lies 0.05 um from the memory's edge, and the wire entering it came too close to the
obstruction of the memory stacked directly below. The two levels of the reorder stack now stand 1 um
apart, and both violations are gone.

The third kind, an M1 corner spacing beside the south edge between two abutting cells in a full row,
came back in the new layout at another place (a hold buffer beside an OAI21 at 165.3, 1.2 um). A new
stage after detailed routing (``flow/route_fix.tcl``) takes every net that the router left with a
violation, moves one of its repair buffers a site or two aside into free space of its row or, where the
row is full, mirrors it in place, and routes the nets of that buffer again. Here it mirrored the hold
buffer and the router then reported no violation. On the partition the stage finds nothing to do.

ECO stage
---------

Three changes came with this layout, all on the routed database without moving a wire:

- The aclk delay chain is balanced on extracted wires. Its buffers move one threshold at a time until
  the two clocks' mean register arrivals at SS lie within 5 ps. Here four buffers moved from LVT to
  SLVT and the offset went from 14.2 ps to 2.9 ps. A first version measured the means with both corners
  loaded, which mixes FF's early and SS's late edges, and read 2.1 ps.
- A setup swap that leaves a hold path within 12 ps at FF is taken back. On the layout before the
  stack gap a faster input buffer and two hold buffers on ``est_data`` inputs had broken hold by
  2.2 ps. Five of 43 swaps were taken back here.
- At the top, the cells of hold paths within 12 ps at FF move one threshold higher where the setup
  slack through them at SS keeps 30 ps (648 steps in two rounds). With the setup swaps and the chain,
  450 cells end up on another threshold.

.. list-table:: Top before and after (flow extraction, clock check, flat timing)
   :header-rows: 1

   * - Figure
     - ``a8375bf``
     - ``0714917``
   * - router violations
     - 3
     - 0
   * - flow setup at SS, worst
     - +29.5 ps
     - +17.0 ps
   * - flow hold at FF, worst
     - +1.7 ps
     - +7.2 ps
   * - flat setup, func SS
     - +0.9 ps
     - +4.0 ps
   * - flat hold, func FF
     - +1.7 ps
     - +9.3 ps
   * - aclk after clk at SS
     - 21.9 ps
     - 2.9 ps
   * - partitions' registers after the top's, flat at SS
     - +13 to +45 ps
     - +16 to +27 ps
   * - cells, taps included
     - 89,865
     - 94,909
   * - core
     - 428.65 x 415.80 um
     - 428.65 x 414.72 um

The layout stages now take about 25 minutes for the top from synthesis to GDS, after a fix to the
Makefile: the slow timing view of the partition was written before its LEF in the same session, looked
older than the LEF, and remade the view and the whole top on every call.

Sign-off
--------

Both levels of commit ``0714917`` were run through the sign-off command from a checkout of that commit,
on the builds of that commit. The partition ran whole (``-j 3``) and gave::

    PASS  slack        36 of 36 items passed, 528 s
    PASS  ir           2 of 2 items passed, 3590 s
            note: static, with ideal supplies: VDD at the 612 points of power.sources; VSS at the 612 points of power.sources
    PASS  drc          3 of 3 items passed, 5445 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +4.2 ps at SS, hold +11.2 ps at FF and 0.73% drop on VDD (0.70% on VSS). The top ran every
check but DRC in one run (``--only`` with all other checks, ``-j 6 --record``, 137 minutes, most of it in
the timing audit of both modes at SS) and DRC alone beside it (``-j 9``, 87 minutes). The first run failed
only on pending rows under which nothing failed any more, which have been removed, for example::

    FAIL  slack        48 of 49 items passed, 1454 s
            fail pending/*: nothing fails under the pending row nce_top:slack: remove the row
    FAIL  ir           2 of 3 items passed, 2828 s
            fail pending/*: nothing fails under the pending row nce_top:ir: remove the row
    FAIL  exceptions   3 of 4 items passed, 8211 s
            fail pending/*: nothing fails under the pending row nce_top:exceptions: remove the row
    figures: ... setup_slack_ns=0.027522 hold_slack_ns=0.006026 timed_endpoints=92288 exceptions=7 ...

Its levels check had read the partition's earlier run, whose GDS carried the writer's timestamps; run
again alone after the partition's run it passed. The top's drop is 1.36% on VDD (9.5 mV, at the column
beside the reorder memories) and 0.91% on VSS. DRC failed::

    OPEN  drc          3 of 6 items passed, 5219 s
            fail rule/M6.W.2: 1281 of 'Max. vertical width of M6 : 640nm' at (314.40, 8.04) in nce_top, ...
            fail rule/V0.M1.AUX.3: 6 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' ...
            fail rule/V7.M7.EN.1: 210 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
            note: the deck ran on 362 of the die's 1806 windows; --seed draws others

The M6 and V7 markers sit on the via stacks from the spine's and the partitions' M5 straps up to the M8
straps (481 of the M6 markers over the partitions, 800 in the spine). Each stack is as long as the M8
strap is wide, 1.6 um, so its M6 pad breaks M6's 640 nm limit across its direction and the end cuts of
its V7 array lack enclosure. The six V0 markers lie inside spine cells (a BUFx8, four hold buffers and an
AOI21) and were not traced further. Via arrays of at most about 0.6 um along the M8 straps, or two arrays
a crossing, are the next change to the grid; they add resistance to each landing, which the drop has
room for. DRC was never completed on the earlier top, so whether the stacks of the 16 um grid broke the
same rules is not known.
