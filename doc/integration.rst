Sweetgum-NCE integration notes
==============================

Sweetgum-NCE is delivered as one hard block, ``nce_top``, built in ASAP7 for
1.35 GHz. It contains four instances of the hardened partition ``nce_part``
and 60 SRAM macros. The chip places it as a macro, feeds VDD and VSS from
flip-chip bumps onto its M9 straps, routes the clocks, resets, buses and scan
ports to its pins and closes timing against the views listed below.

Views
-----

``make handoff`` builds every view and copies it into build/handoff with a
list of checksums. It runs flat timing again whenever a flat timing report
is missing or older than either level's ECO database, so every view comes
from the same build. ``make signoff`` ends with this step.
The figures in these notes (budgets, clock arrivals, drops and power) come
from the release run of release 1.0, commit dc75b39, the build whose views
``make signoff`` collected (run record "Release 1.0"). That build is byte for
byte the one of commit 2d00c8f. The flow has changed since: the table below
and the sections on port budgets and test describe the views that ``make
handoff`` now writes, whose SDC files are resolved and whose SPEF files come
from the same extraction as sign-off's, while release 1.0's hand-off holds the
constraints as the flow reads them and the flow's former extraction. The
spine's RTL has changed as well (run record "Spine repairs and the final SLVT
share"), so the top's netlist, layout and timing views of a current build
differ from release 1.0's, while the block's outline, pins and ports do not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``nce_top.gds``
     - assembled layout of the top and the four partitions, with the SRAM
       macros as empty cells (see SRAM layouts below)
   * - ``nce_top.lef``
     - abstract of the block, 428.652 x 415.800 um, with the signal pins on M5
       at the south and north edges, VDD and VSS on the M9 straps, and the
       whole outline obstructed on M1 to M9. ``clk`` and ``aclk`` are signal
       pins here (USE SIGNAL), and clock pins in the Liberty models.
   * - ``nce_top.ss.lib``, ``nce_top.tt.lib``, ``nce_top.ff.lib``
     - timing models of the block, written one corner a session from the
       extracted layout and the func constraints, without port drivers. They
       hold the port arcs, minimum period and pulse width, and the insertion
       delay of each clock pin, but no timing exception.
   * - ``nce_part.lef``
     - abstract of the partition, 185.598 x 192.240 um, with the signal pins
       on M4 along its west edge, VDD and VSS on 34 M5 straps each, and the
       outline obstructed on M1 to M5
   * - ``nce_part.ss.lib``, ``nce_part.tt.lib``, ``nce_part.ff.lib``
     - timing models of the partition, written in the same way. The top's
       own timing reads them for the four instances.
   * - ``nce_top.v``, ``nce_part.v``
     - routed netlists of the ECO stage without taps and fill, with the scan
       chains stitched. The top instantiates ``nce_part`` as ``u_part0`` to
       ``u_part3``.
   * - ``nce_top.ss.spef``, ``nce_top.ff.spef``, ``nce_part.ss.spef``,
       ``nce_part.ff.spef``
     - extracted parasitics of each level, by the same extraction as sign-off's.
       The kit has one set of RC rules, so the SS and FF files are the same.
       The partition's file serves every instance.
   * - ``nce_top.MODE.CORNER.sdc``, ``nce_part.MODE.CORNER.sdc``
     - constraints of each level in the functional and scan shift modes
       (``func``, ``shift``) at SS, TT and FF (``ss``, ``tt``, ``ff``), with
       every clock reference resolved on the routed layout
   * - ``nce_part.budgets.ss.csv``, ``nce_part.budgets.ff.csv``
     - budget table of every partition port group at SS and FF, timed on the
       routed partition against its func constraints
   * - ``nce_top.flat.func.ss.rpt``, ``nce_top.flat.func.ff.rpt``,
       ``nce_top.flat.shift.ss.rpt``, ``nce_top.flat.shift.ff.rpt``
     - flat timing of both levels from the routed netlists and SPEF, setup
       and hold at SS and hold at FF. Each report holds the five worst paths
       of every path group, the slack by path group, the clock arrival at the
       register clock pins of the top and of each partition, and the clock
       latency and skew.
   * - ``nce_top.flat.*.summary.txt``
     - the one-line result of each flat timing report
   * - ``SHA256SUMS``
     - SHA-256 checksum of every other file in the hand-off

