#!/usr/bin/env python3
"""Clock domain crossing check of the synthesized netlist, and of the routed delays after place and route."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

CONSTANTS = ("0", "1", "x", "z")

# CLOCK NAMES
# Sources are "<cell>.<port>" for PLL and divider outputs and "pin <port>" for clock pins. Sources missing here
# keep their source name in the tables.
CLOCK_NAMES = {
    "u_clocks.u_pll_c.CLKOP": "tcam_clk",
    "u_clocks.u_pll_c.CLKOS": "core_clk",
    "u_clocks.u_pll_c.CLKOS2": "tcam_fwd_clk",
    "u_clocks.u_pll_c.CLKOS3": "tcam_cap_clk",
    "u_clocks.u_pll_l.CLKOP": "tx_a_eclk",
    "u_clocks.u_pll_r.CLKOP": "tx_b_eclk",
    "g_link[0].u_link_tx.u_clkdiv.CDIVX": "tx_a_clk",
    "g_link[1].u_link_tx.u_clkdiv.CDIVX": "tx_b_clk",
    "pin lka_rx_clk": "rx_a_eclk",
    "pin lkb_rx_clk": "rx_b_eclk",
    "g_link[0].u_link_rx.u_clkdiv.CDIVX": "rx_a_clk",
    "g_link[1].u_link_rx.u_clkdiv.CDIVX": "rx_b_clk",
    "pin ref_clk": "ref_clk",
}

# Crossings between two outputs of one PLL that are timed as a fixed phase: (module, capture register, launch register)
FIXED_PHASE_STAGES = [("tcam_io", "response_fall", "cap_stage")]
# The capture register of that stage runs on the falling edge, half a period after its clock's phase
FIXED_PHASE_CAPTURE_EDGE = 0.5

# SYNCHRONIZER STRUCTURES
# A crossing passes when its capture flip-flop is one of these registers of an instance of the named module.
SYNC_MODULE = "sync_2ff"
RESET_MODULE = "reset_sync"
SNAPSHOT = ("cdc_snapshot", "dst_bus", "hold")
FIFO_STORAGE = ("async_fifo", "ram_code")
# Four-phase handshakes: (module, capture registers, launch register). The launch register is loaded only
# while the request is low and the capture only after the acknowledge has crossed, so it is stable when taken.
HANDSHAKES = [("link_tx_fabric", ("count_tx", "have_count", "bad_snapshot"), "snapshot")]
DUAL_CLOCK_RAM_MODULES = ("ecc_ram", "async_fifo")

# Launch kinds that change at no edge of a clock
ASYNC_KINDS = {"pin", "async", "undriven", "aset"}

IO_CAPTURE_TYPES = ("IDDRX1F", "IDDRX2F", "DELAYF")
PASS_TYPES = ("LUT4", "CCU2C")
CLOCK_TYPES = ("EHXPLLL", "CLKDIVF", "ECLKSYNCB")
# The SED block's outputs change on the configuration oscillator, so they count as asynchronous inputs
KNOWN_TYPES = set(PASS_TYPES) | set(CLOCK_TYPES) | {
    "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "DELAYF", "SEDGA",
    "$scopeinfo"}


class CheckError(Exception):
    pass


def as_int(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if re.fullmatch(r"[01xz]+", text) and len(text) >= 8:
        return int(text.replace("x", "0").replace("z", "0"), 2)
    return int(float(text))


def truthy(value):
    try:
        return as_int(value) != 0
    except ValueError:
        return bool(value)


# NETLIST
class Netlist:
    """The synthesized design with every kept module expanded into one flat graph of primitive cells."""

    def __init__(self, design, top=None):
        modules = design["modules"]
        if top is None:
            tops = [name for name, body in modules.items() if truthy(body.get("attributes", {}).get("top", 0))]
            if len(tops) != 1:
                raise CheckError(f"cannot tell the top module ({len(tops)} candidates)")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"no module {top} in the netlist")
        self.top = top
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.names = defaultdict(list)
        self.net_attrs = {}
        self.net_width = {}
        self.scopes = {"": top}
        self.next_id = 0
        self.top_ports = {}
        self.top_outputs = set()

        port_map = {}
        for port, body in modules[top]["ports"].items():
            for index, bit in enumerate(body["bits"]):
                if bit in CONSTANTS:
                    continue
                net = self.new_net()
                port_map[bit] = net
                if body["direction"] == "input":
                    self.top_ports[self.find(net)] = (port, index, len(body["bits"]))
                else:
                    self.top_outputs.add(net)
        self.expand(top, "", port_map)
        self.finish()

    def new_net(self):
        self.next_id += 1
        self.parent[self.next_id] = self.next_id
        return self.next_id

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a

    def is_kept(self, cell_type):
        body = self.modules.get(cell_type)
        return body is not None and not truthy(body.get("attributes", {}).get("blackbox", 0)) and "cells" in body

    def expand(self, module_name, prefix, port_map):
        body = self.modules[module_name]
        local = dict(port_map)

        def net_of(bit):
            if bit in CONSTANTS:
                return bit
            if bit not in local:
                local[bit] = self.new_net()
            return local[bit]

        for name, cell in body["cells"].items():
            full = prefix + name
            if self.is_kept(cell["type"]):
                self.scopes[full] = base_module(cell["type"])
                sub = self.modules[cell["type"]]
                sub_map = {}
                for port, bits in cell["connections"].items():
                    sub_bits = sub["ports"][port]["bits"]
                    for sub_bit, bit in zip(sub_bits, bits):
                        outer = net_of(bit)
                        if sub_bit in CONSTANTS:
                            if sub["ports"][port]["direction"] == "output" and outer not in CONSTANTS:
                                self.cells.append({"name": f"{full}.$const.{port}", "type": "$const",
                                                   "value": sub_bit, "conns": {"Y": [outer]},
                                                   "dirs": {"Y": "output"}})
                            continue
                        if outer in CONSTANTS:
                            outer_net = self.new_net()
                            self.cells.append({"name": f"{full}.$const.{port}", "type": "$const", "value": outer,
                                               "conns": {"Y": [outer_net]}, "dirs": {"Y": "output"}})
                            outer = outer_net
                        if sub_bit in sub_map:
                            self.union(sub_map[sub_bit], outer)
                        else:
                            sub_map[sub_bit] = outer
                self.expand(cell["type"], full + ".", sub_map)
                continue
            if cell["type"] == "$scopeinfo":
                module = cell.get("attributes", {}).get("module", "")
                self.scopes[full] = base_module(module)
                continue
            conns = {port: [net_of(bit) for bit in bits] for port, bits in cell["connections"].items()}
            self.cells.append({"name": full, "type": cell["type"], "params": cell.get("parameters", {}),
                               "attrs": cell.get("attributes", {}), "conns": conns,
                               "dirs": cell.get("port_directions", {})})

        for name, net in body["netnames"].items():
            self.net_width[prefix + name] = len(net["bits"])
            if net.get("attributes"):
                self.net_attrs[prefix + name] = net["attributes"]
            for index, bit in enumerate(net["bits"]):
                if bit not in CONSTANTS:
                    self.names[net_of(bit)].append((prefix + name, index))

    def finish(self):
        # Resolve aliases made by ports that a module passes straight through
        for cell in self.cells:
            cell["conns"] = {port: [net if net in CONSTANTS else self.find(net) for net in nets]
                             for port, nets in cell["conns"].items()}
        names = defaultdict(list)
        for net, entries in self.names.items():
            names[self.find(net)].extend(entries)
        self.names = names
        self.top_ports = {self.find(net): entry for net, entry in self.top_ports.items()}
        self.top_outputs = {self.find(net) for net in self.top_outputs}

        self.driver = {}
        self.sinks = defaultdict(list)
        self.by_name = {}
        for cell in self.cells:
            self.by_name[cell["name"]] = cell
            if cell["type"] not in KNOWN_TYPES and cell["type"] != "$const":
                raise CheckError(f"cell {cell['name']} has type {cell['type']}, which this check does not model")
            for port, nets in cell["conns"].items():
                direction = cell["dirs"].get(port, "input")
                for index, net in enumerate(nets):
                    if net in CONSTANTS:
                        continue
                    if direction == "output":
                        self.driver[net] = (cell, port, index)
                    else:
                        self.sinks[net].append((cell, port, index))

    def scope_module(self, scope):
        return self.scopes.get(scope)

    def net_label(self, net):
        entries = self.names.get(net)
        if not entries:
            return f"net{net}"
        name, index = min(entries, key=lambda e: (e[0].count("."), len(e[0])))
        return f"{name}[{index}]" if not name.endswith("]") else f"{name}.{index}"


def base_module(name):
    return name.split("$")[0] if name else name


# CLOCKS
class Clock:
    def __init__(self, source, name, freq=None, pll=None, phase_ns=0.0):
        self.source = source
        self.name = name
        self.freq = freq
        self.pll = pll
        self.phase_ns = phase_ns

    @property
    def period(self):
        return 1000.0 / self.freq if self.freq else None


def read_lpf_frequencies(path):
    freqs = {}
    if not path:
        return freqs
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*FREQUENCY\s+PORT\s+"?([^"\s;]+)"?\s+([0-9.]+)\s*MHZ', line, re.I)
        if match:
            freqs[match.group(1)] = float(match.group(2))
    return freqs


class ClockTracer:
    def __init__(self, netlist, lpf_freqs):
        self.netlist = netlist
        self.lpf = lpf_freqs
        self.memo = {}
        self.clocks = {}

    def clock(self, source, freq=None, pll=None, phase_ns=0.0):
        if source not in self.clocks:
            self.clocks[source] = Clock(source, CLOCK_NAMES.get(source, source), freq, pll, phase_ns)
        return self.clocks[source]

    def trace(self, net):
        if net in CONSTANTS:
            return None
        if net in self.memo:
            return self.memo[net]
        result = self._trace(net)
        self.memo[net] = result
        return result

    def _trace(self, net):
        netlist = self.netlist
        if net in netlist.top_ports:
            port, index, width = netlist.top_ports[net]
            name = port if width == 1 else f"{port}[{index}]"
            return self.clock(f"pin {name}", self.lpf.get(port))
        if net not in netlist.driver:
            raise CheckError(f"clock net {netlist.net_label(net)} has no driver")
        cell, port, _ = netlist.driver[net]
        if cell["type"] == "ECLKSYNCB" and port == "ECLKO":
            return self.trace(cell["conns"]["ECLKI"][0])
        if cell["type"] == "CLKDIVF" and port == "CDIVX":
            base = self.trace(cell["conns"]["CLKI"][0])
            divide = float(str(cell["params"].get("DIV", "2.0")).strip())
            freq = base.freq / divide if base and base.freq else None
            return self.clock(f"{cell['name']}.CDIVX", freq)
        if cell["type"] == "EHXPLLL" and port.startswith("CLKO"):
            freq, phase = pll_output(self, cell, port)
            return self.clock(f"{cell['name']}.{port}", freq, cell["name"], phase)
        raise CheckError(f"clock net {netlist.net_label(net)} is driven by {cell['type']} {cell['name']}.{port}, "
                         "which is not a clock source this check knows")


def pll_output(tracer, cell, port):
    params = cell["params"]
    attrs = cell["attrs"]

    def number(key, default=None):
        if key in params:
            return as_int(params[key])
        return default

    clki_div = number("CLKI_DIV", 1)
    fb_div = number("CLKFB_DIV", 1)
    feedback = str(params.get("FEEDBK_PATH", "CLKOP")).strip()
    feedback_port = feedback if feedback.startswith("CLKO") else "CLKOP"
    fb_out_div = number(f"{feedback_port}_DIV", 1)
    clki = tracer.trace(cell["conns"]["CLKI"][0])
    fin = clki.freq if clki and clki.freq else None
    if fin is None and "FREQUENCY_PIN_CLKI" in attrs:
        fin = float(str(attrs["FREQUENCY_PIN_CLKI"]).strip())
    vco = fin * fb_div / clki_div * fb_out_div if fin else None
    divide = number(f"{port}_DIV", 1)
    freq = vco / divide if vco else None
    if freq is None and f"FREQUENCY_PIN_{port}" in attrs:
        freq = float(str(attrs[f"FREQUENCY_PIN_{port}"]).strip())

    # Coarse phase steps count VCO periods beyond the divider's own DIV - 1 offset
    steps = number(f"{port}_CPHASE", divide - 1) - (divide - 1) + number(f"{port}_FPHASE", 0) / 8.0
    phase = steps * 1000.0 / vco if vco else 0.0
    return freq, phase


# SEQUENTIAL CELL MODEL
def dp16kd_port_clock(cell, port):
    """Clock pin that captures or launches a DP16KD data pin, and whether it is the write side."""
    pdp = as_int(cell["params"].get("DATA_WIDTH_A", 18)) == 36 or as_int(cell["params"].get("DATA_WIDTH_B", 18)) == 36
    if port.startswith("DO"):
        side = "B" if pdp else port[2]
        return f"CLK{side}"
    if port.startswith("DI"):
        return "CLKA" if pdp else f"CLK{port[2]}"
    match = re.match(r"^(AD|CE|OCE|WE|CS|RST)([AB])", port)
    if match:
        return f"CLK{match.group(2)}"
    return None


def capture_pins(cell):
    """(pin, clock pin) pairs where a sequential cell samples data."""
    kind = cell["type"]
    pins = []
    if kind == "TRELLIS_FF":
        for port in ("DI", "CE", "LSR"):
            if port in cell["conns"]:
                pins.append((port, "CLK"))
    elif kind == "DP16KD":
        for port in cell["conns"]:
            if cell["dirs"].get(port) == "input" and not port.startswith("CLK"):
                clock = dp16kd_port_clock(cell, port)
                if clock:
                    pins.append((port, clock))
    elif kind == "TRELLIS_DPR16X4":
        for port in ("DI", "WAD", "WRE"):
            if port in cell["conns"]:
                pins.append((port, "WCK"))
    elif kind in ("ODDRX1F", "ODDRX2F"):
        for port in cell["conns"]:
            if re.fullmatch(r"D\d", port):
                pins.append((port, "SCLK"))
    elif kind == "IDDRX2F":
        if "ALIGNWD" in cell["conns"]:
            pins.append(("ALIGNWD", "SCLK"))
    return pins


class Analysis:
    """Clock of every sequential cell, clock sets of every net, and the crossings found at capture pins."""

    def __init__(self, netlist, lpf_freqs):
        self.netlist = netlist
        self.tracer = ClockTracer(netlist, lpf_freqs)
        self.cell_clock = {}
        self.source_memo = {}
        self.clock_nets = set()
        self.find_clocks()
        self.set_flops = {}
        self.forced_memo = {}
        self.find_set_flops()

    def find_clocks(self):
        for cell in self.netlist.cells:
            clocks = {}
            for pin in ("CLK", "CLKA", "CLKB", "WCK", "SCLK"):
                nets = cell["conns"].get(pin)
                if not nets or nets[0] in CONSTANTS:
                    continue
                if cell["type"] in PASS_TYPES:
                    continue
                self.clock_nets.add(nets[0])
                clocks[pin] = self.tracer.trace(nets[0])
            if cell["type"] == "TRELLIS_FF" and "CLK" not in clocks:
                raise CheckError(f"flip-flop {cell['name']} has no clock")
            if clocks:
                self.cell_clock[cell["name"]] = clocks

    # ASYNCHRONOUSLY SET FLOPS
    # A flip-flop with an asynchronous set or reset changes when its LSR asserts, at no edge of its own clock. Its
    # output is a launch of kind "aset", named by its LSR net, into every capture pin that it reaches. Two kinds
    # of assertion are left out at a capture. A device reset, which sets a flop of every clock that has one, starts
    # every domain again and clears every register that matters. An assertion that fixes the capture's next value
    # throws its old value away, whatever it took at the edge. The assertions that reach one capture are taken
    # together, because the copies of a voted reset assert together.
    def find_set_flops(self):
        for cell in self.netlist.cells:
            if cell["type"] != "TRELLIS_FF" or str(cell["params"].get("SRMODE", "LSR_OVER_CE")).strip() != "ASYNC":
                continue
            lsr = cell["conns"].get("LSR", ["0"])[0]
            if lsr in CONSTANTS:
                continue
            self.set_flops[cell["name"]] = (lsr, self.lsr_active(cell), self.set_value(cell))
        self.set_clocks = {self.cell_clock[name]["CLK"].source for name in self.set_flops}

    @staticmethod
    def lsr_active(cell):
        return 0 if str(cell["params"].get("LSRMUX", "LSR")).strip() == "INV" else 1

    @staticmethod
    def set_value(cell):
        return 1 if str(cell["params"].get("REGSET", "RESET")).strip() == "SET" else 0

    def asserted(self, events):
        """Value of every net that the assertions fix: the flops they set at once, and the logic they decide."""
        if events in self.forced_memo:
            return self.forced_memo[events]
        fixed = dict(events)
        # Flops set by a flop that the assertion sets are set as well, so repeat until nothing changes
        changed = True
        while changed:
            changed = False
            values = dict(fixed)
            for name, (lsr, lsr_level, value) in self.set_flops.items():
                q = self.netlist.by_name[name]["conns"]["Q"][0]
                if q not in fixed and self.evaluate(lsr, values) == lsr_level:
                    fixed[q] = value
                    changed = True
        self.forced_memo[events] = dict(fixed)
        return self.forced_memo[events]

    def device_wide(self, event):
        if ("device", event) not in self.forced_memo:
            values = self.asserted(frozenset([event]))
            clocks = {self.cell_clock[name]["CLK"].source for name in self.set_flops
                      if self.netlist.by_name[name]["conns"]["Q"][0] in values}
            self.forced_memo[("device", event)] = clocks >= self.set_clocks
        return self.forced_memo[("device", event)]

    def checked_events(self, cell, events):
        """The assertions among events that a capture must see through a synchronizer."""
        events = frozenset(event for event in events if not self.device_wide(event))
        if events and self.forced(cell, events):
            return frozenset()
        return events

    def evaluate(self, net, values, depth=0):
        """Value of a net from the fixed values through LUTs, or None when it still depends on other nets."""
        if net == "0":
            return 0
        if net == "1":
            return 1
        if net in CONSTANTS:
            return None
        if net in values:
            return values[net]
        entry = self.netlist.driver.get(net)
        result = None
        if entry is not None and depth < 64:
            cell, port, _ = entry
            if cell["type"] == "$const":
                result = 1 if str(cell["value"]) == "1" else 0 if str(cell["value"]) == "0" else None
            elif cell["type"] == "LUT4" and port == "Z":
                init = as_int(cell["params"].get("INIT", 0))
                inputs = [self.evaluate(cell["conns"][p][0], values, depth + 1) if p in cell["conns"] else 0
                          for p in ("A", "B", "C", "D")]
                outputs = set()
                for index in range(16):
                    if all(known is None or (index >> i) & 1 == known for i, known in enumerate(inputs)):
                        outputs.add((init >> index) & 1)
                result = outputs.pop() if len(outputs) == 1 else None
        values[net] = result
        return result

    def forced(self, cell, events):
        """Whether the assertions fix the next value of a capture flop, so that its own state is thrown away."""
        if cell["type"] != "TRELLIS_FF":
            return False
        values = self.asserted(events)
        lsr = cell["conns"].get("LSR", ["0"])[0]
        if self.evaluate(lsr, values) == self.lsr_active(cell):
            return True
        cemux = str(cell["params"].get("CEMUX", "1")).strip()
        enabled = cemux == "1" or (cemux in ("CE", "INV") and
                                   self.evaluate(cell["conns"].get("CE", ["1"])[0], values) == (cemux == "CE"))
        return enabled and self.evaluate(cell["conns"]["DI"][0], values) is not None

    # Launch sources of a net: a set of (kind, clock source) with kind ff, ram, pin, async, aset
    def sources(self, net):
        if net in CONSTANTS:
            return frozenset()
        if net in self.source_memo:
            return self.source_memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.source_memo:
                stack.pop()
                continue
            pending = [n for n in self.inputs_of(current) if n not in self.source_memo and n not in CONSTANTS]
            if pending:
                self.source_memo.setdefault(("visiting", current), True)
                for n in pending:
                    if ("visiting", n) in self.source_memo:
                        raise CheckError(f"combinational loop through {self.netlist.net_label(n)}")
                stack.extend(pending)
                continue
            result = set(self.own_sources(current))
            for n in self.inputs_of(current):
                if n not in CONSTANTS:
                    result |= self.source_memo[n]
            self.source_memo[current] = frozenset(result)
            self.source_memo.pop(("visiting", current), None)
            stack.pop()
        return self.source_memo[net]

    def inputs_of(self, net):
        """Nets that reach this net through a combinational cell."""
        entry = self.netlist.driver.get(net)
        if entry is None:
            return []
        cell, port, index = entry
        kind = cell["type"]
        if kind == "LUT4":
            return [cell["conns"][p][0] for p in ("A", "B", "C", "D") if p in cell["conns"]]
        if kind == "CCU2C":
            first = [cell["conns"][p][0] for p in ("A0", "B0", "C0", "D0", "CIN") if p in cell["conns"]]
            second = [cell["conns"][p][0] for p in ("A1", "B1", "C1", "D1") if p in cell["conns"]]
            return first if port == "S0" else first + second
        if kind == "TRELLIS_DPR16X4" and port == "DO":
            return list(cell["conns"].get("RAD", []))
        if kind == "DELAYF" and port == "Z":
            return [cell["conns"]["A"][0]]
        return []

    def own_sources(self, net):
        netlist = self.netlist
        if net in netlist.top_ports:
            port, index, width = netlist.top_ports[net]
            return {("pin", port if width == 1 else f"{port}[{index}]")}
        entry = netlist.driver.get(net)
        if entry is None:
            return {("undriven", netlist.net_label(net))}
        cell, port, _ = entry
        kind = cell["type"]
        clocks = self.cell_clock.get(cell["name"], {})
        if kind == "TRELLIS_FF" and port == "Q":
            if cell["name"] in self.set_flops:
                lsr, active, _ = self.set_flops[cell["name"]]
                return {("ff", clocks["CLK"].source), ("aset", (lsr, active))}
            return {("ff", clocks["CLK"].source)}
        if kind == "DP16KD" and port.startswith("DO"):
            return {("ram", clocks[dp16kd_port_clock(cell, port)].source)}
        if kind == "TRELLIS_DPR16X4" and port == "DO":
            return {("ram", clocks["WCK"].source)}
        if kind in ("IDDRX1F", "IDDRX2F") and re.fullmatch(r"Q\d", port):
            return {("ff", clocks["SCLK"].source)}
        if kind == "EHXPLLL" and port == "LOCK":
            return {("async", f"{cell['name']}.LOCK")}
        if kind in ("LUT4", "CCU2C", "$const") or (kind == "DELAYF" and port == "Z"):
            return set()
        if kind == "TRELLIS_DPR16X4" or kind in CLOCK_TYPES:
            return set()
        return {("async", f"{cell['name']}.{port}")}

    # Launch cells of one capture pin in foreign domains, with the deepest logic level count
    def launches(self, net, capture_source):
        found = {}
        stack = [(net, 0)]
        seen = {}
        while stack:
            current, depth = stack.pop()
            if current in CONSTANTS:
                continue
            if seen.get(current, -1) >= depth:
                continue
            seen[current] = depth
            if not any(self.foreign(s, capture_source) for s in self.sources(current)):
                continue
            for kind, source in self.own_sources(current):
                if self.foreign((kind, source), capture_source):
                    key = self.launch_key(current, kind, source)
                    found[key] = max(found.get(key, 0), depth)
            entry = self.netlist.driver.get(current)
            step = 1 if entry and entry[0]["type"] in PASS_TYPES else 0
            for n in self.inputs_of(current):
                stack.append((n, depth + step))
        return found

    def launch_key(self, net, kind, source):
        entry = self.netlist.driver.get(net)
        cell = entry[0]["name"] if entry else self.netlist.net_label(net)
        port = entry[1] if entry else ""
        return (kind, source, cell, port)

    @staticmethod
    def foreign(item, capture_source):
        kind, source = item
        if kind in ("ff", "ram"):
            return source != capture_source
        return kind in ("pin", "async", "undriven", "aset")

    def endpoints(self):
        """Every capture pin whose fan-in holds a launch in another clock domain or an asynchronous input."""
        result = []
        for cell in self.netlist.cells:
            if cell["type"] in IO_CAPTURE_TYPES and cell["type"] != "IDDRX2F":
                continue
            for pin, clock_pin in capture_pins(cell):
                clock = self.cell_clock.get(cell["name"], {}).get(clock_pin)
                if clock is None:
                    continue
                for bit, net in enumerate(cell["conns"][pin]):
                    if net in CONSTANTS or net in self.clock_nets:
                        continue
                    sources = self.sources(net)
                    checked = self.checked_events(cell, {s[1] for s in sources if s[0] == "aset"})
                    foreign = [s for s in sources if self.foreign(s, clock.source)
                               and (s[0] != "aset" or s[1] in checked)]
                    if foreign:
                        launch = {key: depth for key, depth in self.launches(net, clock.source).items()
                                  if key[0] != "aset" or key[1] in checked}
                        result.append({"cell": cell, "pin": pin, "bit": bit, "net": net, "clock": clock,
                                       "launch": launch})
        return result

    def ram_crossings(self):
        """Dual-clock block RAMs: written on one clock and read on another."""
        result = []
        for cell in self.netlist.cells:
            if cell["type"] != "DP16KD":
                continue
            clocks = self.cell_clock.get(cell["name"], {})
            writes = set()
            reads = set()
            read_bits = 0
            for port, nets in cell["conns"].items():
                used = [n for n in nets if n not in CONSTANTS]
                if port.startswith("WE") and nets and nets[0] != "0":
                    writes.add(dp16kd_port_clock(cell, port))
                if port.startswith("DO"):
                    live = [n for n in used if self.netlist.sinks.get(n) or n in self.netlist.top_outputs]
                    if live:
                        reads.add(dp16kd_port_clock(cell, port))
                        read_bits += len(live)
            for write_pin in writes:
                for read_pin in reads:
                    if write_pin in clocks and read_pin in clocks and \
                            clocks[write_pin].source != clocks[read_pin].source:
                        result.append({"cell": cell, "write": clocks[write_pin], "read": clocks[read_pin],
                                       "bits": read_bits})
        return result


# CLASSIFICATION
def scope_of(netlist, name):
    """Innermost instance scope that contains a cell or net name."""
    best = ""
    for scope in candidate_scopes(name):
        if scope in netlist.scopes and len(scope) > len(best):
            best = scope
    return best


def candidate_scopes(name):
    parts = []
    depth = 0
    current = ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
        current += char
    return parts


def register_of(netlist, cell):
    """(scope, register, bit) names of the flip-flop's output, from the nets it drives, best name first."""
    port = "Q" if "Q" in cell["conns"] else None
    if port is None:
        return []
    net = cell["conns"][port][0]
    result = []
    for name, index in netlist.names.get(net, []):
        scope = scope_of(netlist, name)
        local = name[len(scope) + 1:] if scope else name
        result.append((scope, local, index))
    home = scope_of(netlist, cell["name"])
    result.sort(key=lambda entry: (entry[0] != home, bool(re.search(r"_(LUT4|TRELLIS|CCU2C)_|\$", entry[1])),
                                   len(entry[1])))
    return result


