Port buffers at their pins, and hold behind the partitions' outputs
==================================================================

Port buffers
------------

Commit ``f0bf33e`` kept every port net as buffer_ports leaves it (do-not-touch), after the timing-driven
global placement's repair had removed two port buffers of the top. Sign-off's electrical check on that
build (``--only electrical,slack``) then failed slew at the top::

    FAIL  electrical   7 of 13 items passed, 328 s
            fail slew/func/SS: 26 pins over; worst input1673/A 0.4834 ns (at most 0.32), input1672/A 0.4346 ns (at most 0.32)

A query of the partition's placed database showed why. Placement had taken the port buffers to their
loads, up to 181 um from their pins (``bun_data[38]``, ``scan_in[3]``), and 1,004 buffers stood more than
50 um away. The kept port net is a long wire that repair may no longer buffer. The same change had also
marked VDD and VSS do-not-touch, since the loop took every net of a port with a new instance on it,
supplies included. That stopped the netlist writer of the scan and equivalence checks
(``ODB-0372``, attempt to disconnect an iterm of a dont_touch net), and CI failed in those four steps.

Commit ``1ceda15`` leaves supply nets out and fixes each port buffer at its pin (the pin's centre moved
into the core) for the timing-driven placement. The buffers are released before legalization, like the
top's pin registers. Rebuilt, every port buffer of the partition is within 2 um of its pin (905
buffers), and the top keeps 2,075.

.. list-table:: Flow figures before and after (routed, flow extraction)
   :header-rows: 1

   * - Level
     - Build
     - SS setup
     - FF hold
     - Router violations
   * - partition
     - ``f0bf33e``
     - +11.5 ps
     - +7.6 ps
     - 0
   * - partition
     - ``1ceda15``
     - +15.0 ps
     - +10.5 ps
     - 0
   * - top
     - ``f0bf33e``
     - +6.1 ps
     - +12.0 ps
     - 0
   * - top
     - ``1ceda15``
     - +4.9 ps
     - +12.0 ps
     - 0

Sign-off's electrical and slack checks (``--only electrical,slack``) on the build of ``1ceda15``::

    nce_part
    PASS  electrical   13 of 13 items passed, 341 s
    PASS  slack        36 of 36 items passed, 343 s
    nce_top
    PASS  electrical   13 of 13 items passed, 616 s
    FAIL  slack        46 of 48 items passed, 620 s
            fail hold/func/FF: -0.00639 ns (at least 0), u_part3/bun_data[11] to g_bun[3].u_bun_station.out_data[22]$_DFF_P_/D; 25 of 54198 endpoints miss, by 0.06151 ns in all
            fail hold/shift/FF: -0.00639 ns (at least 0), u_part3/bun_data[11] to g_bun[3].u_bun_station.out_data[22]$_DFF_P_/D; 25 of 37294 endpoints miss, by 0.06151 ns in all

The scan shift simulations and equivalence proofs passed at both levels on the same build.

Hold at the bundle stations
---------------------------

The flow's own FF timing read the same path at +13.0 ps. The two reports agree on the launch side
(77.8 ps to the partition's clock pin, 235.6 ps from it to ``bun_data[11]``) and differ in the capture
clock, 294.2 ps in the flow and 313.7 ps in sign-off. Every buffer of the top's clock tree above the
leaves is slower in sign-off's report (``clkbuf_2_0_0_clk`` 28.9 against 33.5 ps, ``clkbuf_5_2_0_clk``
29.4 against 33.4 ps). The flow's timer, given sign-off's SPEF on the same database, reads the path at
-6.48 ps, so the difference lies in the extraction, not the timer. Net by net, the two extractions give
the same resistance (the clock net of ``clkbuf_2_0_0_clk``: 1,529 and 1,538 ohms) but different
capacitance (14.3 and 15.8 fF there). Over the 19,849 nets above 2 fF, sign-off's capacitance is lower
on median (ratio 0.94, tenth to ninetieth percentile 0.88 to 1.01), so no single scale factor brings the
flow to sign-off. A first guess, that the flow extracted with vias at zero ohms, was tested and is wrong:
the platform's RC script, which every stage from global placement on reads, already sets the via
resistances on the database, and a rebuild that also set them at the floorplan gave the same figures to
0.1 ps. It was not committed.

