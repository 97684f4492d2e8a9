#!/usr/bin/env python3
"""Unit bench of trk_cand, trk_loop and trk_sss: Verilator models against golden.py."""

import argparse
import cmath
import math
import os
import pathlib
import random
import subprocess
import sys

import golden

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
UNITS = {
    "trk_cand": ["sync_pkg.sv", "sram_256x48.sv", "trk_cand.sv"],
    "trk_loop": ["trk_loop.sv"],
    "trk_sss": ["sync_pkg.sv", "rotator.sv", "trk_sss.sv"],
}
BENCHES = {"trk_cand": "cand_tb.cpp", "trk_loop": "loop_tb.cpp", "trk_sss": "sss_tb.cpp"}


class Events:
    def __init__(self):
        self.items = []

    def add(self, cycle, kind, *arguments):
        self.items.append((cycle, len(self.items), kind, arguments))

    def text(self):
        lines = []
        for cycle, _, kind, arguments in sorted(self.items):
            lines.append(" ".join([str(cycle), kind, *[str(value) for value in arguments]]) + "\n")
        return "".join(lines)


def build(out, rtl, unit):
    sources = [rtl / name for name in UNITS[unit]]
    if unit == "trk_cand":
        sources += [SRAM / "RM_IHPSG13_1P_256x48_c2_bm_bist.v", SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "4", "-O2", "--assert", "-DFUNCTIONAL",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", unit, "--Mdir", str(out / unit), "-o", str(out / unit / "bench"),
        *[str(source) for source in sources], str(HERE / BENCHES[unit]),
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return out / unit / "bench"


def simulate(binary, out, name, events):
    path = out / f"{name}.stim"
    path.write_text(events.text())
    result = subprocess.run([str(binary), str(path), "+verilator+rand+reset+2", "+verilator+seed+7"],
                            capture_output=True, text=True)
    (out / f"{name}.log").write_text(result.stdout + result.stderr)
    records = [line.split() for line in result.stdout.splitlines()]
    problems = [" ".join(record) for record in records if record and record[0] == "ERROR"]
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}: {result.stderr.strip()[-400:]}")
    return records, problems


def report(name, summary, problems):
    print(f"{name}: {summary}, {'pass' if not problems else 'FAIL'}")
    for problem in problems[:30]:
        print(f"  {problem}")
    if len(problems) > 30:
        print(f"  ... {len(problems) - 30} more")
    return not problems


# candidate table

def pack_info(infos):
    value = 0
    for element, info in enumerate(infos):
        doppler = sum(golden.wrap(index, 7) << (7 * port) for port, index in enumerate(info["i"]))
        rate = sum(golden.wrap(index, 7) << (7 * port) for port, index in enumerate(info["j"]))
        packed = (info["round"] << 89 | info["half_frame"] << 73 | info["window_start"] << 59
                  | info["shift"] << 56 | doppler << 28 | rate)
        value |= packed << (105 * element)
    return f"{value:053x}"


def peak_word(peak_sum, offset, pss, rank, tag):
    return peak_sum | offset << 18 | pss << 27 | rank << 29 | tag << 31


SWEEP_CYCLES = 600


class CandScenario:
    def __init__(self, rng):
        self.rng = rng
        self.events = Events()
        self.infos = [None, None]
        self.words = []
        self.rounds = 0
        self.threshold = 0x00400
        self.confirms = []
        self.frames = []
        self.scans = []
        self.reads = []

    def set_info(self, cycle, info):
        self.infos[self.rounds % 2] = info
        self.events.add(cycle, "info", pack_info([entry or self.blank_info() for entry in self.infos]))

    @staticmethod
    def blank_info():
        return {"round": 0, "half_frame": 0, "window_start": 0, "shift": 0, "i": [0] * 4, "j": [0] * 4}

    def release(self, cycle, info, port_words):
        """One round of sixteen words, port_words[port][rank] = (sum, offset, pss) or None."""
        info = dict(info, round=self.rounds)
        self.set_info(cycle - 2, info)
        tag = self.rounds % 2
        for port in range(4):
            for rank in range(4):
                spec = port_words[port][rank]
                word = 0 if spec is None else peak_word(spec[0], spec[1], spec[2], rank, tag)
                self.events.add(cycle, "peak", port, f"{word:08x}")
                self.words.append((port, word, info))
        self.rounds += 1

    def read(self, cycle, address):
        self.events.add(cycle, "read", f"{address:02x}")
        self.reads.append((cycle, address))

    def scan(self, cycle, half_frame, exact=True, superseded=False):
        self.events.add(cycle, "hf", f"{half_frame & 0xFFFF:04x}")
        self.events.add(cycle, "scan")
        if not superseded:
            self.scans.append((cycle, half_frame, exact))

    def confirm(self, cycle, address, key):
        self.events.add(cycle, "confirm", f"{address:02x}", f"{key:05x}")
        self.confirms.append((cycle, address, key))

    def confirm_held(self, cycle, address):
        """Flag write with the key that the entry holds after the rounds released so far."""
        self.confirm(cycle, address, golden.entry_key(predicted_table(self, cycle)[address]))

    def frame(self, cycle, half_frame):
        self.events.add(cycle, "frame", f"{half_frame & 0xF:x}")
        self.frames.append((cycle, half_frame & 0xF))


