Sweetgum-NCE interface
======================

``nce_top`` takes the received grid and the channel estimates on two
valid/ready buses at the south edge, returns one covariance bundle per cycle
on a third, and is configured through an AXI4-Lite slave at the north edge.
The partition ``nce_part`` is specified at the end of this document.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 741 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - clk-domain reset, active low, asserted asynchronously
   * - ``aclk``
     - in
     - 1
     -
     - AXI clock, 1,482 ps, rising edges on every second rising edge of clk
   * - ``aresetn``
     - in
     - 1
     - async
     - aclk-domain reset, active low, asserted asynchronously
   * - ``grid_valid``
     - in
     - 1
     - clk
     - grid beat offered
   * - ``grid_ready``
     - out
     - 1
     - clk
     - grid beat taken when both are 1
   * - ``grid_data``
     - in
     - 768
     - clk
     - 8 slots x 4 antennas x (I, Q) of 12 bits
   * - ``grid_index``
     - in
     - 26
     - clk
     - context, slot, symbol, beat and flags
   * - ``grid_type``
     - in
     - 9
     - clk
     - ``[8]`` kind (0 pilot symbol, 1 data-free), ``[7:0]`` element mask,
       slot s at bit 7-s
   * - ``est_valid``
     - in
     - 1
     - clk
     - estimate beat offered
   * - ``est_ready``
     - out
     - 1
     - clk
     - estimate beat taken when both are 1
   * - ``est_data``
     - in
     - 768
     - clk
     - same layout as ``grid_data``, one port per beat
   * - ``est_index``
     - in
     - 26
     - clk
     - same layout as ``grid_index``, ``first`` ignored
   * - ``est_port``
     - in
     - 1
     - clk
     - 0 port-A pass, 1 port-B pass
   * - ``cov_valid``
     - out
     - 1
     - clk
     - covariance bundle offered
   * - ``cov_ready``
     - in
     - 1
     - clk
     - covariance bundle taken when both are 1
   * - ``cov_data``
     - out
     - 320
     - clk
     - 16 fields of 20 bits, signed, field f at ``[319-20f -: 20]``
   * - ``cov_index``
     - out
     - 12
     - clk
     - ``[11:10]`` context, ``[9:2]`` bundle, ``[1]`` usable, ``[0]`` last
       bundle of the carrier
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - aclk
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - aclk
     - byte address, bits ``[1:0]`` ignored
   * - ``axi_awprot``
     - in
     - 3
     - aclk
     - ignored
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - aclk
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - aclk
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - aclk
     - byte strobes, honoured
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - aclk
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - aclk
     - always OKAY (2'b00)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - aclk
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - aclk
     - byte address, bits ``[1:0]`` ignored
   * - ``axi_arprot``
     - in
     - 3
     - aclk
     - ignored
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - aclk
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - aclk
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - aclk
     - always OKAY
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 20
     - shift
     - chains 0 to 15 in the partitions (partition p owns 4p to 4p+3), 16
       to 18 spine clk, 19 spine aclk
   * - ``scan_out``
     - out
     - 20
     - shift
     - chain outputs, tied low in the RTL and stitched after synthesis

Every transfer follows the valid/ready rule. A source holds valid and its
data until the transfer, and the block holds ``cov_valid`` and ``cov_data``
in the same way.

Bus layouts
-----------

Grid and estimate data
~~~~~~~~~~~~~~~~~~~~~~

Slot s (0 to 7) occupies ``data[767-96s -: 96]``. Within a slot, antenna a
(0 to 3) occupies ``[msb - 24a -: 24]``, where msb is the slot's top bit. The
upper 12 bits are I and the lower 12 bits Q, both two's complement, so
``grid_data[767:756]`` is the I part of slot 0, antenna 0. Partition p takes
slots 2p (lane 0) and 2p+1 (lane 1). In beat t, lane 0 of partition p carries
partition element ``2t`` and lane 1 element ``2t + 1``.

Index
~~~~~

.. list-table:: ``grid_index`` and ``est_index``
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - ``[25:24]``
     - ctx
     - carrier context, 0 to 3
   * - ``[23:16]``
     - slot
     - slot number n_s, used by the sequence initialization
   * - ``[15:12]``
     - symbol
     - symbol number l within the slot, 0 to 13
   * - ``[11:3]``
     - beat
     - beat number within the pass, 0 to B-1, in order and without gaps
   * - ``[2]``
     - first
     - grid only: first beat of the context's slot, the activation point.
       Ignored on the estimate bus.
   * - ``[1]``
     - last
     - last beat of the pass
   * - ``[0]``
     - eos
     - the symbol is the last one of the context's slot, set on every beat
       of that pass

A pass has ``B = 6 * max_p(n_rb_p)`` beats (414 at 273 resource blocks split
68, 68, 68 and 69). On a pilot-symbol grid beat the element mask is ignored
and validity comes from the partition ranges. On a data-free grid beat an
element accumulates iff its mask bit is 1 and it lies in its partition's
range.

Covariance
~~~~~~~~~~

Field 0 to 3 of ``cov_data`` are the diagonal terms of antennas 0 to 3.
Fields 4 to 15 hold the antenna pairs (i, j) = (0,1), (0,2), (0,3), (1,2),
(1,3) and (2,3) in this order. For the k-th pair (k = 0 to 5), field 4 + 2k is
the real part and field 5 + 2k the imaginary part of ``r_i conj(r_j)``. The
bundle number counts in frequency order within the carrier. A drained context
sends its bundles 0 to NB-1 in order and without gaps, with ``cov_index[0]``
set on bundle NB-1. While ``cov_ready`` is 1, the bundles of one output follow
in consecutive cycles. When an output starts is free. An unusable bundle is
sent with every field 0 and usable 0. Contexts are sent one after another and
are not interleaved.

Rules of use for the buses
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The beats of a pass are contiguous on their bus.
* Both buses carry the pilot symbols of all contexts in the same order, and
  the port-A and port-B passes of a symbol follow each other on the estimate
  bus. Both estimate passes are sent for every pilot symbol of a residual
  context, and a disabled port's estimates are ignored.
* A residual context gets pilot-symbol grid beats only, and a data-free
  context gets data-free grid beats and no estimate beats. The outcome of
  other combinations is not defined.
* A pass cut by rst_n is not resumed. After the release both buses start
  at the first beat of a pass, and the estimate bus starts with the port-A
  pass of the first pilot symbol that the grid bus carries.
* ``first`` is set on beat 0 of the first grid pass of every slot, and
  ``eos`` on every beat of the slot's last pass (the last grid pass of a
  data-free context, the last three passes of a residual one).

