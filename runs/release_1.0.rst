Release 1.0
===========

Release 1.0 is the design of commit ``dc75b39``. Both levels were built from an empty build folder in a
clean checkout of that commit and judged with one command, ``make signoff SIGNOFF_JOBS=12``, whose
default ``SIGNOFF_ARGS`` is ``--release``. The run started at 02:50 and ended at 05:49 on 2026-12-23, on
15 cores. Nothing was open: signoff/pending lists no row.

The stage inputs of ``dc75b39`` are those of ``2d00c8f``, and the build is byte for byte the one of the
recording run of ``2d00c8f`` (run record "Whole run of commit 2d00c8f"). Both levels' ECO DEF files,
routed netlists, SPEF files and the assembled GDS compared equal, every file of the hand-off has the
checksum of the recording run's hand-off, and sign-off's own SPEF files differ only in their date line. The record check of each level therefore compared this run's figures with the
rows of runs/signoff.csv that the recording run wrote.

Verdicts
--------

::

    SIGNOFF PASS nce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

::

    PASS  record       16 of 16 items passed, 0 s        (nce_part)
    PASS  record       16 of 16 items passed, 0 s        (nce_top)

The figures are those of the recording run. The partition's setup slack is +19.4 ps (func SS) and its
hold slack +10.3 ps (FF). The top's are +23.1 ps (func SS, ``est_data[387]`` to
``u_est_fifo.spare_data[414]``) and +4.5 ps (FF, ``grid_data[17]`` to ``u_grid_fifo.spare_data[52]``),
with a cell area of 11,966 um2.

Own scripts
-----------

Run by ``make signoff`` on the same build after the two sign-off runs::

    PASS  scan-sim-part (2 s)          4 chains, 12,579 scan flops, lengths 3,144 to 3,145
    PASS  scan-sim-top (6 s)           20 chains, 67,166 scan flops, lengths 655 to 5,399
    PASS  equiv-part (48 s)
    PASS  equiv-top (34 s)
    PASS  reset-sim (0 s)
    PASS  flat timing func.ss: func SS: setup worst 6.8 ps, total 0.0 ps, 0 failing endpoints; hold worst 27.0 ps, ...
    PASS  flat timing func.ff: func FF: hold worst 12.1 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  flat timing shift.ss: shift SS: setup worst 7128.4 ps, total 0.0 ps, 0 failing endpoints; hold worst 27.0 ps, ...
    PASS  flat timing shift.ff: shift FF: hold worst 12.1 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  port skew clk SS: 10.9 ps, limit 60.0 ps        (partition; FF 7.4 ps)
    PASS  port skew clk SS: 32.3 ps, limit 60.0 ps        (top; aclk 3.7 ps; FF 17.5 and 3.3 ps)
    PASS  clock means SS: clk against aclk -0.6 ps, limit 15.0 ps
    PASS  budgets SS: 42 port groups, 41 timed, reference arrival 308.1 ps; untimed: cfg_drain_ctx
    PASS  budgets FF: 42 port groups, 41 timed, reference arrival 190.5 ps; untimed: cfg_drain_ctx

The floorplan and scan checks passed at both levels (9 checks at the partition, 13 at the top). The hand-off step wrote
build/handoff with its checksums, listed at the end of this record.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Partition, synthesis to GDS
     - 5.3 min
   * - Partition timing views, three corners
     - 0.4 min
   * - Top, synthesis to GDS
     - 7.9 min
   * - Memory views, floorplan checks, reset simulation
     - 0.1 min
   * - Sign-off of nce_part (``-j 12``)
     - 35.5 min
   * - Sign-off of nce_top (``-j 12``)
     - 125.5 min
   * - Scan simulations, equivalence, flat timing, clock checks, hand-off views
     - 3.7 min
   * - Whole run
     - 178 min

Flat timing on sign-off's extraction
------------------------------------

