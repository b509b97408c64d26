#!/usr/bin/env python3
"""Holds the hand-off views to the routed layout: netlist, Liberty, constraints and port slacks."""

import argparse
import gzip
import re
import sys
import tomllib

from check_report import Report

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis",
    "set_driving_cell", "set_load", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_clock_groups", "set_disable_timing", "set_propagated_clock",
    "set_max_transition", "set_max_fanout", "set_max_capacitance", "set_clock_latency", "set_input_transition",
}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def def_components(path):
    """Master of every component of the layout."""
    masters = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
    return masters


def netlist_instances(path):
    """Master of every instance in the netlist, keyed by the name as written."""
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as stream:
        for line in stream:
            match = statement.match(line)
            if match and match.group(1) not in keywords:
                instances[match.group(2)] = match.group(1)
    return instances


def check_netlist(report, netlist, layout, physical_only):
    instances = netlist_instances(netlist)
    components = def_components(layout)
    problems = []
    kept = sorted(name for name, master in instances.items() if master in physical_only)
    if kept:
        problems.append(f"{len(kept)} physical-only cells, first {kept[0]} ({instances[kept[0]]})")
    expected = sum(1 for master in components.values() if master not in physical_only)
    if len(instances) != expected:
        problems.append(f"{len(instances)} instances, the layout has {expected} besides fill and taps")
    if not instances:
        problems.append(f"no instance in {netlist}")
    left_out = len(components) - expected
    report.item("netlist", problems, f"{len(instances)} instances, {left_out} fill and tap cells left out")


def clock_to_output(path):
    """Library name, nominal voltage and the least clock-to-output delay of each output pin."""
    name = None
    voltage = None
    delays = {}
    pin = None
    clocked = False
    waiting = False
    with open_text(path) as stream:
        for line in stream:
            text = line.strip()
            if name is None:
                match = re.match(r"library\s*\(\s*\"?([\w]+)", text)
                if match:
                    name = match.group(1)
            if voltage is None and text.startswith("nom_voltage"):
                voltage = float(re.findall(r"[\d.]+", text)[0])
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)", text)
            if match:
                pin = match.group(1)
                clocked = False
            elif text.startswith("timing_type") and "rising_edge" in text:
                clocked = True
            elif text.startswith("timing()") or text.startswith("timing ("):
                clocked = False
            elif clocked and text.startswith("cell_rise"):
                waiting = True
            elif waiting and text.startswith("values"):
                first = float(re.findall(r"-?[\d.]+(?:e-?\d+)?", text.split("(", 1)[1])[0])
                delays[pin] = min(first, delays.get(pin, first))
                waiting = False
    return name, voltage, delays


def check_liberty(report, slow_path, fast_path, design):
    problems = []
    slow_name, slow_voltage, slow = clock_to_output(slow_path)
    fast_name, fast_voltage, fast = clock_to_output(fast_path)
    for path, name, corner in ((slow_path, slow_name, "slow"), (fast_path, fast_name, "fast")):
        if name != f"{design}_{corner}":
            problems.append(f"{path} is library {name}, not {design}_{corner}")
    if slow_voltage is None or fast_voltage is None or not fast_voltage > slow_voltage:
        problems.append(f"nominal voltage {slow_voltage} V slow and {fast_voltage} V fast")
    if not slow or set(slow) != set(fast):
        problems.append(f"clock-to-output arcs on {len(slow)} pins slow and {len(fast)} fast")
    # With both corners in one session the fast view took the slow clock-to-output
    same = sorted(pin for pin in set(slow) & set(fast) if not fast[pin] < slow[pin])
    if same:
        problems.append(f"{len(same)} outputs no faster at the fast corner, first {same[0]} "
                        f"({slow[same[0]]:g} ps slow, {fast[same[0]]:g} ps fast)")
    ratio = min((fast[pin] / slow[pin] for pin in set(slow) & set(fast)), default=0)
    report.item("liberty", problems, f"{len(slow)} clocked outputs, each faster at the fast corner "
                f"(fast/slow at least {ratio:.2f}), {slow_voltage} V and {fast_voltage} V")


NUMBER = re.compile(r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)")


def check_liberty_at_grade(report, views, written, tolerance):
    """The views' Liberty against the one written from the grade's own constraints."""
    problems = []
    largest = 0.0
    count = 0
    for view, copy in zip(views, written):
        view_lines, copy_lines = open_text(view).read().splitlines(), open_text(copy).read().splitlines()
        if len(view_lines) != len(copy_lines):
            problems.append(f"{copy} has {len(copy_lines)} lines, {view} {len(view_lines)}")
            continue
        for number, (left, right) in enumerate(zip(view_lines, copy_lines), 1):
            if left == right:
                count += len(NUMBER.findall(left))
                continue
            left_parts, right_parts = NUMBER.split(left), NUMBER.split(right)
            if len(left_parts) != len(right_parts) or left_parts[0::2] != right_parts[0::2]:
                problems.append(f"line {number} of {copy} differs from the view: {right.strip()[:60]}")
                continue
            for a, b in zip(left_parts[1::2], right_parts[1::2]):
                count += 1
                gap = abs(float(a) - float(b))
                largest = max(largest, gap)
                if gap > tolerance:
                    problems.append(f"line {number} of {copy} gives {b} where the view gives {a}")
    report.item("liberty/grade", problems, f"{count} values as in the views, largest difference {largest:.5f} "
                f"(tolerance {tolerance:g})")