The SRAM macros are the kit's ``fakeram_256x64`` (twelve per partition, 48 in
all), ``fakeram7_64x256`` (two per partition, 8 in all) and
``fakeram_256x128`` (4, in the spine). Their LEF and Liberty views come from
the kit and are not part of the hand-off. Every SRAM Liberty view in the kit
is typical only, so the constraints give the macros twice the usual
on-chip variation derate and every timing figure on an SRAM path is an
estimate.

Port budgets in the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off's SDC files are resolved: one file for each level, mode and
corner (``nce_top.func.ss.sdc`` and so on), which sources nothing and reads in
any SDC timer. Each port budget counts from the clock edge as it arrives at the
level's registers, given as ``-clock CLOCK -reference_pin PIN``. PIN is the
register clock pin nearest the mean clock arrival over the level's own
registers at that corner, each taken midway between its early and late
arrival, with macros and clock gates left out.

The project's constraints (``constraints/``) take the same reference from
``at_mean_arrival``, the sign-off tool's clock-arrival helper, which they
source, and which resolves the pin once the session has set
``::clock_tree_built`` to 1 and read the parasitics. ``make handoff`` writes
the resolved files from them (``flow/resolve_sdc.tcl``). OpenROAD reads the
routed DEF and the SPEF of the level, resolves each reference with that helper
at one corner a session, as sign-off does, and writes the constraints with the
pin in place of the helper's call. Each file names its source and corner in its
first lines. The SPEF is the flow's extraction, which runs OpenROAD's
extractor on the routed DEF with the platform's via resistances exactly as
sign-off does, and gave the same file as sign-off's. On the routed top of
release 1.0 the pins resolved this way were those of sign-off's effective
constraints at SS and FF. The table gives the pins and arrivals of sign-off's
run on release 1.0.

.. list-table:: Resolved clock references at sign-off
   :header-rows: 1
   :widths: 12 8 8 14 58

   * - Level
     - Corner
     - Clock
     - Mean arrival
     - Reference pin
   * - ``nce_part``
     - SS
     - clk
     - 307.5 ps
     - ``u_est_fifo.in_data_q[185]$_DFF_P_/CLK``
   * - ``nce_part``
     - TT
     - clk
     - 232.9 ps
     - ``u_bias.issued_raddr[1]$_DFFE_PP_/CLK``
   * - ``nce_part``
     - FF
     - clk
     - 191.0 ps
     - ``g_lane[1].u_lane.terms[15]$_DFF_P_/CLK``
   * - ``nce_top``
     - SS
     - clk
     - 433.9 ps
     - ``u_smooth.window_cur[141]$_DFF_P_/CLK``
   * - ``nce_top``
     - SS
     - aclk
     - 425.0 ps
     - ``u_regfile.pending_cfg3[5]$_DFFE_PP_/CLK``
   * - ``nce_top``
     - TT
     - clk
     - 339.4 ps
     - ``u_grid_fifo.spare_data[423]$_DFF_P_/CLK``
   * - ``nce_top``
     - TT
     - aclk
     - 319.4 ps
     - ``u_regfile.pending_cfg5[76]$_DFFE_PP_/CLK``
   * - ``nce_top``
     - FF
     - clk
     - 286.6 ps
     - ``u_grid_fifo.out_data[536]$_DFF_P_/CLK``
   * - ``nce_top``
     - FF
     - aclk
     - 258.3 ps
     - ``u_regfile.pending_cfg2[18]$_DFFE_PP_/CLK``

.. list-table:: Budget table columns
   :header-rows: 1
   :widths: 34 66

   * - Column
     - Meaning
   * - ``group``, ``direction``, ``width``, ``clock``
     - port name without its bit index, its direction, number of bits and
       clock
   * - ``reference_arrival_ps``
     - clock arrival at the reference pin, which the budgets count from
   * - ``budget_max_ps``, ``budget_min_ps``
     - input or output delay of the func constraints
   * - ``driver``, ``load_ff``
     - driving cell of an input, load on an output
   * - ``setup_slack_ps``, ``hold_slack_ps``
     - worst slack over the group's paths
   * - ``setup_port_time_ps``, ``hold_port_time_ps``
     - on that worst path, the data arrival at an input port (reference
       arrival, budget and driver delay) or the required time at an output
       port