def register_label(netlist, cell_name, with_bit=True):
    cell = netlist.by_name.get(cell_name)
    if cell is None or cell["type"] != "TRELLIS_FF":
        return cell_name
    names = register_of(netlist, cell)
    if not names:
        return cell_name
    scope, local, index = names[0]
    label = f"{scope}.{local}" if scope else local
    return f"{label}[{index}]" if with_bit else label


def classify(netlist, tracer, endpoint):
    """Structure that receives a crossing, or None when it lands on none of the allowed structures."""
    cell = endpoint["cell"]
    launch = endpoint["launch"]
    pin = endpoint["pin"]
    kinds = {key[0] for key in launch}
    registers = register_of(netlist, cell) if cell["type"] == "TRELLIS_FF" else []

    for scope, local, index in registers:
        module = netlist.scope_module(scope)
        if module == SYNC_MODULE and pin == "DI" and stage_number(netlist, scope, local, index) == 0:
            return sync_structure(netlist, scope), scope
        # A chain flop whose output feeds only logic may keep just a name that synthesis made from the flop
        if module == RESET_MODULE and re.fullmatch(r"chain(_TRELLIS_FF\w*)?", local) and pin == "LSR":
            return "reset_sync", scope

    # The sent pointer of a deep async_fifo changes in one bit an edge at most, so an asynchronous hold leaves it
    # at the old or the new pointer, and the far side takes it through its Gray synchronizers
    if kinds == {"aset"} and pin in ("DI", "CE"):
        for scope, local, index in registers:
            fifo = sent_pointer_hold(netlist, scope, local, index)
            if fifo:
                return "async_fifo sent pointer hold", fifo

    if kinds & ASYNC_KINDS:
        return None, None

    for scope, local, index in registers:
        module = netlist.scope_module(scope)
        if (module, local) == SNAPSHOT[:2] and pin == "DI":
            if all(launch_register(netlist, key[2]) == (scope, SNAPSHOT[2]) for key in launch):
                return "cdc_snapshot hold", scope
        for hs_module, captures, source in HANDSHAKES:
            if module == hs_module and local in captures:
                if all(launch_register(netlist, key[2]) == (scope, source) for key in launch):
                    return "four-phase handshake", scope
        if (module, local) == FIFO_STORAGE and pin == "DI":
            if all(key[0] == "ram" and scope_of(netlist, key[2]) == scope for key in launch):
                return "async_fifo storage", scope
        for fixed_module, capture, source in FIXED_PHASE_STAGES:
            if (module, local) == (fixed_module, capture) and pin == "DI":
                same_pll = all(fixed_pair(tracer, key[1], endpoint["clock"].source) for key in launch)
                if same_pll and all(launch_register(netlist, key[2]) == (scope, source) for key in launch):
                    return "fixed-phase stage", scope
    return None, None


