import importlib.util
import os
import re

SLICE_BEL = re.compile(r"^X(\d+)/Y(\d+)/SLICE([A-D])\.(K0|K1|FF0|FF1)$")
NUMBERS = re.compile(r"(\d+)")


def load_domains():
    path = os.environ.get("KT_DOMAINS", "flow/domains.py")
    spec = importlib.util.spec_from_file_location("kt_domains", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def natural(text):
    return [int(part) if part.isdigit() else part for part in NUMBERS.split(text)]


def port_net(cell, wanted):
    for name, port in cell.ports:
        if name == wanted:
            return port.net
    return None


def input_nets(cell):
    nets = []
    for name, port in cell.ports:
        if name in ("A", "B", "C", "D") and port.net is not None:
            nets.append(port.net)
    return nets


class Anchors:
    """Voted registers of the big units' copies, fixed round their unit's block corner before the static placer
    runs. Its solve ignores the regions, so without them a copy's cells are solved where the three copies meet and
    the legaliser packs them solid along the edge of their block. Each register goes with the LUT that feeds it on
    DI, and the three copies of one voted bit take mirrored tiles on the three sides of the corner."""

    def __init__(self, ctx, domains):
        self.ctx = ctx
        self.domains = domains
        self.layout = domains.layout_from_env()
        self.units = domains.big_units()
        self.pairs_per_tile = int(os.environ.get("KT_ANCHOR_PAIRS", "4"))
        self.cells = {}
        for name, cell in ctx.cells:
            self.cells[name] = cell
        self.groups = domains.linked_groups(ctx)
        self.tiles = {}
        for bel in ctx.getBels():
            match = SLICE_BEL.match(str(bel))
            if match:
                self.tiles.setdefault((int(match.group(1)), int(match.group(2))), set()).add(str(bel))

    def unit_copy(self, name):
        owner = self.domains.copy_of(name)
        if owner is None or owner[0] not in self.units:
            return None
        return self.units[owner[0]], owner[1]

    # VOTED REGISTERS
    def voted(self):
        """Flip-flops of a big unit's copy read by another copy of the same unit, with their DI LUT, by unit."""
        found = {}
        for name, cell in self.cells.items():
            if str(cell.type) != "TRELLIS_FF":
                continue
            owner = self.unit_copy(name)
            if owner is None:
                continue
            q = port_net(cell, "Q")
            if q is None:
                continue
            read_across = False
            for port in q.users:
                user = port.cell
                other = self.unit_copy(user.name) if user is not None else None
                if other is not None and other[0] == owner[0] and other[1] != owner[1]:
                    read_across = True
                    break
            if not read_across:
                continue
            group = self.groups.get(name, {name})
            lut = None
            if len(group) == 2:
                (partner,) = group - {name}
                if str(self.cells[partner].type) == "TRELLIS_COMB":
                    lut = partner
            elif len(group) > 2:
                continue
            found.setdefault(owner[0], {}).setdefault(owner[1], []).append((name, lut))
        return found

    def triples(self, unit, registers):
        """Registers of one voted bit in the three copies, joined through the voter LUTs that read them."""
        copy_of = {}
        for copy, items in registers.items():
            for name, _ in items:
                copy_of[name] = copy
        parent = {name: name for name in copy_of}

        def find(name):
            while parent[name] != name:
                parent[name] = parent[parent[name]]
                name = parent[name]
            return name

        for name, cell in self.cells.items():
            if str(cell.type) != "TRELLIS_COMB" or self.unit_copy(name) is None:
                continue
            feeding = {}
            for net in input_nets(cell):
                driver = net.driver.cell
                if driver is not None and driver.name in copy_of:
                    feeding.setdefault(copy_of[driver.name], []).append(driver.name)
            if len(feeding) == 3 and all(len(names) == 1 for names in feeding.values()):
                first = find(feeding[0][0])
                for copy in (1, 2):
                    other = find(feeding[copy][0])
                    if other != first:
                        parent[other] = first
        bits = {}
        for name in copy_of:
            bits.setdefault(find(name), {}).setdefault(copy_of[name], []).append(name)
        order = []
        loose = 0
        for members in bits.values():
            if sorted(members) == [0, 1, 2] and all(len(names) == 1 for names in members.values()):
                order.append({copy: names[0] for copy, names in members.items()})
            else:
                loose += sum(len(names) for names in members.values())
                for copy, names in members.items():
                    for name in names:
                        order.append({copy: name})

        def key(bit):
            copy = min(bit)
            q = port_net(self.cells[bit[copy]], "Q")
            return natural(str(q.name) if q is not None else bit[copy])

        order.sort(key=key)
        return order, loose

    # CORNER SLOTS
    def corner(self, unit):
        blocks = self.layout.placement[unit]
        rows = sorted({block[0] for block in blocks})
        columns = sorted({block[1] for block in blocks})
        if len(rows) != 2 or len(columns) != 2 or rows[1] != rows[0] + 1 or columns[1] != columns[0] + 1:
            raise RuntimeError(f"block anchor: the copies of {unit} do not meet at one block corner ({blocks})")
        return rows[1], columns[1]

    def slots(self, unit, copy):
        """Tiles of one copy's block from the unit's corner outwards, nearest first."""
        corner_row, corner_column = self.corner(unit)
        block_row, block_column = self.layout.placement[unit][copy]
        x0, x1 = self.layout.columns[block_column]
        rows = self.layout.rows[block_row]
        step_x = 1 if block_column == corner_column else -1
        step_y = 1 if block_row == corner_row else -1
        edge_x = x0 if step_x > 0 else x1
        edge_y = rows[0] if step_y > 0 else rows[-1]
        tiles = []
        for x in range(x0, x1 + 1):
            for y in rows:
                if (x, y) in self.tiles:
                    dx, dy = abs(x - edge_x), abs(y - edge_y)
                    tiles.append((dx + dy, abs(dx - dy), dx, dy, (x, y)))
        tiles.sort()
        return [tile for *_, tile in tiles]

    def bels_of(self, tile):
        x, y = tile
        letters = "ABCD"
        halves = (("K0", "FF0"), ("K1", "FF1"))
        ordered = []
        for half in range(2):
            for letter in letters:
                ordered.append((f"X{x}/Y{y}/SLICE{letter}.{halves[half][0]}",
                                f"X{x}/Y{y}/SLICE{letter}.{halves[half][1]}"))
        return ordered[:self.pairs_per_tile]

    # BINDING
    def place(self, lut, register, lut_bel, register_bel, strength):
        ctx = self.ctx
        if not ctx.checkBelAvail(register_bel) or (lut is not None and not ctx.checkBelAvail(lut_bel)):
            return False
        ctx.bindBel(register_bel, self.cells[register], strength)
        if lut is not None:
            ctx.bindBel(lut_bel, self.cells[lut], strength)
        bels = [register_bel] + ([lut_bel] if lut is not None else [])
        if all(ctx.isBelLocationValid(bel, False) for bel in bels):
            return True
        for bel in bels:
            ctx.unbindBel(bel)
        return False

    def run(self, strength):
        voted = self.voted()
        placed_all = 0
        for unit in sorted(voted):
            registers = voted[unit]
            luts = {name: lut for items in registers.values() for name, lut in items}
            order, loose = self.triples(unit, registers)
            cursor = {}
            pools = {}
            for copy in range(3):
                pools[copy] = [pair for tile in self.slots(unit, copy) for pair in self.bels_of(tile)]
                cursor[copy] = 0
            placed = 0
            failed = 0
            for bit in order:
                for copy, register in bit.items():
                    pool = pools[copy]
                    while cursor[copy] < len(pool):
                        lut_bel, register_bel = pool[cursor[copy]]
                        cursor[copy] += 1
                        if self.place(luts[register], register, lut_bel, register_bel, strength):
                            placed += 1
                            break
                    else:
                        failed += 1
            used = [len({tuple(pools[c][i][1].split("/")[:2]) for i in range(cursor[c])}) for c in range(3)]
            print(f"block anchor: {unit} corner {self.corner(unit)}, {len(order)} voted bits "
                  f"({loose} registers in no triple), {placed} registers fixed with their DI LUTs in "
                  f"{'/'.join(map(str, used))} tiles, {failed} not placed")
            if failed:
                raise RuntimeError(f"block anchor: {failed} voted registers of {unit} found no slot near the corner")
            placed_all += placed
        print(f"block anchor: {placed_all} voted registers fixed, {self.pairs_per_tile} a tile")


if __name__ == "__main__" or "ctx" in globals():
    Anchors(globals()["ctx"], load_domains()).run(globals()["STRENGTH_USER"])
