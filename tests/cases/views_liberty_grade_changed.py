#!/usr/bin/env python3
"""The fast Liberty written from the grade's constraints gives the clock 1 ps more of minimum period."""

import re
import sys

EXPECTED_FAILURE = "liberty/grade"
VIEW = "liberty_grade"

source, target = sys.argv[1:3]
text = open(source).read()
pattern = r'(timing_type : minimum_period;.*?values\(")([\d.]+)(")'
changed, count = re.subn(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + 1:.5f}{match.group(3)}",
                         text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"views_liberty_grade_changed: no minimum period in {source}")
open(target, "w").write(changed)