SENT_HOLD = re.compile(r"(.*)\.g_write_stage\.u_write_stage\.g_cell\[[012]\]\.u_cell")


def sent_pointer_hold(netlist, scope, local, index):
    """The async_fifo whose staged sent pointer this flop holds, or None. The pointer is the low field of the stage."""
    match = SENT_HOLD.fullmatch(scope)
    if not match or local != "q" or netlist.scope_module(match.group(1)) != "async_fifo":
        return None
    width = netlist.net_width.get(f"{match.group(1)}.wlevel")
    return match.group(1) if width and index < width else None


def stage_number(netlist, scope, local, index):
    """Stage of a synchronizer flop, whether the stages are an unpacked array or one packed vector."""
    match = re.fullmatch(r"stage\[(\d+)\]", local)
    if match:
        return int(match.group(1))
    if local == "stage":
        width = netlist.net_width.get(f"{scope}.q") or netlist.net_width.get(f"{scope}.d")
        return index // width if width else None
    return None


def launch_register(netlist, cell_name):
    cell = netlist.by_name.get(cell_name)
    if cell is None or cell["type"] != "TRELLIS_FF":
        return None
    for scope, local, index in register_of(netlist, cell):
        return scope, local
    return None


def fixed_pair(tracer, launch_source, capture_source):
    launch = tracer.clocks.get(launch_source)
    capture = tracer.clocks.get(capture_source)
    return bool(launch and capture and launch.pll and launch.pll == capture.pll and launch.freq == capture.freq)


