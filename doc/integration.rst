Sweetgum-NCE integration notes
==============================

Sweetgum-NCE is delivered as one hard block, ``nce_top``, which contains four
instances of the hardened partition ``nce_part``. The chip places it as a
macro, supplies it from flip-chip bumps, routes the two clocks and the buses
to its pins and closes timing against the views listed below.

Views
-----

``make handoff`` builds every view from a clean checkout and copies it into
build/handoff with a list of checksums.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``nce_top.gds``
     - assembled layout of the top and the four partitions; the 256x128
       SRAM macros are black boxes, taken as their LEF, and their layouts
       are merged by the chip
   * - ``nce_top.lef``
     - abstract with the signal pins on M5, VDD and VSS on the M9 straps,
       and the whole outline obstructed on M1 to M9
   * - ``nce_top.ss.lib``, ``nce_top.tt.lib``, ``nce_top.ff.lib``
     - timing models at each corner, written one corner a session from the
       extracted layout, without port drivers; the two-cycle paths to
       ``scan_out`` are modelled at one cycle, which is pessimistic
   * - ``nce_top.v``, ``nce_part.v``
     - routed netlists, the top instantiating ``nce_part`` four times
   * - ``nce_top.ss.spef``, ``nce_top.ff.spef``, ``nce_part.ss.spef``,
       ``nce_part.ff.spef``
     - extracted parasitics of each level at SS and FF; the partition's
       file serves every instance
   * - ``nce_top.func.sdc``, ``nce_top.shift.sdc``
     - constraints of the functional and scan shift modes

Every SRAM timing view in the kit is typical only, so timing figures on SRAM
paths are estimates.

Outline and pins
----------------

The die is 428.65 um wide and 415.80 um tall. Every pin is on M5. The grid,
estimate and covariance buses enter and leave on the south edge in the order
given in the interface specification. Clocks, resets, the AXI4-Lite port and
the scan ports are on the north edge, within the spine's column.

Signal routing inside the block uses M2 to M7 at the top level and M1 to M5
in the partitions. M8 and M9 carry the block's power grid, so the chip must
not route over the block on any layer.

Power
-----

VDD and VSS are the only supplies. They reach the block on 1.6 um M9 straps
on an 8 um pitch, which the chip connects to flip-chip bumps. The drop
analysis assumes 16 um bump pads on a 25 um grid over the whole die with VDD
and VSS alternating, so that each rail has a bump every 50 um along rows and
columns. A sparser bump pattern must be analysed again. Of the requirement's
3% static drop per rail, the block uses 2% at the top level and 1% inside a
partition, so the chip's own distribution to the bumps is outside this
budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Port
     - Period
     - Requirement on the chip
   * - ``clk``
     - 741 ps
     - main clock
   * - ``aclk``
     - 1,482 ps
     - divided from ``clk`` outside the block, with its rising edges on
       every second rising edge of ``clk`` at the pins
   * - ``rst_n``, ``aresetn``
     - asynchronous
     - active low; asserted at any time, released without a timing
       requirement, since the block synchronizes each release to its own
       clock

The block builds both trees to the same insertion delay, so the chip only
has to align the two clocks at the pins. Its constraints carry 22 ps of setup
and 8 ps of hold uncertainty on every path, paths between the two clocks
included, and the chip's skew between the two pins must stay within them.

Test
----

The block is full scan with 20 chains (``scan_in`` and ``scan_out``, bits 0
to 15 in the partitions, 16 to 18 in the spine's clk domain, 19 in its aclk
domain). In shift mode both clocks run at 10 ns with ``scan_en`` at 1. The
tester changes ``scan_en`` only while both clocks are held low, and holds them
for two periods before and after every change. The chains invert, because
ASAP7's scan flop has only an inverted output.

Port timing
-----------

The budgets at the pins are those of the plan's port budget section. Inputs
are timed against a BUFx4_ASAP7_75t_R driver and outputs into 5 fF. The
corners are SS at 0.63 V and 100 C with 5% on-chip variation for setup, and
FF for hold.

Status
------

The README states which sign-off checks pass at each level, the runs that
gave each figure, and what is still open.