A break of the ordering rule is reported and recovered as described under
"Requests that meet".

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

An estimate pass of B beats is accepted within B + 2 cycles, from its first to
its last accepted beat, when ``est_valid`` stays high, no port-B beat waits in
a partition for a drain, a data-free stream or the sequence generator, and the
pass's ordering conditions hold at its first beat. The testbench reports the
figure as ``FIGURE pass_cycles N``. To keep a port-B pass unbroken,
``est_ready`` stays low after the last beat of a port-A pass has been taken
until ``pbuf`` is FULL, with that symbol or another, and every partition has
written the last grid beat forwarded to it. A pilot-symbol grid pass of an
inactive context fills ``pbuf`` too. The port-B pass then flows at one beat
per cycle, unless it waits in a partition as described below. A beat taken at
the south pins reaches the input register of the farthest partition four
cycles later, counting the pin register.

A port-B beat waits in a partition in three cases, and the wait lengthens its
pass and any pass behind it:

* A drain holds it until the drain ends, at most ``4 * bundles + 21`` cycles,
  where bundles is the drained context's largest ``bundles_p`` (277 cycles at
  64).
* Beat 0 of a port-B pass that meets a data-free stream in the lanes waits for
  the stream to be flushed and then for six quiet cycles, at most 7 cycles.
* The sequence generator is ready at most ``32 + (1600 + 2m) / 64`` cycles
  after the partition pops grid beat 0 of the symbol, where m is the
  partition's first sequence index (279 cycles at most), and port-B beats wait
  for it.

Register file
-------------

The register file is an AXI4-Lite slave on aclk. AW and W may arrive in
either order or together, and one write and one read are served one at a
time. Every access is a 32-bit word access. Every response is OKAY, unmapped
reads return 0 and unmapped writes are ignored.

