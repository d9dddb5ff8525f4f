#!/usr/bin/env python3
import re
import sys

name = next(arg.split("=", 1)[1] for arg in sys.argv[1:] if arg.startswith("+test="))

# Named failure first, then the outcome that the case stands for
print("[1000] FAIL round 1: 40 link A results missing")
if name == "other_failure":
    print("[2000] FAIL final checks: credit count of link B off by 3")
if name == "no_close":
    sys.exit(1)
failed = 2 if name == "other_failure" else 1
print(f"test {name} seed 1: 12 checks passed, {failed} failed")
print("0 passed, 1 failed")
sys.exit(1)
