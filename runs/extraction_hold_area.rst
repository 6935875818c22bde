Sign-off's extraction in the flow, and hold repair without guard bands
======================================================================

Why the two extractions differed
--------------------------------

On the routed top of release 1.0 the flow's extraction read the mean ``clk`` arrival over the top's
registers at 412.6 ps at SS, and sign-off's at 433.9 ps. The differences were taken one at a time on that
same layout (the build of ``dc75b39``). Each extraction was written as SPEF and timed by the same timer,
OpenROAD's OpenSTA on sign-off's database and libraries with the committed func constraints read after the
parasitics, as sign-off's slack check runs. The commands are at the end of this record.

.. list-table:: Mean clock arrival over the top's registers at SS, release 1.0 layout
   :header-rows: 1

   * - Extraction
     - clk
     - aclk
   * - layout tool, after the platform's RC script, with ``-for_timing`` (the flow's)
     - 399.9 ps
     - 405.5 ps
   * - the same without ``-for_timing``
     - 399.9 ps
     - 405.5 ps
   * - layout tool, cut resistances set as sign-off sets them, rules model 0
     - 412.5 ps
     - 413.2 ps
   * - the same, on the database read from the DEF as sign-off reads it
     - 412.5 ps
     - 413.2 ps
   * - the same, with ``-exact``, or with ``-cc_model 10 -context_depth 5 -coupling_threshold 0.1``
     - 412.5 ps
     - 413.2 ps
   * - the same, with the layout tool's older engines (``set_extraction_version``)
     - 412.5 to 415.2 ps
     - 413.2 to 413.6 ps
   * - OpenROAD's extractor on the DEF, as sign-off runs it
     - 433.9 ps
     - 425.0 ps

The written SPEF of the flow's extraction lacked the via resistances, which the platform's RC script gives
to the layout tool's timer but not to the extraction. Inside the flow's own sessions the layout tool timed
with them (412.6 ps), so the cut resistances explain the first step only. Neither ``-for_timing`` nor the
database moved anything. The remaining 21.4 ps come from the extraction engine itself, with the same rules
file: the last line's SPEF was identical to sign-off's, line for line but the date. Net resistances agree
within 2%. On the long trunk nets of the top's tree the open tool's extractor finds 18% more coupling
capacitance (``clknet_1_0_0_clk`` 25.0 fF against 22.7 fF in all), and on the leaf nets less ground
capacitance (``clknet_leaf_4_clk`` 0.36 against 0.44 fF), so that the clock nets' total is 7% lower in
sign-off's file while its trunks, which set most of the insertion delay, are heavier. The partition, routed on M2
to M5 over a die 186 um wide, agreed within 0.8 ps.

The fix
-------

The routed stages now write the layout as DEF and run OpenROAD's extractor on it exactly as sign-off does
(``flow/extract.tcl``), and read the SPEF back. The ECO stage extracts before it times, and the ECO's
database is extracted once more into ``eco.spef``, which the final reports, the partition's timing views,
the budget tables, the clock checks, flat timing and the hand-off read. The routed repair
(``repair_routed_timing``) extracts inside the command with the layout tool's engine, so a new stage,
``route_hold``, follows it: it extracts with the open tool, reads the constraints after the parasitics at
FF alone, as sign-off does, and repairs the endpoints still short of hold, placed and routed
incrementally. The sessions that read constraints before the parasitics (final report, views, budgets)
now read them after, because the port budgets resolve their reference pin when the constraints are read.