def sync_structure(netlist, scope):
    parent = scope_of(netlist, scope)
    module = netlist.scope_module(parent)
    local = scope[len(parent) + 1:] if parent else scope
    if module == "async_fifo" and local in ("u_wptr_sync", "u_rptr_sync"):
        return "async_fifo Gray pointer"
    # The pointer synchronizers of a voted FIFO sit one generate level down, one per cell
    match = re.fullmatch(r"(.*)\.g_sync\[[012]\]\.u_[wr]ptr_sync", scope)
    if match and netlist.scope_module(match.group(1)) == "async_fifo":
        return "async_fifo Gray pointer"
    if module == "cdc_snapshot":
        return "cdc_snapshot handshake"
    if module == "cdc_static":
        return "cdc_static"
    return "sync_2ff"


def ram_structure(netlist, cell):
    scope = scope_of(netlist, cell["name"])
    while scope:
        if netlist.scope_module(scope) in DUAL_CLOCK_RAM_MODULES:
            return f"dual-clock EBR ({netlist.scope_module(scope)})", scope
        scope = scope_of(netlist, scope)
    return None, None


# NETLIST CHECK
def bypass_synchronizer(netlist, scope):
    """Test mutation: connect the synchronizer's input straight to every user of its output."""
    if netlist.scope_module(scope) != SYNC_MODULE:
        raise CheckError(f"{scope} is not a {SYNC_MODULE} instance")
    stages = defaultdict(dict)
    for cell in netlist.cells:
        if cell["type"] != "TRELLIS_FF":
            continue
        for reg_scope, local, index in register_of(netlist, cell):
            number = stage_number(netlist, reg_scope, local, index) if reg_scope == scope else None
            if number is not None:
                width = netlist.net_width.get(f"{scope}.q") or 1
                stages[number][index % width if local == "stage" else index] = cell
    if not stages:
        raise CheckError(f"no stage flip-flops found in {scope}")
    first, last = stages[min(stages)], stages[max(stages)]
    for index, cell in first.items():
        source = cell["conns"]["DI"][0]
        output = last[index]["conns"]["Q"][0]
        for user, port, bit in list(netlist.sinks.get(output, [])):
            user["conns"][port][bit] = source
            netlist.sinks[source].append((user, port, bit))
        netlist.sinks[output] = []


