T13: a central logic column that no SRAM row cuts
===================================================

Runs T8 to T12 kept five data SRAMs in each row with gaps of 394 um. Global
placement does not see that an SRAM blocks Metal1 to Metal4, so it spread the
tracker over both sides of row B, and the router took those nets round the
macros (T10 after its ECO stage: -4.423 ns at sign-off, worst path
``u_trk_sss`` ``magnitude_im`` to ``square_im``). T13 changes the floorplan
instead of moving cells after placement. T13c ran the flow inputs committed in
``42f8a3a``; T13a and T13b ran earlier, uncommitted states of the same
generator. All ran on 8 threads with the partition views of run P5.

T13a: rows packed toward the ends
---------------------------------

Row A took six data SRAMs and the table beside the ingest gap, row B four
data SRAMs, two at each end, so that row B opened into a bay of 3,411 um.
The spine under row B's groups stayed open to logic. Global placement put
``trk_sss`` 57% in the spine under the west group and 34% in the memory
channel above it, and ``trk_loop`` 44% in the same part of the spine. The wall
had only moved to the row's ends, and the run was stopped after global
placement.

T13b: the spine's ends closed
-----------------------------

The spine under row B's groups became a soft blockage. The top's cells then
had 1.79 mm2 of free core for 0.86 mm2 of cells, and global placement ended
at an overflow of 0.22 against its 0.10 target::

   [WARNING GPL-0324] Divergence detected between reported values.
   [WARNING GPL-0999] Revert to iter: 1286 overflow: 0.224

The closed spine wasted 0.45 mm2, so the run was stopped there.

T13c: row B's groups over a wire channel
----------------------------------------

Row B's groups moved down to stand over a 50 um channel above ``u_search0``
and ``u_search3``, which carries the wires to those partitions' pins and
repair buffers only (soft blockages). The memory channel takes the freed
height at the ends (211 um), and the centre is one column of 3,391 x 410 um
from the partitions' pins to row A. Every top cell lies in the centre column,
the memory channel or the ingest gap, which join without a wall.

Placement, by module (share of each module's cell area, after global
placement of T13c):

.. code-block:: text

   module                      um2   centre, below row B top   centre, above   ingest   channel west   channel east
   u_trk_sss                 75232    0.4                        9.0             1.7      88.9           0.0
   u_trk_loop                78652   29.7                       56.1             0.5      13.6           0.0
   u_trk_cand                85881   16.6                       61.1             0.1       0.0          21.9
   u_rpt_mux                142951   60.8                       39.2             0.0       0.0           0.0
   u_cfg_regs                93538   11.7                       70.0            17.8       0.5           0.0
   u_sched_hyp               68441   84.3                       14.0             0.0       0.0           1.7
   u_hfb_ctrl               158560   15.7                       14.7             0.0      24.9          44.7

``make check-floorplan`` on the placed top: centre column 42.3% of
1.3748 mm2, memory channel 38.2% of 0.6711 mm2, ingest gap 25.4% (limit 52%);
no cell in the end channels.

Global route, with the flow's repair after it (``5_1_grt.log``)::

   [INFO GRT-0096] Final congestion report:
   Total          2408698        861977           35.79%             0 /  0 /  0
   [INFO RSZ-0094] Found 120 endpoints with setup violations.
          0* | ... |   -1.004 |  -8.6 |  -39.3 |  120 | u_trk_cand/u_table/u_macro/A_DIN[18]
       final | ... |    0.001 |   0.0 |    0.0 |    0 | u_hfb_ctrl/g_bank\[3\].captured\[8\]$_DFF_P_/D
   [INFO FLW-0009] Clock clk slack 0.001

.. list-table:: Global route, slow corner, global-route parasitics
   :header-rows: 1

   * - run
     - overflow
     - setup before repair
     - setup after repair
   * - T8 (five SRAMs a row)
     - 0
     -
     - -0.39 placed; -4.63 at sign-off after routing
   * - T11, T12 (band mirror)
     - 97,210 and 45,307
     -
     - not reached
   * - T13c
     - 0
     - -1.004 ns, 120 endpoints
     - +0.001 ns

``make row-crossings ROW_STAGE=5_1_grt`` lists the nets that still have a
driver and a load on the two sides of row B outside the centre column. Of
56,770 nets, 71 driver-load pairs do, on 37 nets. One starts and ends at a
register (``u_bc_spine`` east seed strobe into ``u_search3``). The other 36
start at a register and end at logic: 29 are the peak port of ``u_search3``
into ``trk_cand`` cells that global placement put in the memory channel above
row B's east group (placement-estimate slack +0.85 to +3.35 ns), six are
repair buffers on the broadcast bus and ``rst_n`` of ``u_search0`` (+3.5 ns
and more), and one is a scan path (+0.005 ns, timed in ``func`` by the flow
only). Slack here is a placement estimate.

