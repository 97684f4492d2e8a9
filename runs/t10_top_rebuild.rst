T10: the top rebuilt with the current flow (in progress)
========================================================

The build folder was lost with a machine. After the partition was rebuilt
with P5's figures (``runs/p5_partition_final.rst``), ``make sync_top-final``
rebuilt the top from the committed files at ``ebaad83`` (RTL frozen at
``13bbb5e``) on 8 threads, the machine otherwise idle apart from CI dry runs.
Against run T8 the flow removes the SRAM strap vias that stood 0.1 um from a
core rail's stack (``flow/sync_top/post_pdn.tcl``); the band placement of run
T9 is off.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - ``func`` WNS, TNS (ns)
     - other
   * - synthesis and floorplan
     - 1.5 min
     -
     - post_pdn: 3 TopVia1 pairs under 0.42 um, at x = 5,411 um, 3 strap vias removed, as on T8's floorplan
   * - placement
     - 6 min
     - -0.39, -7.05
     - as in T8
   * - clock tree and its repair
     - 5.5 min
     -
     - no chained rebuffer cells
   * - global route
     - 7.5 min
     - -2.48, -40.49
     - no overflow; as in T8

The rebuild reproduces run T8 through global route: the grid fix does not
move any cell. Detailed routing was running when this was written; the ECO
stage (with the reset tree kept) and the full sign-off run with ``--record``
come after it. Until then the standing figures of the top are those of run T8
and its ECO.
