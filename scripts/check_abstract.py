#!/usr/bin/env python3
"""Holds the block's LEF abstract to the floorplan's pin, supply and keep-out rules."""

import argparse
import math
import re
import sys

from check_report import Report

TOP_METAL = 7
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
SUPPLY_LAYER = "M7"
OBSTRUCTED_LAYERS = [f"M{level}" for level in range(1, TOP_METAL + 1)]

# The chip's feed points: each rail at a 40 um pitch both ways, VSS 10 um east
# of VDD, centred on the die as the integration notes state
FEED_PITCH = 40.0
FEED_PAIR_OFFSET = 5.0

# Planned edge of each port, by name
PLANNED_EDGES = [
    (r"lane_req_valid|lane_req_data|lane_slot_open", "west"),
    (r"lane_rsp_valid|lane_rsp_data", "east"),
    (r"mnt_\w+|ring_\w+|scan_\w+|clk|rst_n", "south"),
]
LANE_PORTS = {
    "west": [("lane_slot_open", 1), ("lane_req_valid", 1), ("lane_req_data", None)],
    "east": [("lane_rsp_valid", 1), ("lane_rsp_data", None)],
}
EPSILON = 1e-6


def tokens(path):
    words = []
    with open(path) as stream:
        for line in stream:
            words += line.split("#", 1)[0].replace(";", " ; ").split()
    return words


def read_lef(path):
    """Macro size, pins (direction, use, rectangles by layer) and obstructions."""
    lef = {"size": None, "pins": {}, "obs": [], "layers": set()}
    words = tokens(path)
    layer = None
    pin = None
    pin_name = None
    in_obs = False
    index = 0
    while index < len(words):
        word = words[index]
        index += 1
        if word == "SIZE":
            lef["size"] = (float(words[index]), float(words[index + 2]))
            index += 3
        elif word == "PIN":
            pin_name = words[index]
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            lef["pins"][pin_name] = pin
            index += 1
        elif word == "DIRECTION" and pin is not None:
            pin["direction"] = words[index]
        elif word == "USE" and pin is not None:
            pin["use"] = words[index]
        elif word == "OBS":
            in_obs = True
        elif word == "LAYER":
            layer = words[index]
            lef["layers"].add(layer)
        elif word == "RECT":
            rect = [float(value) for value in words[index:index + 4]]
            index += 4
            rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            if in_obs:
                lef["obs"].append((layer, rect))
            elif pin is not None:
                pin["rects"].append((layer, rect))
        elif word in ("POLYGON", "VIA"):
            raise SystemExit(f"FAIL parse: {word} shapes in {path} are not read by this check")
        elif word == "END" and index < len(words):
            following = words[index]
            if pin is not None and following == pin_name:
                pin = None
                index += 1
            elif in_obs and following != ";" and pin is None:
                in_obs = False
    return lef


