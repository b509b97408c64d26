#!/usr/bin/env python3
"""An instance table cut short at a line boundary, after nine tenths of its lines."""

import pathlib
import sys

source, target = map(pathlib.Path, sys.argv[1:3])
lines = source.read_text().splitlines(keepends=True)
if len(lines) < 4:
    sys.exit(f"power_table_cut: {source} has {len(lines)} lines")
target.write_text("".join(lines[:len(lines) * 9 // 10]))
