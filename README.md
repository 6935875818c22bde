# Sweetgum-NCE

Sweetgum-NCE is the noise-covariance estimator of an LTE/NR handset modem. For every pilot element of
a DMRS or CRS symbol it regenerates the pilots of two code-multiplexed ports from the channel
estimates, subtracts them from the received element, and accumulates the 4x4 Hermitian outer product
of the residual per bundle of resource blocks. At the end of a slot the bundle sums are corrected for
the estimator's degrees of freedom, smoothed across neighbours and sent to the IRC whitening unit in
frequency order. Up to four carrier contexts share the block.

The block is built in ASAP7 at 1.35 GHz (741 ps) as a top level `nce_top` with a T-shaped spine and
four copies of the hardened partition `nce_part`, 60 SRAM macros in all. The specification is
doc/plan.rst (design, floorplan, clocking, budgets and sizes) with doc/interface.rst (ports,
registers and the outcome wherever requests meet); doc/design_review.rst holds the review table, and
doc/integration.rst tells chip integration what it receives and must provide.

![Routed top](runs/top_routed.png)

The picture shows the routed top (`make picture`): the four partitions as their abstracts, the spine's
column between them with the top's wires crossing the partitions on M6 and M7, and the base along the
south edge with the pin registers of the three buses. runs/part_routed.png shows a routed partition.

## Targets and results

The figures come from one `make signoff SIGNOFF_ARGS=--record` from an empty build in a clean clone of
commit 80b3e8c (runs/whole_run_80b3e8c.rst), which gave SIGNOFF PASS at both levels, passed every own
script and wrote runs/signoff.csv. The release bars were then applied to the same build with `signoff
run --release`, in a clone of commit e782cf4, which adds that file, and gave SIGNOFF PASS at both levels
with every recorded figure within its bound. Every power and IR figure, and every timing figure on an
SRAM path, is an estimate, because the SRAM views are typical only.

| Target | Specification | Result |
|---|---|---|
| Estimate pass, 414 beats at 273 RB, gapless, ordering conditions met at its first beat, no port-B beat waiting for a drain, a data-free stream or the sequence generator | at most 416 cycles | 414 cycles |
| Testbench, every run at each level | all pass | all pass at both levels (16 and 15 items, with the tests drain_stall, activation_edge, source_change and off_context) |
| Line and branch coverage | at least 90% | top 99.9% and 99.3%; partition 100% and 100% |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | top 96.7% and 90.0%; partition 96.7% and 85.0% |
| Partition cells (L = 2) | estimate 66,000, ceiling 132,000 | 69,035 synthesized |
| Spine cells | estimate 30,000, ceiling 60,000 | 54,583 synthesized |
| Outline frozen at RTL freeze | partition at most 35,680 um2, top at most 178,240 um2 | 35,679 um2 and 178,234 um2 |
| Partition setup and hold, extracted, func and shift, SS, TT and FF | no violation | setup +18.1 ps (SS), hold +4.5 ps (FF) |
| Top setup and hold, extracted, func and shift, SS, TT and FF | no violation | setup +3.9 ps (SS), hold +2.5 ps (FF) |
| Flat timing across both levels, extracted, func and shift, SS and FF | no violation | setup +3.8 ps (func SS), hold +2.5 ps (FF), on sign-off's extraction with the resolved constraints |
| Clock skew at port registers | 5% of the period or 30 ps of the mean | partition 10.4 ps, top 15.2 ps clk and 9.7 ps aclk (SS) |
| clk and aclk insertion delay | equal | aclk 3.7 ps after clk at SS (own limit 15 ps) and 17.4 ps before it at FF, on sign-off's extraction |
| Partition utilization | 62% at the floorplan | 62.6% placed, 63.6% routed |
| Channel between partitions | at most 12 um | 10.80 um |
| SLVT share | at most 28% a level | partition 12.8%, top 11.4% of the cells in the final layouts |
| Latency, south pins to the farthest partition's input register | at most 4 cycles | 4 registers |
| Routing | no overflow, no router violation | 0 and 0 at both levels |
| Static IR drop | 1% partition, 2% top (of 3% per rail) | partition 0.73% VDD, 0.69% VSS; top 1.50% VDD, 1.55% VSS at the bumps, each partition at 64.9 mW |
| DRC and LVS | clean | LVS clean at both levels; DRC clean on the windows drawn (partition 76 of 380 and top 362 of 1,806, in the run and in a second draw each) |
| Sign-off in every mode at SS, TT and FF | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, in the recording run (27 and 28 checks) and under the release bars (29 and 30 checks) |

## What is closed and what is open