def configured_constraints(path):
    """The first constraint file of each mode in a sign-off configuration."""
    with open(path, "rb") as stream:
        modes = tomllib.load(stream).get("mode", [])
    return {mode["name"]: mode["sdc"][0] for mode in modes if mode.get("name") and mode.get("sdc")}


def check_sdc(report, mode, path, configured, configuration):
    problems = []
    lines = open(path).read().splitlines()
    source = re.match(r"# Generated by \S+ from (\S+) ", lines[0]) if lines else None
    if not lines or not lines[0].startswith("# Generated by "):
        problems.append("no header line saying it is generated")
    elif not source:
        problems.append("the header names no source constraints")
    elif mode not in configured:
        problems.append(f"{configuration} has no mode {mode}")
    elif source.group(1) != configured[mode]:
        problems.append(f"written from {source.group(1)}, but {configuration} times {mode} with {configured[mode]}")
    commands = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        word = text.split()[0]
        commands += 1
        if word not in SDC_COMMANDS:
            problems.append(f"line {number} runs {word}")
        if re.search(r"\bsource\b|/opt/|\bexpr\b|at_mean_arrival|mean_clock_arrival", text):
            problems.append(f"line {number} needs more than the file: {text[:60]}")
        if word in ("set_input_delay", "set_output_delay"):
            if not re.search(r"-(max|min) -?\d+(\.\d+)? ", text):
                problems.append(f"line {number} gives no number for its budget")
    if commands == 0:
        problems.append("no constraint")
    report.item(f"sdc/{mode}", problems, f"{commands} constraints, standalone, from {source.group(1) if source else '?'}")


def read_table(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            raise SystemExit(f"FAIL table: line {number} of {path} is not understood: {line.strip()}")
        rows["/".join(words[:4])] = words[4]
    return rows


def check_slacks(report, reference_path, views_path, tolerance):
    reference = read_table(reference_path)
    views = read_table(views_path)
    problems = []
    worst = 0.0
    for key in sorted(set(reference) | set(views)):
        left, right = reference.get(key), views.get(key)
        if left is None or right is None:
            problems.append(f"{key} only in {'the views' if left is None else 'the layout'}")
        elif key.endswith("/drivers") or "none" in (left, right):
            if left != right:
                problems.append(f"{key}: {left} in the layout, {right} in the views")
        else:
            difference = float(right) - float(left)
            worst = max(worst, abs(difference))
            if abs(difference) > tolerance:
                problems.append(f"{key}: {float(left):.3f} ps in the layout, {float(right):.3f} ps in the views")
    if not reference:
        problems.append(f"{reference_path} is empty")
    mode = next(iter(reference), "?").split("/")[0]
    report.item(f"slack/{mode}", problems, f"{len(reference)} rows agree, largest difference {worst:.3f} ps "
                f"(tolerance {tolerance:g} ps)")
    for key in problems:
        name = key.split(":")[0]
        if "/" in name:
            print(f"FAIL {name}: {key.split(': ', 1)[-1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--physical-only", default="", help="masters of fill and tap cells")
    parser.add_argument("--liberty", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--liberty-at-grade", nargs=2, required=True, metavar=("SLOW", "FAST"),
                        help="Liberty written from the grade's own constraints")
    parser.add_argument("--liberty-tolerance", type=float, required=True, help="ps and fF")
    parser.add_argument("--configuration", required=True, help="the grade's sign-off configuration")
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("MODE", "SDC"))
    parser.add_argument("--slacks", nargs=2, action="append", default=[], metavar=("LAYOUT", "VIEWS"))
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    report = Report()
    check_netlist(report, arguments.netlist, arguments.layout, set(arguments.physical_only.split()))
    check_liberty(report, *arguments.liberty, arguments.design)
    check_liberty_at_grade(report, arguments.liberty, arguments.liberty_at_grade, arguments.liberty_tolerance)
    configured = configured_constraints(arguments.configuration)
    for mode, path in arguments.sdc:
        check_sdc(report, mode, path, configured, arguments.configuration)
    if not arguments.slacks:
        report.item("slack", ["no port slack tables"], "")
    for reference_path, views_path in arguments.slacks:
        check_slacks(report, reference_path, views_path, arguments.tolerance)

    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"VIEWS {verdict}: {report.failures} failures")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
