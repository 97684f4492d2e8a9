#!/usr/bin/env python3
"""Unit bench of pss_search: Verilator model against model.py."""

import argparse
import cmath
import math
import os
import pathlib
import random
import subprocess
import sys

import model

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = [
    "sync_pkg.sv",
    "clock_gate.sv",
    "rotator.sv",
    "pss_ref_table.sv",
    "pss_ref.sv",
    "corr_lanes.sv",
    "energy_comb.sv",
    "peak_top4.sv",
    "peak_port.sv",
    "pss_search.sv",
]
CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.seed = None
        self.ready_low = []

    def cycle(self, valid=0, first=0, last=0, data=0, rst_n=1):
        seed_valid, seed_data = (1, self.seed) if self.seed is not None else (0, 0)
        self.seed = None
        self.cycles.append([rst_n, valid, first, last, data, seed_valid, seed_data, 1])

    def reset(self, count):
        for _ in range(count):
            self.cycle(rst_n=0)

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def send_seed(self, doppler, rate):
        self.seed = (doppler & 0xFFFFFF) | (rate & 0xFFFF) << 24

    def send_pass(self, samples, last):
        for index, sample in enumerate(samples):
            self.cycle(valid=1, first=int(index == 0), last=int(last), data=sample)

    def send_round(self, passes, gaps):
        for index, samples in enumerate(passes):
            self.send_pass(samples, last=index == len(passes) - 1)
            self.idle(gaps(index))

    def hold_ready_low(self, start, stop):
        self.ready_low.append((start, stop))

    def finish(self, ready_probability):
        for index, entry in enumerate(self.cycles):
            entry[7] = int(self.rng.random() < ready_probability)
            if any(start <= index < stop for start, stop in self.ready_low):
                entry[7] = 0
        return [tuple(entry) for entry in self.cycles]


def quantise(value):
    def component(x):
        return max(-7, min(7, int(round(x))))

    return (component(value.real) & 0xF) | (component(value.imag) & 0xF) << 4


def chips(pss):
    bits_i, bits_q = model.REFERENCE[pss]
    return [complex(1 - 2 * a, 1 - 2 * b) for a, b in zip(bits_i, bits_q)]


def signal(rng, planted, noise):
    """planted: list of (pss, offset, amplitude)."""
    length = model.PASSES * model.OFFSETS + model.PASS_CYCLES
    values = [complex(rng.gauss(0, noise), rng.gauss(0, noise)) for _ in range(length)]
    for pss, offset, amplitude in planted:
        for chip, value in enumerate(chips(pss)):
            values[offset + chip] += amplitude * value
    return values


def round_passes(values, count, doppler=0, rate=0):
    """Cut the signal into passes and apply the Doppler that the rotator removes."""
    passes = []
    for index in range(count):
        phases = model.phases(doppler, rate, index)
        window = values[index * model.OFFSETS:index * model.OFFSETS + model.PASS_CYCLES]
        passes.append([quantise(value * cmath.exp(2j * math.pi * phase / (1 << 24)))
                       for value, phase in zip(window, phases)])
    return passes


def build(out, rtl, offsets):
    out.mkdir(parents=True, exist_ok=True)
    sources = [rtl / name for name in RTL]
    if offsets != 24:
        package = out / "sync_pkg.sv"
        text = sources[0].read_text()
        if "OFFSETS = 24;" not in text:
            raise SystemExit("sync_pkg.sv: OFFSETS = 24 not found")
        package.write_text(text.replace("OFFSETS = 24;", f"OFFSETS = {offsets};"))
        sources[0] = package
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "4", "-O2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "--top-module", "pss_search", "--Mdir", str(out / "obj"),
        "-o", str(out / "pss_search_tb"),
        *[str(source) for source in sources],
        str(CELLS / "sg13g2_udp.v"), str(CELLS / "sg13g2_stdcell.v"),
        str(HERE / "pss_search_tb.cpp"),
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=900)
    return out / "pss_search_tb"