Not judged at this stage: clock slew, electrical limits and hold at
sign-off's extraction, which follow after detailed routing.

T13c routed, and its final report
---------------------------------

Detailed routing of T13c ended with no violation, but the flow's final report
stopped on the power grid::

   [WARNING PSM-0038] Unconnected shape on net VSS at (1608.960um, 1114.880um) - (1624.320um, 1115.320um), layer: Metal1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

``cut_rows`` leaves rows of about 15 um in the 20 um between neighbouring
SRAMs. No cell can stand there, since the halos cover them, and their VSS
rails meet no TopMetal1 stripe (45.6 um pitch). From T15 on,
``flow/sync_top/post_tapcell.tcl`` removes every row under 20 um (226 rows).

T14 and T15: SRAM slots by bank
-------------------------------

A reviewer who had only the requirements, the plan and T13c's floorplan found
that banks in order along row A and then row B put bank 5 at the east end of
row A, 4.2 to 5 mm from its column group's sample register at the west
(finding F1 in the design review). A column is banks c and c + 5, which share
one write data register, and the sample registers take the columns in groups
(west 0 and 1, centre 2, east 3 and 4). In T14 the plan names each slot's
bank, so that columns 0, 1, 3 and 4 stand one bank over the other at the ends
and column 2 takes row A's two slots at the centre column's edges. T14 was
stopped in detailed routing once T13c's final report had failed, and T15 is
T14 with the short rows removed (the same placement, since no cell could use
those rows).

.. list-table:: Global route, slow corner, global-route parasitics
   :header-rows: 1

   * - run
     - overflow
     - setup before repair
     - setup after repair
     - crossings of row B (pairs, nets, nets not between registers)
   * - T13c
     - 0
     - -1.004 ns, 120 endpoints
     - +0.001 ns
     - 71, 37, 36
   * - T14
     - 0
     - -0.662 ns, 90 endpoints
     - -0.033 ns, 1 endpoint (``u_sched_ephem`` ``delay_step[23]``)
     - 18, 10, 10
   * - T15
     - 0
     -
     - -0.027 ns
     -

In T14 the crossings of row B are two ``u_bc_spine`` east copies into
``u_search3`` (register to register), its scan output, and repair and fan-out
buffers on nets of the outer partitions (placement-estimate slack +0.19 ns on
the scan path, which the flow times in ``func``, and +1.4 ns or more on the
others).

T15 routed, and sign-off before its ECO stage
---------------------------------------------

Detailed routing of T15 took 64 minutes on 8 threads and ended with no
violation. The flow's antenna round then put in 79 diodes for 55 nets and
routed them again with no violation, and the final report passed the grid
check (static IR drop 0.37% and 0.38% of VDD and VSS). Its final timing at
the slow corner was -0.31 ns (TNS -0.93 ns).

