import argparse
import itertools
import json
import os
import re
import subprocess
import sys

GRID = (2, 2, 124, 93)
RAM_ROWS = (10, 22, 34, 46, 58, 70, 82)
BLOCK_ROWS = 9
GAP = 2
FILL_LIMIT = 0.65
SLICE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
TRELLIS_DB_DIRS = ("/usr/local/share/trellis/database", "/usr/share/trellis/database")

# nextpnr joins the levels of a keep_hierarchy netlist with dots, so a cell of copy k of any triplicated unit is
# named "<instance>.u_copy<k>.<cell>"
COPY_PATTERN = re.compile(r"^(?:(.*?)\.)?u_copy([012])\.")


def copy_of(cell_name):
    """(unit instance path, copy number) of a triplicated copy's cell, or None."""
    match = COPY_PATTERN.match(cell_name)
    return (match.group(1) or "", int(match.group(2))) if match else None


# CHECKERBOARD
# A tap drives the rows of its own column range only, so with block columns on the tap ranges no tap bit reaches
# two domains. Neighbouring block columns give up one column each to the 2-column gap between them.
def tap_ranges(device="LFE5U-85F"):
    roots = [os.environ["TRELLIS_DB"]] if os.environ.get("TRELLIS_DB") else list(TRELLIS_DB_DIRS)
    for root in roots:
        path = os.path.join(root, "ECP5", device, "globals.json")
        if os.path.isfile(path):
            with open(path) as handle:
                taps = json.load(handle)["taps"]
            break
    else:
        raise RuntimeError(f"no globals.json of {device} under {roots} (set TRELLIS_DB)")
    return [(span["lx0"], span["rx1"]) for _, span in sorted(taps.items(), key=lambda item: item[1]["lx0"])]