A group without a timed path has empty slack columns. This is the case for
``cfg_drain_ctx``, which the partition does not read.

SRAM layouts
~~~~~~~~~~~~

The kit has no layout of the SRAM macros. ``nce_top.gds`` holds empty cells
named ``fakeram_256x64``, ``fakeram7_64x256`` and ``fakeram_256x128`` where
the macros are placed, and the chip must merge layouts of these names before
its DRC and LVS. The block's own DRC and LVS took the macros as black boxes
at their LEF pins.

Outline and pins
----------------

The die is 428.652 um wide and 415.800 um tall, with its origin at the lower
left corner. Every signal pin is an M5 shape 0.024 um wide and 0.084 um deep at
the die edge. The three buses are on the south edge across the whole base,
spread from 2 um inside each corner at a pitch of 0.192 or 0.240 um. The
scan ports, the clocks, the resets and the AXI4-Lite port are on the north
edge within the spine's column, which runs between the two north partitions
from x = 185.598 um to 243.054 um, at a pitch of 0.336 or 0.384 um.

On each edge the groups follow each other from west to east in the order of
the table. Every bus is placed most significant bit first, so bit 0 is the
east end of its group. The interface specification fixes no pin order, and
the LEF is the reference.

.. list-table:: Pin groups from west to east
   :header-rows: 1
   :widths: 10 48 10 16 16

   * - Edge
     - Ports
     - Pins
     - First x (um)
     - Last x (um)
   * - south
     - ``grid_valid``, ``grid_ready``
     - 2
     - 2.124
     - 2.316
   * - south
     - ``grid_index[25:0]``
     - 26
     - 2.556
     - 8.028
   * - south
     - ``grid_type[8:0]``
     - 9
     - 8.268
     - 9.996
   * - south
     - ``grid_data[767:0]``
     - 768
     - 10.236
     - 178.476
   * - south
     - ``est_valid``, ``est_ready``, ``est_port``
     - 3
     - 178.668
     - 179.100
   * - south
     - ``est_index[25:0]``
     - 26
     - 179.340
     - 184.812
   * - south
     - ``est_data[767:0]``
     - 768
     - 185.052
     - 353.292
   * - south
     - ``cov_valid``, ``cov_ready``
     - 2
     - 353.484
     - 353.724
   * - south
     - ``cov_index[11:0]``
     - 12
     - 353.916
     - 356.364
   * - south
     - ``cov_data[319:0]``
     - 320
     - 356.556
     - 426.540
   * - north
     - ``scan_in[19:0]``
     - 20
     - 187.788
     - 194.220
   * - north
     - ``scan_en``
     - 1
     - 194.556
     - 194.556
   * - north
     - ``scan_out[19:0]``
     - 20
     - 194.940
     - 201.372
   * - north
     - ``rst_n``, ``clk``, ``aclk``, ``aresetn``
     - 4
     - 201.708
     - 202.764
   * - north
     - ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_awready``,
       ``axi_awvalid``
     - 17
     - 203.100
     - 208.524
   * - north
     - ``axi_wdata[31:0]``, ``axi_wready``, ``axi_wstrb[3:0]``,
       ``axi_wvalid``
     - 38
     - 208.860
     - 221.484
   * - north
     - ``axi_bready``, ``axi_bresp[1:0]``, ``axi_bvalid``
     - 4
     - 221.820
     - 222.828
   * - north
     - ``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_arready``,
       ``axi_arvalid``
     - 17
     - 223.164
     - 228.636
   * - north
     - ``axi_rdata[31:0]``, ``axi_rready``, ``axi_rresp[1:0]``,
       ``axi_rvalid``
     - 36
     - 228.972
     - 240.876

The partition's abstract has all of its signal pins on M4 along its west edge,
from y = 2.124 um to 190.140 um. The inputs come first from the south end
(grid, estimate, drain and context settings, ``rst_n``, ``scan_en``,
``scan_in``), then ``clk``, then the outputs toward the north end (credits,
status, bundle bus, ``scan_out``), every bus most significant bit first. In
the top, ``u_part0`` (south-west) and ``u_part2`` (north-west) are mirrored
about the y axis so that their pins face the column, and ``u_part1`` and
``u_part3`` stand unrotated.

