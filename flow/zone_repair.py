import importlib.util
import os


def load(name, default):
    spec = importlib.util.spec_from_file_location(name, os.environ.get(name.upper(), default))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def repair(ctx, strength):
    zones = load("kt_zones", "flow/zones.py")
    preplace = load("kt_preplace", "flow/preplace.py")
    prefixes = zones.copy_prefixes(zones.UNITS, os.environ.get("KT_ZONE_TOP"))
    rect = {(u["name"], k): tuple(u["zones"][k]) for u in zones.UNITS for k in range(3)}
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    bel_of = {name: str(cell.bel) for name, cell in cells.items() if cell.bel}

    # STRAY CELLS WITH THEIR CHAINS AND DI PARTNERS
    chains = preplace.chains(ctx)
    chain_of = {member: index for index, chain in enumerate(chains) for member in chain}
    paired = preplace.partners(ctx)
    moved = evicted = 0
    done = set()
    binder = preplace.Binder(ctx, cells, strength)
    for name in sorted(cells):
        key = zones.owner(name, prefixes)
        if key is None or name in done:
            continue
        match = preplace.SLICE_BEL.match(bel_of.get(name, ""))
        if not match:
            raise RuntimeError(f"zone repair: {name} is not on a slice bel ({bel_of.get(name)})")
        zone = rect[key]
        x, y = int(match.group(1)), int(match.group(2))
        if zone[0] <= x <= zone[2] and zone[1] <= y <= zone[3]:
            continue
        group = set(chains[chain_of[name]]) if name in chain_of else {name}
        for member in list(group):
            group.update(paired.get(member, ()))
        done.update(group)
        where = {member: preplace.SLICE_BEL.match(bel_of[member]) for member in group}
        anchor = min(group, key=lambda m: (int(where[m].group(1)), int(where[m].group(2)), where[m].group(3)))
        ax, ay = int(where[anchor].group(1)), int(where[anchor].group(2))
        rigid = name in chain_of
        members = [(m, int(where[m].group(1)) - ax if rigid else 0, int(where[m].group(2)) - ay if rigid else 0,
                    where[m].group(3) if rigid else None, where[m].group(4)) for m in group]
        for member in group:
            ctx.unbindBel(bel_of[member])
        target = (min(zone[2], max(zone[0], ax)), min(zone[3], max(zone[1], ay)))
        if not preplace.place_group(binder, zone, target, members):
            if rigid:
                raise RuntimeError(f"zone repair: no room in zone {zone} for the carry chain of {name}")
            evicted += make_room(ctx, binder, zones, preplace, prefixes, chain_of, rect, zone, target, members)
        moved += len(group)
    print(f"zone repair: {moved} cells moved into their zones, {evicted} other cells moved out to make room")


def slice_content(ctx, binder, x, y, letter):
    found = []
    for suffix in ("K0", "K1", "FF0", "FF1", "RAMW"):
        bel = f"X{x}/Y{y}/SLICE{letter}.{suffix}"
        if bel in binder.bels:
            cell = ctx.getBoundBelCell(bel)
            if cell is not None:
                found.append((cell.name, suffix))
    return found


def make_room(ctx, binder, zones, preplace, prefixes, chain_of, rect, zone, target, members):
    """Move the other logic of one slice in the zone to the nearest free slice outside every zone, then place the
    stray group; returns the number of cells moved out."""
    outside = [(x, y) for x in range(zones.GRID[0], zones.GRID[2] + 1) for y in range(zones.GRID[1], zones.GRID[3] + 1)
               if not any(z[0] <= x <= z[2] and z[1] <= y <= z[3] for z in rect.values())]
    for tx, ty in preplace.ring_order(zone, target):
        for letter in "ABCD":
            content = slice_content(ctx, binder, tx, ty, letter)
            if not content or any(zones.owner(n, prefixes) is not None or n in chain_of or "$DPRAM" in n
                                  or suffix == "RAMW" for n, suffix in content):
                continue
            for n, suffix in content:
                ctx.unbindBel(f"X{tx}/Y{ty}/SLICE{letter}.{suffix}")
            if preplace.place_group(binder, zone, target, members):
                for x, y in sorted(outside, key=lambda tile: abs(tile[0] - tx) + abs(tile[1] - ty)):
                    if any(binder.try_bind([(n, f"X{x}/Y{y}/SLICE{other}.{suffix}") for n, suffix in content])
                           for other in "ABCD"):
                        return len(content)
                raise RuntimeError(f"zone repair: no free slice outside the zones for {content[0][0]}")
            binder.try_bind([(n, f"X{tx}/Y{ty}/SLICE{letter}.{suffix}") for n, suffix in content])
    raise RuntimeError(f"zone repair: no room in zone {zone} for {members[0][0]}, even after moving other logic")


if "ctx" in globals():
    repair(globals()["ctx"], globals()["STRENGTH_USER"])
