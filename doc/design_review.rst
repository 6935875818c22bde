Design review
=============

Each finding is a case that failed against the plan, with the fix that the
specification now carries and the test or run that covers it. Bench runs are
those of the top-level testbench.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 7 37 9 29 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Both estimate passes arrive back to back at full rate while the grid
       comes at half rate, and the second pass reaches pilot word 217 while
       the grid is held at beat 207, which stops both buses for good.
     - high
     - A port-B pass starts only after every partition has written the
       symbol's last grid beat. Only data-free beats wait during a port-B
       pass.
     - ``grid_half_rate``
   * - DR-2
     - A fixed sign change leaves the muted CRS port's pilot in every LTE
       residual (about 20 dB too much noise at 20 dB SNR), gives +r for both
       ports of NR port 1001 at k' = 0, and cannot tell pilots from data
       elements in the second pass.
     - high
     - The sequence generator gives every element a weight per port (+1, -1
       or 0) and an accumulate flag from the context's pilot pattern.
     - ``pilot_patterns``
   * - DR-3
     - With one register set, an NR 273-RB slot and an interleaved LTE
       100-RB carrier accumulate into each other's bundle words, or a
       setting changes under a running drain.
     - high
     - Four carrier contexts with pending and active copies, a context number
       in every index, a drain copy, and a store and reorder region per
       context.
     - ``contexts``
   * - DR-4
     - The synchronized rst_n acts three edges late while ``grid_ready``,
       ``axi_rvalid`` and ``axi_bvalid`` are still high, and logic that is
       being reset takes beats.
     - high
     - Every valid and ready output is ANDed with the inverse of a
       synchronized reset that asserts at once. Clock gates are open in
       reset, and ``axi_bvalid`` and ``axi_rvalid`` stay low for the whole
       of aresetn.
     - ``resets``
   * - DR-5
     - A one-cycle clk pulse on an edge without an aclk edge is lost, and an
       aclk strobe is seen twice by clk, while static timing passes both.
     - medium
     - Every signal between the domains is a level or an event. Events cross
       from clk to aclk as toggles and are held until taken.
     - ``events``
   * - DR-6
     - With 4-RB bundles at 273 RB, smoothing sums of different N gives the
       1-RB last bundle 3 dB too much and its neighbour 0.9 dB too little.
     - medium
     - Bias correction turns each bundle into its corrected mean S/(N - D),
       or S/N for data-free elements, before smoothing.
     - ``carrier_edge``
   * - DR-7
     - The throughput goal of 416 cycles excludes L = 1, which the
       requirements accept.
     - medium
     - The goal stands at L = 2 and becomes 830 cycles if the first
       synthesis sets L = 1.
     - the first synthesis record in runs/
   * - DR-8
     - A bundle of 12 pilots and 12 data-free elements with D = 4 is scaled
       by 24/20 where the requirements give 12/8.
     - low
     - A context accumulates either residuals or data-free elements, so N is
       the pilot count of a residual bundle.
     - ``sources``
   * - DR-9
     - The macros block M1 to M4, and with the bundle store at the pin edge
       the partition's north side needs about 186 um of 185.
     - medium
     - The buffers stand as rows along the two sides perpendicular to the
       pin edge, set back by a pin band, and the bundle store at the far end
       of the middle band. The outline is sized from the channels.
     - the trial floorplan and placement run
   * - DR-10
     - The kit's SRAM views charge 3.6 mW of clock energy and the
       specification adds 3 mW, so the die's SRAMs count 406 mW instead of
       188 mW.
     - medium
     - Power and IR runs read view copies without internal power, made at
       build time, and add the specification's figures alone.
     - the first power and IR run (not yet run)
   * - DR-11
     - A partition IR run fed over its whole M5 straps hides a 25 mV drop
       between the top's landings, and a top run fed over all of M9 shows
       under 1%.
     - medium
     - The partition's run is fed at the landings of the top's M8 straps, at
       most 20 um apart, and the top's run at bumps at most 50 um apart per
       rail.
     - sign-off's drop check at both levels: partition 0.73% fed at 612
       landings per rail (commit ``0714917``), top 1.56% on the worse rail
       fed at bumps 50 um apart per rail (commit ``c879906``)
   * - DR-12
     - clk and aclk are not declared related, and every register access
       shows as an unlisted crossing.
     - low
     - The top's sign-off limits declare the two clocks related.
     - the first crossings run at the top (not yet run)
   * - DR-13
     - The cell limits are twice the estimates, and sign-off's size limit
       would not force L = 1 at 150,000 cells.
     - medium
     - None. The limit is a ceiling at twice each estimate, because
       synthesis settings alone move the count by half. L is set from the
       first synthesis count against the 66,000 and 30,000 estimates and the
       flow's capacity of about 110,000 cells per level, and the record
       states the decision.
     - the first synthesis record in runs/

The memory depths (414 of 512 buffer words, 35 of 64 store words, 137 of 256
reorder words), the four-register latency to P2 and P3 with every hop under
220 um, the pin capacity of the south edge and the partition edge, the SRAM
read paths and the modes and clocks of the sign-off limits were recomputed
without a finding.