def random_info(rng, half_frame):
    small = [-1, 0, 1]
    def index():
        return rng.choice(small) if rng.random() < 0.8 else rng.choice([-64, 63, rng.randrange(-64, 64)])
    return {"half_frame": half_frame, "window_start": rng.randrange(1 << 14), "shift": rng.randrange(6),
            "i": [index() for _ in range(4)], "j": [index() for _ in range(4)]}


def cand_scenario(rng):
    scenario = CandScenario(rng)
    events = scenario.events
    events.add(0, "rst", 0)
    events.add(0, "thr", f"{scenario.threshold:05x}")
    events.add(0, "hf", "0000")
    events.add(0, "info", pack_info([scenario.blank_info()] * 2))
    events.add(4, "rst", 1)
    reset_end = 4

    # readbacks and an equal-score pair while the table is being cleared
    scenario.read(6, 7)
    scenario.read(9, 200)
    tie = [[None] * 4 for _ in range(4)]
    tie[0][0] = (0x1000, 10, 1)
    tie[1][0] = (0x1000, 41, 1)
    scenario.release(12, {"half_frame": 0, "window_start": 5, "shift": 2, "i": [3, 3, 0, 0], "j": [-2, -2, 0, 0]},
                     tie)
    scenario.scan(400, 0)

    # random rounds on a few hot entries
    hot = [0, 3, 4, 77, 128, 200, 255]
    cycle = 700
    for number in range(40):
        half_frame = number // 2
        info = random_info(rng, half_frame)
        port_words = [[None] * 4 for _ in range(4)]
        for rank in range(4):
            shared = rng.choice(hot) * 2 + rng.randrange(2)
            for port in range(4):
                if rng.random() < 0.1:
                    continue
                offset = shared if rng.random() < 0.5 else rng.choice(hot) * 2 + rng.randrange(2)
                level = rng.random()
                if level < 0.2:
                    peak_sum = rng.randrange(1, scenario.threshold + 1)
                elif level < 0.9:
                    peak_sum = rng.randrange(scenario.threshold + 1, 1 << 14)
                else:
                    peak_sum = rng.randrange(1 << 14, 1 << 18)
                port_words[port][rank] = (peak_sum, offset, rng.randrange(3))
        scenario.release(cycle, info, port_words)
        if number % 5 == 1:
            for index in range(6):
                scenario.read(cycle + 1 + 3 * index, rng.choice(hot))
        if number == 17:
            for index in range(14):
                scenario.read(cycle + index, rng.choice(hot))
        if number % 7 == 3:
            scenario.read(cycle + 80, rng.choice(hot))
        cycle += rng.choice([60, 75, 120])

    # quiet scan with old entries, then flag writes in quiet time
    cycle += 100
    scenario.scan(cycle, 21)
    cycle += 400
    scenario.scan(cycle, 9)
    cycle += 400
    scenario.confirm_held(cycle, 77)
    scenario.confirm_held(cycle + 40, 128)
    scenario.read(cycle + 80, 77)
    scenario.read(cycle + 81, 128)
    cycle += 200

    # same key keeps the flag; another key with 8 x G above the score replaces the entry and clears it
    scenario.pending_keys = (cycle, 77, 128)
    add_key_round(scenario)
    cycle += 400

    # sixteen updates of one key back to back, up to saturation
    same = [[(0x3FFFF, 2 * 99 + 1, 2)] * 4 for _ in range(4)]
    scenario.release(cycle, {"half_frame": 23, "window_start": 1, "shift": 5, "i": [-7] * 4, "j": [9] * 4}, same)
    cycle += 200
    scenario.read(cycle, 99)

    # flag write issued during a burst on the entry of its last word, scan running during a burst
    cycle += 100
    info = random_info(rng, 24)
    port_words = [[(rng.randrange(0x500, 0x8000), 2 * rng.choice(hot), 0) for _ in range(4)] for _ in range(4)]
    port_words[3][3] = (0x7777, 2 * 3, 1)
    scenario.release(cycle, info, port_words)
    scenario.confirm_held(cycle + 9, 3)
    cycle += 200
    info = random_info(rng, 24)
    port_words = [[(rng.randrange(0x500, 0x8000), 2 * rng.choice([0, 4, 200]), 1) for _ in range(4)] for _ in range(4)]
    scenario.release(cycle, info, port_words)
    scenario.scan(cycle + 3, 24, exact=False)
    cycle += 700

    # single updates with a readback of the same entry requested around their acceptance
    for delay in range(8):
        port_words = [[None] * 4 for _ in range(4)]
        port_words[1][0] = (0x600 + delay, 2 * 150 + delay % 2, delay % 3)
        port_words[2][0] = (scenario.threshold, 2 * 151, 0)
        port_words[3][0] = (scenario.threshold + 1, 2 * 152, 0)
        scenario.release(cycle, random_info(rng, 24), port_words)
        scenario.read(cycle + delay, 150)
        cycle += 60

    # another key replaces an entry only with 8 x G above the score, and 8 x G saturates
    cycle = add_decision_rounds(scenario, cycle)

    # final scans, at and across the freshness limit, and full readback
    cycle += 100
    for half_frame in (24, 26, 27, 0x1001C, 0xFFFF):
        scenario.scan(cycle, half_frame)
        cycle += 400
    scenario.scan(cycle, 25, superseded=True)
    scenario.scan(cycle + 50, 26)
    cycle += 400

    cycle = add_stale_rounds(scenario, cycle)
    cycle = add_replaced_flag(scenario, cycle)
    for address in range(256):
        scenario.read(cycle + address, address)
    cycle += 400
    events.add(cycle, "end")
    return scenario, reset_end