Signal routing uses M2 to M7 at the top, crossing the partitions on M6 and
M7, and M2 to M5 inside the partitions. The top's power grid is on M8 and M9.
The chip must not place or route anything over the block on M1 to M9.

Supply
------

VDD and VSS are the only supplies. The chip connects them on M9, where each
rail has 53 vertical straps 1.6 um wide over the full height of the die, on an
8 um pitch per rail. The VSS straps are centred at x = 4.0 + 8k um and the VDD
straps at x = 6.6 + 8k um (k = 0 to 52). The abstract also lists the ends of
the M1 and M2 rails and of the M8 straps at the die edge as VDD and VSS pin
shapes. The drop analysis feeds the block on M9 only.

The top's drop analysis assumes flip-chip bumps on a 25 um grid over the
whole die, with VDD and VSS alternating, so that each rail has a bump every
50 um along rows and columns. The grid has 17 columns and 16 rows. Its first
bump is a VDD bump centred at (14.326, 20.400) um, and a bump is VDD where its
column and row numbers add up to an even number. Each bump has a 16 um square
pad and feeds the M9 straps of its net under the pad at points 4 um apart,
1,088 points per rail. The drop figures below hold for this pattern, and
any other pattern must be analysed again.

The requirement allows a static drop of 3% per rail. The design
specification's floorplan section shares it as 1% inside a partition and 2%
at the top, because the drops add and the top carries all four partitions'
current over the upper layers. The partition's analysis is fed at the 612
landing points per rail of the top's M8 straps on its M5 straps, and the
top's at the bumps, each from ideal sources. The whole 3% is therefore spent
from the bumps to the cells, and any drop ahead of the bumps comes on top of
it.

.. list-table:: Static drop at sign-off
   :header-rows: 1
   :widths: 16 24 30 30

   * - Level
     - Limit
     - VDD
     - VSS
   * - ``nce_part``
     - 1% (6.3 mV)
     - 5.13 mV (0.73%)
     - 4.80 mV (0.69%)
   * - ``nce_top``
     - 2% (12.6 mV)
     - 10.1 mV (1.45%)
     - 10.9 mV (1.56%)

The design specification gives the limits in mV as shares of the SS supply
of 0.63 V, while sign-off states its percentages of 0.70 V. The results meet
both. The top's analysis draws 301.3 mW at TT with each partition at 65.3 mW,
which is an estimate because the SRAM views are typical only.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Port
     - func period
     - shift period
     - Waveform at the pin
   * - ``clk``
     - 741 ps
     - 10 ns
     - rises at 0, falls at half the period
   * - ``aclk``
     - 1,482 ps
     - 10 ns
     - rises at 0, falls at half the period

aclk is divided from clk outside the block. The constraints create both
clocks at their pins from the same zero edge and without latency, so the
rising edges of aclk must coincide at the pins with every second rising edge
of clk. The block does not depend on which clk edge of a pair is the aligned
one. In shift mode the two clocks run in step. The registers use rising
edges only, and the Liberty models give the minimum pulse width of each clock
pin.

Paths between the two clocks are timed in the block's own constraints like
any other path, with the 22 ps setup and 8 ps hold uncertainty that both
clocks carry in both modes. The Liberty models have no arc between the two
clocks, so the chip's timing cannot see these paths, and the chip must keep
the two clocks aligned at the pins. In the top's sign-off (func mode) the
smallest hold slack from an aclk register to a clk register is 18.1 ps at FF,
and from a clk register to an aclk register 42.3 ps at FF, while every setup
slack between the two clocks exceeds 200 ps. The rising edge of aclk at its
pin may therefore lead the aligned edge of clk by at most 18 ps, and trail it
by at most 42 ps.