Correlation on the release 1.0 layout (``make extraction-compare-part extraction-compare-top`` on that
build, with sign-off's SPEF in place of ``eco.spef``), against sign-off's figures of the release run:

.. list-table:: Flow against sign-off, release 1.0 layout
   :header-rows: 1

   * - Level, corner
     - Figure
     - Layout tool's extraction
     - The flow's extraction now
     - Sign-off
   * - top, SS
     - mean clk, aclk
     - 412.6, 413.2 ps
     - 433.9, 425.0 ps
     - 433.9, 425.0 ps
   * - top, FF
     - mean clk, aclk
     - 267.5, 247.6 ps
     - 286.6, 258.3 ps
     - 286.6, 258.3 ps
   * - top
     - worst setup (func SS), hold (FF)
     - +22.5, +11.9 ps
     - +23.5, +3.5 ps
     - +23.1, +4.5 ps
   * - partition, SS
     - mean clk
     - 308.1 ps
     - 307.4 ps
     - 307.5 ps
   * - partition, FF
     - mean clk
     - 190.5 ps
     - 191.0 ps
     - 191.0 ps
   * - partition
     - worst setup (func SS), hold (FF)
     - +15.0, +11.6 ps
     - +19.5, +9.7 ps
     - +19.4, +10.3 ps

The means now agree within 0.2 ps and the worst slacks within 1.0 ps. The remaining slack difference is the
layout tool's timer against OpenSTA: on the new partition the same parasitics gave the input path
``est_data[11]`` +0.6 ps of hold in the layout tool and -0.3 ps in sign-off.

Hold buffers and area
---------------------

Release 1.0 carried 24,219 hold buffers at the top and 4,460 in the partition (counted by
``verif/buffer_count.py`` on the routed netlists, with the kit's LEF cell sizes). Most of them hung on scan
links. The chains were stitched by location after the first placement, so neighbours often hung on
different leaf buffers or clock gates, and a Q-to-SI link with no logic needed delay for the skew between
them. On top of that every hold repair worked to a margin: 10 ps at the tree, 12 ps after routing, 20 ps
more behind partition outputs, and the layout tool's repair also pads ends that meet hold narrowly unless
its margin is just under zero (``RSZ-9495``). The tree stage of release 1.0 inserted 12,814 hold buffers at
the top, and the routed repair another 11,155.

The chains are now stitched again after the clock tree, in serpentine order of the leaf nets' centres and
along each leaf net's flops, with the same chain count, lengths and ports (``scan:`` lines of the tree
stage's log): 95% of the links at both levels now stay on one leaf net. Every hold repair aims at -0.001 ps,
the tree's and the routed repair's, and the new route_hold stage settles hold on sign-off's extraction at FF
alone. The guard band behind partition outputs and the top's 15 ps setup margin after placement are gone,
and the top's ECO margin went from 25 to 2 ps.

Two margins stay, each measured on these builds:

- The registers behind input ports get 2 ps more hold uncertainty in route_hold. On the partition the
  layout tool's timer read ``est_data[11]`` into ``u_est_fifo.in_data_q[24]`` at +0.6 ps of hold at FF,
  and sign-off's OpenSTA read -0.3 ps on the same parasitics (``--only slack`` on the build before this
  margin).
- The top's ECO times both corners in one session, so its port budgets count from a reference pin chosen
  over both corners. It read setup +0.1 ps and hold +0.1 ps where the reports at SS alone and FF alone
  read -0.9 and -0.4 ps, so it keeps 2 ps of setup and of hold margin.

.. list-table:: Hold buffers by the load that their chain ends on, routed netlists
   :header-rows: 1

   * - Level
     - Build
     - Hold buffers
     - Their area
     - Scan-in pins only
     - Registers and clock gates
     - Other loads
     - Setup rebuffers
     - Cell area
   * - top
     - release 1.0
     - 24,219
     - 1,624 um2
     - 13,033
     - 8,498
     - 2,688
     - 6,753
     - 11,966 um2
   * - top
     - ``830e285``
     - 4,641
     - 394 um2
     - 29
     - 4,488
     - 124
     - 7,723
     - 10,849 um2
   * - partition
     - release 1.0
     - 4,460
     - 298 um2
     - 3,220
     - 845
     - 395
     - 4,337
     - 10,755 um2
   * - partition
     - ``830e285``
     - 1,339
     - 113 um2
     - 97
     - 858
     - 384
     - 4,233
     - 10,501 um2

"Registers and clock gates" counts chains that end on a register's data pin or a clock gate, with or
without logic beside it. "Other loads" are chains that end only on logic, on a partition pin, or on a net
that the count does not follow (a port or an assignment of the netlist writer). The cell area is the sum
over the routed netlist without taps and fill, which equalled sign-off's ``cell_area`` figure on release
1.0.

Results on the build of ``830e285``
------------------------------------

Every layout stage of both levels and the top's synthesis ran on this build; the partition's synthesis,
whose inputs did not change, came from release 1.0's build. The build was then checked with the own
scripts and with sign-off's single checks (``--only slack,electrical,parasitics,placement,routing,power,clocks``,
each level with its own ``--out``). At the top every check of that run passed but clocks, which had not
ended after two hours (it ended with the exception audit, 125 minutes in, in release 1.0's run) and was
stopped, so the top's clocks check is not judged on this build; the own clock check passed.

.. list-table:: Release 1.0 against the build of ``830e285``
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ``830e285``
   * - partition setup (SS), hold (FF), sign-off
     - +19.4, +10.3 ps
     - +18.1, +4.5 ps
   * - top setup (SS), hold (FF), sign-off
     - +23.1, +4.5 ps
     - +5.0, +2.3 ps
   * - flat setup (func SS), hold (FF)
     - +6.8, +12.1 ps on the layout tool's extraction
     - +4.8, +2.4 ps on the flow's, which is sign-off's
   * - top mean clk, aclk at SS, flow against sign-off
     - 412.6 against 433.9 ps, 413.2 against 425.0 ps
     - 522.7 and 520.9 ps, on sign-off's SPEF and with the reference pins that sign-off resolved
   * - cells in the routed netlist, partition and top
     - 79,057 and 92,302
     - 75,828 and 74,573
   * - cell area, partition and top
     - 10,755 and 11,966 um2
     - 10,501 and 10,849 um2
   * - power at TT, partition and top
     - 65.3 and 301.3 mW, of which the top's own cells 19.4 mW
     - 64.9 mW; the top's own cells 19.5 mW

``make extraction-compare-part extraction-compare-top`` on this build, against sign-off's single checks:

.. list-table:: Flow against sign-off, build of ``830e285``
   :header-rows: 1

   * - Level, corner
     - Figure
     - Layout tool's extraction
     - The flow's extraction
     - Sign-off
   * - top, SS
     - mean clk, aclk
     - 501.6, 518.0 ps
     - 522.7, 520.9 ps
     - same SPEF and reference pins
   * - top, FF
     - mean clk, aclk
     - 314.9, 304.6 ps
     - 333.9, 307.9 ps
     - same SPEF and reference pins
   * - top
     - worst setup (func SS), hold (FF)
     - +7.4, +3.9 ps
     - +4.9, +2.4 ps
     - +5.0, +2.3 ps
   * - partition, SS and FF
     - mean clk
     - 310.9, 192.1 ps
     - 310.2, 192.7 ps
     - same SPEF and reference pins
   * - partition
     - worst setup (func SS), hold (FF)
     - +12.3, +4.7 ps
     - +18.1, +4.1 ps
     - +18.1, +4.5 ps

The top's clock tree came out deeper than release 1.0's. Its synthesis reads the partition's timing view,
which changed with the partition, so the top's netlist and placement changed too, and the tree stage put
BUFx8 cells on the upper trunk stages where release 1.0 had BUFx12f, at 65 to 73 ps a stage. The mean clk
arrival at the top's registers was 510.7 ps at the tree stage against 426.7 ps in release 1.0, and is
522.7 ps on the routed top at SS. A trial with the top's former 15 ps setup margin after placement put back
gave 510.4 ps at the tree stage, so that margin is not the cause; the cause was not found. The tree stage
balanced aclk to clk on placement estimates, and the routed top read aclk 17.4 ps early at SS until the
ECO's delay-chain swap brought it to 1.8 ps.

The top's power check (``--only power``) counts a partition's power only from a whole run of the
partition on the same build, which was not made, so it gave 40.1 mW: the top's own cells and its four
SRAMs. The top's own cells drew 19.5 mW against 19.4 mW in release 1.0 (clock 5.28 against 5.30 mW,
leakage 0.65 against 0.60 mW). Summed with four partitions at 64.9 mW, the top would draw 299.6 mW
against 301.3 mW; that sum was made here, not by sign-off.