def analyse(netlist, lpf_freqs):
    analysis = Analysis(netlist, lpf_freqs)
    tracer = analysis.tracer
    crossings = {}
    failures = []
    inputs = {}
    for endpoint in analysis.endpoints():
        clock = endpoint["clock"]
        structure, scope = classify(netlist, tracer, endpoint)
        kinds = {key[0] for key in endpoint["launch"]}
        asynchronous = bool(kinds & ASYNC_KINDS)
        if structure is None:
            failures.append(endpoint)
            continue
        for kind, source, cell_name, port in endpoint["launch"]:
            if kind in ASYNC_KINDS:
                if kind == "aset":
                    source = set_flop_label(netlist, cell_name)
                key = (source, structure, scope)
                entry = inputs.setdefault(key, {"source": source, "structure": structure, "scope": scope,
                                                "clock": clock, "bits": set()})
                entry["bits"].add((endpoint["cell"]["name"], endpoint["pin"], endpoint["bit"]))
                continue
            launch_clock = tracer.clocks[source]
            key = (launch_clock.source, clock.source, structure, scope)
            entry = crossings.setdefault(key, {"from": launch_clock, "to": clock, "structure": structure,
                                               "scope": scope, "endpoints": {}, "logic": 0})
            point = (endpoint["cell"]["name"], endpoint["pin"], endpoint["bit"])
            entry["endpoints"].setdefault(point, set()).add(cell_name)
            entry["logic"] = max(entry["logic"], endpoint["launch"][(kind, source, cell_name, port)])
        if asynchronous and not kinds - ASYNC_KINDS:
            continue

    for entry in list(crossings.values()) + list(inputs.values()):
        entry["async_reg"] = async_reg_marked(netlist, entry["structure"], entry["scope"])

    for ram in analysis.ram_crossings():
        structure, scope = ram_structure(netlist, ram["cell"])
        if structure is None:
            failures.append({"cell": ram["cell"], "pin": "DO", "bit": 0, "clock": ram["read"],
                             "launch": {("ram", ram["write"].source, ram["cell"]["name"], "WE"): 0}})
            continue
        key = (ram["write"].source, ram["read"].source, structure, scope)
        entry = crossings.setdefault(key, {"from": ram["write"], "to": ram["read"], "structure": structure,
                                           "scope": scope, "endpoints": {}, "logic": 0, "ram_bits": 0})
        entry["endpoints"][(ram["cell"]["name"], "DO", 0)] = {ram["cell"]["name"]}
        entry["ram_bits"] = entry.get("ram_bits", 0) + ram["bits"]
    return analysis, crossings, inputs, failures


def async_reg_marked(netlist, structure, scope):
    """Whether the receiving flops carry async_reg, or None for structures that are not flop chains."""
    if structure == "reset_sync":
        names = [f"{scope}.chain"]
    elif structure in ("sync_2ff", "cdc_static", "async_fifo Gray pointer", "cdc_snapshot handshake"):
        names = [f"{scope}.stage", f"{scope}.stage[0]"]
    else:
        return None
    return any(truthy_attr(netlist.net_attrs.get(name, {}).get("async_reg")) for name in names)