.. list-table:: Cases from the second review
   :header-rows: 1
   :widths: 7 37 9 29 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - Contexts A and B end a slot together, B drains first and
       ``cov_ready`` stays low, and A's next slot starts and overwrites A's
       undrained bundle 0 with a new partial sum.
     - high
     - A context's slot-first beat is held from its last pass until every
       partition has read out its bundles.
     - ``backpressure``
   * - DR-15
     - The grid carries symbols of A then B, the estimates B then A, and each
       bus waits for the other for ever.
     - high
     - Both buses must carry symbols in one order. Beats that break it are
       discarded with an ORDER error, and the last port-B beat frees both
       buffer trackers.
     - ``order_commit``
   * - DR-16
     - At 273 RB with 2-RB bundles the 1-RB last bundle (N = 6, D = 3)
       reports 1.5 times the noise, and with 4-RB bundles and D = 6 it is
       unusable although it has pilots.
     - medium
     - Each context has D_last for the carrier's short last bundle, used in
       the correction and in the usability check.
     - ``carrier_edge``
   * - DR-17
     - A data-free bundle filled in one slot and empty in the next sends the
       old mean as usable, and after power-up an arbitrary one.
     - high
     - Every store word has a valid bit, cleared at the context's slot-first
       beat and set by a write. A clear word reads as N = 0 and is unusable.
     - ``sources``
   * - DR-18
     - A slot starts between the writes of a multi-register change and runs
       with the new size and the old ranges, and aresetn alone lets the next
       slot activate an all-zero context.
     - high
     - A COMMIT bit per context gates the activation. A CFG write or aresetn
       clears it.
     - ``order_commit``
   * - DR-19
     - With an odd number of events, a reset of one domain alone leaves a
       toggle and its copy different and creates an event that was never
       sent.
     - medium
     - While either domain is in reset, and for two clk cycles after the
       sender leaves it, the receiver loads its copy without an event. No
       event crosses from aclk to clk.
     - ``events``, ``resets``

Findings made while building the clock trees changed the plan or the RTL,
and are recorded in the same form.

.. list-table:: Findings during implementation
   :header-rows: 1
   :widths: 7 37 9 29 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-20
     - The plan hung each SRAM clock pin on the register tree later than the
       registers that drive its inputs, to cover the macro's 50 ps hold. A
       later capture edge shortens the time the input data stays stable after
       it, so the hold check gets worse by the lag instead of better.
     - medium
     - The macros are clocked ahead of their input registers, each from its
       own buffer tapped early on the register tree.
     - the partition's clock tree stage (hold at the fast corner)
   * - DR-21
     - Each base FIFO bank is gated by one clock gate that spans a third of
       the south edge, so the gate is clocked 150 to 265 ps ahead of its
       registers. Its enable came from ``grid_valid`` or ``est_valid`` after
       a 330 or 370 ps input delay and missed setup by up to 132 ps.
     - high
     - A bank opens whenever it is free, whether a beat is offered or not,
       and the valid flags alone mark the loads that hold a beat.
     - the twelve bench runs; the top's clock tree and routed timing
   * - DR-22
     - The partitions were left to the tree builder's macro tree, which clocked
       their registers about 100 ps before the top's, and aclk's registers
       reached 228 ps against about 470 for clk.
     - medium
     - Each partition's clock pin is fed from the register tree by its own
       buffer and delay chain, leading by the mean arrival at its own
       registers, and aclk gets a delay chain until the means meet.
     - the top's clock check and flat timing (offsets of up to 45 ps remain
       on extracted wires, listed as open)

The repaired rules of slot activation, pass ordering for inactive contexts
and the output stage were reviewed again in the same way, from the
requirements and the two documents alone.

.. list-table:: Findings on the repaired activation and ordering rules
   :header-rows: 1
   :widths: 7 37 9 29 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-23
     - As written, ``pbuf`` stayed FULL with the old symbol from the last
       port-B beat until the estimate credits were back. With passes back to
       back at full rate, the next port-B pass then met ``pbuf`` FULL with
       the previous symbol and was discarded with ORDER.
     - high
     - The plan now states the RELEASE state of ``pbuf`` between the last
       port-B beat and the return of the credits, in which grid pilot beats
       wait and port-B beats and ``est_ready`` see no FULL buffer. The RTL
       already had it.
     - ``workload`` (414 cycles a pass, back to back)
   * - DR-24
     - rst_n alone cuts a pass, and the sources go on with the rest of it
       after the release. The grid and the estimate bus then stay one symbol
       apart, and once a context is switched on again every symbol is
       discarded with ORDER.
     - high
     - A rule of use: a pass cut by rst_n is not resumed, and both buses
       start again at the first beat of a pass with the same pilot symbol.
       The RTL is unchanged.
     - ``resets`` (both sources restart at a slot after rst_n in mid-pass)
   * - DR-25
     - "The last beat of c's ``eos`` pass" could be read as the grid pass of
       a residual slot, and with the estimates of two slots swapped the next
       slot-first beat would then be held for ever.
     - medium
     - Both documents name the last pass of each source (the last port-B
       pass with ``eos`` of a residual context) and state that a discarded
       ``eos`` pass starts no hold, as the RTL does.
     - ``order_commit`` (swapped ``eos`` passes request no drain); the next
       slot of the same context after such a pass is not tested
   * - DR-26
     - A slot-first beat taken just before rst_n clears COMMIT through the
       crossing, although the reset drops the beat before its activation.
     - low
     - The rst_n row of the interface states it. Software sets COMMIT again
       after rst_n in any case.
     - no test
   * - DR-27
     - aresetn and the take of a slot-first beat meet, and the documents do
       not say whether the cleared COMMIT is seen.
     - low
     - None needed: the activation uses COMMIT as it stood before the take
       edge, and aresetn clears it at an aclk edge.
     - no test
   * - DR-28
     - The plan started the next drain when the previous output had read its
       last word, the interface when its last bundle was smoothed.
     - low
     - The plan now gives the interface's point, which the RTL uses.
     - ``drain_stall``