def predicted_table(scenario, cutoff):
    """Table after every round released so far, then the flag writes before cutoff."""
    table = [0] * 256
    port_words = [[] for _ in range(4)]
    for port, word, info in scenario.words:
        port_words[port].append((word, info))
    for port, (word, info) in golden.served_order(port_words):
        if (word & 0x3FFFF) > scenario.threshold:
            address = (word >> 19) & 0xFF
            table[address] = golden.update_entry(table[address], word, info["i"][port], info["j"][port],
                                                 info["shift"], info["half_frame"])
    for cycle, address, key in scenario.confirms:
        if cycle < cutoff:
            table[address] = golden.confirm_entry(table[address], key)
    return table


def add_key_round(scenario):
    """The round of the flag test, built from the table that the golden model predicts."""
    cycle, keep_address, replace_address = scenario.pending_keys
    table = predicted_table(scenario, cycle)
    keep = table[keep_address]
    pss = (keep >> 1) & 3
    offset_bit = (keep >> 3) & 1
    port_words = [[None] * 4 for _ in range(4)]
    port_words[0][0] = (0x800, 2 * keep_address + offset_bit, pss)
    port_words[1][0] = (0x3FFFF, 2 * replace_address, (((table[replace_address] >> 1) & 3) + 1) % 3)
    info = {"half_frame": 22, "window_start": 2, "shift": 5, "i": [golden.signed(keep >> 4, 7), 20, 0, 0],
            "j": [golden.signed(keep >> 11, 7), -20, 0, 0]}
    scenario.release(cycle, info, port_words)
    scenario.read(cycle + 100, keep_address)
    scenario.read(cycle + 101, replace_address)
    scenario.key_reads = (cycle + 100, keep_address, replace_address)


# Peaks against one entry, in order: (sum, offset bit, pss, shift) and the entry's (pss, offset bit,
# score) after it. Shift 3 gives G = sum and shift 5 gives G = 16 x sum.
DECISIONS = [
    (0x1000, 0, 0, 3, (0, 0, 0x8000)),      # invalid entry: 8 x 4096
    (0x1008, 0, 0, 3, (0, 0, 0x8008)),      # same key: 32768 - 4096 + 4104 = 8 x 4097
    (0x1001, 0, 1, 3, (0, 0, 0x8008)),      # another key with 8 x G equal to the score: unchanged
    (0x0FA0, 0, 2, 3, (0, 0, 0x8008)),      # a weaker other key: unchanged
    (0x1002, 0, 1, 3, (1, 0, 0x8010)),      # 8 x G = score + 8: replaced with 8 x G
    (0x1001, 0, 1, 3, (1, 0, 0x800F)),      # same key: 32784 - 4098 + 4097
    (0x1001, 1, 0, 3, (1, 0, 0x800F)),      # 8 x G = score - 7: unchanged
    (0x1002, 1, 0, 3, (0, 1, 0x8010)),      # 8 x G = score + 1: replaced
]
SATURATIONS = [
    (0x1FFFF, 0, 0, 5, (0, 0, 0xFFFF80)),   # invalid entry: 8 x G = 2^24 - 128, below the limit
    (0x20000, 0, 1, 5, (1, 0, 0xFFFFFF)),   # 8 x G = 2^24 replaces and saturates
    (0x3FFFF, 1, 1, 5, (1, 1, 0xFFFFFF)),   # a saturated score is still below 8 x G
    (0x3FFFF, 1, 1, 5, (1, 1, 0xFFFFFF)),   # same key saturates
]


