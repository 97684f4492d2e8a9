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
no cell.

In a later session the build folder was lost again, and ``make all`` rebuilt
both levels from the committed files at ``6baa1f1``: the partition in about
50 minutes with P5's figures (47,349 cells, 696,613 um2, setup +0.42 ns in the
flow), the top to GDS with the figures above (final -3.90 ns, -71.85 ns), and
the ECO stage below, 3 hours in all on an otherwise idle machine (trials T11
and T12 ran beside it on 6 threads from the top's placement on).

ECO stage
---------

``make sync_top-eco`` (variant ``eco``, reset tree kept) read sign-off's
extraction of the base (setup -4.63 ns, hold -0.35 ns, TNS -104.91 ns in its
session). It left the reset tree's 6,043 nets and 313 buffers alone; design
repair inserted 99 buffers and resized 27 cells on 195 nets; setup repair
resized 221 cells and reached -3.88 ns; hold repair inserted 255 delay cells
(0.100 ns worst in its own estimate): 560 cells new or changed. Every net was
routed again from global routes, with three rounds of antenna repair, to 0
violations. The flow's final report: setup -3.72 ns, TNS -63.70 ns, hold
+0.035 ns; 59,841 cells besides fill.

Full sign-off
-------------

``signoff run signoff/sync_top.toml -j 8 --record`` on the ECO database
(48 minutes, DRC 40 of them):

.. code-block:: text

   SIGNOFF FAIL sync_top (not signed off): 24 passed; failed: drc, lvs, levels;
   open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

- ``drc``: the main deck found nothing; the group failed only because the
  pending row for the three TV1.b markers of run T8 matched nothing, so the
  power grid fix (``flow/sync_top/post_pdn.tcl``) removed them. The row was
  removed.
- ``lvs`` (12 of 13) and ``levels``: the partition's GDS, rebuilt in this
  session, had not yet been judged by a sign-off run of its own.
- ``rtl`` passed on this ECO's netlist.
- ``slack``, ``electrical``, ``clocks``: open on their pending rows.

After the partition's own run on its rebuilt GDS passed
(``runs/p5_partition_final.rst``) and the TV1.b row was removed, the same
command ran again on the same database (20 minutes, DRC 19 of them):

.. code-block:: text

   SIGNOFF OPEN sync_top (not signed off): 27 passed; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, faults, record

``drc`` (3 of 3), ``lvs`` (12 of 12) and ``levels`` now pass; every figure
below is the same in both runs. ``power`` now counts each partition with the
46.19 mW of its own run: 250.05 mW in all, where the first run, with no
partition run to read, had 65.28 mW for the top's own cells. The recorded row
in ``runs/signoff.csv`` is the second run's.

.. list-table::
   :header-rows: 1

   * - ``func``, corner
     - setup WNS (ns)
     - hold WNS (ns)
     - reset recovery (ns)
   * - slow
     - -4.423 (127 of 16,197 endpoints, ``u_trk_sss/magnitude_im[3]`` to
       ``square_im[20]``)
     - +0.180
     - +0.436
   * - typical
     - +0.133
     - +0.104
     - +3.048
   * - fast
     - +2.164
     - +0.034
     - +3.424

``shift`` meets setup by 22.18 ns or more and hold by the same figures as
``func``. Electrical: 16 pins over the slew limit at slow (worst 4.009 ns
against 2.507 ns in the rotator of ``trk_sss``), 19 over capacitance at slow,
9 at typical and 2 at fast (worst 542.3 fF against 300 fF on a long-wire
buffer); fanout met. One register clock pin at 150.46 ps against 150 ps at
typical. Keeping the reset tree cost nothing elsewhere: against T8's first
ECO, recovery went from -1.364 ns to +0.436 ns and setup at slow is the same
(-4.423 against -4.421 ns).

Flat timing
-----------

``make flat-sta`` on the ECO database and the rebuilt partition (each level's
final netlist and the flow's SPEF, one mode and corner a session):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns), failing
     - hold WNS (ns)
     - crossing paths at the partition ports, setup and hold (ns)
     - capture minus launch latency there (ns)
   * - ``func``, slow
     - -3.716, 95
     - +0.056
     - 0.633, 0.730
     - -0.774 to 0.682
   * - ``func``, typical
     - +0.133, 0
     - +0.024
     - 3.015, 0.398
     - -0.495 to 0.501
   * - ``func``, fast
     - +2.127, 0
     - +0.005
     - 4.386, 0.217
     - -0.394 to 0.393
   * - ``shift``, each corner
     - 22.857 or more, 0
     - as in ``func``
     - 33.400 or more, 0.217 or more
     -

No endpoint is unconstrained and every net is annotated. The script fails on
``func`` slow only. Its setup figure is the flow's (-3.72 ns), 0.7 ns better
than sign-off's own extraction (-4.423 ns).

Netlist checks
--------------

On the ECO database and the rebuilt partition, ``make netver-scan`` shifted
every chain (four of 1,170 flops in the partition; 20 at the top's ports, 16
of 1,170 and four of 1,885 or 1,886), ``make netver-xprop-final`` saw no X or
Z on ``fe_ready``, ``rpt_valid`` and ``corr_valid`` in 604 cycles from reset,
and ``make netver-latency`` found four stages on all 320 SRAM-to-partition
paths.