Inside the block the two trees were balanced at SS. At sign-off the mean
arrival of aclk at the top's registers is 8.9 ps earlier than that of clk at
SS and 28.3 ps earlier at FF (table of resolved clock references). The
Liberty models give the insertion delay of each clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``), which the chip's tree
must balance against at the registers that exchange data with the block.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 44 24 20

   * - Port
     - Resets
     - Synchronizers
     - Release budget
   * - ``rst_n``
     - the clk domain: pin FIFOs and output stage, spine, and the partitions
       through one register in the spine and one more in each partition
     - ``u_clk_reset``, and ``u_port_reset`` for the pin handshakes
     - 370.5 ps after the clk reference
   * - ``aresetn``
     - the aclk domain: register file and AXI4-Lite port
     - ``u_aclk_reset``
     - 741 ps after the aclk reference

Both resets are active low and asserted asynchronously. Each synchronizer
asserts its output at once and releases it two edges of its own clock after
the pin rises. Its two flops are the only ones with an asynchronous clear and
stay off the scan chains. Every other register has a synchronous reset, so
the clocks must run while a reset is asserted. The reset simulation holds
both resets low for 16 clk cycles with both clocks running.

Either reset may be asserted alone, with the effects given in the interface
specification's reset section. At power-up both must be asserted. The
constraints time the release of each reset as a synchronous input against the
budget in the table, with recovery and removal checks on the synchronizer
flops, and the chip must release them within it. Like every port budget, the
release budget counts from the clock's reference arrival at the top's
registers, not from the edge at the pin (about 434 ps later for clk at SS, see
the table of resolved clock references). A later release is still
resolved by the synchronizers, but the two synchronizers of ``rst_n`` can
then leave reset one clk cycle apart, which no simulation covers.

Test
----

Every register outside the synchronizers is an ASAP7 scan flop, 67,166 in
all, on 20 chains. Each chain keeps to one clock. The chains are stitched by
location after the first placement and stitched again after the clock tree,
in the order of the tree's leaf nets, so that neighbours in a chain share a
leaf buffer or clock gate wherever the placement allows (about 95% of the
links). The lengths below were counted by following every chain through the
routed netlists, and agree with the stitching record of the clock tree stage.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 30 10 18 26

   * - Chains
     - Owner
     - Clock
     - Scan flops
     - ``scan_out`` against ``scan_in``
   * - 4p
     - partition p, its chain 0
     - clk
     - 3,144
     - true
   * - 4p+1 to 4p+3
     - partition p, its chains 1 to 3
     - clk
     - 3,145 each
     - inverted
   * - 16, 17
     - spine
     - clk
     - 5,398 each
     - true
   * - 18
     - spine
     - clk
     - 5,399
     - inverted
   * - 19
     - spine register file
     - aclk
     - 655
     - inverted

ASAP7's scan flop has only an inverted output, and each flop feeds the next
one's scan input from it, so the data is inverted at every flop. Some links
also pass through inverters, an even number in every chain, so a chain of
odd length delivers its ``scan_in`` data inverted at ``scan_out``, as the last
column of the table gives. Patterns must be generated from the routed netlists.

In shift mode both clocks run at 10 ns with ``scan_en`` at 1, and a load of
the longest chain takes 5,399 cycles. The tester changes ``scan_en`` only
while both clocks are held low, and holds them for two periods before and
after every change. ``rst_n`` and ``aresetn`` stay high during shift and
capture, as in the scan shift simulation. In functional operation
``scan_en`` must be 0, because it is also the test enable of every clock gate.

The func constraints give two cycles to the paths from ``scan_en`` and
``scan_in`` and to ``scan_out``, because scan data moves only in shift and
``scan_en`` changes only with the clocks held. The Liberty models carry no
such exception. At SS the clock-to-output delay of ``scan_out[16]`` is
1,062 ps to 1,386 ps over the model's range of slew and load, more than a clk
period. The chip's func constraints must therefore repeat the two-cycle
exceptions on these ports, or time the scan ports in shift mode only.

Port timing
-----------

