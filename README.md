# Sandflat-SYNC

Sandflat-SYNC is the NR-NTN downlink sync searcher and tracker of a LEO repeater chip. It stores each 5 ms half-frame of 1.92 Msps samples from the digital front end, replays it to four hardened search partitions (`pss_search`) that correlate it against the three PSS sequences under different Doppler and Doppler-rate hypotheses, combines their peaks in a candidate table, confirms the best candidate on its SSS, and sends an absolute timing and frequency correction back to the front end. It is implemented in IHP SG13G2 at 138.24 MHz with eleven SRAMs.

![Routed sync_top, run T7](runs/sync_top_final_t7.png)

Routed `sync_top` (run T7): ten 256 x 64 SRAMs of the half-frame buffer (red) in two rows facing the 120 um memory channel, the 256 x 48 candidate table (yellow), the four routed partitions (blue) to the south, and the top's logic coloured by module. The partition alone is in `runs/pss_search_final.png`.

The design is **not signed off**. Both levels are routed to GDS with no routing violation, the RTL is frozen, and the first sign-off runs show the misses listed below and in `signoff/pending`.

## Targets and measured figures

| target | specification | measured | run, commit |
|---|---|---|---|
| clock `clk` | 7.233 ns (138.24 MHz), setup at slow 1.08 V 125 C with 5% OCV and 0.22 ns uncertainty; placed WNS no worse than -0.36 ns | partition placed +0.08 ns (P2, `d6c821c`); top placed -0.03 ns in `func`, `shift` met | T6b, `ff14c11` RTL |
| | signed off with no negative slack | partition -0.244 ns at slow in `func` on two endpoints of the lane flags (not met) | P4, `9552aa4` RTL |
| | | top -4.105 ns at slow in `func` on 282 endpoints, behind slews of up to 5 ns that the flow did not repair, and -3.12 ns of reset recovery in the flow's report (not met) | T7, `7cc57e2` RTL |
| flat timing of both levels | no negative slack, every mode and corner | `func` slow setup -3.124 ns (131 endpoints, reset recovery), hold -0.117 / -0.065 / -0.054 ns at slow / typical / fast; paths across the partition ports meet setup (0.804 ns) and hold (0.241 ns) everywhere | T7, P4 |
| hold | 0.05 ns uncertainty, slow and fast corners | partition met in sign-off; top -0.064, -0.065 and -0.091 ns at slow, typical and fast on 9, 4 and 17 endpoints (not met) | P4, T7 |
| hypotheses a half-frame | at least 800 (4 x 691,200 / `round_cycles`) | 830 (`round_cycles` 3,330) | B1, `0b17820` |
| partition size | 35,000 cells planned | 36,961 cells, 4,680 flops, 527,020 um2 at synthesis; 46,912 cells and 691,252 um2 routed | P1, P4 |
| top size | 30,000 cells planned | 56,639 cells with tree, repair and diodes (7,543 flops) routed | T7 |
| partition utilization | 58% | 58% at the floorplan after the scan swap, 64% routed | P1, P4 |
| top regions | at most 52%, and the memory channel routes globally with no overflow | spine 32.4%, memory channel 44.0%, ingest gap 40.1%, row gaps 30.0% at placement; global route with no overflow | T7 |
| die | strip of about 5.5:1 | 6,624.96 x 1,247.4 um (8.264 mm2, 5.31:1), partitions 1,615.68 x 680.40 um | T7, P1 |
| routing | no violation, no antenna violation | partition and top 0 violations after detailed route, 0 antenna violations (partition: sign-off `routing` and `antenna` pass) | P4, T7 |
| LVS | clean | partition: sign-off `lvs` passes; top not run | P4 |
| coverage | 90% of lines and branches | 99.05% lines, 97.81% branches; in CI | `ff14c11` |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (two survivors that change nothing the interface defines at the ports) | `ff14c11` |
| broadcast latency | four cycles, equal at all partitions | bench assertions in `bc_spine`; `make netver-latency`: four stages on all 320 SRAM-to-partition paths of the placed databases | `13bbb5e` |
| scan | every chain shifts | `make netver-scan-*`: 4 chains of 1,170 in the partition, 20 at the top ports (longest 1,861) on the placed databases | `7cc57e2` |
| static IR drop | 1.5% in the partition, 1.5% in the top | partition 0.05% on VDD and on VSS, fed at its Metal5 pins (sign-off `grid` and `ir` pass); top not run | P4 |
| DRC | clean | not finished at either level | |

