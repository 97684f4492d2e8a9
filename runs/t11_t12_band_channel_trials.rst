T11, T12: band placement with the lower row's gaps kept for wires (dropped)
==========================================================================

Aim: test the diagnosis of run T9 (``runs/t9_band_trials.rst``), that the
band split overflowed because the nets between the bands had to cross SRAM
row B through gaps full of logic. Global route gives no vertical track over an
SRAM: on T10's global route no guide of any net lies more than 15 um inside an
SRAM's outline, though the SRAM's Metal4 obstructions leave 3.33 um gaps
between straps (OpenROAD's global router keeps one bounding rectangle of a
macro's obstructions a layer, by its pull request 1594; read, not tested
here), and every net between the bands must pass a gap of row B or the ends.

Method: the flow of ``5aa2149`` with two changes, run from synthesis with
6 threads on the partition views of the rebuild (``make sync_top-cts`` with
``SYNC_TOP_BANDS=1``):

- ``[sram] lower_gaps = "wires"`` in the plan: ``flow/floorplan/floorplan.py``
  makes the five gaps of row B (394 um each) soft blockages, so that only
  repair buffers are placed there and their Metal2 and Metal4 carry the
  crossings (about 1,300 vertical tracks a gap after the layer adjustments);
- the band placement of run T9b (mirror only, the same split).

.. list-table::
   :header-rows: 1

   * - stage
     - ``func`` WNS, TNS (ns)
     - other
   * - global placement, band mirror
     - -1.46, -33.25
     - 12,642 cells mirrored, none left outside its band
   * - resize, detailed placement
     - -2.01, -30.07; -1.17, -10.77
     - detailed placement moved cells up to 663 um (average 8 um)
   * - clock tree and ``post_cts.tcl``
     - -0.70, -10.11 before the rebuffer-chain removal; -4.67 (flow report)
       after it
     - 8 chained rebuffer cells removed by exact name (the cell count fell
       by 8, while the tool's message RSZ-0026 said 54); the worst path after
       the second repair is the reset recovery path through a chain of
       ``sg13g2_buf_1`` fanout buffers (-5.31 ns)
   * - global route (the flow's)
     -
     - still in its extra iterations to remove overflow after 30 minutes;
       stopped
   * - global route (diagnostic, one congestion iteration, same layer
       adjustments)
     -
     - total overflow 97,210 (Metal2 22,740, Metal3 32,703, Metal4 33,388,
       Metal5 8,379); 70% of it east of x = 5,600 um in row B, the memory
       channel and row A; row B west of x = 5,600 um about 5,300

Diagnosis: the crossings of row B west of x = 5,600 um routed with little
overflow, so gaps kept for wires do carry the nets between the bands. The
overflow comes from the mirror: in T10's placement the spine between
x = 4,800 and 6,400 um held about 69,000 um2 of cells of modules that the
split puts north, and the mirror keeps x. Cell area of the north band between
x = 5,600 and 6,400 um rose from 52,000 to 90,000 um2 (about 80% of the
memory channel there), and the spine east of x = 5,600 um was left empty.
A band split must balance the area of each band along x, not only in total:
either a split that follows where the modules already lie (``trk_sss`` south
at the east end, trial T12 below), or a placement that sees the bands from
its start (not run). The database of this trial is not kept.

T12 repeated the trial with run T9a's split (south: ``trk_sss``,
``trk_cand``, ``rpt_mux``, ``sched_hyp``, ``ingest_requant``, ``bc_spine``;
the rest north, ``trk_loop`` included) in a variant of its own, mirror only.
10,804 cells were mirrored; placed WNS -1.92 ns (TNS -27.61 ns); after the
tree and ``post_cts.tcl`` (8 chained rebuffer cells removed by name) -2.26 ns,
TNS -50.10 ns. The diagnostic global route (one congestion iteration)
overflowed 45,307 in total (Metal2 9,905, Metal3 10,661, Metal4 18,152,
Metal5 6,589), this time mostly between x = 4,000 and 4,800 um in row B and
the spine; elsewhere row B's crossings routed with little overflow. The
placed density there was not read; in T11 the same kind of hot spot came from
the mirror's local density. The database is not kept.

The plan key ``lower_gaps`` stays in ``flow/floorplan/floorplan.py``
(default ``"logic"``, as in every other run) so that these trials can be run
again.
