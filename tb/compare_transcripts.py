#!/usr/bin/env python3
"""Compare the transcripts of two benches run by run, line for line."""

import difflib
import re
import sys
from pathlib import Path

# Verilator closes every run with the source line of the $finish call, the
# simulated time and the wall time, which differ between two builds and two
# runs of the same bench, so these lines are left out
SIMULATOR_LINE = re.compile(r"^- (S i m u l a t i o n   R e p o r t|Verilator: |\S+:\d+: Verilog \$finish)")

# Cases added after release 3.0 print only lines with this prefix
ADDED_PREFIX = "ADDED "

VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")


def transcript(path):
    kept = []
    added = 0
    for line in path.read_text(errors="replace").splitlines():
        if SIMULATOR_LINE.match(line):
            continue
        if line.startswith(ADDED_PREFIX):
            added += 1
            continue
        kept.append(line)
    return kept, added


def main():
    if len(sys.argv) < 4:
        print("usage: compare_transcripts.py RELEASE_DIR CURRENT_DIR TEST...")
        return 2
    release_dir = Path(sys.argv[1])
    current_dir = Path(sys.argv[2])
    tests = sys.argv[3:]
    failed = 0

    for test in tests:
        release_path = release_dir / f"{test}.log"
        current_path = current_dir / f"{test}.log"
        missing = [str(p) for p in (release_path, current_path) if not p.is_file()]
        if missing:
            print(f"{test}: FAIL, no transcript {', '.join(missing)}")
            failed += 1
            continue

        release, release_added = transcript(release_path)
        current, added = transcript(current_path)
        verdicts = [line for line in release if VERDICT.match(line)]
        if not verdicts:
            print(f"{test}: FAIL, release transcript has no BENCH verdict")
            failed += 1
            continue
        if release_added:
            print(f"{test}: FAIL, release transcript has {release_added} lines starting with {ADDED_PREFIX!r}")
            failed += 1
            continue

        if release == current:
            print(f"{test}: same, {len(release)} lines ({verdicts[-1]}), {added} added lines left out")
            continue

        failed += 1
        first = next((i for i, (a, b) in enumerate(zip(release, current)) if a != b),
                     min(len(release), len(current)))
        print(f"{test}: FAIL, transcripts differ from line {first + 1} of the compared lines")
        for line in difflib.unified_diff(release, current, "release", "current", n=1, lineterm=""):
            print(f"  {line}")

    passed = len(tests) - failed
    print(f"{passed} passed, {failed} failed")
    print("COMPARE PASS" if failed == 0 else "COMPARE FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