.. list-table:: Register map (context c = 0 to 3 at 0x100 + 0x20c)
   :header-rows: 1
   :widths: 14 12 14 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Domain and side effects
   * - 0x000
     - ID
     - RO
     - 0x4E43_4501
     - constant
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0001
     - clk domain, sampled directly
   * - 0x008
     - ERROR
     - W1C
     - 0
     - aclk, sticky, set by events from clk
   * - 0x00C
     - UNUSABLE
     - RO
     - 0
     - clk domain, sampled directly
   * - 0x100 + 0x20c
     - CFG0
     - RW
     - 0
     - pending copy, a write clears COMMIT[c]
   * - 0x104 + 0x20c
     - CFG1
     - RW
     - 0
     - pending copy, a write clears COMMIT[c]
   * - 0x108 + 0x20c
     - CFG2
     - RW
     - 0
     - pending copy, a write clears COMMIT[c]
   * - 0x10C + 0x20c
     - CFG3
     - RW
     - 0
     - pending copy, a write clears COMMIT[c]
   * - 0x110 + 0x20c
     - CFG4
     - RW
     - 0
     - pending copy, a write clears COMMIT[c]
   * - 0x114 + 0x20c
     - CFG5
     - RW
     - 0
     - pending copy, a write clears COMMIT[c]
   * - 0x118 + 0x20c
     - CFG6
     - RW
     - 0
     - pending copy, a write clears COMMIT[c]
   * - 0x11C + 0x20c
     - COMMIT
     - RW
     - 0
     - writing 1 to bit 0 sets it, writing 0 has no effect, cleared by the
       context's activation

Fields not listed below read 0. A write honours the byte strobes, and a write
with no strobe set changes nothing and clears no COMMIT bit.

.. list-table:: Status and error registers
   :header-rows: 1
   :widths: 16 12 72

   * - Register
     - Bits
     - Field
   * - STATUS
     - ``[0]``
     - clk domain in reset (1 while the synchronized rst_n is asserted)
   * - STATUS
     - ``[1]``
     - a drain or an output is running
   * - STATUS
     - ``[5:2]``
     - drain of context 0 to 3 requested and not yet started
   * - STATUS
     - ``[9:6]``
     - context 0 to 3 active (active ``n_rb`` not 0)
   * - ERROR
     - ``[0]``
     - ORDER: an estimate beat out of order was discarded
   * - ERROR
     - ``[1]``
     - INACTIVE: a beat of a context whose active ``n_rb`` is 0 was discarded
   * - ERROR
     - ``[2]``
     - OVERFLOW: a bundle's count N was clipped at 255
   * - UNUSABLE
     - ``[15:0]``
     - unusable bundles sent on ``cov_`` since rst_n, counted at the
       transfer, wraps

.. list-table:: Context registers (pending copy)
   :header-rows: 1
   :widths: 12 12 76

   * - Register
     - Bits
     - Field
   * - CFG0
     - ``[8:0]``
     - ``n_rb``, carrier size in resource blocks, 0 turns the context off
   * - CFG0
     - ``[10:9]``
     - bundle size: 0 is 1 RB, 1 is 2 RB, 2 is 4 RB, 3 acts as 2 RB
   * - CFG0
     - ``[11]``
     - source: 0 residual, 1 data-free
   * - CFG0
     - ``[12]``
     - system: 0 NR DMRS, 1 LTE CRS
   * - CFG0
     - ``[13]``
     - NR DMRS type: 0 type 1, 1 type 2
   * - CFG0
     - ``[16:14]``
     - NR CDM group offset delta (0 or 1 for type 1, 0, 2 or 4 for type 2),
       or LTE v_shift (0 to 5)
   * - CFG0
     - ``[17]``
     - NR n_SCID or LTE N_CP
   * - CFG1
     - ``[8:0]``
     - ``start_rb`` of partition 1 (partition 0 starts at 0)
   * - CFG1
     - ``[17:9]``
     - ``start_rb`` of partition 2
   * - CFG1
     - ``[26:18]``
     - ``start_rb`` of partition 3
   * - CFG2
     - ``[7:0]``
     - D, degrees of freedom absorbed per bundle
   * - CFG2
     - ``[15:8]``
     - D_last, the same for the carrier's short last bundle
   * - CFG3
     - ``[23:16]``
     - ``w_side``, smoothing weight of each neighbour (0 to 128). The weight
       of the bundle itself is ``256 - 2*w_side``, so it has no field.
   * - CFG4
     - ``[15:0]``
     - N_ID
   * - CFG4
     - ``[23:16]``
     - cover sign bits, 1 is minus: 16 A_wf0, 17 A_wf1, 18 A_wt0, 19 A_wt1,
       20 B_wf0, 21 B_wf1, 22 B_wt0, 23 B_wt1
   * - CFG4
     - ``[25:24]``
     - port enables: 24 port A, 25 port B
   * - CFG5
     - ``[11:0]``
     - ``seq_offset``, sequence index of the carrier's first element
   * - CFG5
     - ``[29:16]``
     - ``lmask``, bit l set: symbol l has l' = 1 (NR) or swapped CRS ports
       (LTE)
   * - CFG6
     - ``[5:0]``
     - ``store_base``, first bundle-store word of the context in every
       partition
   * - CFG6
     - ``[15:8]``
     - ``reorder_base``, first reorder-buffer word of the context
   * - COMMIT
     - ``[0]``
     - the pending copy is complete and becomes active at the next slot

