Runs on the layout of commit 16dfe6a
====================================

Commit ``16dfe6a`` routes the partition from M2 up, after the second DRC draw of ``97b062c`` found two
V0.M1.AUX.3 markers in it (runs/whole_run_97b062c.rst). Both levels were built from an empty build
folder with the make targets of ``make signoff`` (part, abstract-part, top-routed, power-views) in 7.5
minutes on 15 cores. On that build the following were run; nothing else was.

Partition: whole sign-off run with ``--record``
------------------------------------------------

``signoff run signoff/nce_part.toml --record -j 8``, 14:21 to 14:40 (19 minutes)::

    SIGNOFF PASS nce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to runs/signoff.csv (the partition's rows, committed in ``4495cb3``). It ran
without the release bars, since the command refuses them together with ``--record``.

.. list-table:: Partition figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst
     - +4.7 ps
   * - Hold slack, worst
     - +11.2 ps
   * - Standard-cell area, utilization
     - 10,723 um2, 64.2%
   * - Wire length
     - 548,153 um, none on M1
   * - Power (TT, the bench's workload)
     - 64.5 mW
   * - Static drop
     - 0.59% (4.10 mV)
   * - DRC on the default draw (76 of 380 windows), LVS
     - clean, clean
   * - Mutants caught, all and control; line and branch coverage
     - 96.7% and 85.0%; 100% and 100%

DRC draws
---------

- nce_part, ``--only drc --seed 2 -j 4`` (own output folder), 14:18 to 14:29: PASS, no judged marker
  on the second draw's 76 windows, where the layout of ``97b062c`` had two.
- nce_top, ``--only drc --seed 2 -j 3`` (own output folder), 14:21 to 15:55: PASS, no judged marker
  on 362 of the top's 1,806 windows.

Flat timing
-----------

``make flat-timing`` on the same build::

    PASS  flat timing func.ss: func SS: setup worst 13.6 ps, total 0.0 ps, 0 failing endpoints; hold worst 27.7 ps, ...
    PASS  flat timing func.ff: func FF: hold worst 11.9 ps, total 0.0 ps, 0 failing endpoints: PASS
    PASS  flat timing shift.ss: shift SS: setup worst 7024.3 ps, total 0.0 ps, 0 failing endpoints; hold worst 27.7 ps, ...
    PASS  flat timing shift.ff: shift FF: hold worst 11.9 ps, total 0.0 ps, 0 failing endpoints: PASS

The flat setup margin rose from +0.7 ps on ``97b062c`` to +13.6 ps. The input budgets count from the
mean clock arrival over every register of the flat design, so a change in the partitions' clock
arrival moves the reference of every top input. At SS the top's registers see clk at 444.8 ps on
average (428.0 to 464.9 ps) and aclk at 445.5 ps. Which path now sets the margin, and the split of
the change between the reference and the path's own delay, was not worked out in this session.

Top: whole sign-off run with ``--record``
-----------------------------------------

``signoff run signoff/nce_top.toml --record -j 14`` was started at 16:48 and stopped at 17:27, after
22 minutes of checks, since one had failed and the layout was to change; its DRC had not finished,
and it wrote no figures. Every check that finished passed but one::

    FAIL  electrical   12 of 13 items passed, 681 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_arvalid, axi_wvalid

The top passed this item at ``97b062c``. The partition's new timing views changed the top's repair,
and the database after global placement already shows ``axi_arvalid`` driving a NAND2 and
``axi_wvalid`` an AND2 directly, while the log of the same stage reports 1,683 input buffers
(HB1xp67) inserted on the ports, which points to the timing-driven placement's repair removing them (inferred, not traced move by move). Commit
``322359f`` marked the port nets do-not-touch, but matched buffers by a BUF name, which HB1xp67 does
not have, so it changed nothing (both levels rebuilt byte for byte) and was reverted. The fix still
to be made marks the instances that buffer_ports adds, found by their names before and after it,
with their port nets, and rebuilds and runs both levels again.

Commit ``f0bf33e`` then marks the port nets of the buffers that buffer_ports adds, found by name,
as do-not-touch. Rebuilt (18:01 to 18:08), no port net of either level has a load other than its
buffer, router violations are 0, and flow SS setup is +11.5 ps at the partition and +6.1 ps at the top
(FF hold +7.6 and +12.0 ps). Marking the buffers themselves too had cost the partition 46.5 ps of
setup. ``signoff run signoff/nce_top.toml --only electrical,slack -j 14`` on that build::

    FAIL  electrical   7 of 13 items passed, 328 s
            fail slew/func/SS: 26 pins over; worst input1673/A 0.4834 ns (at most 0.32), input1672/A 0.4346 ns (at most 0.32)
            (the same pins at TT and FF, and in shift mode)
    PASS  slack        48 of 48 items passed, 329 s

port_buffers passed; the port nets now keep their full length to buffers that placement put far
from the pins, and repair may not buffer them. Placing each port buffer at its pin is the next fix.
Neither level of ``f0bf33e`` has had a whole run.

Own scripts on the same build
-----------------------------

Run as the make targets on the same build (17:09 to 17:11)::

    PASS  scan-sim-part (3 s)
    PASS  scan-sim-top (10 s)
    PASS  equiv-part (33 s)
    PASS  equiv-top (18 s)
    PASS  reset-sim (0 s)
    PASS  port skew clk SS: 16.2 ps, FF: 12.9 ps (partition)
    PASS  port skew clk SS: 23.6 ps, aclk SS: 4.6 ps; clk FF: 14.3 ps, aclk FF: 3.7 ps (top)
    PASS  clock means SS: clk against aclk -0.7 ps, limit 15.0 ps
    floorplan checks: all passed at both levels (partition utilization 62.6%, SLVT 6.5%; top SLVT 7.5%,
    channels 10.80 um, latency at most 4 registers)

Not run
-------

- The top's whole sign-off run on this layout to its end, and its DRC on the default draw.
- ``make signoff`` as one command from a clean checkout, with the release bars, at a commit that holds
  the renewed figures. This layout is therefore not signed off, and no release is made.
- The hand-off views of this build.
