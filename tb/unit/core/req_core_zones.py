import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import zones  # noqa: E402

# ALLOCATOR ZONES
# Out of context the one req_core is the top, so its allocator's copies are u_alloc.u_copy0..2. The default is a
# triangle by link A with 2 tiles between every pair of copies: two zones side by side on the bottom edge and the
# third above the gap between them. CORE_ZONE_LINK=a or b takes the zones of the floorplan table instead, and
# CORE_ZONES="x0,y0,x1,y1;..." tries others.
TRIANGLE_GAP = 2
TRIANGLE = [(2, 74, 21, 93), (24, 74, 43, 93), (12, 53, 33, 71)]

# Zones of one unit only are checked here, against the 2-tile gap that separates copies
zones.MIN_GAP = min(zones.MIN_GAP, TRIANGLE_GAP)


def chosen_unit():
    unit = {"name": "alloc_ooc", "instance": "u_alloc", "zones": TRIANGLE}
    link = os.environ.get("CORE_ZONE_LINK", "")
    if link:
        unit["zones"] = {row["name"]: row for row in zones.UNITS}["alloc_" + link]["zones"]
    override = os.environ.get("CORE_ZONES", "")
    if override:
        unit["zones"] = [tuple(int(v) for v in zone.split(",")) for zone in override.split(";")]
    return unit


if "ctx" in globals():
    chosen = chosen_unit()
    for k, zone in enumerate(chosen["zones"]):
        print(f"allocator zone {k} {zone}, {zones.logic_tiles(zone)} logic tiles")
    zones.apply_zones(ctx, [chosen], None)  # noqa: F821
