#!/usr/bin/env python3
"""Lets a failed own check stand open where signoff/pending lists every item
that it failed, as sign-off itself does, except under the release bars."""

import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            keys.add(line.split()[0])
    return keys


def failed_items(path):
    items = []
    with open(path) as report:
        for line in report:
            match = re.match(r'FAIL (\S+?):', line)
            if match:
                items.append(match.group(1))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--check', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('--release', action='store_true')
    args = parser.parse_args()

    try:
        items = failed_items(args.report)
        keys = pending_keys(args.pending)
    except OSError as error:
        print(f'FAIL {args.check}: {error}')
        return 1

    if not items:
        print(f'FAIL {args.check}: the check failed with no FAIL line in {args.report}')
        return 1
    unlisted = [item for item in items if f'{args.check}-{item}' not in keys]
    if unlisted:
        print(f'FAIL {args.check}: not in {args.pending}: ' + ', '.join(unlisted))
        return 1
    if args.release:
        print(f'FAIL {args.check}: open under the release bars: ' + ', '.join(items))
        return 1
    print(f'OPEN {args.check}: ' + ', '.join(items) + f' listed in {args.pending}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