def async_reg_problems(crossings, inputs):
    missing = sorted({entry["scope"] for entry in list(crossings.values()) + list(inputs.values())
                      if entry.get("async_reg") is False})
    if not missing:
        return []
    shown = ", ".join(missing[:4]) + (f" and {len(missing) - 4} more" if len(missing) > 4 else "")
    return [f"{len(missing)} synchronizer instances have no async_reg on their receiving flops ({shown})"]


def truthy_attr(value):
    if value is None:
        return False
    text = str(value).strip().lower()
    return text not in ("", "0", "false") and not re.fullmatch(r"0+", text)


def group_failures(netlist, tracer, failures):
    """One line per capture register, with its distinct sources, and the count of capture bits."""
    groups = {}
    for endpoint in failures:
        cell = endpoint["cell"]
        scope = scope_of(netlist, cell["name"])
        target = register_label(netlist, cell["name"], with_bit=False)
        module = netlist.scope_module(scope) or netlist.top
        key = (target, endpoint["pin"] if cell["type"] != "TRELLIS_FF" else "", module, endpoint["clock"].name)
        entry = groups.setdefault(key, {"bits": set(), "sources": set()})
        entry["bits"].add((cell["name"], endpoint["pin"], endpoint["bit"]))
        for kind, source, cell_name, port in endpoint["launch"]:
            if kind in ("ff", "ram"):
                label = register_label(netlist, cell_name, with_bit=False)
                entry["sources"].add(f"{label} ({tracer.clocks[source].name})")
            elif kind == "aset":
                entry["sources"].add(set_flop_label(netlist, cell_name))
            else:
                entry["sources"].add(f"{source} ({kind} input)")
    lines = []
    for (target, pin, module, clock), entry in sorted(groups.items()):
        where = f"{target}{'.' + pin if pin else ''} ({module}, {clock})"
        sources = sorted(entry["sources"])
        shown = ", ".join(sources[:6]) + (f" and {len(sources) - 6} more" if len(sources) > 6 else "")
        lines.append((f"{where} <- {shown}", len(entry["bits"])))
    return lines


def set_flop_label(netlist, cell_name):
    return f"{register_label(netlist, cell_name, with_bit=False)} (asynchronously set)"


def crossing_rows(crossings):
    rows = []
    for key, entry in sorted(crossings.items(), key=lambda kv: (kv[1]["from"].name, kv[1]["to"].name,
                                                                 kv[1]["structure"], kv[1]["scope"])):
        bits = entry.get("ram_bits") or len(entry["endpoints"])
        rows.append((entry, bits))
    return rows


def netlist_table(crossings, inputs):
    lines = ["| source clock | destination clock | structure | instance | bits | logic levels before capture | "
             "async_reg |", "|---|---|---|---|---|---|---|"]
    for entry, bits in crossing_rows(crossings):
        lines.append(f"| {entry['from'].name} | {entry['to'].name} | {entry['structure']} | {entry['scope']} | "
                     f"{bits} | {entry['logic']} | {mark(entry.get('async_reg'))} |")
    lines.append("")
    lines.append("| asynchronous input | destination clock | structure | instance | bits | async_reg |")
    lines.append("|---|---|---|---|---|---|")
    for key, entry in sorted(inputs.items()):
        lines.append(f"| {entry['source']} | {entry['clock'].name} | {entry['structure']} | {entry['scope']} | "
                     f"{len(entry['bits'])} | {mark(entry.get('async_reg'))} |")
    return "\n".join(lines)


def mark(value):
    return "-" if value is None else ("yes" if value else "no")


def clock_table(tracer):
    lines = ["| clock | source | MHz | phase (ns) |", "|---|---|---|---|"]
    for clock in sorted(tracer.clocks.values(), key=lambda c: c.name):
        freq = f"{clock.freq:.3f}" if clock.freq else "unknown"
        lines.append(f"| {clock.name} | {clock.source} | {freq} | {clock.phase_ns:.3f} |")
    return "\n".join(lines)


def load_netlist(path, top):
    with open(path) as handle:
        design = json.load(handle)
    return Netlist(design, top)


def run_netlist(args):
    netlist = load_netlist(args.netlist, args.top)
    for scope in args.bypass_sync or []:
        bypass_synchronizer(netlist, scope)
    analysis, crossings, inputs, failures = analyse(netlist, read_lpf_frequencies(args.lpf))
    tracer = analysis.tracer

    text = ["## Clocks", "", clock_table(tracer), "", "## Crossings", "", netlist_table(crossings, inputs), ""]
    grouped = group_failures(netlist, tracer, failures)
    if grouped:
        text += ["## Crossings on no allowed structure", ""]
        text += [f"- {line} ({count} bits)" for line, count in grouped]
        text.append("")
    write_out(args.out, "\n".join(text))

    print(f"cdc netlist: {len(tracer.clocks)} clocks, {len(crossings)} crossings, "
          f"{sum(len(e['endpoints']) for e in crossings.values())} capture bits, {len(inputs)} asynchronous inputs")
    for line, count in grouped:
        print(f"FAIL: unsynchronized crossing: {line} ({count} bits)")
    for line in async_reg_problems(crossings, inputs):
        print(f"FAIL: {line}")
        grouped.append((line, 0))
    if not crossings:
        print("FAIL: no crossing found, so the netlist cannot be the whole design")
        return 1
    return 1 if grouped else 0


def write_out(path, text):
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text)


# ROUTED CHECK
ESCAPE = re.compile(r"\\(.)")


def unescape(name):
    return ESCAPE.sub(r"\1", name)


# A design loaded from JSON keeps no carry position, so nextpnr writes the arcs of the first half of a CCU2 for
# the second half too. These are the second-half arcs of a direct run at speed grade 7, in ns.
RELOAD_CARRY_FIX = {"7": {("FCI", "FCO"): 0.0, ("FCI", "F"): 0.349}}


class Sdf:
    """Arcs of nextpnr's SDF: routing per driver and sink pin, cell paths, clock-to-output and setup, in ns."""

    def __init__(self, path, carry_fix=None):
        self.wires = defaultdict(list)       # sink (cell, pin) -> [(driver (cell, pin), delay)]
        self.paths = defaultdict(list)       # (cell, output pin) -> [(input pin, delay)]
        self.setup = {}                      # (cell, pin) -> setup
        self.cells = set()
        cell = None
        number = r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)"
        interconnect = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + number)
        iopath = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+" + number)
        setuphold = re.compile(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((?:posedge|negedge)\s+(\S+)\)\s+"
                               + number)
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("(INSTANCE"):
                    cell = unescape(line[len("(INSTANCE"):].rstrip(")").strip())
                    self.cells.add(cell)
                elif line.startswith("(INTERCONNECT"):
                    match = interconnect.match(line)
                    driver, sink = match.group(1), match.group(2)
                    self.wires[split_pin(sink)].append((split_pin(driver), float(match.group(5) or 0) / 1000))
                elif line.startswith("(IOPATH"):
                    match = iopath.match(line)
                    delay = float(match.group(5) or 0) / 1000
                    arc = (match.group(1), match.group(2))
                    if carry_fix and cell.endswith("$CCU2_COMB1") and arc in carry_fix:
                        delay = carry_fix[arc]
                    self.paths[(cell, match.group(2))].append((match.group(1), delay))
                elif line.startswith("(SETUPHOLD"):
                    match = setuphold.match(line)
                    if match:
                        key = (cell, match.group(1))
                        self.setup[key] = max(self.setup.get(key, 0.0), float(match.group(5) or 0) / 1000)


