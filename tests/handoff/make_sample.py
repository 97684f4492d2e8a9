#!/usr/bin/env python3
"""Writes a small hand-off folder with one file of the right kind for each manifest entry."""

import argparse
from pathlib import Path

SAMPLES = {
    "gds": b"\x00\x06\x00\x02\x00\x05\x00\x04\x04\x00",
    "lef": b"VERSION 5.8 ;\nMACRO pss_search\n  CLASS BLOCK ;\nEND pss_search\nEND LIBRARY\n",
    "liberty": b"library (pss_search_sample) {\n}\n",
    "verilog": b"module sample (clk);\n  input clk;\nendmodule\n",
    "spef": b'*SPEF "ieee 1481-1999"\n*DESIGN "sample"\n',
    "sdc": b"create_clock -name clk -period 7.233 [get_ports {clk}]\n",
    "budgets": b"level,instance,pin,direction,mode,period_ns,outside_max_ns\nsync_top,,rst_n,input,func,7.233,2.9\n",
    "csv": b"mode,corner,setup_wns_ns\nfunc,slow,0.1\n",
    "report": b"Startpoint: a (rising edge-triggered flip-flop clocked by clk)\n",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--eco", action="store_true")
    args = parser.parse_args()

    for line in args.manifest.read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields or (len(fields) == 3 and not args.eco):
            continue
        path = args.out / fields[1]
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(SAMPLES[fields[0]])


if __name__ == "__main__":
    main()
