#!/usr/bin/env python3
"""Checks a hand-off folder against its manifest: every file present, not empty, and of its kind."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

HEAD = 65536

# what the start of each kind of file must show
KINDS = {
    "gds": lambda head: head[:4] == b"\x00\x06\x00\x02",
    "lef": lambda head: re.search(rb"^\s*MACRO\s+\S+", head, re.M) is not None,
    "liberty": lambda head: re.search(rb"^\s*library\s*\(", head, re.M) is not None,
    "verilog": lambda head: re.search(rb"^\s*module\s+\S+", head, re.M) is not None,
    "spef": lambda head: head.startswith(b"*SPEF"),
    "sdc": lambda head: re.search(rb"^\s*create_clock\s", head, re.M) is not None,
    "budgets": lambda head: head.startswith(b"level,instance,pin,direction,mode,period_ns,"),
    "csv": lambda head: re.match(rb"^mode,corner,[a-z_,]+\r?\n", head) is not None,
    "report": lambda head: re.search(rb"^Startpoint: |^No paths found", head, re.M) is not None,
}


def read_manifest(path, eco):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) not in (2, 3) or fields[0] not in KINDS or (len(fields) == 3 and fields[2] != "eco"):
            raise SystemExit(f"FAIL manifest: {path}:{number}: '{line}'")
        if len(fields) == 2 or eco:
            entries.append((fields[0], fields[1]))
    if not entries:
        raise SystemExit(f"FAIL manifest: {path} lists no file")
    return entries


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", type=Path, required=True)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--eco", action="store_true", help="the partition's ECO is part of the hand-off")
    parser.add_argument("--sums", type=Path, help="written with the size and SHA-256 of every file once all pass")
    args = parser.parse_args()

    entries = read_manifest(args.manifest, args.eco)
    failures = []
    total = 0
    for kind, name in entries:
        path = args.root / name
        if not path.is_file():
            failures.append(("missing", name, "no such file"))
            continue
        size = path.stat().st_size
        if size == 0:
            failures.append(("empty", name, "0 bytes"))
            continue
        with open(path, "rb") as handle:
            head = handle.read(HEAD)
        if not KINDS[kind](head):
            failures.append(("content", name, f"does not start as a {kind} file"))
            continue
        total += size

    listed = {name for _, name in entries}
    extra = sorted(str(path.relative_to(args.root)) for path in args.root.rglob("*")
                   if path.is_file() and path != args.sums and str(path.relative_to(args.root)) not in listed)
    for name in extra:
        print(f"note: {name} is not in the manifest")
    for tag, name, message in failures:
        print(f"FAIL {tag}: {name}: {message}")
    if failures:
        print(f"handoff: FAIL, {len(failures)} of {len(entries)} files")
        return 1
    if args.sums:
        with open(args.sums, "w") as handle:
            for _, name in entries:
                path = args.root / name
                handle.write(f"{sha256(path)}  {path.stat().st_size:>12}  {name}\n")
    print(f"handoff: {len(entries)} files, {total / 1e6:.1f} MB, as the manifest lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
