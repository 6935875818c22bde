Sweetgum-NCE design specification
=================================

Design
------

Sweetgum-NCE estimates the noise-plus-interference covariance of four
receive antennas for the modem's LTE and NR component carriers. For every
pilot element of a DMRS (NR) or CRS (LTE) symbol it regenerates the pilots
of the two code-multiplexed ports from the channel estimates, subtracts them
from the received element, and accumulates the 4x4 Hermitian outer product of
the residual per bundle of resource blocks. A context can instead accumulate
data-free elements as received. At the end of a slot each bundle sum is
corrected for the degrees of freedom that the channel estimator has
absorbed, normalized, smoothed with its neighbours and sent to the IRC
whitening unit in frequency order, one bundle per cycle.

The top level ``nce_top`` contains a T-shaped spine and four instances of the
hardened partition ``nce_part``. Partition p owns a contiguous range of
resource blocks and is fed from the grid and estimate slots 2p and 2p+1, so
it processes two elements per cycle (L = 2) and the block eight. The spine
holds the pin stations, the pass ordering, the register file, the drain
control, the reorder buffer and the smoothing and output stage.

.. list-table:: Units and memories
   :header-rows: 1
   :widths: 10 22 22 46

   * - Level
     - Unit
     - Memory
     - Organization
   * - partition
     - sequence generator
     - none
     - Gold sequence with fast-forward, DMRS and CRS initialization, port
       weights and accumulate flags
   * - partition
     - pilot buffer
     - 6 x fakeram_256x64
     - 512 words of 192 bits (3 macros wide, 2 deep), word = beat number
   * - partition
     - estimate buffer
     - 6 x fakeram_256x64
     - 512 words of 192 bits (3 macros wide, 2 deep), word = beat number
   * - partition
     - regeneration
     - none
     - sign and swap by the QPSK value, shift-add scaling by 181/256
   * - partition
     - outer-product lanes (2)
     - none
     - three-multiplier complex products, one element per cycle each
   * - partition
     - bundle store
     - 2 x fakeram7_64x256
     - 64 words of 512 bits, one bundle sum and its count per word
   * - partition
     - bias correction
     - none
     - one bundle every four cycles during a drain
   * - spine
     - base and stations
     - none
     - pin FIFOs, foot and channel stations, credit counters
   * - spine
     - reorder buffer
     - 4 x fakeram_256x128
     - 256 words of 512 bits, one corrected bundle mean per word
   * - spine
     - smoothing and output
     - none
     - three-bundle window, 16 x 20-bit output
   * - spine
     - register file
     - none
     - AXI4-Lite slave on aclk, pending copies of four contexts

Every macro is single-ported and sits behind a wrapper (``nce_sram_256x64``,
``nce_sram_64x256``, ``nce_sram_256x128``) whose read data goes straight into
a register. The partitions hold 14 macros each and the spine 4, 60 in all.

Data flow
~~~~~~~~~

A pilot symbol is processed in three passes over the partition's elements,
each pass one beat per cycle:

1. The grid pass writes the received elements into the pilot buffer.
2. The first estimate pass (port A, ``est_port`` = 0) writes the first port's
   channel estimates into the estimate buffer.
3. The second estimate pass (port B, ``est_port`` = 1) reads, for each beat,
   the stored received element and the port-A estimate at the same word. The
   sequence generator supplies the QPSK value, a weight per port and an
   accumulate flag for both lanes. Regeneration forms the residual and the
   lanes accumulate the outer product of every flagged element into the
   bundle's sum.

Data-free grid beats go to the lanes directly. After the last symbol of a
context's slot the spine starts the context's drain. Each partition reads the
context's bundles through bias correction and sends the means to the spine,
which writes them into the reorder buffer at their frequency position, then
reads them in frequency order, smooths them and sends them on the covariance
bus.

Carrier contexts
----------------

Up to four carrier contexts are configured through the register file. A
context holds the carrier size, the start of each partition's range, the
bundle size, the source (residual or data-free), D and D_last, the pilot
pattern and sequence parameters, the smoothing weights, and its bases in the
bundle store and the reorder buffer. Every index field on the grid, estimate
and covariance buses carries the context number.

Software writes a pending copy in the aclk domain and sets the context's
COMMIT bit. The clk domain keeps a staged copy of each context's pending copy
and COMMIT, one clk edge behind them. When the first beat of the context's
next slot (``first`` set) is taken at the pins, the staged copy is held, so it
keeps the values from before that edge, and COMMIT is cleared if the staged
COMMIT is set. The beat then waits at the head of the pin FIFO until the
context's previous slot no longer needs the active copy (see the forwarding
rules). Its activation loads the staged copy into the active copy in the clk
domain if the staged COMMIT is set, and releases the staged copy. Otherwise
the active copy is kept. A slot therefore does not run with a half-written
context, and writes that land at or after the take wait for a later slot. A
second slot-first beat of the context taken while the staged copy is held,
which only passes shorter than six beats can give, shares that copy and its
COMMIT. The first beat is forwarded to the partitions no earlier than four
cycles after the activation, which lets the partitions register the new
settings first. A drain and its output use a drain copy latched when the
drain starts, and a later activation does not disturb them.