``make flat-timing`` reads the SPEF files that the flow writes, which are also the hand-off's. Sign-off
extracts both levels again, and on the top its extraction reads the clock tree heavier: the mean arrival
over the top's registers is 433.9 ps for clk at SS in sign-off against 412.6 ps in the flow's files. The
flat script was therefore run once more on this build, with sign-off's files
(build/signoff/NAME/parasitics/SS.spef and FF.spef of both levels) linked in place of the flow's, and
``THREADS=2``::

    PASS  flat timing func.ss: func SS: setup worst 15.0 ps, total 0.0 ps, 0 failing endpoints; hold worst 26.3 ps, ...
    PASS  flat timing func.ff: func FF: hold worst 0.5 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  flat timing shift.ss: shift SS: setup worst 7121.3 ps, total 0.0 ps, 0 failing endpoints; hold worst 26.3 ps, ...
    PASS  flat timing shift.ff: shift FF: hold worst 0.5 ps, total 0.0 ps, 0 failing endpoints: PASS

.. list-table:: Flat timing by extraction
   :header-rows: 1

   * - Figure
     - Flow's extraction
     - Sign-off's extraction
   * - Setup, func SS
     - +6.8 ps, ``est_data[746]`` to ``u_est_fifo.out_data[773]``
     - +15.0 ps, ``u_port_reset`` to ``cov_valid``
   * - Hold, FF
     - +12.1 ps, inside a partition's estimate FIFO
     - +0.5 ps, ``est_valid`` to ``u_est_fifo.head_valid``
   * - Mean clk arrival at SS, top and all registers
     - 412.6 and 428.1 ps
     - 433.9 and 439.2 ps
   * - Mean clk arrival at FF, top and all registers
     - 267.5 and 271.5 ps
     - 286.7 and 282.0 ps

