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

![Placed top level](runs/top_placed.png)

## Targets and results

Figures come from the runs named in each row; runs/runs.rst lists every run and its commit.

| Target | Specification | Result | Run |
|---|---|---|---|
| Estimate pass, 414 beats at 273 RB | at most 416 cycles | 414 cycles | bench, commit e0eeaa3 |
| Testbench, twelve runs | all pass | 12 of 12 pass | bench, commit e0eeaa3 |
| Line and branch coverage | at least 90% | 99.9% and 99.3% | coverage, commit e0eeaa3 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | mutants, commit e0eeaa3 |
| Partition cells (L = 2) | estimate 66,000 | 72,694 | runs/trial_synthesis.rst |
| Spine cells | estimate 30,000 | 57,316 | runs/trial_synthesis.rst |
| Placed setup slack, slow corner, partition | within 37 ps of 741 ps | see runs/runs.rst | placement |
| Placed setup slack, slow corner, top | within 37 ps of 741 ps | see runs/runs.rst | placement |
| Partition utilization at the floorplan | 62% | see runs/runs.rst | placement |
| Channel between partitions | at most 12 um | 10.75 um | floorplan check |
| SLVT share | at most 28% a level | see runs/runs.rst | placement |
| Latency, south pins to the farthest partition's input register | at most 4 cycles | 4 registers | floorplan check |
| Setup and hold at SS and FF with extracted parasitics, both modes | no violation | not signed off | - |
| Static IR drop | 1% partition, 2% top | not run | - |
| DRC and LVS | clean | not run | - |

## What is closed and what is open

Closed: the RTL of both levels at full size, the reference model and the self-checking testbench
(all twelve runs, the throughput goal, coverage and the mutation bars), trial synthesis with L set to
2, and both levels placed at full size with scan flops, clock gates and stitched chains.

Open: clock trees, routing, GDS and the full sign-off run at either level; the equivalence proof, scan
shift simulation and four-state reset simulation; power and static IR drop; flat timing across the
hierarchy. Five surviving mutants still need better tests. The design is not signed off; signoff/pending
lists the known misses.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-checks, the sign-off command's lock, design, bench, coverage and
mutation checks, the flow of both levels at full size, the early sign-off of each placed level and the
floorplan and scan check. Single steps: `make part`, `make top` (synthesis to a placed database under
build/), `make check-part`, `make check-top`, `make early-part`, `make early-top`.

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
| tools/ | tool-specific scripts and notes |
| signoff/ | sign-off configurations, the specification's locked limits and the pending list |
| designs/ | design descriptions of both levels |
| doc/ | specification, interface and review table |
| runs/ | run table and records |
