P4: partition to GDS and its first full sign-off run
====================================================

The partition was rebuilt from ``9552aa4`` (the lane flags' clock gate open in
reset) with the partition flow as it stood before ``d737b91``: the post-tree
repair aiming 0.6 ns above zero and tree buffers of sizes 4 and 8, but not yet
the enable-driver placement or sign-off's RC factors in the estimates. Six
threads, 147 minutes from synthesis to GDS, of which 64 in detailed routing.
Its views were written from ``6_final``, one corner a session, and the top of
run T7 was placed with views of this same database after the tree, whose
pins are the same.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - after the tree and its repair
     - -0.24 ns at the gate enable of ``u_reference/u_shift_gate``, hold met
   * - global route
     - no overflow (49.9% of the resources), -0.15 ns after its repair
   * - detailed route
     - 0 violations after the last iteration, 0 antenna violations
   * - final (flow's estimate)
     - setup +0.135 ns, hold +0.021 ns
   * - cells
     - 46,912 (4,680 flops, 28 clock gates, 1,281 clock buffers, 4,197 repair buffers, 270 diodes), 691,252 um2, 64% of the core

The full sign-off run (``signoff run signoff/pss_search.toml -D
work=build/pss_search-r2``) gave, among the checks that had finished:

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -0.24389 ns (at least 0), u_reference/lane_start[3]$_DFF_PN0_/Q
                      to u_lanes/gen_pss[1].gen_lane[3].value_re[10]$_DFF_P_/D; 2 of 9388 endpoints miss
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 2 pins over; worst u_lanes/_35607_/Y 304 fF (at most 300)
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 0.30853 ns (at most 0.3), u_reference/lane_start[8]
   FAIL  structure    unread_input: test_mode
   ERROR mutants      the bench does not build: rtl/bc_spine.sv: Can't find definition of 'bc_valid_a'
   ERROR gatesim      the same
   PASS  lock, design, size, crossings, placement, equiv, parasitics, corners, exceptions, constrained, sdc,
         routing, grid, coverage, bench, rtl, lvs, power, ir

Every miss sits on the lane flags of ``pss_ref``, whose clock gate now opens
in reset: its enable takes ``rst_n``, and the flags behind it drive every
lane. The partition flow since ``d737b91`` moves each gate's enable driver
beside the gate before the post-tree repair, which is aimed at that path;
it has not been rerun on this database. ``test_mode`` is now listed as an
unread input of the partition, with its reason (``structure`` then passes,
7 of 7, on the same database), and the bench's assertions
no longer reach into the partition (``13bbb5e``), so mutants and gatesim can
build; neither has been rerun yet. The static drop from the Metal5 supply
pins at the workload's power is 0.05% (0.66 mV worst on VDD), against the
partition's 1.5%.