The constraints drive every input with a BUFx4_ASAP7_75t_R and load every
output with 5 fF. Both levels are signed off in both modes at SS (0.63 V,
100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with 5% on-chip variation on
cell and net delays for setup and hold (10% on the SRAMs). An input budget is
the time the chip may take from the clock edge to the pin, and an output
budget is the time left to the chip from the pin to the next edge. Both count
from the edge at the level's reference arrival, and every minimum is 0.

.. list-table:: Top level, func mode
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``grid_*``
     - clk
     - 330 ps
     - 300 ps (``grid_ready``)
   * - ``est_*``
     - clk
     - 370 ps
     - 300 ps (``est_ready``)
   * - ``cov_*``
     - clk
     - 370 ps (``cov_ready``)
     - 300 ps
   * - ``axi_*``
     - aclk
     - 810 ps
     - 810 ps
   * - ``rst_n``
     - clk
     - 370.5 ps
     -
   * - ``aresetn``
     - aclk
     - 741 ps
     -
   * - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - clk
     - 370.5 ps over two cycles
     - 370.5 ps over two cycles
   * - ``scan_in[19]``, ``scan_out[19]``
     - aclk
     - 741 ps over two cycles
     - 741 ps over two cycles

The bus and AXI4-Lite budgets follow from the requirements, and the resets
and scan ports take half the period of their clock, as the design
specification's port budget section states. In shift mode every port of both
levels takes 2,000 ps of the 10 ns period, against the clock of its bus or
chain.

Every partition port is registered on both sides of the boundary, so a
boundary path runs from a register in the spine through the top's wire and
the partition's wire to a register in the partition, or back. The top's share
is the longer one, because it reaches from a station in the column to the
partition's pins while the partition's port registers stand in its pin band.
The design specification's port budget section therefore gives 60% of the
period, 445 ps, to the outside of the partition on inputs and on outputs.

.. list-table:: Partition, func mode (741 ps)
   :header-rows: 1
   :widths: 34 33 33

   * - Share
     - Input path
     - Output path
   * - outside the partition (budget)
     - 445 ps, station clock to output and the top's wire
     - 445 ps, the top's wire and station setup
   * - uncertainty
     - 22 ps
     - 22 ps
   * - register inside
     - setup about 20 ps
     - clock to output about 50 ps
   * - left for the wire inside
     - 254 ps
     - 224 ps

The budget tables show what the routed partition leaves of these budgets, on
the extraction of the hand-off's SPEF. Release 1.0's tables came from the
flow's former extraction. At SS the smallest input setup slack there was
22.5 ps (``grid_data``) and the smallest output setup slack was 48.3 ps
(``bun_data``). At FF the smallest hold slack was 10.5 ps (``cfg_bundle``,
``cfg_seq_offset``, ``est_data`` and ``grid_data``). The partition's sign-off
reads the same paths on its own extraction and gives 19.4 ps of input setup
(``grid_data[108]``), 67.9 ps of output setup (``bun_data[68]``) and 10.3 ps of
hold (``grid_index[16]``), and these figures are the binding ones.

Flat timing reads the top's resolved constraints, so that its port budgets
count from the top's own reference pins, as the hand-off's files give them.
On release 1.0 it still resolved the reference over every register, the
partitions' included, and on the flow's former extraction; its smallest
margins there were 6.8 ps of setup from ``est_data[746]`` into the estimate
pin FIFO (func, SS) and 12.1 ps of hold inside a partition's estimate FIFO
(FF).

Requirements on the chip
------------------------

* VDD and VSS on the M9 straps, from the bump pattern of the supply section
  or one analysed again, with the drop ahead of the bumps budgeted outside
  the block's 3%.
* clk and aclk as in the clocks table, with the rising edge of aclk at most
  18 ps before and 42 ps after the aligned edge of clk at the pins, and the
  chip's tree balanced against the insertion delays of the Liberty models.
* Both resets asserted at power-up with the clocks running, and each
  released within its budget.
* ``scan_en`` at 0 in functional operation, the shift protocol of the test
  section, and the two-cycle exceptions on the scan ports in the chip's func
  constraints.
* Nothing placed or routed over the block on M1 to M9, with the signal wires
  reaching the M5 pins at the south and north edges.
* Layouts of ``fakeram_256x64``, ``fakeram7_64x256`` and ``fakeram_256x128``
  merged into the GDS before DRC and LVS.

Status
------

The project overview (Sweetgum-NCE, sections "Targets and results" and "What
is closed and what is open") states which sign-off checks pass at each level,
the runs that gave each figure, and what is still open. Note that the block's
DRC ran on sampled windows and that its LVS traced the metal to the cell pins
without extracting devices, because the kit has no LVS deck.
