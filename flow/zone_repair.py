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
    moved = 0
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
            raise RuntimeError(f"zone repair: no room in zone {zone} for {name}")
        moved += len(group)
    print(f"zone repair: {moved} cells moved into their zones")


if "ctx" in globals():
    repair(globals()["ctx"], globals()["STRENGTH_USER"])