Both thin margins come from the reference of the port budgets. Flat timing counts them from the register
nearest the mean arrival over every register, the partitions' included, and at FF two partitions'
registers sit 22.9 and 30.5 ps before the top's (u_part2 and u_part3). The input budget of ``est_valid``
then starts 5.3 ps earlier than in the top's own sign-off, whose reference is the top's mean, and the
path's hold slack of +5.8 ps there becomes +0.5 ps at ``u_est_fifo.head_valid``. At SS the reference pin lies in
u_part0, so the clock path that it shares with the launch register of ``cov_valid`` is short and the
pessimism removed is 6.2 ps. Every path meets its check on both extractions. The cause of the gap
between the two extractions is not known (run record "Port buffers at their pins, and hold behind the
partitions' outputs"). The linked files were not committed; the hand-off keeps the flow's files.

Notes of the sign-off command
-----------------------------

The command's notes say what it left out or estimated. Those that bear on the release are:

- The partition's RTL comparison (check rtl) is not a full proof: 2,870 of its 39,263 compare points,
  the lanes' squarer bits among them, rest on 20,000 random cycles. The project's own equivalence proof
  of the routed netlist against the RTL (``make equiv-part``) ended with a checked certificate and passed
  in this run.
- Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave ``scan_out`` out. The scan shift
  simulations cover the chains.
- One set of RC rules serves the slow and the fast corner, since the kit has one.
- Power and IR drop are estimates: the SRAM views are typical only, and the activity comes from a run
  without cell delays, so glitch power is left out.
- DRC ran on 76 of the partition's 380 windows and 362 of the top's 1,806. The second draws of the
  recording run's build (``--seed 2``) were clean, and the windows that neither draw took are unchecked.
  The kit has no LVS deck, so LVS traced metal and vias to the cell pins without extracting devices.
- The top's slack check times the partitions by their Liberty views, and flat timing covers the paths
  across both levels.

Not run
-------

- The antenna check: the kit has no antenna rules.
- DRC on the windows that no draw took.
- No second DRC draw was made on this build, since it equals the build of the recording run, whose
  second draws were clean.

The repository keeps no tags, so release 1.0 is named by its commit here and in the README.

Hand-off checksums
------------------

``make handoff`` in this run wrote build/handoff/SHA256SUMS::

    3089deca3592dbb2b888e7f6a7759fbc061e0f382da4bbb13a5b48cb84a96b01  nce_part.budgets.ff.csv
    ce284535b78c00fc39b5fc78d912a4521a7d6fa5e2e303ed1145493fda43ab49  nce_part.budgets.ss.csv
    b7269d55f90b741f34d07666a8290b08a3f59d5b4de8e20ba9c1382f82ab59e2  nce_part.ff.lib
    ba39d2b11f999c9300fe5288ce4b490ab01f68e683eefaf61957d841ecc3cfc5  nce_part.ff.spef
    c0e04fd78d8a9221ef0291179b839338f89f5a6ea59cded85aa6bc70750a9848  nce_part.func.sdc
    b9ea13970744a068a9443a04d538bd12bbc2b7d4d9f12afd43ea93be1a1bc403  nce_part.lef
    d49e86979234ae2810b3b3e7705d20ee95bc95d56f0c5222ab886871c3e59020  nce_part.shift.sdc
    89e7941809ace05e122b370ab2f5fbc2c044f1fa9d3b48854116d066371ef99c  nce_part.ss.lib
    5c15045fcc62f944f799fc2626275832324d6e1422fac4d97662434a45783214  nce_part.ss.spef
    661b592f8bdd620e58e61d8808d9fdced5c1193f1a1dcc53fcd74095ef6b97c9  nce_part.tt.lib
    ba8a6b91583f3988fc8e1f9ddb5f58d7314f95bc927938836804e7e92c32979b  nce_part.v
    74198216d6a2fd582f284d5d4504569209b02eaa3ca4a6f18ef660f520a16eff  nce_top.ff.lib
    4e9e76c51aa4835422dc28a62d95933d19b629ac766565f3d07f742a8bf4b817  nce_top.ff.spef
    3a4d5a5d125e9613257d5c8d0cf42e094354bbb6239333e9e484d052b8a05d90  nce_top.flat.func.ff.rpt
    d7d2550a34de55ae13be0aeb9dc4032d853a3c6b1e0de308545ef9bfc49fce2d  nce_top.flat.func.ff.summary.txt
    e93966c6b778b2065c6c7c29668d6f73262dcd67ff966662d1648492f64d499c  nce_top.flat.func.ss.rpt
    6e422690cbefc00a8e691b51eb8ca454bf5f08dd2fbe6052d1fabda7c533d4ee  nce_top.flat.func.ss.summary.txt
    a018a60008b8394a6af562b86cd1ed257b7814b1f500611c8375d8a9073991ef  nce_top.flat.shift.ff.rpt
    7f463ae1f55fb2655be6685e67159932e455b1796f387a09b3a62c07d17c9b1d  nce_top.flat.shift.ff.summary.txt
    88e5039a2dd9d76b23c2a37d226090e1f7e7bad0a9dbc3135782c7021d56e374  nce_top.flat.shift.ss.rpt
    ad0f1060756b739dae24fe806112d2074843900f5f42299900b70225553ae00a  nce_top.flat.shift.ss.summary.txt
    eae7ab5fc8e43cf131140441c2917d72704b115845adf2e26ac60aefa93f2cea  nce_top.func.sdc
    cbbd8befe7fa017d5b8c55eec71d7b91930f2bf608072b8310be7e9fbaa9c3f2  nce_top.gds
    d9c64182eb8ff69c8c46bf7cb34db6fe4799f91b7814e036af5ea7f2ee110b6a  nce_top.lef
    7bb68eb42219128163f370ec1cb01b8e1f6fea9863b5d9191f2d20fa6adbdd2d  nce_top.shift.sdc
    c25658fc5816cfb1941c0f38d34c841ab233695a1f2a51751cda2f6b7231f07a  nce_top.ss.lib
    d870746d51aff5b1249aa8b05336843a1a24efb812b4dddd312b4c6123406064  nce_top.ss.spef
    f544ed8007df92eae04574e5ddec238d56e1c37c497e1154552f75a5f23faf7b  nce_top.tt.lib
    2655e80382d1657b4c4820bf7984407c75efafb4304243a3ddd9ef1186af8752  nce_top.v
