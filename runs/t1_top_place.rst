T1: trial placement of the top
==============================

The top was synthesized from the RTL committed as ``0464394`` and placed with
the scripts of ``035f591`` on a die of 6,756.96 x 1,152.90 um. The partitions
entered as views written from the P1 database (one corner a session), which
stand in until the partition's routed abstract exists.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top logic cells, flops
     - 34,922, 6,784
   * - top cell area, free core, utilization
     - 0.697 mm2, 1.777 mm2, 39.2%
   * - spine, memory channel, ingest gap, row gaps
     - 44.2%, 39.7%, 43.4%, 37.4%
   * - func WNS, TNS, failing endpoints
     - -1.74 ns, -14.23 ns, 28
   * - shift setup slack
     - +22.55 ns
   * - hold before any repair
     - -0.51 ns

The worst paths were all fan-out across the strip:

* ``u_hfb_ctrl/select_byte`` to the replay sample register, -1.74 ns. One
  byte-select register feeds all ten banks across 6.7 mm before the AND-OR
  chain.
* ``u_rpt_mux`` head pointer through the 32-word read mux to the output
  register, -1.35 ns.
* SRAM write and select enables to the far bank, -0.85 ns.
* the ephemeris prediction and configuration valid bits, -0.75 and -0.42 ns.
* reset recovery into about 6,700 top flops, -0.20 ns.

Each is being fixed in the RTL: a select copy and the enables registered
beside each bank, a prefetched head word in the report queue, a pipeline stage
in the predictions, and fewer asynchronous resets on datapath registers.

The outline derivation (``flow/floorplan/outline.py``) shows that the plan's
bands do not fit the outline that 52% top utilization alone would give
(6,757 x 1,103 um leaves 374 um for bands that need 423 um), because the top
logic is 0.63 mm2 against the plan's 0.34 mm2. The committed outline keeps
every top region at or under 52%. Clock tree, routing and IR were not run.