def split_pin(text):
    text = unescape(text)
    cell, _, pin = text.rpartition("/")
    return cell, pin


CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK"}


def arrival(sdf, sink, launch_cells, memo):
    """Latest arrival at a cell input pin from the clock pins of the given launch cells, or None."""
    if sink in memo:
        return memo[sink]
    memo[sink] = None
    best = None
    for driver, wire in sdf.wires.get(sink, []):
        cell, pin = driver
        value = None
        if cell in launch_cells:
            steps = [delay for source, delay in sdf.paths.get(driver, []) if source in CLOCK_PINS]
            if not steps and "$DPRAM_COMB" in cell:
                # LUT RAM has no write-clock arc in nextpnr, so its read delay stands in for clock-to-output
                steps = [delay for source, delay in sdf.paths.get(driver, [])]
            if steps:
                value = max(steps)
        else:
            for source, delay in sdf.paths.get(driver, []):
                if source in CLOCK_PINS:
                    continue
                upstream = arrival(sdf, (cell, source), launch_cells, memo)
                if upstream is not None:
                    value = upstream + delay if value is None else max(value, upstream + delay)
        if value is not None:
            total = value + wire
            best = total if best is None else max(best, total)
    memo[sink] = best
    return best


ROUTED_PINS = {"DI": ("DI", "M"), "CE": ("CE",), "LSR": ("LSR",)}
GEARBOX_STEP_NS = 4 * 1000.0 / 75.0


def endpoint_delay(sdf, cell_name, pin, launch_cells):
    figures = []
    for routed_pin in ROUTED_PINS.get(pin, (pin,)):
        key = (cell_name, routed_pin)
        if key not in sdf.wires:
            continue
        value = arrival(sdf, key, launch_cells, {})
        if value is not None:
            figures.append((value, sdf.setup.get(key, 0.0)))
    if not figures:
        return None
    return max(figures)


def load_sdf(run_dir, args, out_dir):
    """The run's own SDF when place and route wrote one, or else one written from its routed JSON."""
    if args.sdf:
        return Sdf(args.sdf)
    own = run_dir / "routed.sdf"
    routed = run_dir / "routed.json"
    if own.is_file() and own.stat().st_mtime >= routed.stat().st_mtime:
        return Sdf(own)
    speed = re.search(r"--speed\s+(\d)", args.device)
    fix = RELOAD_CARRY_FIX.get(speed.group(1) if speed else "")
    if fix is None:
        raise CheckError(f"no carry correction for device options '{args.device}': write the SDF in the place "
                         "and route run (--sdf routed.sdf)")
    return Sdf(make_sdf(run_dir, args, out_dir), carry_fix=fix)


