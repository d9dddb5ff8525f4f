import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
import zones  # noqa: E402

# TRACKER ZONES
# A triangle in the upper left corner, under the command pins and beside the response pins of bank 7. Each zone
# holds 440 logic tiles, so a copy of about 2,250 LUT4 equivalents fills 64% of its LUTs.
TRACKER = {
    "name": "tracker",
    "instance": "u_tcam_unit.u_tracker",
    "zones": [(2, 2, 23, 23), (26, 2, 47, 23), (14, 26, 35, 47)],
}

# One configuration upset changes one routing multiplexer output, so two tiles between copies keep them apart
MIN_GAP = 2
zones.MIN_GAP = MIN_GAP

BEL_PATTERN = re.compile(r"^X(\d+)/Y(\d+)/")


def check_routed(path):
    """Problems with the placement of the tracker copies in a netlist written by nextpnr-ecp5 --write."""
    with open(path) as handle:
        design = json.load(handle)
    problems = zones.check_table([TRACKER])
    counts = [0, 0, 0]
    misplaced = 0
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            match = re.match(r"^u_copy([012])\.", name)
            if not match:
                continue
            k = int(match.group(1))
            counts[k] += 1
            bel = BEL_PATTERN.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            x0, y0, x1, y1 = TRACKER["zones"][k]
            if not bel or not (x0 <= int(bel.group(1)) <= x1 and y0 <= int(bel.group(2)) <= y1):
                misplaced += 1
    print(f"tracker copies {counts[0]} {counts[1]} {counts[2]} cells, {misplaced} outside their zones")
    if misplaced:
        problems.append(f"{misplaced} cells outside their zones")
    if min(counts) < 0.5 * max(counts) or max(counts) == 0:
        problems.append(f"copies are unequal or missing ({counts})")
    return problems


if "ctx" in globals():
    zones.apply_zones(globals()["ctx"], [TRACKER], "tracker")
elif __name__ == "__main__":
    try:
        trouble = check_routed(sys.argv[1])
    except (OSError, ValueError, KeyError, IndexError) as error:
        trouble = [f"zone check could not run: {error}"]
    for line in trouble:
        print("FAIL: " + line)
    sys.exit(1 if trouble else 0)