Side effects
~~~~~~~~~~~~

* A write to any CFG register of context c clears COMMIT[c].
* When the first beat of context c's slot is taken at the pins and
  COMMIT[c] is 1, the pending copy as it stood before that clk edge becomes
  c's next active copy and COMMIT[c] is cleared. It replaces the active copy
  once the beat has waited for c's previous slot as described under
  "Requests that meet". With COMMIT[c] at 0 the active copy is kept.
* aresetn clears every pending copy, every COMMIT bit and ERROR, and nothing
  else.
* rst_n clears the active copies, which turns every context off, and clears
  UNUSABLE.

Software rules
~~~~~~~~~~~~~~

The outcome is not defined when software breaks these rules:

* Partition ranges start and end on bundle boundaries, except the carrier's
  upper end, and ``start_rb`` does not decrease from partition 1 to 3.
* ``n_rb_p <= 85`` in every partition (``B <= 510``).
* ``store_base + bundles_p <= 64`` in every partition, and the store regions
  of the active contexts do not overlap.
* ``reorder_base + NB <= 256``.
* ``w_side <= 128``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - AXI write address and write data
     - taken in either order or together, the write is done once both are in
   * - AXI read and write outstanding together
     - served one at a time, order free. A read of the register being
       written returns the old or the new value.
   * - activation of context c and an AXI write to c's registers
     - The activation edge is the clk edge at which the slot's first beat is
       taken at the pins. The activation uses the pending copy and COMMIT[c]
       as they stood before that edge. With COMMIT[c] at 1 it clears
       COMMIT[c] on the second aclk edge after the clk edge that follows the
       activation edge. A write of 1 to COMMIT[c] that lands on that clearing
       edge is not lost. COMMIT[c] stays 1, and the next slot's first beat
       activates the pending copy again, which changes nothing if no CFG
       write has landed since the activation edge. A write of 1 that lands at
       or after the activation edge and before the clearing edge reads back
       0. A CFG write that lands at or after the activation edge is not part
       of the activation and leaves COMMIT[c] at 0.
   * - an error event and a W1C write of the same ERROR bit on one aclk edge
     - the bit is set, the event is not lost
   * - a read of STATUS or UNUSABLE while the clk domain is in reset
     - STATUS reads 0x0000_0001, UNUSABLE reads 0
   * - a read of a clk-domain field while it changes
     - the value at the aclk edge that serves the read, consistent across the
       word
   * - a write to a context's pending copy during its slot
     - no effect on the running slot. It takes effect at the first beat of a
       later slot with COMMIT[c] set.
   * - data-free grid beats and a port-B pass in a partition
     - port-B beats go first. A data-free beat is popped only while no port-B
       pass is active in the partition, and waits in the partition's FIFO
       meanwhile.
   * - a drain and lane beats in a partition
     - the drain holds port-B and data-free beats until it ends. Grid pilot
       beats and port-A beats go on.
   * - drains of two contexts
     - one at a time, order free. The next drain starts once the smoothing
       of the previous one's last bundle is complete.
   * - a slot-first beat of context c and c's previous slot not yet read out
     - the beat is held from the forwarding of the last beat of c's last
       pass (the last port-B pass with ``eos`` of a residual context, the
       last grid pass of a data-free one) until every partition has read out
       c's bundles, and the grid bus stops behind it. An ``eos`` pass
       discarded for its order starts no hold. The new slot cannot overwrite undrained sums. The beat
       also waits while ``pbuf`` holds a symbol of c, so that the last
       estimate passes of c's previous slot run with that slot's settings.
   * - an estimate pass in a different symbol order than the grid
     - the mismatching beats are discarded with ORDER. A port-A beat is
       discarded while ``ebuf`` is FULL. A port-B beat waits while ``pbuf`` is
       not FULL, and is discarded if ``pbuf`` is then FULL with another
       symbol or ``ebuf`` does not hold its symbol. The last beat of a port-B
       pass frees both buffers, which drops the grid pass held there. Nothing
       deadlocks, and processing resumes in step once both buses carry the
       same sequence of symbols again.
   * - a grid beat of a context whose active ``n_rb`` is 0
     - taken and discarded with INACTIVE. The last beat of a pilot-symbol pass
       waits while ``pbuf`` is not FREE and then leaves ``pbuf`` FULL with its
       symbol, and the other beats leave the buffer trackers unchanged.
   * - a port-B beat of a context whose active ``n_rb`` is 0
     - waits while ``pbuf`` is not FULL, like every port-B beat, and is then
       discarded with INACTIVE. The last beat frees both buffer trackers. A
       symbol sent while its context is off is lost with INACTIVE alone, the
       context's next slot-first beat waits behind it, and the buses stay in
       step.
   * - a port-A beat of a context whose active ``n_rb`` is 0
     - forwarded under the usual rules. The estimator may lead the grid on a
       slot's first symbol, before the slot-first grid beat has activated the
       context, and a port-A pass only fills the estimate buffer.
   * - a slot-first beat of an inactive context with COMMIT set
     - the activation comes first, and the beat is discarded only if the new
       ``n_rb`` is 0
   * - a drain's output and a later activation of the same context
     - the output uses the drain copy latched at the drain's start
   * - reorder writes of a drain and reads of an output
     - not at the same time, the drain starts after the output and the output
       after the drain's writes
   * - pilot buffer writes and reads, estimate buffer writes and reads
     - not at the same time, kept apart by the buffer trackers

