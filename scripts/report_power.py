#!/usr/bin/env python3
"""Breakdown of sign-off's per-instance power of one run."""

import argparse
import collections
import json
import math
import pathlib
import re
import sys
import tomllib

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = "foreach {objects setter}"

PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP_CELLS = re.compile(r"^(DFF|SDF)")
LATCH_CELLS = re.compile(r"^(DHL|DLL)")
CLOCK_GATE_CELLS = re.compile(r"^ICG")
# Every HB cell counts as a hold cell, as in the hold cell report, also a
# port buffer that repair resized to one
HOLD_CELLS = re.compile(r"^HB")
CLOCK_BUFFER_NAMES = re.compile(r"^clkbuf_")
SPARE_NAMES = re.compile(r"^spare_(\w+?)_g(\d+)_")

# Modules of the core by instance name
MODULES = {
    "u_way0": "kloof_way",
    "u_way1": "kloof_way",
    "u_stash": "kloof_stash",
    "u_engine": "kloof_engine",
    "u_fanout": "kloof_write_fanout",
    "u_ring": "kloof_ring_node",
    "u_counters": "kloof_counters",
    "u_commit_xing": "handshakes",
    "u_snap_xing": "handshakes",
    "u_rst_sync": "top",
    "u_ring_rst_sync": "top",
}

# Rows of the breakdown, in the order printed
ROWS = ["sram", "sram_added", "flops", "clock_buffers", "clock_gates", "combinational", "hold", "spares", "physical"]
ROW_TITLES = {
    "sram": "SRAMs, own view",
    "sram_added": "SRAMs, added by the limits",
    "flops": "flops",
    "clock_buffers": "clock tree buffers",
    "clock_gates": "clock gates (ICG)",
    "combinational": "combinational cells",
    "hold": "hold cells (HB)",
    "spares": "spare cells",
    "physical": "fill and tap cells",
}


class ReportError(Exception):
    pass


def core_name(name):
    return re.sub(r"^u_kvp\.", "", name)


def unit_of(name):
    """Unit of a flop, from its hierarchical name as the regions script reads it."""
    parts = re.sub(r"\$.*$", "", core_name(name)).split(".")
    path = parts[:-1]
    if not path:
        return "top"
    lane = re.fullmatch(r"g_rep\[(\d+)\]", path[0])
    if lane:
        module = path[1] if len(path) > 1 else ""
        if module == "u_lane":
            if any(part.startswith("g_candidate[") for part in path[2:]):
                return "kloof_check"
            return f"kloof_lane {lane.group(1)}"
        if module in MODULES:
            return MODULES[module]
        raise ReportError(f"no unit for flop {name}")
    if path[0] in MODULES:
        return MODULES[path[0]]
    raise ReportError(f"no unit for flop {name}")


def unit_order(unit):
    fixed = ["kloof_lane", "kloof_way", "kloof_check", "kloof_stash", "kloof_engine", "kloof_write_fanout",
             "kloof_ring_node", "kloof_counters", "handshakes", "top"]
    head, _, index = unit.partition(" ")
    return (fixed.index(head) if head in fixed else len(fixed), int(index or 0))


def group_of(name):
    """Register of a flop: its name without bit index, with generate indices merged."""
    name = re.sub(r"\$.*$", "", core_name(name))
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\](?=\.)", "[*]", name)