def scenarios(rng):
    """Yield (name, cycles, rounds whose words are discarded)."""
    full = model.PASSES

    # one single-pass round per PSS, then one with all three
    stimulus = Stimulus(rng)
    stimulus.reset(4)
    stimulus.idle(3)
    lanes = model.OFFSETS
    for planted in ([(0, 3, 4)], [(1, lanes // 2, 4)], [(2, lanes - 4, 4)],
                    [(0, 2, 2), (1, lanes // 2 - 2, 2), (2, lanes - 7, 2)]):
        values = signal(rng, planted, 0.6)
        stimulus.send_round(round_passes(values, 1), lambda index: 60)
    stimulus.idle(60)
    yield "single_pass", stimulus.finish(0.7), set()

    # planted PSS with no Doppler, at both ends of the window, back-to-back passes, an empty round
    stimulus = Stimulus(rng)
    stimulus.reset(3)
    values = signal(rng, [(1, 100, 3), (2, 301, 2), (2, 0, 2), (0, 511, 2)], 1.0)
    stimulus.send_round(round_passes(values, full), lambda index: 0)
    values = signal(rng, [], 0.0)
    stimulus.send_round(round_passes(values, full), lambda index: rng.choice([0, 1, 7]))
    stimulus.idle(80)
    yield "planted", stimulus.finish(0.5), set()

    # Doppler and rate; seeds sent during a round or with its first sample wait for the next round
    stimulus = Stimulus(rng)
    stimulus.reset(3)
    first_seed = (0x012345, -700)
    second_seed = (-0x00A000, 1234)
    stimulus.send_seed(*first_seed)
    stimulus.idle(2)
    values = signal(rng, [(0, 45, 3), (2, 222, 3)], 0.8)
    passes = round_passes(values, full, *first_seed)
    for index, samples in enumerate(passes):
        if index == 5:
            stimulus.send_seed(*second_seed)
        stimulus.send_pass(samples, last=index == full - 1)
        stimulus.idle(rng.choice([0, 2]))
    values = signal(rng, [(1, 404, 3)], 0.8)
    stimulus.send_seed(0x7FFFFF, -32768)
    stimulus.send_round(round_passes(values, full, *second_seed), lambda index: 0)
    stimulus.idle(80)
    yield "rotated", stimulus.finish(0.8), set()

    # equal sums: a constant signal, then impulses that give every PSS the same peak
    stimulus = Stimulus(rng)
    stimulus.reset(3)
    constant = [complex(3, -2)] * (full * model.OFFSETS + model.PASS_CYCLES)
    stimulus.send_round(round_passes(constant, full), lambda index: 1)
    impulses = [0j] * len(constant)
    for position in (200, 400):
        impulses[position] = complex(7, 7)
    stimulus.send_round(round_passes(impulses, full), lambda index: 0)
    stimulus.idle(80)
    yield "ties", stimulus.finish(0.6), set()

    # the port still holds the first round's words when the second round ends
    stimulus = Stimulus(rng)
    stimulus.reset(3)
    for planted in ([(0, 7, 4)], [(1, 15, 4)]):
        values = signal(rng, planted, 0.6)
        stimulus.send_round(round_passes(values, 1), lambda index: 5)
    stimulus.hold_ready_low(0, len(stimulus.cycles) + 60)
    stimulus.idle(100)
    yield "discard", stimulus.finish(1.0), {1}


def run(binary, out, name, cycles, discarded):
    path = out / f"{name}.stim"
    path.write_text("".join(" ".join(f"{value:x}" for value in entry) + "\n" for entry in cycles))
    result = subprocess.run([str(binary), str(path)], capture_output=True, text=True, timeout=120)
    lines = result.stdout.split()
    observed = [int(lines[index + 2], 16) for index, word in enumerate(lines) if word == "PEAK"]
    expected = []
    for index, words in enumerate(model.expected_rounds(cycles)):
        if index not in discarded:
            expected.extend(words)
    passed = result.returncode == 0 and "ERROR" not in lines and bool(expected) and observed == expected
    print(f"{name}: {len(expected) // 4} rounds, {'pass' if passed else 'FAIL'}")
    if not passed:
        print(result.stdout + result.stderr)
        for index in range(max(len(observed), len(expected))):
            got = f"{observed[index]:08x}" if index < len(observed) else "--------"
            want = f"{expected[index]:08x}" if index < len(expected) else "--------"
            print(f"  word {index}: dut {got} model {want}{'' if got == want else '  <'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "rtl-part" / "unit"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--offsets", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    model.configure(args.offsets)
    out = pathlib.Path(args.out).resolve()
    binary = build(out, pathlib.Path(args.rtl), args.offsets)
    rng = random.Random(args.seed)
    results = [run(binary, out, *entry) for entry in scenarios(rng)]
    print("UNIT PASS" if all(results) else "UNIT FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
