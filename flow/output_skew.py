#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cdc_check  # noqa: E402

OUTPUT_PORTS = re.compile(r"^tcam_")
IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")


def top_module(design):
    for body in design["modules"].values():
        if str(body.get("attributes", {}).get("top", "0")).strip("0"):
            return body
    raise ValueError("no top module in the routed netlist")


def output_registers(top):
    """(port bit, I/O logic cell, I/O cell, pin between them, clock net, output pin) per I/O-registered output."""
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    ports = {}
    for port, body in top["ports"].items():
        if body["direction"] == "output" and OUTPUT_PORTS.match(port):
            for index, bit in enumerate(body["bits"]):
                ports[bit] = f"{port}[{index}]" if len(body["bits"]) > 1 else port
    pads = {}
    for name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_IO":
            for pin, bits in cell["connections"].items():
                if bits and bits[0] in ports:
                    pads[name] = ports[bits[0]]
    found = []
    for io_name, port in pads.items():
        io_pins = {bits[0]: pin for pin, bits in top["cells"][io_name]["connections"].items() if bits}
        for name, cell in top["cells"].items():
            if cell["type"] not in IOLOGIC_TYPES:
                continue
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if bits and directions.get(pin) == "output" and bits[0] in io_pins:
                    clock = cell["connections"].get("CLK", [None])[0]
                    found.append((port, name, io_name, io_pins[bits[0]], names.get(clock, "none"), pin))
    return found


# Outputs that leave from the fabric by design: the reset pin flop clears without tcam_clk
FABRIC_OUTPUTS = ("tcam_rst_n",)
COMMAND_CLOCK = "$glbnet$tcam_core_clk"
FORWARDED_CLOCK = "$glbnet$tcam_fwd_clk"


def tcam_outputs(top):
    outputs = []
    for port, body in top["ports"].items():
        if body["direction"] == "output" and OUTPUT_PORTS.match(port):
            width = len(body["bits"])
            outputs += [f"{port}[{index}]" if width > 1 else port for index in range(width)]
    return outputs


def check_structure(top, registers):
    """Problems with the outputs' registers: every command bit on one clock, the forwarded clock on its own."""
    problems = []
    by_port = {row[0]: row for row in registers}
    for port in tcam_outputs(top):
        row = by_port.get(port)
        base = port.split("[")[0]
        if base in FABRIC_OUTPUTS:
            if row:
                problems.append(f"{port}: expected a fabric register, found I/O register {row[1]}")
            continue
        if not row:
            problems.append(f"{port}: does not leave from an I/O register")
            continue
        wanted = FORWARDED_CLOCK if base == "tcam_clk" else COMMAND_CLOCK
        if row[4] != wanted:
            problems.append(f"{port}: I/O register on {row[4]}, expected {wanted}")
    return problems


def small_design(fault):
    """Two command bits, the forwarded clock and the reset pin, with one fault planted by name."""
    cells, ports, netnames = {}, {}, {"$glbnet$tcam_core_clk": {"bits": [100]}, "$glbnet$tcam_fwd_clk": {"bits": [101]},
                                      "fabric_q": {"bits": [102]}}
    for index, (port, clock) in enumerate((("tcam_cmd", 100), ("tcam_cmd", 100), ("tcam_clk", 101), ("tcam_rst_n", 0))):
        bit, pad_bit = 10 + index, 20 + index
        name = f"{port}[{index}]" if port == "tcam_cmd" else port
        ports.setdefault(port, {"direction": "output", "bits": []})["bits"].append(pad_bit)
        cells[f"{name}$tr_io"] = {"type": "TRELLIS_IO", "connections": {"B": [pad_bit], "IOLDO": [bit]}}
        registered = port != "tcam_rst_n"
        if (fault == "fabric_command" and index == 1) or (fault == "registered_reset" and port == "tcam_rst_n"):
            registered = not registered
        if fault == "wrong_clock" and port == "tcam_clk":
            clock = 100
        if registered:
            cells[f"{name}$tr_io$IOL"] = {"type": "SIOLOGIC", "port_directions": {"IOLDO": "output", "CLK": "input"},
                                          "connections": {"IOLDO": [bit], "CLK": [clock or 100]}}
    return {"ports": ports, "cells": cells, "netnames": netnames}