Figures marked with a run are described in `runs/`. Placement figures are taken with ideal clocks. The top's placement includes one setup repair on the legal placement (`flow/sync_top/post_detail_place.tcl`).

## What is closed and what is open

RTL freeze: the RTL is frozen at `13bbb5e` (the last change added assertions only). From here on, changes come as ECOs on the layout.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table with both reviews and the later changes (`doc/design_review.rst`), the bit-accurate reference model (`model/`), the full RTL at `OFFSETS` = 24, the self-checking testbench with twelve runs that also pass from random and all-ones starts, constraints by mode at both levels, the floorplan generator, power grids, scan swap and stitching at both levels, placement of both levels within the timing and utilization targets, routing and GDS of both levels, the project's netlist checks (`make netver-*`) and flat timing script (`make flat-sta`).

Open:
- Partition sign-off (run P4): setup -0.244 ns on two endpoints, two pins 1% over the capacitance limit and a port skew of 0.309 ns, all on the lane flags of `pss_ref` behind their clock gate. The flow has changed since to place gate-enable drivers beside their gates, and has not been rerun. Its mutants and gatesim did not build in that run (fixed, not rerun); `drc` and the rest of that run had not finished.
- Top sign-off (layout and timing groups, run T7): setup -4.105 ns on 282 endpoints with 159 pins over the slew limit and 94 over capacitance at slow, small hold misses at every corner, 35 register clock pins over the 150 ps clock slew at typical, and the partition's abstract differing from the routed partition in its obstructions. The reset net from the synchronizer to about 7,500 registers has no tree (-3.12 ns of recovery in the flow's report). DRC, LVS, IR and the function and logic groups of the top, and the netlist checks on the routed databases, have not been run to the end. Flat timing of the routed chip misses at slow by 3.124 ns (reset recovery) and holds by up to 0.117 ns.
- The top's clock tree puts 1.5 ns between its earliest and latest register, and the partitions' pins about 1 ns ahead of the top's registers to allow for the partitions' own trees (1.37 to 1.77 ns in the views the tree was built with, 1.95 ns in the routed partition's views).
- Two surviving mutants (run M3): a scan request one cycle early and a read-conflict term whose only effect is one more cycle of `fe_ready` low, within the interface's two-cycle bound. Neither changes what the interface defines at the ports.
- The partition is about twice the plan's first estimate of 17,500 cells. `OFFSETS` stays at 24, the least that meets the throughput goal.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, the IHP SG13G2 PDK as installed, and Python 3 with numpy and pytest.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs the Python packages and runs `make ci` |
| `make ci` | lock, model tests, generated files, lint, bench, coverage and mutants, partition placement and views, top synthesis, early sign-off at both levels, floorplan check and its self-test (about 17 minutes on 4 cores) |
| `make bench` | `signoff run signoff/sync_top.toml --only lock,design,bench` |
| `make unit` | the unit benches of the partition, the tracking units and the top |
| `make all` | every level from synthesis to GDS, the partition first (`pss_search-final`, `pss_search-views`, `sync_top-final`); stages are kept while the content of their inputs is unchanged |
| `make signoff` | `make all`, then `signoff run` in full at both levels and the project's own checks (outside CI, some hours) |
| `make pss_search-place`, `make pss_search-views`, `make sync_top-place` | synthesis through detailed placement of each level, and the partition's abstract and timing views that the top reads |
| `make netver-scan-partition`, `netver-scan-top`, `netver-xprop`, `netver-latency`, `netver-selftest` | scan shift through every chain, four-state reset simulation of the netlist, broadcast latency in the netlist, and their self-test |
| `make flat-sta`, `make flat-sta-selftest` | flat timing of both levels from their final netlists and SPEF, every mode and corner, and its self-test |
| `make check-floorplan`, `make check-floorplan-plan` | the floorplan, utilization, pin, layer and scan check on the placed top, or on the partition and the generator's plan |
| `make cases` | regenerates the PSS reference table and the test cases |

Builds go to `build/`. The sign-off limits in `signoff/*.limits.toml` are the specification's and are not edited here.