Resets
------

No port takes or offers a transfer while the logic behind it is in reset. A
domain runs two edges of its own clock after its reset input rises.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Effect
     - AXI access meanwhile and after
   * - rst_n alone
     - ``grid_ready``, ``est_ready`` and ``cov_valid`` fall at once. Every
       slot stops, the active copies are cleared, and the FIFOs, trackers,
       valid bits, drains, reorder contents and output are dropped. Beats
       taken before the assertion and not yet processed are discarded. No
       error event is raised by the reset.
     - AXI works throughout. STATUS reads 0x0000_0001 and UNUSABLE 0.
       Pending copies, COMMIT and ERROR are kept and can be written, except
       that a COMMIT[c] whose clear was under way (a slot-first beat of c
       taken up to two aclk edges before the assertion) is still cleared. After
       the release every context stays off until a slot's first beat finds
       COMMIT set, so software sets COMMIT again for each context it uses.
   * - aresetn alone
     - AXI ready and valid outputs fall at once, ``axi_bvalid`` and
       ``axi_rvalid`` stay low for the whole reset, and an access in progress
       gets no response. Pending copies, COMMIT and ERROR are cleared. The
       clk domain runs on and active slots continue with their active
       copies. Error events during the reset are not recorded.
     - no access is taken until two aclk edges after aresetn rises. An
       access offered earlier waits for its ready and then completes
       normally.
   * - both
     - everything above
     - as for aresetn

A beat offered on the grid or estimate bus in the first cycle after rst_n
rises waits for ready and is then processed normally.

Signals between clk and aclk
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 30

   * - Signal
     - Direction
     - Class
     - Use
   * - pending copies CFG0 to CFG6 of each context
     - aclk to clk
     - level
     - read at the take of a slot's first beat
   * - COMMIT[3:0]
     - aclk to clk
     - level
     - read at the take of a slot's first beat
   * - COMMIT taken, one per context
     - clk to aclk
     - event
     - clears COMMIT[c]
   * - ORDER, INACTIVE, OVERFLOW
     - clk to aclk
     - event
     - set the ERROR bits
   * - clk domain in reset
     - clk to aclk
     - level
     - STATUS[0], quiets the event receivers
   * - drain and output busy, drains requested, contexts active
     - clk to aclk
     - level
     - STATUS
   * - unusable count
     - clk to aclk
     - level
     - UNUSABLE

Levels are sampled directly, because the clocks are synchronous. An event
crosses as a toggle. While either domain is in reset, and for two clk cycles
after the clk domain leaves reset, the aclk side loads its copy of each
toggle and raises no event, so a reset of one domain alone creates no event.

Partition ``nce_part``
----------------------

