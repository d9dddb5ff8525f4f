import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import zones  # noqa: E402

# ALLOCATOR ZONES
# Out of context the one req_core is the top, so its allocator's copies are u_alloc.u_copy0..2. They take the
# zones of link A's allocator in the floorplan table (CORE_ZONE_LINK=b for link B's), which keep every pair of
# copies out of a shared clock spine strip. CORE_ZONES="x0,y0,x1,y1;..." tries others, and CORE_ZONES_SHARED
# lists the pairs of them allowed in one strip ("0-2,1-2").
zones.MIN_GAP = min(zones.MIN_GAP, 2)


def chosen_unit():
    link = os.environ.get("CORE_ZONE_LINK", "a")
    table = {row["name"]: row for row in zones.UNITS}["alloc_" + link]
    unit = {"name": "alloc_ooc", "instance": "u_alloc", "zones": table["zones"], "shared": table["shared"]}
    override = os.environ.get("CORE_ZONES", "")
    if override:
        unit["zones"] = [tuple(int(v) for v in zone.split(",")) for zone in override.split(";")]
        unit["shared"] = [tuple(int(v) for v in pair.split("-"))
                          for pair in os.environ.get("CORE_ZONES_SHARED", "").split(",") if pair]
    return unit


if "ctx" in globals():
    chosen = chosen_unit()
    for k, zone in enumerate(chosen["zones"]):
        print(f"allocator zone {k} {zone}, {zones.logic_tiles(zone)} logic tiles")
    zones.apply_zones(ctx, [chosen], None)  # noqa: F821
