#!/usr/bin/env python3
import json
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zone_check  # noqa: E402
import req_core_zones  # noqa: E402

# Every cell of allocator copy k of a routed out-of-context req_core must lie in zone k of req_core_zones.py.
# --self-test also moves one copy cell into another zone, which must fail.


def main():
    if len(sys.argv) < 2:
        print("usage: req_core_zone_check.py routed.json [--self-test]")
        return 1
    try:
        with open(sys.argv[1]) as handle:
            cells = zone_check.top_module(json.load(handle))["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read {sys.argv[1]}: {error}")
        return 1
    unit = req_core_zones.chosen_unit()
    misplaced, problems, lines = zone_check.check_cells(req_core_zones.zones, [unit], cells, None, 0.5)
    print("\n".join(lines))
    for line in problems:
        print("FAIL: " + line)
    status = 1 if problems else 0

    if "--self-test" in sys.argv[2:]:
        victim = next((name for name in sorted(cells) if name.startswith("u_alloc.u_copy0.")
                       and "NEXTPNR_BEL" in cells[name].get("attributes", {})), None)
        if victim is None:
            print("FAIL: self-test needs a placed cell of copy 0")
            return 1
        moved = dict(cells)
        moved[victim] = json.loads(json.dumps(cells[victim]))
        x0, y0 = unit["zones"][1][:2]
        bel = moved[victim]["attributes"]["NEXTPNR_BEL"]
        moved[victim]["attributes"]["NEXTPNR_BEL"] = f"X{x0}/Y{y0}/" + bel.split("/", 2)[2]
        _, caught, _ = zone_check.check_cells(req_core_zones.zones, [unit], moved, None, 0.5)
        print(f"self-test {'caught' if caught else 'MISSED'}: {victim} moved into zone 1")
        status |= 0 if caught else 1

    print(f"zone check: {misplaced} cells outside their zones, {len(problems)} problems")
    return status


if __name__ == "__main__":
    sys.exit(main())
