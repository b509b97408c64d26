#!/usr/bin/env python3
"""Proofs that the RTL's changed modules give release 4.0's outputs from reset."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

RELEASE_SUFFIX = "_release4"
HERE = pathlib.Path(__file__).resolve().parent

# Proofs, one entry a module. Each parameter set is one that the blocks
# instantiate. Each clock names the reset that is asserted at its first edge,
# or None in a module without one.
LANE_COUNTS = [{"LANES": 5}, {"LANES": 4}]
PROOFS = {
    "kloof_way": {"params": [{}]},
    "kloof_sram": {"params": [{}], "clocks": {"clk": None}},
    "kloof_stash": {"params": LANE_COUNTS},
    "kloof_write_fanout": {"params": [{"LANES": 5, "ENGINE_REPLICA": 2}, {"LANES": 4, "ENGINE_REPLICA": 2}]},
    "kloof_counters": {"params": LANE_COUNTS},
    "kloof_ring_node": {"params": LANE_COUNTS},
    "kloof_engine": {"params": LANE_COUNTS},
    "kloof_lane": {"params": [{}]},
    "kloof_check": {"params": [{}], "clocks": {"clk": None}},
    "kloof_handshake": {
        "params": [
            {"WIDTH": 440, "RESULT_W": 1},
            {"WIDTH": 672, "RESULT_W": 1},
            {"WIDTH": 576, "RESULT_W": 1},
        ],
        "clocks": {"src_clk": "src_rst", "dst_clk": "dst_rst"},
    },
}

DEFAULT_CLOCKS = {"clk": "rst"}

# Inputs that a module may gain since release 4.0, held low in the proof
ADDED_INPUTS = {"scan_en"}

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
    "$aldff", "$aldffe", "$dffsr", "$dffsre",
}

SIMPLE_NAME = re.compile(r"^[A-Za-z_]\w*(\[[0-9]+\])*(\.[A-Za-z_]\w*(\[[0-9]+\])*)*$")


def connects_added_inputs_only(head_text, release_text):
    """True where the module differs from release 4.0's only by connecting
    ADDED_INPUTS to its submodules, each by a line of its own."""
    connection = re.compile(r"^[ \t]*\.(" + "|".join(sorted(ADDED_INPUTS)) + r")[ \t]*\(\s*\1\s*\),?[ \t]*\n", re.MULTILINE)
    return (len(connection.findall(head_text)) > len(connection.findall(release_text))
            and connection.sub("", head_text) == connection.sub("", release_text))


def strip_concurrent_assertions(text):
    # The formal front end does not read the RTL's own concurrent assertions
    return re.sub(r"^[ \t]*\w+[ \t]*:[ \t]*assert property\b.*?\);[ \t]*\n", "", text,
                  flags=re.DOTALL | re.MULTILINE)


def parameter_tag(params):
    return "_".join(f"{name.lower()}{value}" for name, value in params.items()) or "default"


def yosys_json(sources, top, params, json_path):
    overrides = " ".join(f"-G {name}={value}" for name, value in params.items())
    slang_files = " ".join(str(path) for path in sources if path.suffix == ".sv")
    script = (f"read_verilog -formal {HERE / 'formal_cells.v'}; "
              f"read_slang --top {top} {overrides} {slang_files}; "
              f"hierarchy -top {top}; proc; flatten; write_json {json_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"yosys could not elaborate {top}:\n{result.stdout}{result.stderr}")
    return json.loads(pathlib.Path(json_path).read_text())["modules"][top]


def ports_of(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def registers_of(module):
    flop_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    registers = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or not SIMPLE_NAME.match(name):
            continue
        if all(isinstance(bit, int) and bit in flop_bits for bit in net["bits"]):
            registers[name] = len(net["bits"])
    # An unpacked array of registers comes in as a memory, one word a register
    for name, memory in module.get("memories", {}).items():
        if SIMPLE_NAME.match(name):
            for index in range(memory["start_offset"], memory["start_offset"] + memory["size"]):
                registers[f"{name}[{index}]"] = memory["width"]
    return registers


def label(prefix, name):
    return prefix + re.sub(r"\W", "_", name)


def write_miter(path, module, params, ports, release_ports, registers, clocks, banks):
    overrides = ", ".join(f".{name}({value})" for name, value in params.items())
    instance_params = f" #({overrides})" if overrides else ""
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    width = {name: bits for name, (_, bits) in ports.items()}

    lines = ["// Miter of one module against release 4.0's, written by formal/power_proof.py", ""]
    lines.append("module power_miter (")
    lines.append(",\n".join(f"  input logic [{width[name] - 1}:0] {name}" for name in inputs))
    lines.append(");")
    lines.append("")

    for name in outputs:
        lines.append(f"  logic [{width[name] - 1}:0] head_{name};")
        lines.append(f"  logic [{width[name] - 1}:0] release_{name};")
    lines.append("")

    for copy, name, instance, copy_ports in (("head", module, "u_head", ports),
                                              ("release", module + RELEASE_SUFFIX, "u_release", release_ports)):
        connections = [f"    .{port}({port})" for port in inputs if port in copy_ports]
        connections += [f"    .{port}({copy}_{port})" for port in outputs]
        lines.append(f"  {name}{instance_params} {instance} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    lines.append("  logic first_step;")
    lines.append("")
    lines.append("  formal_first_step u_first_step (.first_step);")
    lines.append("")

    # Each clock starts low, and its reset is asserted at its first edge
    for clock in clocks:
        lines.append(f"  logic {clock}_started = 1'b0;")
        lines.append("")
        lines.append(f"  always_ff @(posedge {clock}) begin")
        lines.append(f"    {clock}_started <= 1'b1;")
        lines.append("  end")
        lines.append("")

    lines.append("  always_comb begin")
    for clock, reset in clocks.items():
        lines.append(f"    if (first_step) assume ({clock} == 1'b0);")
        if reset is not None:
            lines.append(f"    if (!{clock}_started) assume ({reset});")
    if "scan_en" in inputs:
        lines.append("    assume (scan_en == '0);")
    lines.append("  end")
    lines.append("")

    if banks:
        lines.append("  // Both copies of a bank read the same free word")
        lines.append("  always_comb begin")
        for bank in banks:
            lines.append(f"    assume (u_head.{bank}.read_word == u_release.{bank}.read_word);")
        lines.append("  end")
        lines.append("")

    lines.append("  // Corresponding registers start equal and stay equal")
    lines.append("  always_comb begin")
    lines.append("    if (first_step) begin")
    for name in registers:
        lines.append(f"      assume (u_head.{name} == u_release.{name});")
    lines.append("    end else begin")
    for name in registers:
        lines.append(f"      {label('register_', name)}: assert (u_head.{name} == u_release.{name});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    started = " && ".join(f"{clock}_started" for clock in clocks)
    lines.append("  // Outputs from the first edge of every clock on")
    lines.append("  always_comb begin")
    lines.append(f"    if ({started}) begin")
    for name in outputs:
        lines.append(f"      {label('output_', name)}: assert (head_{name} == release_{name});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def prepare(module, params, rtl, release_rtl, models, out, engine, depth, timeout):
    """Write the copies, the miter and the SBY job of one proof."""
    proof = PROOFS[module]
    clocks = proof.get("clocks", DEFAULT_CLOCKS)
    if out.exists():
        shutil.rmtree(out)
    (out / "head").mkdir(parents=True)
    (out / "release").mkdir()

    # Modules whose text differs from release 4.0's take a suffix in the
    # release copy, and so does every reference to them there
    head = {path.stem: path.read_text() for path in sorted(rtl.glob("*.sv"))}
    release = {path.stem: path.read_text() for path in sorted(release_rtl.glob("*.sv"))}
    renamed = sorted(name for name, text in release.items() if head.get(name) != text)
    if module not in renamed:
        raise RuntimeError(f"{module} is the same as release 4.0's")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, renamed)) + r")\b")

    files = []
    for name, text in head.items():
        path = out / "head" / f"{name}.sv"
        path.write_text(strip_concurrent_assertions(text))
        files.append(path)
    for name in renamed:
        path = out / "release" / f"{name}{RELEASE_SUFFIX}.sv"
        path.write_text(pattern.sub(r"\1" + RELEASE_SUFFIX, strip_concurrent_assertions(release[name])))
        files.append(path)
    files.sort(key=lambda path: "_pkg" not in path.stem)
    sources = [model.resolve() for model in models] + [HERE / "fakeram_256x128_free.sv"] + files

    head_module = yosys_json(sources, module, params, out / "head.json")
    release_module = yosys_json(sources, module + RELEASE_SUFFIX, params, out / "release.json")

    ports = ports_of(head_module)
    release_ports = ports_of(release_module)
    added = {name for name in ports if name not in release_ports}
    if any(release_ports.get(name) != ports[name] for name in set(ports) - added) \
            or set(release_ports) - set(ports) or added - ADDED_INPUTS \
            or any(ports[name][0] != "input" for name in added):
        raise RuntimeError(f"{module}: ports differ from release 4.0's beyond {sorted(ADDED_INPUTS)}")

    head_registers = registers_of(head_module)
    release_registers = registers_of(release_module)
    registers = [name for name, bits in head_registers.items() if release_registers.get(name) == bits]

    # An array packed on one side and unpacked on the other pairs by element
    for one, other in ((head_registers, release_registers), (release_registers, head_registers)):
        for name, bits in one.items():
            elements = [key for key in other if re.fullmatch(re.escape(name) + r"\[[0-9]+\]", key)]
            if name not in other and elements and sum(other[key] for key in elements) == bits:
                registers += sorted(elements)

    banks = sorted(name[: -len(".read_word")] for name in head_module["netnames"] if name.endswith(".read_word"))
    release_banks = sorted(name[: -len(".read_word")] for name in release_module["netnames"]
                           if name.endswith(".read_word"))
    if banks != release_banks:
        raise RuntimeError(f"{module}: SRAM instances differ from release 4.0's")

    write_miter(out / "power_miter.sv", module, params, ports, release_ports, registers, clocks, banks)
    unpaired = sorted(name for name in head_registers if name not in registers
                      and not any(key.startswith(name + "[") for key in registers))
    (out / "registers.txt").write_text("".join(f"paired {name}\n" for name in registers)
                                       + "".join(f"unpaired {name}\n" for name in unpaired))

    # The solver proves every pair equal by induction, and z3 because the
    # counters' sums are wide
    sources.append(out / "power_miter.sv")
    job = ["[options]", "mode prove", f"depth {depth}", "multiclock on", f"timeout {timeout}", "",
           "[engines]", engine, "",
           "[script]",
           "read_verilog -formal formal_cells.v",
           "read_slang --top power_miter " + " ".join(path.name for path in sources),
           "prep -top power_miter",
           "clk2fflogic",
           "memory_map -formal",
           "opt -fast", "",
           "[files]", str(HERE / "formal_cells.v")] + [str(path) for path in sources]
    (out / "power.sby").write_text("\n".join(job) + "\n")
    return len(registers), len(unpaired)


def run(job):
    """Prepare and run one proof, and return its result line."""
    module, params, settings = job
    out = settings["out"] / f"{module}_{parameter_tag(params)}"
    start = time.monotonic()
    try:
        paired, unpaired = prepare(module, params, settings["rtl"], settings["release_rtl"], settings["models"],
                                   out, settings["engine"], settings["depth"], settings["timeout"])
    except RuntimeError as error:
        (settings["out"] / f"{module}_{parameter_tag(params)}.error").write_text(str(error) + "\n")
        return module, params, "ERROR", 0.0, str(error).splitlines()[0], []
    subprocess.run(["sby", "-f", "power.sby"], cwd=out, stdout=open(out / "sby.log", "w"),
                   stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - start
    log = (out / "sby.log").read_text()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    status = done[-1][0] if done else "NO VERDICT"
    failed = sorted(set(re.findall(r"failed assertion power_miter\.(\w+)", log)))
    note = f"{paired} register pairs, {unpaired} unpaired"
    return module, params, status, elapsed, note, failed


def changed_modules(release, rtl):
    """Modules changed, added and removed since the release, from git."""
    listing = subprocess.run(["git", "diff", "--name-status", "--no-renames", release, "--", str(rtl)],
                             capture_output=True, text=True, check=True).stdout.splitlines()
    untracked = subprocess.run(["git", "ls-files", "--others", "--exclude-standard", "--", str(rtl)],
                               capture_output=True, text=True, check=True).stdout.splitlines()
    listing += [f"A\t{path}" for path in untracked]
    changed, added, removed = [], [], []
    for line in listing:
        kind, path = line.split("\t")[0], pathlib.Path(line.split("\t")[-1])
        if path.suffix != ".sv":
            continue
        {"A": added, "D": removed}.get(kind[0], changed).append(path.stem)
    return sorted(changed), sorted(added), sorted(removed)


def report(results):
    print(f"{'module':<20} {'parameters':<24} {'result':<10} {'time':>8}  notes")
    for module, params, status, elapsed, note, failed in results:
        tag = ",".join(f"{name}={value}" for name, value in params.items()) or "-"
        extra = f"; failed: {', '.join(failed)}" if failed else ""
        print(f"{module:<20} {tag:<24} {status:<10} {elapsed:>7.1f}s  {note}{extra}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["all", "case"])
    parser.add_argument("--release", default="fdffddd", help="release 4.0's commit")
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--release-rtl", required=True, type=pathlib.Path)
    parser.add_argument("--models", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--engine", default="smtbmc z3")
    parser.add_argument("--module", help="case: the module of the bad copy")
    parser.add_argument("--params", default="", help="case: NAME=VALUE,... of one parameter set")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    settings = {"out": args.out.resolve(), "rtl": args.rtl.resolve(), "release_rtl": args.release_rtl.resolve(),
                "models": args.models, "engine": args.engine, "depth": args.depth, "timeout": args.timeout}

    if args.command == "case":
        params = dict(item.split("=") for item in filter(None, args.params.split(",")))
        results = [run((args.module, params, settings))]
        report(results)
        return

    changed, added, removed = changed_modules(args.release, args.rtl)
    status = 0
    for name in removed:
        print(f"{name}: removed since release 4.0, which no proof covers")
        status = 1
    # A new module is covered only inside a changed module that places it
    for name in added:
        users = [user for user in changed if re.search(rf"\b{name}\b", (args.rtl / f"{user}.sv").read_text())]
        if users:
            print(f"{name}: new since release 4.0, proved inside {', '.join(users)}")
        else:
            print(f"{name}: new since release 4.0 and placed by no changed module, so no proof covers it")
            status = 1
    jobs = []
    for name in changed:
        release_text = (args.release_rtl / f"{name}.sv").read_text()
        if name not in PROOFS and connects_added_inputs_only((args.rtl / f"{name}.sv").read_text(), release_text):
            print(f"{name}: differs only by connecting {', '.join(sorted(ADDED_INPUTS))} to its submodules, "
                  "whose own proofs hold it low")
            continue
        if name not in PROOFS:
            print(f"{name}: changed since release 4.0 and has no proof")
            status = 1
            continue
        jobs += [(name, params, settings) for params in PROOFS[name]["params"]]
    print(f"changed since release 4.0: {', '.join(changed) or 'none'}; {len(jobs)} proofs at {args.jobs} at a time")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, jobs))
    report(results)
    if any(result[2] != "PASS" for result in results):
        status = 1
    print("power proof: " + ("PASS" if status == 0 else "FAIL"))
    sys.exit(status)


if __name__ == "__main__":
    main()