``signoff run signoff/sync_top.toml -D variant=base`` on T15 (the base
variant, since the ECO stage has not run on it), excerpt::

   OPEN  slack        35 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.79141 ns (at least 0), u_hfb_ctrl/g_bank[7].captured[50]$_DFF_P_/Q to u_hfb_ctrl/replay_parts[10]$_DFF_P_/D; 40 of 16197 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.098489 ns (at least 0), u_trk_cand/mem_clear$_DFF_PN0_/Q to u_trk_cand/u_table/u_macro/A_DIN[30]; 3 of 16197 endpoints miss
           fail hold/shift/slow_1p08V_125C: -0.11654 ns (at least 0), u_hfb_ctrl/g_bank[2].port_address[2]$_DFF_P_/Q to u_hfb_ctrl/g_bank[2].captured[5]$_DFF_P_/SCD; 7 of 16197 endpoints miss
   OPEN  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 16 pins over; worst u_cfg_regs/g_stage[4].u_stage_gate/u_icg/GATE 4.185 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_hfb_ctrl/_4051_/Y 348.1 fF (at most 300)
   FAIL  clocks       10 of 11 items passed
           fail pending/slew/*: nothing fails under the pending row sync_top:clocks:slew/*: remove the row

The run ended ``SIGNOFF FAIL sync_top (not signed off): 27 passed; failed:
clocks, record; open: slack, electrical`` after 20 minutes on 10 threads.
DRC (main deck), LVS (12 of 12), antenna, routing, grid and IR drop pass.
``record`` fails because T15's figures differ from T10's row in
``runs/signoff.csv``, which this run did not replace. The run read
``signoff/pending`` as it stood for T10, so the clock row's
failure only says that T15 meets clock slew (leaves of six sinks), and the
row was removed. ``make check-floorplan`` on T15's placement passes (33 of
33): centre column 44.2%, memory channel 29.2%, ingest gap 31.0%.

.. list-table:: Sign-off at the slow corner in ``func``
   :header-rows: 1

   * - run
     - setup
     - endpoints missing
     - slew and capacitance pins at slow
     - clock slew at typical
   * - T10 before its ECO stage (old floorplan)
     - -4.629 ns
     - 207
     -
     -
   * - T10 after its ECO stage (old floorplan)
     - -4.423 ns
     - 127
     - 16 and 19
     - 150.46 ps, one pin over
   * - T15 before its ECO stage
     - -0.791 ns
     - 40
     - 16 and 5
     - met

T15 rebuilt, and its ECO stage
------------------------------

The build folder was lost with a machine. ``make pss_search-final
pss_search-views`` and then ``make sync_top-eco`` at ``cab0bdf`` (8 threads,
beside the partition ECO's run E8 on 6) rebuilt the partition with P5's
figures and the top with T15's: setup -0.03 ns at global route, detailed
route with no violation, two antenna rounds, and -0.31 ns (TNS -0.93 ns) in
the flow's final report, as before. The partition's sign-off on the rebuilt
GDS (``signoff run signoff/pss_search.toml -j 3``) gave ``SIGNOFF PASS
pss_search: 29 passed``, with the recorded figures (setup +0.0995 ns, hold
+0.0081 ns).

The top's ECO stage (``flow/common/eco_repair.tcl``, sign-off's extraction
of T15 at slow and fast) then read:

.. code-block:: text

   eco_repair: before
   worst slack max -0.79
   worst slack min -0.12
   tns max -4.91
   [INFO RSZ-0036] Found 39 capacitance violations.    (28 slew, 5 fanout)
   [INFO RSZ-0038] Inserted 36 buffers in 61 nets.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_hfb_ctrl/g_bank\[7\].captured\[50\]$_DFF_P_/Q
       final |       0 |      14 |        0 |      0 |     6 |    +0.0% |   -0.135 |        0.0 |       -0.9 |     23 | u_trk_cand/read_q\[15\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 149 hold buffers.
   eco_repair: 212 cells new or changed, 0 removed, 58460 nets to route again

Repair against sign-off's extraction took the worst setup path from -0.791
to -0.135 ns (23 endpoints, worst now the candidate table's read data into
``u_trk_cand`` ``read_q``), with sizing and pin swaps only, and removed the
hold misses (+0.071 ns at the end of hold repair). It could not buffer the
worst path's driver (``captured[50]``, 363 fF). Its detailed route of the
whole top stood at 15 violations from about iteration 20 to 43 and ended
with none at iteration 44. The figures above rest on the slow
corner's extraction of T15 with the repair's own placement estimates for the
new buffers, so they are estimates of what sign-off would find.

After the ECO stage's route, its final report gave -0.13 ns (TNS -0.46 ns).
``signoff run signoff/sync_top.toml -j 6 --record`` (variant ``eco``)
ended ``SIGNOFF OPEN sync_top (not signed off): 28 passed; open: slack,
electrical``, with setup -0.71937 ns at slow in ``func`` on 23 of 16,197
endpoints (``u_hfb_ctrl/g_bank[2].select_lane[6]`` to ``replay_parts[8]``),
hold +0.048 ns, one slew pin (``u_trk_cand/u_table/u_macro/A_DIN[33]``,
0.835 ns against 0.595 ns at slow) and three capacitance pins (worst
``wire32746`` 385.7 fF). ``make flat-sta`` on the flow's SPEF of both levels
gave ``func`` slow setup -0.127 ns on 9 endpoints and ``shift`` hold -0.024,
-0.037 and -0.074 ns on 2 endpoints at slow, typical and fast; the paths
across the partition pins met (setup +0.313 ns, hold +0.211 ns). The two
extractions differ by 0.6 ns on the worst path, which was not analysed
further. ``make netver-scan``, ``netver-xprop-final``, ``netver-latency``,
``check-floorplan``, ``clock-report`` and ``row-crossings ROW_STAGE=5_1_grt``
passed on it; their figures are in the build folder and not yet in the
documents. The top's worst paths are the bank capture registers of
``u_hfb_ctrl`` into the replay multiplexer, long wires whose drivers the
repair could not buffer.
