T10: the top rebuilt with the current flow, to GDS
==================================================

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
   * - detailed route
     - 35 min
     -
     - 0 violations
   * - fill, final report (flow's extraction) and GDS
     - 3 min
     - -3.90, -71.85
     - 41 slew, 13 capacitance and 10 fanout violations; 59,415 cells besides fill, 1.057 mm2; as in T8

The rebuild reproduces run T8's base database figure for figure, on an idle
machine in about an hour (T8 took three on a loaded one): the grid fix moves
no cell. Not yet run on it: the ECO stage (with the reset tree kept), and the
full sign-off run with ``--record``, whose DRC is to show whether the three
TV1.b markers are gone. Until then the standing sign-off figures of the top
are those of run T8 and its ECO.