def add_decision_rounds(scenario, cycle):
    """DECISIONS and SATURATIONS twice: one peak per round with a readback after each, through the
    table read, and all peaks of a list back to back in one round, through the forwarded entry. The
    half-frame field is 4, too old for every scan after it."""
    scenario.decisions = []
    base = random_info(scenario.rng, 20)

    def info(shift):
        return dict(base, shift=shift, i=[2] * 4, j=[-3] * 4)

    for address, steps in ((160, DECISIONS), (161, SATURATIONS)):
        for peak_sum, offset_bit, pss, shift, expected in steps:
            port_words = [[None] * 4 for _ in range(4)]
            port_words[0][0] = (peak_sum, 2 * address + offset_bit, pss)
            scenario.release(cycle, info(shift), port_words)
            scenario.read(cycle + 50, address)
            scenario.decisions.append((cycle + 50, address, expected))
            cycle += 60

    for address, steps in ((162, DECISIONS), (163, SATURATIONS)):
        port_words = [[None] * 4 for _ in range(4)]
        for slot, (peak_sum, offset_bit, pss, _, _) in enumerate(steps):
            port_words[slot % 4][slot // 4] = (peak_sum, 2 * address + offset_bit, pss)
        scenario.release(cycle, info(steps[0][3]), port_words)
        scenario.read(cycle + 60, address)
        scenario.decisions.append((cycle + 60, address, steps[-1][4]))
        cycle += 100
    return cycle


def add_stale_rounds(scenario, cycle):
    """An entry left for 16 half-frames goes stale and the scan passes over it; a same-key peak
    brings another one back."""
    aged_address, refreshed_address = 40, 42
    port_words = [[(0x3FFFF, 2 * aged_address, 2)] * 4 for _ in range(3)] + [[None] * 4]
    port_words[3][0] = (0x1000, 2 * refreshed_address + 1, 1)
    info = {"half_frame": 44, "window_start": 3, "shift": 5, "i": [5, 5, 5, 7], "j": [-5, -5, -5, 2]}
    scenario.release(cycle, info, port_words)
    cycle += 200

    # one sweep per half-frame start, each left 600 idle cycles
    for half_frame in range(45, 61):
        scenario.frame(cycle, half_frame)
        scenario.read(cycle + SWEEP_CYCLES + 20, aged_address)
        cycle += SWEEP_CYCLES + 100

    port_words = [[None] * 4 for _ in range(4)]
    port_words[3][0] = (0x1000, 2 * refreshed_address + 1, 1)
    scenario.release(cycle, dict(info, half_frame=60, shift=2), port_words)
    cycle += 200
    scenario.scan(cycle, 60)
    scenario.stale_scan = (cycle, 60, aged_address, refreshed_address)
    cycle += 700

    # a far weaker peak of another key takes the stale entry, and the scan then takes it
    port_words = [[None] * 4 for _ in range(4)]
    port_words[2][0] = (0x900, 2 * aged_address + 1, 0)
    scenario.release(cycle, dict(info, half_frame=60, shift=2), port_words)
    cycle += 200
    scenario.read(cycle, aged_address)
    scenario.scan(cycle + 1, 60)
    scenario.stale_replace = (cycle, aged_address)
    return cycle + 700


def add_replaced_flag(scenario, cycle):
    """A flag write whose key has left the entry, and one whose key is still there."""
    replaced_address, kept_address = 44, 45
    port_words = [[None] * 4 for _ in range(4)]
    port_words[0][0] = (0x1000, 2 * replaced_address, 0)
    port_words[1][0] = (0x1000, 2 * kept_address + 1, 2)
    info = {"half_frame": 61, "window_start": 4, "shift": 2, "i": [1, -1, 0, 0], "j": [2, -2, 0, 0]}
    scenario.release(cycle, info, port_words)
    cycle += 200
    table = predicted_table(scenario, cycle)
    keys = golden.entry_key(table[replaced_address]), golden.entry_key(table[kept_address])

    port_words = [[None] * 4 for _ in range(4)]
    port_words[0][0] = (0x3FFFF, 2 * replaced_address, 1)
    scenario.release(cycle, dict(info, i=[-3, 0, 0, 0]), port_words)
    cycle += 200
    scenario.confirm(cycle, replaced_address, keys[0])
    scenario.confirm(cycle + 40, kept_address, keys[1])
    scenario.read(cycle + 80, replaced_address)
    scenario.read(cycle + 81, kept_address)
    scenario.replaced_reads = (cycle + 80, replaced_address, keys[0], kept_address)
    return cycle + 200


def confirm_time(cycle, accepts):
    """A flag write waits for the end of a burst of peaks already under way."""
    times = [time for time, _, _ in accepts]
    chain = [time for time in times if cycle - 1 <= time <= cycle + 1][:1]
    while chain and chain[-1] + 2 in times:
        chain.append(chain[-1] + 2)
    return chain[-1] if chain else cycle


def check_cand(records, scenario, reset_end):
    problems = []
    accepts = [(int(r[1]), int(r[2]), int(r[3], 16)) for r in records if r[0] == "accept"]
    reports = [(int(r[1]), int(r[2]), int(r[3]), int(r[4], 16)) for r in records if r[0] == "report"]
    readbacks = [(int(r[1]), int(r[2], 16)) for r in records if r[0] == "readback"]
    scans = [(int(r[1]), int(r[2]), int(r[3], 16), int(r[4], 16)) for r in records if r[0] == "scan"]
    ready = [int(r[1]) for r in records if r[0] == "ready"]

    # clear period
    if not ready or not reset_end + 256 <= ready[0] <= reset_end + 260:
        problems.append(f"first peak_ready at {ready}, reset ends at {reset_end}")

    # served order, rate and report copy
    port_words = [[] for _ in range(4)]
    for port, word, info in scenario.words:
        port_words[port].append((word, info))
    expected = golden.served_order(port_words)
    if [(port, word) for port, (word, _) in expected] != [(port, word) for _, port, word in accepts]:
        problems.append(f"served order differs: {len(accepts)} accepted, {len(expected)} expected")
        return problems
    for index in range(1, len(accepts)):
        if accepts[index][0] - accepts[index - 1][0] < 2:
            problems.append(f"peaks accepted at {accepts[index - 1][0]} and {accepts[index][0]}")
    bursts = [accepts[index][0] - accepts[index - 1][0] for index in range(1, len(accepts)) if index % 16]
    if bursts.count(2) != len(bursts):
        problems.append("a round's sixteen words were not served one every two cycles")
    expected_reports = [(cycle + 1, int(index % 16 == 0), (index // 16) % 2, word)
                        for index, (cycle, _, word) in enumerate(accepts)]
    if reports != expected_reports:
        problems.append("report stream differs")

    # table history per entry: (cycle, value) in order
    table = [0] * 256
    history = [[(-1, 0)] for _ in range(256)]
    modifications = []
    for (cycle, port, word), (_, (_, info)) in zip(accepts, expected):
        if (word & 0x3FFFF) > scenario.threshold:
            modifications.append((cycle, 0, port, word, info))
    for cycle, address, key in scenario.confirms:
        modifications.append((confirm_time(cycle, accepts), 1, address, key, None))
    for cycle, half_frame in scenario.frames:
        modifications.append((cycle, 2, half_frame, None, None))
    modifications.sort(key=lambda item: (item[0], item[1]))
    for cycle, kind, first, word, info in modifications:
        if kind == 0:
            address = (word >> 19) & 0xFF
            table[address] = golden.update_entry(table[address], word, info["i"][first], info["j"][first],
                                                 info["shift"], info["half_frame"])
            history[address].append((cycle, table[address]))
        elif kind == 1:
            address = first
            table[address] = golden.confirm_entry(table[address], word)
            history[address].append((cycle, table[address]))
        else:
            for address in range(256):
                table[address] = golden.sweep_entry(table[address], first)
                history[address].append((cycle, table[address]))

    # The sweep is checked as if it took effect at the frame start, so nothing may touch the table
    # until it has had its idle cycles.
    busy = ([cycle for cycle, _, _ in accepts] + [cycle for cycle, _ in scenario.reads]
            + [cycle for cycle, _, _ in scenario.scans] + [cycle for cycle, _, _ in scenario.confirms])
    for start, _ in scenario.frames:
        if any(start < cycle <= start + SWEEP_CYCLES for cycle in busy):
            problems.append(f"sweep from {start} not left idle")

    def value_at(address, cycle):
        return [value for time, value in history[address] if time <= cycle][-1]

    def allowed(address, request, response):
        values = {value_at(address, request)}
        values.update(value for time, value in history[address] if request < time <= response)
        return values

    # readbacks in request order
    if len(readbacks) != len(scenario.reads):
        problems.append(f"{len(readbacks)} readbacks for {len(scenario.reads)} requests")
    for (request, address), (response, data) in zip(sorted(scenario.reads), readbacks):
        if data not in allowed(address, request, response):
            want = " ".join(f"{value:012x}" for value in sorted(allowed(address, request, response)))
            problems.append(f"readback of {address:02x} requested at {request}: {data:012x}, expected {want}")

    # the flag stays with its key and goes with a replaced entry
    cycle, keep_address, replace_address = scenario.key_reads
    if not value_at(keep_address, cycle) >> 42 & 1 or value_at(replace_address, cycle) >> 42 & 1:
        problems.append("flag round does not test what it should")

    # a flag write for a key that has been replaced leaves the entry unflagged
    cycle, replaced_address, replaced_key, kept_address = scenario.replaced_reads
    replaced = value_at(replaced_address, cycle)
    if golden.entry_key(replaced) == replaced_key or replaced & golden.CONFIRMED:
        problems.append("replaced-key round does not test what it should")
    if not value_at(kept_address, cycle) & golden.CONFIRMED:
        problems.append("kept-key round does not test what it should")

    # the decision rounds leave the entries that DECISIONS and SATURATIONS list
    for cycle, address, (pss, offset_bit, score) in scenario.decisions:
        value = value_at(address, cycle)
        if (value & 1, (value >> 1) & 3, (value >> 3) & 1, golden.entry_score(value)) != (1, pss, offset_bit, score):
            problems.append(f"decision round on {address:02x} does not test what it should: {value:012x}")

    # the entry aged 16 half-frames would win the scan but for its stale bit
    cycle, half_frame, aged_address, refreshed_address = scenario.stale_scan
    snapshot = [value_at(index, cycle) for index in range(256)]
    unaged = golden.best_candidate([value & ~golden.STALE for value in snapshot], half_frame)
    if unaged != aged_address or golden.best_candidate(snapshot, half_frame) != refreshed_address:
        problems.append("stale round does not test what it should")

    # a stale entry goes to a far weaker key
    cycle, address = scenario.stale_replace
    before = value_at(address, cycle - 200)
    after = value_at(address, cycle)
    if not (before & golden.STALE and golden.entry_score(before) > 8 * golden.entry_score(after)
            and (after >> 1) & 0x7 == 0b100 and not after & golden.STALE):
        problems.append(f"stale replacement round does not test what it should: {before:012x} then {after:012x}")

    # scans
    if len(scans) != len(scenario.scans):
        problems.append(f"{len(scans)} scan results for {len(scenario.scans)} scans")
    for (start, half_frame, exact), (done, valid, address, entry) in zip(scenario.scans, scans):
        if not exact:
            continue
        snapshot = [value_at(index, start) for index in range(256)]
        best = golden.best_candidate(snapshot, half_frame)
        got = (valid, address, entry) if valid else (0,)
        want = (1, best, snapshot[best]) if best is not None else (0,)
        if got != want:
            problems.append(f"scan at {start}: dut {got}, golden {want}")
    return problems


def run_cand(binary, out, rng):
    scenario, reset_end = cand_scenario(rng)
    records, problems = simulate(binary, out, "cand", scenario.events)
    problems += check_cand(records, scenario, reset_end)
    return report("trk_cand", f"{len(scenario.words)} peak words, {len(scenario.reads)} readbacks, "
                  f"{len(scenario.scans)} scans", problems)


# loop

def loop_scenario(rng, count, fast):
    events = Events()
    events.add(0, "rst", 0)
    config = [0, 0, 0, 0, 0, 0, 0, 0, 0]
    def set_config(cycle, **fields):
        names = ["ready", "half_frame", "ssb", "k1", "k2", "dsp", "rsp", "dp", "rp"]
        for name, value in fields.items():
            config[names.index(name)] = value
        events.add(cycle, "cfg", *[f"{value:x}" for value in config])
    set_config(0)
    events.add(3, "rst", 1)

    plan = []
    cycle = 10
    if not fast:
        events.add(cycle, "mark", "0")
        events.add(cycle + 2, "mark", "5")
        events.add(cycle + 20, "scan", 1, "10", f"{golden.make_entry(1, 0, 0, 3, 1, 100, 0, 0):012x}")
        cycle += 40
        set_config(cycle, ready=1, half_frame=1, ssb=1, k1=2, k2=4, dsp=0x123, rsp=0x2345, dp=0x100000, rp=0x7000)
        events.add(cycle + 2, "scan", 1, "10", f"{golden.make_entry(1, 0, 0, 3, 1, 100, 0, 0):012x}")
        cycle += 20
    else:
        set_config(cycle, ready=1, half_frame=0, ssb=0, k1=3, k2=6, dsp=0xFFF, rsp=0xFFFF, dp=0xABCDEF, rp=0x8001)
        cycle += 4

    for number in range(count):
        if fast:
            valid, ssb_hit = 1, True
            address = rng.randrange(256)
            entry = golden.make_entry(1, 0, rng.randrange(2), rng.randrange(-64, 64), rng.randrange(-64, 64), 5, 0, 0)
            events.add(cycle, "scan", 1, f"{address:x}", f"{entry:012x}")
            events.add(cycle, "resp", 0, 1)
            plan.append((cycle, address, entry, config[:], True, 1))
            cycle += 14
            continue
        half_frame = rng.randrange(1 << 16)
        ssb = rng.randrange(4)
        set_config(cycle, ready=int(rng.random() < 0.95), half_frame=half_frame, ssb=ssb, k1=rng.randrange(16),
                   k2=rng.randrange(16), dsp=rng.randrange(1 << 12), rsp=rng.randrange(1 << 16),
                   dp=rng.randrange(1 << 24), rp=rng.randrange(1 << 16))
        period = [1, 2, 4, 4][ssb]
        ssb_hit = half_frame % period == 0
        valid = int(rng.random() < 0.9)
        address = rng.randrange(256)
        doppler_index = rng.choice([-64, 63, rng.randrange(-64, 64)])
        rate_index = rng.choice([-64, 63, rng.randrange(-64, 64)])
        entry = golden.make_entry(1, rng.randrange(3), rng.randrange(2), doppler_index, rate_index,
                                  rng.randrange(1 << 24), 0, rng.randrange(16))
        events.add(cycle + 3, "scan", valid, f"{address:x}", f"{entry:012x}")
        requested = bool(config[0] and valid and ssb_hit)
        outcome = rng.random()
        answer = 1 if outcome < 0.7 else 0
        delay = -1 if outcome > 0.92 else rng.randrange(0, 30)
        if requested:
            events.add(cycle + 3, "resp", delay, answer)
        plan.append((cycle + 3, address, entry, config[:], requested, answer if delay >= 0 else None))
        for _ in range(rng.randrange(3)):
            events.add(cycle + rng.randrange(70), "mark", f"{rng.choice([0, 1, 2, 15, rng.randrange(16)]):x}")
        cycle += 70
    for offset in range(40):
        events.add(cycle + 2 * offset, "mark", f"{offset % 16:x}")
    cycle += 100
    events.add(cycle, "end")
    return events, plan


def check_loop(records, plan):
    problems = []
    requests = [(int(r[1]), int(r[2], 16), int(r[3], 16), int(r[4], 16)) for r in records if r[0] == "request"]
    confirms = [(int(r[1]), int(r[2], 16), int(r[3], 16)) for r in records if r[0] == "confirm"]
    corrections = [(int(r[1]), int(r[2], 16)) for r in records if r[0] == "corr"]
    forces = [(int(r[1]), int(r[2], 16), int(r[3], 16), int(r[4])) for r in records if r[0] == "force"]
    final = [r for r in records if r[0] == "final"]

    loop = golden.Loop()
    expected_requests = []
    expected_confirms = []
    expected_corrections = []
    for cycle, address, entry, config, requested, answer in plan:
        ready, half_frame, ssb, k1, k2, dsp, rsp, dp, rp = config
        if not requested:
            continue
        doppler_index = golden.signed(entry >> 4, 7)
        rate_index = golden.signed(entry >> 11, 7)
        offset = address << 1 | (entry >> 3) & 1
        expected_requests.append((offset, *golden.seed(dp, rp, doppler_index, rate_index, dsp, rsp)))
        if answer:
            expected_confirms.append((address, golden.entry_key(entry)))
            expected_corrections.append(loop.confirm(offset, doppler_index, dsp, k1, k2))
    if [request[1:] for request in requests] != expected_requests:
        problems.append(f"requests differ: {len(requests)} from the model, {len(expected_requests)} expected")
        for index, (got, want) in enumerate(zip([request[1:] for request in requests], expected_requests)):
            if got != want:
                problems.append(f"request {index}: dut {got}, golden {want}")
                break
    if [confirm[1:] for confirm in confirms] != expected_confirms:
        problems.append("flag writes differ")
    if [word for _, word in corrections] != expected_corrections:
        problems.append(f"corrections differ: {len(corrections)} sent, {len(expected_corrections)} expected")
        for index, (got, want) in enumerate(zip([word for _, word in corrections], expected_corrections)):
            if got != want:
                problems.append(f"correction {index}: dut {got:012x}, golden {want:012x}")
                break
    sequences = [word >> 44 for word in expected_corrections]
    if sequences and sequences != [(index % 15) + 1 for index in range(len(sequences))]:
        problems.append("sequence numbers are not 1 to 15")

    return problems, expected_corrections, forces, corrections, final


def run_loop(binary, out, rng, name, count, fast):
    events, plan = loop_scenario(rng, count, fast)
    records, problems = simulate(binary, out, name, events)
    more, expected_corrections, forces, corrections, final = check_loop(records, plan)
    problems += more

    # frame marks: the sequence named comes from the stimulus
    marks = [(cycle, int(arguments[0], 16)) for cycle, _, kind, arguments in sorted(events.items) if kind == "mark"]
    if len(marks) != len(forces):
        problems.append(f"{len(forces)} marks seen, {len(marks)} sent")
    for (cycle, sequence), (seen, timing, frequency, mismatch) in zip(marks, forces):
        sent = [word for sent_cycle, word in corrections if sent_cycle <= cycle]
        want = golden.in_force(sent, sequence)
        if seen != cycle or (timing, frequency, mismatch) != want:
            problems.append(f"mark {sequence} at {cycle}: dut {timing:05x} {frequency:06x} {mismatch}, "
                            f"golden {want[0]:05x} {want[1]:06x} {want[2]}")
    if expected_corrections:
        want_final = ["final", 1, min(len(expected_corrections), 0xFFFF), expected_corrections[-1]]
    else:
        want_final = ["final", 0, 0, 0]
    if not final or [int(final[0][2]), int(final[0][3], 16), int(final[0][4], 16)] != want_final[1:]:
        problems.append(f"final state {final}, expected {want_final[1:]}")
    mismatches = sum(force[3] for force in forces)
    return report(name, f"{len(expected_corrections)} corrections, {len(marks)} marks, {mismatches} mismatches",
                  problems)


# SSS

def sss_samples(rng, mode, doppler, rate, reference):
    if mode == "zero":
        return [0] * 128
    frequency = golden.wrap(golden.signed(doppler, 24) << 12, 36)
    phase = 0
    samples = []
    amplitude = rng.uniform(2.0, 5.0)
    for chip in range(128):
        value = complex(rng.gauss(0, 1.5), rng.gauss(0, 1.5))
        if mode == "signal":
            chip_value = complex(1 - 2 * (reference >> chip & 1), 1 - 2 * (reference >> (chip + 128) & 1))
            value += amplitude * chip_value * cmath.exp(2j * math.pi * phase / (1 << 24))
        sample_i = max(-7, min(7, int(round(value.real))))
        sample_q = max(-7, min(7, int(round(value.imag))))
        samples.append((sample_i & 0xF) | (sample_q & 0xF) << 4)
        phase = golden.wrap(phase + (frequency >> 12), 24)
        frequency = golden.wrap(frequency + golden.signed(rate, 16), 36)
    return samples


def run_sss(binary, out, rng):
    events = Events()
    events.add(0, "rst", 0)
    events.add(3, "rst", 1)
    cycle = 8
    expected = []
    reference = rng.getrandbits(256)
    threshold = 0
    modes = ["signal", "noise", "zero", "exact", "above"] + [rng.choice(["signal", "noise", "exact", "above"])
                                                                   for _ in range(35)]
    for number, mode in enumerate(modes):
        gap = rng.choice([0, 0, 1, 5, 40])
        doppler = rng.choice([0, 0x7FFFFF, 0x800000, rng.getrandbits(24), rng.getrandbits(12)])
        rate = rng.choice([0, 0x7FFF, 0x8000, rng.getrandbits(16)])
        fresh = gap >= 40 or number == 0 or mode in ("exact", "above")
        if fresh:
            reference = rng.getrandbits(256)
            cycle += 30
        samples = sss_samples(rng, "noise" if mode == "noise" else "signal", doppler, rate, reference)
        if mode == "zero":
            samples = [0] * 128
        total = golden.sss_sum(samples, doppler, rate, reference)
        if fresh:
            if mode == "exact":
                threshold = total
            elif mode == "above":
                threshold = min(total + 1, (1 << 18) - 1)
            else:
                threshold = rng.randrange(1 << 15)
            events.add(cycle - 10, "ref", f"{reference:064x}")
            events.add(cycle - 10, "thr", f"{threshold:05x}")
        events.add(cycle, "seed", f"{doppler:06x}", f"{rate:04x}")
        for chip, data in enumerate(samples):
            events.add(cycle + chip, "sample", int(chip == 0), f"{data:02x}")
        expected.append((int(total >= threshold), total))
        cycle += 128 + gap
    cycle += 40
    events.add(cycle, "end")
    records, problems = simulate(binary, out, "sss", events)
    done = [(int(r[2]), int(r[3], 16)) for r in records if r[0] == "done"]
    if done != expected:
        problems.append(f"{len(done)} results, {len(expected)} expected")
        for index, (got, want) in enumerate(zip(done, expected)):
            if got != want:
                problems.append(f"pass {index} ({modes[index]}): dut {got}, golden {want}")
    confirmed = sum(flag for flag, _ in expected)
    return report("trk_sss", f"{len(expected)} passes, {confirmed} confirmed", problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "unit" / "tracking"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl = pathlib.Path(args.rtl)
    binaries = {unit: build(out, rtl, unit) for unit in UNITS}
    rng = random.Random(args.seed)
    results = [
        run_cand(binaries["trk_cand"], out, rng),
        run_loop(binaries["trk_loop"], out, rng, "trk_loop", 60, False),
        run_loop(binaries["trk_loop"], out, rng, "trk_loop_count", 65540, True),
        run_sss(binaries["trk_sss"], out, rng),
    ]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
