#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

ROUTED_MARK = re.compile(r"^Info: Router[12] time ")
CLOCK_FMAX = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': (-?[\d.]+) MHz "
                        r"\((PASS|FAIL) at ([\d.]+) MHz\)$")
PAIR_FMAX = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for (posedge|negedge) (\S+)\s+-> (posedge|negedge) "
                       r"(\S+)\s*: (-?[\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
CRITICAL = re.compile(r"^Info: Critical path report for clock '([^']+)'")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):$")
HOLD_PATH = re.compile(r"^(?:Info|ERROR|Warning): Hold/min time violation for (?:path '([^']+)' -> '([^']+)'|"
                       r"clock '([^']+)')")


# Every check that make pnr runs on a seed, as named in its verdict file
PNR_CHECKS = ("zone-check", "placement-png", "voted-paths", "cdc-routed", "clock-paths-core_clk",
              "clock-paths-tcam_clk", "output-skew", "timing", "nextpnr-exit")


class Incomplete(Exception):
    pass


def routed_section(log_text):
    """Lines of the timing analysis that nextpnr prints after routing."""
    lines = log_text.splitlines()
    marks = [i for i, line in enumerate(lines) if ROUTED_MARK.match(line)]
    if not marks:
        raise Incomplete("the log has no routed timing section (no router time line)")
    return lines[marks[-1] + 1:]


def parse_section(lines):
    clocks = {}
    pairs = []
    critical = set()
    hold_total = None
    hold_paths = []
    for line in lines:
        if "Max frequency for" in line:
            match = CLOCK_FMAX.match(line)
            pair = PAIR_FMAX.match(line)
            if match:
                clocks[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3) == "PASS")
            elif pair:
                pairs.append((f"{pair.group(1)} {pair.group(2)}", f"{pair.group(3)} {pair.group(4)}",
                              float(pair.group(5)), float(pair.group(7)), pair.group(6) == "PASS"))
            else:
                raise Incomplete(f"unparsed frequency line: {line}")
        elif "Hold/min" in line:
            count = HOLD_COUNT.match(line)
            path = HOLD_PATH.match(line)
            if count:
                if hold_total is not None:
                    raise Incomplete("two hold violation counts in one section")
                hold_total = int(count.group(1))
            elif path:
                hold_paths.append(path.group(2) or path.group(3))
            else:
                raise Incomplete(f"unparsed hold line: {line}")
        else:
            match = CRITICAL.match(line)
            if match:
                critical.add(match.group(1))
    return clocks, pairs, critical, hold_total, hold_paths


def check_complete(clocks, critical, report, hold_total, hold_paths):
    if not clocks:
        raise Incomplete("the routed section has no per-clock maximum frequency")
    fmax = report.get("fmax")
    if not fmax:
        raise Incomplete("the report has no fmax section")
    if set(fmax) != set(clocks):
        raise Incomplete(f"clocks of the report {sorted(fmax)} differ from those of the log {sorted(clocks)}")
    for clock, (achieved, target, _) in clocks.items():
        if abs(fmax[clock]["achieved"] - achieved) > 0.01 or abs(fmax[clock]["constraint"] - target) > 0.01:
            raise Incomplete(f"clock {clock}: log and report disagree")
        if clock not in critical:
            raise Incomplete(f"clock {clock} has no critical path section")
    if hold_total is None and hold_paths:
        raise Incomplete("hold violation paths without their count")
    if hold_total is not None and len(hold_paths) != min(hold_total, 10):
        raise Incomplete(f"{hold_total} hold violations counted but {len(hold_paths)} paths shown")
    if "utilization" not in report:
        raise Incomplete("the report has no utilization section")


def worst_endpoints(report, count):
    """Latest arrivals at the endpoints of each clock, from the detailed net timing of the report."""
    worst = {}
    for net in report.get("detailed_net_timings", []):
        launch = net.get("event")
        for sink in net.get("endpoints", []):
            if sink.get("event") != launch:
                continue
            worst.setdefault(launch, []).append((max(sink["delay"]), f"{sink['cell']}.{sink['port']}"))
    return {clock: sorted(items, reverse=True)[:count] for clock, items in worst.items()}


def summarize(run_dir, worst=0):
    """Lines of the summary, setup misses and hold violations of one run; raises Incomplete or OSError."""
    report = json.loads((run_dir / "report.json").read_text())
    clocks, pairs, critical, hold_total, hold_paths = parse_section(
        routed_section((run_dir / "nextpnr.log").read_text(errors="replace")))
    check_complete(clocks, critical, report, hold_total, hold_paths)

    # SETUP AND HOLD PER CLOCK
    hold_total = hold_total or 0
    captures = {capture.split(" ", 1)[-1] for capture in hold_paths}
    lines = ["| clock | target MHz | achieved MHz | setup met | hold violations shown |", "|---|---|---|---|---|"]
    setup_misses = 0
    for clock in sorted(set(clocks) | captures):
        shown = sum(1 for capture in hold_paths if capture.split(" ", 1)[-1] == clock)
        if clock not in clocks:
            lines.append(f"| {clock} | | no path within the clock | | {shown} |")
            continue
        achieved, target, passed = clocks[clock]
        setup_misses += not passed
        lines.append(f"| {clock} | {target:.2f} | {achieved:.2f} | {'yes' if passed else 'NO'} | {shown} |")
    for launch, capture, achieved, target, passed in pairs:
        setup_misses += not passed
        lines.append(f"| {launch} -> {capture} | {target:.2f} | {achieved:.2f} | {'yes' if passed else 'NO'} | |")
    lines.append("")
    lines.append(f"hold violations reported: {hold_total}")
    lines.append(f"setup misses: {setup_misses}")

    # UTILISATION
    lines += ["", "| resource | used | available |", "|---|---|---|"]
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC",
                 "SIOLOGIC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA"):
        entry = report["utilization"].get(name)
        if entry is not None:
            lines.append(f"| {name} | {entry['used']} | {entry['available']} |")

    if worst:
        for clock, items in sorted(worst_endpoints(report, worst).items()):
            lines += ["", f"latest endpoints of {clock}:"]
            lines += [f"  {arrival:8.2f} ns  {where}" for arrival, where in items]
    return lines, clocks, setup_misses, hold_total


