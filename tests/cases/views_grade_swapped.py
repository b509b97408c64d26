#!/usr/bin/env python3
"""The func constraints of the other grade stand in for this grade's."""

import pathlib
import shutil
import sys

EXPECTED_FAILURE = "sdc/func"
VIEW = "sdc_func"

source, target = map(pathlib.Path, sys.argv[1:3])
others = sorted(path for path in source.parent.glob("*.func.sdc") if path.name != source.name)
if len(others) != 1:
    sys.exit(f"views_grade_swapped: {len(others)} other func constraint files beside {source}")
shutil.copyfile(others[0], target)
