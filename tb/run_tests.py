#!/usr/bin/env python3
"""Run top-level testbench tests side by side and print one summary line."""
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

FINAL = re.compile(r"^(\d+) passed, (\d+) failed$")
CHECKS = re.compile(r"^test \S+ seed \d+: (\d+) checks passed, (\d+) failed$")


def run_tag(entry):
    return "_".join([entry[0]] + [e.lstrip("+").replace("=", "-") for e in entry[1:]])


def run_one(args, entry, seed):
    name, extra = entry[0], entry[1:]
    tag = run_tag(entry)
    log = os.path.join(args.logs, f"{tag}.s{seed}.log")
    cmd = args.command + [f"+test={name}", f"+seed={seed}"] + extra + args.plusargs
    if args.coverage:
        cmd.append(f"+verilator+coverage+file+{os.path.join(args.logs, f'{tag}.s{seed}.dat')}")
    start = time.time()
    try:
        with open(log, "w") as out:
            proc = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
        code = proc.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    wall = time.time() - start
    passed = False
    with open(log, errors="replace") as f:
        lines = f.read().splitlines()
    finals = [m for m in (FINAL.match(l.strip()) for l in lines) if m]
    # A test passes only with exit code 0 and its own closing line saying so.
    if code == 0 and finals and finals[-1].group(2) == "0" and finals[-1].group(1) != "0":
        passed = True
    all_fails = [l for l in lines if "FAIL" in l]
    fails = all_fails[:3]
    # A known-miss line names a test, or one run of it by its tag (name and plusargs)
    key = tag if tag in args.known else name
    if args.known and key in args.known and not passed:
        # A known miss excuses only the failures that it names: the run must close normally, and every failed
        # check of it must be a named one.
        counts = [m for m in (CHECKS.match(l.strip()) for l in lines) if m]
        failed_count = int(counts[-1].group(2)) if counts else -1
        other = [l for l in all_fails if not any(p.search(l) for p, _ in args.known[key])]
        named = len(all_fails) - len(other)
        if code == "timeout" or not finals or not counts:
            fails = [f"run did not close normally (exit {code}), so the known miss does not excuse it"] + fails
        elif other or named == 0:
            fails = ["failures other than the known miss:"] + (other or ["none of the failures is the named one"])
        elif named != failed_count:
            fails = [f"{failed_count} checks failed but {named} failure lines were printed"]
        else:
            return tag, seed, "miss", code, wall, log, fails[:1]
    if args.expect_fail:
        # A planted fault must be caught: the run fails cleanly, with its closing line and a FAIL message.
        passed = code not in (0, "timeout") and bool(finals) and finals[-1].group(2) != "0" and bool(fails)
    return tag, seed, passed, code, wall, log, fails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, action="append", help="file with one test name per line; the "
                        "runs of every list given run together")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--expect-fail", action="store_true", help="every listed run must fail (planted faults)")
    parser.add_argument("--plusarg", action="append", default=[], dest="plusargs")
    parser.add_argument("--known-misses", help="file of tests expected to fail, one name and its reason per line")
    parser.add_argument("command", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    tests = []
    for name in args.list:
        with open(name) as f:
            for line in f:
                line = line.split("#", 1)[0].strip()
                if line:
                    tests.append(line.split())
    if not tests:
        print("no tests listed")
        print("0 passed, 1 failed")
        return 1

    # Known misses: a listed test whose only failed checks are the one named does not fail the run, any other
    # failure of it does, and so does a pass, so the list cannot go stale. A missing or malformed list file fails
    # the run. Each line holds the test name, a regular expression of the failure line it excuses, and the
    # reason, separated by " | "; a test can have several lines.
    known = {}
    if args.known_misses:
        try:
            with open(args.known_misses) as f:
                for number, line in enumerate(f, 1):
                    line = line.strip()
                    if not line or line.startswith("#"):
                        continue
                    fields = [field.strip() for field in line.split(" | ", 2)]
                    if len(fields) < 3 or not all(fields):
                        print(f"{args.known_misses}:{number}: a line needs a name, the failure it excuses and a reason")
                        print("0 passed, 1 failed")
                        return 1
                    try:
                        known.setdefault(fields[0], []).append((re.compile(fields[1]), fields[2]))
                    except re.error as err:
                        print(f"{args.known_misses}:{number}: bad failure pattern: {err}")
                        print("0 passed, 1 failed")
                        return 1
        except OSError as err:
            print(f"known-miss list unreadable: {err}")
            print("0 passed, 1 failed")
            return 1
        listed = {t[0] for t in tests} | {run_tag(t) for t in tests}
        for name in known:
            if name not in listed:
                print(f"known miss {name} is not in {' '.join(args.list)}")
                print("0 passed, 1 failed")
                return 1

    args.known = known
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda t: run_one(args, t, args.seed), tests))

    n_pass = 0
    n_fail = 0
    misses = []
    for (name, seed, passed, code, wall, log, fails), entry in zip(results, tests):
        base = name if name in known else entry[0]
        if passed == "miss":
            verdict = "MISS"
            misses.append(base)
        elif base in known and passed:
            verdict = "FAIL"
            n_fail += 1
            fails = [f"passes but is listed as a known miss ({known[base][0][1]})"]
        elif passed:
            verdict = "PASS"
            n_pass += 1
        else:
            verdict = "FAIL"
            n_fail += 1
        print(f"{verdict} {name:24s} seed {seed:<4d} {wall:7.1f} s  exit {code}  {log}")
        for l in fails:
            print(f"     {l}")
    print(f"{n_pass} passed, {n_fail} failed")
    if misses:
        print(f"{len(misses)} known miss{'es' if len(misses) > 1 else ''}: " + ", ".join(
            f"{m} ({'; '.join(reason for _, reason in known[m])})" for m in misses))
    return 0 if n_fail == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
