# Sandflat-SYNC

Sandflat-SYNC is the NR-NTN downlink sync searcher and tracker of a LEO repeater chip. It stores each 5 ms half-frame of 1.92 Msps samples from the digital front end, replays it to four hardened search partitions (`pss_search`) that correlate it against the three PSS sequences under different Doppler and Doppler-rate hypotheses, combines their peaks in a candidate table, confirms the best candidate on its SSS, and sends an absolute timing and frequency correction back to the front end. It is implemented in IHP SG13G2 at 138.24 MHz with eleven SRAMs.

![Routed sync_top, run T24](runs/sync_top_final_t24.png)

Routed `sync_top` of run T24 after the two passes of its ECO stage (variant `eco2`; base from synthesis at `b0681d9`, ECO passes at `bb2e00d`, drawn from its database by `scripts/layout_png.py`): ten 256 x 64 SRAMs of the half-frame buffer (red) packed toward the ends of two rows and placed by bank, the 256 x 48 candidate table (yellow) in the upper row beside the ingest gap, the four partitions (blue), and the top's logic coloured by module in one centre column joined to the memory channel. T22 is in `runs/sync_top_final_t22.png`, T23 after both ECO passes (not signed off) is in `runs/sync_top_final_t23.png`, T21 in `runs/sync_top_final_t21.png`, T20 is in `runs/sync_top_final_t20.png`, T19 in `runs/sync_top_final_t19.png`, T16 with the ECO partition in `runs/sync_top_final_t16_pss_eco.png`, the partition alone in `runs/pss_search_final.png`.

The design is **not signed off** as a whole: the partition with the late change (E13, -0.155 ns on 65 endpoints) does not pass, so the top with it stays open on `levels`. The top is signed off on its current RTL, with the stale entry rule (`e3e6e4f`): run T24 (`runs/t24_eco_clock_slew.rst`; base from synthesis at `b0681d9`, ECO stage's two passes at `bb2e00d`, recorded with `--record` in `runs/signoff.csv`) gives SIGNOFF PASS, 30 passed, setup +0.0643 ns at slow and hold +0.047924 ns at fast, with no slew, capacitance, fanout or antenna violation, and flat timing of both levels (`make flat-sta`) is met at every mode and corner. The partition `pss_search` is signed off (SIGNOFF PASS, P5; rebuilt and signed again for T24 with the same figures). T23, the same base through the ECO stage as it was before, failed on setup at slow (-0.080452 ns, SRAM bank 8's read data into its capture registers, the SRAM clocked 0.79 ns after them) and on 2 slew pins; the stage now pushes the clock of registers that capture SRAM and partition outputs and sizes the drivers of pins over their slew limit, before the route and, in its second pass, after it on its own extraction. The top's RTL carries six repairs at its ports (`79c6be9`) and two changes of the table rule (`4edb12b`, `e3e6e4f`), each with a test that fails on the RTL before it (`make faults-before`) and passes after (`make faults`). Release 1.0 is commit `f1e89d0`; no later release is made.

## Release 1.0

Release 1.0 is commit `f1e89d0`. Its layouts were built by `make release` on a clean checkout of `f305810` in an empty build folder (02:49 to 05:49 on 2026-12-24, 15 cores): both levels from RTL to GDS, the partition's ECO (E12's settings, whole-block route) and its views, the top with the ECO partition, the pin and placement comparisons, the netlist checks and flat timing. That run passed `SIGNOFF_RECORD=1` beside the release bars, which the sign-off command refuses (`SIGNOFF ERROR: CI and releases compare figures with the record`), so its four sign-off steps did not run; `make signoff` now stops at once on that pair. The checkout then moved to `f1e89d0`, which differs from `f305810` only in `runs/signoff.csv` (the top's slack figures of T16's base variant, recorded with `--only slack --record`) and in that script, so every stage's inputs are the same, and `signoff run --release` was run at each level on those layouts:

