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
registers and the outcome wherever requests meet); doc/design_review.rst holds the review table.

![Routed partition](runs/part_routed.png)

The picture shows the routed partition (`make picture`): the pilot and estimate buffers as rows of
macros along the south and north sides, the lanes between them, and the bundle store at the east end,
with the pins on the west edge that faces the spine.

## Targets and results

Each row names the run that gave its figure; runs/runs.rst lists the runs with their commits.

| Target | Specification | Result | Run |
|---|---|---|---|
| Estimate pass, 414 beats at 273 RB | at most 416 cycles | 414 cycles | CI run, commit c690772 |
| Testbench, twelve runs | all pass | 12 of 12 pass | CI run, commit c690772 |
| Line and branch coverage | at least 90% | 99.9% and 99.3% | CI run, commit c690772 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | CI run, commit c690772 |
| Partition cells (L = 2) | estimate 66,000 | 72,694 | trial synthesis, commit e0eeaa3 |
| Spine cells | estimate 30,000 | 57,316 | trial synthesis, commit e0eeaa3 |
| Placed setup slack, slow corner, partition | no worse than -37 ps | +17.0 ps, TNS 0 | CI run, commit c690772 |
| Placed setup slack, slow corner, top | no worse than -37 ps | +17.4 ps, TNS 0 | CI run, commit c690772 |
| Partition utilization | 62% at the floorplan | 61.8% floorplan, 62.6% placed, 64.4% routed | CI run, commit c690772 |
| Partition routing | no overflow, no router violation | 0 overflow, 0 violations, 0 opens | CI run, commit c690772 |
| Partition setup and hold, extracted, every mode, SS, TT and FF | no violation | setup +26.2 ps (SS), hold +6.3 ps (FF) | sign-off slack check, commit ec34ca4 |
| Channel between partitions | at most 12 um | 10.75 um | CI run, commit c690772 |
| SLVT share | at most 28% a level | 8.7% partition, 5.0% top (placed) | CI run, commit c690772 |
| Latency, south pins to the farthest partition's input register | at most 4 cycles | 4 registers | CI run, commit c690772 |
| Sign-off in every mode at SS and FF with extracted parasitics | SIGNOFF PASS at both levels | not signed off | - |
| Static IR drop | 1% partition, 2% top | partition 0.68% (estimate, fed over every M5 strap rather than at the top's landings); top not run | sign-off ir check, commit df4a701 |
| DRC and LVS | clean | not run | - |

## What is closed and what is open

Closed: the RTL of both levels at full size, the reference model and the self-checking testbench
(all twelve runs, the throughput goal, coverage and the mutation bars); trial synthesis with L set to
2; both levels placed at full size with scan flops, clock gates and stitched chains, within the
placed timing target; the partition's clock tree, routing, fill and GDS, with no router violation and
setup and hold met on extracted wires in the flow's own report. The equivalence proof of each level's
last netlist, a scan shift through every chain, a four-state reset simulation and the floorplan and
scan check run in CI.

Sign-off on the routed partition (`signoff run signoff/nce_part.toml --only timing,layout,logic` on
commit df4a701, runs/partition_route.rst) passed setup in every mode and corner, slew, capacitance and
fanout, parasitics, equivalence, rtl, crossings, macros, grid, placement, routing, power, IR, clocks,
sdc, constrained and exceptions. It missed hold at FF by 0.37 ps on six input ports and found 17
unlisted unread index bits. After a 12 ps hold margin in the routed repair and an `[[allow]]` entry
for those bits (commit ec34ca4), its slack and structure checks pass: setup +26.2 ps at SS, hold
+6.3 ps at FF. The IR figure (0.68%) is an estimate, since the partition was fed over all its M5
straps and not at the top's landing points.

Open: the top's clock tree, routing and GDS and the assembled GDS; a whole sign-off run at either
level, with DRC and LVS; power and static IR drop fed at the top's landings and
at bumps; flat timing across the hierarchy; RTL freeze. Three surviving mutants have no test, for the
reasons in runs/mutants_coverage.rst. The design is not signed off.

CI runs the flow at full size through detailed routing for the partition and through placement for
the top, whose routing stages are not yet proven.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-checks; the sign-off command's lock, design, bench, coverage and
mutation checks; the partition's flow to GDS beside them; the top's flow to placement; the early
sign-off of each placed level; the floorplan and scan check; the router violation count; the reset and
scan shift simulations and the equivalence proofs. A clean run took 27 minutes on 15 cores (commit e31391b) and about 30 with other work beside it (commit c690772).
Single steps: `make part` (synthesis to GDS under build/part), `make top` (synthesis to placement under
build/top), `make check-part`, `make check-top`, `make early-part`, `make early-top`, `make equiv-part`,
`make equiv-top`, `make scan-sim-part`, `make scan-sim-top`, `make reset-sim`.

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
| verif/ | equivalence, scan shift and reset simulation scripts |
| tools/ | tool-specific scripts and notes |
| signoff/ | sign-off configurations and the specification's locked limits |
| designs/ | design descriptions of both levels |
| doc/ | specification, interface and review table |
| runs/ | run table and records |
