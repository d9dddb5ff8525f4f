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
    """(pad port, I/O logic cell, I/O cell, pin between them, clock net) of every TCAM output with an I/O register."""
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


def main():
    parser = argparse.ArgumentParser(description="Clock arrival and pad time of every TCAM output register, "
                                                 "from the SDF of a routed run.")
    parser.add_argument("run_dir", type=Path)
    args = parser.parse_args()
    try:
        top = top_module(json.loads((args.run_dir / "routed.json").read_text()))
        sdf = cdc_check.Sdf(args.run_dir / "routed.sdf")
        registers = output_registers(top)
        if not registers:
            raise ValueError("no TCAM output leaves from an I/O register")
        rows = []
        for port, cell, io_cell, io_pin, clock, out_pin in registers:
            wires = sdf.wires.get((cell, "CLK"))
            launch = [delay for source, delay in sdf.paths.get((cell, out_pin), []) if source == "CLK"]
            link = [delay for driver, delay in sdf.wires.get((io_cell, io_pin), []) if driver[0] == cell]
            pad = [delay for source, delay in sdf.paths.get((io_cell, "B"), []) if source == io_pin]
            if not wires or not launch or not link or not pad:
                raise ValueError(f"{port}: the SDF lacks an arc of its path (clock {bool(wires)}, "
                                 f"clock to output {bool(launch)}, register to pad cell {bool(link)}, pad {bool(pad)})")
            arrival = max(delay for _, delay in wires)
            rows.append((port, clock, arrival, arrival + max(launch) + max(link) + max(pad)))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: output skew could not run: {error}")
        return 2

    # SKEW PER CLOCK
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
    for port, clock, arrival, pad in sorted(rows, key=lambda row: row[3])[-3:]:
        print(f"latest: {port} on {clock}, clock {arrival:.3f} ns, pad {pad:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
