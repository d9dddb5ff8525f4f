import importlib.util
import json
import os
import re

SLICE_BEL = re.compile(r"^X(\d+)/Y(\d+)/SLICE([A-D])\.(K0|K1|FF0|FF1|RAMW)$")
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def load_zones():
    path = os.environ.get("KT_ZONES", "flow/zones.py")
    spec = importlib.util.spec_from_file_location("kt_zones", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def seed_positions(path):
    """Bel of every cell in a placed netlist written by nextpnr --write."""
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    top = next(body for body in modules.values() if str(body.get("attributes", {}).get("top", "0")).strip("0"))
    bels = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel:
            bels[name] = bel
    return bels


def chains(ctx):
    """Carry chains as lists of cell names, from the FCI and FCO nets."""
    linked = {}
    for name, cell in ctx.cells:
        for port_name, port in cell.ports:
            if port_name not in ("FCI", "FCO") or port.net is None:
                continue
            net = port.net
            ends = [net.driver.cell] if port_name == "FCI" else [net.users[i].cell for i in range(len(net.users))]
            for other in ends:
                if other is not None and other.name != name:
                    linked.setdefault(name, set()).add(other.name)
                    linked.setdefault(other.name, set()).add(name)
    seen = set()
    found = []
    for start in linked:
        if start in seen:
            continue
        chain = [start]
        seen.add(start)
        for member in chain:
            for other in linked[member]:
                if other not in seen:
                    seen.add(other)
                    chain.append(other)
        found.append(chain)
    return found


def partners(ctx):
    """Flip-flops fed on DI by a LUT, which must share that LUT's slice, as a map both ways."""
    linked = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF":
            continue
        for port_name, port in cell.ports:
            if port_name == "DI" and port.net is not None and port.net.driver.cell is not None:
                driver = port.net.driver.cell
                if driver.type == "TRELLIS_COMB":
                    linked.setdefault(name, set()).add(driver.name)
                    linked.setdefault(driver.name, set()).add(name)
    return linked


def spread(values, low, high):
    """Linear map from the 3rd to 97th percentile of values onto [low, high]."""
    ordered = sorted(values)
    first = ordered[int(0.03 * (len(ordered) - 1))]
    last = ordered[int(0.97 * (len(ordered) - 1))]
    scale = (high - low) / max(last - first, 1)
    return lambda value: min(high, max(low, low + (value - first) * scale))


class Binder:
    def __init__(self, ctx, cells, strength):
        self.ctx = ctx
        self.cells = cells
        self.strength = strength
        self.bels = set()
        for bel in ctx.getBels():
            self.bels.add(str(bel))

    def try_bind(self, placements):
        """Bind every (cell, bel) or none of them; all bels must exist, be free and stay legal."""
        ctx = self.ctx
        for _, bel in placements:
            if bel not in self.bels or not ctx.checkBelAvail(bel):
                return False
        done = []
        for name, bel in placements:
            ctx.bindBel(bel, self.cells[name], self.strength)
            done.append(bel)
        if all(ctx.isBelLocationValid(bel, False) for bel in done):
            return True
        for bel in done:
            ctx.unbindBel(bel)
        return False


def ring_order(zone, target):
    """Tiles of a zone ordered by distance from the target point."""
    x0, y0, x1, y1 = zone
    tx, ty = target
    return sorted(((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)),
                  key=lambda tile: (abs(tile[0] - tx) + abs(tile[1] - ty), tile[1], tile[0]))


def place_group(binder, zone, target, members):
    """Place one group: members are (cell, dx, dy, slice letter or None for any, position in slice)."""
    x0, y0, x1, y1 = zone
    letters = "ABCD"
    for tx, ty in ring_order(zone, target):
        fixed = [m for m in members if m[3] is not None]
        loose = [m for m in members if m[3] is None]
        if any(not (x0 <= tx + m[1] <= x1 and y0 <= ty + m[2] <= y1) for m in members):
            continue
        if not loose:
            if binder.try_bind([(m[0], f"X{tx + m[1]}/Y{ty + m[2]}/SLICE{m[3]}.{m[4]}") for m in fixed]):
                return True
            continue
        for letter in letters:
            placements = [(m[0], f"X{tx + m[1]}/Y{ty + m[2]}/SLICE{m[3] or letter}.{m[4]}") for m in members]
            if binder.try_bind(placements):
                return True
    return False


def preplace(ctx, strength):
    zones = load_zones()
    seed_path = os.environ.get("KT_SEED_PLACEMENT")
    if not seed_path:
        raise RuntimeError("preplace: KT_SEED_PLACEMENT must name the placed netlist of an unzoned run")
    seed = seed_positions(seed_path)
    top = os.environ.get("KT_ZONE_TOP")
    prefixes = zones.copy_prefixes(zones.UNITS, top)
    rect = {(u["name"], k): tuple(u["zones"][k]) for u in zones.UNITS for k in range(3)}
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell

    # CELLS OF EVERY COPY, WITH THE CARRY CHAINS THAT THEY ROOT
    copy_of = {}
    for name in cells:
        key = zones.owner(name, prefixes)
        if key is not None:
            copy_of[name] = key
    chain_groups = {}
    all_chains = chains(ctx)
    chain_of = {member: index for index, chain in enumerate(all_chains) for member in chain}
    for chain in all_chains:
        keys = {copy_of[m] for m in chain if m in copy_of}
        if len(keys) > 1:
            raise RuntimeError(f"preplace: carry chain of {chain[0]} spans copies {sorted(keys)}")
        if keys:
            key = keys.pop()
            for member in chain:
                copy_of[member] = key
            chain_groups.setdefault(key, []).append(chain)

    # A LUT and the flip-flop that it feeds on DI move together, whichever of them is a copy cell
    paired = partners(ctx)
    for name in list(copy_of):
        for other in paired.get(name, ()):
            if other in copy_of and copy_of[other] != copy_of[name]:
                raise RuntimeError(f"preplace: {name} and {other} share a slice but belong to different copies")
            if other not in copy_of and other in chain_of:
                raise RuntimeError(f"preplace: {other} feeds {name} but sits in a carry chain outside the zones")
            copy_of.setdefault(other, copy_of[name])

    missing = [name for name in copy_of if name not in seed]
    if missing:
        raise RuntimeError(f"preplace: {len(missing)} zoned cells have no seed placement, e.g. {missing[0]}")
    for name in copy_of:
        if cells[name].type not in LOGIC_TYPES or not SLICE_BEL.match(seed[name]):
            raise RuntimeError(f"preplace: {name} ({cells[name].type} on {seed[name]}) is not a slice cell")

    binder = Binder(ctx, cells, strength)
    bound = {}
    split = 0
    for key in sorted(rect):
        names = [name for name, owner in copy_of.items() if owner == key]
        if not names:
            continue
        zone = rect[key]
        where = {name: SLICE_BEL.match(seed[name]) for name in names}
        map_x = spread([int(where[n].group(1)) for n in names], zone[0], zone[2])
        map_y = spread([int(where[n].group(2)) for n in names], zone[1], zone[3])

        # GROUPS
        # A carry chain moves as one rigid block. Other cells move by slice, so that each flip-flop stays with the
        # LUT beside it; a slice with a LUT RAM keeps its letter.
        groups = []
        chained = set()
        for chain in chain_groups.get(key, []):
            chain = chain + sorted({p for member in chain for p in paired.get(member, ()) if p not in chain})
            anchor = min(chain, key=lambda n: (int(where[n].group(1)), int(where[n].group(2)), where[n].group(3)))
            ax, ay = int(where[anchor].group(1)), int(where[anchor].group(2))
            members = [(n, int(where[n].group(1)) - ax, int(where[n].group(2)) - ay, where[n].group(3),
                        where[n].group(4)) for n in chain]
            groups.append(((ax, ay), members, len(chain)))
            chained.update(chain)
        slices = {}
        for name in names:
            if name not in chained:
                match = where[name]
                slices.setdefault((int(match.group(1)), int(match.group(2)), match.group(3)), []).append(name)
        for (x, y, letter), members in slices.items():
            keep = any(where[n].group(4) == "RAMW" for n in members)
            groups.append(((x, y), [(n, 0, 0, letter if keep else None, where[n].group(4)) for n in members],
                           len(members)))

        # Chains first, then the fullest slices, so the large blocks still find room
        groups.sort(key=lambda group: (-group[2], group[0][1], group[0][0]))
        for (x, y), members, _ in groups:
            target = (map_x(x), map_y(y))
            if place_group(binder, zone, target, members):
                continue
            if len(members) == 1 or any(m[3] is not None for m in members):
                raise RuntimeError(f"preplace: no room in zone {zone} for the group of {members[0][0]}")
            split += 1
            for member in members:
                if not place_group(binder, zone, target, [member]):
                    raise RuntimeError(f"preplace: no legal bel in zone {zone} for {member[0]}")
        bound[key] = len(names)
        print(f"preplace: {key[0]} copy {key[1]}: {len(names)} cells bound in {zone}")

    print(f"preplace: {sum(bound.values())} cells bound, {split} slices split into single cells")



if "ctx" in globals():
    preplace(globals()["ctx"], globals()["STRENGTH_USER"])