A context accumulates either residuals or data-free elements, not both. A
bundle's sum is then of one kind, and N counts the elements of that kind.

Carrier split and bundles
~~~~~~~~~~~~~~~~~~~~~~~~~

Partition 0 starts at resource block 0, and partitions 1 to 3 start at
``start_rb`` values of the context. The spine derives each partition's count
``n_rb_p`` from the starts and the carrier size. Element ``k_local`` of
partition p in beat t is ``2t`` on lane 0 and ``2t + 1`` on lane 1, its
carrier index is ``12 * start_rb_p + k_local``, and it is valid iff
``k_local < 12 * n_rb_p``. A pass has ``B = 6 * max_p(n_rb_p)`` beats, and
beats beyond a partition's range are consumed and ignored there.

At 273 resource blocks the split is 68, 68, 68 and 69 resource blocks (816,
816, 816 and 828 elements). A pass then has 414 beats, and on the last six
only partition 3 has valid elements. A bundle is 1, 2 or 4 resource blocks (2 by
default). Ranges start and end on bundle boundaries except at the carrier's
upper end, where the last bundle is short when ``n_rb`` is not a multiple of
the bundle size. No bundle is shared between partitions.

A context's bundles take ``bundles_p = ceil(n_rb_p / bsize)`` words of each
partition's store from ``store_base`` and ``NB = ceil(n_rb / bsize)`` words
of the reorder buffer from ``reorder_base``. A 273-resource-block carrier
takes 35 store words in partition 3 at 2-resource-block bundles and 18 at
4. Two such carriers therefore fit the 64 words only with 4-resource-block
bundles.
The store regions of the contexts must not overlap. The reorder buffer holds
one context at a time, and reorder regions may overlap.

Passes of a symbol and their ordering
-------------------------------------

The spine keeps two buffer trackers, ``pbuf`` for the pilot buffers and
``ebuf`` for the estimate buffers. Each holds a state (FREE, FILL or FULL)
and a symbol identity X = (context, slot, symbol). ``pbuf`` has a fourth
state, RELEASE, between the last beat of a port-B pass and the return of
every estimate credit. Grid pilot beats wait while it lasts, and port-B beats
and ``est_ready`` treat it as not FULL. A beat at the head of a
bus is forwarded to all four partitions at once, only when every partition
has a credit for that bus and the rules below allow it. A beat that the rules
discard is taken from the bus and not forwarded.

.. list-table:: Forwarding rules
   :header-rows: 1
   :widths: 22 40 38

   * - Beat
     - Forwarded when
     - Otherwise
   * - grid beat of a context whose active ``n_rb`` is 0, checked after the
       activation step
     - never
     - discarded, INACTIVE error. The last beat of a pilot pass waits while
       ``pbuf`` is not FREE and makes ``pbuf`` FULL with its symbol. Other
       beats leave the trackers unchanged.
   * - est port-B beat of a context whose active ``n_rb`` is 0 (port-A beats
       are not checked)
     - never
     - waits while ``pbuf`` is not FULL, then discarded, INACTIVE error
   * - grid pilot beat of X
     - ``pbuf`` FREE, or FILL with X. ``pbuf`` becomes FILL X, and FULL X on
       the ``last`` beat.
     - waits
   * - grid data-free beat
     - at once (after the slot-first rules)
     - none
   * - est port-A beat of X
     - ``ebuf`` FREE, or FILL with X. ``ebuf`` becomes FILL X, and FULL X on
       the ``last`` beat.
     - ``ebuf`` FULL: discarded, ORDER error
   * - est port-B beat of X
     - ``ebuf`` FULL with X and ``pbuf`` FULL with X, and for beat 0 also
       every grid credit returned (every partition has written the last grid
       beat of X)
     - waits while ``pbuf`` is not FULL. Once ``pbuf`` is FULL, the beat
       is discarded with an ORDER error unless both trackers hold X.
   * - slot-first grid beat of context c
     - after the hold below ends and while ``pbuf`` holds no symbol of c (a
       pilot beat also needs ``pbuf`` FREE), activation with the copy staged
       at its take, then at least four cycles later
     - held

On the last beat of a port-B pass, forwarded or discarded, ``ebuf`` becomes
FREE and ``pbuf`` becomes RELEASE, and ``pbuf`` becomes FREE once every
estimate credit has returned (all partitions have read the pilot buffer). Freeing both trackers after a
discarded pass keeps the buses moving after an ordering fault. The price is
that the grid pass held in ``pbuf`` is dropped with the estimate pass.

The grid-credit condition applies to beat 0 of a port-B pass only. Data-free
beats forwarded during the pass wait in the partitions' grid FIFOs until the
pass ends, and a condition on every beat would wait for their credits for
ever.