def make_sdf(run_dir, args, out_dir):
    """Write the SDF of a routed design by loading its JSON into nextpnr without running any flow step."""
    routed = run_dir / "routed.json"
    tag = hashlib.sha1(str(routed.resolve()).encode()).hexdigest()[:8]
    sdf = out_dir / f"routed_{tag}.sdf"
    if sdf.is_file() and sdf.stat().st_mtime >= routed.stat().st_mtime:
        return sdf
    out_dir.mkdir(parents=True, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".py", dir=out_dir, delete=False) as script:
        script.write("pass\n")
    command = [args.nextpnr] + args.device.split() + ["--json", str(routed), "--lpf", args.lpf,
                                                      "--run", script.name, "--sdf", str(sdf)]
    with open(out_dir / f"routed_{tag}.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    os.unlink(script.name)
    if result.returncode != 0 or not sdf.is_file():
        raise CheckError(f"nextpnr could not write the SDF of {routed} (see {out_dir / f'routed_{tag}.log'})")
    return sdf


def fixed_phase_budget(launch, capture):
    """Time from a launch edge to the next capture edge for two clocks of one PLL and one frequency."""
    period = capture.period
    window = (capture.phase_ns + FIXED_PHASE_CAPTURE_EDGE * period - launch.phase_ns) % period
    return window if window > 1e-6 else period


def nextpnr_cross_paths(report, clock_of_cell):
    """nextpnr's worst path for each pair of clock domains, as (launch cell, capture cell, capture pin, delay)."""
    result = []
    for path in report.get("critical_paths", []):
        if path.get("from") == path.get("to") or not path.get("path"):
            continue
        segments = path["path"]
        first, last = segments[0]["from"], segments[-1]["to"]
        total = sum(segment["delay"] for segment in segments)
        result.append({"from": path["from"], "to": path["to"], "launch": first["cell"],
                       "capture": last["cell"], "pin": last["port"], "delay": total,
                       "launch_clock": clock_of_cell(first["cell"], first["port"]),
                       "capture_clock": clock_of_cell(last["cell"], last["port"])})
    return result


def run_routed(args):
    run_dir = Path(args.run)
    out_dir = Path(args.work)
    for name in ("routed.json", "report.json"):
        if not (run_dir / name).is_file():
            raise CheckError(f"missing {run_dir / name}")
    netlist = load_netlist(args.netlist, args.top)
    analysis, crossings, inputs, failures = analyse(netlist, read_lpf_frequencies(args.lpf))
    tracer = analysis.tracer
    problems = []
    if failures:
        for line, count in group_failures(netlist, tracer, failures):
            problems.append(f"unsynchronized crossing: {line} ({count} bits)")

    problems += async_reg_problems(crossings, inputs)

    # Unsynchronized crossings get their routed figures too, so the table shows what a fix has to meet
    unsynchronized = {}
    for endpoint in failures:
        target = register_label(netlist, endpoint["cell"]["name"], with_bit=False)
        for kind, source, cell_name, port in endpoint["launch"]:
            if kind not in ("ff", "ram"):
                continue
            launch_clock = tracer.clocks[source]
            key = (launch_clock.source, endpoint["clock"].source, "unsynchronized", target)
            entry = unsynchronized.setdefault(key, {"from": launch_clock, "to": endpoint["clock"],
                                                    "structure": "unsynchronized", "scope": target,
                                                    "endpoints": {}, "logic": 0})
            point = (endpoint["cell"]["name"], endpoint["pin"], endpoint["bit"])
            entry["endpoints"].setdefault(point, set()).add(cell_name)

    sdf = load_sdf(run_dir, args, out_dir)
    report = json.loads((run_dir / "report.json").read_text())

    rows = []
    endpoint_figure = {}
    for entry, bits in crossing_rows(crossings) + crossing_rows(unsynchronized):
        source, dest = entry["from"], entry["to"]
        structure = entry["structure"]
        if dest.period is None:
            problems.append(f"{entry['scope']}: destination clock {dest.name} has no known frequency")
            rows.append((entry, bits, None, None, None, None, False))
            continue
        if structure.startswith("dual-clock EBR"):
            rows.append((entry, bits, "no fabric path", None, None, None, None))
            continue
        if structure == "fixed-phase stage":
            bound_total = fixed_phase_budget(source, dest)
        else:
            # One period of the faster clock bounds both the capture and a Gray bus's step rate
            bound_total = min(p for p in (source.period, dest.period) if p)
        bound_total *= args.bound_scale
        worst = None
        worst_setup = 0.0
        arrivals = []
        missing = 0
        for (cell_name, pin, bit), launch_cells in entry["endpoints"].items():
            launch_names = set()
            for name in launch_cells:
                launch_names.add(name)
                launch_names.update(f"{name}$DPRAM_COMB{i}" for i in range(4))
            figure = endpoint_delay(sdf, cell_name, pin, launch_names)
            if figure is None:
                missing += 1
                continue
            value, setup = figure
            key = (source.source, cell_name, pin)
            endpoint_figure[key] = max(endpoint_figure.get(key, 0.0), value + setup)
            arrivals.append(value)
            if worst is None or value + setup > worst + worst_setup:
                worst, worst_setup = value, setup
        if missing or worst is None:
            problems.append(f"{entry['scope']} ({structure}, {source.name} -> {dest.name}): no routed figure for "
                            f"{missing} of {len(entry['endpoints'])} capture bits")
            rows.append((entry, bits, None, bound_total, None, None, False))
            continue
        bound = bound_total - (worst_setup if structure == "fixed-phase stage" else 0.0)
        figure = worst + (0.0 if structure == "fixed-phase stage" else worst_setup)
        met = figure <= bound and structure != "unsynchronized"
        skew = None
        if structure == "async_fifo Gray pointer" or (structure == "sync_2ff" and len(arrivals) > 1):
            skew = max(arrivals) - min(arrivals)
            met = met and skew <= bound_total
        rows.append((entry, bits, figure, bound, skew, bound_total if skew is not None else None, met))
        if not met and structure != "unsynchronized":
            problems.append(f"{entry['scope']} ({structure}, {source.name} -> {dest.name}): routed {figure:.3f} ns"
                            + (f", skew {skew:.3f} ns" if skew is not None else "") + f" against {bound:.3f} ns")

    # NEXTPNR CROSS-DOMAIN PATHS
    def clock_of_cell(name, port):
        clocks = analysis.cell_clock.get(name)
        if not clocks:
            return None
        cell = netlist.by_name.get(name)
        if cell is not None and cell["type"] == "DP16KD":
            pin = dp16kd_port_clock(cell, port)
            if pin in clocks:
                return clocks[pin].source
        return next(iter(clocks.values())).source

    comparisons = []
    for path in nextpnr_cross_paths(report, clock_of_cell):
        if path["from"] == "<async>" or path["to"] == "<async>":
            comparisons.append((path, None, "asynchronous end, not a clock pair"))
            continue
        pin = "DI" if path["pin"] == "M" else path["pin"]
        ours = endpoint_figure.get((path["launch_clock"], path["capture"], pin))
        if ours is None and path["pin"] == "LSR" and "$tr_io$IOL" in path["capture"] \
                and ".u_link_mgr." in path["launch"]:
            # The link manager's gearbox reset reaches the I/O logic asynchronously and changes only once per
            # start-up sequence step of 4 core cycles, so it must arrive within one step
            comparisons.append((path, None, "gearbox reset, asynchronous, one sequence step"))
            if path["delay"] > GEARBOX_STEP_NS:
                problems.append(f"gearbox reset {path['launch']} -> {path['capture']}.LSR takes {path['delay']:.3f} ns, "
                                f"over the sequence step of {GEARBOX_STEP_NS:.1f} ns")
            continue
        if ours is None:
            comparisons.append((path, None, "not in the crossing list"))
            problems.append(f"nextpnr reports a cross-domain path {path['launch']} -> {path['capture']}.{path['pin']}"
                            f" ({path['delay']:.3f} ns) that the crossing list does not hold")
            continue
        agree = abs(ours - path["delay"]) <= 0.02
        comparisons.append((path, ours, "agrees" if agree else "DIFFERS"))
        if not agree:
            problems.append(f"nextpnr's {path['delay']:.3f} ns for {path['capture']}.{path['pin']} differs from the "
                            f"computed {ours:.3f} ns")
    if not comparisons:
        problems.append("nextpnr's report has no cross-domain path, so its figures cannot confirm the crossing list")

    text = routed_text(run_dir, tracer, rows, inputs, comparisons, problems, args)
    write_out(args.out, text)
    met_rows = sum(1 for row in rows if row[6])
    timed = sum(1 for row in rows if row[6] is not None)
    print(f"cdc routed: {len(rows)} crossings, {timed} with a routed path, {met_rows} of them met, "
          f"{len(comparisons)} nextpnr cross-domain paths")
    for line in problems:
        print("FAIL: " + line)
    return 1 if problems else 0


def fmt(value):
    if value is None:
        return "none"
    if isinstance(value, str):
        return value
    return f"{value:.3f}"


def routed_text(run_dir, tracer, rows, inputs, comparisons, problems, args):
    lines = [f"Routed design: {run_dir}", ""]
    if args.bound_scale != 1.0:
        lines += [f"Bounds scaled by {args.bound_scale}.", ""]
    lines += ["## Clocks", "", clock_table(tracer), "", "## Crossings", "",
              "| source clock | destination clock | structure | instance | bits | worst routed delay (ns) | "
              "bound (ns) | bus skew (ns) | skew bound (ns) | met |",
              "|---|---|---|---|---|---|---|---|---|---|"]
    for entry, bits, figure, bound, skew, skew_bound, met in rows:
        lines.append(f"| {entry['from'].name} | {entry['to'].name} | {entry['structure']} | {entry['scope']} | "
                     f"{bits} | {fmt(figure)} | {fmt(bound)} | {fmt(skew) if skew is not None else '-'} | "
                     f"{fmt(skew_bound) if skew_bound is not None else '-'} | {'n/a' if met is None else 'yes' if met else 'NO'} |")
    lines += ["", "## Asynchronous inputs", "", "| input | destination clock | structure | instance | bits |",
              "|---|---|---|---|---|"]
    for key, entry in sorted(inputs.items()):
        lines.append(f"| {entry['source']} | {entry['clock'].name} | {entry['structure']} | {entry['scope']} | "
                     f"{len(entry['bits'])} |")
    lines += ["", "## nextpnr cross-domain paths", "",
              "| from | to | launch | capture | nextpnr (ns) | computed (ns) | result |", "|---|---|---|---|---|---|---|"]
    for path, ours, verdict in comparisons:
        lines.append(f"| {path['from']} | {path['to']} | {path['launch']} | {path['capture']}.{path['pin']} | "
                     f"{path['delay']:.3f} | {fmt(ours)} | {verdict} |")
    if problems:
        lines += ["", "## Failures", ""] + [f"- {line}" for line in problems]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist")
    parser.add_argument("--top", help="top module (default: the one marked top)")
    parser.add_argument("--lpf", help="LPF with the FREQUENCY PORT constraints of the clock pins")
    parser.add_argument("--out", help="markdown table to write")
    parser.add_argument("--bypass-sync", action="append", metavar="INSTANCE",
                        help="test mutation: remove this sync_2ff instance before the check")
    parser.add_argument("--run", help="place and route directory with routed.json and report.json")
    parser.add_argument("--sdf", help="SDF of the routed design (written with nextpnr when absent)")
    parser.add_argument("--bound-scale", type=float, default=1.0, help="test mutation: scale every bound")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--device", default="--85k --package CABGA554 --speed 7")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", default="build/cdc", help="directory for the SDF written from a routed JSON")
    args = parser.parse_args()
    if args.run and not args.lpf:
        parser.error("--run needs --lpf")
    return run_routed(args) if args.run else run_netlist(args)


if __name__ == "__main__":
    # Routed arrival times recurse once per cell along a path, and carry chains make long paths
    sys.setrecursionlimit(20000)
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, RecursionError, json.JSONDecodeError,
            subprocess.SubprocessError) as error:
        print(f"FAIL: crossing check could not run: {error}")
        sys.exit(2)
