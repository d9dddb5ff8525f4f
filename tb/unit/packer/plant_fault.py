#!/usr/bin/env python3
import argparse
import pathlib
import sys

FAULTS = {
    # the two entries kept for priority searches can be taken by normal requests
    "reserve_spent": ("rtl/core/packer_copy.sv", [
        (": (state_own.pending < (AW+1)'(PRIORITY_CLASS ? NORMAL_CAP : DEPTH)) && fits[pick];",
         ": (state_own.pending < (AW+1)'(DEPTH)) && fits[pick];"),
    ]),
    # priority admissions without the rate tokens
    "no_rate_limit": ("rtl/core/packer_copy.sv", [
        ("prio_ok   = state_own.prio_pending < 2'd2 && (state_own.token[0] == 7'd0 || state_own.token[1] == 7'd0);",
         "prio_ok   = state_own.prio_pending < 2'd2;"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("outdir")
    args = parser.parse_args()

    source, edits = FAULTS[args.fault]
    text = pathlib.Path(source).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"plant_fault: '{old}' not found exactly once in {source}")
        text = text.replace(old, new)
    out = pathlib.Path(args.outdir) / pathlib.Path(source).name
    out.parent.mkdir(parents=True, exist_ok=True)
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    print(out)


if __name__ == "__main__":
    main()