A grid pass waits on the estimate bus only through ``pbuf``, and every
port-B pass frees ``pbuf``. No order of beats can therefore stop the buses for
ever. Both buses must carry the symbols of all contexts in the same order,
with the two estimate passes of a symbol adjacent. After an ordering fault
the block is back in step once both buses carry the same sequence of symbols
again. A symbol missing from one bus only can keep the two out of step, which
shows as an ORDER error on every following symbol until rst_n.

Slot boundaries and drain requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context's drain is requested when its slot's last pass has been consumed
by every partition:

* residual source: the last port-B beat of a pass with ``eos`` set has been
  forwarded and every estimate credit has returned. The request is raised no
  later than the cycle in which ``pbuf`` becomes FREE.
* data-free source: the last beat of a grid pass with ``eos`` set has been
  forwarded and every grid credit has returned.

The slot-first grid beat of context c is held from the forwarding of the last
beat of c's last pass (the last port-B pass with ``eos`` of a residual
context, the last grid pass of a data-free one) until all four partitions have
read out c's bundles (every ``sts_drain_done`` has arrived). The new slot's
first accumulation ignores the stored word and would otherwise overwrite sums
that have not been drained. While the beat is held, the grid bus stops for
every context behind it. An ``eos`` pass that is discarded for its order
starts no hold and requests no drain, and the sums of that slot are lost with
an ORDER error.

Partition datapath
------------------

Input FIFOs and lane use
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition registers its inputs and writes the grid and estimate beats
into its own 8-deep FIFOs, and it pulses ``grid_credit`` or ``est_credit``
once for every beat popped. Grid pilot beats and port-A beats only write a
buffer and are popped at once. The lanes serve port-B beats and data-free
beats. Port-B beats have priority, and a data-free beat is popped only while
no port-B pass is active in the partition (from the pop of its beat 0 to the
pop of its ``last`` beat). A drain in the partition holds both kinds of lane
beat until it ends.

Sequence generator
~~~~~~~~~~~~~~~~~~

The generator starts a symbol when grid pilot beat 0 is popped. It computes
``c_init`` from the beat's slot ``n_s`` and symbol ``l`` and fast-forwards
the Gold sequence to the partition's first sequence index, at 64 steps per
cycle. Port-B beats wait until it is ready. ::

    x1(0) = 1, x1(1..30) = 0
    x2(i) = bit i of c_init, i = 0..30
    x1(n+31) = x1(n+3) ^ x1(n)
    x2(n+31) = x2(n+3) ^ x2(n+2) ^ x2(n+1) ^ x2(n)
    c(n) = x1(n+1600) ^ x2(n+1600)

    NR   c_init = (2^17 * (14*n_s + l + 1) * (2*N_ID + 1) + 2*N_ID + n_SCID) mod 2^31
    LTE  c_init = (2^10 * (7*(n_s + 1) + l + 1) * (2*N_ID + 1) + 2*N_ID + N_CP) mod 2^31

The QPSK value of index m is ``x * sqrt(2) = (1 - 2c(2m)) + j(1 - 2c(2m+1))``.
For beat t and lane e of partition p, with ``start = start_rb_p`` and
``lp = lmask[l]``:

.. list-table:: Pilot positions and sequence index
   :header-rows: 1
   :widths: 16 34 30 20

   * - Pattern
     - Pilot element
     - Index m
     - k'
   * - NR type 1
     - ``e == (delta & 1)``
     - ``seq_offset + 6*start + t``
     - ``t & 1``
   * - NR type 2
     - ``t >= d2`` and ``(t - d2) mod 3 == 0``, both lanes, ``d2 = delta >> 1``
     - ``seq_offset + 4*start + 2*((t - d2) / 3) + e``
     - ``e``
   * - LTE CRS
     - port A iff ``u == (v0 + vshift) mod 6``, port B iff
       ``u == (v1 + vshift) mod 6``, with ``u = 2*(t mod 3) + e``,
       ``v0 = lp ? 3 : 0``, ``v1 = lp ? 0 : 3``
     - ``seq_offset + 2*start + t div 3``
     - none

