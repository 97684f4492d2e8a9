T7: top with the 120 um memory channel, through global route
=============================================================

The top was rebuilt from ``7cc57e2`` with the memory channel at the plan's
120 um, the spine at 140 um (capped at 75% during global placement), global
route adjustments of 0.3 on Metal2 and Metal3 and 0.1 on Metal4 and Metal5,
the tree buffers 400 um apart, and the partition's views written from the
clock-tree database of the partition built from ``9552aa4`` (one corner a
session). The die is 6,624.96 x 1,247.4 um (5.31:1). Placement and the tree
ran on 4 and 6 threads (30 and 15 minutes).

.. list-table::
   :header-rows: 1

   * - stage
     - ``func`` WNS, TNS (ns)
     - hold
     - other
   * - placement with setup repair
     - -0.66, -3.00
     - -0.59 before repair
     - spine 32.4%, memory channel 44.0%, ingest gap 40.1%, row gaps 30.0%; floorplan check 32 of 32
   * - clock tree and post-tree repair
     - -0.51, -1.38
     - +0.06 (2,307 hold buffers)
     - register clock latency 3.48 to 4.95 ns at the slow corner, partition clock pins at 2.50 ns
   * - global route
     - 
     - -0.17 in the flow's mode on scan inputs of the report queue
     - no overflow (Metal2 32%, Metal3 58%, Metal4 8%, Metal5 38%), after 17 extra iterations

The worst path runs from ``doppler`` to the ephemeris record in
``sched_ephem``: a 24-bit ripple adder and one ``sg13g2_nand3b_1`` that drives
0.17 pF in 1.83 ns. The placement repair had strung nine unit buffers on it.
``flow/sync_top/post_cts.tcl`` now removes chains of such buffers after the
tree and repairs again by sizing only. It found two at that point, and the
path stayed at -0.51 ns, so the cell that drives the long net is the cause,
and the path is left for the repair after routing.

The partitions' clock pins are reached about 1 ns ahead of the top's
registers, which matches the insertion delay of 1.37 to 1.77 ns that the
partition's slow view gives (``max_clock_tree_path``), so the tree builder
took the views' latency into account. The SRAM clock pins are sinks of the
same tree, at 4.65 to 4.95 ns.

Detailed route and GDS
----------------------

Detailed routing on 8 threads took 59 minutes to reach no violation
(29,293 after the first pass, 8,494 and 7,247 after the next two, mostly
shorts and spacing on Metal2), and the 59 antenna violations it then found
took one more repair and routing pass. Fill and the GDS merge with the
routed partition's GDS followed. The flow's final report, with the extracted
parasitics, gives setup -3.12 ns (TNS -92.5 ns) and hold -0.12 ns. The worst
setup paths are reset recovery from ``u_reset_sync/stages[1]`` into the
top's registers: the synchronized reset drives about 7,500 reset pins across
the die through the flow's buffering alone, and the flow's repairs leave
recovery paths alone. 56,639 cells are placed (7,543 flops, 2,019 clock
buffers, 10,101 repair buffers, 619 diodes).

The layout and timing groups of the sign-off run (``--only placement,
macros, grid, routing, antenna, parasitics, corners, slack, clocks,
electrical, sdc, constrained, exceptions``, with the routed partition of run
P4) gave:

.. code-block:: text

   PASS  placement, antenna, grid, parasitics, corners, exceptions, constrained, sdc
   FAIL  macros       lef/pss_search: the obstructions on Metal1 to Metal5 differ from the routed partition's abstract
   FAIL  electrical   slew/func/slow_1p08V_125C: 159 pins over; worst u_trk_sss/_4416_/A1 5.059 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 94 pins over; fanout: 9 tree buffers over 8
   FAIL  slack        setup/func/slow_1p08V_125C: -4.1053 ns, u_cfg_regs/gain_rate[0] to u_trk_loop/frequency_error[19];
                      282 of 16197 endpoints miss
                      hold/func: -0.064 (slow), -0.065 (typ), -0.091 ns (fast) on 9, 4 and 17 endpoints
   FAIL  clocks       slew/func/typ_1p20V_25C: 311.75 ps (at most 150); 35 of 7543 pins over

The routing check had not finished when this record was written, and drc,
lvs, ir and the function and logic groups were not started at this level.
The slews and capacitances that sign-off extracts are far beyond what the
flow repaired against its own estimate, so the next pass runs a design repair
after global route and after detailed route, and builds a tree for the
synchronized reset.

Flat timing
-----------

``make flat-sta`` timed both levels flat from their final netlists and the
flow's SPEF of each (one nominal extraction, read for each partition copy
with ``-path``), one mode and corner a session:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns), failing
     - hold WNS (ns), failing
     - crossing paths at the partition ports, setup and hold (ns)
     - capture minus launch latency there (ns)
   * - ``func``, slow
     - -3.124, 131
     - -0.117, 13
     - 0.804, 0.791
     - -0.684 to 0.728
   * - ``func``, typical
     - 0.561, 0
     - -0.065, 4
     - 3.075, 0.451
     - -0.422 to 0.482
   * - ``func``, fast
     - 1.727, 0
     - -0.054, 13
     - 4.307, 0.241
     - -0.296 to 0.357
   * - ``shift``, each corner
     - 22.9 or more, 0
     - as in ``func``
     - 33.5 or more, 0.241 or more
     -

No endpoint is unconstrained and every net is annotated. The paths that
cross into and out of the partitions meet setup and hold at every corner;
the misses are the top's own (reset recovery at slow, and a few hold
endpoints on SRAM data inputs and the report queue's scan inputs).

Correction
----------

The worst setup path of the final report and of flat timing is not reset
recovery. It runs from ``u_cfg_regs/gain_rate[0]`` to
``u_trk_loop/frequency_error[19]`` through two single-fanout nets of
``trk_loop`` (``sg13g2_o21ai_1`` driving 0.27 pF and ``sg13g2_a21oi_1``
driving 0.31 pF, 3.05 and 2.24 ns). Their pins lie about 170 um apart, on
either side of an SRAM of the lower row, and the global route takes them
round the SRAM's end at x = 800 um, about 1.4 mm of wire. Recovery from
``u_reset_sync/stages[1]`` met in sign-off (+0.35 ns at slow), so the
synchronized reset needs no tree of its own. In run T7, ``trk_loop``,
``trk_sss`` and ``trk_cand`` had 41%, 37% and 23% of their cells in the memory
channel and most of the rest in the spine band below the lower SRAM row.
