import argparse
import collections
import json
import re

COPY = re.compile(r"^(?:(.*?)\.)?u_copy([012])\.")
BEL_XY = re.compile(r"^X(\d+)/Y(\d+)/")
LEAF_TYPES = ("LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "TRELLIS_DPR16X4")


def flat_nets(netlist):
    """Nets of the synthesized netlist as lists of flat cell names, through every kept level of hierarchy."""
    modules = netlist["modules"]
    top = next(name for name, body in modules.items() if body.get("attributes", {}).get("top"))
    nets = collections.defaultdict(list)
    count = [0]

    def walk(name, prefix, outer):
        local = {}

        def net_id(bit):
            if isinstance(bit, str):
                return None
            if bit in outer:
                return outer[bit]
            if bit not in local:
                count[0] += 1
                local[bit] = count[0]
            return local[bit]

        for cell_name, cell in modules[name].get("cells", {}).items():
            kind = cell["type"]
            body = modules.get(kind)
            inner = body is not None and not kind.startswith("$") and kind not in LEAF_TYPES \
                and not body.get("attributes", {}).get("blackbox") and body.get("cells")
            if inner:
                bits = {}
                for port, connected in cell["connections"].items():
                    for port_bit, bit in zip(body["ports"][port]["bits"], connected):
                        found = net_id(bit)
                        if found is not None:
                            bits[port_bit] = found
                walk(kind, prefix + cell_name + ".", bits)
                continue
            for connected in cell["connections"].values():
                for bit in connected:
                    found = net_id(bit)
                    if found is not None:
                        nets[found].append(prefix + cell_name)

    walk(top, "", {})
    return nets


def net_class(members):
    copies = set()
    free = False
    for name in members:
        match = COPY.match(name)
        if match:
            copies.add((match.group(1), match.group(2)))
        else:
            free = True
    per_unit = collections.Counter(unit for unit, _ in copies)
    if any(count > 1 for count in per_unit.values()):
        return "between copies"
    if copies:
        return "copy and free" if free else "one copy"
    return "free"


def main():
    parser = argparse.ArgumentParser(description="Bounding box wire length of a placement by class of net")
    parser.add_argument("netlist", help="synthesized netlist (JSON)")
    parser.add_argument("placements", nargs="+", help="cell name to bel maps (JSON) from a placement dump")
    parser.add_argument("--max-fanout", type=int, default=200)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        nets = flat_nets(json.load(handle))
    for path in args.placements:
        with open(path) as handle:
            bels = json.load(handle)
        where = {}
        for name, bel in bels.items():
            match = BEL_XY.match(bel)
            if match:
                where[name] = (int(match.group(1)), int(match.group(2)))
        totals = collections.Counter()
        unplaced = 0
        for members in nets.values():
            if len(members) < 2 or len(members) > args.max_fanout:
                continue
            points = [where[name] for name in members if name in where]
            if len(points) < 2:
                unplaced += 1
                continue
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            length = max(xs) - min(xs) + max(ys) - min(ys)
            totals[net_class(members)] += length
            totals["all"] += length
        if totals["all"] == 0:
            raise SystemExit(f"{path}: no net placed")
        classes = ", ".join(f"{name} {totals[name]}" for name in ("free", "one copy", "between copies", "copy and free"))
        print(f"{path}: {totals['all']} ({classes}; {unplaced} nets with fewer than two placed cells)")


if __name__ == "__main__":
    main()