| level | database | `signoff run --release` verdict | failing items |
|---|---|---|---|
| `pss_search` | frozen partition (P5's flow, rebuilt) | SIGNOFF PASS: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults | none; setup +0.0995 ns, hold +0.0081 ns, record passes |
| `sync_top` | T16, the flow's base variant | SIGNOFF FAIL: 29 passed; failed: slack, electrical; not applicable: frozen, rebuilt, faults | setup -0.4495 ns at slow in `func` on 6 of 16,197 endpoints (`u_hfb_ctrl` `g_bank[7].select_lane[4]` to `replay_parts[13]`); hold -0.0017 ns at fast on 1 (`u_cfg_regs` `ephemeris[104]`); 30 slew pins at slow (worst the `u_cfg_regs` stage clock-gate enable, 3.483 ns against 2.507 ns) and 2 capacitance pins (317.4 and 315.3 fF against 300). The release bars leave nothing open, so these pending rows fail. Passed: lock, design, size, structure, equiv, crossings, coverage, placement, grid, bench, antenna, power, parasitics, corners, routing, ir, constrained, clocks, exceptions, sdc, lvs, macros, gatesim, drc, rtl, mutants, levels, goals, record |
| `pss_search_eco` | partition ECO as E12 (whole-block route) | SIGNOFF FAIL: 29 passed; failed: slack; not applicable: macros, rebuilt, levels, faults | setup -0.23466 ns at slow on 45 of 9,388 endpoints (`lane_k[1]` to `sum_value[41]`), as E12; hold +0.017 ns; record passes |
| `sync_top_pss_eco` | T16 base with that ECO partition | SIGNOFF FAIL: 29 passed; failed: slack, electrical, levels; not applicable: rebuilt, faults | slack and slew as the top's; 3 capacitance pins, the top's two and `place25969` at 616.7 fF (at most 600), which the ECO partition's views add; `levels`: the ECO partition's run fails. Passed among others: frozen, equiv, lvs, drc, ir, gatesim, mutants, goals, record |

Other steps of that build: the frozen partition, its views and the top to GDS; `eco-src`, `pss_search-eco`, `pss_search-eco-views`, `sync_top-pss-eco`; `pss_search-eco-compare` PASS (99.76% kept; 478 added, 121 resized, 114 moved); `sync_top-pss-eco-compare` PASS (100% kept, no cell changed); `check-floorplan`, `netver-scan`, `netver-xprop-final` and `netver-latency` pass. Flat timing fails as the sign-off does: frozen (`make flat-sta`) `func` slow setup -0.450 ns on 25 endpoints, crossings -0.094 ns (a partition's reset recovery), `func` fast hold -0.002 ns on 1, `shift` fast hold -0.060 ns on 3; with the ECO (`make flat-sta-eco`) -0.450 ns on 222 endpoints (the ECO partition's miss in each copy), crossings -0.105 ns, `shift` fast hold -0.054 ns. `make handoff HANDOFF_ECO=1` in that checkout: 56 files, 1158.1 MB, the manifest check passes. The top's own ECO stage (`make sync_top-eco`) is not in the release: on T16 its whole-top route had not finished after 1 hour 38 minutes, so the top's final database is the flow's base variant (`SYNC_TOP_FINAL_VARIANT`, `mk/sync_top.mk`). Run record: `runs/r1_release.rst`.

## Targets and measured figures

| target | specification | measured | run, commit |
|---|---|---|---|
| clock `clk` | 7.233 ns (138.24 MHz), setup at slow 1.08 V 125 C with 5% OCV and 0.22 ns uncertainty; placed WNS no worse than -0.36 ns | partition placed +0.08 ns (P2, `d6c821c`); top placed -0.39 ns in `func` | T8, `4e27b72` |
| | signed off with no negative slack | partition +0.100 ns in sign-off at slow in `func` (met) | P5, `8d323cf` |
| | | top -4.423 ns in sign-off at slow in `func` on 127 endpoints (not met), +0.133 ns at typical, +2.164 ns at fast, reset recovery +0.436 ns at slow; -4.629 ns on 207 before the ECO stage (T8) | T10 ECO, `6baa1f1` |
| | | new floorplan at global route after the flow's repair (global-route parasitics, slow): -0.027 ns, 0 overflow; T14 -0.033 ns on one endpoint; T13c +0.001 ns | T15 `9b08d6e`, T14 `7661f42`, T13c `42f8a3a` |
| | | new floorplan routed, before its ECO stage: flow's final report -0.31 ns; sign-off -0.791 ns at slow in `func` on 40 of 16,197 endpoints (worst `u_hfb_ctrl` bank 7 capture to `replay_parts`), typical and fast met | T15, `9b08d6e` |
| | | new floorplan after its ECO stage: sign-off -0.719 ns at slow in `func` on 23 endpoints (not met), typical and fast met; flow final report -0.13 ns | T15 ECO, `cab0bdf` |
| | | T15's flow rebuilt with the partition views at sign-off's capacitance, base variant: sign-off -0.4495 ns at slow in `func` on 6 endpoints (not met), flow final report -0.04 ns; its ECO stage not finished | T16, `735fbe5` |
| | | partition with the saturating-sum ECO: sign-off -0.235 ns at slow on 45 of 9,388 endpoints (not met; E11 -0.170 ns on 8) | E12, `735fbe5` |
| | | partition ECO with only the touched nets routed, every frozen wire kept: sign-off -0.155 ns at slow on 65 of 9,388 endpoints (not met); its second step repaired against sign-off's extraction: -0.189 ns on 84 (not met) | E13 `b69b10e`, E13 sr `4f1470a` |
| | | release 1.0: the top (T16 base) -0.4495 ns on 6 endpoints, the partition +0.0995 ns, the ECO partition (as E12) -0.235 ns | R1, `f1e89d0` |
| | | four sample registers and placed enable drivers, flow's final report on sign-off's extraction (scaled SPEF): -0.2867 ns at slow on 27 endpoints (worst the candidate table SRAM's late clock to `read_q`), hold -0.046 ns at fast; not signed off in full | T17, `a15515f` |
| | | T17's ECO stage with the touched-net route: 52 minutes, final report on sign-off's extraction -0.5567 ns (worse than its repair's -0.28 ns) | T17 ECO, `a15515f` |
| | | fitted estimates (T17's extraction), setup repaired to 0.1 ns at global route (+0.117 ns there): sign-off -0.155 ns at slow in `func` on 1 of 16,213 endpoints (`scan_in[12]` to `u_search3`), every register-to-register path met; flow's final report on sign-off's extraction -0.049 ns; full sign-off: 27 passed, slack and electrical open, record failed (not recorded) | T18, `a14df74`, sign-off at `975a297` |
| | | partition ECO with the failing chains straightened before the repair: repair ended at -0.31 ns in its estimate (E13 -0.01 ns), stopped before routing | E14, `0933efd` |
| | | six port repairs, laid out once from synthesis: global route -0.27 ns after its repair (the candidate table's read); sign-off -0.2225 ns at slow in `func` on 41 of 16,287 endpoints (not met: 36 `u_trk_cand/read_q` from the table SRAM, whose clock arrives 1.26 ns after theirs, 4 `u_sched_ephem/delay_step`, 1 `u_cfg_regs/register_data`), +1.360 ns at typical, +2.115 ns at fast, reset recovery +0.512 ns at slow, `shift` met; full sign-off with `--record`: SIGNOFF OPEN, 28 passed | T19, `f36465f` |
| | | the causes of T19's misses mended (own write-data register for each bank, SRAM clocks on register-tree leaves, SRAM output buffers, port hold for flat timing), laid out once from synthesis: global route +0.044 ns after its repair; base sign-off -0.0564 ns on 2 endpoints (`rpt_ready` through the flow's port-hold delay cells); after the ECO stage, which now reads the port budgets on sign-off's extraction, sign-off +0.0792 ns at slow in `func` on 16,932 endpoints (met), every mode and corner met; table read +0.630 ns | T20, base `8bbd3ca`, ECO and sign-off `a9480e0` |
| | | the candidate table's new rule, laid out once from synthesis with T20's flow: global route -0.184 ns after its repair (41 endpoints, `rpt_ready` into `u_rpt_mux`, whose port buffer the placer left 941 um from its pin); flow's final report on sign-off's extraction -0.2668 ns on 40 endpoints; after the ECO stage, which moved that buffer back to the pin, sign-off -0.26716 ns at slow in `func` on 8 of 16,932 endpoints (not met: `u_hfb_ctrl` `generator_index[0]` to `g_bank[1].port_select` and `port_write`, -0.267 and -0.261 ns; `rpt_ready` to `u_rpt_mux`, to -0.044 ns); typical and fast met | T21, base `064b66a`, ECO `e5febe4` |
| | | T21's routed base through the ECO stage's two passes, the second giving `rpt_ready`'s capture registers a later clock: sign-off +0.13058 ns at slow in `func` (met), +1.391 ns at typical, +2.100 ns at fast | T22, `5a246e6` |
| | | the stale entry rule, laid out from synthesis with T22's flow on 12 threads: global route -0.168 ns after its repair; on sign-off's extraction as the ECO stage reads it, base -0.07 ns, after the first pass -0.08 ns, after the second pass's repair -0.08 ns on 16 endpoints; sign-off (not run to the end) -0.080452 ns at slow in `func` on 3 of 16,932 endpoints (`u_hfb_sram8` read data into bank 8's capture registers, the SRAM clocked 0.79 ns after them; not met), +1.4263 ns at typical, +2.1227 ns at fast | T23, `4c5274e` |
| | | the stale entry rule's layout again, through the mended ECO stage (a later clock for registers that capture SRAM and partition outputs in both passes, every pin over its slew limit sized at its driver, the second pass's routed result extracted and its slew pins sized): sign-off +0.0643 ns at slow in `func` (met; `u_hfb_sram8` read data into bank 8's capture registers), +1.4066 ns at typical, +2.1283 ns at fast; on sign-off's extraction as the stage reads it, base -0.07 ns, after the first pass +0.0644 ns | T24, base `b0681d9`, ECO `bb2e00d` |
| hold | 0.05 ns uncertainty, every corner | T24 after its ECO stage: top +0.047924 ns at fast, +0.12952 ns at typical, +0.20244 ns at slow, both modes (sign-off, met); T23 after its ECO stage: top +0.0664 ns at fast (sign-off's slack reports, run not finished; met); T22 after its ECO stage: top +0.0563 ns at fast (sign-off, met); T21 after its ECO stage: top +0.0390 ns at fast (sign-off, met); T20 after its ECO stage: top +0.0390 ns at fast (sign-off, met); T19: top +0.0386 ns at fast, +0.151 ns at slow, both modes (met); T18: top +0.0385 ns at fast, +0.159 ns at slow (sign-off's slack group and the flow's final report on its extraction); release 1.0: top (T16 base) -0.0017 ns at fast on 1 endpoint (`u_cfg_regs` `ephemeris[104]`, not met), partition +0.008 ns (met), ECO partition +0.017 ns (E12) and +0.0089 ns (E13); earlier: partition +0.008 ns at fast (met); top T10 +0.180, +0.104 and +0.034 ns at slow, typical and fast after the ECO stage (met), -0.355 ns before it; T15 before its ECO stage -0.099 ns at fast on 3 endpoints (a clear flag into the table's data pins) and -0.117 ns at slow in `shift` on 7 | T24, T23, T22, T20, T19, P5, T10 ECO, T15 |
| flat timing of both levels | no negative slack, every mode and corner | T24 with P5 (`make flat-sta`, sign-off's extraction of both): every mode and corner met, `func` slow setup +0.064 ns (the top's bank-8 read capture), typical +1.446 ns, fast +2.128 ns, `func` and `shift` hold +0.044 / +0.024 / +0.008 ns at slow / typical / fast, crossings setup +1.574 ns and hold +0.703 ns at slow. T24 with E13 (`make flat-sta-eco`): `func` slow setup -0.130 ns on 188 endpoints (the 20 that its report lists are all E13's own `u_energy` paths inside the partitions), typical +1.448 ns, fast +2.128 ns, hold +0.043 / +0.024 / +0.009 ns in both modes, `shift` met; not met. T23 with P5 (`make flat-sta`): `func` slow setup -0.081 ns on 3 endpoints (the top's own bank-8 miss; not met), typical +1.446 ns, fast +2.129 ns, hold +0.044 / +0.024 / +0.008 ns in both modes, crossings setup +1.555 ns and hold +0.703 ns at slow, `shift` met; T23 with E13 not run. T22 with P5 (`make flat-sta`, sign-off's extraction of both): every mode and corner met, `func` slow setup +0.100 ns (the partition's own paths), typical +1.407 ns, fast +2.071 ns, `func` and `shift` hold +0.044 / +0.024 / +0.008 ns at slow / typical / fast, crossings setup +0.862 ns and hold +0.163 ns. T22 with E13 (`make flat-sta-eco`): `func` slow setup -0.128 ns on 184 endpoints, all inside the partitions (E13's own paths in each copy), hold met everywhere (+0.043 / +0.024 / +0.009 ns); not met. T21 after its ECO stage with P5 (`make flat-sta`, sign-off's extraction of both): `func` slow setup -0.267 ns on 2 endpoints (the `u_hfb_ctrl` bank-1 select; the `rpt_ready` endpoints meet flat), typical +1.407 ns, fast +2.071 ns; `func` and `shift` hold +0.044 / +0.024 / +0.008 ns at slow / typical / fast (met); crossings setup +0.862 ns and hold +0.160 ns; not met. T21 with E13 (`make flat-sta-eco`): `func` slow setup -0.267 ns on 186 endpoints (the top's two and E13's own paths in each copy), hold met everywhere (+0.043 / +0.024 / +0.009 ns); not met. T20 after its ECO stage with P5 (`make flat-sta`, sign-off's extraction of both): every mode and corner met, `func` slow setup +0.100 ns, typical +1.500 ns, fast +2.240 ns, `func` and `shift` hold +0.044 / +0.024 / +0.008 ns at slow / typical / fast (the fast figure is the partition's own), crossings setup +0.616 ns and hold +0.148 ns; T20's base gave the same hold figures. T19 with P5 (`make flat-sta`, sign-off's extraction of both): `func` slow setup -0.2225 ns on 41 endpoints (the top's own), typical +1.547 ns, fast +2.165 ns; `func` fast hold -0.043 ns on 7 endpoints and `shift` fast hold -0.077 ns on 9, all from top input ports (`fe_data`, `fe_valid`, `scan_in`, `rpt_ready`, `rst_n` to `u_reset_sync`), which the flat budget reference reads 0.24 ns earlier than the top's own; partition crossings met (reset recovery +0.349 ns, hold +0.058 ns); not met. T15 after its ECO stage with P5, sign-off's extraction and netlist of each level (G1, `e27ae50`): `func` slow setup -0.719 ns on 36 endpoints (not met), typical +1.512 ns and fast +2.180 ns; `func` hold +0.044 / +0.024 / +0.008 ns at slow / typical / fast; `shift` hold -0.037 and -0.109 ns at typical and fast on 2 endpoints (removal of `u_reset_sync` from `rst_n`, not met), +0.044 ns at slow; partition port crossings setup -0.223 ns at slow (`u_search0` `peak_valid` to `u_trk_cand`, not met), hold +0.154 ns; every net annotated, no endpoint unconstrained. With the flow's SPEF, which has 1/1.12 of sign-off's capacitance at slow, the same design read -0.127 ns. T16 base with P5 rebuilt: `func` slow setup -0.450 ns on 25 endpoints, crossings -0.094 ns (a partition's reset recovery), `shift` hold -0.060 ns at fast; T16 with the ECO partition (E12, `make flat-sta-eco`): -0.450 ns on 222 endpoints (the ECO partition's miss in each of the four copies), crossings -0.105 ns, `shift` hold -0.054 ns at fast (not met) | T24; T23; T22; T21; T20; T19; G1; T16, `735fbe5` |
| hypotheses a half-frame | at least 800 (4 x 691,200 / `round_cycles`) | 830 (`round_cycles` 3,330) | B1, `0b17820` |
| partition size | 35,000 cells planned | 39,749 cells at synthesis (sign-off `synth_cells`; 36,962 without ABC's 2,779 buffers and 8 tie cells), 4,680 flops; 47,349 cells and 696,613 um2 routed | P5 |
| top size | 30,000 cells planned | T24: 39,108 cells at synthesis (sign-off `synth_cells`), 1.077 mm2 of cells routed; T21: 39,082 cells at synthesis (sign-off `synth_cells`), 1.069 mm2 of cells routed; T20: 39,230 cells at synthesis (sign-off `synth_cells`), 1.074 mm2 of cells routed; T19: 39,171 cells at synthesis (sign-off `synth_cells`), 1.028 mm2 of cells routed; T8: 38,862 cells at synthesis (sign-off `synth_cells`; 35,925 without ABC's 2,898 buffers and 39 tie cells, and 34,922 in run T1 on the RTL before its timing changes); 59,415 routed besides fill (7,543 flops), 1.057 mm2; 59,841 after the ECO stage | T24, T20, T19, T8, T10 ECO |
| partition utilization | 58% | 57.7% at the floorplan after the scan swap, 64.5% routed | P5 |
| top regions | at most 52%, and the memory channel routes globally with no overflow | new floorplan: centre column 42.3%, memory channel 38.2%, ingest gap 25.4% at placement, no cell in the end channels; global route with no overflow | T13c |
| die | strip of about 5.5:1 | 6,624.96 x 1,247.4 um (8.264 mm2, 5.31:1), partitions 1,615.68 x 680.40 um | T8, P5 |
| routing | no violation, no antenna violation | 0 violations after detailed route at both levels; sign-off `routing` passes at both; `antenna` passes on the partition, on T20, on T22 and on T24, and failed on T21 after its ECO stage (3 nets at `u_hfb_ctrl` `sram_write_data` register inputs, ratio up to 310.56 against 200) | P5, T8, T20, T21, T22, T24 |
| slew, capacitance, fanout | the library's limits | partition met; top T24 after its ECO stage: no pin over a limit (sign-off `electrical` 19 of 19; worst slew 0.5848 ns against 0.5952 at a table SRAM input, capacitance 295 fF against 300, fanout 5 against 8; met); top T23 after its ECO stage: 2 slew pins at slow in both modes (`partition_antenna_357/A` 2.555 ns against 2.507, `u_hfb_sram0` `A_REN` 0.6298 ns against 0.5952; not met); top T22 after its ECO stage: no pin over a limit (sign-off `electrical` 19 of 19); top T21 after its ECO stage: no pin over a limit (sign-off `electrical` 19 of 19; the base had one SRAM address pin 1 ps over, which the ECO stage mended); top T20: no pin over a limit at any corner in either mode (met; sign-off `electrical` 19 of 19 at `a9480e0`); T19: 15 SRAM data inputs over the macros' slew limit at slow (all of `u_hfb_sram2` and `u_hfb_sram7`, the two banks of column 2, worst 0.7798 ns against 0.5952), 13 at typical and 13 at fast, 5 SRAM outputs over 64 fF (worst 67.28 fF), fanout met (not met; T19, `f36465f`); T18: 7 SRAM data inputs over the macros' 0.595 ns slew limit (worst 0.6705 ns) and 2 SRAM outputs over 64 fF (worst 69.77 fF), no clock-gate enable (T18, `a14df74`); T16: 30 slew pins (the `cfg_regs` stage enables, 3.483 ns) and 2 capacitance pins; top (T15 before its ECO stage) 16 pins over the slew limit at slow (clock-gate enables in `cfg_regs` and `hfb_ctrl`, worst 4.185 ns), 5 and 2 over capacitance at slow and typical, fanout met in sign-off; T10 after its ECO stage 16 slew and 19 / 9 / 2 capacitance pins | P5, T24, T23, T22, T20, T15, T10 ECO |
| clock slew | 150 ps at typical | partition 94 ps; top T19 63.9 ps; top met in sign-off with leaves of six sinks (T15 before its ECO stage); T10 ECO one register clock pin at 150.46 ps with leaves of eight | P5, T15, T10 ECO |
| LVS | clean | sign-off `lvs` passes at both levels, on the top before and after its ECO stage (T8); passes on T10 ECO (12 of 12, the partition taken from its own passing run) | P5, T8, T8 ECO, T10 ECO |
| DRC | clean | partition: sign-off `drc` passes (862 rules); top: the main deck finds nothing (40 minutes) since the grid fix removed T8's three TV1.b markers; the kit's extra rule sets left out (`[decks] extra_rules = false`, over three hours on the top) | P5, T10 ECO |
| static IR drop | 1.5% in the partition, 1.5% in the top | partition 0.056%, fed at its Metal5 pins; top 0.172% (2.07 mV, static, ideal supplies, each partition counted with its own run's 46.19 mW) | P5, T10 ECO |
| coverage | 90% of lines and branches | 99.07% lines, 97.74% branches at the top (T24 and T21 sign-off); 99.07% and 97.87% in T19's; 99.05% and 97.81% at `ff14c11`; the partition's own run 100% and 100% | `ff14c11`, P5 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 19 of 20 in the draw for the RTL with the table rule (T21 and T22, and T24 on the RTL with the stale entry rule; two survivors, each with a test in `make survivors`, one of them caught there, see below); 28 of 30 and 19 of 20 on the RTL before it; partition 26 of 30 and 18 of 20 | T22 and T21 sign-off, `rtlcheck` run on the RTL of `8bbd3ca`, M4, `d01e391` |
| broadcast latency | four cycles, equal at all partitions | bench assertions in `bc_spine`; `make netver-latency`: four stages on all 320 SRAM-to-partition paths of the routed databases | T8, T10 ECO, P5 |
| scan | every chain shifts | `make netver-scan-*` on the routed databases: 4 chains of 1,170 in the partition, 20 at the top's ports (longest 1,886) | T8, T10 ECO, P5 |
| four-state reset | no control output unknown after reset | `make netver-xprop-final` on the routed netlists: no X or Z on `fe_ready`, `rpt_valid`, `corr_valid` in 604 cycles | T8, T10 ECO, P5 |

Figures marked with a run are described in `runs/`. Placement figures are taken with ideal clocks. Sign-off timing uses its own extraction at each corner, read one corner a session.

## Sign-off verdicts

| level | run | verdict | failing items |
|---|---|---|---|
| `sync_top` | T24 after the ECO stage's two passes (variant `eco2`; base `b0681d9`, passes `bb2e00d`, the stale entry rule), full run with `--record`, `-j 8` | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults, record | none. Setup +0.0643 ns at slow (`u_hfb_sram8` `A_DOUT[1]` to `u_hfb_ctrl` `g_bank[8].captured[1]`), +1.4066 ns at typical, +2.1283 ns at fast; hold +0.047924 ns at fast; electrical 19 of 19; antenna, drc, lvs (12 of 12), ir, equiv, gatesim, coverage 99.072% / 97.744%, mutants 29 of 30 and 19 of 20 pass |
| `sync_top_pss_eco` | T24 with E13 (`make sync_top-pss-eco-run` from `eco2`: no cell changed; `make sync_top-pss-eco-compare` PASS, 59,523 of 59,523 frozen cells in place), full run with `--record`, `-j 10`, `-D start=eco2` | SIGNOFF OPEN: 30 passed; open: levels; not applicable: rebuilt, faults, record | `levels`: the ECO partition's own run is open on its setup row (E13, -0.15493 ns), on its pending row. Setup +0.0643 ns at slow, hold +0.047997 ns at fast, frozen 6 of 6 (no change) |
| `sync_top` | T23 after the ECO stage's two passes (variant `eco2`, `4c5274e`, the stale entry rule), full run without `--record`, `-j 12`, not run to the end | partial: failed electrical and slack; passed lock, design, size, bench, structure, antenna, equiv, crossings, grid, placement, parasitics, corners, coverage, exceptions, clocks, sdc, macros, gatesim, power, routing, ir, mutants (29 of 30, 19 of 20), rtl, lvs (12 of 12); drc and the rest had not reported at this stop | setup -0.080452 ns at slow in `func` on 3 of 16,932 endpoints (`u_hfb_sram8` `A_DOUT[6]` to `u_hfb_ctrl` `g_bank[8].captured[6]`: the SRAM clocked 0.79 ns after its capture registers), +1.4263 ns at typical, +2.1227 ns at fast; hold +0.0664 ns at fast; 2 slew pins at slow in both modes (`partition_antenna_357/A` 2.555 ns against 2.507 on bit 1 of the seed broadcast, `u_hfb_sram0` `A_REN` 0.6298 ns against 0.5952); pending rows written for each |
| `pss_search` | P5's flow rebuilt on this machine for T23 (`make pss_search-final pss_search-views` at `e3e6e4f`), `signoff run -j 3 --record` at `4c5274e`; rebuilt again for T24 at `b0681d9` and signed with `--record`, the same verdict and figures | SIGNOFF PASS: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record | none; setup +0.099537 ns, hold +0.0081 ns, 39,749 cells: P5's figures, the record's row unchanged |
| `pss_search_eco` | E13 rebuilt on this machine for T23 (`make eco-src pss_search-eco pss_search-eco-views`), `-j 3`, `--record` at `4c5274e`; rebuilt again for T24 at `b0681d9` and signed with `--record`, the same verdict and figures | SIGNOFF OPEN: 28 passed; open: slack; not applicable: macros, rebuilt, levels, faults, record | setup -0.15493 ns at slow on 65 of 9,388 endpoints, on its pending row; hold +0.008912 ns; 99.759% of frozen cells kept: E13's figures |
| `sync_top` | T22 after the ECO stage's two passes (variant `eco2`, layout `5a246e6`), full run with `--record`, `-j 8`, recorded at `1ec8970` | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults, record | none. Setup +0.13058 ns at slow (worst `u_hfb_ctrl` `g_bank[5].port_address[7]`; `rpt_ready` +0.1415 ns), +1.391 ns at typical, +2.100 ns at fast; hold +0.056267 ns at fast (a scan path into a pushed register); electrical 19 of 19, antenna, clocks 10 of 10, lvs, drc, ir, equiv, gatesim, coverage (99.07% and 97.74%), mutants (29 of 30, 19 of 20) and the rest pass; 16 figures recorded |
| `sync_top_pss_eco` | T22 with E13 (`make sync_top-pss-eco-run` from `eco2`: no cell changed, compare PASS with 59,190 of 59,190 cells in place), full run with `--record`, `-j 6`, recorded at `1ec8970` | SIGNOFF OPEN: 30 passed; open: levels; not applicable: rebuilt, faults, record | `levels`: the ECO partition's run is open on its setup row (E13); setup +0.13058 ns, hold +0.056267 ns, electrical, antenna, lvs, drc, ir, equiv, frozen and the rest pass |
| `sync_top` | T21 after its ECO stage (variant `eco`), full run with `--record` at `e5febe4`, `-j 8` | SIGNOFF FAIL: 28 passed; failed: antenna, slack; not applicable: frozen, rebuilt, faults, record | setup -0.26716 ns at slow in `func` on 8 of 16,932 endpoints (`u_hfb_ctrl` bank-1 select, `rpt_ready` into `u_rpt_mux`); 3 antenna nets (ratio 219.55, 310.56 and 203.67 against 200). Both then went on pending rows, and `--only parasitics,slack,antenna` gives SIGNOFF PARTIAL with both open. Passed: hold +0.0390 ns at fast, electrical 19 of 19, lvs, drc, ir, equiv, gatesim, bench, coverage, mutants (29 of 30, 19 of 20), levels, goals and the rest |
| `pss_search` | P5, `signoff run -j 4 --record` at `064b66a` (the table rule's change left its report stale for the top's `levels`) | SIGNOFF PASS: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record | none; setup +0.0995 ns, hold +0.0081 ns |
| `pss_search_eco` | E13 at `ee41274` after `make eco-src` (`-j 4`, `--record`) | SIGNOFF OPEN: 28 passed; open: slack; not applicable: macros, rebuilt, levels, faults, record | setup -0.15493 ns at slow on its pending row; hold +0.0089 ns |
| `sync_top_pss_eco` | T21 with E13 (`make sync_top-pss-eco-run`: no cell changed), full run with `--record` at `e5febe4`, `-j 6` | SIGNOFF FAIL: 28 passed; failed: antenna; open: slack, levels; not applicable: rebuilt, faults, record | only the top's own items and E13: setup -0.26716 ns on 8 endpoints (pending row), the top's 3 antenna nets (their pending row was written after this run had started; `--only antenna` with it gives SIGNOFF PARTIAL, open on antenna), `levels` open on the ECO partition's E13 row. Hold +0.0390 ns, electrical, lvs, drc, ir, equiv, frozen and the rest pass |
| `sync_top` | T20 after its ECO stage (variant `eco`), full run with `--record` at `a9480e0`, `-j 6` | SIGNOFF FAIL: 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record | `levels` only: the partition's report was older than the change to `hfb_ctrl.sv`. The partition was signed off again (SIGNOFF PASS, 29 passed), and the second full run with `--record` (`-j 8`, same commit and database) gives SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults, record. Passed: lock, design, size, structure, bench, equiv, crossings, placement, antenna, coverage, grid, parasitics, electrical (19 of 19), slack (42 of 42: setup +0.0792 ns, hold +0.0390 ns), corners, constrained, exceptions, clocks, sdc, macros, routing, power, gatesim, lvs, ir, rtl, drc, mutants, goals; 16 figures recorded |
| `sync_top` | T19 (base), full run with `--record` at `f36465f`, `-j 6` | SIGNOFF OPEN: 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults, record | setup -0.22253 ns at slow in `func` on 41 of 16,287 endpoints (36 the candidate table's read); slew at all three corners and capacitance at slow in both modes (15 and 5 SRAM pins); each item on its own pending row. Passed: lock, design, size, equiv, structure, crossings, placement, antenna, parasitics, corners, grid, bench, exceptions, clocks, constrained, sdc, coverage, power, gatesim, routing, lvs, macros, ir, drc, mutants, levels, goals |
| `pss_search` | P5's flow rebuilt (`79c6be9`), full run, `-j 3` | SIGNOFF PASS: 29 passed | none; setup +0.0995 ns, hold +0.0081 ns, record passes |
| `pss_search_eco` | E13 rebuilt (the same figures), full run at `0ee3b51`, `-j 4` | SIGNOFF OPEN: 29 passed; open: slack | setup -0.15493 ns at slow on 65 of 9,388 endpoints, on its pending row; record passes (E13's row). The run before that row (`-j 3`) gave SIGNOFF FAIL on the same item |
| `pss_search` | P5 (`signoff run -j 5` at `a9480e0`, after the change to `hfb_ctrl.sv` left its report stale for the top's `levels`) | SIGNOFF PASS: 29 passed | none |
| `pss_search_eco` | E13 at `a9480e0` after `make eco-src` (`-j 6`) | SIGNOFF OPEN: 29 passed; open: slack | setup -0.155 ns at slow on its pending row |
| `sync_top_pss_eco` | T20 with E13 (`make sync_top-pss-eco-run`: no cell changed, compare PASS with 59,449 of 59,449 cells in place), layout at `a9480e0`, full run with `--record` at `42e39b2` (the bench's table reference moved to its own package, no RTL change), `-j 8` | SIGNOFF OPEN: 30 passed; open: levels; not applicable: rebuilt, faults, record | setup +0.0792 ns at slow, hold +0.0390 ns at fast, electrical 19 of 19, lvs, drc, ir, equiv, gatesim, mutants pass; `levels`: the ECO partition's run is open on its setup row (E13). Flat with E13 (`make flat-sta-eco`) misses only inside the partitions, `func` slow setup -0.130 ns on 186 endpoints (E13's own paths in each copy), hold met everywhere |
| `sync_top_pss_eco` | T19 with E13 (`make sync_top-pss-eco`: 2 cells added, 2 nets routed again, compare PASS with 100% of the top's cells kept), full run with `--record` at `0ee3b51`, `-j 8` | SIGNOFF FAIL: 28 passed; failed: slack, electrical; open: levels, before its rows; a `--only parasitics,slack,electrical,levels` run with the rows gives all four open | the top's own misses (setup -0.22214 ns on 41 endpoints, the same slew and capacitance pins); the ECO partition adds none; `levels`: the ECO partition's run is open. Flat with E13 (`make flat-sta-eco`): `func` slow setup -0.222 ns on 225 endpoints (the top's 41 and the ECO partition's miss in each copy), crossings met (+0.346 ns), `func` fast hold -0.049 ns and `shift` fast hold -0.083 ns from top input ports |
| all four | R1, release 1.0 (`f1e89d0`), `--release` | see Release 1.0 above: `pss_search` PASS; `sync_top` FAIL (slack, electrical); `pss_search_eco` FAIL (slack); `sync_top_pss_eco` FAIL (slack, electrical, levels) | as listed there |
| `sync_top` ECO partition | T16 base with E13 (`make sync_top-pss-eco-run`, variant `pss_eco`), full run with `--record` at `9792789`, `-D start=base`, `-j 6` | SIGNOFF FAIL: 28 passed; failed: slack, electrical, levels; not applicable: rebuilt, faults, record | the top's own misses (setup -0.4495 ns on 6 endpoints, hold -0.0017 ns, 30 slew and 2 capacitance pins); no capacitance pin added by E13's views; `levels`: E13's run fails. Flat with E13 (`make flat-sta-eco`): `func` slow -0.450 ns on 209 endpoints, crossings -0.089 ns, `shift` fast hold -0.057 ns |
| `pss_search` ECO | E13 (`b69b10e`, variant `eco`, only the touched nets routed), full run with `--record`, `-j 4` | SIGNOFF FAIL: 28 passed; failed: slack; not applicable: macros, rebuilt, levels, faults, record | setup -0.155 ns at slow on 65 of 9,388 endpoints (`lane_k[0]` to `gen_file[21].entry[4]`, a changed path); hold +0.0089 ns. Passed: electrical, frozen, equiv, drc, lvs, routing, antenna, goals (99.759% kept) and the rest |
| `pss_search` ECO | E13 sr (inputs as at `4f1470a`, variant `eco_sr`), full run with `--record`, `-j 2` | SIGNOFF FAIL: 28 passed; failed: slack; not applicable: macros, rebuilt, levels, faults, record | setup -0.189 ns at slow on 84 endpoints (`lane_k[0]` to `gen_file[17].entry[17]`), worse than E13, so E13 stays the ECO partition and the record keeps E13's figures |
| `pss_search` | P5, `8d323cf` | SIGNOFF PASS (28 passed; frozen, macros, rebuilt, levels, goals, faults not applicable) | none |
| `pss_search` | P5 rebuilt on a new machine with `make pss_search-final pss_search-views` at `cab0bdf`, `signoff run -j 3` | SIGNOFF PASS (29 passed, record included; frozen, macros, rebuilt, levels, faults not applicable; setup +0.0995 ns, hold +0.0081 ns, 39,749 synthesis cells, as recorded) | none |
| `pss_search` ECO | E12 try 3 (`735fbe5`, variant `eco`), full run with `--record`, `-j 6` | SIGNOFF FAIL: 28 passed; failed: slack; not applicable: macros, rebuilt, levels, faults, record | setup -0.235 ns at slow on 45 of 9,388 endpoints (`lane_k[1]` through the frozen register-file select tree and adder to `sum_value[41]`; the frozen `_14179_` drives 67.9 fF and `place13211` 240.5 fF after the whole-block route). Passed: electrical (E11's `first_j` repaired on the global routes), frozen, equiv, drc, lvs, routing, antenna, goals (99.76% kept), bench, coverage, mutants, gatesim and the rest; hold +0.017 ns |
| `sync_top` ECO partition | T16 base with E12 (`make sync_top-pss-eco-run SYNC_TOP_ECO_VARIANT=base`, variant `pss_eco`), full run with `--record`, `-D start=base`, `-j 5` | SIGNOFF FAIL: 28 passed; failed: slack, electrical, levels; not applicable: rebuilt, faults, record | slack and electrical as T16's base (setup -0.4495 ns on 6 endpoints, hold -0.0017 ns on 1, 30 slew pins), plus a third capacitance pin, `place25969` at 616.7 fF (at most 600), which this stage did not repair (`runs/t16_top_rebuild.rst`); `levels`: the ECO partition's run fails. The pending rows name `sync_top`, so here these items fail rather than stay open. Passed: lock, design, size, structure, equiv, bench, crossings, antenna, grid, placement, parasitics, corners, frozen, coverage, power, routing, exceptions, constrained, clocks, sdc, gatesim, macros, ir, lvs, drc, rtl, mutants, goals |
| `sync_top` | T16 base (`735fbe5`, `-D variant=base`), stopped during `drc` for memory | no verdict: 24 passed; open: slack, electrical; error: lvs (the partition's own run on its rebuilt GDS was not yet made); drc, levels, goals and record not reported | setup -0.4495 ns at slow on 6 endpoints (`u_hfb_ctrl`), hold -0.0017 ns at fast on 1 (`u_cfg_regs` `ephemeris[104]`), 30 slew and 2 capacitance pins at slow: the base variant before the top's ECO stage (`runs/t16_top_rebuild.rst`) |
| `pss_search` ECO | E11 (`80249f9`, variant `eco`), full run with `--record` at `cf05d95`, `-j 8` | SIGNOFF FAIL: 27 passed; failed: slack, electrical; not applicable: macros, rebuilt, levels, faults, record | setup -0.170 ns at slow on 8 of 9,388 endpoints (`lane_k[0]` to `gen_file[21].entry[28]`); `first_j` drives 327.8 fF (at most 300) after the whole-block route. Passed: lock, design, size, structure, equiv, frozen (ports, pins, order, outline, clock tree), grid, crossings, parasitics, corners, placement, antenna, exceptions, constrained, clocks, sdc, power, lvs, rtl, bench, ir, coverage, routing, drc, gatesim, mutants, goals (99.728% kept); hold +0.012 ns |
| `pss_search` ECO | E11's optional second step (variant `eco_sr`), stopped after the slack group | FAIL on slack and electrical | setup -0.318 ns on 32 endpoints after its whole-block route; `first_j` 310 fF |
| `pss_search` ECO | E8 (`53b3db4`, variant `eco`) | SIGNOFF FAIL: 26 passed; failed: frozen, slack, electrical | setup -0.363 ns at slow on 285 endpoints (the changed paths, `lane_k` to the register files); two clock-tree buffers moved 2.88 um; `first_k` drives 10 loads (at most 8); its views refused (LEF obstruction 0.48 um wider). Passed among others: equiv, drc, lvs, routing, antenna, goals (99.76% of frozen cells kept), hold +0.0077 ns |
| `pss_search` | P5 rebuilt with `make all` at `6baa1f1` | SIGNOFF PASS (28 passed; the same not applicable; setup +0.0995 ns, hold +0.0081 ns) | none |
| `sync_top` | T15 after its ECO stage, rebuilt at `cab0bdf` (variant `eco`), full run with `--record` (`1ca1fb9`) | SIGNOFF OPEN: 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults, record | only pending rows: setup -0.719 ns at slow in `func` (23 endpoints, worst `u_hfb_ctrl` `g_bank[2].select_lane[6]` to `replay_parts[8]`); 1 slew pin at slow and typical, 3 and 1 capacitance pins at slow and typical. Hold +0.048 ns. Passed: lock, design, size, structure, equiv, crossings, placement, parasitics, corners, bench, antenna, grid, exceptions, clocks, constrained, sdc, power, coverage, routing, ir, macros, lvs, gatesim, rtl, mutants, drc, levels, goals |
| `sync_top` | T15 before its ECO stage (new floorplan, `9b08d6e`, variant `base`), full run without `--record`, read against T10's pending rows | SIGNOFF FAIL: 27 passed; failed: clocks, record; open: slack, electrical | `clocks`: only the T10 pending row for clock slew, under which nothing fails any more (removed); `record`: T15's figures differ from T10's recorded row (setup -0.791 against -4.423 ns, wire length 5.04 against 6.24 m); `slack` and `electrical` as in `signoff/pending`. Passed: lock, design, size, bench, structure, antenna, crossings, placement, equiv, grid, coverage, parasitics, corners, constrained, exceptions, sdc, gatesim, macros, routing, power, ir, rtl, mutants, lvs (12 of 12), drc, levels, goals |
| `sync_top` | T10 ECO, second full run with `--record`, after the partition's run on its rebuilt GDS | SIGNOFF OPEN: 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record | only pending rows: setup -4.423 ns at slow in `func` (127 endpoints); 16 slew and 19 / 9 / 2 capacitance pins; one clock pin at 150.46 ps. Passed: lock, design, size, bench, structure, crossings, equiv, placement, parasitics, corners, antenna, coverage, grid, constrained, exceptions, sdc, gatesim, power, macros, routing, ir, lvs, rtl, mutants, drc, levels, goals |
| `sync_top` | T10 ECO, `6baa1f1` rebuilt with `make all` (variant `eco`), first full run with `--record` | SIGNOFF FAIL: 24 passed; failed: drc, lvs, levels; open: slack, clocks, electrical | `drc`: only the pending row for T8's TV1.b markers, which matched nothing and was removed; `lvs` (inside `pss_search`) and `levels`: the partition's rebuilt GDS not yet judged by a run of its own; slack, clocks and electrical as in `signoff/pending`. Passed: lock, design, size, bench, structure, crossings, equiv, placement, parasitics, corners, antenna, coverage, grid, constrained, exceptions, sdc, gatesim, power, macros, routing, ir, rtl, mutants, goals |
| `sync_top` | T8, `4e27b72` (base variant, before the ECO stage) | no verdict yet: the run's `drc` had not finished when this was written | `slack`, `electrical` and `clocks` by the run's own timing reports (see `signoff/pending`); `macros` on a pending row left from run T7, since removed. Passed: lock, design, size, structure, crossings, antenna, placement, coverage, bench, parasitics, equiv, corners, power, grid, exceptions, constrained, sdc, gatesim, routing, ir, mutants, lvs, rtl |
| `sync_top` | T8 ECO full, `555b538` with `[decks] extra_rules = false` (variant `eco`) | SIGNOFF FAIL: 25 passed; failed: rtl, drc, record; open: slack, clocks, electrical | `drc`: 3 TV1.b; `rtl`: 78 registers and 126 macro inputs reported as differing on that ECO's netlist (the second ECO trial passes `rtl`); `record`: no `sync_top` row in `runs/signoff.csv` (the run was not made with `--record`); slack, clocks and electrical as below |
| `sync_top` | T8 ECO2, `555b538` with the reset tree kept (variant `eco2`) | partial (`--only slack,electrical,clocks,lvs,routing,antenna,equiv,rtl`): `rtl` passed; the other groups had not reported when the machine was shut down | not read |
| `sync_top` | T8 ECO, `db5cf59` (variant `eco`, which sign-off reads) | SIGNOFF PARTIAL (`--only` the layout, timing and LVS groups): 11 passed; open: slack, clocks, electrical | `slack`: setup -4.421 ns and reset recovery -1.364 ns at slow; `electrical`: slew and capacitance; `clocks`: one clock pin at 160.5 ps (see `signoff/pending`). Passed: placement, antenna, grid, parasitics, corners, macros, exceptions, constrained, sdc, routing, lvs |

## What is closed and what is open

RTL freeze: the RTL was frozen at `13bbb5e` (the last change added assertions only). Five changes since, all in the top alone and each laid out again from synthesis. The first has a timing report as its reason: banks 2 and 7 each have their own sample register and the spine ORs four parts (`a15515f`; `runs/t17_t18_top.rst`, The select stage in T16). The second repairs six faults at the ports against the interface document (`79c6be9`; `runs/t19_port_repairs.rst`, `doc/design_review.rst`, Port review). The third gives each half-frame bank its own write-data register, so that no register drives two macros (`679fd0e`; `runs/t20_top_mends.rst`); it changes nothing at the ports. The fourth changes the candidate table's update rule so that an entry keeps a cell's strongest hypothesis across half-frames: a new key starts at 8G, another key takes the entry only when 8G exceeds its score, and a weaker peak of another key leaves it unchanged (`4edb12b`; `runs/t21_table_rule.rst`, `doc/design_review.rst`, Candidate table rule); its test `strong_hypothesis` fails on the RTL before it and passes after. The fifth lets the next peak of any other key take a stale entry (one that no peak has updated for 12 half-frames), so that a key which gets no more peaks no longer keeps weaker keys out of its entry until reset (`e3e6e4f`; `doc/design_review.rst`, Candidate table rule, Z3); its test `cell_replaced` (a strong cell that goes, then a weaker cell of another PSS index at its place) fails on the RTL before it (`85ca11f`) and passes after; its layout is T24 (`runs/t24_eco_clock_slew.rst`, SIGNOFF PASS). The locked bench passes, the top's mutants pass (29 of 30 and 19 of 20 in the draw for the current RTL), every port-fault test fails on the RTL before the repairs and passes after, and the reference model and the `trk_cand` unit bench follow the new table rules. The partition's RTL is unchanged, and its late change comes as an ECO on the layout.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table with both reviews and the later changes (`doc/design_review.rst`), the bit-accurate reference model (`model/`), the full RTL at `OFFSETS` = 24, the self-checking testbench with twelve runs that also pass from random and all-ones starts, constraints by mode at both levels, the floorplan generator, power grids, scan swap and stitching at both levels, the partition signed off (P5), both levels routed to GDS, the project's netlist checks (`make netver-*`) and flat timing script (`make flat-sta`), the clock report and the hand-off (`make clock-report`, `make handoff`), release 1.0 (`f1e89d0`, run R1, with the levels that fail listed above), whose hand-off was built in the release's checkout, the six port repairs with their port-fault benches, the top's own abstract and timing views in the hand-off (`make sync_top-handoff-views`, written on T19), and the top with the candidate table's new rule signed off (T22, SIGNOFF PASS) with flat timing of both levels met at every mode and corner. On T15 after its ECO stage the top's tree spreads its registers over 0.97 ns at slow (0.57 ns at typical, nominal) and reaches the partitions' pins 2.17 to 2.30 ns ahead of their median, 0.20 to 0.33 ns more than the partitions' own trees in their views, so the partitions' registers sit 0.33 to 0.46 ns before that median (run C2, `doc/integration.rst`).

Open:
- The top. T24 (`runs/t24_eco_clock_slew.rst`) is the top's current layout: the RTL with the stale entry rule laid out from synthesis (base at `b0681d9`, T22's and T23's flow on 12 threads) and the ECO stage's two passes at `bb2e00d` (`make sync_top-eco`, then `make sync_top-eco2`; variant `eco2` is the top's final database; `ba06b0c` changed only comments of the stage, so its stamps ask for both passes again, which were not run again). T23, the same base through the stage as it was before, failed on bank 8's SRAM read paths (-0.080452 ns: `u_hfb_sram8`'s clock joins a leaf net of 529 fF and reaches the macro 0.79 ns after its capture registers) and on two slew pins (the seed broadcast's 3.3 mm net from an `sg13g2_buf_4`, and `u_hfb_sram0`'s `A_REN` on a net that the second pass changed and read without wires). The stage now gives registers that capture SRAM and partition outputs a later clock in both passes (`flow/common/eco_clock_push.tcl`; 12 and 9 `sg13g2_buf_2` in T24), sizes the driver of every pin over its slew limit, and in its second pass extracts its routed result in a session of its own, sizes the drivers of pins then over their limit (T24: `A_REN`'s `sg13g2_nor2b_1`) and routes their nets again. The worst setup path is still bank 8's read capture (+0.0643 ns at slow): three of its registers reached the push's limit of 0.3 ns after the mean clock arrival. An SRAM's clock joins the nearest register-tree leaf with room, which can lie far away or carry a heavy load, so SRAMs are clocked after their capture registers (0.79 ns for bank 8 in T23); the base flow does not balance them. The push nets and the hold buffers have no extraction inside the stage, so the second pass repairs hold to 0.065 ns. The base flow makes the SRAM output buffers dont_touch before its last `global_connect`, which skips them, so only the ECO stage connects their supply pins. Each `make` of a stage after the top's final database runs the base's final report and GDS again (not traced; in T24 it wrote the base's database again with the same content); `make sync_top-pss-eco-run` was run directly here. Release 1.1 (issue findings W1 to W9, `doc/design_review.rst`) is not made.
- Nets that still cross SRAM row B (`make row-crossings`): in T14, 18 driver-load pairs on 10 nets, two of them register to register and the rest from an outer partition's pins through buffers, each with positive placement-estimate slack (+0.19 ns on a scan output that the flow times in `func`).
- Floorplan review (design review, F1 to F13): the bank order (F1) is fixed in T14 and T15; the rest are either not faults, judged by sign-off on T15, or corrected in the plan's text.
- The band placement of runs T9, T11 and T12 is removed from the flow; its records stay in `runs/`.
- `post_cts.tcl`'s rebuffer-chain removal and its second repair (sizing only) lost 4 ns in trial T11, where the worst path became the reset tree; the base flow finds no chain (T10). The removal itself now goes by exact name (`make flow-selftest`).
- Six partition mutants survive run M4 with no effect at the top's ports in function mode: a lane flag already masked by the segment-end flag, two seed-load terms for a round that starts without a fresh seed (the scheduler seeds every round), list shifts after the list is empty, a pass flag read at a fixed distance from the pass start, and a lost reset on a valid that the first edge in reset clears. The energy-valid flag is now caught by resets of one edge or none with `test_mode` high. Three top mutants survive run M4 (`runs/m4_mutants.rst`): the two that the later draws leave too (below), and `doppler[1]` stuck at 0 in `u_trk_sss`'s rotator, a register that `trk_sss` never reads, since each of its passes loads a fresh seed (the tracking unit bench passes on it; `runs/t20_top_mends.rst`). The draw for the RTL with the table rule (T21's and T22's sign-off) leaves two survivors, each with a test of its own (`make survivors`). The scan start's condition in `sched_hyp` inverted (line 282) makes the scan start on the fifteenth peak word's count whenever no word of the scan's tag arrives, and not at the sixteenth; a unit bench of `sched_hyp` (`tests/unit/sched_hyp`) catches it in all three of its runs, while the locked bench's port traces are the same with it. The read term of `tail_go` in `hfb_ctrl` stuck at 0 (line 154) lets a tail write land one cycle earlier after a read of the same SRAM, which shortens 29 two-cycle stalls of `fe_ready` in `confirm` to one; no rule of the interface tells the two apart, so its test (a fill-write checker bound into the locked bench) passes on it too and stays a listed miss.
- Late change, the saturating energy sum (`doc/plan.rst`, Saturating-sum ECO): specified, patched into a copy of the sources (`eco/`, `make eco-src`) and verified at RTL (run E1). The frozen design cannot reach the wrap from its ports (largest sum 49,404 of 262,143 for the strongest cell the front end can deliver), so only the `energy_comb` unit bench fails on the frozen RTL, and the requested top-level run that fails on the frozen RTL cannot be written. The partition's physical ECO (`runs/e2_partition_eco.rst`) keeps the frozen pins, LEF, outline and clock tree and passes the pin and placement comparison (99.76% kept), but no ECO partition passes setup yet. In release 1.0 it is E12's (whole-block route): -0.235 ns on 45 endpoints. Run E13 (`b69b10e`, now the default) routes only the 771 touched nets and keeps every other wire: -0.155 ns on 65 endpoints, every other check passing; the miss lies on the patch's own paths, where the placement estimate that the repair reads is about 0.6 ns better than sign-off's extraction. Its second step, a repair against sign-off's extraction with a touched-net route (E13 sr), read +0.03 ns in the repair and -0.189 ns on 84 endpoints in sign-off. At the top, E13 adds no capacitance pin; the top's sign-off with it fails only on the top's own misses and on `levels` (T16 and T19), and flat timing with it misses by the top's own setup and the ECO partition's -0.155 ns in each copy (`runs/e2_partition_eco.rst`, E13 at the top; `runs/t19_port_repairs.rst`).
- The top with the ECO partition (`make sync_top-pss-eco`) reads the routed top with the frozen and with the ECO partition's views and repairs only slack that the ECO loses; on T16 with E12 and with E13 nothing needed repair and no cell changed, and on T19 with E13 the repair added 2 cells and routed 2 nets again (compare PASS, 100% of the top's cells kept). On T19 its frozen-view pass first stopped on a partition's bus pin as a missing endpoint, which `eco_repair.tcl` now finds. In release 1.0 (with E12) its sign-off fails on the top's own misses, on one capacitance pin that E12's views add (`place25969`, 616.7 fF against 600, left unrepaired; E13's views add none), and on `levels` (the ECO partition's run fails).
- Release 1.0 did not come from one uninterrupted `make release`: its build ran `make release` with `SIGNOFF_RECORD=1`, which the sign-off command refuses, and the four `signoff run --release` were run by hand in the same checkout after a record-only commit (`runs/r1_release.rst`). `make signoff` with the fixed script has not been run end to end.
- The partition is about twice the plan's first estimate of 17,500 cells. `OFFSETS` stays at 24, the least that meets the throughput goal.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, the IHP SG13G2 PDK as installed, and Python 3 with numpy and pytest.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs the Python packages and runs `make ci` |
| `make ci` | lock, model tests, generated files, lint, bench, coverage and mutants, the port-fault benches before and after the repairs, partition placement and views, the flow's self-test, top synthesis, early sign-off at both levels, floorplan check and its self-test (about 17 minutes on 4 cores) |
| `make bench` | `signoff run signoff/sync_top.toml --only lock,design,bench` |
| `make unit` | the unit benches of the partition, the tracking units and the top |
| `make faults` | the port-fault benches (`tb/faults_stream_tb.sv`, `tb/faults_track_tb.sv`) on the RTL as it is; every test must pass |
| `make faults-before` | the same tests on the RTL at `71fe336`, before the port repairs, `strong_hypothesis` on the RTL at `42e39b2`, before the table rule's change, and `cell_replaced` on the RTL at `85ca11f`, before a stale entry went to another key; every test must report its fault (needs the repository's history) |
| `make survivors` | the tests written for the two survivors of the top's mutant draw, each on the RTL (must pass) and on a copy of the RTL with its mutant (must fail), with a proof that each copy equals the drawn netlist change; fails, since the `hfb_ctrl` survivor is not caught (outside CI, 1.5 minutes) |
| `make sync_top-handoff-views` | `sync_top.lef` and `sync_top_{slow,typ,fast}.lib` from the top's final database (`sync_top-pss-eco-handoff-views` for the top with the ECO partition); `make handoff` calls them |
| `make all` | every level from synthesis to GDS, the partition first (`pss_search-final`, `pss_search-views`, `sync_top-final`, then the top's ECO stage `sync_top-eco` and `sync_top-eco2`, as far as `SYNC_TOP_FINAL_VARIANT` asks); stages are kept while the content of their inputs is unchanged |
| `make all-eco` | `make all`, then the late change: `eco-src`, the partition's ECO (`pss_search-eco`) and the top built with the ECO partition (`sync_top-pss-eco`, variant `pss_eco`) |
| `make pss_search-eco-paths` | the worst setup and hold paths into each partition module's registers, frozen and with the ECO, from each one's sign-off extraction |
| `make sync_top-eco` | the first pass of the top's ECO stage: sign-off's extraction of the routed base, repair against it (a later clock for registers that capture SRAM and partition outputs below the setup margin, `flow/common/eco_clock_push.tcl`; setup to 0.12 ns, hold to 0.045 ns, the driver of each pin over its slew limit sized, `rpt_ready`'s buffer back to its pin) and routing only the touched nets (`SYNC_TOP_ECO_REROUTE=touched`; `all` routes the whole top), in the variant `eco` |
| `make sync_top-eco2` | the second pass, from `eco` into `eco2`, the top's final database (`SYNC_TOP_FINAL_VARIANT`): the same repair against the first pass's extraction, hold to 0.065 ns, the clock push for input-port captures too, and after the route an extraction of the result in a session of its own, with the drivers of pins then over their slew limit sized and their nets routed again |
| `make sync_top-rc-calibrate` | each layer's resistance and capacitance fitted to the extraction of the routed top (`scripts/rc_calibrate.py`), written to `flow/sync_top/rc_calibrated.tcl`, which the top's estimates read, with the correlation of the estimate's slack against the extraction's (`RC_RUN` names the run in the file's header) |
| `scripts/path_stages.tcl` | one path on sign-off's layout and extraction, stage by stage, with each cell's place and size and the span of the net it drives (inputs from `PATH_*` variables, run with `openroad -exit`) |
| `make pss_search-eco` | the partition's ECO stage: the saturating sum of `make eco-src` patched into the frozen routed partition, only the touched nets routed again (`PSS_SEARCH_ECO_REROUTE=touched`, since E13), in the variant `eco` that `signoff/pss_search_eco.toml` reads (`PSS_SEARCH_ECO_RTL` names the changed RTL folder) |
| `make pss_search-eco-sr` | an optional second ECO step, not part of `make all-eco`: sign-off's extraction of the routed patch, repair against it on the paths through the patch's cells, and routing the touched nets again, in the variant `eco_sr` (on E11 and E13 it did not improve the patch; sign-off reads it with `-D final=eco_sr`) |
| `make pss_search-eco-views`, `make pss_search-eco-compare` | the ECO partition's views for the top (its own abstract must have the frozen pins and fit the frozen obstruction, and the frozen LEF is delivered), and its outline, pins and placement against the frozen database |
| `make pss_search-lef-within-selftest` | the abstract fit check on the frozen LEF: itself and a narrower obstruction pass, a wider one and a pin on another layer fail |
| `make pss_search-eco-compare-selftest` | the comparison on bad copies of the partition's placed database: a moved pin, 6% of the cells moved and a taller die must each fail |
| `make signoff` | every level rebuilt, the ECO included, `signoff run` in full at both levels for the frozen design and with the ECO, and the project's own checks, in parallel where one result does not need another (`scripts/signoff_all.sh`; logs in `build/signoff-all/`; outside CI, some hours) |
| `make release` | `make signoff` with the sign-off command's release bars (`--release`), where nothing may stay open; it compares with `runs/signoff.csv` and refuses `SIGNOFF_RECORD=1` |
| `make flat-sta-eco` | flat timing of the top with the partition's ECO, from sign-off's extraction of both ECO levels |
| `make pss_search-place`, `make pss_search-views`, `make sync_top-place` | synthesis through detailed placement of each level, and the partition's abstract and timing views that the top reads |
| `make netver-scan-partition`, `netver-scan-top`, `netver-xprop`, `netver-latency`, `netver-selftest` | scan shift through every chain, four-state reset simulation of the netlist, broadcast latency in the netlist, and their self-test |
| `make flat-sta`, `make flat-sta-selftest` | flat timing of both levels from sign-off's netlist and extraction of each at each corner, every mode and corner, and its self-test |
| `make clock-report`, `make clock-report-selftest` | clock insertion delay and skew at the top's registers, SRAM and partition clock pins, the partition alone and flat, at every corner from sign-off's extraction, and its self-test |
| `make handoff`, `make handoff-selftest` | the hand-off of both signed-off levels in `build/handoff/` (GDS, the partition's LEF and Liberty, netlists, SPEF and SDC by mode and corner, the port budgets by instance and pin in `timing/budgets.csv`, and the flat timing report; `HANDOFF_ECO=1` adds the partition's ECO and the top built with it), checked against `scripts/handoff/manifest.txt`, and the check's self-test |
| `make flow-selftest` | the exact-name buffer removal of the top's `post_cts.tcl`, on the partition's placed database: two named buffers go, an unknown name is refused |
| `make row-crossings ROW_STAGE=5_1_grt` | nets with a driver and a load on the two sides of SRAM row B outside the centre column, with the slack of any that is not between registers |
| `make eco-src`, `eco-unit`, `eco-unit-frozen`, `eco-bench`, `eco-function` | the late change: the patch of `eco/` applied to a copy in `build/eco/src`, its unit benches on the patched and the frozen `energy_comb`, the top bench with the patched partition, and the partition's bench, coverage and mutants |
| `make check-floorplan`, `make check-floorplan-plan` | the floorplan, utilization, pin, layer and scan check on the placed top, or on the partition and the generator's plan |
| `make cases` | regenerates the PSS reference table and the test cases |

Builds go to `build/`. The sign-off limits in `signoff/*.limits.toml` are the specification's and are not edited here.