Release 1.0 is the design of commit dc75b39. One `make signoff` from a clean checkout of that commit gave
SIGNOFF PASS at both levels under the release bars, with nothing open, and every own script passed on
the same build, in 178 minutes on 15 cores (runs/release_1.0.rst). The repository keeps no tags, and
release 1.0 stays buildable from its commit.

Closed in release 1.0: the RTL of both levels at full size, frozen at commit 10ae977; the reference model
and the self-checking testbench; both levels built from an empty build to GDS with scan, clock trees,
routing, a route-fix stage, fill, an ECO stage and the assembled GDS; sign-off at both levels under the
release bars, with the floorplan and scan checks, scan shift through all 20 chains, the reset
simulation, both equivalence proofs, the clock checks and flat timing passing on the same build; the
hand-off views of that build with their checksums, including the partition's LEF, Liberty and budget
tables and the flat timing reports.

Closed since release 1.0:

- The flow extracts routed wires as sign-off does, stitches the scan chains again after the clock tree,
  repairs hold just under zero without guard bands, and writes resolved constraints for the hand-off
  (commit 830e285, runs/extraction_hold_area.rst).
- Four faults of the spine are repaired, each with a test that failed before the repair: the last bundle
  of an output lost behind a stall (`drain_stall`), a slot's activation decided at the head of the pin
  FIFO instead of at the take at the pins (`activation_edge`), a residual slot lost when its context is
  switched to data-free (`source_change`), and the buses left out of step by a symbol of an off context
  (`off_context`). The partition's RTL and layout did not change, and the top was laid out again
  (runs/spine_repairs.rst). The changed rules were reviewed again (design review table, DR-23 to DR-28).
- The SLVT share is measured on each level's final layout, in CI and in `make signoff`.

| Figure | Release 1.0 (dc75b39) | Run of 80b3e8c |
|---|---|---|
| Partition setup (SS), hold (FF), sign-off | +19.4 ps, +10.3 ps | +18.1 ps, +4.5 ps |
| Top setup (SS), hold (FF), sign-off | +23.1 ps, +4.5 ps | +3.9 ps, +2.5 ps |
| Flat setup (func SS), hold (FF) | +6.8 ps, +12.1 ps on the layout tool's extraction | +3.8 ps, +2.5 ps on sign-off's |
| Top mean clk and aclk at SS, sign-off | 433.9 ps and 425.0 ps | 457.2 ps and 460.9 ps |
| Hold buffers, partition and top | 4,460 and 24,219 | 1,339 and 6,140 |
| Synthesized cells, partition and top | 69,035 and 54,254 | 69,035 and 54,583 |
| Cell area, partition and top | 10,755 and 11,966 um2 | 10,501 and 11,118 um2 |
| Power at TT, partition and top | 65.3 and 301.3 mW | 64.9 and 299.8 mW |

Open:

- Release 1.1 is not made. The build above passed the release bars, but no release record is written,
  and the integration notes still give release 1.0's figures.
- Timing margins are thin at the top: +3.9 ps of setup on an input path from `est_data` into the pin
  FIFO, and +2.5 ps of hold on a scan link at FF, the same paths in flat timing. The top's mean clk
  arrival has moved between builds (433.9 ps in release 1.0, 522.7 ps on the build of 830e285, 457.2 ps
  here) with the tree builder's choice of trunk cells; the cause was not found.
- Two measured margins stay in the flow: 2 ps more hold uncertainty on the registers behind input ports
  in the route_hold stage (the layout tool's timer against OpenSTA on one input path), and 2 ps of setup
  and hold in the top's ECO (its two-corner session against the one-corner reports). The floorplan
  check's scan items read the placed database, whose chains are the first stitching; the scan shift
  simulation follows the final order.
- Limits of the spine repairs, stated in the interface specification: a write of 1 to COMMIT that lands
  between the take of a slot-first beat and the clear reads back 0; a data-free slot-first beat waits
  behind its context's residual symbol in the pilot buffer until a port-B pass comes; after rst_n alone
  both buses must start again at a pass boundary with the same pilot symbol.
- DRC is judged on sampled windows only (76 of the partition's 380 and 362 of the top's 1,806, in each
  of two draws on the build above). The windows that no draw took are unchecked. LVS traces metal and
  vias to the cell pins, since the kit has no LVS deck.
- Release 1.0's hand-off SPEF files, budget tables and flat timing come from the layout tool's own
  extraction, and its SDC files source the sign-off helper. The hand-off of the run above comes from
  sign-off's extraction with resolved constraints.
- aclk reaches the top's registers before clk at FF (17.4 ps on sign-off's extraction); the own clock
  check holds the two means within 15 ps at SS only. Timing at every corner includes the offset, and the
  integration notes give the chip's allowed offset at the pins.
