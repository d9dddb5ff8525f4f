import importlib.util
import os
import re
import subprocess
import tempfile
import time

SLICE_BEL = re.compile(r"^X(\d+)/Y(\d+)/(SLICE[A-D]\.(?:K0|K1|FF0|FF1|RAMW))$")
GLOBAL_DRIVERS = ("DCCA", "DCSC")
CARRY_PORTS = ("FCI", "FCO")


def load_domains():
    path = os.environ.get("KT_DOMAINS", "flow/domains.py")
    spec = importlib.util.spec_from_file_location("kt_domains", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def wire_length(ctx):
    """Sum of the bounding box half perimeters of every net that is not on a global clock, in tiles."""
    total = 0
    for _, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.bel is None or str(driver.type) in GLOBAL_DRIVERS:
            continue
        loc = ctx.getBelLocation(driver.bel)
        x0 = x1 = loc.x
        y0 = y1 = loc.y
        for user in net.users:
            if user.cell is None or user.cell.bel is None:
                continue
            loc = ctx.getBelLocation(user.cell.bel)
            x0, x1 = min(x0, loc.x), max(x1, loc.x)
            y0, y1 = min(y0, loc.y), max(y1, loc.y)
        total += (x1 - x0) + (y1 - y0)
    return total


class Tiles:
    """Logic tiles with their cells and the domain that their cells require."""

    def __init__(self, ctx, domains, layout):
        self.ctx = ctx
        self.layout = layout
        self.wanted, _ = domains.cell_domains(ctx)
        sites = set()
        for bel in ctx.getBels():
            if str(ctx.getBelType(bel)) in domains.SLICE_TYPES:
                loc = ctx.getBelLocation(bel)
                sites.add((loc.x, loc.y))
        self.sites = sorted(sites)
        self.index = {tile: i for i, tile in enumerate(self.sites)}
        self.cells = {tile: {} for tile in self.sites}
        self.tile_of = {}
        self.fixed = set()
        for name, cell in ctx.cells:
            if str(cell.type) not in domains.SLICE_TYPES:
                continue
            match = SLICE_BEL.match(str(cell.bel)) if cell.bel is not None else None
            if match is None:
                raise RuntimeError(f"domain refine: {name} is not on a slice bel ({cell.bel})")
            tile = (int(match.group(1)), int(match.group(2)))
            self.cells[tile][match.group(3)] = cell
            self.tile_of[name] = tile

            # Carry chains run from tile to tile, and a cell with a bel of its own in the constraints is kept
            for port_name, port in cell.ports:
                if port_name in CARRY_PORTS and port.net is not None:
                    self.fixed.add(tile)
            if "BEL" in cell.attrs:
                self.fixed.add(tile)
        self.need = {}
        for tile, held in self.cells.items():
            need = {self.wanted[cell.name] for cell in held.values() if cell.name in self.wanted}
            if len(need) > 1:
                raise RuntimeError(f"domain refine: tile X{tile[0]}/Y{tile[1]} holds cells of domains "
                                   f"{sorted(need)}")
            if need:
                self.need[tile] = next(iter(need))

    def site_domain(self, tile):
        domain = self.layout.domain(*tile)
        return -1 if domain is None else domain

    # EXPORT
    # A net lists the logic tiles of its pins by index and every other pin as a fixed point. Global clocks, nets
    # above the fanout limit and nets within one tile add nothing that a tile swap can change.
    def write(self, path, fanout_limit):
        nets = 0
        lines = []
        for _, net in self.ctx.nets:
            driver = net.driver.cell
            if driver is None or str(driver.type) in GLOBAL_DRIVERS or len(net.users) > fanout_limit:
                continue
            movable = set()
            points = set()
            pins = [driver]
            for user in net.users:
                pins.append(user.cell)
            for cell in pins:
                if cell is None or cell.bel is None:
                    continue
                tile = self.tile_of.get(cell.name)
                if tile is not None and tile not in self.fixed:
                    movable.add(self.index[tile])
                else:
                    loc = self.ctx.getBelLocation(cell.bel)
                    points.add((loc.x, loc.y))
            if not movable or (len(movable) == 1 and not points):
                continue
            lines.append(f"{len(movable)} {len(points)} " + " ".join(str(i) for i in sorted(movable)) + " " +
                         " ".join(f"{x} {y}" for x, y in sorted(points)))
            nets += 1
        with open(path, "w") as handle:
            handle.write(f"tiles {len(self.sites)}\n")
            for tile in self.sites:
                handle.write(f"{tile[0]} {tile[1]} {self.site_domain(tile)} {self.need.get(tile, -1)} "
                             f"{int(tile in self.fixed)}\n")
            handle.write(f"nets {nets}\n")
            handle.write("\n".join(lines) + "\nend\n")
        return nets

    # IMPORT
    def read_moves(self, path):
        moves = {}
        ended = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words == ["end"]:
                    ended = True
                    break
                if len(words) != 4:
                    raise RuntimeError(f"domain refine: unreadable line in {path}: {line.strip()}")
                x0, y0, x1, y1 = (int(word) for word in words)
                moves[(x0, y0)] = (x1, y1)
        if not ended:
            raise RuntimeError(f"domain refine: {path} is cut short")
        return moves

    def refuse(self, moves):
        """Problems of a tile permutation: unknown or fixed tiles, two contents on one tile, a content that
        leaves a tile which nothing takes, or a copy tile outside its domain."""
        problems = []
        targets = {}
        for source, target in moves.items():
            for tile in (source, target):
                if tile not in self.index:
                    problems.append(f"X{tile[0]}/Y{tile[1]} is not a logic tile")
                elif tile in self.fixed:
                    problems.append(f"X{tile[0]}/Y{tile[1]} holds a carry chain or a constrained cell")
            if target in targets:
                problems.append(f"X{target[0]}/Y{target[1]} takes two tiles")
            targets[target] = source
        for target in targets:
            if target not in moves and self.cells.get(target):
                problems.append(f"the cells of X{target[0]}/Y{target[1]} have nowhere to go")
        for source, target in moves.items():
            need = self.need.get(source)
            if need is not None and self.site_domain(target) != need:
                problems.append(f"tile X{source[0]}/Y{source[1]} of domain {need} would move to "
                                f"X{target[0]}/Y{target[1]}, outside its domain")
        return problems

    def apply(self, moves, strength):
        leaving = {}
        for source in moves:
            held = self.cells[source]
            leaving[source] = {suffix: (cell, cell.belStrength) for suffix, cell in held.items()}
            for suffix in held:
                self.ctx.unbindBel(f"X{source[0]}/Y{source[1]}/{suffix}")
        for source, target in moves.items():
            for suffix, (cell, held_strength) in leaving[source].items():
                self.ctx.bindBel(f"X{target[0]}/Y{target[1]}/{suffix}", cell, held_strength or strength)
        for source in moves:
            self.cells[source] = {}
        for source, target in moves.items():
            self.cells[target] = {suffix: cell for suffix, (cell, _) in leaving[source].items()}
            for cell, _ in leaving[source].values():
                self.tile_of[cell.name] = target
        invalid = [f"X{t[0]}/Y{t[1]}/{suffix}" for t in moves.values() for suffix in self.cells[t]
                   if not self.ctx.isBelLocationValid(f"X{t[0]}/Y{t[1]}/{suffix}", False)]
        if invalid:
            raise RuntimeError(f"domain refine: {len(invalid)} bels are not valid after the moves, the first "
                               f"{invalid[:3]}")
        return sum(len(held) for held in leaving.values())


# SELF-TEST FAULT
# KT_REFINE_FAULT=domain sends one copy tile into the nearest tile of the next domain, which must be refused
def plant_domain_fault(tiles, moves):
    taken = set(moves.values())
    for source in sorted(tiles.need):
        if source in tiles.fixed or source in moves:
            continue
        wrong = (tiles.need[source] + 1) % 3
        free = [t for t in tiles.sites if tiles.site_domain(t) == wrong and t not in tiles.fixed and t not in taken
                and t not in moves and not tiles.cells[t]]
        if free:
            target = min(free, key=lambda t: abs(t[0] - source[0]) + abs(t[1] - source[1]))
            moves[source] = target
            print(f"domain refine: fault planted, tile X{source[0]}/Y{source[1]} of domain {tiles.need[source]} "
                  f"sent to X{target[0]}/Y{target[1]} in domain {wrong}")
            return
    raise RuntimeError("domain refine: no copy tile to plant the fault on")


def run(ctx, strength):
    start = time.time()
    domains = load_domains()
    layout = domains.layout_from_env()
    tiles = Tiles(ctx, domains, layout)
    before = wire_length(ctx)
    work = os.environ.get("KT_REFINE_WORK") or tempfile.mkdtemp(prefix="domain_refine_")
    os.makedirs(work, exist_ok=True)
    tile_file = os.path.join(work, "tiles.txt")
    move_file = os.path.join(work, "moves.txt")
    nets = tiles.write(tile_file, int(os.environ.get("KT_REFINE_FANOUT", "64")))
    print(f"domain refine: {len(tiles.sites)} logic tiles, {sum(1 for c in tiles.cells.values() if c)} in use, "
          f"{len(tiles.need)} hold copy cells, {len(tiles.fixed)} fixed, {nets} nets, {time.time() - start:.0f} s")
    command = [os.environ.get("KT_REFINE_BIN", "build/domain_refine"), tile_file, move_file,
               "--seed", os.environ.get("KT_REFINE_SEED", "1"),
               "--seconds", os.environ.get("KT_REFINE_SECONDS", "600")]
    command += os.environ.get("KT_REFINE_OPTIONS", "").split()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "anneal.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    summary = [line for line in result.stdout.splitlines() if not line.startswith("domain refine: step ")]
    print("\n".join(summary + result.stderr.splitlines()))
    if result.returncode != 0:
        raise RuntimeError(f"domain refine: {command[0]} failed with status {result.returncode}")
    moves = tiles.read_moves(move_file)
    if os.environ.get("KT_REFINE_FAULT") == "domain":
        plant_domain_fault(tiles, moves)
    problems = tiles.refuse(moves)
    if problems:
        for line in problems[:10]:
            print(f"domain refine: {line}")
        raise RuntimeError(f"domain refine: permutation refused, {len(problems)} problems, the first: {problems[0]}")
    used = sum(1 for source in moves if tiles.cells[source])
    cells = tiles.apply(moves, strength)
    after = wire_length(ctx)
    print(f"domain refine: wire length {before} to {after} ({100 * (after - before) / max(before, 1):+.1f}%), "
          f"{used} tiles and {cells} cells moved, {time.time() - start:.0f} s")


if "ctx" in globals():
    run(globals()["ctx"], globals()["STRENGTH_USER"])