def block_columns(sides=None):
    sides = sides or tap_ranges()
    columns = []
    for index, (x0, x1) in enumerate(sides):
        x0 = max(x0, GRID[0]) + (GAP // 2 if index > 0 else 0)
        x1 = min(x1, GRID[2]) - (GAP - GAP // 2 if index < len(sides) - 1 else 0)
        if x0 <= x1:
            columns.append((x0, x1))
    return columns


def logic_rows():
    return [y for y in range(GRID[1], GRID[3] + 1) if y not in RAM_ROWS]


def block_rows(height=BLOCK_ROWS):
    """Block rows as lists of logic rows; every block row but the last is followed by GAP gap rows."""
    rows = logic_rows()
    period = height + GAP
    found = []
    for start in range(0, len(rows), period):
        chunk = rows[start:start + height]
        if chunk:
            found.append(chunk)
    return found


class Layout:
    def __init__(self, height=BLOCK_ROWS, sides=None):
        self.height = height
        self.columns = block_columns(sides)
        self.rows = block_rows(height)
        self.column_of = {x: c for c, (x0, x1) in enumerate(self.columns) for x in range(x0, x1 + 1)}
        self.row_of = {y: b for b, chunk in enumerate(self.rows) for y in chunk}

    def domain(self, x, y):
        """Domain 0, 1 or 2 of a logic tile, or None for a gap tile."""
        c = self.column_of.get(x)
        b = self.row_of.get(y)
        return None if c is None or b is None else (b + c) % 3

    def block(self, x, y):
        c = self.column_of.get(x)
        b = self.row_of.get(y)
        return None if c is None or b is None else (b, c)

    def tiles(self):
        for x in range(GRID[0], GRID[2] + 1):
            for y in logic_rows():
                yield x, y

    def describe(self):
        widths = [x1 - x0 + 1 for x0, x1 in self.columns]
        return (f"domains: {len(self.columns)} block columns of {min(widths)} to {max(widths)} tiles, "
                f"{len(self.rows)} block rows of {self.height} logic rows, {GAP}-tile gaps")


    def code(self, x, y):
        """Region code of a logic tile: its domain, or None for a gap tile."""
        return self.domain(x, y)

    def block_name(self, block):
        return f"block {block[0]},{block[1]}"


def admits(want, code):
    """Whether a tile of region code `code` may hold a cell that wants `want` (None or -1: any tile). Codes 0 to 2
    are the domains, and a code of 3 or more is one block, whose domain is the code modulo 3."""
    if want is None or want < 0:
        return True
    if code is None or code < 0:
        return False
    return code % 3 == want if want < 3 else code == want


def combine(a, b):
    """The stricter of two wants, or None when no tile admits both."""
    if a is None or a < 0:
        return b
    if b is None or b < 0 or a == b:
        return a
    if a % 3 != b % 3 or (a >= 3 and b >= 3):
        return None
    return max(a, b)


def domain_of(want):
    return None if want is None or want < 0 else want % 3


def layout_from_env(rows=None):
    if os.environ.get("KT_DOMAIN_LAYOUT", "blocks") == "checker":
        return Layout(rows or int(os.environ.get("KT_DOMAIN_ROWS", BLOCK_ROWS)))
    path = os.environ.get("KT_BLOCK_TABLE")
    if not path:
        raise RuntimeError("domains: the block layout needs KT_BLOCK_TABLE (make block-table writes it)")
    return BlockLayout.load(path)


# BLOCKS SIZED TO THE UNITS
# Copy k of each big unit is held to one block of domain k, and the three copies of a unit take three blocks
# round one block corner: the two diagonal blocks and one of the anti-diagonal pair, which share a domain. The
# column grouping, the row split and the corner of each unit come from the measured copy sizes.
BIG_UNITS = {
    "packer": "u_packer",
    "allocator A": "g_link[0].u_req_core.u_alloc",
    "allocator B": "g_link[1].u_req_core.u_alloc",
    "tag tracker": "u_tcam_unit.u_tracker",
}
TALKING = (("packer", "allocator A"), ("packer", "allocator B"), ("packer", "tag tracker"))
TALK_DISTANCE = 2          # blocks between the corners of two units that talk every cycle, along either axis
GRID_BLOCKS = (3, 4)       # block rows, block columns
MIN_BLOCK_ROWS = 15


def big_units():
    """Instance path of every big unit, to its name. KT_BLOCK_UNITS ("name=path,...") gives the paths of an
    out-of-context netlist."""
    units = {path: name for name, path in BIG_UNITS.items()}
    for item in filter(None, os.environ.get("KT_BLOCK_UNITS", "").split(",")):
        name, _, path = item.partition("=")
        if name not in BIG_UNITS:
            raise RuntimeError(f"domains: KT_BLOCK_UNITS names {name!r}, which is no big unit")
        units = {p: n for p, n in units.items() if n != name}
        units[path] = name
    return units


def group_columns(groups, sides):
    """Block columns of whole tap ranges (first, last), less the gap columns between them."""
    columns = []
    for first, last in groups:
        x0 = max(sides[first][0], GRID[0]) + (GAP // 2 if first > 0 else 0)
        x1 = min(sides[last][1], GRID[2]) - (GAP - GAP // 2 if last < len(sides) - 1 else 0)
        columns.append((x0, x1))
    return columns


class BlockLayout(Layout):
    def __init__(self, groups, heights, placement=None, sides=None):
        sides = sides or tap_ranges()
        self.groups = [tuple(group) for group in groups]
        self.heights = list(heights)
        self.height = None
        self.columns = group_columns(self.groups, sides)
        rows = logic_rows()
        if sum(self.heights) + GAP * (len(self.heights) - 1) != len(rows):
            raise RuntimeError(f"domains: block rows {self.heights} with {GAP}-row gaps do not cover "
                               f"{len(rows)} logic rows")
        self.rows = []
        start = 0
        for height in self.heights:
            self.rows.append(rows[start:start + height])
            start += height + GAP
        self.column_of = {x: c for c, (x0, x1) in enumerate(self.columns) for x in range(x0, x1 + 1)}
        self.row_of = {y: b for b, chunk in enumerate(self.rows) for y in chunk}
        self.placement = {unit: [tuple(block) for block in blocks] for unit, blocks in (placement or {}).items()}

    def blocks(self):
        return [(b, c) for b in range(len(self.rows)) for c in range(len(self.columns))]

    def block_code(self, block):
        return 3 * (block[0] * len(self.columns) + block[1] + 1) + (block[0] + block[1]) % 3

    def code(self, x, y):
        block = self.block(x, y)
        return None if block is None else self.block_code(block)

    def holder(self, block):
        for unit, blocks in self.placement.items():
            if block in blocks:
                return unit, blocks.index(block)
        return None

    def describe(self):
        widths = [x1 - x0 + 1 for x0, x1 in self.columns]
        return (f"domains: blocks, {len(self.columns)} block columns of {', '.join(map(str, widths))} tiles, "
                f"{len(self.rows)} block rows of {', '.join(map(str, self.heights))} logic rows, {GAP}-tile gaps")

    def save(self, path, extra=None):
        body = {"groups": self.groups, "heights": self.heights,
                "placement": {unit: [list(block) for block in blocks] for unit, blocks in self.placement.items()}}
        body.update(extra or {})
        with open(path, "w") as handle:
            json.dump(body, handle, indent=1)

    @classmethod
    def load(cls, path):
        try:
            with open(path) as handle:
                body = json.load(handle)
            return cls(body["groups"], body["heights"], body["placement"])
        except (OSError, ValueError, KeyError) as error:
            raise RuntimeError(f"domains: cannot read the block table {path}: {error}")


def tile_sites(ctx):
    """Slice bels of every type in every tile."""
    sites = {}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in SLICE_TYPES:
            loc = ctx.getBelLocation(bel)
            per_tile = sites.setdefault((loc.x, loc.y), {})
            per_tile[kind] = per_tile.get(kind, 0) + 1
    return sites


def block_sites(layout, sites):
    found = {}
    for (x, y), per_tile in sites.items():
        block = layout.block(x, y)
        if block is not None:
            for kind, count in per_tile.items():
                found[(block, kind)] = found.get((block, kind), 0) + count
    return found


def copy_demand(ctx):
    """Slice cells of every copy of every big unit, by bel type."""
    wanted, big, _ = owners(ctx)
    demand = {}
    for name, cell in ctx.cells:
        kind = str(cell.type)
        if name in big and kind in SLICE_TYPES:
            key = (big[name], wanted[name], kind)
            demand[key] = demand.get(key, 0) + 1
    return demand


def block_fill(layout, sites, demand):
    """Fill of every block by the copy that it holds, per bel type, and the problems over FILL_LIMIT."""
    per_block = block_sites(layout, sites)
    fills = {}
    problems = []
    for block in layout.blocks():
        held = layout.holder(block)
        for kind in SLICE_TYPES:
            used = demand.get((held[0], held[1], kind), 0) if held else 0
            room = per_block.get((block, kind), 0)
            fill = used / room if room else float("inf")
            fills[(block, kind)] = (used, room, fill)
            if fill > FILL_LIMIT:
                problems.append(f"{layout.block_name(block)} holds {used} {kind} cells of {held[0]} copy {held[1]} "
                                f"in {room} sites, over {100 * FILL_LIMIT:.0f}%")
    units = {unit for unit, _, _ in demand}
    for unit in sorted(units - set(layout.placement)):
        problems.append(f"the block table places no copy of {unit}")
    return fills, problems


def block_table(layout, fills):
    lines = ["domains: block  columns  rows   domain  copy             TRELLIS_COMB        TRELLIS_FF          "
             "TRELLIS_RAMW"]
    for block in layout.blocks():
        x0, x1 = layout.columns[block[1]]
        rows = layout.rows[block[0]]
        held = layout.holder(block)
        parts = []
        for kind in SLICE_TYPES:
            used, room, fill = fills[(block, kind)]
            parts.append(f"{used:5d}/{room:5d} {100 * fill:5.1f}%")
        label = f"{held[0]} {held[1]}" if held else "none"
        lines.append(f"domains: {block[0]},{block[1]}    X{x0}-{x1:<4d} Y{rows[0]}-{rows[-1]:<3d} {(block[0] + block[1]) % 3}"
                     f"       {label:16s} " + "  ".join(parts))
    return lines


def corner_tilings(units):
    """Every way to give each unit its own block corner, copy k in the block of domain k, that covers the grid's
    blocks once, with talking units at most TALK_DISTANCE apart. Yields (placement, corners, summed distance)."""
    rows, columns = GRID_BLOCKS
    corners = [(i, j) for i in range(1, rows) for j in range(1, columns)]
    triangles = []
    for i, j in corners:
        for anti in ((i - 1, j), (i, j - 1)):
            blocks = [(i - 1, j - 1), (i, j), anti]
            by_domain = sorted(blocks, key=lambda block: (block[0] + block[1]) % 3)
            triangles.append(((i, j), by_domain))
    found = []

    def extend(index, chosen, used):
        if index == len(units):
            if len(used) != rows * columns:
                return
            where = {unit: corner for unit, (corner, _) in zip(units, chosen)}
            distance = 0
            for a, b in TALKING:
                if a in where and b in where:
                    step = max(abs(where[a][0] - where[b][0]), abs(where[a][1] - where[b][1]))
                    if step > TALK_DISTANCE:
                        return
                    distance += step
            found.append(({unit: blocks for unit, (_, blocks) in zip(units, chosen)}, where, distance))
            return
        for corner, blocks in triangles:
            if corner in (c for c, _ in chosen) or used & set(blocks):
                continue
            extend(index + 1, chosen + [(corner, blocks)], used | set(blocks))

    extend(0, [], set())
    return found


def search_blocks(sites, demand, sides=None):
    """The column grouping, row split and corners with the lowest worst copy fill."""
    sides = sides or tap_ranges()
    units = sorted({unit for unit, _, _ in demand})
    tilings = corner_tilings(units)
    if not tilings:
        raise RuntimeError("domains: no corner tiling of the block grid holds the big units")
    rows = logic_rows()
    rows_total = len(rows) - GAP * (GRID_BLOCKS[0] - 1)
    best = None
    for cuts in itertools.combinations(range(1, len(sides)), GRID_BLOCKS[1] - 1):
        edges = (0,) + cuts + (len(sides),)
        groups = [(edges[i], edges[i + 1] - 1) for i in range(GRID_BLOCKS[1])]
        # Sites of each block column summed over the logic rows above each row
        prefix = []
        for x0, x1 in group_columns(groups, sides):
            running = {kind: [0] for kind in SLICE_TYPES}
            for y in rows:
                for kind in SLICE_TYPES:
                    running[kind].append(running[kind][-1] + sum(sites.get((x, y), {}).get(kind, 0)
                                                                 for x in range(x0, x1 + 1)))
            prefix.append(running)
        for first in range(MIN_BLOCK_ROWS, rows_total - 2 * MIN_BLOCK_ROWS + 1):
            for second in range(MIN_BLOCK_ROWS, rows_total - first - MIN_BLOCK_ROWS + 1):
                heights = (first, second, rows_total - first - second)
                spans = [(0, first), (first + GAP, first + GAP + second), (first + second + 2 * GAP, len(rows))]
                fill = {}
                for b, (start, end) in enumerate(spans):
                    for c, running in enumerate(prefix):
                        k = (b + c) % 3
                        for unit in units:
                            worst = 0.0
                            for kind in SLICE_TYPES:
                                room = running[kind][end] - running[kind][start]
                                used = demand.get((unit, k, kind), 0)
                                worst = max(worst, used / room if room else (float("inf") if used else 0.0))
                            fill[(unit, (b, c))] = worst
                for placement, corners, distance in tilings:
                    worst = max(fill[(unit, placement[unit][k])] for unit in units for k in range(3))
                    score = (round(worst, 4), distance, sum(abs(h - rows_total / 3) for h in heights))
                    if best is None or score < best[0]:
                        best = (score, groups, heights, placement, corners)
    score, groups, heights, placement, corners = best
    return BlockLayout(groups, heights, placement, sides=sides), corners, score, len(tilings)


# CELL GROUPS
# A carry chain and the flip-flops fed on DI by its LUTs move as one, and a LUT RAM with its write port
def linked_groups(ctx):
    """Map every cell of a carry chain or LUT RAM to the set of cells it must share a domain with."""
    links = {}

    def join(a, b):
        links.setdefault(a, {a}).add(b)
        links.setdefault(b, {b}).add(a)

    for name, cell in ctx.cells:
        for port_name, port in cell.ports:
            net = port.net
            if net is None:
                continue
            if port_name in ("FCI", "FCO"):
                ends = [net.driver.cell] if port_name == "FCI" else [net.users[i].cell for i in range(len(net.users))]
                for other in ends:
                    if other is not None and other.name != name:
                        join(name, other.name)
            elif port_name == "DI" and cell.type == "TRELLIS_FF" and net.driver.cell is not None \
                    and net.driver.cell.type == "TRELLIS_COMB":
                join(name, net.driver.cell.name)
            elif cell.type == "TRELLIS_RAMW" and port_name.startswith(("WDO", "WADO")):
                for i in range(len(net.users)):
                    other = net.users[i].cell
                    if other is not None:
                        join(name, other.name)
    groups = {}
    seen = set()
    for start in links:
        if start in seen:
            continue
        group = {start}
        todo = [start]
        while todo:
            member = todo.pop()
            for other in links[member]:
                if other not in group:
                    group.add(other)
                    todo.append(other)
        seen |= group
        for member in group:
            groups[member] = group
    return groups


def owners(ctx):
    """Domain wanted by every copy cell and by every cell linked to one, and the big unit of those that belong to a
    copy of one."""
    units = big_units()
    wanted = {}
    big = {}
    for name, _ in ctx.cells:
        owner = copy_of(name)
        if owner is not None:
            wanted[name] = owner[1]
            if owner[0] in units:
                big[name] = units[owner[0]]
    groups = linked_groups(ctx)
    added = 0
    for name in list(wanted):
        for other in groups.get(name, ()):
            if other in wanted and wanted[other] != wanted[name]:
                raise RuntimeError(f"domains: {name} and {other} must share a slice but belong to copies "
                                   f"{wanted[name]} and {wanted[other]}")
            if name in big and other in big and big[other] != big[name]:
                raise RuntimeError(f"domains: {name} and {other} must share a slice but belong to "
                                   f"{big[name]} and {big[other]}")
            if other not in wanted:
                wanted[other] = wanted[name]
                added += 1
            if name in big:
                big[other] = big[name]
    return wanted, big, added


def cell_domains(ctx, layout=None):
    """Region code wanted by every copy cell and every cell linked to one: the domain of its copy, or on the block
    layout the block of its copy for the cells of a big unit."""
    wanted, big, added = owners(ctx)
    layout = layout or layout_from_env()
    placement = getattr(layout, "placement", None)
    if placement is not None:
        for name, unit in big.items():
            if unit not in placement:
                raise RuntimeError(f"domains: the block table places no copy of {unit}")
            wanted[name] = layout.block_code(placement[unit][wanted[name]])
        if os.environ.get("KT_SMALL_CORNERS", "0") == "1":
            corners = small_unit_corners(ctx, layout, wanted, big)
            for name, want in list(wanted.items()):
                if name in big or want >= 3:
                    continue
                owner = copy_of(name)
                unit = owner[0] if owner is not None else None
                if unit is None:
                    unit = linked_unit(ctx, name, wanted, big)
                if unit in corners:
                    wanted[name] = layout.block_code(corner_block(layout, corners[unit][0], want, corners[unit][1]))
    return wanted, added


# SMALL UNITS ON A CORNER (KT_SMALL_CORNERS=1)
# The copies of a small triplicated unit would otherwise lie anywhere in their domain, whose four blocks can be the
# whole die apart, and its voted loop then crosses the die. Each small unit's copies are held to the three blocks of
# one interior block corner, the corner nearest the I/O cells that its logic reaches. Only I/O cells count, because
# they are placed by the constraints before the placer runs, so the pre-place and pre-route hooks pick the same
# corner.
IO_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")
SEARCH_DEPTH = 6
SEARCH_FANOUT = 64


def interior_corners(layout):
    return [(r, c) for r in range(1, len(layout.rows)) for c in range(1, len(layout.columns))]


def corner_point(layout, corner):
    r, c = corner
    x = (layout.columns[c - 1][1] + layout.columns[c][0]) / 2
    y = (layout.rows[r - 1][-1] + layout.rows[r][0]) / 2
    return x, y


def corner_block(layout, corner, domain, target=None):
    """Block of one domain at a corner; where two blocks of that domain meet there, the one nearer the target."""
    r, c = corner
    blocks = [block for block in ((r - 1, c - 1), (r - 1, c), (r, c - 1), (r, c)) if (block[0] + block[1]) % 3 == domain]
    if not blocks:
        raise RuntimeError(f"domains: corner {corner} has no block of domain {domain}")

    def distance(block):
        if target is None:
            return 0
        x0, x1 = layout.columns[block[1]]
        rows = layout.rows[block[0]]
        return abs((x0 + x1) / 2 - target[0]) + abs((rows[0] + rows[-1]) / 2 - target[1])

    return min(blocks, key=lambda block: (distance(block), block))


def linked_unit(ctx, name, wanted, big):
    """Unit of the copy cell that a chain, RAM or DI partner was joined to."""
    for other in linked_groups_cache(ctx).get(name, ()):
        owner = copy_of(other)
        if owner is not None:
            return owner[0]
    return None


_LINKED = {}


def linked_groups_cache(ctx):
    key = id(ctx)
    if key not in _LINKED:
        _LINKED[key] = linked_groups(ctx)
    return _LINKED[key]


def io_location(cell):
    """Tile of an I/O cell, from its bel or, before the placer binds it, from its BEL attribute."""
    if str(cell.type) not in IO_TYPES:
        return None
    name = str(cell.bel) if cell.bel is not None else None
    if name is None:
        for key, value in cell.attrs:
            if str(key) == "BEL":
                name = str(value)
    match = BEL_XY.match(name or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def small_unit_corners(ctx, layout, wanted, big):
    """Interior corner of every small triplicated unit, nearest the median of the I/O cells its copies reach."""
    starts = {}
    for name in wanted:
        owner = copy_of(name)
        if owner is not None and name not in big:
            starts.setdefault(owner[0], []).append(name)
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    corners = {}
    reached = {}
    middle = ((GRID[0] + GRID[2]) / 2, (GRID[1] + GRID[3]) / 2)
    for unit in sorted(starts, key=lambda name: ("credit" in name, name)):
        seen = set(starts[unit])
        frontier = list(starts[unit])
        found = []
        for _ in range(SEARCH_DEPTH):
            following = []
            for name in frontier:
                for _, port in cells[name].ports:
                    net = port.net
                    if net is None or len(net.users) > SEARCH_FANOUT:
                        continue
                    ends = [net.driver.cell]
                    for user in net.users:
                        ends.append(user.cell)
                    for other in ends:
                        if other is None or other.name in seen:
                            continue
                        seen.add(other.name)
                        where = io_location(other)
                        if where is not None:
                            found.append(where)
                        else:
                            following.append(other.name)
            frontier = following
            if found:
                break
        if found:
            xs = sorted(x for x, _ in found)
            ys = sorted(y for _, y in found)
            target = (xs[len(xs) // 2], ys[len(ys) // 2])
        else:
            # A unit that reaches no I/O cell goes with a unit of its own link
            kin = [other for other in reached if other.split(".")[0] == unit.split(".")[0]]
            target = reached[kin[0]] if kin else middle
        reached[unit] = target
        corner = min(interior_corners(layout),
                            key=lambda corner: (abs(corner_point(layout, corner)[0] - target[0])
                                                + abs(corner_point(layout, corner)[1] - target[1]), corner))
        corners[unit] = (corner, target)
        print(f"domains: small unit {unit} held to corner {corner}, {len(found)} I/O cells reached at "
              f"{target[0]}, {target[1]}")
    return corners


# FILL
def site_counts(ctx, layout):
    """Slice bels of every type in every domain, and in every block."""
    per_domain = {}
    per_block = {}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind not in SLICE_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        domain = layout.domain(loc.x, loc.y)
        key = ("gap" if domain is None else domain, kind)
        per_domain[key] = per_domain.get(key, 0) + 1
        block = layout.block(loc.x, loc.y)
        if block is not None:
            per_block[(block, kind)] = per_block.get((block, kind), 0) + 1
    return per_domain, per_block


def fill_report(ctx, layout, wanted):
    """Lines and problems of the die fill per domain and bel type, on the packed design."""
    per_domain, _ = site_counts(ctx, layout)
    demand = {}
    other = {}
    for name, cell in ctx.cells:
        kind = str(cell.type)
        if kind not in SLICE_TYPES:
            if name in wanted:
                raise RuntimeError(f"domains: copy cell {name} is a {kind}, which the domains do not hold")
            continue
        if name in wanted:
            key = (domain_of(wanted[name]), kind)
            demand[key] = demand.get(key, 0) + 1
        else:
            other[kind] = other.get(kind, 0) + 1
    lines = []
    problems = []
    for domain in range(3):
        parts = []
        for kind in SLICE_TYPES:
            used = demand.get((domain, kind), 0)
            room = per_domain.get((domain, kind), 0)
            fill = used / room if room else float("inf")
            parts.append(f"{kind} {used}/{room} {100 * fill:.1f}%")
            if fill > FILL_LIMIT:
                problems.append(f"domain {domain} holds {used} {kind} cells in {room} sites, over "
                                f"{100 * FILL_LIMIT:.0f}%")
        lines.append(f"domains: domain {domain} " + ", ".join(parts))
    total = {kind: sum(number for (d, k), number in per_domain.items() if k == kind) for kind in SLICE_TYPES}
    free = {kind: total[kind] - sum(demand.get((d, kind), 0) for d in range(3)) for kind in SLICE_TYPES}
    lines.append("domains: cells of no copy " + ", ".join(
        f"{kind} {other.get(kind, 0)} in {free[kind]} sites left {100 * other.get(kind, 0) / max(free[kind], 1):.1f}%"
        for kind in SLICE_TYPES))
    return lines, problems


# REGIONS
def region_name(layout, want):
    if want < 3:
        return f"domain{want}"
    index = want // 3 - 1
    return "block{}_{}".format(*divmod(index, len(layout.columns)))


def apply_domains(ctx):
    layout = layout_from_env()
    print(layout.describe())
    wanted, added = cell_domains(ctx, layout)
    lines, problems = fill_report(ctx, layout, wanted)
    print("\n".join(lines))
    regions = [0, 1, 2]
    if isinstance(layout, BlockLayout):
        fills, more = block_fill(layout, tile_sites(ctx), copy_demand(ctx))
        print("\n".join(block_table(layout, fills)))
        problems += more
        regions += [layout.block_code(block) for block in layout.blocks()]
    held = sum(1 for want in wanted.values() if want >= 3)
    print(f"domains: {len(wanted)} cells held to a domain, {added} of them chain, RAM or DI partners of copy cells, "
          f"{held} of them to the block of a big unit's copy")
    # An out-of-context netlist is synthesized apart and its copies can come out a little larger than in the full
    # netlist that sized the blocks, so KT_FILL_PROBLEMS=report lets such a run go on to give its timing; the
    # problems are printed and the make target fails on them at the end.
    if problems and os.environ.get("KT_FILL_PROBLEMS") == "report":
        for line in problems:
            print(f"domains: FAIL: {line}")
    elif problems:
        raise RuntimeError("domains: " + "; ".join(problems))
    for region in regions:
        ctx.createRectangularRegion(region_name(layout, region), 1, 1, 0, 0)
    # ESCAPE LATTICE
    # The annealing refinement checks the region of the cell it moves but not of the cell it displaces, so a copy
    # cell can land deep in a block of another domain, and its next move then searches a small window for a bel
    # of its own region for ever. Every region therefore also holds one tile in every pitch by pitch square of
    # the die (its first slice only, so that few copy cells use it), and flow/domain_legalise.py moves the copy
    # cells left on those slices before routing.
    pitch = int(os.environ.get("KT_DOMAIN_LATTICE", "0"))
    whole_tiles = os.environ.get("KT_DOMAIN_LATTICE_TILES") == "whole"
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) not in SLICE_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        code = layout.code(loc.x, loc.y)
        if pitch and loc.x % pitch == 0 and loc.y % pitch == 0 and (whole_tiles \
                or str(bel).split("/")[-1].startswith(("SLICEA", "SLICEC.RAMW"))):
            # A block region stays a rectangle without the lattice: the placer clamps the place it searches
            # round into the bounds of a cell's region, which is all a block needs
            for region in regions[:3]:
                ctx.addBelToRegion(region_name(layout, region), bel)
            if code is not None and code >= 3:
                ctx.addBelToRegion(region_name(layout, code), bel)
        elif code is not None:
            ctx.addBelToRegion(region_name(layout, code % 3), bel)
            if code >= 3:
                ctx.addBelToRegion(region_name(layout, code), bel)
    # PLACER REGIONS
    # The static placer's solve ignores the regions, and its strict legaliser and its refinement search round the
    # solved or current place clamped into the bounds of the cell's region. A block region is a rectangle, so the
    # big units' copies are placed in their blocks directly. KT_PLACER_REGIONS=domains holds every copy to its
    # domain only and leaves the move into the blocks to the legalising anneal, which swaps the cells of no copy
    # found in the blocks out to where the copies were and costs far more wire.
    by_block = os.environ.get("KT_PLACER_REGIONS", "blocks") == "blocks"
    for name, want in wanted.items():
        ctx.constrainCellToRegion(name, region_name(layout, want if by_block else want % 3))


# BLOCK SEARCH
# On the packed design: the layout with the lowest worst copy fill, saved as the block table that the place and
# route hooks and the domain check read. A copy planted one site over the limit must fail the fill check.
def search_and_save(ctx, path):
    demand = copy_demand(ctx)
    sites = tile_sites(ctx)
    for unit in sorted({unit for unit, _, _ in demand}):
        print(f"domains: {unit} copies " + ", ".join(
            "/".join(str(demand.get((unit, k, kind), 0)) for kind in SLICE_TYPES) for k in range(3))
            + " (" + "/".join(SLICE_TYPES) + ")")
    layout, corners, score, tilings = search_blocks(sites, demand)
    print(f"domains: {tilings} corner tilings searched, worst copy fill {100 * score[0]:.1f}%, talking units "
          f"{score[1]} blocks apart in all")
    print("domains: corners " + ", ".join(f"{unit} {corners[unit][0]},{corners[unit][1]}" for unit in sorted(corners)))
    layout.save(path, {"corners": {unit: list(corner) for unit, corner in corners.items()},
                       "demand": {f"{unit}|{k}|{kind}": n for (unit, k, kind), n in demand.items()}})
    fills, problems = block_fill(layout, sites, demand)
    (worst_block, worst_kind), (used, room, fill) = max(fills.items(), key=lambda item: item[1][2])
    unit, k = layout.holder(worst_block)
    planted = dict(demand)
    planted[(unit, k, worst_kind)] = int(room * FILL_LIMIT) + 1
    _, caught = block_fill(layout, sites, planted)
    print(f"domains: block fill self-test {'caught' if caught else 'MISSED'}: {unit} copy {k} raised from {used} to "
          f"{planted[(unit, k, worst_kind)]} {worst_kind} cells in {room} sites")
    if not caught:
        problems.append("the block fill check passed a copy planted over the limit")
    return problems


# WINDOW FILL
# The solve stacks the three copies of a unit in one place, where each domain has only a third of the blocks, so
# the 65% rule is also applied per domain in windows of one block period (3 by 3 blocks with their gaps) over the
# footprint that each big unit takes in an unzoned placement
BIG_UNIT_CELLS = 2000
BEL_XY = re.compile(r"^X(\d+)/Y(\d+)/")


def window_report(placed_json, layout):
    with open(placed_json) as handle:
        design = json.load(handle)
    cells = next(body for body in design["modules"].values()
                 if str(body.get("attributes", {}).get("top", "0")).strip("0"))["cells"]
    columns, rows = len(layout.columns), len(layout.rows)

    def nearest_block(x, y):
        c = min(range(columns), key=lambda i: max(layout.columns[i][0] - x, x - layout.columns[i][1], 0))
        b = min(range(rows), key=lambda i: max(layout.rows[i][0] - y, y - layout.rows[i][-1], 0))
        return b, c

    demand = {}
    footprint = {}
    sizes = {}
    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_COMB":
            continue
        owner = copy_of(name)
        match = BEL_XY.match(cell.get("attributes", {}).get("NEXTPNR_BEL") or "")
        if owner is None or match is None:
            continue
        block = nearest_block(int(match.group(1)), int(match.group(2)))
        demand[(block, owner[1])] = demand.get((block, owner[1]), 0) + 1
        footprint.setdefault(owner[0], set()).add(block)
        sizes[owner[0]] = sizes.get(owner[0], 0) + 1
    sites = {}
    for x, y in layout.tiles():
        domain = layout.domain(x, y)
        if domain is not None:
            block = layout.block(x, y)
            sites[(block, domain)] = sites.get((block, domain), 0) + 8
    lines = []
    problems = []
    for unit in sorted(u for u, size in sizes.items() if size >= BIG_UNIT_CELLS):
        worst = (0.0, None, None)
        for b0 in range(max(rows - 2, 1)):
            for c0 in range(max(columns - 2, 1)):
                window = [(b, c) for b in range(b0, min(b0 + 3, rows)) for c in range(c0, min(c0 + 3, columns))]
                if not footprint[unit] & set(window):
                    continue
                for domain in range(3):
                    used = sum(demand.get((block, domain), 0) for block in window)
                    room = sum(sites.get((block, domain), 0) for block in window)
                    fill = used / room if room else float("inf")
                    if fill > worst[0]:
                        worst = (fill, (b0, c0), domain)
        fill, corner, domain = worst
        lines.append(f"domains: {unit or 'top'} ({sizes[unit]} LUT cells in {len(footprint[unit])} blocks) worst "
                     f"window at block row {corner[0]}, column {corner[1]}: domain {domain} {100 * fill:.1f}%")
        if fill > FILL_LIMIT:
            problems.append(f"{unit or 'top'} window at block row {corner[0]}, column {corner[1]} fills domain "
                            f"{domain} to {100 * fill:.1f}%, over {100 * FILL_LIMIT:.0f}%")
    return lines, problems


def packed_report(netlist, device, lpf, height, table=None):
    command = ["nextpnr-ecp5", *device.split(), "--json", netlist, "--lpf", lpf, "--run", os.path.abspath(__file__)]
    env = {**os.environ, "KT_DOMAINS_PACK": "1", "KT_DOMAIN_ROWS": str(height)}
    if table:
        env["KT_BLOCK_SEARCH"] = table
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines() if line.startswith("domains: ")]
    problems = []
    failure = re.search(r"RuntimeError: (.*)", output)
    if failure:
        problems += re.sub(r"^domains: ", "", failure.group(1)).split("; ")
    elif result.returncode != 0 or not any("held to a domain" in line for line in lines):
        tail = " | ".join(output.strip().splitlines()[-3:])
        problems.append(f"nextpnr packing of {netlist} failed (exit {result.returncode}): {tail}")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Print the domain layout and, with --netlist, the fill of each "
                                                 "domain and block on the packed design. On the block layout "
                                                 "(KT_DOMAIN_LAYOUT=blocks, the default) --netlist also searches "
                                                 "the block table and writes it to --table.")
    parser.add_argument("--netlist")
    parser.add_argument("--table", default=os.environ.get("KT_BLOCK_TABLE"), help="block table (JSON)")
    parser.add_argument("--placed", help="placed netlist of an unzoned run, for the window fill over each big unit")
    parser.add_argument("--rows", type=int, default=BLOCK_ROWS, help="logic rows per block row of the checkerboard")
    parser.add_argument("--device", default="--85k --package CABGA554 --speed 7")
    parser.add_argument("--lpf", default="constraints/kaimai_top.lpf")
    args = parser.parse_args()
    blocks = os.environ.get("KT_DOMAIN_LAYOUT", "blocks") != "checker"
    if blocks and not args.table:
        print("FAIL: the block layout needs --table or KT_BLOCK_TABLE")
        return 2
    problems = []
    if args.netlist:
        lines, problems = packed_report(args.netlist, args.device, args.lpf, args.rows, args.table if blocks else None)
        print("\n".join(lines))
        if problems:
            for line in problems:
                print("FAIL: " + line)
            print(f"domain fill: {len(problems)} problems")
            return 1
    try:
        layout = BlockLayout.load(args.table) if blocks else Layout(args.rows)
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"FAIL: domain layout could not be built: {error}")
        return 2
    print(layout.describe())
    print("domains: block columns " + " ".join(f"{x0}-{x1}" for x0, x1 in layout.columns))
    print("domains: block rows " + " ".join(f"{rows[0]}-{rows[-1]}" for rows in layout.rows))
    if args.placed:
        lines, more = window_report(args.placed, layout)
        print("\n".join(lines))
        problems += more
    for line in problems:
        print("FAIL: " + line)
    print(f"domain fill: {len(problems)} problems")
    return 1 if problems else 0


if "ctx" in globals():
    if os.environ.get("KT_DOMAINS_PACK"):
        globals()["ctx"].pack()
        if os.environ.get("KT_BLOCK_SEARCH"):
            found = search_and_save(globals()["ctx"], os.environ["KT_BLOCK_SEARCH"])
            if found:
                raise RuntimeError("domains: " + "; ".join(found))
            os.environ["KT_BLOCK_TABLE"] = os.environ["KT_BLOCK_SEARCH"]
        apply_domains(globals()["ctx"])
    else:
        apply_domains(globals()["ctx"])
elif __name__ == "__main__":
    sys.exit(main())
