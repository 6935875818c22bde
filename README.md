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

![Routed top](runs/top_routed.png)

The picture shows the routed top (`make picture`): the four partitions as their abstracts, the spine's
column between them with the top's wires crossing the partitions on M6 and M7, and the base along the
south edge with the pin registers of the three buses. runs/part_routed.png shows a routed partition.

## Targets and results

Each row names the run that gave its figure; runs/runs.rst lists the runs with their commits. Every
power and IR figure, and every timing figure on an SRAM path, is an estimate, because the SRAM views
are typical only.

| Target | Specification | Result | Run |
|---|---|---|---|
| Estimate pass, 414 beats at 273 RB | at most 416 cycles | 414 cycles | CI run, commit a8375bf |
| Testbench, twelve runs at each level | all pass | 12 of 12 pass at both levels | CI run, commit a8375bf |
| Line and branch coverage | at least 90% | top 99.9% and 99.3%; partition 100% and 100% | CI run, commit a8375bf; sign-off coverage check, commit 017aece |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20; partition 28 of 30 and 16 of 20 | CI run, commit a8375bf; sign-off mutants check, commit 017aece |
| Partition cells (L = 2) | estimate 66,000, ceiling 132,000 | 69,035 synthesized | sign-off, commit e7d6818 |
| Spine cells | estimate 30,000, ceiling 60,000 | 54,773 synthesized | flow synthesis, commit e7d6818 |
| Partition setup and hold, extracted, func and shift, SS, TT and FF | no violation | setup +1.0 ps (SS), hold +12.0 ps (FF) | sign-off, commit e7d6818 |
| Top setup and hold, extracted, func and shift, SS, TT and FF | no violation | setup -3.6 ps on 1 endpoint (func SS), hold +0.1 ps (FF); after the ECO +29.5 ps in the flow's extraction, not yet run through sign-off | sign-off, commit e7d6818; flow, commit a8375bf |
| Flat timing across both levels, extracted, func and shift, SS and FF | no violation | setup +0.9 ps (func SS), hold +1.7 ps (FF) | flat timing after the ECO, commit a8375bf |
| Clock skew at port registers | 5% of the period or 30 ps of the mean (sign-off) | partition 14.3 ps; top 19.1 ps clk, 5.1 ps aclk | sign-off, commit e7d6818; clock check, commit a8375bf |
| clk and aclk insertion delay | equal | aclk 21.9 ps later than clk at SS (own limit 15 ps, open) | clock check, commit a8375bf |
| Partition utilization | 62% at the floorplan | 61.8% floorplan, 64.7% routed | sign-off, commit e7d6818 |
| Channel between partitions | at most 12 um | 10.75 um | floorplan check, commit e7d6818 |
| SLVT share | at most 28% a level | partition 8.7%, top 6.8% placed | floorplan checks, commit e7d6818 |
| Latency, south pins to the farthest partition's input register | at most 4 cycles | 4 registers | floorplan check, commit e7d6818 |
| Routing | no overflow, no router violation | partition 0 and 0; top 0 overflow, 3 router violations (open) | flow, commit e7d6818 |
| Static IR drop | 1% partition, 2% top (of 3% per rail) | partition 0.91% fed at the top's landings; top 3.55% VDD and 213% VSS at bumps (open) | sign-off, commit e7d6818 |
| DRC and LVS | clean | partition clean; top LVS clean, DRC not finished (143 of 362 windows when the run was stopped) | sign-off, commit e7d6818 |
| Sign-off in every mode at SS and FF | SIGNOFF PASS at both levels | not signed off: partition FAIL (coverage, mutants, record; the first two pass alone since 017aece); top stopped before its verdict, with structure, slack, IR and routing failed and four timing checks past the time-out | sign-off, commit e7d6818 |

## What is closed and what is open

Closed: the RTL of both levels at full size, frozen at commit 10ae977 with the outlines in the plan's
RTL freeze section (partition die 185.60 x 192.24 um, core 183.44 x 190.08 um; top die and core
428.65 x 415.80 um); the reference model and the self-checking testbench; both levels built to GDS at
full size with scan, clock trees, routing, fill and the assembled GDS of the top; the partition's timing
views written one corner a session from constraints without port drivers; the drop analysis fed at the
top's strap landings and at bumps; flat timing across the hierarchy; an ECO stage that moves the cells of
near-critical setup paths to a lower threshold on the routed database.

The first whole sign-off runs (runs/first_signoff.rst) are recorded with their failures, and each
failure is listed in signoff/pending or was fixed by a later commit and checked again by the failing
check alone. Open items, with their figures in signoff/pending:

- the top's routing: three router violations at the south edge and at reorder-buffer pins;
- the top's static IR drop: 3.55% on VDD over the 2% share, and 213% on VSS from the bottom row, whose
  VSS rail lies on the die edge because the top's core is the whole die (a core margin and more metal in
  the top's mesh are the next work);
- the top's setup miss of 3.6 ps on one endpoint, mended by the ECO stage in the flow's extraction and in
  flat timing but not yet checked by sign-off;
- the top's timing audit (sdc, exceptions, constrained, clocks), which ran past sign-off's time-out, and
  the top's DRC, which was stopped unfinished;
- the levels check, which needs a passing run of the partition, and the record check at both levels,
  which needs a run made with `--record`;
- clk and aclk insertion delay 21.9 ps apart on extracted wires (own limit 15 ps), and the partitions'
  registers 13 to 45 ps after the top's in flat timing, which still passes;
- surviving mutants: three at the top and six at the partition, with no spec-visible test yet
  (runs/mutants_coverage.rst, runs/first_signoff.rst).

The design is not signed off.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-checks; the sign-off command's lock, design, bench, coverage and
mutation checks; both levels' flows at full size to GDS, the partition first, with the ECO stage; the
router violation count and the routed slack of each level; the early sign-off of each placed level; the
floorplan and scan checks; the reset and scan shift simulations and the equivalence proofs on each
level's last netlist; the clock checks and flat timing. A miss that signoff/pending lists passes as open.
The clean run of commit a8375bf passed all 25 steps in 51 minutes on 15 cores, with the top's sign-off
running beside it (one step open: the clk and aclk offset).

`make signoff` builds both levels to GDS, runs the sign-off command on each, one after the other, and
the own checks. Single steps: `make part` and `make top-routed` (synthesis to GDS under build/part and
build/top), `make top` (to placement), `make abstract-part` (the partition's LEF and its timing views,
one corner a session), `make power-sources` (the drop analysis' feed points from the top's grid),
`make check-part`, `make check-top`, `make early-part`, `make early-top`, `make equiv-part`,
`make equiv-top`, `make scan-sim-part`, `make scan-sim-top` (with `VERIF_STAGE=eco` for the routed
netlists), `make reset-sim`, `make clock-check-part`, `make clock-check-top`, `make flat-timing`,
`make picture`.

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
