# pss_search unit bench

The bench drives the ports of `pss_search` from a cycle-by-cycle stimulus and compares every peak word that leaves the port with `model.py`, a reference model of the partition written from the interface rules. The model reads the chip signs from `tests/cases/pss_ref.txt`.

```
python3 tests/unit/pss_search/run.py
python3 tests/unit/pss_search/run.py --offsets 17
```

The model is built with Verilator under `build/rtl-part/unit`, with the kit's cell models for the clock gates. The option `--offsets` rebuilds with another `OFFSETS` from 16 to 32, and `--rtl` points at another copy of the RTL. The last line is `UNIT PASS` or `UNIT FAIL`.

| scenario | what it covers |
|---|---|
| single_pass | rounds of one pass, one planted PSS each, then all three at once |
| planted | 22-pass round with peaks at offsets 0, 100, 301 and 511, zero gaps, then an empty round |
| rotated | Doppler and rate seeds, a seed sent mid-round and one sent with a round's first sample |
| ties | equal sums in a constant signal and from impulses, for the neighbour and ranking rules |
| discard | peak_ready held low across the next round end, whose words are dropped |

The RTL lint uses `lint.vlt`:

```
verilator --lint-only -Wall tests/unit/pss_search/lint.vlt rtl/sync_pkg.sv rtl/clock_gate.sv rtl/rotator.sv \
    rtl/pss_ref_table.sv rtl/pss_ref.sv rtl/corr_lanes.sv rtl/energy_comb.sv rtl/peak_top4.sv rtl/peak_port.sv \
    rtl/pss_search.sv $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v --top-module pss_search
```
