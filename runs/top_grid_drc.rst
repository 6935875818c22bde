Top DRC: grid via stacks and M1 patches
=======================================

The DRC run of commit ``0714917`` at the top found three rules that stock blocks keep clean, on 362 of the
die's 1,806 windows. Every other check of the top had passed. The RTL and the partition's layout are
unchanged by the fixes below.

.. list-table:: Sign-off DRC of ``0714917``
   :header-rows: 1

   * - Rule
     - Markers
     - Place
   * - M6.W.2, M6 at most 640 nm wide across its direction
     - 1,281
     - M6 pads of the via stacks from the M5 straps to the M8 straps
   * - V7.M7.EN.1, 11 nm enclosure of V7 by M7 on two opposite sides
     - 210
     - the same stacks
   * - V0.M1.AUX.3, V0 exactly as wide as M1 across the M1 line
     - 6
     - inside spine cells (a BUFx8, four hold buffers, an AOI21)

Grid via stacks
---------------

Each crossing of a 1.6 um M8 strap with a 0.12 um M5 strap had one stack of 20 rows of cuts, whose M6 and
M7 pads were 1.54 um long. M6 runs horizontally, so a pad that long breaks the 640 nm width rule. The
V7 array of the same stack kept 4 nm of M8 enclosure and reached 28 nm further along the strap than the
M7 pad left by the V6 array, so its end cuts stood partly outside M7.

The grid generator's row limit gives pads short enough, and equal arrays on V6 and V7. On its own it
cuts each landing from 20 cuts a level to eight, and the drop rises. The grid stage now limits every
M5-to-M8 connection to eight rows (0.6 um pads) and replaces each stack by two such stacks 0.4 um on
either side of the crossing's centre, with the M8 enclosure of the top via cut back to 0.1 um beyond its
cuts. A landing then has 16 cuts a level. The partitions' landing points stay at the crossings' centres,
so the partition's feed points are the same file as before.

Each variant was built at the grid stage, streamed with the flow's GDS script, cut to three clips (40 x
30 um and 30 x 30 um across the base and the lower edges of P1 and P0, 30 x 50 um across the channel
between P0 and P2) and run through the kit's deck. The drop figures come from an OpenROAD analysis of the grid
stage with each partition at 65 mW and each reorder memory at 5 mW, fed at sign-off's bump points. They
rank the variants and are not sign-off's figures.

.. list-table:: Grid variants at the grid stage
   :header-rows: 1

   * - Variant
     - M6.W.2
     - V7.M7.EN.1
     - VDD drop (mV)
     - VSS drop (mV)
   * - one stack of 20 rows (``0714917``)
     - 118
     - 13
     - 7.2
     - 10.0
   * - one stack of 7 rows
     - 0
     - 0
     - 11.0
     - 13.4
   * - one stack of 8 rows
     - not run
     - not run
     - 10.7
     - not run
   * - 8 rows, M8 pitch halved
     - not run
     - not run
     - 8.7
     - not run
   * - two stacks of 8 rows (chosen)
     - 0
     - 0
     - 8.0
     - 10.9

The other markers in the clips were those of stock rules and of shapes cut at the clip edges, the same
in every variant.

M1 patches over V0 contacts
---------------------------

At all six V0 markers the router had put two V1 vias 36 nm apart on one pin, each with an M1 patch
across the pin's horizontal arm, at the place where the cell's own V0 contact sits. The M1 around the
contact was then a cross, not a line of the contact's width. The top routed 7,609 um on M1 and left
22,710 M1 patches. A trial detailed route of the top's global route from M2 left no patch and no router
violation, so the top now routes on M2 to M7 and leaves M1 to the cells. The partition keeps M1 to M5:
its sign-off DRC had no such marker. A rebuild of the partition under the new settings gave the same GDS,
DEF and LEF, byte for byte.

Sign-off
--------

The top was built from synthesis to GDS under these changes (commit ``28ececd``, 9 minutes).
The partition's libraries changed with their source (the ECO database), so the top was synthesized
again. A first whole sign-off run of the top passed DRC with nothing left but the pending row of DRC
itself, and was stopped once the row had to go. The whole run of commit ``c879906``, whose design and
flow are those of ``28ececd`` with that row removed, on the same build (``-j 14``, 126 minutes)::

    PASS  slack        48 of 48 items passed, 1078 s
    PASS  power        4 of 4 items passed, 1299 s
            note: each nce_part counts with the 65 mW of its own run
    PASS  routing      6 of 6 items passed, 1681 s
    PASS  ir           2 of 2 items passed, 1989 s
    PASS  lvs          7 of 7 items passed, 2144 s
    PASS  drc          3 of 3 items passed, 4798 s
            note: the deck ran on 362 of the die's 1806 windows; --seed draws others
            note: 191280 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  sdc          21 of 21 items passed, 7564 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS nce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The levels check passed on the partition's whole run of ``0714917``, whose GDS the rebuild reproduced.
The run wrote its figures to runs/signoff.csv. The top's power now counts each partition at the 65 mW
of its own run (299.6 mW in all); the run of ``0714917`` had no partition run to read and gave 39.9 mW.

.. list-table:: Top before and after
   :header-rows: 1

   * - Figure
     - ``0714917``
     - ``28ececd``
   * - sign-off DRC, judged markers on 362 windows
     - 1,497 in 3 rules
     - 0
   * - sign-off setup at SS, worst
     - +27.5 ps
     - +27.6 ps
   * - sign-off hold at FF, worst
     - +6.0 ps
     - +5.2 ps
   * - sign-off drop, VDD and VSS
     - 1.36% and 0.91% at 39.9 mW in all
     - 1.34% and 1.56% at 299.6 mW in all
   * - flat setup, func SS
     - +4.0 ps
     - +0.7 ps
   * - flat hold, func FF
     - +9.3 ps
     - +12.0 ps
   * - aclk after clk at SS (clock check)
     - 2.9 ps
     - 3.7 ps
   * - top port skew at SS, clk and aclk (clock check)
     - 32.5 and 5.1 ps
     - 19.5 and 9.1 ps
   * - M1 wire, router
     - 7,609 um
     - 0
   * - cells, taps included (flow)
     - 94,909
     - 99,032
   * - SLVT share, placed (floorplan check)
     - 6.3%
     - 7.0%

The flat figures of ``0714917`` were taken on a partition netlist and SPEF that its build had written
before its last ECO run (the final report was not remade after it). The rebuild wrote them from the ECO
database. The flat setup path is now a south input (``grid_index[23]`` into the grid FIFO, +0.7 ps),
whose budget counts from the mean clock arrival over every register of the flat design, the
partitions' included.

Flat timing of the same build (``make flat-timing``)::

    PASS  flat timing func.ss: func SS: setup worst 0.7 ps, total 0.0 ps, 0 failing endpoints; hold worst 19.2 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  flat timing func.ff: func FF: hold worst 12.0 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  flat timing shift.ss: shift SS: setup worst 7021.0 ps, total 0.0 ps, 0 failing endpoints; hold worst 19.2 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  flat timing shift.ff: shift FF: hold worst 12.0 ps, total 0.0 ps, 0 failing endpoints: PASS

The floorplan checks of both levels (13 and 9 items), the scan shift simulations through all 20 chains
of the top and the four of the partition, the equivalence proof of the top's routed netlist, the reset
simulation and the clock checks of both levels passed on the same build. CI of commit ``52c2ea8`` passed
all 25 steps.