def read_verdict(run_dir):
    """Failed checks of the seed's make pnr verdict; raises Incomplete unless it covers this routed design."""
    verdict_file = run_dir / "verdict.txt"
    if not verdict_file.is_file():
        raise Incomplete("no verdict of make pnr")
    results = {}
    routed = None
    for line in verdict_file.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "routed":
            routed = fields[1]
        elif len(fields) == 2 and fields[0] in PNR_CHECKS and fields[1] in ("pass", "fail"):
            if fields[0] in results:
                raise Incomplete(f"verdict names {fields[0]} twice")
            results[fields[0]] = fields[1]
        else:
            raise Incomplete(f"unparsed verdict line: {line}")
    missing = [name for name in PNR_CHECKS if name not in results]
    if missing:
        raise Incomplete("verdict lacks " + ", ".join(missing))
    if routed != hashlib.sha256((run_dir / "routed.json").read_bytes()).hexdigest():
        raise Incomplete("verdict is of another routed design")
    return [name for name in PNR_CHECKS if results[name] != "pass"]


def seed_table(run_dirs):
    """One table of several seeds; passes when the first run and at least one other pass every check of make pnr."""
    columns = []
    for run_dir in run_dirs:
        entry = {"name": run_dir.name, "clocks": {}, "state": "no run"}
        status_file = run_dir / "nextpnr.status"
        zone_file = run_dir / "zone_check.txt"
        try:
            _, clocks, misses, holds = summarize(run_dir)
            entry.update(clocks=clocks, misses=misses, holds=holds)
            zone = zone_file.read_text().strip().splitlines()[-1] if zone_file.is_file() else "zone check not run"
            status = status_file.read_text().strip() if status_file.is_file() else "?"
            entry.update(zone=zone, status=status)
            failed = read_verdict(run_dir)
            entry["checks"] = "failed: " + " ".join(failed) if failed else "all pass"
            passed = not failed and misses == 0 and holds == 0 and status == "0"
            entry["state"] = "pass" if passed else "fail"
        except (OSError, ValueError, KeyError, TypeError, Incomplete) as error:
            entry["state"] = f"incomplete ({error})"
        columns.append(entry)
    names = sorted({clock for entry in columns for clock in entry["clocks"]})
    lines = ["| clock | " + " | ".join(entry["name"] for entry in columns) + " |",
             "|---|" + "---|" * len(columns)]
    for clock in names:
        cells = []
        for entry in columns:
            figures = entry["clocks"].get(clock)
            cells.append(f"{figures[0]:.2f} of {figures[1]:.2f}{'' if figures[2] else ' FAIL'}" if figures else "")
        lines.append(f"| {clock} | " + " | ".join(cells) + " |")
    for label, key in (("hold violations", "holds"), ("setup misses", "misses"), ("nextpnr exit status", "status"),
                       ("zone check", "zone"), ("checks of make pnr", "checks"), ("verdict", "state")):
        lines.append(f"| {label} | " + " | ".join(str(entry.get(key, "")) for entry in columns) + " |")
    passed = [entry["state"] == "pass" for entry in columns]
    release = bool(passed) and passed[0] and any(passed[1:])
    lines.append("")
    lines.append(f"release rule (first seed and one other pass every check): {'met' if release else 'NOT met'}")
    return lines, release


def main():
    parser = argparse.ArgumentParser(description="Setup and hold per clock of one nextpnr-ecp5 run.")
    parser.add_argument("run_dir", type=Path, nargs="?")
    parser.add_argument("--require-met", action="store_true",
                        help="exit 1 unless every clock meets its constraint and no hold violation is reported")
    parser.add_argument("--worst", type=int, default=0, help="also list this many latest endpoints per clock")
    parser.add_argument("--seeds", type=Path, nargs="+", help="one table of these runs, the committed seed first")
    args = parser.parse_args()

    if args.seeds:
        lines, release = seed_table(args.seeds)
        print("\n".join(lines))
        return 0 if release else 1
    if args.run_dir is None:
        parser.error("a run directory or --seeds is needed")
    try:
        lines, _, setup_misses, hold_total = summarize(args.run_dir, args.worst)
    except (OSError, ValueError, KeyError, TypeError, Incomplete) as error:
        print(f"FAIL: timing summary could not run: {error}")
        return 2

    summary = "\n".join(lines)
    (args.run_dir / "summary.md").write_text(summary + "\n")
    print(summary)
    if args.require_met and (setup_misses or hold_total):
        print(f"FAIL: {setup_misses} setup misses, {hold_total} hold violations")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
