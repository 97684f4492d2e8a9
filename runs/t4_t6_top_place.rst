T4 to T6: top placement with placement-stage repair and a capped spine
======================================================================

All three runs placed the top at the slow corner with ideal clocks, 5% OCV and
0.22 ns uncertainty, on 4 threads. Timing below is the mode ``func`` from
``constraints/sync_top.sdc``, read in OpenSTA on the placed database with
placement parasitics. Each run took 26 to 30 minutes to place.

T4 placed ``c5dd97b`` with the edits to ``trk_cand`` and ``rpt_mux`` that went
into ``ff14c11``, on the T3 floorplan (spine 130 um). The candidate and report
paths were gone, but the bank AND-OR chain that reached one sample register
at the centre now crossed the whole strip:

.. code-block:: text

   u_hfb_ctrl/g_bank[4].select_lane[0]$_SDFF_PN0_/Q  ->  u_hfb_ctrl/replay_data[2]$_DFF_P_/D
     1    0.12    2.11    1.92    7.86 v u_hfb_ctrl/_3838_/Y (sg13g2_nand4_1)
                                 -1.84   slack (VIOLATED)
   u_sched_hyp/start_phase[2]  ->  u_sched_hyp/rate_value[*]      -0.84
   u_sched_hyp/offset_copy[3]  ->  u_sched_hyp/sss_last[*]        -0.78

The spine was still at 56.6%. For T5 the sample register was split into three
(west, centre and east columns, see the plan's broadcast table), which the
spine repeaters OR in the next cycle, so the broadcast stays at four cycles.
The spine became 160 um with a partial blockage of 50% during global
placement, and a setup repair (``flow/sync_top/post_detail_place.tcl``) now
runs once on the legal placement, since the remaining paths in ``sched_hyp``
were unit-size drivers on select nets, not logic depth. T5 reached -0.27 ns
in ``func``, but the spine fell to 31.7% and pushed the memory channel to
51.5%.

T6 raised the spine's cap to 75%. Its repair reported -2.37 ns and stopped on
``u_search0/scan_en``: the flow reads the SDC with ``scan_en`` free, so that
shift paths get hold repair, and timed it at the functional period into every
scan mux. That mode now bounds ``scan_en`` (and ``rst_n``, through the test
bypass) by the 40 ns shift period, which is the only mode where they change.
The detailed placement step with its repair was then run again on the same
global placement with the corrected SDC (T6b); the floorplan, synthesis and
global placement are T6's.

.. list-table::
   :header-rows: 1

   * - figure
     - T4
     - T5
     - T6
     - T6b
   * - ``func`` WNS, TNS (ns)
     - -1.84, -17.30
     - -0.27, -2.23
     - -0.55, -12.49
     - -0.03, -0.03 (one endpoint)
   * - ``shift`` WNS (ns)
     -
     -
     -
     - met
   * - hold before any repair (ns)
     - -0.53
     - -0.55
     - -0.54
     - -0.54
   * - spine
     - 56.6%
     - 31.7%
     - 40.3%
     - 40.2%
   * - memory channel, ingest gap, row gaps
     - 38.1%, 29.7%, 30.5%
     - 51.5%, 50.8%, 43.9%
     - 44.9%, 47.9%, 34.7%
     - 44.9%, 47.9%, 34.7%
   * - floorplan check (full mode)
     - 31 passed, 1 failed
     - 32 passed
     - 32 passed
     - 32 passed

The die is 6,756.96 x 1,220.94 um (5.53:1) from T5 on. T4 and T5 read the
partition's views from the P2 placement, T6 from a clock-tree database of the
partition (1.37 to 1.77 ns of insertion delay at the slow corner), which
changes the partition pins' arrivals. The last endpoint of T6b,
``u_trk_sss/sign_q_a``, is left to the repair after the clock tree. Hold is
not repaired before the tree.

Clock tree and global route of T5 and T6
----------------------------------------

T5 was taken through the clock tree as a trial, with the partition's views
from a clock-tree database of the partition. With a buffer every 100 um the
trunk took 0.13 ns a buffer, and the registers' clock latency came out at
4.75 to 6.75 ns (2.0 ns of spread) at the slow corner. The top now spaces its
tree buffers 400 um apart. On T6b this gave latencies of 2.06 ns at the
partitions' clock pins (whose own trees add 1.37 to 1.77 ns) up to 5.18 ns at
the latest top register. After the post-tree repair, which added 2,914 hold
buffers (0.7% of the area), ``func`` read -0.10 ns on the bank capture
registers, apart from the partitions' ``scan_in`` pins (-0.48 ns), where the
partition's timing view keeps the scan path that ``scan_en`` = 0 turns off
inside the partition.

Global route of T6 did not converge. With the layer adjustments of 0.65
(Metal2), 0.5 (Metal3) and 0.15 (Metal4, Metal5) it overflowed on 5,523
global cells after ten extra iterations (6,143 tracks), and 4,799 after
fifteen (7,972), mostly vertical wires with no capacity over the SRAMs of row
B, where every net between the spine and the memory channel must pass
through the five gaps. With 0.3, 0.3, 0.1 and 0.1 the overflow fell to 364 at
the tenth extra iteration and rose again to 1,772 at the twentieth, now at the
pin edges of both rows inside the 60 um memory channel, among the read data,
capture and byte-select nets. The run was stopped. The next run (T7) gives
the memory channel the plan's full 120 um, with the lower adjustments, and
takes the spine to 140 um.
