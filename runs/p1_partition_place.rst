P1: first placement of the partition
====================================

The partition was synthesized from the RTL of ``ed53652`` with the flow of
``256ca4b`` (hierarchical synthesis, area-script ABC, ABC buffers removed) and
placed on a die of 1,615.68 x 680.40 um, sized for 58% after the scan swap.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells without ABC buffers and ties
     - 36,961
   * - flops, clock gates
     - 4,680, 28
   * - cell area after the scan swap, with the tie cells of flops without reset
     - 623,306 um2
   * - utilization at the floorplan, placed, after the tree
     - 58%, 61%, 66%
   * - placed WNS, TNS
     - -0.55 ns, -55.26 ns
   * - after the tree and the post-tree repair: WNS, TNS, hold
     - -0.17 ns, -8.27 ns, +0.05 ns
   * - global route overflow (Metal2, Metal3, Metal4 usage)
     - 0 (76%, 64%, 31%)

Every placed violation started at a port. The worst were recovery paths from
``rst_n`` to the asynchronous resets (329 endpoints, -0.55 ns), where the
buffer tree to about 800 flops took 2.27 ns of the 1.69 ns that a 70% budget
left. Next came ``peak_ready`` to the peak port register (-0.19 ns, six levels
after the input buffer, because the kit has no flop with an enable). The worst
register-to-register path had +0.35 ns.

The fix went into the budgets (run P2) rather than the RTL, because both pins
are driven by a single top flop near the centre column. An exclusive region
for ``energy_comb`` was also tried in this run and dropped: detailed placement
moved cells by up to 532 um and WNS fell to -7.3 ns.

The cell count is about twice the plan's first estimate of 17,500 and within
the planned 35,000. Lanes are 19,444 cells, the energy unit 8,607, the peak
unit 5,566 and the rotator 2,223.