The own checks on this build: flat timing passed in both modes at SS and FF, scan shift passed on every
chain of both levels, both equivalence proofs passed, and the clock checks passed (port skew 14.2 ps in
the partition, 29.5 ps for clk at the top at SS; aclk 1.8 ps before clk at SS).

Resolved constraints
--------------------

``make resolved-sdc`` wrote the twelve files on this build. Each names, for every clock, the reference pin
of sign-off's effective constraints of the same level, mode and corner (compared with the
``effective.sdc`` files of the two ``--only`` runs). The first version resolved the shift files in shift
mode and found other pins in the partition, because OpenSTA passes no rising edge through a clock gate
whose test enable the shift constraints hold at 1, and the registers behind the gates dropped out of the
mean; the references are now resolved from the func constraints for both modes (``ad86516``).

Flat timing now reads the top's resolved files. Its worst paths on this build:

.. list-table:: Flat timing, build of ``830e285``
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack
     - Path
   * - func and shift, SS
     - setup
     - +4.8 ps (func)
     - ``u_ctx_active.g_active[2].copy5[2]`` to ``u_part2/seq_offset_q[26]``
   * - func and shift, SS
     - hold
     - +18.3 ps
     - ``u_est_fifo.spare_valid`` to ``u_cov_fifo.ready_q``
   * - func and shift, FF
     - hold
     - +2.4 ps
     - ``u_reorder.g_hold[3].segment[230]`` to ``u_reorder.g_hold[3].word[147]``

