Equivalence, scan shift and reset simulation
============================================

The project's own verification steps (``make equiv-part``, ``equiv-top``, ``scan-sim-part``,
``scan-sim-top``, ``reset-sim``) were first run on the placed databases of the RTL of commit
``5710844``, and the reset simulation on the RTL of commit ``e0eeaa3``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - equivalence, partition
     - EQUIVALENT against the RTL the layout was built from
     - 53 s
   * - equivalence, top (partitions as black boxes, compared at their pins)
     - EQUIVALENT, 8 boxes compared at their pins
     - 32 s
   * - scan shift, partition
     - 4 chains of 3,144 to 3,145 flops
     - 2 to 4 s
   * - scan shift, top
     - 20 chains: 16 through the partitions, 3 of 5,174 and 1 of 655 flops in the spine
     - 14 to 15 s
   * - reset simulation
     - failed: ``cov_index`` unknown while ``cov_valid`` was low after reset
     - 0.4 s

Each step was seen to fail on a bad input:

- Against the RTL of a later commit, both equivalence proofs reported NOT-EQUIVALENT (for example
  "the designs differ at grid_credit in frame 690"), because the layout was older than the RTL.
- A netlist copy with the scan input of one flop tied to 0 failed the partition's shift on
  ``scan_out[3]`` ("after 3151 shifts: 0, expected 1") and the top's on bits 3, 7, 11 and 15.
- A copy of the register file in which an unreset register fed ``axi_bvalid`` failed the reset
  simulation ("axi_bvalid unknown ... 3 clk cycles after reset").

The reset simulation's finding was real. The output stage loads the smoothing index during reset,
and that index register had no reset. Commit ``70ee438`` resets it, after which the simulation
passes. In CI the steps now run on the partition's filled netlist and the top's placed one, and all
passed in the clean CI runs of ``e31391b`` and ``c690772``.
