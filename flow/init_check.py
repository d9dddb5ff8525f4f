#!/usr/bin/env python3
"""Flip-flops of the elaborated design with neither a reset nor a start value, and RAMs without a start value."""
import argparse
import collections
import json
import os
import shutil
import subprocess
import sys
import time

# STORAGE CELLS AFTER PROC AND OPT
# A load or set and reset input counts as a reset
NEEDS_INIT = {"$dff", "$dffe", "$ff", "$dlatch"}
HAS_RESET = {"$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre",
             "$adlatch", "$dlatchsr", "$sr"}
MEMORY = "$mem_v2"


def fail(message):
    print(f"init check: {message}")
    sys.exit(2)


def elaborate(args):
    yosys = shutil.which("yosys")
    if yosys is None:
        fail("yosys is not on PATH")
    if args.filelist:
        with open(args.filelist) as listing:
            files = [line.strip() for line in listing if line.strip() and not line.strip().startswith("#")]
    else:
        files = list(args.files)
    if not files:
        fail("no source files given")
    for name in files:
        if not os.path.isfile(name):
            fail(f"source file {name} is missing")

    # Same front end and cell libraries as flow/synth.tcl
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    library = [f"{datdir}/ecp5/cells_bb.v", "flow/cells_bb_extra.v"]
    for name in library:
        if not os.path.isfile(name):
            fail(f"cell library {name} is missing")
    parameters = " ".join(f"-G {value}" for value in args.parameter)
    read = " ".join(["read_slang --keep-hierarchy"] + [f"-v {name}" for name in library] + files +
                    ["--top", args.top, parameters])
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, "design.json")
    log = os.path.join(args.work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = f"{read}; script {args.script}; write_json {netlist}"
    started = time.time()
    result = subprocess.run([yosys, "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.PIPE, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        if os.path.isfile(log):
            with open(log) as text:
                print("\n".join(text.read().splitlines()[-20:]))
        print(result.stderr[-2000:])
        fail(f"yosys stopped with status {result.returncode}, log in {log}")
    print(f"init check: elaborated {args.top} in {time.time() - started:.0f} s, log in {log}")
    return netlist


def init_bits(module):
    """Signal bits that carry a defined init value"""
    bits = set()
    for wire in module["netnames"].values():
        init = wire["attributes"].get("init")
        if init is None:
            continue
        width = len(wire["bits"])
        if len(init) != width or set(init) - set("01x"):
            fail(f"unreadable init value {init} on a wire of {width} bits")
        for index, bit in enumerate(wire["bits"]):
            if isinstance(bit, int) and init[width - 1 - index] != "x":
                bits.add(bit)
    return bits


def source_file(attributes):
    return attributes.get("src", "").split("|")[0].split(":")[0]


def split_cell_name(name):
    """Instance path inside the module and local name of a cell that flatten has renamed"""
    if not name.startswith("$flatten\\"):
        return "", name
    parts = name.split("\\")[1:]
    last = parts[-1]
    local = last.find("$")
    if local < 0:
        return "".join(parts[:-1]), last
    return "".join(parts[:-1]) + last[:local], last[local:]


def bit_names(module):
    """Candidate names of each signal bit: a public name before a generated one, then the shorter one"""
    names = collections.defaultdict(list)
    for name, wire in module["netnames"].items():
        if wire.get("hide_name", 0):
            continue
        for bit in wire["bits"]:
            if isinstance(bit, int):
                names[bit].append((name, len(wire["bits"]), source_file(wire["attributes"])))
    return names


def register_name(cell, cell_name, output, names):
    """Source name of the register a flip-flop cell holds. The front end names the cell after the variable that
    it drives. A cell that opt_dff has sliced is named after the narrowest wire on its output in the cell's own
    instance, or declared in the cell's source file when flatten has left no instance name."""
    scope, local = split_cell_name(cell_name)
    if local.startswith("$driver$"):
        return scope + local[len("$driver$"):]
    home = source_file(cell["attributes"])
    candidates = collections.Counter()
    for bit in output:
        for name, width, declared in names.get(bit, []):
            candidates[(not name.startswith(scope), declared != home, width, len(name), name)] += 1
    if not candidates:
        return scope + local
    return min(candidates)[-1]


def instance_paths(design, top):
    """Hierarchical instance names of every module body below the top"""
    modules = design["modules"]
    paths = collections.defaultdict(list)
    paths[top].append("")
    pending = [(top, "")]
    while pending:
        module, path = pending.pop()
        for cell_name, cell in modules[module]["cells"].items():
            child = cell["type"]
            if child not in modules or modules[child]["attributes"].get("blackbox"):
                continue
            child_path = f"{path}.{cell_name}" if path else cell_name
            paths[child].append(child_path)
            pending.append((child, child_path))
    return paths


def check(netlist, top):
    with open(netlist) as text:
        design = json.load(text)
    modules = design["modules"]
    if top not in modules:
        fail(f"top module {top} is not in {netlist}")
    paths = instance_paths(design, top)

    counts = collections.Counter()
    failures = []
    flops = collections.defaultdict(lambda: {"kinds": set(), "sources": set(), "missing": 0, "bits": 0})
    for module_name, module in modules.items():
        if module["attributes"].get("blackbox") or module_name not in paths:
            continue
        initialised = None
        names = None
        copies = len(paths[module_name])
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            source = cell["attributes"].get("src", "no source").split("|")[0]
            if kind == MEMORY:
                counts["ram"] += copies
                init = cell["parameters"]["INIT"]
                if "x" not in init:
                    continue
                state = "no start value" if set(init) == {"x"} else "a partial start value"
                width = int(cell["parameters"]["WIDTH"], 2)
                size = int(cell["parameters"]["SIZE"], 2)
                label = cell["parameters"]["MEMID"].lstrip("\\")
                for path in paths[module_name]:
                    failures.append((f"{path}.{label}" if path else label,
                                     f"RAM with {state} ({size} x {width}, {source})"))
                continue
            if kind in HAS_RESET:
                counts["reset"] += copies
                continue
            if kind not in NEEDS_INIT:
                if kind.startswith("$") and any(word in kind.lower() for word in ("dff", "latch", "mem", "ff")):
                    fail(f"cell {cell_name} of {module_name} has the storage type {kind}, which the check does not know")
                continue
            if initialised is None:
                initialised = init_bits(module)
                names = bit_names(module)
            output = cell["connections"]["Q"]
            missing = [bit for bit in output if isinstance(bit, int) and bit not in initialised]
            if not missing:
                counts["init"] += copies
                continue
            counts["neither"] += copies
            label = register_name(cell, cell_name, output, names)
            for path in paths[module_name]:
                name = f"{path}.{label}" if path else label
                flops[name]["kinds"].add(kind)
                flops[name]["sources"].add(source)
                flops[name]["missing"] += len(missing)
                flops[name]["bits"] += len(output)

    for name, flop in flops.items():
        detail = f"{', '.join(sorted(flop['kinds']))}, {flop['missing']} of {flop['bits']} bits, " + \
                 ", ".join(sorted(flop["sources"]))
        failures.append((name, f"flip-flop with neither reset nor start value ({detail})"))
    total = counts["reset"] + counts["init"] + counts["neither"]
    if total == 0:
        fail(f"no flip-flop found in {netlist}")
    print(f"init check: {total} flip-flop cells, {counts['reset']} with a reset, {counts['init']} with a start value, "
          f"{counts['neither']} with neither, and {counts['ram']} RAMs")
    for name, reason in sorted(failures):
        print(f"  {name}: {reason}")
    if failures:
        print(f"init check: FAILED, {len(failures)} without a reset or start value")
        return 1
    print("init check: passed, every flip-flop has a reset or a start value and every RAM a start value")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="*", help="source files, when no file list is given")
    parser.add_argument("--filelist", help="file list as rtl/files.f")
    parser.add_argument("--top", required=True)
    parser.add_argument("-G", dest="parameter", action="append", default=[], help="top parameter, NAME=VALUE")
    parser.add_argument("--script", default="flow/init_check.ys")
    parser.add_argument("--work", required=True, help="folder for the netlist and the log")
    args = parser.parse_args()
    netlist = elaborate(args)
    sys.exit(check(netlist, args.top))


if __name__ == "__main__":
    main()
