#!/usr/bin/env python3
"""Endpoints whose slack moved by more than a bound between two layouts.

Reads two tables of scripts/endpoint_slacks.tcl (before, after) and prints
every setup or hold endpoint that moved by more than --bound ps, appeared or
went, worst change first, and the clock leaves' arrivals side by side.
"""

import argparse


def read_table(path):
    slacks = {}
    leaves = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("setup", "hold") and len(words) == 3:
            slacks[(words[0], words[1])] = float(words[2])
        elif words[0] == "leaf" and len(words) == 6:
            leaves[(words[2], words[1])] = (int(words[3]), float(words[4]), float(words[5]))
        else:
            raise SystemExit("compare_slacks: %s: line not understood: %s" % (path, line.strip()))
    if not slacks:
        raise SystemExit("compare_slacks: %s holds no slack" % path)
    return slacks, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--bound", type=float, default=5.0)
    args = parser.parse_args()
    before, leaves_before = read_table(args.before)
    after, leaves_after = read_table(args.after)

    rows = []
    for key in set(before) | set(after):
        old = before.get(key)
        new = after.get(key)
        if old is None or new is None or abs(new - old) > args.bound:
            change = 0.0 if old is None or new is None else new - old
            rows.append((key[0], change, key[1], old, new))
    rows.sort(key=lambda row: (row[0] != "setup", row[1], row[2]))

    for check in ("setup", "hold"):
        print("%s: worst %.1f ps before, %.1f ps after" % (check,
              min(v for k, v in before.items() if k[0] == check),
              min(v for k, v in after.items() if k[0] == check)))
    print("%d endpoints moved by more than %.0f ps, appeared or went" % (len(rows), args.bound))
    print("%-5s %9s %9s %9s  %s" % ("check", "before", "after", "change", "endpoint"))
    for check, change, name, old, new in rows:
        show = lambda value: "none" if value is None else "%.1f" % value
        print("%-5s %9s %9s %9s  %s" % (check, show(old), show(new),
              "new" if old is None else "gone" if new is None else "%+.1f" % change, name))
    for key in sorted(set(leaves_before) | set(leaves_after)):
        old = leaves_before.get(key)
        new = leaves_after.get(key)
        print("leaf %s %s: %s sinks %s to %s ps before, %s sinks %s to %s ps after" % (
            key[0], key[1], *(old or ("-", "-", "-")), *(new or ("-", "-", "-"))))


if __name__ == "__main__":
    main()
