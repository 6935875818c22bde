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

The figures come from the release run of release 1.0: `make signoff`, with the release bars, from an
empty build in a clean checkout of commit dc75b39 (runs/release_1.0.rst), unless a row says otherwise.
That build is byte for byte the one of commit 2d00c8f, whose recording run (`SIGNOFF_ARGS=--record`,
runs/whole_run_2d00c8f.rst) wrote runs/signoff.csv, and the release run's record check compared every
recorded figure with that file. Every power and IR figure, and every timing figure on an SRAM path, is an
estimate, because the SRAM views are typical only.

| Target | Specification | Result |
|---|---|---|
| Estimate pass, 414 beats at 273 RB, gapless, ordering conditions met at its first beat, no port-B beat waiting for a drain, a data-free stream or the sequence generator | at most 416 cycles | 414 cycles |
| Testbench, every run at each level | all pass | all pass at both levels |
| Line and branch coverage | at least 90% | top 99.9% and 99.3%; partition 100% and 100% |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | top 96.7% and 90.0%; partition 96.7% and 85.0% |
| Partition cells (L = 2) | estimate 66,000, ceiling 132,000 | 69,035 synthesized |
| Spine cells | estimate 30,000, ceiling 60,000 | 54,254 synthesized |
| Outline frozen at RTL freeze | partition at most 35,680 um2, top at most 178,240 um2 | 35,679 um2 and 178,234 um2 |
| Partition setup and hold, extracted, func and shift, SS, TT and FF | no violation | setup +19.4 ps (SS), hold +10.3 ps (FF) |
| Top setup and hold, extracted, func and shift, SS, TT and FF | no violation | setup +23.1 ps (SS), hold +4.5 ps (FF) |
| Flat timing across both levels, extracted, func and shift, SS and FF | no violation | setup +6.8 ps (func SS), hold +12.1 ps (FF) on the flow's extraction; +15.0 ps and +0.5 ps on sign-off's |
| Clock skew at port registers | 5% of the period or 30 ps of the mean | partition 13.8 ps, top 28.5 ps clk and 7.3 ps aclk (SS) |
| clk and aclk insertion delay | equal | aclk 0.6 ps after clk at SS (own limit 15 ps) and 19.9 ps before it at FF on the flow's extraction; 8.9 and 28.3 ps before it on sign-off's |
| Partition utilization | 62% at the floorplan | 62.6% placed, 64.3% routed |
| Channel between partitions | at most 12 um | 10.80 um |
| SLVT share | at most 28% a level | partition 10.0%, top 7.8% placed |
| Latency, south pins to the farthest partition's input register | at most 4 cycles | 4 registers |
| Routing | no overflow, no router violation | 0 and 0 at both levels |
| Static IR drop | 1% partition, 2% top (of 3% per rail) | partition 0.73% VDD, 0.69% VSS; top 1.45% VDD, 1.56% VSS at the bumps, each partition at 65.3 mW |
| DRC and LVS | clean | LVS clean at both levels; DRC clean on the windows drawn (partition 76 of 380 in the run and 76 in a second draw, top 362 of 1,806 in each) |
| Sign-off in every mode at SS, TT and FF | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels under the release bars, 29 and 30 checks |

## What is closed and what is open

Release 1.0 is the design of commit dc75b39. One `make signoff` from a clean checkout of that commit gave
SIGNOFF PASS at both levels under the release bars, with nothing open, and every own script passed on
the same build, in 178 minutes on 15 cores (runs/release_1.0.rst). The repository keeps no tags, and
release 1.0 stays buildable from its commit.

Since release 1.0 the flow has changed, with the RTL and the bench unchanged (commit 830e285,
runs/extraction_hold_area.rst). Every extraction of routed wires now runs OpenROAD's extractor as sign-off
runs it, which gave sign-off's SPEF exactly, where the layout tool's own extraction read the top's mean
clock arrival 11 to 21 ps early. The scan chains are stitched again after the clock tree in the order of
its leaf nets, the hold repairs aim just under zero, the guard bands that covered the extraction gap are
gone, and a route_hold stage settles hold on sign-off's extraction at FF. The hand-off's constraints are
resolved, one file a level, mode and corner, with no sourced helper. Release 1.1 is not made yet: the
figures below come from one build of commit 830e285 judged with the own scripts and with sign-off's
single checks, not with a whole sign-off run.

