Runs
====

Each row is one run of the flow at full size. Slack is setup at the slow corner, worst over the path
groups; placed stages use placement parasitics and ideal clocks, routed ones are sign-off's figures.
Area is the standard-cell area without taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - ``5710844``
     - partition
     - placed
     - +18.0
     - 0
     - -
     - -
     - -
     - 10,112
     - trial_placement
   * - ``5710844``
     - top
     - placed
     - -75.5
     - not recorded
     - -
     - -
     - -
     - 9,446
     - trial_placement
   * - ``3991be7``
     - partition
     - placed
     - -12.2
     - -82.1
     - -
     - -
     - -
     - 10,127
     - trial_placement
   * - ``3991be7``
     - top
     - placed
     - -62.9
     - -961.2
     - -
     - -
     - -
     - 9,748
     - trial_placement
   * - ``7bd3aaa``
     - partition
     - placed
     - -12.2
     - -82.1
     - -
     - -
     - -
     - 10,127
     - mutants_coverage (same CI run)
   * - ``7bd3aaa``
     - top
     - placed
     - -115.4
     - -2,246.6
     - -
     - -
     - -
     - 10,270
     - top_pin_registers
   * - ``34f1f39``, RTL of ``5710844``
     - partition
     - filled, GDS
     - -124.7
     - -2,525
     - no violation
     - 15 to 32 edges
     - 2,896
     - not recorded
     - partition_first_route
   * - ``df4a701``, RTL of ``62364bf``
     - partition
     - filled, GDS
     - +5.9 (FF +89.9)
     - 0
     - +19.3 (FF +7.0)
     - 0
     - 0
     - 10,881
     - partition_route
   * - ``df4a701``
     - top
     - placed
     - -25.8
     - -93.9
     - -
     - -
     - -
     - 9,892
     - top_pin_registers
   * - ``ec34ca4``, RTL of ``62364bf``
     - partition
     - filled, GDS
     - +26.2 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - 0
     - 0
     - 10,881
     - partition_route
   * - ``c690772``
     - partition
     - filled, GDS
     - +5.9 (FF +89.9)
     - 0
     - +28.9 (FF +9.7)
     - 0
     - 0
     - 10,906
     - partition_route
   * - ``c690772``
     - top
     - placed
     - +17.4
     - 0
     - -
     - -
     - -
     - 9,934
     - top_pin_registers
   * - ``e7d6818``
     - partition
     - filled, GDS, whole sign-off
     - +1.0
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 10,904
     - first_signoff
   * - ``e7d6818``
     - top
     - filled, GDS, whole sign-off
     - -3.6
     - -3.6
     - +0.1 (FF)
     - 0
     - 3
     - 11,513
     - top_route, first_signoff
   * - ``a8375bf``
     - top
     - ECO (threshold swap)
     - +29.5 (flow), +0.9 (flat)
     - 0
     - +1.7 (FF, flow and flat)
     - 0
     - 3
     - 11,513
     - top_route
   * - ``0714917``
     - partition
     - filled, GDS, ECO, whole sign-off
     - +4.2
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 10,904
     - top_grid_route
   * - ``0714917``
     - top
     - route fix, ECO, sign-off without DRC
     - +27.5
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 11,870
     - top_grid_route
   * - ``28ececd``
     - top
     - route fix, ECO, whole sign-off
     - +27.6
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 12,080
     - top_grid_drc
   * - ``97b062c``
     - partition
     - whole build and sign-off, release bars
     - +4.2
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 10,904
     - whole_run_97b062c
   * - ``97b062c``
     - top
     - whole build and sign-off, release bars
     - +27.6
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 11,866
     - whole_run_97b062c
   * - ``16dfe6a``
     - partition
     - whole build and sign-off with --record
     - +4.7
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 10,723
     - whole_run_16dfe6a
   * - ``2d00c8f``
     - partition
     - whole build and sign-off with --record
     - +19.4
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 10,755
     - whole_run_2d00c8f
   * - ``2d00c8f``
     - top
     - whole build and sign-off with --record
     - +23.1
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 11,966
     - whole_run_2d00c8f
   * - ``dc75b39``
     - partition
     - release 1.0, whole build and sign-off, release bars
     - +19.4
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 10,755
     - release_1.0
   * - ``dc75b39``
     - top
     - release 1.0, whole build and sign-off, release bars
     - +23.1
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 11,966
     - release_1.0
   * - ``830e285``
     - partition
     - routed, sign-off's extraction in the flow, single sign-off checks
     - +18.1
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 10,501
     - extraction_hold_area
   * - ``830e285``
     - top
     - routed, sign-off's extraction in the flow, single sign-off checks
     - +5.0
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 10,849
     - extraction_hold_area
   * - ``80b3e8c``
     - partition
     - signed off, whole run (recording)
     - +18.1
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 10,501
     - whole_run_80b3e8c
   * - ``80b3e8c``
     - top
     - signed off, whole run (recording)
     - +3.9
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 11,118
     - whole_run_80b3e8c, spine_repairs

The rows of ``7bd3aaa``, ``df4a701`` and ``c690772`` come from clean checkouts run as CI runs them
(``bash .ci/run``); the partition's routed figures of ``df4a701`` and ``c690772`` are the flow's own report on
extracted wires at SS and FF; the row of ``ec34ca4`` is sign-off's slack check. The rows of ``e7d6818``
are whole sign-off runs, and the ECO row gives the flow's extraction and flat timing, since sign-off was not
run again on it. The row of ``0714917`` is sign-off's run of every check but DRC, whose DRC ran alone beside
it. The row of ``28ececd`` is a whole sign-off run; its cell area is the flow's
report, from the same build. The rows of ``97b062c``, ``2d00c8f`` and ``dc75b39`` each come from one ``make signoff``
from an empty build, and their cell areas are sign-off's. The builds of ``1ceda15`` and of the changes
that led to ``2d00c8f`` were judged with single sign-off checks only (port_buffers_vias). The rows of
``830e285`` come from one build in which every layout stage of both levels and the top's synthesis ran (the
partition's synthesis, whose inputs are unchanged, came from release 1.0's build), judged with sign-off's single checks
(``--only``); their cell areas are the routed netlists' sums, which equalled sign-off's figure on release 1.0. The rows of ``80b3e8c`` come from one ``make signoff``
with ``SIGNOFF_ARGS=--record`` from an empty build, and their cell areas are sign-off's.
