#!/usr/bin/env python3
"""The standalone func constraints give the maintenance inputs 2 ps more of the period."""

import re
import sys

EXPECTED_FAILURE = "func/slow/maintenance/in/max"
VIEW = "sdc_func"

source, target = sys.argv[1:3]
text = open(source).read()
pattern = r"(set_input_delay .* -max )(\S+)( \[get_ports \{mnt_cmd_valid mnt_cmd_data\*\}\])"
changed, count = re.subn(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + 2:g}{match.group(3)}", text)
if count != 1:
    sys.exit(f"views_budget_changed: {count} maintenance input budgets in {source}")
open(target, "w").write(changed)