| Figure | Release 1.0 (dc75b39) | Build of 830e285 |
|---|---|---|
| Partition setup (SS), hold (FF), sign-off | +19.4 ps, +10.3 ps | +18.1 ps, +4.5 ps |
| Top setup (SS), hold (FF), sign-off | +23.1 ps, +4.5 ps | +5.0 ps, +2.3 ps |
| Flat setup (func SS), hold (FF) | +6.8 ps, +12.1 ps on the layout tool's extraction | +4.8 ps, +2.4 ps on sign-off's |
| Top mean clk and aclk at SS, flow against sign-off | 412.6 / 433.9 ps and 413.2 / 425.0 ps | 522.7 ps and 520.9 ps on sign-off's SPEF, with sign-off's reference pins |
| Hold buffers, partition and top | 4,460 and 24,219 | 1,339 and 4,641 |
| Cell area, partition and top (targets 10,600 and 11,200 um2) | 10,755 and 11,966 um2 | 10,501 and 10,849 um2 |
| Power at TT, partition and top | 65.3 and 301.3 mW (the top's own cells 19.4 mW) | 64.9 mW; the top's own cells 19.5 mW, 299.6 mW with four partitions and the SRAMs (summed here, since the top's power check counts a partition's power only after its whole run) |

Closed in release 1.0: the RTL of both levels at full size, frozen at commit 10ae977; the reference model
and the self-checking testbench; both levels built from an empty build to GDS with scan, clock trees,
routing, a route-fix stage, fill, an ECO stage and the assembled GDS; sign-off at both levels under the
release bars, with the floorplan and scan checks, scan shift through all 20 chains, the reset
simulation, both equivalence proofs, the clock checks and flat timing passing on the same build; the
hand-off views of that build with their checksums, including the partition's LEF, Liberty and budget
tables and the flat timing reports.

Open:

- Release 1.1 is not made. The build of commit 830e285 has had no whole sign-off run, no DRC draw and no
  recording of runs/signoff.csv; its figures above come from single checks. At the top sign-off's
  clocks check had not ended after two hours and was stopped, so it is not judged on this build. `make handoff` ran on it and
  wrote the 38 files with the resolved constraints, as a trial, not as a release.
- On the build of 830e285 the top's clock tree is deeper than release 1.0's: the mean clk arrival at the
  top's registers is 522.7 ps at SS against 433.9 ps, because the tree builder put BUFx8 cells on the
  upper trunk stages (65 to 73 ps a stage). The top's netlist changed with the partition's new timing
  view; putting the top's former 15 ps setup margin back in a trial left the tree as it was, and the cause
  was not found. Setup at the top is +4.9 ps.
- Two measured margins stay in the flow: 2 ps more hold uncertainty on the registers behind input ports
  in the route_hold stage (the layout tool's timer against OpenSTA on one input path), and 2 ps of setup
  and hold in the top's ECO (its two-corner session against the one-corner reports). The floorplan
  check's scan items read the placed database, whose chains are the first stitching; the scan shift
  simulation follows the final order.
- DRC is judged on sampled windows only (76 of the partition's 380 and 362 of the top's 1,806). A second
  draw (`--seed 2`) at each level on the same build was clean too (runs/whole_run_2d00c8f.rst); the
  windows that neither draw took are unchecked. LVS traces metal and vias to the cell pins, since the kit
  has no LVS deck.
- Release 1.0's hand-off SPEF files, budget tables and flat timing come from the layout tool's own
  extraction, which read the top's mean clock arrival 11 to 21 ps earlier than sign-off's; its SDC files
  source the sign-off helper. The flow after release 1.0 extracts as sign-off does and resolves the
  constraints (runs/extraction_hold_area.rst).
- Flat timing margins are thin: on release 1.0, +15.0 ps of setup and +0.5 ps of hold at FF on sign-off's
  extraction (runs/release_1.0.rst); on the build of 830e285, which times the top's own reference pins,
  +4.8 ps and +2.4 ps.
- aclk reaches the top's registers before clk at FF (28.3 ps on sign-off's extraction in release 1.0,
  26.0 ps on the build of 830e285); the own clock check holds the two means within 15 ps at SS only. Timing at every corner
  includes the offset, and the integration notes give the chip's allowed offset at the pins.
- Surviving mutants: three at the top and four at the partition. Each was compared with the design at
  every port over 85 runs; those that differ at all do so only in a latency that the specification
  leaves free, so no test can separate them without a tighter specification
  (runs/mutants_coverage.rst).
- Every power and IR figure, and every timing figure on an SRAM path, rests on typical-only SRAM views.
  One set of RC rules serves the slow and the fast corner, since the kit has one.
- Sign-off's RTL comparison of the partition rests 2,870 of its 39,263 compare points on random cycles
  rather than a proof; the own equivalence proof of the routed netlist against the RTL is complete.
- The top's Liberty views carry no timing exceptions, so the scan ports' two-cycle paths must be
  repeated in the chip's constraints (integration notes, test section).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-checks; the sign-off command's lock, design, bench, coverage and
mutation checks; both levels' flows at full size to GDS, the partition first, with the ECO stage; the
router violation count and the routed slack of each level; the early sign-off of each placed level; the
floorplan and scan checks; the reset and scan shift simulations and the equivalence proofs on each
level's last netlist; the clock checks and flat timing. A miss that signoff/pending lists passes as open.
The clean run of commit 7dcb04a passed all 25 steps, none of them open, in 25 minutes on 15 cores. CI
passed on commit dc75b39, the commit of release 1.0, and `bash .ci/run` with an empty HOME in a clean
clone of commit 4d877d9, which records the release, passed all 25 steps in 24 minutes. The same run in a
clean clone of commit 931a774, with the flow's new extraction and the resolved constraints, passed all 25
steps in 37 minutes, beside two sign-off runs on the same machine; flat timing now takes about three
minutes, most of it resolving its constraints.

`make signoff` builds both levels to GDS, runs the sign-off command on each, one after the other, with
the release bars (`SIGNOFF_ARGS`, default `--release`; a run with `SIGNOFF_ARGS=--record` writes
runs/signoff.csv instead), then the own checks and the hand-off views, and prints the time of each
step. Single steps: `make part` and `make top-routed` (synthesis to GDS under build/part and
build/top), `make top` (to placement), `make abstract-part` (the partition's LEF and its timing views,
one corner a session), `make power-sources` (the drop analysis' feed points from the top's grid),
`make check-part`, `make check-top`, `make early-part`, `make early-top`, `make equiv-part`,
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
