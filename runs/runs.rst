Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in the mode ``func`` unless the row says otherwise. Placement
figures are taken with ideal clocks and placement parasitics. An empty cell
was not measured in that run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - P1
     - ``pss_search``
     - ``256ca4b``
     - detailed placement, then tree and global route
     - -0.55 placed, -0.17 after the tree
     - -55.26 placed, -8.27 after the tree
     - +0.05 after the tree
     - 0
     -
     - 623,306 um2 of cells at the floorplan, 58%
     - ``p1_partition_place.rst``
   * - P2
     - ``pss_search``
     - ``d6c821c``
     - detailed placement
     - +0.08
     - 0.00
     -
     -
     -
     - 58% at the floorplan
     - ``p2_partition_budgets.rst``
   * - T1
     - ``sync_top``
     - ``0464394`` RTL, ``035f591`` scripts
     - detailed placement
     - -1.74
     - -14.23
     - -0.51 before any hold repair
     -
     -
     - 0.697 mm2 of top cells, regions 37 to 44%
     - ``t1_top_place.rst``
   * - B1
     - ``sync_top`` bench
     - ``0b17820``
     - RTL simulation
     -
     -
     -
     -
     -
     - ``round_cycles`` 3,330
     - ``b1_bench.rst``
   * - M1
     - ``sync_top`` mutants
     - ``0b17820``
     - mutant baseline
     -
     -
     -
     -
     -
     - failed before any mutant
     - ``m1_mutants.rst``
   * - M2
     - ``sync_top`` mutants
     - ``db7ee73``
     - mutants and coverage
     -
     -
     -
     -
     -
     - 27 of 30 and 17 of 20 caught
     - ``m1_mutants.rst``
   * - M3
     - ``sync_top`` mutants
     - ``4317b7e`` bench, RTL with the timing changes in progress
     - mutants and coverage
     -
     -
     -
     -
     -
     - 29 of 30 and 19 of 20 caught
     - ``m1_mutants.rst``
   * - P3
     - ``pss_search``
     - ``d6c821c``
     - clock tree and global route
     - -1.11 at global route
     - -81.88
     - 0 violations
     - 0 (Metal2 75%, Metal3 64%, Metal4 30%)
     -
     -
     - ``p3_partition_route.rst``
   * - T2
     - ``sync_top``
     - ``435d7a9``
     - detailed placement
     - -2.25
     - -110.34
     -
     -
     -
     - spine 62.1%, other regions 35 to 44%
     - ``t2_top_place.rst``
   * - T3
     - ``sync_top``
     - ``07a14b0`` and an uncommitted ``hfb_ctrl``
     - detailed placement
     - -2.28
     - -47.50
     - -0.57 before any hold repair
     -
     -
     - spine 56.3%, other regions 32 to 41%
     - ``t3_top_place.rst``
   * - T4
     - ``sync_top``
     - ``c5dd97b`` and the ``ff14c11`` edits
     - detailed placement
     - -1.84
     - -17.30
     - -0.53 before any hold repair
     -
     -
     - spine 56.6%, other regions 30 to 38%
     - ``t4_t6_top_place.rst``
   * - T5
     - ``sync_top``
     - ``ff14c11``
     - detailed placement with setup repair
     - -0.27
     - -2.23
     - -0.55 before any hold repair
     -
     -
     - spine 31.7%, memory channel 51.5%, ingest gap 50.8%
     - ``t4_t6_top_place.rst``
   * - T6
     - ``sync_top``
     - ``ff14c11``, spine capped at 75%
     - detailed placement with setup repair
     - -0.55 (-0.03 in T6b, with the flow SDC corrected)
     - -12.49 (-0.03)
     - -0.54 before any hold repair
     -
     -
     - spine 40.2%, other regions 35 to 48%
     - ``t4_t6_top_place.rst``
   * - P4
     - ``pss_search``
     - ``9552aa4`` RTL, partition flow before ``d737b91``
     - GDS and a full sign-off run (not finished)
     - -0.244 in sign-off (``func``, slow)
     - -0.32 over 2 endpoints
     - met in sign-off
     - 0
     - 0 after detailed route, 0 antenna
     - 691,252 um2, 64%
     - ``p4_partition_final.rst``
   * - P5
     - ``pss_search``
     - ``9552aa4`` RTL, partition flow of ``d737b91``
     - GDS and a full sign-off run with ``--record``
     - +0.100 in sign-off (``func``, slow)
     - 0.00
     - +0.008 in sign-off (fast)
     - 0
     - 0 after detailed route, 0 antenna, sign-off ``drc`` 0
     - 696,613 um2, 64%
     - ``p5_partition_final.rst``
   * - T7
     - ``sync_top``
     - ``7cc57e2`` RTL and flow, ``13bbb5e`` post-tree hook
     - GDS
     - -0.66 placed, -0.51 after the tree, -3.12 at the flow's final report (a detour round an SRAM)
     - -92.5 at the final report
     - -0.12 at the final report
     - 0 (after 17 extra iterations)
     - 0 after detailed route, 0 antenna
     - 56,639 cells, regions 30 to 44% placed
     - ``t7_top_route.rst``
   * - T8
     - ``sync_top``
     - ``13bbb5e`` RTL, ``4e27b72`` flow, views of P5
     - GDS and a full sign-off run
     - -0.39 placed, -0.48 after the tree, -2.48 at global route, -4.63 in sign-off (slow)
     - -7.05 placed, -40.49 at global route
     - -0.355 / -0.206 / -0.139 in sign-off at slow / typical / fast
     - 0
     - 0 after detailed route, 0 antenna
     - regions 31 to 46% placed
     - ``t8_top_route.rst``
   * - T8 ECO
     - ``sync_top``
     - ``db5cf59`` ECO stage on the base of T8
     - GDS, sign-off layout, timing and LVS groups
     - -4.421 in sign-off (slow), +0.123 at typical
     - -86.00 at the flow's final report
     - +0.054 in sign-off (fast)
     -
     - 0 after detailed route, 0 antenna
     -
     - ``t8_top_route.rst``
   * - T8 ECO full
     - ``sync_top``
     - ``555b538`` with ``[decks] extra_rules = false``
     - full sign-off run on the ECO variant
     - -4.421 in sign-off (slow)
     -
     - +0.054 in sign-off (fast)
     -
     - sign-off ``drc``: 3 (TV1.b at the east edge of ``u_hfb_sram8``)
     - 1.064 mm2 of cells
     - ``t8_top_route.rst``
   * - T8 ECO2
     - ``sync_top``
     - ``555b538`` with the reset tree kept in the ECO
     - GDS, sign-off ``rtl`` passed; other groups lost with the machine
     -
     - -63.70 at the flow's final report
     -
     -
     - 0 after detailed route
     -
     - ``t8_top_route.rst``
   * - T9a, T9b
     - ``sync_top``
     - ``555b538`` with ``band_modules.tcl``
     - global route, stopped
     - 0.00 placed (T9b), -3.48 after the tree
     - -22.13 after the tree (T9b)
     -
     - 24,677 (T9a), 40,000 to 60,000 (T9b), not converging
     -
     -
     - ``t9_band_trials.rst``
   * - P5 rebuilt
     - ``pss_search``
     - ``555b538`` (partition flow unchanged since P5), 6 threads
     - GDS and the three views, on a new machine
     - +0.42 at the flow's final report, as in P5
     - 0.00
     -
     - 0
     - 0 after detailed route, 258 diodes
     - 47,349 cells, 696,613 um2, as in P5
     - ``p5_partition_final.rst``
   * - T10
     - ``sync_top``
     - ``ebaad83`` (``13bbb5e`` RTL), views of P5 rebuilt
     - GDS (base variant, before the ECO stage)
     - -0.39 placed, -2.48 at global route, -3.90 at the flow's final report (as T8)
     - -7.05 placed, -40.49 at global route, -71.85 final
     -
     - 0
     - 0 after detailed route
     - 59,415 cells, 1.057 mm2 (as T8)
     - ``t10_top_rebuild.rst``
   * - T10 ECO
     - ``sync_top``
     - ``6baa1f1``, rebuilt from the committed files with ``make all`` (partition again as P5)
     - ECO stage (reset tree kept) to GDS, full sign-off with ``--record``
     - -3.72 at the flow's final report; sign-off -4.423 slow, +0.133 typical, +2.164 fast; recovery +0.436
     - -63.70 at the flow's final report
     - +0.180, +0.104, +0.034 in sign-off
     - 0
     - 0 after detailed route; sign-off's main deck clean (TV1.b gone)
     - first run SIGNOFF FAIL: drc (pending row matching nothing, removed), lvs and levels (rebuilt partition not yet judged); second run, after the partition's, SIGNOFF OPEN (27 passed, only pending rows open); 59,841 cells
     - ``t10_top_rebuild.rst``
   * - T11, T12
     - ``sync_top``
     - ``5aa2149`` with ``lower_gaps = "wires"`` and ``band_modules.tcl``, 6 threads
     - global route (diagnostic, one congestion iteration), dropped
     - -1.17 (T11), -1.92 (T12) placed; -4.67 (T11), -2.26 (T12) after the tree
     - -10.77 (T11), -27.61 (T12) placed
     -
     - 97,210 (T11), 45,307 (T12), each at one hot spot
     -
     - row B's gaps kept for wires carry the crossings; the mirror piles cells up
     - ``t11_t12_band_channel_trials.rst``
   * - E1
     - ``sync_top`` bench and ``pss_search`` function checks, frozen and saturating-sum ECO RTL
     - ``f083665`` (patch of ``5cf7779``)
     - RTL simulation, coverage and mutants
     -
     -
     -
     -
     -
     - strong-cell run passes on both RTLs (largest sum 49,404 of 262,143); ``energy_comb`` unit bench fails on the frozen RTL and passes on the ECO; partition 100% lines, 99.4% branches, 26 of 30 and 17 of 20
     - ``e1_saturation_bench.rst``
   * - M4
     - ``sync_top`` and ``pss_search`` mutants
     - ``8aed119`` before, ``d01e391`` bench
     - mutants and coverage at both levels
     -
     -
     -
     -
     -
     - top 29 of 30 and 19 of 20, partition 26 of 30 and 18 of 20 caught
     - ``m4_mutants.rst``
   * - T13a, T13b
     - ``sync_top``
     - uncommitted states of the generator before ``42f8a3a``, 8 threads
     - global placement, stopped
     -
     -
     -
     -
     -
     - T13a: ``trk_sss`` 57% in the spine under row B's west group and 34% in the channel above it; T13b: global placement ended at an overflow of 0.22
     - ``t13_centre_column.rst``
   * - T13c
     - ``sync_top``
     - ``42f8a3a``, 8 threads
     - detailed route; final report stopped on PSM-0069 (VSS rails in rows between packed SRAMs)
     - -0.65 placed; -1.004 at global route before repair, +0.001 after it
     - -3.66 placed
     -
     - 0
     - 0 after detailed route
     - centre column 42.3%, memory channel 38.2% at placement; 71 pairs on 37 nets cross row B
     - ``t13_centre_column.rst``
   * - T14
     - ``sync_top``
     - ``7661f42``, 6 threads
     - global route, stopped in detailed route
     - -0.662 at global route before repair, -0.033 after it (1 endpoint)
     -
     -
     - 0
     -
     - SRAM slots by bank; 18 pairs on 10 nets cross row B
     - ``t13_centre_column.rst``
   * - T15
     - ``sync_top``
     - ``9b08d6e``, 8 threads
     - GDS and sign-off before its ECO stage
     - -0.16 placed; -0.027 at global route after repair; -0.31 in the flow's final report; sign-off -0.791
     - -0.65 placed; -0.93 in the flow's final report
     - sign-off -0.099 at fast, -0.117 at slow in ``shift``
     - 0
     - 0 after detailed route; main deck clean
     - T14 with the rows under 20 um removed (226); sign-off FAIL (clocks and record on T10's rows), open slack and electrical
     - ``t13_centre_column.rst``
   * - T15 rebuilt, ECO stage
     - ``sync_top``
     - ``cab0bdf``, 8 threads
     - GDS after the ECO stage, sign-off with ``--record``: SIGNOFF OPEN
     - the same as T15 to the final report; ECO repair -0.791 to -0.135 (estimate); -0.13 final report; sign-off -0.719 (23 endpoints); flat -0.127
     - -4.91 to -0.9 (estimate)
     - -0.117 to +0.071 in the repair
     - 0
     - 0 at iteration 44 of the ECO route
     - 36 repair and 149 hold buffers, 14 cells sized; the worst driver could not be buffered
     - ``t13_centre_column.rst``
   * - C2
     - ``sync_top`` and ``pss_search``
     - T15 ECO and P5 rebuilt at ``cab0bdf``
     - ``make clock-report``
     -
     -
     -
     -
     -
     - top registers 3.887 to 4.860 ns at slow (skew 0.973), partition pins 1.993 to 2.124 ns, offsets 0.20 to 0.33 ns over the views' tree
     - ``c2_clock_report.rst``
   * - E2 to E6
     - ``pss_search`` ECO
     - the ECO branch before ``bb5e812``, 6 threads
     - detailed route, stopped
     - E6: -1.84 before repair, +0.09 after (placement estimates)
     -
     - E6: +0.02
     -
     - 2 to 7 Metal2 markers beside write-clock trunks
     - each capped pass was a whole-block route: the incremental global route after ``pin_access`` left no wires
     - ``e2_partition_eco.rst``
   * - E7
     - ``pss_search`` ECO
     - ``6fbc2d0``, 6 threads
     - detailed route of the whole block, stopped at iteration 27
     - -1.84 before repair, +0.09 after
     -
     - +0.02
     -
     - 4 from iteration 16 to 27
     - 358 cells added, 72 frozen cells resized
     - ``e2_partition_eco.rst``
   * - E8
     - ``pss_search`` ECO
     - ``53b3db4``, 6 threads
     - GDS; views refused (LEF obstruction 0.48 um wider)
     - +0.01 after repair (estimates); -0.04 in the flow's final report
     - -0.09 in the flow's final report
     - +0.02 after repair
     - 0
     - 0 at iteration 53, then 39 + 1 diodes, 0
     - 477 cells added, 67 resized, 115 moved; 99.76% of frozen cells kept; density near the patch 65.0% (64.5% frozen)
     - ``e2_partition_eco.rst``
   * - E9
     - ``pss_search`` ECO
     - ``9b57c31``, 6 threads
     - detailed route, stopped
     - +0.16 after repair (estimates; margin 0.45 ns on every endpoint)
     -
     - +0.02
     -
     -
     - the repair stood at a frozen clock-gate enable it may not change
     - ``e2_partition_eco.rst``
   * - E10
     - ``pss_search`` ECO
     - ``417bd5a``, 6 threads
     - GDS
     - +0.25 after repair (estimates, net of the 0.45 ns endpoint margin); +0.162 in the flow's final report
     - 0.00
     - +0.006
     - 0
     - 0; 75, 1 and 36 diodes
     - 471 added, 181 resized, 168 moved; 99.65% kept
     - ``e2_partition_eco.rst``
   * - E11
     - ``pss_search`` ECO
     - ``80249f9``, 6 threads
     - GDS; its abstract fits the frozen one
     - +0.18 after repair (estimates); +0.125 in the flow's final report; -0.131 with sign-off's extraction
     - -0.32 with sign-off's extraction
     - +0.012 (flow), +0.005 (sign-off's extraction)
     - 0
     - 0; 77, 1 and 1 diodes
     - 466 added, 142 resized, 129 moved; 99.73% kept; density near the patch 65.2% (64.6% frozen)
     - ``e2_partition_eco.rst``
   * - G1
     - ``sync_top`` and ``pss_search``
     - T15 ECO and P5 at ``cab0bdf``, flat timing at ``e27ae50``
     - timing analysis
     - flat -0.719 (36 endpoints) with sign-off's extraction, -0.127 with the flow's; crossings -0.223
     -
     - flat ``shift`` -0.109 at fast
     -
     -
     - sign-off's slow SPEF has 1.12 times the flow's capacitance
     - ``g1_extraction_gap.rst``
   * - E12
     - ``pss_search`` ECO
     - try 3 at ``735fbe5``, 6 threads (tries 1 and 2 at ``09e7f7c`` and ``958bbd1`` stopped before detailed routing)
     - GDS; its abstract fits the frozen one
     - -0.01 after the placement rounds (net of the 0.45 ns margin), -0.49 on the global routes (net of 0.1 ns); 0.00 in the flow's final report; -0.235 (45 endpoints) in sign-off
     - -5.337 in sign-off
     - +0.017 (sign-off)
     - 0
     - 0 and 0 antenna violations
     - 478 added, 121 resized, 114 moved; 99.76% kept; density near the patch 64.8% (64.2% frozen)
     - ``e2_partition_eco.rst``
   * - T16
     - ``sync_top``
     - T15's flow rebuilt on a new machine at ``735fbe5``, 8 threads; its ECO stage stopped in detailed routing; the top with the ECO partition (E12) from its base variant
     - GDS (base variant and ``pss_eco``)
     - -0.04 in the flow's final report; -0.4495 (6 endpoints) in sign-off of the base variant
     - -0.04 (flow)
     - -0.0017 at fast on 1 endpoint (sign-off)
     - 0
     - 0
     - with the ECO partition: 0 cells added, resized or moved
     - ``t16_top_rebuild.rst``
   * - E13
     - ``pss_search`` ECO
     - ``b69b10e``, 4 threads; placement and repair as E12's third try, only the touched nets routed
     - GDS; its bounding box equals the frozen one
     - +0.12 in the flow's final report; -0.155 (65 endpoints) in sign-off
     - -3.944 in sign-off
     - +0.0089 (sign-off)
     - 0
     - 0 and 0 antenna violations
     - 370 added, 121 resized, 114 moved; 99.76% kept
     - ``e2_partition_eco.rst``
   * - E13 sr
     - ``pss_search`` ECO
     - inputs as at ``4f1470a``, 4 threads: E13 repaired against sign-off's extraction, 47 touched nets routed (variant ``eco_sr``)
     - GDS; view fit passes
     - +0.03 in the repair against sign-off's extraction; -0.189 (84 endpoints) in sign-off
     - -4.851 in sign-off
     - +0.0090 (sign-off)
     - 0
     - 0
     - 372 added, 126 resized, 118 moved; 99.75% kept
     - ``e2_partition_eco.rst``
   * - R1
     - both, with the ECO
     - ``make release`` on a clean checkout of ``f305810``, sign-off with ``--release`` at ``f1e89d0``
     - release 1.0: every level to GDS, sign-off at four levels, hand-off
     - top -0.4495 (6 endpoints), partition +0.0995, ECO partition -0.235 (45)
     - top -0.70, ECO partition -5.337
     - top -0.0017 at fast (1 endpoint)
     - 0
     - 0 at every level
     - as T16, P5 and E12
     - ``r1_release.rst``
   * - E14
     - partition ECO
     - ``0933efd``, ``PSS_SEARCH_ECO_STRAIGHTEN_ROUNDS=3``, 4 threads
     - failing chains straightened before the repair; stopped before routing
     - repair estimate -0.31 with the 0.45 margin (E13 -0.01)
     - -4.43 in the estimate
     - not read
     - not routed
     - not routed
     - not built
     - ``e2_partition_eco.rst``
   * - T17
     - top
     - ``a15515f``, 8 threads
     - four sample registers, enable drivers placed after the tree, final report on sign-off's extraction
     - -0.2867 on sign-off's extraction (flow's final report; 27 endpoints)
     - -2.24 unscaled
     - -0.0463 at fast (8 endpoints)
     - 0
     - 0
     - 10 slew and 4 capacitance pins
     - ``t17_t18_top.rst``, ``w1_correlation.rst``
   * - T17 ECO
     - top
     - ``a15515f``, ``make sync_top-eco NUM_CORES=6``
     - touched-net route of the top's ECO stage, 52 minutes
     - -0.5567 on sign-off's extraction (flow's final report)
     - not read
     - -0.0104 at fast (2 endpoints)
     - 0
     - 0
     - 8 slew and 7 capacitance pins
     - ``t17_t18_top.rst``
   * - T18
     - top
     - ``a14df74`` (top inputs as ``d9edf16``), 8 threads
     - estimates fitted to T17's extraction, setup margin 0.1 ns at global route
     - sign-off -0.15523 (1 of 16,213 endpoints, ``scan_in[12]``); flow's final report -0.0494
     - -0.155
     - +0.0385 at fast
     - 0
     - 0
     - 7 SRAM input slew and 2 SRAM output capacitance pins
     - ``t17_t18_top.rst``
   * - T19
     - top
     - ``f36465f`` (top inputs as ``c728f66``, the port repairs ``79c6be9``), 8 threads
     - T18's flow on the repaired RTL, synthesis to GDS in 80 minutes
     - global route -0.27 after repair; sign-off -0.22253 (41 of 16,287 endpoints, the candidate table's read); flow's final report on sign-off's extraction -0.2225
     - -3.769
     - +0.0386 at fast
     - 0
     - 0
     - 15 SRAM input slew and 5 SRAM output capacitance pins at slow
     - ``t19_port_repairs.rst``
   * - T20
     - top
     - base ``8bbd3ca``, ECO stage and sign-off ``a9480e0``, 8 threads
     - T19's causes mended (own write-data register for each bank, SRAM clocks on register-tree leaves, SRAM output buffers, port hold for flat timing), synthesis to GDS in 93 minutes, then the ECO stage without ``repair_design``, reading the port budgets on sign-off's extraction (12 nets routed again)
     - global route +0.044 after repair; base sign-off -0.0564 (2 of 16,932 endpoints, ``rpt_ready``); after the ECO stage +0.0792 (sign-off, every mode and corner met)
     - 0
     - +0.0390 at fast
     - 0
     - 0
     - no slew, capacitance or fanout pin over its limit
     - ``t20_top_mends.rst``
   * - T21
     - top
     - base ``064b66a``, ECO stage ``e5febe4``, 8 threads
     - T20's flow on the RTL with the candidate table's new rule, synthesis to GDS in 91 minutes, then the ECO stage, which moved ``rpt_ready``'s port buffer back to its pin and sized one SRAM address driver (4 nets routed again)
     - global route -0.184 after repair (``rpt_ready``); base, flow's report on sign-off's extraction -0.2668 (40 endpoints); after the ECO stage -0.26716 (sign-off, 8 of 16,932 endpoints: ``u_hfb_ctrl`` bank-1 select and ``rpt_ready``)
     - -0.7276
     - +0.0390 at fast
     - 0
     - 0
     - 3 antenna nets (ratio up to 310.56); no slew, capacitance or fanout pin over its limit
     - ``t21_table_rule.rst``
   * - T22
     - top
     - base ``064b66a`` (T21's), ECO passes ``4527ae2`` and ``5a246e6``, 8 threads
     - T21's routed base through the ECO stage's two passes: the first moved ``rpt_ready``'s buffer to its pin, resized 12 cells and added 3 hold buffers (36 nets routed again), the second gave 33 registers that capture ``rpt_ready`` a later clock through 29 ``sg13g2_buf_2`` and added 12 hold buffers (74 nets routed again)
     - +0.13058 (sign-off, every mode and corner met)
     - 0
     - +0.0563 at fast
     - 0
     - 0
     - no slew, capacitance, fanout or antenna violation
     - ``t22_eco_passes.rst``
   * - T23
     - top
     - ``4c5274e`` (RTL ``e3e6e4f``, the stale entry rule), 12 threads
     - T22's flow from synthesis: base to GDS in 135 minutes beside the partitions' rebuilds, then the ECO stage's two passes; the first moved ``rpt_ready``'s buffer to its pin and sized one SRAM data driver (27 nets routed again), the second pushed 1 register's clock (2 buffers) and added 5 hold buffers (13 nets routed again); sign-off not run to the end
     - global route -0.168 after repair; on sign-off's extraction as the ECO stage reads it: base -0.07, after pass 1 -0.08; after pass 2 -0.080452 (sign-off, not run to the end: 3 of 16,932 endpoints, ``u_hfb_sram8`` read data into bank 8's capture registers, the SRAM clocked 0.79 ns after them)
     - -0.1337
     - +0.0664 at fast
     - 0
     - 0
     - 2 slew pins at slow (``partition_antenna_357/A`` 2.555 against 2.507 ns on a seed broadcast net, ``u_hfb_sram0`` ``A_REN`` 0.6298 against 0.5952 ns); no antenna net
     - ``t23_stale_rule.rst``
   * - T24
     - top
     - base ``b0681d9`` (T23's inputs), ECO passes ``bb2e00d``, 12 threads
     - T23's RTL and base flow from synthesis (80 minutes), then the mended ECO stage: the first pass moved ``rpt_ready``'s buffer to its pin, pushed the clock of bank 8's and 9's read capture registers (12 ``sg13g2_buf_2``), resized 8 cells, sized 2 slew drivers, added 4 hold buffers (47 nets routed again); the second pushed 9 more registers' clocks (input ports and SRAM outputs), added 5 hold buffers (27 nets), and after the route, on its own extraction, sized ``u_hfb_sram0`` ``A_REN``'s driver (3 nets)
     - on sign-off's extraction as the stage reads it: base -0.07, after pass 1 +0.0644; after pass 2 +0.0643 (sign-off, every mode and corner met; ``u_hfb_sram8`` read data into bank 8's capture registers)
     - 0
     - +0.047924 at fast
     - 0
     - 0
     - no slew, capacitance, fanout or antenna violation; SIGNOFF PASS, 30 passed
     - ``t24_eco_clock_slew.rst``