- Surviving mutants: three at the top and four at the partition, the same mutants as in release 1.0
  (17, 90 and 103; 22, 98, 102 and 106). Each was compared with the design at every port over 85 runs
  on release 1.0's RTL, and those that differ at all do so only in a latency that the specification
  leaves free, so no test can separate them without a tighter specification (runs/mutants_coverage.rst).
  The comparison was not repeated with the repaired spine.
- Every power and IR figure, and every timing figure on an SRAM path, rests on typical-only SRAM views.
  One set of RC rules serves the slow and the fast corner, since the kit has one.
- Sign-off's RTL comparison of the partition rests part of its compare points on random cycles rather
  than a proof (2,866 of 39,263 in the release-bars run of e782cf4); the own equivalence proof of the
  routed netlist against the RTL is complete.
- The top's Liberty views carry no timing exceptions, so the scan ports' two-cycle paths must be
  repeated in the chip's constraints (integration notes, test section).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-checks; the sign-off command's lock, design, bench, coverage and
mutation checks; both levels' flows at full size to GDS, the partition first, with the ECO stage; the
router violation count, the routed slack and the SLVT share of the final layout of each level; the
early sign-off of each placed level; the floorplan and scan checks; the reset and scan shift simulations and the equivalence proofs on each
level's last netlist; the clock checks and flat timing. A miss that signoff/pending lists passes as open.
The clean run of commit 7dcb04a passed all 25 steps, none of them open, in 25 minutes on 15 cores. CI
passed on commit dc75b39, the commit of release 1.0, and `bash .ci/run` with an empty HOME in a clean
clone of commit 4d877d9, which records the release, passed all 25 steps in 24 minutes. The same run in a
clean clone of commit 931a774, with the flow's new extraction and the resolved constraints, passed all 25
steps in 37 minutes, beside two sign-off runs on the same machine; flat timing now takes about three
minutes, most of it resolving its constraints. In a clean clone of commit 0bf7065, with the repaired spine, the four new tests and the SLVT share
of the final layouts, `bash .ci/run` with an empty HOME passed all 27 steps in 20 minutes, beside a DRC
draw of the top.

`make signoff` builds both levels to GDS, runs the sign-off command on each, one after the other, with
the release bars (`SIGNOFF_ARGS`, default `--release`; a run with `SIGNOFF_ARGS=--record` writes
runs/signoff.csv instead), then the own checks and the hand-off views, and prints the time of each
step. Single steps: `make part` and `make top-routed` (synthesis to GDS under build/part and
build/top), `make top` (to placement), `make abstract-part` (the partition's LEF and its timing views,
one corner a session), `make power-sources` (the drop analysis' feed points from the top's grid),
`make check-part`, `make check-top`, `make slvt-share-part`, `make slvt-share-top`, `make early-part`, `make early-top`, `make equiv-part`,
`make equiv-top`, `make scan-sim-part`, `make scan-sim-top` (with `VERIF_STAGE=eco` for the routed
netlists), `make reset-sim`, `make clock-check-part`, `make clock-check-top`, `make flat-timing`,
`make resolved-sdc` (the constraints with every clock reference resolved on the routed layout),
`make extraction-compare-part`, `make extraction-compare-top` (mean clock arrivals and worst slacks on the
layout tool's extraction and on the flow's), `make picture`. `python3 verif/buffer_count.py
build/top/final.v --module nce_top` counts the hold buffers by the load that they end on. `make handoff`
collects the hand-off views in build/handoff with their checksums: the assembled GDS, the LEF and Liberty
(SS, TT, FF) of both levels, the routed netlists and SPEF of both levels, the resolved SDC of both levels
by mode and corner, the partition's budget table at SS and FF, and the flat timing reports of both modes
at SS and FF. The integration notes describe them.

The project needs the installed sign-off command `signoff` (its checks are configured in signoff/),
OpenROAD, Verilator, KLayout and Python 3 with pytest. Synthesis, the layout tool, the simulator and the
equivalence checker are the tools described in tools/README.rst, which also says which of them runs
each step. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| models/ | behavioural models of the SRAM macros for simulation |
| model/ | bit-exact Python reference model and its self-checks |
| tb/, tests/cases/ | top-level testbench and its generated cases, with their generator |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | layout stages and checks, in OpenROAD commands |
| verif/ | equivalence, scan shift, reset simulation, clock check and flat timing scripts |
| tools/ | tool-specific scripts and notes |
| signoff/ | sign-off configurations and the specification's locked limits |
| designs/ | design descriptions of both levels |
| doc/ | specification, interface and review table |
| runs/ | run table and records |