def read_table(path):
    if not path.is_file():
        raise ReportError(f"no instance table {path}")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise ReportError(f"{path}: header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(table, start=2):
            if not line.endswith("\n"):
                raise ReportError(f"{path} line {number} is cut short: {line[:80]}")
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise ReportError(f"{path} line {number} is not understood: {line.rstrip()[:120]}") from None
            if any(not math.isfinite(value) or value < 0 for value in values):
                raise ReportError(f"{path} line {number} has a negative or non-finite power")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise ReportError(f"{path} line {number}: total is not the sum of its parts")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise ReportError(f"{path} holds no instance")
    return rows


def read_activity(path):
    if not path.is_file():
        raise ReportError(f"no activity file {path}")
    activity = {}
    tail = False
    with path.open() as source:
        for number, line in enumerate(source, start=1):
            if tail:
                continue
            if line.startswith(ACTIVITY_TAIL):
                tail = True
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise ReportError(f"{path} line {number} is not understood: {line.rstrip()[:120]}")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise ReportError(f"{path} line {number} is not understood: {line.rstrip()[:120]}") from None
            activity[match.group(1).replace("\\", "")] = (density, duty)
    if not tail:
        raise ReportError(f"{path} is cut short: it lacks the loop that applies the activity")
    return activity


def pin_activity(activity, instance, pins):
    for pin in pins:
        found = activity.get(f"{instance}.{pin}")
        if found is not None:
            return found
    raise ReportError(f"no activity for {instance} pin {' or '.join(pins)}")


# RTL registers from the elaborated design
class Registers:
    def __init__(self, path):
        if not path.is_file():
            raise ReportError(f"no elaborated RTL {path}")
        with path.open() as source:
            design = json.load(source)
        modules = [module for module in design["modules"].values()
                   if not module.get("attributes", {}).get("blackbox")]
        if len(modules) != 1:
            raise ReportError(f"{path}: {len(modules)} modules, the flattened design has one")
        module = modules[0]
        self.wires = {}
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            self.wires[name] = net["bits"]
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, len(net["bits"])))
        self.drivers = {}
        for cell in module["cells"].values():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = (cell, port, index)

    def register_bit(self, flop):
        """Q bit of the RTL register that a netlist flop implements, or None."""
        name = re.sub(r"\$.*$", "", flop)
        if name in self.wires and len(self.wires[name]) == 1:
            return self.wires[name][0]
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and match.group(1) in self.wires:
            bits = self.wires[match.group(1)]
            index = int(match.group(2))
            if index < len(bits):
                return bits[index]
        return None

    def bit_name(self, bit, scope):
        if isinstance(bit, str):
            return bit
        names = self.names.get(bit)
        if not names:
            return None

        # A name in the register's own scope reads best
        def preference(entry):
            name = entry[0]
            shared = sum(1 for a, b in zip(name.split(".")[:-1], scope.split(".")[:-1]) if a == b)
            return (-shared, ".u_icg." in name, len(name), name)

        name, index, width = min(names, key=preference)
        return name if width == 1 else f"{name}[{index}]"

    def bits_text(self, bits, scope, depth):
        if all(isinstance(bit, str) for bit in bits):
            return f"{len(bits)}'b" + "".join(reversed(bits))
        if len(bits) == 1:
            return self.expression(bits[0], scope, depth)
        first = self.names.get(bits[0]) if isinstance(bits[0], int) else None
        for name, start, width in first or []:
            wire = self.wires[name]
            if wire[start:start + len(bits)] == bits:
                return name if len(bits) == width else f"{name}[{start + len(bits) - 1}:{start}]"
        return "{" + ", ".join(self.expression(bit, scope, depth) for bit in reversed(bits)) + "}"

    def expression(self, bit, scope, depth=4):
        named = self.bit_name(bit, scope)
        if named is not None:
            return named
        if bit not in self.drivers or depth == 0:
            return "..."
        cell, port, _ = self.drivers[bit]
        kind = cell["type"]
        inputs = {name: self.bits_text(bits, scope, depth - 1) for name, bits in cell["connections"].items()
                  if cell["port_directions"].get(name) == "input"}
        unary = {"$not": "~", "$logic_not": "!", "$reduce_or": "|", "$reduce_bool": "|", "$reduce_and": "&",
                 "$reduce_xor": "^"}
        binary = {"$and": "&", "$logic_and": "&&", "$or": "|", "$logic_or": "||", "$xor": "^", "$eq": "==",
                  "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=", "$add": "+", "$sub": "-"}
        if kind in unary:
            return f"{unary[kind]}({inputs['A']})"
        if kind in binary:
            return f"({inputs['A']} {binary[kind]} {inputs['B']})"
        if kind == "$mux":
            return f"({inputs['S']} ? {inputs['B']} : {inputs['A']})"
        return f"{kind[1:]}(...)"

    def load_condition(self, flop):
        """Load condition of the register behind a netlist flop, as text."""
        bit = self.register_bit(flop)
        if isinstance(bit, str):
            return f"none, a constant {bit} in the RTL"
        if bit is None or bit not in self.drivers:
            return None
        cell, port, _ = self.drivers[bit]
        kind = cell["type"]
        if not re.fullmatch(r"\$(a|s|al)?dffe?|\$sdffce|\$dffsre?", kind):
            return f"driven by {kind[1:]}, not a register"
        scope = re.sub(r"\$.*$", "", flop)
        parts = []
        enable = cell["connections"].get("EN")
        if enable:
            condition = self.expression(enable[0], scope)
            polarity = cell["parameters"].get("EN_POLARITY", "1")
            parts.append(condition if int(str(polarity), 2) else f"!{condition}")
        else:
            parts.append("every cycle")
        reset = cell["connections"].get("SRST")
        if reset:
            condition = self.expression(reset[0], scope)
            polarity = cell["parameters"].get("SRST_POLARITY", "1")
            parts.append("reset on " + (condition if int(str(polarity), 2) else f"!{condition}"))
        clock = cell["connections"]["CLK"][0]
        if clock in self.drivers:
            gate, gate_port, _ = self.drivers[clock]
            if gate["type"].startswith("ICG"):
                parts.append("gated on " + self.expression(gate["connections"]["ENA"][0], scope))
        return re.sub(r"\bu_kvp\.", "", ", ".join(parts))


