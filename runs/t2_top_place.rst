T2: top placement after the RTL's path fixes
============================================

The top was placed with the RTL of ``435d7a9`` (per-bank select copies and
SRAM port registers, the report queue's prefetched head, the extra stage in
the predictions, fewer asynchronous resets), the spine at 100 um and the
wider gaps capped at 65% in global placement. The partitions entered as the
same stand-in views as in T1, and every top flop was a scan flop.

.. list-table::
   :header-rows: 1

   * - figure
     - T1
     - T2
   * - func WNS
     - -1.74 ns
     - -2.25 ns
   * - func TNS
     - -14.23 ns
     - -110.34 ns
   * - failing endpoints
     - 28
     - 12
   * - spine utilization
     - 44.2% (no scan swap)
     - 62.1%
   * - memory channel, ingest gap, row gaps
     - 39.7%, 43.4%, 37.4%
     - 44.2%, 40.6%, 34.9%

Every path of T1 now meets timing. The twelve that fail all end in the
candidate table's scan compare in ``trk_cand``: ``forward_hit`` fans out
through four ``sg13g2_buf_1`` cells before the 24-bit score compare, and a
``sg13g2_nor4_2`` there drives a long net (1.12 ns). The spine took the
logic that the 65% cap kept out of the gaps and rose to 62.1%, over the 52%
target. The next run makes the spine 130 um tall. The chains of the
partitions were not yet connected to the top's scan outputs in this run.
