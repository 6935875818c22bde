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

Each row names the run that gave its figure; runs/runs.rst lists the runs with their commits. Every
power and IR figure, and every timing figure on an SRAM path, is an estimate, because the SRAM views
are typical only.

| Target | Specification | Result | Run |
|---|---|---|---|
| Estimate pass, 414 beats at 273 RB | at most 416 cycles | 414 cycles | sign-off, commit 0714917 |
| Testbench, twelve runs at each level | all pass | 12 of 12 pass at both levels | sign-off, commit 0714917 |
| Line and branch coverage | at least 90% | top 99.9% and 99.3%; partition 100% and 100% | CI run, commit a8375bf; sign-off, commit 0714917 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20; partition 29 of 30 and 17 of 20 | sign-off mutants check, commit 2b080a8 |
| Partition cells (L = 2) | estimate 66,000, ceiling 132,000 | 69,035 synthesized | sign-off, commit 0714917 |
| Spine cells | estimate 30,000, ceiling 60,000 | 54,765 synthesized | sign-off, commit c879906 |
| Partition setup and hold, extracted, func and shift, SS, TT and FF | no violation | setup +4.2 ps (SS), hold +11.2 ps (FF) | sign-off, commit 0714917 |
| Top setup and hold, extracted, func and shift, SS, TT and FF | no violation | setup +27.6 ps (SS), hold +5.2 ps (FF) | sign-off, commit c879906 |
| Flat timing across both levels, extracted, func and shift, SS and FF | no violation | setup +0.7 ps (func SS), hold +12.0 ps (FF) | flat timing, commit 28ececd |
| Clock skew at port registers | 5% of the period or 30 ps of the mean (sign-off) | passes at both levels; spread of port registers at SS: partition 15.4 ps, top 19.5 ps clk and 9.1 ps aclk | sign-off clocks check, commit c879906 (top) and 0714917 (partition); clock check, commit 28ececd |
| clk and aclk insertion delay | equal | aclk 3.7 ps after clk at SS (own limit 15 ps) | clock check, commit 28ececd |
| Partition utilization | 62% at the floorplan | 61.8% floorplan, 64.7% routed | sign-off, commit e7d6818 |
| Channel between partitions | at most 12 um | 10.80 um | floorplan check, commit 28ececd |
| SLVT share | at most 28% a level | partition 8.7%, top 7.0% placed | floorplan checks, commit 28ececd |
| Latency, south pins to the farthest partition's input register | at most 4 cycles | 4 registers | floorplan check, commit 28ececd |
| Routing | no overflow, no router violation | partition 0 and 0; top 0 and 0 | sign-off routing check, commits 0714917 (partition) and c879906 (top) |
| Static IR drop | 1% partition, 2% top (of 3% per rail) | partition 0.73% fed at the top's 612 landings per rail; top 1.34% VDD and 1.56% VSS at bumps, each partition at 65 mW | sign-off, commits 0714917 (partition) and c879906 (top) |
| DRC and LVS | clean | clean at both levels (DRC on the windows that sign-off draws: partition 76 of 380, top 362 of 1,806) | sign-off, commits 0714917 (partition) and c879906 (top) |
| Sign-off in every mode at SS and FF | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, each in one whole run | sign-off, commits 0714917 (partition) and c879906 (top) |

## What is closed and what is open

Closed: the RTL of both levels at full size, frozen at commit 10ae977 with the outlines in the plan's
RTL freeze section (partition die 185.60 x 192.24 um, core 183.44 x 190.08 um; top die 428.65 x 415.80
um, core 428.65 x 414.72 um since commit a257d3a); the reference model and the self-checking testbench;
both levels built to GDS at full size with scan, clock trees, routing, a route-fix stage, fill, an ECO
stage and the assembled GDS of the top; the partition's timing views written one corner a session from
its ECO database and constraints without port drivers; the drop analysis fed at the top's strap
landings and at bumps; flat timing across the hierarchy; clk and aclk balanced on extracted wires by
the ECO stage; the hand-off views and the integration notes.

Both levels are signed off, each by one whole run of the sign-off command that gave SIGNOFF PASS: the
partition with 28 checks passed (commit 0714917), and the top with 29 checks passed (commit c879906,
runs/top_grid_drc.rst). The top's run read the partition's run through its levels check, since the
partition's rebuild under the later flow reproduced its GDS, DEF and LEF byte for byte. The own checks
(floorplan and scan targets, scan shift through every chain, reset simulation, equivalence, clock checks
and flat timing) passed on the build of commit 28ececd, whose design and flow the run of c879906 shares.
signoff/pending is empty.

Open items and known weaknesses:

- sign-off's DRC samples windows (the top's 362 of 1,806, the partition's 76 of 380); the windows that
  were not drawn have not been checked, and other draws (`--seed`) have not been run;
- the flat setup margin is small: +0.7 ps on a south input into the grid FIFO (func SS). Flat timing
  counts the input budgets from the mean clock arrival over every register, the partitions' included,
  which is later than the top's own; the top's sign-off gives +27.6 ps;
- the partition keeps M1 in its routing, while the top routes from M2 because its router's M1 patches
  broke a V0 rule in six places; the partition's sampled DRC windows show no such marker;
- surviving mutants: three at the top and four at the partition, each compared with the design at every
  port over 85 runs without a difference that the specification fixes (runs/mutants_coverage.rst);
- every power and IR figure, and every timing figure on an SRAM path, rests on typical-only SRAM views
  and is an estimate.

The design is signed off at both levels at commit c879906.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-checks; the sign-off command's lock, design, bench, coverage and
mutation checks; both levels' flows at full size to GDS, the partition first, with the ECO stage; the
router violation count and the routed slack of each level; the early sign-off of each placed level; the
floorplan and scan checks; the reset and scan shift simulations and the equivalence proofs on each
level's last netlist; the clock checks and flat timing. A miss that signoff/pending lists passes as open.
The clean run of commit 7dcb04a passed all 25 steps, none of them open, in 25 minutes on 15 cores.

`make signoff` builds both levels to GDS, runs the sign-off command on each, one after the other, and
the own checks. Single steps: `make part` and `make top-routed` (synthesis to GDS under build/part and
build/top), `make top` (to placement), `make abstract-part` (the partition's LEF and its timing views,
one corner a session), `make power-sources` (the drop analysis' feed points from the top's grid),
`make check-part`, `make check-top`, `make early-part`, `make early-top`, `make equiv-part`,
`make equiv-top`, `make scan-sim-part`, `make scan-sim-top` (with `VERIF_STAGE=eco` for the routed
netlists), `make reset-sim`, `make clock-check-part`, `make clock-check-top`, `make flat-timing`,
`make picture`. `make handoff` collects the hand-off views in build/handoff: the assembled GDS, the
top's LEF and its Liberty at SS, TT and FF, the routed netlists and SPEF of both levels and the top's
SDC by mode.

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
