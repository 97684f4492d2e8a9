T9: band placement trials on run T8's floorplan (dropped)
=========================================================

Aim: keep each large module of the top on one side of SRAM row B, so that
the tracker's nets are no longer routed round the SRAMs' ends (run T8: 1.4 mm
of route for pins 170 um apart, setup -4.6 ns at sign-off). Every trial
started from run T8's synthesis and floorplan with the flow of ``555b538``
and was judged at placement or global route. None reached detailed routing,
and their databases are not kept. The flow places as in run T8; the script of
the last trial stays in ``flow/sync_top/band_modules.tcl`` and runs only with
``SYNC_TOP_BANDS=1``.

.. list-table::
   :header-rows: 1

   * - trial
     - method
     - result
   * - regions
     - the placer's own regions (``dbRegion``, ``dbGroup``) for the two bands
     - stopped at once with GPL-0301: each region counted the row-less area of
       the whole core (1.28 mm2 of dummies) as fixed against its own; the
       port buffers of ``buffer_ports`` joined no group
   * - blockage
     - global placement of one band at a time behind a hard blockage over
       the other, with and without ``-skip_initial_place``
     - GPL-0305: cells that the first steps took into the blockage stayed
       there, overflow stuck at 0.667; with a high initial density penalty
       the overflow swung between 0.3 and 0.6 for 1,700 iterations
   * - T9a
     - mirror the cells of each listed module that lie in the other band
       into their own (same x, order in y reversed), incremental global
       placement, mirror again; south: ``trk_sss``, ``trk_cand``,
       ``rpt_mux``, ``sched_hyp``, ``ingest_requant``, ``bc_spine``
     - incremental placement drew 28% of the moved cells back over the row,
       and the second mirror piled them against it; global route overflow
       rose from 8,479 to 24,677 in its passes (y 840 to 960 um, x 3,200 to
       5,600 um) and the run was stopped
   * - T9b
     - mirror only, with the split that has the fewest nets between the
       bands (1,134 against 1,521); south: ``trk_loop``, ``trk_cand``,
       ``rpt_mux``, ``sched_hyp``, ``bc_spine``, the rest north
     - placed setup 0.00 ns (T8: -0.39 ns); after the tree -0.15 ns; the
       flow's rebuffer-chain removal of four names (the tool's message said 59
       buffers; see below) left -6.54 ns, repaired to -3.48 ns, TNS -22.13 ns; global route overflow
       40,000 to 60,000 along row B (y 840 to 960 um, x 4,000 to 5,200 and
       near 6,000 um) and over the partitions, not converging; stopped

Diagnosis: with the modules split, every net between the bands crosses row
B, and the only crossings are the row's gaps and its ends; the gaps do not
have the tracks for 1,134 nets and their fanout. A band split needs wider
gaps in row B (a floorplan change that moves the SRAMs) or a split along x.
Neither was tried.

Found on the way: ``flow/sync_top/post_cts.tcl`` removes rebuffer chains by
name, and in run T9b ``remove_buffers`` reported 59 buffers removed where four
names were given. Mended at ``5aa2149``: ``remove_buffers`` reads names as
patterns and, where none matches, removes every buffer it can (4,207 on the
partition's placed database for one unknown name), so the flow now looks each
name up exactly and checks the cell count (``make flow-selftest``). In trial
T11 the message said 54 for eight names while the cell count fell by exactly
eight, so the message is no count of cells, and whether T9b lost more than
four cells was not measured.
