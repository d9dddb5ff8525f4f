#!/usr/bin/env python3
"""Every capture endpoint of one clock that misses its period in the routed design, with the worst path into it.

nextpnr prints only the single worst path of each clock. This report walks the routed SDF once and gives the
arrival at every capture pin of the clock from any launch on the same clock, so that one place and route run shows
all the paths a fix has to cover. Paths are grouped by launch and capture register (bit indices dropped).
It is a report, not a pass or fail check: the timing summary of the run is the judge of the clock.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cdc_check  # noqa: E402

CAPTURE_PINS = re.compile(r"^(DI|M|CE|LSR|DI\d+|AD[AB]\d+|DI[AB]\d+|CE[AB]|OCE[AB]|WE[AB]|RST[AB]|CS[AB]\d|"
                          r"WAD\d|WRE|DO?\d*|TXDATA\d|D\d)$")
BIT = re.compile(r"(\[\d+\])|(_\d+_)|(\$\d+)|(\.(DO|Q)\d*)$")


def register_name(cell):
    """Register of a cell name with bit indices and synthesis suffixes dropped."""
    name = re.sub(r"\[\d+\]", "[*]", cell)
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
    name = re.sub(r"\$CCU2_COMB[01]$", "", name)
    return name


class Arrivals:
    """Latest arrival at each pin from the launch pins of one clock."""

    def __init__(self, sdf, launch):
        self.sdf = sdf
        self.launch = launch                    # (cell, output pin) -> clock-to-output delay
        self.fanin = defaultdict(list)          # pin -> [(pred pin, delay, kind)]
        for sink, drivers in sdf.wires.items():
            for driver, delay in drivers:
                self.fanin[sink].append((driver, delay, "route"))
        for (cell, output), arcs in sdf.paths.items():
            for source, delay in arcs:
                if source in cdc_check.CLOCK_PINS:
                    continue
                self.fanin[(cell, output)].append(((cell, source), delay, "logic"))
        self.memo = {}

    def arrival(self, pin):
        stack = [(pin, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo and not expanded:
                continue
            if not expanded:
                self.memo[current] = None
                stack.append((current, True))
                if current in self.launch:
                    continue
                for pred, _, _ in self.fanin.get(current, []):
                    if pred not in self.memo:
                        stack.append((pred, False))
                continue
            if current in self.launch:
                self.memo[current] = (self.launch[current], None, "clk-to-q")
                continue
            best = None
            for pred, delay, kind in self.fanin.get(current, []):
                tail = self.memo.get(pred)
                if tail is None:
                    continue
                value = tail[0] + delay
                if best is None or value > best[0]:
                    best = (value, pred, kind)
            self.memo[current] = best
        return self.memo.get(pin)

    def trace(self, pin):
        path = []
        while pin is not None:
            entry = self.memo.get(pin)
            if entry is None:
                break
            path.append((pin, entry[0], entry[2]))
            pin = entry[1]
        return list(reversed(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist that was placed and routed")
    parser.add_argument("--run", required=True, help="place and route directory with routed.json")
    parser.add_argument("--clock", required=True, help="clock name as in the crossing report, e.g. tcam_clk")
    parser.add_argument("--lpf", default="constraints/kaimai_top.lpf")
    parser.add_argument("--sdf", help="SDF of the routed design (written with nextpnr when absent)")
    parser.add_argument("--margin", type=float, default=0.0, help="also list endpoints within this many ns")
    parser.add_argument("--paths", type=int, default=8, help="number of groups whose worst path is printed")
    parser.add_argument("--out", help="markdown report to write")
    parser.add_argument("--top")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--device", default="--85k --package CABGA554 --speed 7")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", default="build/cdc")
    args = parser.parse_args()

    run_dir = Path(args.run)
    netlist = cdc_check.load_netlist(args.netlist, args.top)
    analysis = cdc_check.Analysis(netlist, cdc_check.read_lpf_frequencies(args.lpf))
    sdf = cdc_check.load_sdf(run_dir, args, Path(args.work))

    def clock_of(cell, pin):
        clocks = analysis.cell_clock.get(cell)
        if clocks is None:
            base = re.sub(r"\$(CCU2_COMB[01]|DPRAM_COMB\d|RAMW_SLICE)$", "", cell)
            clocks = analysis.cell_clock.get(base)
        if not clocks:
            return None
        if pin is None:
            values = list(clocks.values())
            return values[0] if len(values) == 1 else clocks.get("CLK")
        return clocks.get(pin)

    period = None
    launch = {}
    for (cell, output), arcs in sdf.paths.items():
        for source, delay in arcs:
            if source not in cdc_check.CLOCK_PINS:
                continue
            clock = clock_of(cell, source if source in ("CLKA", "CLKB") else None)
            if clock is not None and clock.name == args.clock:
                launch[(cell, output)] = max(delay, launch.get((cell, output), 0.0))
                period = clock.period
    if not launch:
        raise cdc_check.CheckError(f"no launch pin on clock {args.clock}")

    endpoints = []
    for (cell, pin), setup in sdf.setup.items():
        clock = clock_of(cell, None)
        if cell in analysis.cell_clock and len(analysis.cell_clock[cell]) > 1:
            port = "CLKA" if pin.endswith("A") or re.search(r"A\d+$", pin) else "CLKB"
            clock = analysis.cell_clock[cell].get(port)
        if clock is None or clock.name != args.clock:
            continue
        endpoints.append(((cell, pin), setup))

    arrivals = Arrivals(sdf, launch)
    failing = []
    for pin, setup in endpoints:
        entry = arrivals.arrival(pin)
        if entry is None:
            continue
        slack = period - (entry[0] + setup)
        if slack < args.margin:
            failing.append((slack, pin, setup))
    failing.sort()

    groups = defaultdict(list)
    for slack, pin, setup in failing:
        path = arrivals.trace(pin)
        start = path[0][0][0] if path else "unknown"
        groups[(register_name(start), register_name(pin[0]))].append((slack, pin, path, setup))
    order = sorted(groups.items(), key=lambda item: item[1][0][0])

    text = [f"Routed design: {run_dir}, clock {args.clock}, period {period:.3f} ns, {len(endpoints)} timed capture "
            f"pins, {sum(1 for s, _, _ in failing if s < 0)} with negative slack", "",
            "| worst slack (ns) | endpoints | from | to |", "|---|---|---|---|"]
    for (source, sink), members in order:
        text.append(f"| {members[0][0]:.3f} | {len(members)} | {source} | {sink} |")
    text.append("")
    for (source, sink), members in order[:args.paths]:
        slack, pin, path, setup = members[0]
        text += [f"### {source} -> {sink} ({slack:.3f} ns)", "", "| pin | arrival (ns) | kind |", "|---|---|---|"]
        text += [f"| {cell}.{name} | {value:.3f} | {kind} |" for (cell, name), value, kind in path]
        text += [f"| setup | {setup:.3f} | |", ""]
    cdc_check.write_out(args.out, "\n".join(text) + "\n")
    print("\n".join(text[:len(order) + 4]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (cdc_check.CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: clock path report could not run: {error}")
        sys.exit(2)