In NR the weight of port X (A or B) is 0 if the port is disabled and
``(-1)^(X_wf[k'] ^ X_wt[lp])`` otherwise. In LTE the weight of port A is +1
on port-A elements when A is enabled and 0 everywhere else, and port B
likewise. The accumulate flag of a residual context is set for a valid pilot
element (NR) or a valid port-A or port-B element (LTE). The flag of a
data-free context is set for a valid element whose mask bit is 1.

The longest fast-forward that the registers allow,
``1600 + 2*(4095 + 6*511) = 15,922`` steps, takes 277 cycles from the pop of
grid beat 0, and no index takes more than 279. Port-B beats wait whenever the
fast-forward outlasts the symbol's grid pass, which only a pass of fewer than
280 beats allows.

Regeneration
~~~~~~~~~~~~

For every element and antenna of a residual context, with y the received
element, hA the port-A estimate from the estimate buffer, hB the port-B
estimate on the beat and ``a + jb`` the QPSK value times sqrt(2)::

    v_re = h_re*a - h_im*b
    v_im = h_re*b + h_im*a
    p = (v * 181) >>> 8             (each part, floor)
    r = sat12(y - wA*pA - wB*pB)    (each part, to [-2048, 2047])

A data-free context uses ``r = y``. The multiplication by 181 is a shift-add
constant multiplier, and the QPSK product is a sign change and swap.

Lanes and outer-product terms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane forms the 16 terms of one residual element per cycle, for
antennas i = 0..3::

    field i (0..3)      d_i = (re_i^2 + im_i^2) >>> 4
    field 4 + 2k        re = (re_i*re_j + im_i*im_j) >>> 4
    field 5 + 2k        im = (im_i*re_j - re_i*im_j) >>> 4
                        real and imaginary part of r_i * conj(r_j) for the
                        k-th pair (i,j) of (0,1),(0,2),(0,3),(1,2),(1,3),(2,3)

The shift is arithmetic (floor division by 16). The complex products use the
three-multiplier form, which gives the same integers. A lane has 8 squaring
and 18 general 12 x 12 multipliers, pipelined over at least two stages.

Bundle store
~~~~~~~~~~~~

Partition-local bundle j of beat t is ``(t div 6) >> log2(bsize)`` and lives
in store word ``store_base + j``. A word holds 16 sums of 28 bits (field f at
``[28f+27:28f]``) and the count N at ``[455:448]``. The remaining bits are 0.

Both lanes of a beat fall into the same bundle. The lanes keep the current
bundle's sums and count in registers and use the store only when the bundle
changes (at most once every six beats), reading the new word and writing the
old one through a write-back buffer. A sequential pass does not stall. The current bundle is written back at the end of every pass. A read
of the word that is still in the write-back buffer is served from the buffer,
because a one-bundle region is read again right after its write-back.

Each word has a valid bit in flops. The slot-first beat of a context clears
the bits of words ``[store_base, store_base + bundles_p)`` when it is popped,
and a write sets the bit of its word. A word read with its valid bit clear is
taken as all zero. No store has to be cleared, and no stale sum from an
earlier slot or another context reaches a drain.

Per beat the sums add the terms of every flagged element and N adds the
number of flagged elements. N saturates at 255, and ``sts_overflow`` pulses
on every beat in which an addition to N is clipped. The sums keep adding and
wrap at 28 bits. A bundle that collects more than 255 elements in a slot
therefore gives no meaningful mean, and the OVERFLOW error reports it.

Bias correction
~~~~~~~~~~~~~~~

During a drain the partition reads the context's words in order, one every
four cycles, and sends four ``bun_`` beats per bundle. For a word with sums
S and count N::

    Dx     = D_last for the partition's last bundle when lastshort is set,
             D otherwise
    k      = N - Dx (residual) or N (data-free)
    usable = (N >= 1) and (k >= 1)
    R(k)   = floor((2^17 + k) / (2k))        (65536/k rounded half up, R(1) = 65536)
    mean_f = sat20((S_f * R(k)) >>> 16)     (to [-2^19, 2^19 - 1])

The result is the corrected mean ``S/(N - D)`` of a residual bundle and
``S/N`` of a data-free one. Every bundle leaves the partition on one scale
whatever its count, which smoothing needs. D_last serves the carrier's short last bundle, whose
estimator absorbs a different number of degrees of freedom, in both the
correction and the usability check. A bundle with ``N <= Dx`` (or N = 0), or
whose valid bit is clear, is unusable and sends every mean field as 0 with
usable 0.

Spine
-----

Stations and credit flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each south input bus enters a 2-entry FIFO at the pins. Its ready output is
registered and ANDed with the inverse of the synchronized clk reset. From the
head of that FIFO the beat is forwarded through plain station registers:

.. list-table:: Register chain from the pins
   :header-rows: 1
   :widths: 12 44 44

   * - Register
     - P0 (south-west), P1 (south-east)
     - P2 (north-west), P3 (north-east)
   * - 1
     - pin FIFO in the base
     - pin FIFO in the base
   * - 2
     - foot station
     - foot station
   * - 3
     - partition input register
     - channel station
   * - 4
     -
     - partition input register

Credits return through the matching stations. The spine holds a counter of
eight credits per partition and bus and forwards a beat only when every
partition's counter for that bus is non-zero. The counters take a returned
credit and a new beat in the same cycle.

.. list-table:: Credit round trip to a north partition
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - beat at the head of the pin FIFO, counter decremented
   * - 1
     - foot station
   * - 2
     - channel station
   * - 3
     - partition input register
   * - 4
     - partition input FIFO, popped at the end of the cycle
   * - 5
     - credit pulse in the partition's output register
   * - 6
     - channel station
   * - 7
     - foot station, counter incremented at the end of the cycle
   * - 8
     - the returned credit is used again

A credit is back eight cycles after it was spent. Eight credits cover every
beat in flight, and the spine sends one beat per cycle to the north pair. The south pair has two cycles to spare. The round trip must not exceed
eight cycles, and a partition pops a beat in the cycle after it reaches the
FIFO whenever the unit behind the FIFO can take it. The 8-deep partition FIFO
holds every beat that the credits allow.

Drain
~~~~~

Requests are raised as described in the pass ordering. One drain runs at a
time, and a drain starts only when the reorder buffer is free, which is when
the smoothing of the previous output's last bundle is complete. At the start
the spine latches a drain copy of the context (D, D_last, source, bundle size,
NB, reorder base, smoothing weights, and each partition's store base, count
and reorder address) and pulses ``cfg_drain_valid`` to every partition with
the fields held stable. ``cfg_drain_lastshort`` is set for the partition that
holds the carrier's last bundle when ``n_rb mod bsize != 0``. A partition with
a count of 0 reports done at once.

The read-out is complete when all four ``sts_drain_done`` pulses have
arrived. Held slot-first beats may then go. The output phase starts when
every reorder write has landed. At 273 resource blocks and 2-resource-block
bundles the read-out takes about 140 cycles (35 bundles at four cycles) and
the output 137 cycles, a small part of any slot (a 0.5 ms slot is 675,000
cycles).

Reorder buffer
~~~~~~~~~~~~~~

``bun_`` beats pass one station to the reorder unit. Each partition has a
pair of holding words, one that collects the four beats of a bundle and one
that waits for the writer. A round-robin writer stores one word per cycle.
The four partitions finish their bundles in the same cycle, and a single
holding word would be overwritten by the next bundle's first beat before the
writer reached it. The reorder address is ``reorder_base`` plus the global
bundle ``start_rb_p / bsize + j``. The word holds the 16 means at
``[319:0]`` (field f at ``[319-20f -: 20]``) and usable at bit 320. Each of
the four macros keeps one ``bun_`` beat, fields ``4q`` to ``4q+3`` in its bits
``[79:0]``, and the first macro also keeps the usable bit at bit 80.

Smoothing and output
~~~~~~~~~~~~~~~~~~~~

The output stage reads bundles b = 0..NB-1 of the drained context in order
and keeps a window of three. With ``m_b`` the word of bundle b and ``u_b`` its
usable bit::

    if u_b = 0:  out = 0, usable = 0
    L   = m_(b-1) if b > 0 and u_(b-1), else m_b
    Rt  = m_(b+1) if b < NB-1 and u_(b+1), else m_b
    out_f = sat20(m_b,f + ((w_side * (L_f + Rt_f - 2*m_b,f)) >>> 8))

This is the window ``(w_self * m_b + w_side * (L + Rt)) / 256`` with
``w_self = 256 - 2*w_side``, so only ``w_side`` is a register field and only
one product per field is needed. A neighbour that is missing at a carrier
edge or unusable is replaced by the bundle itself, so the weights still add
up to 256 and the window renormalizes without a divider.
Smoothing crosses partition boundaries because it runs on the reorder
buffer. The stage sends one bundle per cycle on ``cov_`` under ``cov_ready``,
through a two-entry output stage at the south edge with ``cov_data``
registered. The output stage's ready toward the column is a register, so
``cov_ready`` only reaches logic at the pins.

Numeric formats
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Range and reason
   * - received element y, estimates hA, hB (each part)
     - s12
     - input format
   * - rotated estimate v (each part)
     - s14
     - [-4096, 4096]
   * - scaled pilot p (each part)
     - s13
     - [-2896, 2896] after the 181/256 scaling
   * - port weight
     - -1, 0, +1
     - per element and port
   * - residual r (each part)
     - s12
     - saturated to [-2048, 2047]
   * - diagonal term d_i
     - s21
     - [0, 524288]
   * - off-diagonal term
     - s21
     - [-524160, 524288]
   * - bundle sum S_f
     - s28
     - 255 full-scale terms fit (255 x 2^19 = 133,693,440 < 2^27)
   * - count N
     - u8
     - saturates at 255
   * - D, D_last
     - u8
     - register fields
   * - k = N - Dx
     - s9
     - [-255, 255]
   * - R(k)
     - u17
     - [257, 65536] for k = 1..255
   * - product S_f x R(k)
     - s45
     - before the shift by 16
   * - bundle mean, reorder field, output field
     - s20
     - saturated to [-2^19, 2^19 - 1]
   * - w_side
     - u8
     - at most 128; the bundle's own weight is ``256 - 2*w_side``
   * - smoothing sum
     - s30
     - before the shift by 8
   * - Gold registers x1, x2, c_init
     - 31 bits
     - sequence index m below 2^13

The covariance fields carry 1/16 of the products in squared input units, and
so do the bundle means.

Sizing
------

L is 2 as planned, which meets the throughput goal of one 414-beat pass in at
most 416 cycles. The estimate is 66,000 cells per partition and 30,000 in
the spine, about 295,000 in the block as placed. The first synthesis count
confirms L = 2 if each level fits the sign-off flow (about 110,000 cells per
level) and stays near these estimates. Otherwise L is set to 1 and the goal
becomes 830 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Source
     - Partition cells
     - Spine cells
     - Decision on L
   * - plan estimate
     - 66,000
     - 30,000
     - L = 2
   * - sign-off ceiling (twice the estimate)
     - 132,000
     - 60,000
     -
   * - first synthesis, every module kept
     - 72,694
     - 57,316
     - L = 2

The partition comes within 10% of its estimate and well inside the fit of
one level, and L = 1 would take it about 24% under the estimate at half the
throughput, so L stays at 2. The spine is larger than its estimate, mostly
because smoothing takes 16 products a cycle and keeps a seven-bundle output
buffer, and stays inside its ceiling.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - Registers
   * - clk
     - 741 ps
     - datapath, partitions, spine
   * - aclk
     - 1,482 ps
     - AXI4-Lite slave and register file

aclk is divided from clk outside the block, and its rising edges coincide with
every second rising edge of clk at the ports. The two clocks are timed
together and their trees are built to the same insertion delay. Register
accesses cross between them as ordinary timed paths and no clock is
asynchronous. The clk domain does not know which of its edges is aligned with
aclk, so every signal between the domains is a level or an event. A level
(a pending setting, COMMIT, a status field, the unusable count) is sampled
directly. An event (a COMMIT taken, an error) crosses from clk to aclk as a
toggle: the sender flips a register once per event and the receiver keeps a
copy and sees an event where the two differ. No event crosses from aclk to
clk.

The trees are built for the registers alone. Every macro's clock pin, SRAM
or partition, is then fed from the register tree by a buffer of its own at
the driver of the nearest early enough net, with delay buffers in front of it
until the pin leads the mean register arrival by its lead. An SRAM leads by
about 40 ps, and a partition by the mean clock arrival at its own registers
with its clock pin driven as the top drives it (about 296 ps at SS), so that
the partitions' registers meet the top's in both orientations. The register
file's aclk tree is short, so buffers between the aclk port and its tree bring
its mean arrival to that of clk.

A reset of one domain alone must not create an event. While either domain is
in reset, and for two clk cycles after the sending domain leaves reset, the
receiver loads its copy from the incoming toggle and raises no event. The
module ``nce_cdc_event`` implements this.

rst_n resets the clk domain and aresetn the aclk domain. Each is active low
and asserted asynchronously. ``nce_reset_sync`` asserts its output at once
and releases it two edges of its clock after the reset input rises. Its flops
are the only ones with an asynchronous clear and stay off the scan chains.
Every other register has a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. The partitions take a registered copy of the
synchronized clk reset and register it once more. Every valid and ready
output is the AND of its register and the inverse of its domain's
synchronized reset, so no port takes or offers a transfer while the logic
behind it is in reset. Every clock gate (``nce_clock_gate``, ICG cells with
the test enable on ``scan_en``) gates a unit while it is idle and is held
open while its domain is in reset to let the reset reach gated registers.

The modes are ``func`` and ``shift``. In shift both clocks run at 10 ns and
``scan_en`` is 1. Scan is full at both levels, and every chain keeps to one
clock domain. The tester changes ``scan_en`` only while both clocks are held
low, and holds them for two periods before and after every change. The func
constraints therefore give the paths from ``scan_en`` two cycles, and the scan
shift simulation asserts this protocol around a capture pulse. The two cycles
on the top's ``scan_in`` and ``scan_out`` rest on the equivalence proof, which
holds ``scan_en`` at 0 and so shows that ``scan_in`` reaches no functional
register, and on the RTL tying ``scan_out`` low, which leaves shift as its
only use.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Domain
     - Owner
   * - 4p to 4p+3
     - clk
     - partition p (its ``scan_in[3:0]`` and ``scan_out[3:0]``)
   * - 16 to 18
     - clk
     - spine
   * - 19
     - aclk
     - spine register file

The RTL ties ``scan_out`` low, and the chains are stitched after synthesis.

Floorplan
---------

The die is a rectangle. The spine is T-shaped. Its base is a strip along the
whole south edge, and its column runs north between the two partition
columns to the north edge. P0 sits south-west and P2 north-west, both
mirrored (MY). P1 sits south-east and P3 north-east, both R0. Every
partition's pins are on its spine-facing edge, inputs toward the partition's
south end and outputs toward its north end. The channel between the two
partitions of a column is at most 12 um wide.

The base holds the pin FIFO registers beside the south pins, which keeps the
330 ps and 370 ps input budgets local and gives room to untangle the
interleaved pin order. The foot station stands at the foot of the column and
feeds the south pair. The channel station stands in the column at the height
of the channel and feeds the north pair. The reorder buffer and smoothing sit
in the upper half of the column, the covariances return south beside the
north-bound bits with stations where the distance needs them, and the
register file sits at the north end under the AXI pins.

Inside a partition the macros block M1 to M4, so only M5 crosses them and no
horizontal wire can. The pilot buffer and the estimate buffer each stand as a
row of three back-to-back macro pairs along one of the two sides
perpendicular to the pin edge. The pins of neighbouring pairs face a shared
channel, and each row is set back from the pin edge by a band in which the
pin wires turn. The lanes and regeneration fill the middle band between the
rows. The bundle store stands at the far end of the middle band with its pins
facing the lanes, and bias correction sits between the store and the output
pins. The lower store macro is mirrored about x, so that the two read ports,
each 256 pins on consecutive M4 tracks, meet at the middle of the band and the
corners beside the buffer rows face only the address and control pins. Rows
end 10 um short of the store, which leaves free M3 and M5 tracks for the data
pins to turn on. The outline is sized from these channels and bands at the
trial floorplan.

At the top, every south pin's spare and head registers and the multiplexer
between them are placed in the base at the pin's own position, so that the
input budgets are spent on the short path from the pin and the path to the
column takes a whole cycle.

Signal routing uses M1 to M5 in the partitions and M2 to M7 at the top, which
crosses the partitions on M6 and M7. The top's router leaves M1 to the cells,
because its M1 patches on cell pins crossed the cells' own V0 contacts, which
the kit's rules forbid (V0.M1.AUX.3). The top's power grid is on M8 and M9. A
partition's grid ends in M5 straps, which are its supply pins, and the top's
M8 straps cross each partition at most 20 um apart and land on them through
M6 and M7. An M6 pad may be at most 0.64 um wide across its direction, so
each landing is two via stacks 0.8 um apart along the 1.6 um M8 strap, each
with eight rows of cuts on 0.6 um pads, which gives 16 cuts a level where one
full-width array would give 20. The M8 pitch is one eighteenth of the partition's height (10.68 um),
and each VSS and VDD pair is centred on the lower edge of the south
partitions, so that pairs cross every partition strap at both of its ends and
in its middle. The north partitions stand one partition height and a 10.8 um
channel higher, which moves their landings by only 0.12 um. The top's drop
analysis takes a partition's current at the middle and the ends of its M5
straps, the centres of the pin shapes in its abstract, and a landing there
keeps that current off the thin M5 straps. The M9 straps run at an 8 um pitch.
The top's core stops two rows short of the die at the south and north edges,
because a rail on the die edge gets no vias to the straps.

The static IR-drop limit of 3% per rail is shared as 1% in a partition and 2%
at the top, because the drops add and the top carries all four partitions'
current over the upper layers. The partition's IR run is fed only at the
landing points of the top's straps, and the top's run is fed at flip-chip
bumps at most 50 um apart per rail. SRAM power is taken as 3 mW per
fakeram_256x64 or fakeram7_64x256 and 5 mW per fakeram_256x128, 42 mW per
partition and 188 mW in the block. The kit's SRAM views already charge clock
energy, so power and IR runs read copies of the views without internal power,
made at build time, and add these figures alone. Every power and IR figure is
an estimate.

A landing point is the centre of a crossing between a top M8 strap and a
partition M5 strap of the same net, where the two via stacks stand in the
top's grid, 0.4 um on either side of the point. The M8 straps cross the south and north pairs at slightly different
heights, so each rail takes the points of the instance with the fewest
landings or, at equal counts, with the strap point farthest from a landing
(VDD as in P2, VSS as in P0, 612 points each). The bumps stand on a 25 um grid over the die with
VDD and VSS alternating, which places each rail's bumps 50 um apart along rows
and columns. Each bump has a 16 um square pad and is modelled as points every
4 um along the M9 straps of its net under the pad. On the routed partition of
commit ``572a9ef`` at 64.8 mW, sign-off's IR check alone gave 0.87% on VDD and
0.99% on VSS when fed at the landing points, against 0.58% and 0.68% when fed
over every M5 strap. The whole sign-off run of commit ``e7d6818`` gave 0.91%
(6.4 mV) on the worse rail at 65.0 mW.

Latency from the pins
---------------------

The requirement allows at most four cycles from the south-edge input pins to
the farthest partition's input register. The path to P2 and P3 has four
registers (pin FIFO, foot station, channel station, partition input
register). A beat captured by the pin FIFO on one clk edge is in the
partition's input register three edges later, four cycles with the pin
register counted. The south pair is one register shorter. Every hop is under 220 um: a pin register to
the foot station at most half the die width, the foot station to the channel
station about 190 um, and a station to the partition pins a few tens of
microns.

Main sizes and margins
----------------------

The first estimates below are replaced by the trial floorplan and the first
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Size
     - Value
     - Derivation
   * - pilot and estimate buffer depth
     - 414 of 512 words
     - ``6 * 69`` beats at 273 resource blocks
   * - bundle store use
     - 35 of 64 words
     - ``ceil(69 / 2)`` in partition 3
   * - reorder buffer use
     - 137 of 256 words
     - ``ceil(273 / 2)``
   * - reorder word
     - 321 of 512 bits
     - 16 x 20 bits and the usable bit, 81 bits in the first macro and 80 in
       each of the others
   * - partition macros
     - 11,540 um2
     - 12 x 16.72 x 42.0 um and 2 x 33.25 x 46.8 um
   * - partition outline
     - about 185 um square, 185.6 x 192.2 um as built
     - (11,540 + 9,500 um2 of cells) / 0.62; as built, the two buffer rows
       and the store stack set the height and 62% sets the width
   * - partition middle band
     - about 101 um tall
     - 185 um less two 42 um buffer rows, holds the 93.6 um bundle store
       stack
   * - buffer row length
     - 100.3 um of macros
     - 6 x 16.72 um, plus the shared channels and the pin band
   * - die
     - about 430 x 410 um, 428.7 x 415.8 um as built
     - two 185 um partitions and a 50 um column across, a 20 um base, two
       partitions and a 12 um channel up, plus the core margin
   * - top pins
     - 1,936 south, 157 north
     - grid 805, estimates 797 and covariance 334 in the south, AXI 112,
       clocks and resets 4 and scan 41 in the north
   * - south pin sites
     - 2,239 on M5, 1,679 on M7
     - one pin every fourth track over 430 um, 49% used
   * - partition pins
     - 823 inputs, 101 outputs
     - grid 222, estimates 220, configuration 374, clock, reset and scan 11
   * - partition pin sites
     - 1,284 on M4
     - one pin every third track over 185 um, 72% used
   * - column lower half
     - about 1,350 vertical wires
     - north pair's 828 bits, south pair's 184 bundle bits going north,
       333 covariance bits going south, credits. 50 um holds 1,041 M5 and
       781 M7 tracks, and static wires can cross the partitions on M7.
   * - SRAM read path
     - about 229 ps of 741 ps
     - 218 ps clock to output (typical view) with the 5% derate, leaving
       about 470 ps after uncertainty and setup for the wire to the register
   * - credit round trip
     - 8 of 8 cycles (north), 6 of 8 (south)
     - see the credit round trip table
   * - IR drop
     - 6.3 mV partition, 12.6 mV top
     - 1% and 2% of 0.63 V

The SRAM views are typical only (218 ps clock to output, 50 ps setup and
hold), so every timing figure on an SRAM path is an estimate. Each SRAM
clock pin takes its own buffer from the register tree, tapped so that the
macro is clocked ahead of the registers that drive its inputs. The input data
then stays stable past the macro's edge by the lead plus the register's clock
to output, which covers the 50 ps hold without hold buffers on about 1,400
macro inputs per partition. A later macro clock would make that hold worse.
The lead is taken from the setup of the input paths and given to the read
paths.

RTL freeze
----------

The RTL is frozen at commit ``10ae977``, the last RTL change, which opens the
base FIFO banks whenever they are free so that no input port reaches a clock
gate. The outlines below are those of the first full pass of both levels
(commit ``e7d6818``), except the top's core, which commit ``a257d3a`` moved two
rows inside the unchanged die because rails on the die edge got no vias. From
here an RTL change needs a reason from a report, a review finding or a failing
test, and its commit names that reason.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1
   :widths: 16 22 22 40

   * - Level
     - Die (um)
     - Core (um)
     - Utilization (cells, taps and macros over the core)
   * - ``nce_part``
     - 185.60 x 192.24
     - 183.44 x 190.08, 1.08 um inside the die
     - 61.8% at the floorplan, 64.7% routed
   * - ``nce_top``
     - 428.65 x 415.80
     - 428.65 x 414.72, two rows inside the die at the south and north
       edges
     - 89.4% placed and 90.1% routed, the four partitions counted as
       macros; the base is 19.5 um tall, the column 57.44 um wide and the
       channel between the partitions of a column 10.8 um

Port budgets
------------

The top's port budgets follow from the requirements.

.. list-table:: Top level, func mode
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``grid_*``
     - 330 ps
     - 300 ps (``grid_ready``)
     - clk
   * - ``est_*``
     - 370 ps
     - 300 ps (``est_ready``)
     - clk
   * - ``cov_*``
     - 370 ps (``cov_ready``)
     - 300 ps
     - clk
   * - ``axi_*``
     - 810 ps
     - 810 ps
     - aclk
   * - resets and scan ports
     - half the period
     - half the period
     -

The partition's port budgets are derived here, and the partition's
constraints follow them. Every partition port is registered on both sides of
the boundary. A boundary path runs from one register to the next through
the top's wire and the partition's wire. The top's share is the longer,
because it reaches from a station in the column to the partition's pins,
while the partition's port registers stand in the pin band. The budget is
therefore 60% of the period (445 ps) outside the partition for inputs and
445 ps outside for outputs.

.. list-table:: Partition, func mode (741 ps)
   :header-rows: 1
   :widths: 34 33 33

   * - Share
     - Input path
     - Output path
   * - outside the partition (budget)
     - 445 ps: station clock to output about 50 ps and the top's wire
     - 445 ps: the top's wire and station setup about 20 ps
   * - uncertainty
     - 22 ps
     - 22 ps
   * - register inside
     - setup about 20 ps
     - clock to output about 50 ps
   * - left for the wire inside
     - 254 ps
     - 224 ps

In shift mode every port of both levels is budgeted at 2 ns of the 10 ns
period.
