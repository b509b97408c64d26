#!/usr/bin/env python3
"""Hold the wires of a routed DEF while the router lays a few nets again.

hold:   every net outside the list becomes a special net whose wires are
        rectangles and vias, which the router leaves in place and avoids.
splice: the routes of the listed nets, taken from the router's DEF, replace
        their entries in the edited DEF, whose other lines stay as they are.
"""

import argparse
import re
import sys


def read_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
    return widths


def split_def(lines):
    """Line numbers of the NETS section and its statements."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    statements = []
    first = None
    for i in range(start + 1, end):
        if first is None and lines[i].lstrip().startswith("- "):
            first = i
        if first is not None and lines[i].rstrip().endswith(";"):
            statements.append((first, i + 1))
            first = None
    if first is not None:
        sys.exit("hold_wires: unterminated net at line %d" % (first + 1))
    return start, end, statements


def net_name(text):
    return text.split()[1]


# Routing of one regular net as special shapes
# Each segment keeps the extension of half the wire width at both ends that
# a regular wire has unless it gives its own.
def special_shapes(text, widths, dbu):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if "+" not in words:
        return [], words
    shapes = []
    head = []
    i = 0
    while i < len(words) and not (words[i] == "+" and i + 1 < len(words) and words[i + 1] in ("ROUTED", "FIXED", "COVER")):
        head.append(words[i])
        i += 1
    layer = None
    points = []
    pending_via = None
    tail = []

    def flush():
        if len(points) >= 2:
            half = int(round(widths[layer] * dbu / 2))
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                ext1 = half if e1 is None else e1
                ext2 = half if e2 is None else e2
                if y1 == y2:
                    lo, hi = (x1, ext1), (x2, ext2)
                    if x1 > x2:
                        lo, hi = hi, lo
                    shapes.append(("RECT", layer, lo[0] - lo[1], y1 - half, hi[0] + hi[1], y1 + half))
                elif x1 == x2:
                    lo, hi = (y1, ext1), (y2, ext2)
                    if y1 > y2:
                        lo, hi = hi, lo
                    shapes.append(("RECT", layer, x1 - half, lo[0] - lo[1], x1 + half, hi[0] + hi[1]))
                else:
                    sys.exit("hold_wires: diagonal wire in %s" % net_name(text))

    while i < len(words):
        word = words[i]
        if word == "+" and words[i + 1] in ("ROUTED", "FIXED", "COVER", "NEW"):
            i += 2
            flush()
            layer = words[i]
            points = []
            i += 1
        elif word == "NEW":
            flush()
            layer = words[i + 1]
            points = []
            i += 2
        elif word == "(":
            close = words.index(")", i)
            values = words[i + 1:close]
            last = points[-1] if points else (None, None, None)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            points.append((x, y, ext))
            i = close + 1
        elif word == "RECT":
            close = words.index(")", i + 1)
            dx1, dy1, dx2, dy2 = (int(v) for v in words[i + 2:close])
            x, y, _ = points[-1]
            shapes.append(("RECT", layer, x + dx1, y + dy1, x + dx2, y + dy2))
            i = close + 1
        elif word in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            sys.exit("hold_wires: %s in %s is not handled" % (word, net_name(text)))
        elif word == "+" or word == ";":
            flush()
            points = []
            tail = words[i:]
            break
        else:
            x, y, _ = points[-1]
            shapes.append(("VIA", layer, word, x, y))
            i += 1
    flush()
    return shapes, head + tail


def hold(args):
    widths = read_widths(args.tech_lef)
    lines = open(args.edit_def).read().split("\n")
    dbu = int(next(l.split()[3] for l in lines if l.startswith("UNITS DISTANCE MICRONS")))
    touched = set(open(args.nets).read().split())
    start, end, statements = split_def(lines)

    kept = []
    special = []
    found = set()
    for first, last in statements:
        text = "\n".join(lines[first:last])
        name = net_name(text)
        if name in touched:
            found.add(name)
            kept.append(text)
            continue
        shapes, rest = special_shapes(text, widths, dbu)
        connections = " ".join(rest).rstrip(";").strip()
        out = ["    " + connections]
        for shape in shapes:
            if shape[0] == "RECT":
                _, layer, x1, y1, x2, y2 = shape
                out.append("      + ROUTED + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
            else:
                _, layer, via, x, y = shape
                out.append("      + ROUTED %s 0 ( %d %d ) %s" % (layer, x, y, via))
        out[-1] += " ;"
        special.append("\n".join(out))

    missing = touched - found
    if missing:
        sys.exit("hold_wires: touched nets not in the DEF: %s" % " ".join(sorted(missing)))

    # The held nets join the special nets
    special_start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    special_end = next(i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
    count = int(lines[special_start].split()[1])
    body = lines[:special_start] + ["SPECIALNETS %d ;" % (count + len(special))]
    body += lines[special_start + 1:special_end] + special + lines[special_end:start]
    body += ["NETS %d ;" % len(kept)] + kept + lines[end:]
    open(args.out, "w").write("\n".join(body))
    print("hold_wires: %d nets held as special wires, %d left to route" % (len(special), len(kept)))


def splice(args):
    touched = set(open(args.nets).read().split())
    routed_lines = open(args.routed_def).read().split("\n")
    _, _, statements = split_def(routed_lines)
    routes = {}
    for first, last in statements:
        text = "\n".join(routed_lines[first:last])
        if net_name(text) in touched:
            routes[net_name(text)] = text

    lines = open(args.edit_def).read().split("\n")
    start, end, statements = split_def(lines)
    out = lines[:start + 1]
    position = start + 1
    replaced = 0
    for first, last in statements:
        out += lines[position:first]
        text = "\n".join(lines[first:last])
        name = net_name(text)
        if name in touched:
            if name not in routes:
                sys.exit("hold_wires: no route for %s in %s" % (name, args.routed_def))
            if "+ ROUTED" not in routes[name]:
                sys.exit("hold_wires: %s was left unrouted" % name)
            out += routes[name].split("\n")
            replaced += 1
        else:
            out += lines[first:last]
        position = last
    out += lines[position:]
    if replaced != len(touched):
        sys.exit("hold_wires: %d of %d touched nets spliced" % (replaced, len(touched)))
    open(args.out, "w").write("\n".join(out))
    print("hold_wires: %d routed nets spliced into %s" % (replaced, args.out))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("hold")
    step.add_argument("--edit-def", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--out", required=True)
    step = sub.add_parser("splice")
    step.add_argument("--edit-def", required=True)
    step.add_argument("--routed-def", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    hold(args) if args.step == "hold" else splice(args)


if __name__ == "__main__":
    main()
