#!/usr/bin/env python3
"""Bad case for the bench comparison: one line of a transcript copy changed.

The cycle count of the summary line goes up by one, in place.
"""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
lines = path.read_text().splitlines(keepends=True)
for number, line in enumerate(lines):
    match = re.match(r"^BENCH cycles (\d+) ", line)
    if match:
        changed = line.replace(match.group(0), f"BENCH cycles {int(match.group(1)) + 1} ", 1)
        lines[number] = changed
        path.write_text("".join(lines))
        print(f"changed line: {number + 1} of {path.name}")
        print(f"changed to: {changed.rstrip()}")
        sys.exit(0)
print(f"no summary line in {path}")
sys.exit(1)