The worst shift setup path (+7,011.8 ps) ends on ``scan_out[16]`` at the 100 MHz shift clock.

What was not run
----------------

Release 1.1 is not made: no whole sign-off run and no DRC draw were made on this build, and
runs/signoff.csv still holds release 1.0's figures. ``make handoff`` ran on the build as a trial and wrote
38 files, the twelve resolved constraint files among them, with both budget tables passing (reference
arrival 310.2 ps at SS and 192.7 ps at FF). CI (``bash .ci/run`` with an empty HOME in a clean clone of
``931a774``) passed all 25 steps in 37 minutes, beside two sign-off runs. The floorplan check's scan items (chain count,
breaks, clock domains) still read the placed database, which holds the first stitching; the scan shift
simulation and the equivalence proofs read the routed netlists with the new order.

Commands of the extraction comparison
-------------------------------------

Each variant ran on release 1.0's routed top (``eco.odb``) in the layout tool, after reading the kit's
LEF: the flow's variant sources the platform's RC script and runs ``extract_parasitics -for_timing
-ext_model_file rcx_patterns.rules``; the others set the cut resistances with
``[[ord::get_db_tech] findLayer V1] setResistance 17.2`` and so on, as sign-off's extraction script does,
run ``define_process_corner -ext_model_index 0 X`` and ``extract_parasitics -ext_model_file
rcx_patterns.rules`` with the options of the table, and ``write_spef``. OpenROAD's variant is
``flow/extract.tcl`` on the routed DEF. Each SPEF was timed in OpenROAD with sign-off's database and
libraries of its slack check, ``read_spef``, the sign-off helper, ``read_sdc constraints/nce_top.func.sdc``
and ``mean_clock_arrival``.
