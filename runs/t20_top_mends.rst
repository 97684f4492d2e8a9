T20: the top's misses after the port repairs, mended at their causes
===================================================================

T19 laid out the port repairs with T18's flow and ended further from the
targets than T18: setup -0.2225 ns on 41 endpoints, 15 SRAM data-input slew
pins, 5 SRAM data-output capacitance pins, and flat hold from the top's input
ports missed at fast. T20 mends each cause in the RTL or the flow and lays
the top out once more from synthesis (8 threads, partition P5 as it was),
followed by the top's ECO stage on the routed database.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - miss in T19
     - cause, read on T19's sign-off extraction
     - mend
   * - ``u_trk_cand/read_q``, 36 endpoints, -0.2225 ns
     - The tree builder puts every SRAM clock pin on its macro tree, together
       with the four partitions and the clock gates, and pads each SRAM branch
       with delay buffers up to the latency of the gated subtrees and the
       partitions' own trees. The table was clocked at 4.93 ns against
       3.73 ns for ``read_q``, and the ten buffer banks 0.4 to 0.9 ns after
       their capture registers. The access takes 5.67 ns of the 7.233 ns
       period, so only about 0.98 ns of lateness fits.
     - The SRAM clock pins leave the clock net before the tree is built and
       join the nearest register-tree leaf with room after it
       (``flow/sync_top/sram_clocks.tcl``, ``PRE_CTS_TCL`` and the first of
       ``CTS_ADJUST_TCL``).
   * - ``u_sched_ephem/delay_step`` from ``ephemeris[49]``, -0.219 ns
     - Two hold delay cells (1.57 ns at slow) on the first net of the 24-bit
       step adder. The gated shadow clock of ``cfg_regs`` reaches
       ``ephemeris`` 0.47 ns before ``sched_ephem``'s registers at fast, and
       the global-route hold repair backs a delay cell out only when the
       design's worst slack falls below the setup margin. With the table's
       read at -0.27 ns at that stage, it padded this path down to that
       figure.
     - No own change: with the table's read met, the global-route repair
       keeps its setup margin on every path.
   * - ``u_cfg_regs/register_data[7]``, -0.092 ns
     - The readback select fans out from ``read_address`` through unit
       buffers that the global-route repair left at -0.27 ns of worst slack.
     - As above.
   * - 15 data inputs of ``u_hfb_sram2`` and ``u_hfb_sram7`` over the 0.595 ns
       slew limit
     - One write-data register for each column. Column 2's banks stand at the
       two edges of the centre column, 1.8 mm apart, so its register sat
       between them and drove each pin through a buf_8 and 800 to 1,450 um of
       wire.
     - Each bank has its own write-data register and clock gate, loaded only
       for a write to that bank (``hfb_ctrl.sv``, ``g_write``). Synthesis
       keeps them apart, since each has its own gated clock.
   * - 5 data outputs of ``u_hfb_sram3`` and ``u_hfb_sram4`` over 64 fF
     - The first wire segment from the pin to the long-wire buffer or the
       capture register (up to 285 um) was within the repair's 20% margin on
       its estimate and over the limit on the extraction.
     - After global placement each SRAM data output net gets one dont_touch
       buf_4 12 um outside the macro's halo, in line with its pin
       (``flow/sync_top/sram_outputs.tcl``, 688 buffers).
   * - flat ``func`` hold at fast, -0.043 ns on 7 endpoints from input ports
     - Flat timing counts the ports' budgets from the mean clock arrival over
       both levels' registers, 0.24 ns before the top's own mean at fast, and
       the top's flow repaired port hold against its own mean only.
     - In the flow's mode the SDC sets the inputs' minimum delay 0.3 ns
       earlier than sign-off's budget, so the flow repairs port hold for the
       earlier reference too (``constraints/sync_top.sdc``).
