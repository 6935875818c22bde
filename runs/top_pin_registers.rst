Pin registers of the top level
==============================

The clean checkout of commit ``7bd3aaa`` placed the top with its worst input path at -115.4 ps,
TNS -2,246.6 ps::

    370.0 input external delay / est_data[45] (in) / rebuffer2288 BUFx12f 44.8 / rebuffer2289 BUFx12f 183.4
    / input461 BUFx6f 113.2 / OAI21 / OAI21 / 797.5 u_est_fifo.out_data[72]/D   required 682.0   slack -115.4

The placer had drawn the pin FIFO's registers toward the column, where their fan-out goes, so the
pin-to-register path crossed up to 200 um of the base. The plan keeps a register for every south pin
in the base, so that the input budgets stay local and the register-to-column path takes the whole
cycle; no register may be added, because the latency to the farthest partition is already four.

Commit ``01bd373`` fixes, before global placement, each pin's spare register, the mux in front of its
head register and the head register in the base strip at the pin's x (``flow/top_pin_registers.tcl``),
and releases them after the timing-driven placement so that repair can size them. The 1,930 pins take
21 of the base's 74 rows at 70% fill, each group within 2.6 um of its pin. Two groups are left to the
placer: the grid index and type heads, which the pass control decodes (fixed, that path read -33 ps),
and each FIFO's spare-valid register, placed a third of the way from the handshake end of its pins.

The runs below placed the top on the RTL of commit ``62364bf`` (the counter fix) with the partition's
placed views, in a build folder of their own.

.. list-table:: Worst setup slack by path group, slow corner, placement parasitics (ps)
   :header-rows: 1

   * - Group
     - Before
     - After
   * - input
     - -15.7
     - +18.6
   * - output
     - +13.8
     - +61.6
   * - clk, register to register
     - -3.9
     - +7.5
   * - aclk
     - +200.3
     - +244.7
   * - memory read
     - +146.2
     - +93.1
   * - memory write
     - +79.4
     - +102.0
   * - TNS
     - -66.0
     - 0.0

With two other placer seeds the baseline reached -8.9 and -53.6 ps, and the fixed placement -24.7 ps
(``grid_valid`` to the spare-valid register at the far west end) and -26.8 ps (inside the smoothing
stage), both within the -37 ps target. The floorplan check's chain trace had to follow up to 16 repair
buffers, because the first register of chain 16 is now a grid pin register at the south-west corner,
about 620 um from ``scan_in[16]`` on the north edge.
