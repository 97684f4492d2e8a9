# Sandflat-SYNC

Sandflat-SYNC is the NR-NTN downlink sync searcher and tracker of a LEO repeater chip. It stores each 5 ms half-frame of 1.92 Msps samples from the digital front end, replays it to four hardened search partitions (`pss_search`) that correlate it against the three PSS sequences under different Doppler and Doppler-rate hypotheses, combines their peaks in a candidate table, confirms the best candidate on its SSS, and sends an absolute timing and frequency correction back to the front end. It is implemented in IHP SG13G2 at 138.24 MHz with eleven SRAMs.

![Placement of sync_top, run T6](runs/sync_top_place_t6.png)

Placement of `sync_top` (run T6): ten 256 x 64 SRAMs of the half-frame buffer (red) in two rows facing the memory channel, the 256 x 48 candidate table (yellow), the four partitions (blue) to the south, and the top's logic coloured by module.

The design is **not signed off**. Both levels are placed within the timing target. Clock trees, routing, GDS and the full sign-off run are in progress (see below).

## Targets and measured figures

| target | specification | measured | run, commit |
|---|---|---|---|
| clock `clk` | 7.233 ns (138.24 MHz), setup at slow 1.08 V 125 C with 5% OCV and 0.22 ns uncertainty, placed WNS no worse than -0.36 ns | partition placed WNS +0.08 ns, TNS 0 | P2, `d6c821c` |
| | | top placed WNS -0.03 ns, TNS -0.03 ns (one endpoint) in `func`, `shift` met | T6b, `ff14c11` RTL |
| hold | 0.05 ns uncertainty, slow and fast corners | partition +0.05 ns after the tree (older budgets) | P1, `256ca4b` |
| hypotheses a half-frame | at least 800 (4 x 691,200 / `round_cycles`) | 830 (`round_cycles` 3,330) | B1, `0b17820` |
| partition size | 35,000 cells planned | 36,961 cells, 4,680 flops, 527,020 um2 at synthesis | P1, `256ca4b` |
| top size | 30,000 cells planned | 34,922 cells, 6,784 flops, 0.583 mm2 at synthesis | T1 |
| partition utilization | 58% | 58% at the floorplan after the scan swap, 61% placed | P1, P2 |
| top regions | at most 52% | spine 40.2%, memory channel 44.9%, ingest gap 47.9%, row gaps 34.7% at placement | T6b |
| die | strip of about 5.5:1 | 6,756.96 x 1,220.94 um (5.53:1), partitions 1,615.68 x 680.40 um | T6, P1 |
| coverage | 90% of lines and branches | 99.05% lines, 97.81% branches | `ff14c11` |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (two survivors that change nothing the interface defines at the ports) | `ff14c11` |
| port budgets, derates, uncertainty | as in `signoff/*.limits.toml` | early sign-off: sdc, constrained and exceptions pass at both levels | P2, T1 |
| broadcast latency | four cycles, equal at all partitions | checked for every pass by the bring-up bench `tests/unit/sync_top` | `0464394` |
| static IR drop | 1.5% in the partition, 1.5% in the top | not run (the partition flow's own estimate at default activity was 0.63%, an estimate only) | |
| DRC, LVS, antennas | clean | not run | |

Figures marked with a run are described in `runs/`. Placement figures are taken with ideal clocks. The top's placement includes one setup repair on the legal placement (`flow/sync_top/post_detail_place.tcl`).

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table with both reviews (`doc/design_review.rst`), the bit-accurate reference model (`model/`), the full RTL at `OFFSETS` = 24, the self-checking testbench with twelve runs, constraints by mode at both levels, the floorplan generator, power grids, scan swap and stitching at both levels, and placement of both levels within the timing and utilization targets.

Open:
- The partition's RTL changed in `9552aa4` (the lane flags' clock gate stays open in reset), so the partition is being taken through its flow again; its figures above are from the earlier RTL.
- Clock trees, routing, fill, GDS, and the full `signoff run` at both levels, flat timing, IR drop, DRC and LVS.
- The top's clock tree: a first trial on run T5 gave 4.8 to 6.8 ns of latency and 2 ns of skew with a buffer every 100 um; the top now spaces them 400 um apart.
- Two surviving mutants (run M3): a scan request one cycle early and a read-conflict term whose only effect is one more cycle of `fe_ready` low, within the interface's two-cycle bound. Neither changes what the interface defines at the ports.
- The partition is about twice the plan's first estimate of 17,500 cells. `OFFSETS` stays at 24, the least that meets the throughput goal.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, the IHP SG13G2 PDK as installed, and Python 3 with numpy and pytest.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs the Python packages and runs `make ci` |
| `make ci` | lock, model tests, generated files, lint, bench and mutants, partition placement and views, top synthesis, early sign-off at both levels, floorplan check and its self-test (about 17 minutes on 4 cores) |
| `make bench` | `signoff run signoff/sync_top.toml --only lock,design,bench` |
| `make unit` | the unit benches of the partition, the tracking units and the top |
| `make pss_search-place`, `make pss_search-views`, `make sync_top-place` | synthesis through detailed placement of each level, and the partition's abstract and timing views that the top reads |
| `make check-floorplan`, `make check-floorplan-plan` | the floorplan, utilization, pin, layer and scan check on the placed top, or on the partition and the generator's plan |
| `make cases` | regenerates the PSS reference table and the test cases |

Builds go to `build/`. The sign-off limits in `signoff/*.limits.toml` are the specification's and are not edited here.