def read_limits(path):
    if not path.is_file():
        raise ReportError(f"no limits file {path}")
    with path.open("rb") as source:
        limits = tomllib.load(source)
    try:
        return limits["power"]["macro_mw"]
    except KeyError:
        raise ReportError(f"{path} gives no power.macro_mw") from None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=pathlib.Path, required=True, help="sign-off output folder of one configuration")
    parser.add_argument("--table", type=pathlib.Path, help="instance table, by default the run's")
    parser.add_argument("--activity", type=pathlib.Path, help="activity file, by default the run's")
    parser.add_argument("--limits", type=pathlib.Path,
                        help="limits file, by default the one of the run's configuration in signoff/")
    parser.add_argument("--rtl", type=pathlib.Path, help="elaborated RTL as Yosys JSON, for load conditions")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--toggle-limit", type=float, default=0.10,
                        help="output transitions per clock cycle below which a flop is idle")
    parser.add_argument("--list-min", type=int, default=16, help="least idle flops of a group in the short table")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    lines = []
    short = []
    status = 0
    try:
        report(arguments, lines, short)
    except ReportError as error:
        lines.append(f"FAIL {error}")
        short.append(f"FAIL {error}")
        status = 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(short))
    return status


def report(arguments, lines, short):
    run = arguments.run
    table_path = arguments.table or run / "power" / "instances.tsv"
    activity_path = arguments.activity or run / "activity" / "activity.tcl"
    summary_path = run / "report.json"
    if not summary_path.is_file():
        raise ReportError(f"no report.json in {run}")
    summary = json.loads(summary_path.read_text())
    figures = summary["figures"]
    limits_path = arguments.limits or pathlib.Path("signoff") / f"{summary['name']}.limits.toml"
    for key in ("power_mw", "macro_power_mw", "placed_cells"):
        if key not in figures:
            raise ReportError(f"{summary_path} gives no {key}")
    power_mw = figures["power_mw"]
    macro_mw = read_limits(limits_path)

    rows = read_table(table_path)
    activity = read_activity(activity_path)
    registers = Registers(arguments.rtl) if arguments.rtl else None

    # Clocks by the transition density at their ports
    clocks = {}
    for port in ("clk", "ring_clk"):
        if port not in activity:
            raise ReportError(f"{activity_path} gives no activity for the clock port {port}")
        clocks[port] = activity[port][0]

    power = collections.Counter()
    count = collections.Counter()
    units = collections.Counter()
    unit_count = collections.Counter()
    srams = []
    flops = []
    standard_cells = 0
    for name, cell, internal, switching, leakage, total in rows:
        milliwatts = total * 1e3
        if SPARE_NAMES.match(name):
            row = "spares"
        elif cell in macro_mw:
            row = "sram"
            srams.append((name, cell, internal, switching, leakage, total))
        elif PHYSICAL_CELLS.match(cell):
            row = "physical"
        elif CLOCK_GATE_CELLS.match(cell):
            row = "clock_gates"
        elif FLOP_CELLS.match(cell) or LATCH_CELLS.match(cell):
            row = "flops"
            unit = unit_of(name)
            units[unit] += milliwatts
            unit_count[unit] += 1
            flops.append((name, total))
        elif CLOCK_BUFFER_NAMES.match(name):
            row = "clock_buffers"
        elif HOLD_CELLS.match(cell):
            row = "hold"
        else:
            row = "combinational"
        if row not in ("sram", "physical"):
            standard_cells += 1
        power[row] += milliwatts
        count[row] += 1

    # Cut-short table: its standard cells against sign-off's placed count
    if standard_cells != figures["placed_cells"]:
        raise ReportError(f"{table_path} holds {standard_cells} standard cells, sign-off placed "
                          f"{figures['placed_cells']}: the table is cut short or not of this run")
    if not srams:
        raise ReportError(f"{table_path} holds no SRAM of {', '.join(macro_mw)}")

    power["sram_added"] = sum(macro_mw[sram[1]] for sram in srams)
    count["sram_added"] = len(srams)
    table_mw = sum(row[5] for row in rows) * 1e3
    total_mw = sum(power[row] for row in ROWS)

    lines += [f"power breakdown of {run}", f"instance table {table_path}", f"activity {activity_path}",
              f"limits {limits_path}", f"load conditions {arguments.rtl or 'not read'}", ""]
    start = len(lines)
    lines.append(f"{'part':<30} {'cells':>8} {'mW':>9} {'share':>7}")
    for row in ROWS:
        lines.append(f"{ROW_TITLES[row]:<30} {count[row]:>8} {power[row]:>9.3f} {100 * power[row] / power_mw:>6.1f}%")
    logic_mw = total_mw - power["sram"] - power["sram_added"]
    lines.append(f"{'logic (all but the SRAMs)':<30} {'':>8} {logic_mw:>9.3f} {100 * logic_mw / power_mw:>6.1f}%")
    lines.append(f"{'sum':<30} {'':>8} {total_mw:>9.3f}")
    lines.append(f"{'sign-off power_mw':<30} {'':>8} {power_mw:>9.3f}")
    short += [f"power of {run}"] + lines[start:]
    lines.append("")

    # Flops by unit
    lines.append(f"{'flops by unit':<30} {'flops':>8} {'mW':>9}")
    for unit in sorted(units, key=unit_order):
        lines.append(f"{unit:<30} {unit_count[unit]:>8} {units[unit]:>9.3f}")
    lines.append("")

    # Sign-off's own figures against the breakdown
    added_mw = power_mw - table_mw
    macro_found = power["sram"] + power["sram_added"]
    lines.append("against sign-off's figures")
    lines.append(f"  power_mw less the instance table {added_mw:.3f} mW, the limits' macro_mw "
                 f"{power['sram_added']:.3f} mW ({len(srams)} SRAMs at "
                 f"{', '.join(f'{cell} {value} mW' for cell, value in macro_mw.items())})")
    lines.append(f"  macro_power_mw {figures['macro_power_mw']:.3f}, SRAM view and added {macro_found:.3f}")
    for key, parts in (("sequential_power_mw", ["flops"]), ("clock_power_mw", ["clock_buffers", "clock_gates"]),
                       ("combinational_power_mw", ["combinational", "hold", "spares", "physical"])):
        if key in figures:
            found = sum(power[part] for part in parts)
            lines.append(f"  {key} {figures[key]:.3f}, {' + '.join(parts)} {found:.3f}")
    lines.append("")

    # SRAMs
    clock_density = clocks["clk"]
    duties = []
    for name, cell, internal, switching, leakage, total in srams:
        clock = pin_activity(activity, name, ["clk"])
        enable = pin_activity(activity, name, ["ce_in"])
        duties.append((name, enable[1], total * 1e3, internal / clock[0] * 1e12 if clock[0] else 0.0))
    lines.append(f"SRAMs: {len(srams)}, own view {power['sram'] / len(srams):.3f} mW each on average, internal "
                 f"{sum(s[2] for s in srams) * 1e3 / len(srams):.3f} mW of it")
    lines.append(f"  internal energy per clock pin transition {min(d[3] for d in duties):.3f} to "
                 f"{max(d[3] for d in duties):.3f} pJ")
    lines.append(f"  ce_in high in {100 * min(d[1] for d in duties):.1f}% to {100 * max(d[1] for d in duties):.1f}% "
                 f"of the time, {100 * sum(d[1] for d in duties) / len(duties):.1f}% on average")
    short += lines[-3:]
    for name, duty, milliwatts, energy in duties:
        lines.append(f"  {name:<40} ce_in {100 * duty:5.1f}%  {milliwatts:6.3f} mW  {energy:6.3f} pJ")
    lines.append("")

    # Flops that draw their clock pin alone
    # A flop is idle when its clock pin has the full transition density of
    # clk or ring_clk, so no gate stops it, and its output changes in fewer
    # cycles than the toggle limit.
    idle = collections.defaultdict(lambda: [0, 0.0, 0])
    idle_flops = 0
    idle_mw = 0.0
    for name, total in flops:
        clock = pin_activity(activity, name, ["CLK"])
        output = pin_activity(activity, name, ["QN", "Q"])
        group = idle[group_of(name)]
        group[2] += 1
        frequencies = [density / 2 for density in clocks.values() if abs(clock[0] - density) <= 0.01 * density]
        if not frequencies:
            continue
        if output[0] / frequencies[0] < arguments.toggle_limit:
            group[0] += 1
            group[1] += total * 1e6
            idle_flops += 1
            idle_mw += total * 1e3
    groups = sorted(((values[1], values[0], values[2], name) for name, values in idle.items() if values[0]),
                    reverse=True)
    lines.append(f"flops on every clock edge whose output changes in under {100 * arguments.toggle_limit:.0f}% "
                 f"of cycles: {idle_flops} of {len(flops)}, {idle_mw:.3f} mW")
    lines.append(f"{'register':<58} {'idle':>5} {'of':>5} {'uW':>8} {'uW each':>8}  load condition")
    short += lines[-2:]
    for microwatts, idle_count, size, name in groups:
        condition = "(RTL not read)"
        if registers:
            conditions = collections.Counter()
            for flop, _ in flops:
                if group_of(flop) == name:
                    found = registers.load_condition(flop)
                    if found is None or found.startswith("driven by"):
                        raise ReportError(f"no load condition for {flop}: {found or 'no such register in the RTL'}")
                    conditions[found] += 1
            if len(conditions) == 1:
                condition = next(iter(conditions))
            else:
                condition = "; ".join(f"{found} ({flops_with} flops)" for found, flops_with in conditions.most_common())
        lines.append(f"{name:<58} {idle_count:>5} {size:>5} {microwatts:>8.1f} {microwatts / idle_count:>8.2f}  "
                     f"{condition}")
        if idle_count >= arguments.list_min:
            short.append(lines[-1][:150])
    lines.append("")

    # Sums
    if abs(total_mw - power_mw) > arguments.tolerance_mw:
        raise ReportError(f"sum {total_mw:.4f} mW against power_mw {power_mw:.4f} mW, "
                          f"more than {arguments.tolerance_mw} mW apart")
    if abs(macro_found - figures["macro_power_mw"]) > arguments.tolerance_mw:
        raise ReportError(f"SRAM view and added {macro_found:.4f} mW against macro_power_mw "
                          f"{figures['macro_power_mw']:.4f} mW")
    lines.append(f"PASS sum {total_mw:.3f} mW against power_mw {power_mw:.3f} mW, "
                 f"within {arguments.tolerance_mw} mW")
    short.append(lines[-1])


if __name__ == "__main__":
    sys.exit(main())