The path has no top-level cell between the partition's pin and the station register, so the ECO's
threshold swaps cannot help it. Moving the partition's output buffers to the pins shortened the
partition's clock-to-output arc and exposed the gap, which the longer arcs had covered. Raising the
routed hold repair's margin for every endpoint was ruled out, since 25,735 top endpoints lie within 32 ps
at FF in the flow. Only 227 of them are launched from a partition output, 31 of those below 20 ps.

The fix gives those capture registers alone more margin. Before the routed repair, the detailed routing
stage of the top finds every hold path within 40 ps that starts at a partition's output and sets 28 ps of
hold uncertainty (the constraints' 8 ps and 20 ps for the extraction gap) on its capture clock pin, for
the repair session only. The repair then delays those paths, and every other endpoint keeps the 12 ps
target.

On the top rebuilt with this change (225 capture clock pins marked, 1,077 more cells), sign-off's slack
and electrical checks passed (``--only slack,electrical``)::

    PASS  electrical   13 of 13 items passed, 460 s
    PASS  slack        48 of 48 items passed, 462 s

with hold +6.0 ps at FF, but setup only +0.11 ps at SS, and flat timing failed func SS by 0.5 ps.

The reset input
---------------

Both margins sit on ``rst_n``, whose pin is on the north edge beside the clock pins, while the port reset
synchronizer (``u_port_reset``), which gates the south buses' handshakes, stands 297 um south of it. The
recovery path runs through the port buffer and 15 slew buffers, 286 ps of wire and cells, with the
370.5 ps budget in front of it::

    flat timing func SS, rst_n to u_port_reset.stage_n (recovery)
                      370.5  849.7 ^ input external delay
                             1140.0   data arrival time
                             1139.5   data required time
                               -0.5   slack (VIOLATED)

Before the port buffers stood at their pins, the port net ran from an ideal driver to a buffer placed far
inside, and its wire cost almost no delay in timing, while the slew at that buffer broke the limit. The
path's margin of earlier layouts rested on that. The top's setup repair after placement now works to a
margin of 15 ps (the partition's stays at zero), so that it rebuffers such paths while the flow still
reads them positive. Rebuilt, the flow's SS setup of the top rose from +4.8 to +8.4 ps with 5,194 more
cells, and the reset path read +16.2 ps in flat timing, but the synchronizer now stood further north and
its path to ``cov_valid`` failed flat timing by 2.9 ps. That path ended in the smallest buffer, which
the constraints' 5 fF output load holds at 55 ps and 83 ps slew, a port buffer that repair had left alone
since the top's own timing read the path positive. The top's output ports are now buffered with a
four-fold drive buffer instead.

Rebuilt with the three changes (21:10 to 21:26), router violations are 0 and every port buffer stays at
its pin. The top's cell count grew by 11,333 (cell area 11,463 to 12,179 um2), most of it the setup
repair's buffers. ``make flat-timing``, ``make clock-check-top`` and ``make check-top`` pass on that
build, and sign-off's slack and electrical checks pass (``--only slack,electrical -j 12``)::

    PASS  electrical   13 of 13 items passed, 599 s
    PASS  slack        48 of 48 items passed, 602 s

.. list-table:: The top's timing on the builds of this record
   :header-rows: 1

   * - Build
     - Flow SS setup
     - Flow FF hold
     - Sign-off SS setup
     - Sign-off FF hold
     - Flat func SS setup
   * - port buffers at their pins (``1ceda15``)
     - +4.9 ps
     - +12.0 ps
     - +0.8 ps
     - -6.4 ps
     - not run
   * - with the hold uncertainty behind partition outputs
     - +4.8 ps
     - +12.0 ps
     - +0.1 ps
     - +6.0 ps
     - -0.5 ps
   * - with the setup margin and the stronger output buffers
     - +25.3 ps
     - +12.1 ps
     - +23.1 ps
     - +4.5 ps
     - +6.8 ps

The partition was rebuilt too and is unchanged (flow SS setup +15.0 ps, FF hold +10.5 ps). These
checks were run alone, not as a whole run; the whole run of the commit is recorded separately.