def self_test():
    failures = 0
    for fault in ("none", "fabric_command", "registered_reset", "wrong_clock"):
        top = small_design(fault)
        problems = check_structure(top, output_registers(top))
        caught = bool(problems)
        if caught != (fault != "none"):
            failures += 1
        print(f"{fault}: {'caught: ' + problems[0] if caught else 'passes'}")
    print("self-test " + ("passed" if failures == 0 else f"failed on {failures} case(s)"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Checks that every TCAM output leaves from an I/O register on its "
                                                 "clock, and gives the output skew where the SDF carries its arcs.")
    parser.add_argument("run_dir", type=Path, nargs="?")
    parser.add_argument("--self-test", action="store_true", help="plant each register fault in a small design")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.run_dir is None:
        parser.error("a run folder is needed")
    try:
        top = top_module(json.loads((args.run_dir / "routed.json").read_text()))
        sdf = cdc_check.Sdf(args.run_dir / "routed.sdf")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: output check could not run: {error}")
        return 2

    # REGISTERS
    registers = output_registers(top)
    problems = check_structure(top, registers)
    outputs = tcam_outputs(top)
    print(f"TCAM outputs: {len(outputs)}, from I/O registers: {len(registers)}, from the fabric by design: "
          f"{', '.join(FABRIC_OUTPUTS)}")
    for clock in sorted({row[4] for row in registers}):
        print(f"  {clock}: {sum(1 for row in registers if row[4] == clock)} I/O registers")
    for problem in problems:
        print(f"FAIL: {problem}")

    # SKEW FROM THE SDF
    # nextpnr 0.11.1 writes no clock-to-output arc for I/O logic and no pad arc for the I/O cell, and gives the
    # global clock network 0 ns, so the skew is stated as not reported rather than computed from partial arcs.
    rows, missing = [], []
    for port, cell, io_cell, io_pin, clock, out_pin in registers:
        wires = sdf.wires.get((cell, "CLK"), [])
        launch = [delay for source, delay in sdf.paths.get((cell, out_pin), []) if source == "CLK"]
        link = [delay for driver, delay in sdf.wires.get((io_cell, io_pin), []) if driver[0] == cell]
        pad = [delay for source, delay in sdf.paths.get((io_cell, "B"), []) if source == io_pin]
        if not wires or not launch or not link or not pad:
            missing.append((port, bool(wires), bool(launch), bool(link), bool(pad)))
            continue
        arrival = max(delay for _, delay in wires)
        rows.append((port, clock, arrival, arrival + max(launch) + max(link) + max(pad)))
    if missing:
        arcs = ("clock", "clock to output", "register to pad cell", "pad")
        absent = sorted({name for row in missing for name, present in zip(arcs, row[1:]) if not present})
        clock_delays = {delay for row in registers for _, delay in sdf.wires.get((row[1], "CLK"), [])}
        print(f"output skew: not reported; the SDF lacks the {', '.join(absent)} arcs of {len(missing)} of "
              f"{len(registers)} output registers")
        print(f"clock arrival at the I/O registers in the SDF: {', '.join(f'{d:.3f}' for d in sorted(clock_delays))} ns")
    else:
        print("| clock | outputs | clock arrival min / max ns | pad time min / max ns | skew at the pads ns |")
        print("|---|---|---|---|---|")
        for clock in sorted({row[1] for row in rows}):
            group = [row for row in rows if row[1] == clock]
            arrivals = [row[2] for row in group]
            pads = [row[3] for row in group]
            print(f"| {clock} | {len(group)} | {min(arrivals):.3f} / {max(arrivals):.3f} | {min(pads):.3f} / "
                  f"{max(pads):.3f} | {max(pads) - min(pads):.3f} |")
        if all(row[2] == 0 for row in rows):
            print("nextpnr gives every arc of the global clock network 0 ns, so these figures hold no clock tree skew")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
