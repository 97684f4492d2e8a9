"""Keeps a level's flow results while the content of its inputs is unchanged.

The flow decides by file dates, so a fresh checkout beside an old build folder would redo every stage, and an
edited hook script, which the flow does not list as an input, would redo none. This script keys the results
on a digest of the inputs' content instead: with the same digest the results are touched in stage order, so
that the flow takes them as current, and with another one they are removed, so that every stage runs again.
"""
import argparse
import hashlib
import os
import shutil
import sys
import time
from pathlib import Path


def digest(files):
    hasher = hashlib.sha256()
    for name in sorted(set(files)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage_stamp: no input {name}")
        # The name counts from the checkout, so that a checkout laid anew elsewhere keeps its results.
        hasher.update(os.path.relpath(os.path.abspath(path)).encode() + b"\0")
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


def stage_order(path):
    # files that stages read but that are not a stage's database come first, then the stages by number
    return (path.name[:1].isdigit(), path.name)


def keep(results, inputs):
    files = sorted((path for path in results.iterdir() if path.is_file()), key=stage_order)
    newest = max(Path(name).stat().st_mtime for name in inputs)
    start = max(time.time() - len(files), newest + 1)
    for index, path in enumerate(files):
        os.utime(path, (start + index, start + index))
    return len(files)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["sync", "save", "current"],
                        help="sync: keep or remove the results; save: record the digest after a complete run; "
                        "current: exit 0 if the recorded digest is the inputs' and the results folder exists, else 1")
    parser.add_argument("--stamp", required=True, help="file that holds the digest of the last complete run")
    parser.add_argument("--folders", nargs="+", required=True,
                        help="the results folder first, then the logs, reports and objects of the same run")
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()

    stamp = Path(args.stamp)
    current = digest(args.inputs)
    results = Path(args.folders[0])

    if args.action == "save":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(current + "\n")
        return

    matches = stamp.is_file() and stamp.read_text().strip() == current and results.is_dir()
    if args.action == "current":
        print(f"stage_stamp: {'inputs unchanged' if matches else 'inputs changed or no complete run'} for {results}")
        sys.exit(0 if matches else 1)

    if matches:
        print(f"stage_stamp: inputs unchanged, {keep(results, args.inputs)} results kept in {results}")
        return

    # The stamp goes first, so that a run stopped half way is never taken for a complete one.
    stamp.unlink(missing_ok=True)
    for folder in map(Path, args.folders):
        if folder.is_dir():
            shutil.rmtree(folder)
    print(f"stage_stamp: inputs changed or no complete run, every stage runs again")


if __name__ == "__main__":
    main()