def read_def(path):
    """Die, ports and the keep-out of the routed layout, in um."""
    design = {"die": None, "ports": {}, "keepout": None}
    scale = 1000.0
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0] / scale, numbers[1] / scale, numbers[2] / scale, numbers[3] / scale)
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "BLOCKAGES":
                    break
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1]
                    design["ports"][current] = {"direction": None, "use": "SIGNAL"}
                for key in ("DIRECTION", "USE"):
                    if key in words and current:
                        design["ports"][current][key.lower()] = words[words.index(key) + 1]
            elif section == "BLOCKAGES" and "PLACEMENT" in words and "RECT" in words:
                numbers = [float(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                design["keepout"] = tuple(value / scale for value in numbers[:4])
    return design


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > EPSILON and height > EPSILON else 0.0


def union_area(rects):
    """Area covered by a set of rectangles, by coordinate compression."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = -math.inf
        for bottom, upper in spans:
            if upper > top:
                covered += upper - max(bottom, top)
                top = upper
        area += covered * (right - left)
    return area


def above_top(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer, re.IGNORECASE)
    if match:
        level = int(match.group(2))
        return level > TOP_METAL if match.group(1).upper() == "M" else level >= TOP_METAL
    return "PAD" in layer.upper()


def feed_origin(length, pitch):
    """First feed point: the pattern sits on the centre line or half a pitch off it."""
    best = None
    for shift in (0.0, pitch / 2.0):
        first = math.fmod(length / 2.0 + shift, pitch)
        last = first + pitch * math.floor((length - first) / pitch)
        gap = max(first, length - last)
        if best is None or gap < best[1]:
            best = (first, gap)
    return best[0]


def bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_edge(rects, die):
    edges = set()
    for _, rect in rects:
        if abs(rect[0] - die[0]) < EPSILON:
            edges.add("west")
        if abs(rect[2] - die[2]) < EPSILON:
            edges.add("east")
        if abs(rect[1] - die[1]) < EPSILON:
            edges.add("south")
        if abs(rect[3] - die[3]) < EPSILON:
            edges.add("north")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the routed layout that the abstract stands for")
    parser.add_argument("--previous", help="an earlier release's abstract, for which this one must stand in")
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    layout = read_def(arguments.layout)
    report = Report()
    die = layout["die"]
    keepout = layout["keepout"]
    if die is None or keepout is None:
        print(f"FAIL layout: {arguments.layout} gives no die or no placement keep-out")
        return 1
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    size = lef["size"]
    problems = []
    if size is None or abs(size[0] - width) > EPSILON or abs(size[1] - height) > EPSILON:
        problems.append(f"abstract is {size}, die is {width:g} x {height:g} um")
    report.item("size", problems, f"{width:g} x {height:g} um")

    problems = []
    if abs(keepout[2] - die[2]) > EPSILON or abs(keepout[3] - die[3]) > EPSILON:
        problems.append(f"layout keep-out {keepout} is not in the north-east corner")
    report.item("keepout_corner", problems, "x {:g} to {:g}, y {:g} to {:g} um".format(
        keepout[0], keepout[2], keepout[1], keepout[3]))

    # Layers
    problems = [f"layer {layer}" for layer in sorted(lef["layers"]) if above_top(layer)]
    report.item("layers", problems, f"nothing above M{TOP_METAL}")

    # Supply pins
    problems = []
    rails = {"VDD": "POWER", "VSS": "GROUND"}
    for net, use in rails.items():
        pin = lef["pins"].get(net)
        if pin is None:
            problems.append(f"no pin {net}")
            continue
        if pin["use"] != use:
            problems.append(f"{net} has USE {pin['use']}, not {use}")
        if not pin["rects"]:
            problems.append(f"{net} has no shape")
        for layer in sorted({layer for layer, _ in pin["rects"]} - {SUPPLY_LAYER}):
            problems.append(f"{net} has shapes on {layer}")
    report.item("supply", problems, f"VDD and VSS on {SUPPLY_LAYER} only")

    # Feed points
    problems = []
    pair_x = feed_origin(width, FEED_PITCH) + die[0]
    first_y = feed_origin(height, FEED_PITCH) + die[1]
    landed = 0
    for net, first_x in (("VDD", pair_x - FEED_PAIR_OFFSET), ("VSS", pair_x + FEED_PAIR_OFFSET)):
        shapes = [rect for layer, rect in lef["pins"].get(net, {"rects": []})["rects"] if layer == SUPPLY_LAYER]
        x = die[0] + (first_x - die[0]) % FEED_PITCH
        while x < die[2]:
            y = first_y
            while y < die[3]:
                inside_keepout = keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]
                on_strap = any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in shapes)
                if not inside_keepout:
                    if on_strap:
                        landed += 1
                    else:
                        problems.append(f"{net} point ({x:.3f}, {y:.3f}) lies on no {net} pin")
                y += FEED_PITCH
            x += FEED_PITCH
    report.item("feed", problems, f"{landed} points land on their own rail, VDD from "
                f"({pair_x - FEED_PAIR_OFFSET:.3f}, {first_y:.3f}) um at a {FEED_PITCH:g} um pitch")

    # Signal pins
    ports = {name: port for name, port in layout["ports"].items() if port["use"] not in ("POWER", "GROUND")}
    signal_pins = {name: pin for name, pin in lef["pins"].items() if name not in rails}
    problems = [f"port {name} has no pin" for name in sorted(set(ports) - set(signal_pins))]
    problems += [f"pin {name} is no port of the layout" for name in sorted(set(signal_pins) - set(ports))]
    for name in sorted(set(ports) & set(signal_pins)):
        if ports[name]["direction"] != signal_pins[name]["direction"]:
            problems.append(f"{name} is {signal_pins[name]['direction']}, the port {ports[name]['direction']}")
        if not signal_pins[name]["rects"]:
            problems.append(f"{name} has no shape")
    report.item("pins", problems, f"{len(signal_pins)} signal pins, one for each port")

    edge_problems = []
    layer_problems = []
    positions = {}
    counts = {"west": 0, "east": 0, "south": 0}
    for name, pin in sorted(signal_pins.items()):
        base, _ = bit(name)
        planned = next((edge for pattern, edge in PLANNED_EDGES if re.fullmatch(pattern, base)), None)
        if planned is None:
            edge_problems.append(f"{name} has no planned edge")
            continue
        edges = pin_edge(pin["rects"], die)
        if edges != {planned}:
            edge_problems.append(f"{name} on {', '.join(sorted(edges)) or 'no edge'}, planned {planned}")
            continue
        counts[planned] += 1
        for layer in sorted({layer for layer, _ in pin["rects"]} - EDGE_LAYERS[planned]):
            layer_problems.append(f"{name} on {layer}, the {planned} edge takes "
                                  f"{' and '.join(sorted(EDGE_LAYERS[planned]))}")
        along = [(rect[1], rect[3]) if planned in ("west", "east") else (rect[0], rect[2]) for _, rect in pin["rects"]]
        positions[name] = (min(low for low, _ in along), max(high for _, high in along))
    report.item("edge", edge_problems, ", ".join(f"{count} {edge}" for edge, count in counts.items()))
    report.item("pin_layers", layer_problems, "west and east on M4 and M6, south on M5 and M7")

    # Lane order, lane 0 northmost on the west and east edges
    problems = []
    lanes = sum(1 for name in ports if bit(name)[0] == "lane_req_valid")
    spans = {}
    for edge, members in LANE_PORTS.items():
        for lane in range(lanes):
            names = []
            for base, share in members:
                total = sum(1 for name in ports if bit(name)[0] == base)
                share = share or total // max(lanes, 1)
                names += [f"{base}[{index}]" for index in range(lane * share, (lane + 1) * share)]
            found = [positions[name] for name in names if name in positions]
            if len(found) != len(names):
                problems.append(f"lane {lane} has {len(names) - len(found)} pins off the {edge} edge")
                continue
            spans[(edge, lane)] = (min(low for low, _ in found), max(high for _, high in found))
        for lane in range(1, lanes):
            north, south = spans.get((edge, lane - 1)), spans.get((edge, lane))
            if north and south and not south[1] < north[0]:
                problems.append(f"{edge}: lane {lane} reaches y {south[1]:g}, above lane {lane - 1} from y {north[0]:g}")
    report.item("order", problems, f"{lanes} lanes in order on the west and east edges, lane 0 northmost")

    # Keep-out open on every layer
    problems = []
    for layer, rect in lef["obs"]:
        if overlap_area(rect, keepout) > 0:
            problems.append(f"obstruction on {layer} {rect} covers {overlap_area(rect, keepout):.1f} um2 of it")
    for name, pin in lef["pins"].items():
        for layer, rect in pin["rects"]:
            if overlap_area(rect, keepout) > 0:
                problems.append(f"pin {name} on {layer} {rect}")
    report.item("keepout", problems, "no obstruction or pin inside it on any layer")

    # Obstructions over the rest of the die
    problems = []
    free = [(die[0], die[1], keepout[0], die[3]), (keepout[0], die[1], die[2], keepout[1])]
    needed = union_area(free)
    for layer in OBSTRUCTED_LAYERS:
        clipped = []
        for obs_layer, rect in lef["obs"]:
            if obs_layer != layer:
                continue
            for part in free:
                piece = (max(rect[0], part[0]), max(rect[1], part[1]), min(rect[2], part[2]), min(rect[3], part[3]))
                if piece[2] - piece[0] > EPSILON and piece[3] - piece[1] > EPSILON:
                    clipped.append(piece)
        covered = union_area(clipped)
        if covered < needed - 1e-3:
            problems.append(f"{layer} leaves {needed - covered:.1f} um2 open outside the keep-out")
    report.item("obstruction", problems, f"M1 to M{TOP_METAL} obstructed outside the keep-out ({needed:.1f} um2)")

    # Drop-in for an earlier release: the same size, pins and pin shapes
    if arguments.previous:
        previous = read_lef(arguments.previous)
        problems = []
        if previous["size"] != lef["size"]:
            problems.append(f"size {lef['size']}, the earlier abstract has {previous['size']}")
        report.item("previous/size", problems, f"{size[0]:g} x {size[1]:g} um in both")
        problems = []
        for name in sorted(set(previous["pins"]) | set(lef["pins"])):
            if name not in lef["pins"]:
                problems.append(f"{name} is gone")
            elif name not in previous["pins"]:
                problems.append(f"{name} is new")
            else:
                old_pin, new_pin = previous["pins"][name], lef["pins"][name]
                if (old_pin["direction"], old_pin["use"]) != (new_pin["direction"], new_pin["use"]):
                    problems.append(f"{name} is {new_pin['direction']} {new_pin['use']}, was "
                                    f"{old_pin['direction']} {old_pin['use']}")
        report.item("previous/pins", problems, f"{len(lef['pins'])} pins with the same names, directions and uses")
        problems = []
        shapes = 0
        for name in sorted(set(previous["pins"]) & set(lef["pins"])):
            old_shapes = sorted(previous["pins"][name]["rects"])
            new_shapes = sorted(lef["pins"][name]["rects"])
            shapes += len(new_shapes)
            if old_shapes != new_shapes:
                problems.append(f"{name} has {len(new_shapes)} shapes that differ from the earlier "
                                f"{len(old_shapes)}")
        report.item("previous/shapes", problems, f"{shapes} pin shapes on the same layers and places")

    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"ABSTRACT {verdict}: {report.failures} failures in {arguments.lef}")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