Every port is in the clk domain and registered inside the partition. Grid and
estimate beats flow under credits, without a ready. ``grid_credit`` and
``est_credit`` pulse for one cycle for every beat popped from the partition's
8-deep input FIFO, and the spine starts with eight credits per bus.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, synchronized and registered by the
       spine and registered once more inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains, ``scan_out`` tied low in the RTL
   * - ``grid_valid``
     - in
     - 1
     - grid beat
   * - ``grid_data``
     - in
     - 192
     - lane 0 at ``[191:96]``, lane 1 at ``[95:0]``, antennas as on the top
   * - ``grid_index``
     - in
     - 26
     - as ``grid_index`` on the top
   * - ``grid_type``
     - in
     - 3
     - ``[2]`` kind, ``[1]`` lane-0 mask, ``[0]`` lane-1 mask
   * - ``grid_credit``
     - out
     - 1
     - one pulse per grid beat popped
   * - ``est_valid``
     - in
     - 1
     - estimate beat
   * - ``est_data``
     - in
     - 192
     - as ``grid_data``
   * - ``est_index``
     - in
     - 26
     - as ``est_index`` on the top
   * - ``est_port``
     - in
     - 1
     - 0 port A, 1 port B
   * - ``est_credit``
     - out
     - 1
     - one pulse per estimate beat popped
   * - ``cfg_*``
     - in
     - 332
     - active settings of the four contexts, packed below
   * - ``cfg_drain_valid``
     - in
     - 1
     - one-cycle drain command
   * - ``cfg_drain_ctx``
     - in
     - 2
     - context to drain
   * - ``cfg_drain_base``
     - in
     - 6
     - store word of the partition's first bundle
   * - ``cfg_drain_count``
     - in
     - 7
     - the partition's bundles, 0 completes at once
   * - ``cfg_drain_raddr``
     - in
     - 8
     - reorder address of the first bundle
   * - ``cfg_drain_d``
     - in
     - 8
     - D
   * - ``cfg_drain_dlast``
     - in
     - 8
     - D_last
   * - ``cfg_drain_lastshort``
     - in
     - 1
     - the partition's last bundle is the carrier's short last bundle
   * - ``cfg_drain_source``
     - in
     - 1
     - 0 residual, 1 data-free
   * - ``bun_valid``
     - out
     - 1
     - bundle beat, four consecutive beats per bundle, at most one bundle
       every four cycles
   * - ``bun_data``
     - out
     - 80
     - beat q carries means 4q to 4q+3, field 4q at ``[79:60]`` and 4q+3 at
       ``[19:0]``
   * - ``bun_index``
     - out
     - 11
     - ``[10:3]`` reorder address, ``[2:1]`` beat q, ``[0]`` usable
   * - ``sts_drain_done``
     - out
     - 1
     - pulse after the last ``bun_`` beat of a drain
   * - ``sts_overflow``
     - out
     - 1
     - pulse when an addition to a count N is clipped at 255

The ``cfg_drain_*`` fields are stable from the ``cfg_drain_valid`` pulse
until ``sts_drain_done``. The reorder address of local bundle j is
``cfg_drain_raddr + j``.

.. list-table:: Context settings, context c at ``[W*c + W-1 : W*c]``
   :header-rows: 1
   :widths: 26 10 64

   * - Port
     - W
     - Meaning
   * - ``cfg_system[3:0]``
     - 1
     - 0 NR DMRS, 1 LTE CRS
   * - ``cfg_dmrs_type[3:0]``
     - 1
     - NR DMRS type
   * - ``cfg_delta[11:0]``
     - 3
     - NR delta or LTE v_shift
   * - ``cfg_nscid[3:0]``
     - 1
     - NR n_SCID or LTE N_CP
   * - ``cfg_source[3:0]``
     - 1
     - 0 residual, 1 data-free
   * - ``cfg_bundle[7:0]``
     - 2
     - bundle size code
   * - ``cfg_nid[63:0]``
     - 16
     - N_ID
   * - ``cfg_cover[31:0]``
     - 8
     - cover sign bits A_wf0 (bit 0) to B_wt1 (bit 7), as CFG4 ``[23:16]``
   * - ``cfg_port_en[7:0]``
     - 2
     - bit 0 port A, bit 1 port B
   * - ``cfg_lmask[55:0]``
     - 14
     - ``lmask``
   * - ``cfg_seq_offset[47:0]``
     - 12
     - ``seq_offset``
   * - ``cfg_store_base[23:0]``
     - 6
     - ``store_base``
   * - ``cfg_start_rb[35:0]``
     - 9
     - this partition's first resource block
   * - ``cfg_nrb[27:0]``
     - 7
     - this partition's resource-block count ``n_rb_p``

The partition derives ``bundles_p = ceil(n_rb_p / bsize)`` and clears the
valid bits of ``[store_base, store_base + bundles_p)`` when it pops the
slot-first beat of the context.
